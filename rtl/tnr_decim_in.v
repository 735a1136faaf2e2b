// Input decimator: 4x4 block sums of the early-fetched current tile.
// Each early beat is one half column of eight pixels, so it adds four pixels
// to each of two blocks. Two register sets are kept, one filled for tile b+3
// while the coarse search reads the rounded means of tile b+2 from the other.
module tnr_decim_in (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          period_next,
    input          frame_begin,
    input  [5:0]   tile_valid,
    input  [83:0]  tile_num,
    input          early_valid,
    input  [127:0] early_data,
    input  [4:0]   early_beat,
    output         early_done,
    output [191:0] dec_pixels
);

    // beat partial sums
    reg        part_valid;
    reg        part_set;
    reg        part_last;
    reg        part_first;
    reg [1:0]  part_i;
    reg        part_j_high;
    reg [13:0] part_top;
    reg [13:0] part_bottom;

    wire [15:0] block_sum [0:31];
    reg        done_flag;

    // Only the set bits of tiles b+2 and b+3 matter here, and bits 15:12 of
    // a beat slot carry no pixel.
    wire unused_inputs = &{1'b0, tile_valid[5], tile_valid[3:0], tile_num[83:57],
                           tile_num[55:43], tile_num[41:0], early_data[127:124],
                           early_data[111:108], early_data[95:92], early_data[79:76],
                           early_data[63:60], early_data[47:44], early_data[31:28],
                           early_data[15:12]};

    wire write_set = tile_num[56];
    wire read_set = tile_num[42];

    wire [13:0] top_sum = {2'b00, early_data[11:0]} + {2'b00, early_data[27:16]}
                        + {2'b00, early_data[43:32]} + {2'b00, early_data[59:48]};
    wire [13:0] bottom_sum = {2'b00, early_data[75:64]} + {2'b00, early_data[91:80]}
                           + {2'b00, early_data[107:96]} + {2'b00, early_data[123:112]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            part_valid <= 1'b0;
        end else begin
            part_valid <= early_valid;
        end
    end

    wire part_clk;

    tnr_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (early_valid),
        .test_enable (scan_en),
        .gated_clk   (part_clk)
    );

    always @(posedge part_clk) begin
        part_set <= write_set;
        part_last <= (early_beat == 5'd31);
        part_first <= (early_beat[2:1] == 2'b00);
        part_i <= early_beat[4:3];
        part_j_high <= early_beat[0];
        part_top <= top_sum;
        part_bottom <= bottom_sum;
    end

    // block accumulation, index {set, j, i}, one gate per set
    genvar gs;
    genvar gj;
    genvar gi;
    generate
        for (gs = 0; gs < 2; gs = gs + 1) begin : g_set
            localparam [0:0] SET = gs;
            wire block_clk;

            tnr_clock_gate u_block_gate (
                .clk         (clk),
                .enable      (part_valid && part_set == SET),
                .test_enable (scan_en),
                .gated_clk   (block_clk)
            );

            for (gj = 0; gj < 4; gj = gj + 1) begin : g_row
                for (gi = 0; gi < 4; gi = gi + 1) begin : g_col
                    localparam IDX = 16 * gs + 4 * gj + gi;
                    localparam [1:0] COL = gi;
                    localparam [0:0] HIGH = (gj >= 2) ? 1'b1 : 1'b0;
                    localparam ODD = gj % 2;
                    wire hit = (part_i == COL) && (part_j_high == HIGH);
                    wire [13:0] part = (ODD == 1) ? part_bottom : part_top;
                    reg [15:0] sum;

                    always @(posedge block_clk) begin
                        if (hit) begin
                            if (part_first) begin
                                sum <= {2'b00, part};
                            end else begin
                                sum <= sum + {2'b00, part};
                            end
                        end
                    end

                    assign block_sum[IDX] = sum;
                end
            end
        end
    endgenerate

    // tile complete
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_flag <= 1'b0;
        end else if (frame_begin || period_next) begin
            done_flag <= 1'b0;
        end else if (part_valid && part_last) begin
            done_flag <= 1'b1;
        end
    end

    assign early_done = done_flag || !tile_valid[4];

    // rounded means of tile b+2
    generate
        for (gj = 0; gj < 4; gj = gj + 1) begin : g_out_row
            for (gi = 0; gi < 4; gi = gi + 1) begin : g_out_col
                wire [15:0] sum = read_set ? block_sum[16 + 4 * gj + gi] : block_sum[4 * gj + gi];
                wire [2:0] unused_fraction = sum[2:0];

                assign dec_pixels[12 * (4 * gj + gi) +: 12] = sum[15:4] + {11'd0, sum[3]};
            end
        end
    endgenerate

endmodule
