// Refinement scan of tile b+1 around its coarse vector.
// A window of 5 x REFINE_ROWS reference pixels follows the current pixel in
// snake order; every lane adds |C - ref| to its own 20-bit sum. Vertical
// steps bring one new row through bank port 1, column turns one new column,
// also from port 1, and the first window of the next tile is preloaded
// through port 0 into a shadow set. A pipelined minimum tree picks the
// winner early in the next period.
module tnr_refine #(
    parameter REFINE_ROWS = 5
) (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          run,
    input  [7:0]   phase,
    input          period_next,
    input          frame_begin,
    input  [5:0]   tile_valid,
    input  [41:0]  tile_x,
    input  [41:0]  tile_y,
    input  [17:0]  tile_mod5,
    input  [7:0]   cfg_tiles_x,
    input  [7:0]   cfg_tiles_y,
    input          coarse_valid,
    input  [5:0]   coarse_x,
    input  [5:0]   coarse_y,
    output         ctile_rd_en,
    output [7:0]   ctile_rd_addr,
    input  [31:0]  ctile_rdata,
    output [3:0]   bank_p1_en,
    output [35:0]  bank_p1_addr,
    input  [127:0] bank_p1_rdata,
    output         refine_rd_en,
    output [35:0]  refine_rd_addr,
    output         refine_rd_ahead,
    input  [127:0] bank_p0_rdata,
    output         best_valid,
    output [5:0]   best_x,
    output [5:0]   best_y,
    output [19:0]  best_sad
);

    localparam ROWS = REFINE_ROWS;
    localparam BMIN = REFINE_ROWS / 2;
    localparam [3:0] ROW_COUNT = ROWS[3:0];
    localparam [5:0] B_LOW = BMIN[5:0];
    localparam LANES = 5 * REFINE_ROWS;
    localparam EXTRA = REFINE_ROWS - 4;
    localparam TURN_COUNT = (EXTRA > 0) ? EXTRA : 1;
    localparam [5:0] YY_TOP = 6'd16 - B_LOW;
    localparam [5:0] YY_BOTTOM = YY_TOP + {2'b00, ROW_COUNT} - 6'd1;

    // node: {sad, |a| + |b|, row, column}
    localparam NODE = 29;

    function integer clog2;
        input integer value;
        integer n;
        begin
            clog2 = 0;
            for (n = value - 1; n > 0; n = n >> 1) begin
                clog2 = clog2 + 1;
            end
        end
    endfunction

    localparam LEVELS = clog2(LANES);

    wire unused_inputs = &{1'b0, tile_valid[5:4], tile_valid[2], tile_valid[0], tile_x[41:14],
                           tile_x[6:0], tile_y[41:14], tile_y[6:0], tile_mod5[17:12],
                           tile_mod5[8:0], ctile_rdata[31:28], ctile_rdata[15:12]};

    // Vectors. The scan registers switch to the next tile after phase 253,
    // because the address pipeline works two pixels ahead.
    reg  [5:0] next_cx;
    reg  [5:0] next_cy;
    reg  [6:0] next_row_x;
    reg  [5:0] next_yy_top;
    reg  [6:0] scan_row_x;
    reg  [6:0] scan_col_x;
    reg  [5:0] scan_yy_top;
    reg  [5:0] scan_yy_bottom;
    reg  [5:0] scan_cx;
    reg  [5:0] scan_cy;
    reg  [5:0] tree_cx;
    reg  [5:0] tree_cy;
    reg        scan_half;

    wire [5:0] coarse_x_in = coarse_valid ? coarse_x : 6'd0;
    wire [5:0] coarse_y_in = coarse_valid ? coarse_y : 6'd0;

    wire vector_load = run && !frame_begin && ((phase == 8'd240) || (phase == 8'd253));
    wire vector_clk;

    tnr_clock_gate u_vector_gate (
        .clk         (clk),
        .enable      (vector_load),
        .test_enable (scan_en),
        .gated_clk   (vector_clk)
    );

    always @(posedge vector_clk or negedge rst_n) begin
        if (!rst_n) begin
            next_cx <= 6'd0;
            next_cy <= 6'd0;
            next_row_x <= 7'd0;
            next_yy_top <= 6'd0;
            scan_row_x <= 7'd0;
            scan_col_x <= 7'd0;
            scan_yy_top <= 6'd0;
            scan_yy_bottom <= 6'd0;
            scan_cx <= 6'd0;
            scan_cy <= 6'd0;
            tree_cx <= 6'd0;
            tree_cy <= 6'd0;
        end else begin
            if (phase == 8'd240) begin
                next_cx <= coarse_x_in;
                next_cy <= coarse_y_in;
                next_row_x <= {coarse_x_in[5], coarse_x_in} - 7'd2;
                next_yy_top <= coarse_y_in + YY_TOP;
            end
            if (phase == 8'd253) begin
                scan_cx <= next_cx;
                scan_cy <= next_cy;
                scan_row_x <= next_row_x;
                scan_col_x <= next_row_x + 7'd4;
                scan_yy_top <= next_yy_top;
                scan_yy_bottom <= next_yy_top + (YY_BOTTOM - YY_TOP);
                tree_cx <= scan_cx;
                tree_cy <= scan_cy;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_half <= 1'b0;
        end else if (frame_begin) begin
            scan_half <= 1'b0;
        end else if (run && period_next) begin
            scan_half <= !scan_half;
        end
    end

    // strip slot bases, 96 words a slot
    reg  [8:0] next_base [0:2];
    reg  [8:0] scan_base [0:2];

    wire [2:0] next_mod5 = tile_mod5[11:9];
    wire [2:0] next_slot_left = (next_mod5 == 3'd0) ? 3'd4 : next_mod5 - 3'd1;
    wire [2:0] next_slot_right = (next_mod5 == 3'd4) ? 3'd0 : next_mod5 + 3'd1;

    wire base_load = run && period_next;
    wire base_clk;

    tnr_clock_gate u_base_gate (
        .clk         (clk),
        .enable      (base_load),
        .test_enable (scan_en),
        .gated_clk   (base_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_base[0] <= 9'd0;
            next_base[1] <= 9'd0;
            next_base[2] <= 9'd0;
        end else begin
            next_base[0] <= {next_slot_left, 6'd0} + {1'b0, next_slot_left, 5'd0};
            next_base[1] <= {next_mod5, 6'd0} + {1'b0, next_mod5, 5'd0};
            next_base[2] <= {next_slot_right, 6'd0} + {1'b0, next_slot_right, 5'd0};
        end
    end

    always @(posedge base_clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_base[0] <= 9'd0;
            scan_base[1] <= 9'd0;
            scan_base[2] <= 9'd0;
        end else begin
            scan_base[0] <= next_base[0];
            scan_base[1] <= next_base[1];
            scan_base[2] <= next_base[2];
        end
    end

    // current tile read, pixels i and i+1 at even phase i
    assign ctile_rd_en = !phase[0];
    assign ctile_rd_addr = {scan_half, phase[7:4], phase[3:1] ^ {3{phase[4]}}};

    // port-1 address pipeline, stage A two pixels ahead
    genvar gj;
    wire [7:0] a_target = phase + 8'd2;
    wire       a_first = (a_target == 8'd0);
    wire       a_turn = (a_target[3:0] == 4'd0) && !a_first;
    wire       a_up = a_target[4] && !a_turn;
    wire [3:0] a_yoff = a_target[3:0] ^ {4{a_target[4]}};
    wire [5:0] a_yy_base = (a_up || a_turn) ? scan_yy_top : scan_yy_bottom;
    wire [6:0] a_x_base = a_turn ? scan_col_x : scan_row_x;
    wire [5:0] a_yy = {2'b00, a_yoff} + a_yy_base;
    wire [6:0] a_x = {3'b000, a_target[7:4]} + a_x_base;

    // The turn into column c takes rows 4 and below from the row steps of
    // column c - 1: a down column ends on them, an up column passes them at
    // pixel rows 4 to REFINE_ROWS - 1.
    wire [TURN_COUNT-1:0] a_capture;

    generate
        for (gj = 0; gj < TURN_COUNT; gj = gj + 1) begin : g_capture
            if (EXTRA > 0) begin : g_rows
                localparam integer DOWN_ROW = 20 - REFINE_ROWS + gj;
                localparam integer UP_ROW = 4 + gj;
                localparam [3:0] DOWN_Y = DOWN_ROW[3:0];
                localparam [3:0] UP_Y = UP_ROW[3:0];

                assign a_capture[gj] = !a_first && !a_turn
                                    && (a_yoff == (a_target[4] ? UP_Y : DOWN_Y));
            end else begin : g_none
                assign a_capture[gj] = 1'b0;
            end
        end
    endgenerate

    reg        pa_first;
    reg        pa_turn;
    reg  [TURN_COUNT-1:0] pa_capture;
    reg        pa_up;
    reg        pa_odd;
    reg        pa_colpar;
    reg  [5:0] pa_yy;
    reg  [6:0] pa_x;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pa_first <= 1'b1;
            pa_turn <= 1'b0;
            pa_capture <= {TURN_COUNT{1'b0}};
            pa_up <= 1'b0;
            pa_odd <= 1'b0;
            pa_colpar <= 1'b0;
            pa_yy <= 6'd0;
            pa_x <= 7'd0;
        end else if (run) begin
            pa_first <= a_first;
            pa_turn <= a_turn;
            pa_capture <= a_capture;
            pa_up <= a_up;
            pa_odd <= a_target[0];
            pa_colpar <= a_target[4];
            pa_yy <= a_yy;
            pa_x <= a_x;
        end
    end

    // stage B: word addresses and bank rotation
    wire [35:0] b_addr;
    wire [1:0]  b_rot = pa_x[2:1] + pa_yy[1:0];

    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_p1_item
            localparam [5:0] STEP = gj;
            wire [5:0] word = pa_turn ? pa_x[6:1] : pa_x[6:1] + STEP;
            wire [5:0] row = pa_turn ? pa_yy + STEP : pa_yy;
            wire [1:0] unused_word = word[1:0];
            wire [2:0] strip = word[5:3];
            wire [8:0] base = (strip == 3'b111) ? scan_base[0]
                            : ((strip == 3'b001) ? scan_base[2] : scan_base[1]);

            assign b_addr[9 * gj +: 9] = base + {2'b00, row, word[2]};
        end
    endgenerate

    reg        pb_first;
    reg        pb_turn;
    reg  [TURN_COUNT-1:0] pb_capture;
    reg        pb_up;
    reg        pb_odd;
    reg        pb_colpar;
    reg        pb_xpar;
    reg  [1:0] pb_rot;
    reg  [35:0] pb_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pb_first <= 1'b1;
            pb_turn <= 1'b0;
            pb_capture <= {TURN_COUNT{1'b0}};
            pb_up <= 1'b0;
            pb_odd <= 1'b0;
            pb_colpar <= 1'b0;
            pb_xpar <= 1'b0;
            pb_rot <= 2'd0;
            pb_addr <= 36'd0;
        end else if (run) begin
            pb_first <= pa_first;
            pb_turn <= pa_turn;
            pb_capture <= pa_capture;
            pb_up <= pa_up;
            pb_odd <= pa_odd;
            pb_colpar <= pa_colpar;
            pb_xpar <= pa_x[0];
            pb_rot <= b_rot;
            pb_addr <= b_addr;
        end
    end

    // bank k takes item (k - rot) mod 4
    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_p1_bank
            localparam [1:0] BANK = gj;
            wire [1:0] item = BANK - pb_rot;

            assign bank_p1_addr[9 * gj +: 9] = pb_addr[9 * item +: 9];
        end
    endgenerate

    assign bank_p1_en = pb_first ? 4'h0 : 4'hf;

    // control at the data return, two run cycles later
    reg        c1_first;
    reg        c1_turn;
    reg  [TURN_COUNT-1:0] c1_capture;
    reg        c1_up;
    reg        c1_odd;
    reg        c1_colpar;
    reg        c1_xpar;
    reg  [1:0] c1_rot;
    reg        c2_first;
    reg        c2_turn;
    reg  [TURN_COUNT-1:0] c2_capture;
    reg        c2_up;
    reg        c2_odd;
    reg        c2_colpar;
    reg        c2_xpar;
    reg  [1:0] c2_rot;
    reg        first3;
    reg        first4;
    reg        first5;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            c1_first <= 1'b0;
            c1_turn <= 1'b0;
            c1_capture <= {TURN_COUNT{1'b0}};
            c1_up <= 1'b0;
            c1_odd <= 1'b0;
            c1_colpar <= 1'b0;
            c1_xpar <= 1'b0;
            c1_rot <= 2'd0;
            c2_first <= 1'b0;
            c2_turn <= 1'b0;
            c2_capture <= {TURN_COUNT{1'b0}};
            c2_up <= 1'b0;
            c2_odd <= 1'b0;
            c2_colpar <= 1'b0;
            c2_xpar <= 1'b0;
            c2_rot <= 2'd0;
            first3 <= 1'b0;
            first4 <= 1'b0;
            first5 <= 1'b0;
        end else if (run) begin
            c1_first <= pb_first;
            c1_turn <= pb_turn;
            c1_capture <= pb_capture;
            c1_up <= pb_up;
            c1_odd <= pb_odd;
            c1_colpar <= pb_colpar;
            c1_xpar <= pb_xpar;
            c1_rot <= pb_rot;
            c2_first <= c1_first;
            c2_turn <= c1_turn;
            c2_capture <= c1_capture;
            c2_up <= c1_up;
            c2_odd <= c1_odd;
            c2_colpar <= c1_colpar;
            c2_xpar <= c1_xpar;
            c2_rot <= c1_rot;
            first3 <= c2_first;
            first4 <= first3;
            first5 <= first4;
        end
    end

    // row rotator: items in word order, then five records from xpar
    wire [11:0]  p1_record [0:7];
    wire [11:0]  new_row [0:4];
    wire [11:0]  new_column [0:3];

    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_p1_rotate
            localparam [1:0] ITEM = gj;
            wire [1:0] bank = ITEM + c2_rot;

            assign p1_record[2 * gj] = bank_p1_rdata[32 * bank +: 12];
            assign p1_record[2 * gj + 1] = bank_p1_rdata[32 * bank + 16 +: 12];
            assign new_column[gj] = c2_xpar ? p1_record[2 * gj + 1] : p1_record[2 * gj];
        end
    endgenerate

    genvar gc;
    genvar gr;
    generate
        for (gc = 0; gc < 5; gc = gc + 1) begin : g_new_row
            assign new_row[gc] = c2_xpar ? p1_record[gc + 1] : p1_record[gc];
        end
    endgenerate

    // Record x + 5 of a new row is the next turn column. For even x it is in
    // the third word of the step, for odd x in the fourth, which the five
    // row records leave unused, so column turns need no port-0 read.
    wire [11:0] turn_record = c2_xpar ? p1_record[6] : p1_record[5];
    reg  [11:0] turn_pixel [0:TURN_COUNT-1];

    generate
        for (gj = 0; gj < TURN_COUNT; gj = gj + 1) begin : g_turn
            always @(posedge clk) begin
                if (run && c2_capture[gj]) begin
                    turn_pixel[gj] <= turn_record;
                end
            end
        end
        if (EXTRA == 0) begin : g_no_turn
            wire unused_turn = &{1'b0, turn_pixel[0]};
        end
    endgenerate

    // Port-0 request pipeline: the preload of tile b+2, one row at each of
    // phases 243, 245 to 247 and 249 to 251.
    wire [7:0] q_target = phase + 8'd2;
    wire       q_hit = (q_target >= 8'd243) && (q_target <= 8'd251) && (q_target[1:0] != 2'd0);
    wire [2:0] q_row = q_target[2:0] - 3'd3 - {1'b0, q_target[3:2]};
    wire       q_valid = q_hit && ({1'b0, q_row} < ROW_COUNT) && tile_valid[3];

    reg        qa_valid;
    reg  [2:0] qa_row;
    reg  [5:0] qa_yy;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qa_valid <= 1'b0;
            qa_row <= 3'd0;
            qa_yy <= 6'd0;
        end else if (frame_begin) begin
            qa_valid <= 1'b0;
        end else if (run) begin
            qa_valid <= q_valid;
            qa_row <= q_row;
            qa_yy <= next_yy_top + {3'b000, q_row};
        end
    end

    wire [35:0] qb_addr_next;
    wire [1:0]  qb_rot_next = next_row_x[2:1] + qa_yy[1:0];

    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_p0_item
            localparam [5:0] STEP = gj;
            wire [5:0] word = next_row_x[6:1] + STEP;
            wire [1:0] unused_word = word[1:0];
            wire [2:0] strip = word[5:3];
            wire [8:0] base = (strip == 3'b111) ? next_base[0]
                            : ((strip == 3'b001) ? next_base[2] : next_base[1]);

            assign qb_addr_next[9 * gj +: 9] = base + {2'b00, qa_yy, word[2]};
        end
    endgenerate

    reg        qb_valid;
    reg  [2:0] qb_row;
    reg        qb_xpar;
    reg  [1:0] qb_rot;
    reg  [35:0] qb_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            qb_valid <= 1'b0;
            qb_row <= 3'd0;
            qb_xpar <= 1'b0;
            qb_rot <= 2'd0;
            qb_addr <= 36'd0;
        end else if (frame_begin) begin
            qb_valid <= 1'b0;
        end else if (run) begin
            qb_valid <= qa_valid;
            qb_row <= qa_row;
            qb_xpar <= next_row_x[0];
            qb_rot <= qb_rot_next;
            qb_addr <= qb_addr_next;
        end
    end

    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_p0_bank
            localparam [1:0] BANK = gj;
            wire [1:0] item = BANK - qb_rot;

            assign refine_rd_addr[9 * gj +: 9] = qb_addr[9 * item +: 9];
        end
    endgenerate

    assign refine_rd_en = run && qb_valid;

    // port-0 read phases
    function read_phase;
        input [7:0] value;
        input       preload_valid;
        reg   [2:0] row;
        begin
            row = value[2:0] - 3'd3 - {1'b0, value[3:2]};
            read_phase = (value >= 8'd243) && (value <= 8'd251) && (value[1:0] != 2'd0)
                      && ({1'b0, row} < ROW_COUNT) && preload_valid;
        end
    endfunction

    // Reads in the next three phases, from a flop. A read held back by a
    // stall comes in a later cycle, so a pending read also counts while run
    // is low.
    function read_soon;
        input [7:0] value;
        input       preload_valid;
        begin
            read_soon = read_phase(value, preload_valid)
                     || read_phase(value + 8'd1, preload_valid)
                     || read_phase(value + 8'd2, preload_valid);
        end
    endfunction

    reg ahead;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ahead <= 1'b0;
        end else if (run) begin
            ahead <= read_soon(phase + 8'd2, tile_valid[3]);
        end else begin
            ahead <= read_soon(phase + 8'd1, tile_valid[3]);
        end
    end

    assign refine_rd_ahead = ahead || (!run && qb_valid);

    // port-0 return, captured in the cycle it arrives whatever run is
    reg        t1_valid;
    reg  [2:0] t1_row;
    reg        t1_xpar;
    reg  [1:0] t1_rot;
    reg        t2_valid;
    reg  [2:0] t2_row;
    reg        t2_xpar;
    reg  [1:0] t2_rot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t1_row <= 3'd0;
            t1_xpar <= 1'b0;
            t1_rot <= 2'd0;
            t2_valid <= 1'b0;
            t2_row <= 3'd0;
            t2_xpar <= 1'b0;
            t2_rot <= 2'd0;
        end else begin
            t1_valid <= refine_rd_en;
            t1_row <= qb_row;
            t1_xpar <= qb_xpar;
            t1_rot <= qb_rot;
            t2_valid <= t1_valid;
            t2_row <= t1_row;
            t2_xpar <= t1_xpar;
            t2_rot <= t1_rot;
        end
    end

    wire [11:0]  p0_record [0:7];
    wire [11:0]  p0_row [0:4];

    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_p0_rotate
            localparam [1:0] ITEM = gj;
            wire [1:0] bank = ITEM + t2_rot;

            assign p0_record[2 * gj] = bank_p0_rdata[32 * bank +: 12];
            assign p0_record[2 * gj + 1] = bank_p0_rdata[32 * bank + 16 +: 12];
        end
        for (gc = 0; gc < 5; gc = gc + 1) begin : g_p0_row
            assign p0_row[gc] = t2_xpar ? p0_record[gc + 1] : p0_record[gc];
        end
    endgenerate

    // shadow window, one gate for all rows
    wire        shadow_clk;
    reg  [11:0] shadow [0:LANES-1];

    tnr_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (t2_valid),
        .test_enable (scan_en),
        .gated_clk   (shadow_clk)
    );

    generate
        for (gr = 0; gr < ROWS; gr = gr + 1) begin : g_shadow_row
            localparam [2:0] ROW = gr;

            for (gc = 0; gc < 5; gc = gc + 1) begin : g_shadow_col
                always @(posedge shadow_clk) begin
                    if (t2_row == ROW) begin
                        shadow[5 * gr + gc] <= p0_row[gc];
                    end
                end
            end
        end
    endgenerate

    // lane array, clocked only in run cycles
    wire lane_clk;

    tnr_clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (run),
        .test_enable (scan_en),
        .gated_clk   (lane_clk)
    );

    reg  [11:0] window [0:LANES-1];
    reg  [11:0] cur_pixel;
    reg  [11:0] cur_other;
    reg  [11:0] lane_diff [0:LANES-1];
    reg  [11:0] lane_low [0:LANES-1];
    reg         lane_carry [0:LANES-1];
    reg  [7:0]  lane_high [0:LANES-1];

    // current pixel: the even row is in bits 11:0
    always @(posedge lane_clk) begin
        if (!c2_odd) begin
            cur_pixel <= c2_colpar ? ctile_rdata[27:16] : ctile_rdata[11:0];
            cur_other <= c2_colpar ? ctile_rdata[11:0] : ctile_rdata[27:16];
        end else begin
            cur_pixel <= cur_other;
        end
    end

    generate
        for (gr = 0; gr < ROWS; gr = gr + 1) begin : g_lane_row
            for (gc = 0; gc < 5; gc = gc + 1) begin : g_lane_col
                localparam N = 5 * gr + gc;
                wire [11:0] shifted_left;
                wire [11:0] shifted_up;
                wire [11:0] shifted_down;

                if (gc < 4) begin : g_inner
                    assign shifted_left = window[N + 1];
                end else if (gr < 4) begin : g_turn_read
                    assign shifted_left = new_column[gr];
                end else begin : g_turn_early
                    assign shifted_left = turn_pixel[gr - 4];
                end

                if (gr < ROWS - 1) begin : g_not_bottom
                    assign shifted_up = window[N + 5];
                end else begin : g_bottom
                    assign shifted_up = new_row[gc];
                end

                if (gr > 0) begin : g_not_top
                    assign shifted_down = window[N - 5];
                end else begin : g_top
                    assign shifted_down = new_row[gc];
                end

                // window step, absolute difference, split accumulator
                wire [12:0] forward = {1'b0, cur_pixel} - {1'b0, window[N]};
                wire [11:0] backward = window[N] - cur_pixel;
                wire [12:0] low_sum = {1'b0, (first4 ? 12'd0 : lane_low[N])} + {1'b0, lane_diff[N]};

                always @(posedge lane_clk) begin
                    if (c2_first) begin
                        window[N] <= shadow[N];
                    end else if (c2_turn) begin
                        window[N] <= shifted_left;
                    end else if (c2_up) begin
                        window[N] <= shifted_down;
                    end else begin
                        window[N] <= shifted_up;
                    end

                    lane_diff[N] <= forward[12] ? backward : forward[11:0];

                    lane_low[N] <= low_sum[11:0];
                    lane_carry[N] <= low_sum[12];

                    lane_high[N] <= (first5 ? 8'd0 : lane_high[N]) + {7'd0, lane_carry[N]};
                end
            end
        end
    endgenerate

    // lane masks of the finished tile, offset 1 in the next period
    wire [6:0] tx = tile_x[13:7];
    wire [6:0] ty = tile_y[13:7];
    wire left_edge = (tx == 7'd0);
    wire top_edge = (ty == 7'd0);
    wire right_edge = ({1'b0, tx} + 8'd1 == cfg_tiles_x);
    wire bottom_edge = ({1'b0, ty} + 8'd1 == cfg_tiles_y);

    reg  lane_mask [0:LANES-1];

    generate
        for (gr = 0; gr < ROWS; gr = gr + 1) begin : g_mask_row
            localparam integer B_SIGNED = gr - BMIN;
            localparam [5:0] B_OFFSET = B_SIGNED[5:0];

            for (gc = 0; gc < 5; gc = gc + 1) begin : g_mask_col
                localparam [5:0] A_OFFSET = gc - 2;
                wire [5:0] dx = tree_cx + A_OFFSET;
                wire [5:0] dy = tree_cy + B_OFFSET;
                wire dx_negative = dx[5];
                wire dy_negative = dy[5];
                wire dx_far = dx_negative ? (dx < 6'd48) : (dx > 6'd16);
                wire dy_far = dy_negative ? (dy < 6'd48) : (dy > 6'd16);
                wire dx_positive = !dx_negative && (dx != 6'd0);
                wire dy_positive = !dy_negative && (dy != 6'd0);

                always @(posedge clk) begin
                    lane_mask[5 * gr + gc] <= dx_far || dy_far || (left_edge && dx_negative)
                                           || (right_edge && dx_positive)
                                           || (top_edge && dy_negative)
                                           || (bottom_edge && dy_positive);
                end
            end
        end
    endgenerate

    // minimum tree; the left input has the lower scan index, so it wins ties
    wire leaf_load = run && (phase == 8'd4);
    wire leaf_clk;
    reg  [NODE-1:0] leaf [0:LANES-1];
    reg  [NODE-1:0] node [1:LEVELS][0:LANES-1];

    tnr_clock_gate u_leaf_gate (
        .clk         (clk),
        .enable      (leaf_load),
        .test_enable (scan_en),
        .gated_clk   (leaf_clk)
    );

    generate
        for (gr = 0; gr < ROWS; gr = gr + 1) begin : g_leaf_row
            localparam [2:0] ROW = gr;
            localparam integer DIST_ROW = (gr < BMIN) ? BMIN - gr : gr - BMIN;
            localparam [2:0] DIST_B = DIST_ROW[2:0];

            for (gc = 0; gc < 5; gc = gc + 1) begin : g_leaf_col
                localparam N = 5 * gr + gc;
                localparam [2:0] COLUMN = gc;
                localparam [2:0] DIST_A = (gc < 2) ? 2 - gc : gc - 2;
                localparam [2:0] DIST = DIST_A + DIST_B;
                wire [19:0] total = {lane_high[N] + {7'd0, lane_carry[N]}, lane_low[N]};

                always @(posedge leaf_clk) begin
                    leaf[N] <= {(lane_mask[N] ? 20'hfffff : total), DIST, ROW, COLUMN};
                end
            end
        end
    endgenerate

    // The leaves get their own array on leaf_clk, so that no array is
    // written on two clocks.
    genvar gl;
    genvar gn;
    generate
        for (gl = 1; gl <= LEVELS; gl = gl + 1) begin : g_level
            localparam PREVIOUS = (LANES + (1 << (gl - 1)) - 1) >> (gl - 1);
            localparam COUNT = (LANES + (1 << gl) - 1) >> gl;
            wire [NODE-1:0] below [0:PREVIOUS-1];

            for (gn = 0; gn < PREVIOUS; gn = gn + 1) begin : g_below
                if (gl == 1) begin : g_from_leaf
                    assign below[gn] = leaf[gn];
                end else begin : g_from_node
                    assign below[gn] = node[gl - 1][gn];
                end
            end

            for (gn = 0; gn < COUNT; gn = gn + 1) begin : g_node
                if (2 * gn + 1 < PREVIOUS) begin : g_pair
                    wire [NODE-1:0] left = below[2 * gn];
                    wire [NODE-1:0] right = below[2 * gn + 1];
                    wire right_wins = right[28:6] < left[28:6];

                    always @(posedge clk) begin
                        node[gl][gn] <= right_wins ? right : left;
                    end
                end else begin : g_pass
                    always @(posedge clk) begin
                        node[gl][gn] <= below[2 * gn];
                    end
                end
            end
        end
    endgenerate

    // result, switched at phase 12
    wire [NODE-1:0] winner = node[LEVELS][0];
    wire [2:0] unused_distance = winner[8:6];
    wire [5:0] winner_a = {3'b000, winner[2:0]} - 6'd2;
    wire [5:0] winner_b = {3'b000, winner[5:3]} - B_LOW;

    reg        out_valid;
    reg [5:0]  out_x;
    reg [5:0]  out_y;
    reg [19:0] out_sad;

    wire result_load = run && !frame_begin && (phase == 8'd11);
    wire result_clk;

    tnr_clock_gate u_result_gate (
        .clk         (clk),
        .enable      (result_load),
        .test_enable (scan_en),
        .gated_clk   (result_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else if (frame_begin) begin
            out_valid <= 1'b0;
        end else if (run && (phase == 8'd11)) begin
            out_valid <= tile_valid[1];
        end
    end

    always @(posedge result_clk or negedge rst_n) begin
        if (!rst_n) begin
            out_x <= 6'd0;
            out_y <= 6'd0;
            out_sad <= 20'd0;
        end else begin
            out_x <= tree_cx + winner_a;
            out_y <= tree_cy + winner_b;
            out_sad <= winner[28:9];
        end
    end

    assign best_valid = out_valid;
    assign best_x = out_x;
    assign best_y = out_y;
    assign best_sad = out_sad;

endmodule
