// Tile sequencer
//
// The sequencer answers the frame handshake, takes the settings copy from
// the register file and then steps the tile pipeline through periods -3 to
// N of 256 phases each. The run flop is decided one cycle ahead from the
// phase that the next cycle will show and from the done, full and wait flags
// of the other units. Tile information for the six offsets is a shift
// register fed by one incremental tile counter, so no divider is needed.
module tnr_seq (
    input             clk,
    input             rst_n,
    input             scan_en,

    input             seq_start,
    output reg        seq_done,

    output reg        cfg_req,
    input             cfg_ack,
    input      [7:0]  cfg_tiles_x,
    input      [7:0]  cfg_tiles_y,

    output reg        frame_begin,
    output reg        status_valid,

    output reg        run,
    output reg [7:0]  phase,
    output reg        period_next,
    output     [5:0]  tile_valid,
    output     [41:0] tile_x,
    output     [41:0] tile_y,
    output     [83:0] tile_num,
    output     [17:0] tile_mod5,

    input             early_done,
    input             dstrip_done,
    input             strip_done,
    input      [15:0] ctile_full,
    input             blend_wait,
    input      [14:0] tiles_drained,
    input      [1:0]  dclean_ready,
    input             wr_idle
);

    localparam IDLE  = 3'd0;
    localparam REQ   = 3'd1;
    localparam SETUP = 3'd2;
    localparam RUN   = 3'd3;
    localparam DONE  = 3'd4;

    reg  [2:0]  state;
    reg         start_q;
    reg         start_armed;
    reg         start_low;
    reg         reset_left;

    // settings copy and frame size
    reg  [3:0]  setup_step;
    reg  [15:0] mult_addend;
    reg  [7:0]  mult_bits;
    reg  [15:0] tile_count;
    reg  [6:0]  last_x;
    reg  [7:0]  rows;
    wire        count_load;
    wire        count_clk;

    // period counter and its flags
    reg  [16:0] period;
    reg         period_last;
    reg         drained_ok;

    // tile generator for the next tile to enter offset 5
    reg  [2:0]  gen_before;
    reg  [6:0]  gen_x;
    reg  [7:0]  gen_y;
    reg  [13:0] gen_num;
    reg  [2:0]  gen_mod5;
    wire        gen_valid;

    // offset pipeline
    reg  [5:0]  off_valid;
    reg  [6:0]  off_x    [0:5];
    reg  [6:0]  off_y    [0:5];
    reg  [13:0] off_num  [0:5];
    reg  [2:0]  off_mod5 [0:5];
    wire        tile_shift;
    wire        tile_clk;

    // stall decision
    wire        ahead_255;
    wire        ahead_239;
    wire        ahead_15;
    wire        dclean_wait;
    wire        ahead_pair;
    wire [2:0]  pair_next;
    wire        pair_half;
    wire        pair_tile_valid;
    wire        pair_wait;
    wire        end_wait;
    wire        strip_wait;
    wire        frame_end;
    wire        run_next;

    integer i;

    // seq_start as sampled at every edge, in the core reset as well. No
    // reset value stands in for a sample, so neither flop has a reset:
    // start_low keeps a low seen at any edge of the core reset, whatever the
    // ring reset does meanwhile, and is cleared at the edges outside it. At
    // power-up it is undefined until the first low in the reset.
    always @(posedge clk) begin
        start_q <= seq_start;
        if (rst_n) begin
            start_low <= 1'b0;
        end else begin
            start_low <= start_low | ~seq_start;
        end
    end

    // frame state
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
            start_armed <= 1'b0;
            reset_left <= 1'b1;
            seq_done <= 1'b0;
            cfg_req <= 1'b0;
            frame_begin <= 1'b0;
        end else begin
            frame_begin <= 1'b0;
            reset_left <= 1'b0;

            case (state)
                IDLE: begin
                    if (!start_q || (reset_left && start_low)) begin
                        start_armed <= 1'b1;
                    end

                    if (start_q && start_armed && !cfg_ack) begin
                        start_armed <= 1'b0;
                        cfg_req <= 1'b1;
                        state <= REQ;
                    end
                end

                REQ: begin
                    if (cfg_ack) begin
                        cfg_req <= 1'b0;
                        state <= SETUP;
                    end
                end

                SETUP: begin
                    if (setup_step == 4'd9 && !cfg_ack) begin
                        frame_begin <= 1'b1;
                        state <= RUN;
                    end
                end

                RUN: begin
                    if (frame_end) begin
                        seq_done <= 1'b1;
                        state <= DONE;
                    end
                end

                default: begin
                    if (!start_q) begin
                        seq_done <= 1'b0;
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    // The status hand-over must not see the core reset as an asynchronous
    // change, so status_valid has no reset. The reset holds the state in
    // IDLE, so it falls at the first edge of the reset.
    always @(posedge clk) begin
        status_valid <= state == RUN && frame_end;
    end

    // The frame size, the tile generator and the period counter share one
    // gate, open in the request and setup states and at each tile shift.
    // Both gates of the sequencer also open while the reset is low, which a
    // two-state simulation needs to reset the flops behind them.
    assign count_load = (state == REQ) || (state == SETUP && setup_step != 4'd9) || period_next || frame_begin;

    tnr_clock_gate u_count_gate (
        .clk         (clk),
        .enable      (count_load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (count_clk)
    );

    // Frame size by shift and add, one bit of TILES_Y a step. The copy is in
    // place once cfg_ack has been seen, so the sizes are taken then.
    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            setup_step <= 4'd0;
            mult_addend <= 16'd0;
            mult_bits <= 8'd0;
            tile_count <= 16'd0;
            last_x <= 7'd0;
            rows <= 8'd0;
        end else begin
            if (state == REQ) begin
                setup_step <= 4'd0;
                mult_addend <= {8'd0, cfg_tiles_x};
                mult_bits <= cfg_tiles_y;
                tile_count <= 16'd0;
                last_x <= cfg_tiles_x[6:0] - 7'd1;
                rows <= cfg_tiles_y;
            end else if (state == SETUP && setup_step != 4'd9) begin
                setup_step <= setup_step + 4'd1;

                if (setup_step < 4'd8) begin
                    if (mult_bits[0]) begin
                        tile_count <= tile_count + mult_addend;
                    end

                    mult_addend <= {mult_addend[14:0], 1'b0};
                    mult_bits <= {1'b0, mult_bits[7:1]};
                end
            end
        end
    end

    // The generator starts at tile -4 and is stepped six times during the
    // setup, so offsets 0 to 5 hold tiles -4 to 1 when the frame begins.
    // Tiles before 0 keep the 14-bit wrapped number so that their low bits
    // and residue modulo 5 still follow the tile order.
    assign tile_shift = (state == SETUP && setup_step >= 4'd2 && setup_step < 4'd8) || period_next;
    assign gen_valid = gen_before == 3'd0 && gen_y < rows;

    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            gen_before <= 3'd0;
            gen_x <= 7'd0;
            gen_y <= 8'd0;
            gen_num <= 14'd0;
            gen_mod5 <= 3'd0;
        end else begin
            if (state == REQ) begin
                gen_before <= 3'd4;
                gen_x <= 7'd0;
                gen_y <= 8'd0;
                gen_num <= 14'h3ffc;
                gen_mod5 <= 3'd1;
            end else if (tile_shift) begin
                gen_num <= gen_num + 14'd1;

                if (gen_mod5 == 3'd4) begin
                    gen_mod5 <= 3'd0;
                end else begin
                    gen_mod5 <= gen_mod5 + 3'd1;
                end

                if (gen_before != 3'd0) begin
                    gen_before <= gen_before - 3'd1;
                end else if (gen_x == last_x) begin
                    gen_x <= 7'd0;
                    gen_y <= gen_y + 8'd1;
                end else begin
                    gen_x <= gen_x + 7'd1;
                end
            end
        end
    end

    // offset pipeline, clocked only at a tile shift
    tnr_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (tile_shift | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always @(posedge tile_clk or negedge rst_n) begin
        if (!rst_n) begin
            off_valid <= 6'd0;
            for (i = 0; i < 6; i = i + 1) begin
                off_x[i] <= 7'd0;
                off_y[i] <= 7'd0;
                off_num[i] <= 14'd0;
                off_mod5[i] <= 3'd0;
            end
        end else begin
            off_valid <= {gen_valid, off_valid[5:1]};
            for (i = 0; i < 5; i = i + 1) begin
                off_x[i] <= off_x[i+1];
                off_y[i] <= off_y[i+1];
                off_num[i] <= off_num[i+1];
                off_mod5[i] <= off_mod5[i+1];
            end
            off_x[5] <= gen_x;
            off_y[5] <= gen_y[6:0];
            off_num[5] <= gen_num;
            off_mod5[5] <= gen_mod5;
        end
    end

    assign tile_valid = off_valid;

    genvar g;
    generate
        for (g = 0; g < 6; g = g + 1) begin : g_tile
            assign tile_x[7*g+6:7*g] = off_x[g];
            assign tile_y[7*g+6:7*g] = off_y[g];
            assign tile_num[14*g+13:14*g] = off_num[g];
            assign tile_mod5[3*g+2:3*g] = off_mod5[g];
        end
    endgenerate

    // period counter
    always @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= 17'd0;
        end else if (frame_begin) begin
            period <= 17'h1fffd;
        end else if (period_next) begin
            period <= period + 17'd1;
        end
    end

    // Period flags are registered a cycle after the counter moves. They are
    // used only at phase 255, long after the period boundary.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period_last <= 1'b0;
            drained_ok <= 1'b0;
        end else begin
            period_last <= period == {1'b0, tile_count};
            drained_ok <= period[16] || {1'b0, tiles_drained} >= period[15:0];
        end
    end

    // Stall conditions at the phase of the next cycle. Each phase test is
    // decoded from the phase and run flops directly to keep the adder out
    // of the path to the run flop.
    assign ahead_255 = run ? phase == 8'd254 : phase == 8'd255;
    assign ahead_239 = run ? phase == 8'd238 : phase == 8'd239;
    assign ahead_15 = run ? phase == 8'd14 : phase == 8'd15;
    assign ahead_pair = run ? phase[4:0] == 5'd30 : phase[4:0] == 5'd31;
    assign pair_next = phase[7:5] + 3'd1;

    // Pair 0 is checked when leaving phase 255, for the tile that becomes
    // the refinement tile in the next period (offset 3 now).
    assign pair_half = ahead_255 ? off_num[3][0] : off_num[2][0];
    assign pair_tile_valid = ahead_255 ? off_valid[3] : off_valid[2];
    assign pair_wait = ahead_pair && pair_tile_valid && !ctile_full[{pair_half, pair_next}];

    // The drain of tile b-1 runs into the next period, so it is held to its
    // staging regions and decimator sets where they are reused, and to the
    // whole frame only in the last period.
    assign end_wait = ahead_255 && (!early_done || !dstrip_done || (period_last && (!drained_ok || !wr_idle)));
    assign strip_wait = ahead_239 && !strip_done;
    assign dclean_wait = ahead_15 && off_valid[1] && dclean_ready[off_num[1][0]];
    assign frame_end = period_next && period_last;
    assign run_next = state == RUN && !frame_end && !pair_wait && !end_wait && !strip_wait && !dclean_wait && !blend_wait;

    // phase and run
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run <= 1'b0;
            phase <= 8'd0;
            period_next <= 1'b0;
        end else begin
            if (frame_begin) begin
                phase <= 8'd0;
            end else if (run) begin
                phase <= phase + 8'd1;
            end

            run <= run_next;
            period_next <= run_next && ahead_255;
        end
    end

endmodule
