// Blend: per-pixel recursive filter of the current tile with its prior
//
// A tile runs as 32 blocks of 2x4 pixels, eight phases apart. For each
// block the prior records come from bank port 0 in one or two read slots,
// the current pixels from u_ctile port 1 in four reads, and the eight
// pixels then pass one per run cycle through a five-stage pipeline that
// applies the gain. The pipeline registers sit behind a clock gate that
// follows run, so a stall freezes them with the phase.
module tnr_blend (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              run,
    input      [7:0]   phase,
    input              period_next,
    input              frame_begin,
    input      [5:0]   tile_valid,
    input      [83:0]  tile_num,
    input      [17:0]  tile_mod5,
    input              cfg_no_prior,
    input      [2:0]   cfg_match_shift,
    input      [511:0] cfg_grain_table,
    input              best_valid,
    input      [5:0]   best_x,
    input      [5:0]   best_y,
    input      [19:0]  best_sad,

    output             blend_rd_en,
    output     [35:0]  blend_rd_addr,
    output             blend_rd_ahead,
    input      [127:0] bank_p0_rdata,

    output             ctile_rd_en,
    output     [7:0]   ctile_rd_addr,
    input      [31:0]  ctile_rdata,
    output             ctile_release,
    output             ctile_release_half,
    output     [2:0]   ctile_release_pair,

    input      [7:0]   region_free,
    output             blend_wait,

    output             pix_valid,
    output     [3:0]   pix_x,
    output     [3:0]   pix_y,
    output             pix_half,
    output     [11:0]  pix_c,
    output     [11:0]  pix_q,
    output     [3:0]   pix_s
);

    // block steps (phase bits 2:0)
    localparam STEP_PLAN    = 3'd6;
    localparam STEP_ADDRESS = 3'd7;
    localparam STEP_SLOT0   = 3'd0;
    localparam STEP_SLOT1   = 3'd4;
    localparam STEP_PIXELS  = 3'd5;

    // tile latch phase, after the best vector is valid
    localparam TILE_PHASE = 8'd13;

    wire         pipe_clk;
    wire         tile_clk;
    wire         plan_clk;
    wire         read_clk;
    wire         prior_clk;
    wire         even_clk;
    wire         odd_clk;

    wire         tile_load;
    wire         plan_enable;
    wire         read_enable;
    wire         even_load;
    wire         odd_load;

    wire [2:0]   step;
    wire [2:0]   step_next;
    wire [7:0]   phase_next;

    // tile
    reg          tile_active;
    reg          tile_half;
    reg  [2:0]   tile_slot;
    reg  [5:0]   tile_vx;
    reg  [5:0]   tile_vy;
    reg  [3:0]   tile_cap;

    wire [11:0]  sad_mean;
    wire [11:0]  sad_shifted;
    wire [1:0]   match_level;

    // next block plan
    reg          plan_valid;
    reg          plan_half;
    reg  [3:0]   plan_cap;
    reg          plan_odd;
    reg  [2:0]   plan_pair;
    reg  [1:0]   plan_group;
    reg  [5:0]   plan_yy;
    reg  [2:0]   plan_slot0;
    reg  [2:0]   plan_slot1;
    reg          plan_upper0;
    reg          plan_upper1;
    reg  [1:0]   plan_rot0;
    reg  [1:0]   plan_rot1;

    wire [4:0]   next_block;
    wire [6:0]   pos_x;
    wire [5:0]   pos_yy;
    wire [5:0]   word0;
    wire [5:0]   word1;
    wire [35:0]  addr0;
    wire [35:0]  addr1;

    // running block
    reg          blk_valid;
    reg          blk_half;
    reg  [3:0]   blk_cap;
    reg          blk_odd;
    reg  [2:0]   blk_pair;
    reg  [1:0]   blk_group;

    // prior reads
    reg          rd_due;
    reg  [35:0]  rd_addr;
    reg          rd_slot;
    reg  [1:0]   rd_rot;
    reg          rd_parity;
    reg          rd_odd;
    reg  [35:0]  slot1_addr;
    reg  [1:0]   slot1_rot;
    reg          soon;

    reg          arrive0;
    reg          arrive1;
    reg  [4:0]   arrive_tag0;
    reg  [4:0]   arrive_tag1;
    reg  [255:0] prior;

    wire         next_valid;
    wire         odd_valid;

    // current tile reads
    reg          ct_en;
    reg  [7:0]   ct_addr;
    reg          release_pulse;
    reg          release_half;
    reg  [2:0]   release_pair;
    reg  [23:0]  cur_a;
    reg  [23:0]  cur_b;
    reg  [23:0]  cur_c;
    reg  [23:0]  cur_d;

    wire [23:0]  ct_pixels;

    wire         ct_src_valid;
    wire         ct_src_half;
    wire [2:0]   ct_src_pair;
    wire [1:0]   ct_src_group;

    // staging check
    reg          wait_request;

    wire         stage_half;
    wire         rows_low_busy;
    wire         rows_high_busy;
    wire         claim_low;
    wire         claim_high;

    // pixel block
    reg          px_valid;
    reg          px_half;
    reg  [3:0]   px_cap;
    reg  [2:0]   px_pair;
    reg  [1:0]   px_group;
    reg          px_parity;

    wire [2:0]   pixel;
    wire [23:0]  pixel_word;
    wire [11:0]  sel_c;
    wire [15:0]  sel_record;

    // pipeline
    reg          v1;
    reg          v2;
    reg          v3;
    reg          v4;
    reg          v5;

    reg  [8:0]   tag1;
    reg  [8:0]   tag2;
    reg  [8:0]   tag3;
    reg  [8:0]   tag4;
    reg  [8:0]   tag5;
    reg  [11:0]  c1;
    reg  [11:0]  c2;
    reg  [11:0]  c3;
    reg  [11:0]  c4;
    reg  [11:0]  c5;
    reg  [11:0]  p1;
    reg  [11:0]  p2;
    reg  [11:0]  p3;
    reg  [11:0]  p4;
    reg  [3:0]   s1;
    reg  [3:0]   cap1;
    reg  [7:0]   g1;
    reg  [7:0]   g2;

    reg  signed [12:0] e2;
    reg  [11:0]  a2;
    reg  [3:0]   keep2;
    reg  [3:0]   halve2;
    reg  [4:0]   keep_gain2;
    reg  [4:0]   halve_gain2;

    reg  signed [12:0] e3;
    reg  [4:0]   k3;
    reg  [3:0]   st3;

    reg  signed [17:0] prod4;
    reg  [3:0]   snew4;

    reg  [11:0]  q5;
    reg  [3:0]   s5;

    wire [3:0]   halved;
    wire [3:0]   keep1;
    wire [3:0]   halve1;
    wire signed [12:0] diff1;
    wire [11:0]  mag1;
    wire         over_double;
    wire         over_single;
    wire signed [17:0] scaled4;
    wire signed [17:0] sum4;

    wire         unused;

    // inputs that the blend does not need
    assign unused = &{period_next, tile_valid[5:2], tile_valid[0],
                      tile_num[83:15], tile_num[13:0], tile_mod5[17:6],
                      tile_mod5[2:0], best_valid, best_sad[7:0],
                      ctile_rdata[31:28], ctile_rdata[15:12]};

    // gated clock for the run-enabled datapath
    tnr_clock_gate u_pipe_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (pipe_clk)
    );

    assign step = phase[2:0];
    assign step_next = step + 3'd1;
    assign phase_next = phase + 8'd1;

    // gain table, about 16 / (s + 1)
    function [4:0] gain;
        input [3:0] state;
        begin
            case (state)
                4'd0:    gain = 5'd16;
                4'd1:    gain = 5'd8;
                4'd2:    gain = 5'd5;
                4'd3:    gain = 5'd4;
                4'd4:    gain = 5'd3;
                4'd5:    gain = 5'd3;
                4'd6:    gain = 5'd2;
                4'd7:    gain = 5'd2;
                4'd8:    gain = 5'd2;
                4'd9:    gain = 5'd2;
                default: gain = 5'd1;
            endcase
        end
    endfunction

    // strip slot of a word column, one tile either side
    function [2:0] strip_slot;
        input [2:0] centre;
        input       left;
        input       right;
        begin
            if (left) begin
                strip_slot = (centre == 3'd0) ? 3'd4 : centre - 3'd1;
            end else if (right) begin
                strip_slot = (centre == 3'd4) ? 3'd0 : centre + 3'd1;
            end else begin
                strip_slot = centre;
            end
        end
    endfunction

    // bank addresses of four rows, bank k taking row (k - rot) mod 4
    function [35:0] bank_addresses;
        input [2:0] slot;
        input       upper;
        input [5:0] yy;
        input [1:0] rot;
        reg   [8:0] base;
        reg   [1:0] row;
        reg   [5:0] line;
        integer     k;
        begin
            case (slot)
                3'd0:    base = 9'd0;
                3'd1:    base = 9'd96;
                3'd2:    base = 9'd192;
                3'd3:    base = 9'd288;
                default: base = 9'd384;
            endcase
            bank_addresses = 36'd0;
            for (k = 0; k < 4; k = k + 1) begin
                row = k[1:0] - rot;
                line = yy + {4'd0, row};
                bank_addresses[9*k +: 9] = base + {2'b00, line, upper};
            end
        end
    endfunction

    // tile latch
    assign sad_mean = best_sad[19:8];
    assign sad_shifted = sad_mean >> cfg_match_shift;
    assign match_level = (sad_shifted > 12'd3) ? 2'd3 : sad_shifted[1:0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tile_active <= 1'b0;
        end else if (frame_begin) begin
            tile_active <= 1'b0;
        end else if (run && phase == TILE_PHASE) begin
            tile_active <= tile_valid[1];
        end
    end

    assign tile_load = run && phase == TILE_PHASE;

    tnr_clock_gate u_tile_gate (
        .clk         (clk),
        .enable      (tile_load),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always @(posedge tile_clk) begin
        tile_half <= tile_num[14];
        tile_slot <= tile_mod5[5:3];
        tile_vx <= best_x;
        tile_vy <= best_y;
        tile_cap <= 4'hf >> match_level;
    end

    // block plan: position, strips and bank rotation
    assign next_block = phase[7:3] - 5'd1;
    assign pos_x = {3'b000, next_block[4:2], 1'b0} + {tile_vx[5], tile_vx};
    assign pos_yy = {2'b01, next_block[1:0], 2'b00} + tile_vy;
    assign word0 = pos_x[6:1];
    assign word1 = word0 + 6'd1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_valid <= 1'b0;
        end else if (frame_begin) begin
            plan_valid <= 1'b0;
        end else if (run && step == STEP_PLAN) begin
            plan_valid <= tile_active;
        end
    end

    // plan and pixel block registers, steps 6 and 5
    assign plan_enable = run && (step == STEP_PLAN || step == STEP_PIXELS);

    tnr_clock_gate u_plan_gate (
        .clk         (clk),
        .enable      (plan_enable),
        .test_enable (scan_en),
        .gated_clk   (plan_clk)
    );

    always @(posedge plan_clk) begin
        if (step == STEP_PLAN) begin
            plan_half <= tile_half;
            plan_cap <= tile_cap;
            plan_odd <= pos_x[0];
            plan_pair <= next_block[4:2];
            plan_group <= next_block[1:0];
            plan_yy <= pos_yy;
            plan_slot0 <= strip_slot(tile_slot, word0[5], |word0[4:3]);
            plan_slot1 <= strip_slot(tile_slot, word1[5], |word1[4:3]);
            plan_upper0 <= word0[2];
            plan_upper1 <= word1[2];
            plan_rot0 <= word0[1:0] + pos_yy[1:0];
            plan_rot1 <= word1[1:0] + pos_yy[1:0];
        end
    end

    assign addr0 = bank_addresses(plan_slot0, plan_upper0, plan_yy, plan_rot0);
    assign addr1 = bank_addresses(plan_slot1, plan_upper1, plan_yy, plan_rot1);

    // block, read slot and release registers, steps 7 and 0
    assign read_enable = run && (step == STEP_ADDRESS || step == STEP_SLOT0);

    tnr_clock_gate u_read_gate (
        .clk         (clk),
        .enable      (read_enable),
        .test_enable (scan_en),
        .gated_clk   (read_clk)
    );

    // running block
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            blk_valid <= 1'b0;
        end else if (frame_begin) begin
            blk_valid <= 1'b0;
        end else if (run && step == STEP_SLOT0) begin
            blk_valid <= plan_valid;
        end
    end

    always @(posedge read_clk) begin
        if (step == STEP_SLOT0) begin
            blk_half <= plan_half;
            blk_cap <= plan_cap;
            blk_odd <= plan_odd;
            blk_pair <= plan_pair;
            blk_group <= plan_group;
        end
    end

    // prior read slots
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_due <= 1'b0;
        end else if (frame_begin) begin
            rd_due <= 1'b0;
        end else if (run) begin
            if (step == STEP_ADDRESS) begin
                rd_due <= plan_valid;
            end else if (step == STEP_SLOT1 - 3'd1) begin
                rd_due <= blk_valid & blk_odd;
            end else begin
                rd_due <= 1'b0;
            end
        end
    end

    always @(posedge read_clk) begin
        if (step == STEP_ADDRESS) begin
            rd_addr <= addr0;
            rd_slot <= 1'b0;
            rd_rot <= plan_rot0;
            rd_parity <= plan_group[0];
            rd_odd <= plan_odd;
            slot1_addr <= addr1;
            slot1_rot <= plan_rot1;
        end else begin
            rd_addr <= slot1_addr;
            rd_slot <= 1'b1;
            rd_rot <= slot1_rot;
        end
    end

    assign blend_rd_en = run & rd_due;
    assign blend_rd_addr = rd_addr;

    // A read still due in a held cycle can come in the next one, so the
    // lookahead takes rd_due while run is low on top of the flop.
    assign next_valid = (phase_next >= 8'd13 && phase_next <= 8'd15) ? tile_valid[1] : tile_active;
    assign odd_valid = (step == STEP_SLOT0) ? (plan_valid & plan_odd) : (blk_valid & blk_odd);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soon <= 1'b0;
        end else if (frame_begin) begin
            soon <= 1'b0;
        end else if (run) begin
            if (step_next >= 3'd5) begin
                soon <= next_valid;
            end else if (step_next >= 3'd1 && step_next <= 3'd3) begin
                soon <= odd_valid;
            end else begin
                soon <= 1'b0;
            end
        end
    end

    assign blend_rd_ahead = soon | (rd_due & ~run);

    // prior data, captured on arrival whatever run is
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            arrive0 <= 1'b0;
            arrive1 <= 1'b0;
        end else begin
            arrive0 <= blend_rd_en;
            arrive1 <= arrive0;
        end
    end

    always @(posedge clk) begin
        arrive_tag0 <= {rd_odd, rd_parity, rd_slot, rd_rot};
        arrive_tag1 <= arrive_tag0;
    end

    tnr_clock_gate u_prior_gate (
        .clk         (clk),
        .enable      (arrive1),
        .test_enable (scan_en),
        .gated_clk   (prior_clk)
    );

    // Each record is written with a part select fixed by the loop, because
    // Yosys keeps only the last of several writes with a computed index into
    // one vector, and the mutation and equivalence checks read the RTL there.
    always @(posedge prior_clk) begin : capture
        reg [31:0] bank_word;
        reg [1:0]  bank;
        integer    set;
        integer    i;
        for (set = 0; set < 2; set = set + 1) begin
            for (i = 0; i < 4; i = i + 1) begin
                bank = arrive_tag1[1:0] + i[1:0];
                bank_word = bank_p0_rdata[32*bank +: 32];
                if (arrive_tag1[3] == set[0]) begin
                    if (!arrive_tag1[2]) begin
                        if (arrive_tag1[4]) begin
                            prior[128*set + 32*i +: 16] <= bank_word[31:16];
                        end else begin
                            prior[128*set + 32*i +: 16] <= bank_word[15:0];
                            prior[128*set + 32*i + 16 +: 16] <= bank_word[31:16];
                        end
                    end else begin
                        prior[128*set + 32*i + 16 +: 16] <= bank_word[15:0];
                    end
                end
            end
        end
    end

    // current tile reads at odd phases, held while run is low
    assign ct_src_valid = (step == STEP_SLOT0) ? plan_valid : blk_valid;
    assign ct_src_half = (step == STEP_SLOT0) ? plan_half : blk_half;
    assign ct_src_pair = (step == STEP_SLOT0) ? plan_pair : blk_pair;
    assign ct_src_group = (step == STEP_SLOT0) ? plan_group : blk_group;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ct_en <= 1'b0;
        end else if (frame_begin) begin
            ct_en <= 1'b0;
        end else if (run) begin
            ct_en <= step_next[0] & ct_src_valid;
        end
    end

    always @(posedge clk) begin
        if (run) begin
            ct_addr <= {ct_src_half, ct_src_pair, step_next[1], ct_src_group, step_next[2]};
        end
    end

    assign ctile_rd_en = ct_en;
    assign ctile_rd_addr = ct_addr;

    assign ct_pixels = {ctile_rdata[27:16], ctile_rdata[11:0]};

    // even and odd column words, gated again below pipe_clk
    assign even_load = (step == 3'd3) || (step == 3'd7);
    assign odd_load = (step == 3'd5) || (step == 3'd1);

    tnr_clock_gate u_even_gate (
        .clk         (pipe_clk),
        .enable      (even_load),
        .test_enable (scan_en),
        .gated_clk   (even_clk)
    );

    tnr_clock_gate u_odd_gate (
        .clk         (pipe_clk),
        .enable      (odd_load),
        .test_enable (scan_en),
        .gated_clk   (odd_clk)
    );

    always @(posedge even_clk) begin
        if (step == 3'd3) begin
            cur_a <= ct_pixels;
        end
        if (step == 3'd7) begin
            cur_c <= ct_pixels;
        end
    end

    always @(posedge odd_clk) begin
        if (step == 3'd5) begin
            cur_b <= ct_pixels;
        end
        if (step == 3'd1) begin
            cur_d <= ct_pixels;
        end
    end

    // column pair release after its last read
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            release_pulse <= 1'b0;
        end else begin
            release_pulse <= run & (step == 3'd7) & blk_valid & (blk_group == 2'd3);
        end
    end

    always @(posedge read_clk) begin
        if (step == 3'd7) begin
            release_half <= blk_half;
            release_pair <= blk_pair;
        end
    end

    assign ctile_release = release_pulse;
    assign ctile_release_half = release_half;
    assign ctile_release_pair = release_pair;

    // Only blocks 0 and 2 claim staging regions. Later blocks of the tile
    // write regions that the tile already holds, and region_free is low
    // for those by then. The request starts two phases early, because
    // u_seq takes it into run one cycle ahead.
    assign stage_half = tile_num[14];
    assign rows_low_busy = ~(region_free[{stage_half, 2'd0}] & region_free[{stage_half, 2'd2}]);
    assign rows_high_busy = ~(region_free[{stage_half, 2'd1}] & region_free[{stage_half, 2'd3}]);
    assign claim_low = (phase >= 8'd14) & (phase <= 8'd16);
    assign claim_high = (phase >= 8'd30) & (phase <= 8'd32);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wait_request <= 1'b0;
        end else if (frame_begin) begin
            wait_request <= 1'b0;
        end else begin
            wait_request <= tile_valid[1] & ((claim_low & rows_low_busy) | (claim_high & rows_high_busy));
        end
    end

    assign blend_wait = wait_request;

    // pixel block, valid for the next eight run cycles
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            px_valid <= 1'b0;
        end else if (frame_begin) begin
            px_valid <= 1'b0;
        end else if (run && step == STEP_PIXELS) begin
            px_valid <= blk_valid;
        end
    end

    always @(posedge plan_clk) begin
        if (step == STEP_PIXELS) begin
            px_half <= blk_half;
            px_cap <= blk_cap;
            px_pair <= blk_pair;
            px_group <= blk_group;
            px_parity <= blk_group[0];
        end
    end

    // pixel select: order A.lo B.lo A.hi B.hi C.lo D.lo C.hi D.hi
    assign pixel = step + 3'd2;
    assign pixel_word = pixel[2] ? (pixel[0] ? cur_d : cur_c) : (pixel[0] ? cur_b : cur_a);
    assign sel_c = pixel[1] ? pixel_word[23:12] : pixel_word[11:0];
    assign sel_record = prior[128*px_parity + 32*pixel[2:1] + 16*pixel[0] +: 16];

    // valid chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            v1 <= 1'b0;
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
            v5 <= 1'b0;
        end else if (frame_begin) begin
            v1 <= 1'b0;
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
            v5 <= 1'b0;
        end else if (run) begin
            v1 <= px_valid;
            v2 <= v1;
            v3 <= v2;
            v4 <= v3;
            v5 <= v4;
        end
    end

    // stage 1: operands and grain threshold
    always @(posedge pipe_clk) begin
        tag1 <= {px_half, px_group, pixel[2:1], px_pair, pixel[0]};
        c1 <= sel_c;
        p1 <= cfg_no_prior ? 12'd0 : sel_record[11:0];
        s1 <= sel_record[15:12];
        cap1 <= px_cap;
        g1 <= cfg_grain_table[8*sel_c[11:6] +: 8];
    end

    // stage 2: difference and candidate gains
    assign halved = {1'b0, s1[3:1]};
    assign keep1 = (s1 > cap1) ? cap1 : s1;
    assign halve1 = (halved > cap1) ? cap1 : halved;
    assign diff1 = $signed({1'b0, c1}) - $signed({1'b0, p1});
    assign mag1 = diff1[12] ? (p1 - c1) : diff1[11:0];

    always @(posedge pipe_clk) begin
        tag2 <= tag1;
        c2 <= c1;
        p2 <= p1;
        g2 <= g1;
        e2 <= diff1;
        a2 <= mag1;
        keep2 <= keep1;
        halve2 <= halve1;
        keep_gain2 <= gain(keep1);
        halve_gain2 <= gain(halve1);
    end

    // stage 3: effective state and gain
    assign over_double = a2 > {3'b000, g2, 1'b0};
    assign over_single = a2 > {4'b0000, g2};

    always @(posedge pipe_clk) begin
        tag3 <= tag2;
        c3 <= c2;
        p3 <= p2;
        e3 <= e2;
        if (cfg_no_prior || over_double) begin
            st3 <= 4'd0;
            k3 <= 5'd16;
        end else if (over_single) begin
            st3 <= halve2;
            k3 <= halve_gain2;
        end else begin
            st3 <= keep2;
            k3 <= keep_gain2;
        end
    end

    // stage 4: weighted difference with rounding
    always @(posedge pipe_clk) begin
        tag4 <= tag3;
        c4 <= c3;
        p4 <= p3;
        prod4 <= e3 * $signed({1'b0, k3}) + 18'sd8;
        snew4 <= (st3 == 4'd15) ? 4'd15 : st3 + 4'd1;
    end

    // stage 5: clean pixel
    assign scaled4 = prod4 >>> 4;
    assign sum4 = $signed({6'd0, p4}) + scaled4;

    always @(posedge pipe_clk) begin
        tag5 <= tag4;
        c5 <= c4;
        s5 <= snew4;
        if (sum4 < 18'sd0) begin
            q5 <= 12'd0;
        end else if (sum4 > 18'sd4095) begin
            q5 <= 12'd4095;
        end else begin
            q5 <= sum4[11:0];
        end
    end

    assign pix_valid = run & v5;
    assign pix_x = tag5[3:0];
    assign pix_y = tag5[7:4];
    assign pix_half = tag5[8];
    assign pix_c = c5;
    assign pix_q = q5;
    assign pix_s = s5;

endmodule
