// Output decimator: 4x4 block sums of the clean tile, two sets
//
// Every clean pixel is added into the sum of its 4x4 block in set
// out_half with one shared adder. Each sum starts at 8, so bits 15:4 are
// the rounded mean without a further adder. A set is ready after pixel
// (15, 15), the last of a tile, and returns to the start value at its
// release.
module tnr_decim_out (
    input              clk,
    input              rst_n,
    input              scan_en,
    input              frame_begin,

    input              out_valid,
    input      [3:0]   out_x,
    input      [3:0]   out_y,
    input              out_half,
    input      [11:0]  out_q,

    output     [1:0]   dclean_ready,
    output     [383:0] dclean_pixels,
    input      [1:0]   dclean_release
);

    wire [15:0]  sums [0:31];
    reg  [1:0]   ready;

    wire [4:0]   index;
    wire [15:0]  updated;
    wire         last;

    assign index = {out_half, out_y[3:2], out_x[3:2]};
    assign updated = sums[index] + {4'd0, out_q};

    assign last = out_valid & (out_x == 4'd15) & (out_y == 4'd15);

    // Block sums, one gate for each band of two block rows in a set. The
    // clear of a set opens both of its gates.
    genvar gb;
    genvar gw;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_band
            localparam [1:0] BAND = gb;
            wire clear = frame_begin || dclean_release[gb / 2];
            wire sums_clk;

            tnr_clock_gate u_sums_gate (
                .clk         (clk),
                .enable      (clear || (out_valid && index[4:3] == BAND)),
                .test_enable (scan_en),
                .gated_clk   (sums_clk)
            );

            for (gw = 0; gw < 8; gw = gw + 1) begin : g_word
                localparam [2:0] WORD = gw;

                reg [15:0] sum;

                always @(posedge sums_clk or negedge rst_n) begin
                    if (!rst_n) begin
                        sum <= 16'd8;
                    end else if (clear) begin
                        sum <= 16'd8;
                    end else if (index[2:0] == WORD) begin
                        sum <= updated;
                    end
                end

                assign sums[8 * gb + gw] = sum;
            end
        end
    endgenerate

    // ready flags
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready <= 2'b00;
        end else if (frame_begin) begin
            ready <= 2'b00;
        end else begin
            if (dclean_release[0]) begin
                ready[0] <= 1'b0;
            end else if (last && !out_half) begin
                ready[0] <= 1'b1;
            end
            if (dclean_release[1]) begin
                ready[1] <= 1'b0;
            end else if (last && out_half) begin
                ready[1] <= 1'b1;
            end
        end
    end

    assign dclean_ready = ready;

    // rounded means
    genvar g;
    generate
        for (g = 0; g < 32; g = g + 1) begin : g_mean
            assign dclean_pixels[12*g +: 12] = sums[g][15:4];
        end
    endgenerate

endmodule
