// Coarse search of tile b+2 against the decimated prior window.
// Each of the twelve prior decimated rows (tile rows ty-1 to ty+1) is read
// as six words into a row register. Over four cycles a 9x4 array of
// absolute differences, one column of the current tile per cycle, adds into
// the 81 candidate sums, and a sequential pass then picks the winner.
module tnr_coarse (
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
    input  [83:0]  tile_num,
    input  [7:0]   cfg_tiles_x,
    input  [7:0]   cfg_tiles_y,
    input  [191:0] dec_pixels,
    output         dwin_rd_en,
    output [7:0]   dwin_rd_addr,
    input  [31:0]  dwin_rdata,
    output         coarse_valid,
    output [5:0]   coarse_x,
    output [5:0]   coarse_y
);

    localparam SCAN_START = 8'd80;
    localparam RESULT_PHASE = 8'd200;

    wire unused_inputs = &{1'b0, tile_valid[5:4], tile_valid[2:0], tile_x[41:28],
                           tile_x[20:0], tile_y[41:28], tile_y[20:0], tile_num[83:58],
                           tile_num[55:44], tile_num[41:30], tile_num[27:0],
                           dwin_rdata[31:28], dwin_rdata[15:12]};

    // read sequence: row 0..11, word 0..5
    reg  [3:0] read_row;
    reg  [2:0] read_word;

    wire read_active = (phase < 8'd72);
    wire [1:0] strip_slot = (read_word[2:1] == 2'd0) ? tile_num[29:28]
                          : ((read_word[2:1] == 2'd1) ? tile_num[43:42] : tile_num[57:56]);

    assign dwin_rd_en = read_active && tile_valid[3];
    assign dwin_rd_addr = {1'b0, strip_slot, read_row[3:2], read_row[1:0], read_word[0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_row <= 4'd0;
            read_word <= 3'd0;
        end else if (frame_begin) begin
            read_row <= 4'd0;
            read_word <= 3'd0;
        end else if (run) begin
            if (period_next) begin
                read_row <= 4'd0;
                read_word <= 3'd0;
            end else if (read_active) begin
                if (read_word == 3'd5) begin
                    read_word <= 3'd0;
                    read_row <= read_row + 4'd1;
                end else begin
                    read_word <= read_word + 3'd1;
                end
            end
        end
    end

    // read data tags, two run cycles behind the address
    reg        tag1_valid;
    reg [2:0]  tag1_word;
    reg [3:0]  tag1_row;
    reg        tag2_valid;
    reg [2:0]  tag2_word;
    reg [3:0]  tag2_row;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag1_valid <= 1'b0;
            tag1_word <= 3'd0;
            tag1_row <= 4'd0;
            tag2_valid <= 1'b0;
            tag2_word <= 3'd0;
            tag2_row <= 4'd0;
        end else if (frame_begin) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else if (run) begin
            tag1_valid <= read_active && !period_next;
            tag1_word <= read_word;
            tag1_row <= read_row;
            tag2_valid <= tag1_valid;
            tag2_word <= tag1_word;
            tag2_row <= tag1_row;
        end
    end

    // row register, P[k] = prior pixel 4 tx - 4 + k of the row
    reg [11:0] row_stage [0:9];
    reg [11:0] row_pixel [0:11];
    reg [11:0] cur_column [0:3];
    reg        comp_valid;
    reg [1:0]  comp_i;
    reg [3:0]  comp_row;

    wire row_load = run && tag2_valid && (tag2_word == 3'd5);
    wire column_step = run && comp_valid;
    wire stage_load = run && tag2_valid && (tag2_word < 3'd5);
    wire row_enable = row_load || column_step;
    wire stage_clk;
    wire row_clk;

    tnr_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (stage_load),
        .test_enable (scan_en),
        .gated_clk   (stage_clk)
    );

    tnr_clock_gate u_row_gate (
        .clk         (clk),
        .enable      (row_enable),
        .test_enable (scan_en),
        .gated_clk   (row_clk)
    );

    genvar gw;
    generate
        for (gw = 0; gw < 5; gw = gw + 1) begin : g_stage
            localparam [2:0] WORD = gw;

            always @(posedge stage_clk) begin
                if (tag2_word == WORD) begin
                    row_stage[2 * gw] <= dwin_rdata[11:0];
                    row_stage[2 * gw + 1] <= dwin_rdata[27:16];
                end
            end
        end
    endgenerate

    integer k;

    always @(posedge row_clk) begin
        if (row_load) begin
            for (k = 0; k < 10; k = k + 1) begin
                row_pixel[k] <= row_stage[k];
            end
            row_pixel[10] <= dwin_rdata[11:0];
            row_pixel[11] <= dwin_rdata[27:16];
        end else begin
            for (k = 0; k < 11; k = k + 1) begin
                row_pixel[k] <= row_pixel[k + 1];
            end
        end
    end

    // current column i of the decimated tile, rows j = 0..3
    wire [1:0] next_i = row_load ? 2'd0 : comp_i + 2'd1;

    genvar gc;
    generate
        for (gc = 0; gc < 4; gc = gc + 1) begin : g_cur
            wire [47:0] tile_row = dec_pixels[48 * gc +: 48];
            wire [11:0] pixel = (next_i == 2'd0) ? tile_row[11:0]
                              : ((next_i == 2'd1) ? tile_row[23:12]
                              : ((next_i == 2'd2) ? tile_row[35:24] : tile_row[47:36]));

            always @(posedge row_clk) begin
                cur_column[gc] <= pixel;
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            comp_valid <= 1'b0;
            comp_i <= 2'd0;
            comp_row <= 4'd0;
        end else if (frame_begin) begin
            comp_valid <= 1'b0;
        end else if (row_load) begin
            comp_valid <= 1'b1;
            comp_i <= 2'd0;
            comp_row <= tag2_row;
        end else if (run && comp_valid) begin
            comp_valid <= (comp_i != 2'd3);
            comp_i <= comp_i + 2'd1;
        end
    end

    // absolute differences, ad[4 uu + j] for prior pixel uu + i
    reg [11:0] ad [0:35];
    reg        ad_valid;
    reg        ad_first;
    reg [3:0]  ad_row;
    wire       difference_clk;

    tnr_clock_gate u_difference_gate (
        .clk         (clk),
        .enable      (column_step),
        .test_enable (scan_en),
        .gated_clk   (difference_clk)
    );

    genvar gu;
    genvar gj;
    generate
        for (gu = 0; gu < 9; gu = gu + 1) begin : g_ad_u
            for (gj = 0; gj < 4; gj = gj + 1) begin : g_ad_j
                wire [12:0] forward = {1'b0, cur_column[gj]} - {1'b0, row_pixel[gu]};
                wire [11:0] backward = row_pixel[gu] - cur_column[gj];

                always @(posedge difference_clk) begin
                    ad[4 * gu + gj] <= forward[12] ? backward : forward[11:0];
                end
            end
        end
    endgenerate

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ad_valid <= 1'b0;
            ad_first <= 1'b0;
            ad_row <= 4'd0;
        end else if (frame_begin) begin
            ad_valid <= 1'b0;
        end else if (run) begin
            ad_valid <= comp_valid;
            ad_first <= (comp_i == 2'd0);
            ad_row <= comp_row;
        end
    end

    // candidate sums, sum[9 vv + uu] for (u, v) = (uu - 4, vv - 4)
    wire acc_enable = run && ad_valid;
    wire acc_clk;
    reg [15:0] sum [0:80];

    tnr_clock_gate u_acc_gate (
        .clk         (clk),
        .enable      (acc_enable),
        .test_enable (scan_en),
        .gated_clk   (acc_clk)
    );

    genvar gv;
    generate
        for (gv = 0; gv < 9; gv = gv + 1) begin : g_sum_v
            localparam [3:0] VV = gv;
            wire [3:0] j_full = ad_row - VV;
            wire hit = (j_full < 4'd4);
            wire [1:0] j = j_full[1:0];

            for (gu = 0; gu < 9; gu = gu + 1) begin : g_sum_u
                wire [11:0] term = (j == 2'd0) ? ad[4 * gu] : ((j == 2'd1) ? ad[4 * gu + 1]
                                 : ((j == 2'd2) ? ad[4 * gu + 2] : ad[4 * gu + 3]));

                always @(posedge acc_clk) begin
                    if (hit) begin
                        if (ad_first && (j == 2'd0)) begin
                            sum[9 * gv + gu] <= {4'd0, term};
                        end else begin
                            sum[9 * gv + gu] <= sum[9 * gv + gu] + {4'd0, term};
                        end
                    end
                end
            end
        end
    endgenerate

    // candidate masks of tile b+2
    wire [6:0] tx = tile_x[27:21];
    wire [6:0] ty = tile_y[27:21];
    wire left_edge = (tx == 7'd0);
    wire top_edge = (ty == 7'd0);
    wire right_edge = ({1'b0, tx} + 8'd1 == cfg_tiles_x);
    wire bottom_edge = ({1'b0, ty} + 8'd1 == cfg_tiles_y);

    // winner pass in scan order
    reg  [6:0]  scan_index;
    reg  [3:0]  scan_u;
    reg  [3:0]  scan_v;
    reg         pick_valid;
    reg  [15:0] pick_sum;
    reg  [3:0]  pick_u;
    reg  [3:0]  pick_v;
    reg         pick_masked;
    reg         best_found;
    reg  [15:0] best_sum;
    reg  [3:0]  best_dist;
    reg  [3:0]  best_u;
    reg  [3:0]  best_v;
    reg         out_valid;
    reg  [5:0]  out_x;
    reg  [5:0]  out_y;

    wire scan_active = (phase >= SCAN_START) && (scan_index < 7'd81);

    wire scan_masked = (left_edge && (scan_u < 4'd4)) || (right_edge && (scan_u > 4'd4))
                    || (top_edge && (scan_v < 4'd4)) || (bottom_edge && (scan_v > 4'd4));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            scan_index <= 7'd0;
            scan_u <= 4'd0;
            scan_v <= 4'd0;
            pick_valid <= 1'b0;
            pick_masked <= 1'b0;
        end else if (frame_begin) begin
            scan_index <= 7'd0;
            scan_u <= 4'd0;
            scan_v <= 4'd0;
            pick_valid <= 1'b0;
        end else if (run) begin
            if (period_next) begin
                scan_index <= 7'd0;
                scan_u <= 4'd0;
                scan_v <= 4'd0;
            end else if (scan_active) begin
                scan_index <= scan_index + 7'd1;
                if (scan_u == 4'd8) begin
                    scan_u <= 4'd0;
                    scan_v <= scan_v + 4'd1;
                end else begin
                    scan_u <= scan_u + 4'd1;
                end
            end
            pick_valid <= scan_active && !period_next;
            pick_masked <= scan_masked;
        end
    end

    // one-hot select of the scanned sum
    wire [15:0] pick_term [0:81];

    assign pick_term[0] = 16'd0;

    genvar gk;
    generate
        for (gk = 0; gk < 81; gk = gk + 1) begin : g_pick
            localparam [6:0] INDEX = gk;

            assign pick_term[gk + 1] = pick_term[gk] | ((scan_index == INDEX) ? sum[gk] : 16'd0);
        end
    endgenerate

    // Pick and best registers share one gate. pick_better stays inside as a
    // load condition to keep the 16-bit sum compare off the gate enable.
    wire winner_enable = run && (scan_active || (pick_valid && !pick_masked));
    wire winner_clk;

    tnr_clock_gate u_winner_gate (
        .clk         (clk),
        .enable      (winner_enable),
        .test_enable (scan_en),
        .gated_clk   (winner_clk)
    );

    always @(posedge winner_clk) begin
        if (scan_active) begin
            pick_sum <= pick_term[81];
            pick_u <= scan_u;
            pick_v <= scan_v;
        end
    end

    // |u| + |v| of the picked candidate
    wire [3:0] pick_abs_u = (pick_u < 4'd4) ? 4'd4 - pick_u : pick_u - 4'd4;
    wire [3:0] pick_abs_v = (pick_v < 4'd4) ? 4'd4 - pick_v : pick_v - 4'd4;
    wire [3:0] pick_dist = pick_abs_u + pick_abs_v;

    wire pick_better = !best_found || (pick_sum < best_sum)
                    || ((pick_sum == best_sum) && (pick_dist < best_dist));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_found <= 1'b0;
        end else if (frame_begin) begin
            best_found <= 1'b0;
        end else if (run) begin
            if (period_next) begin
                best_found <= 1'b0;
            end else if (pick_valid && !pick_masked && pick_better) begin
                best_found <= 1'b1;
            end
        end
    end

    always @(posedge winner_clk) begin
        if (pick_valid && !pick_masked && pick_better) begin
            best_sum <= pick_sum;
            best_dist <= pick_dist;
            best_u <= pick_u;
            best_v <= pick_v;
        end
    end

    // result, held to the end of the period
    wire [3:0] result_u = best_u - 4'd4;
    wire [3:0] result_v = best_v - 4'd4;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
            out_x <= 6'd0;
            out_y <= 6'd0;
        end else if (frame_begin) begin
            out_valid <= 1'b0;
            out_x <= 6'd0;
            out_y <= 6'd0;
        end else if (run) begin
            if (period_next) begin
                out_valid <= 1'b0;
            end else if (phase == RESULT_PHASE) begin
                out_valid <= tile_valid[3] && best_found;
                out_x <= best_found ? {result_u, 2'b00} : 6'd0;
                out_y <= best_found ? {result_v, 2'b00} : 6'd0;
            end
        end
    end

    assign coarse_valid = out_valid;

    // The preload of the next tile's first window starts at phase 240 and
    // needs the vector.
    always @(posedge clk) begin
        if (rst_n && run && phase == 8'd231 && tile_valid[3]) begin
            assert (out_valid)
                else $error("coarse vector not ready by phase 230");
        end
    end
    assign coarse_x = out_x;
    assign coarse_y = out_y;

endmodule
