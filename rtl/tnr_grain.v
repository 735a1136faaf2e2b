// Grain re-injection: three-stage pipeline from pix_* to out_*
module tnr_grain (
    input             clk,
    input             rst_n,
    input      [7:0]  cfg_grain_scale,

    input             pix_valid,
    input      [3:0]  pix_x,
    input      [3:0]  pix_y,
    input             pix_half,
    input      [11:0] pix_c,
    input      [11:0] pix_q,
    input      [3:0]  pix_s,

    output            out_valid,
    output     [3:0]  out_x,
    output     [3:0]  out_y,
    output            out_half,
    output     [11:0] out_q,
    output     [3:0]  out_s,
    output     [11:0] out_o
);

    reg         valid1;
    reg         valid2;
    reg         valid3;
    reg  [8:0]  tag1;
    reg  [8:0]  tag2;
    reg  [8:0]  tag3;
    reg  [11:0] q1;
    reg  [11:0] q2;
    reg  [11:0] q3;
    reg  [3:0]  s1;
    reg  [3:0]  s2;
    reg  [3:0]  s3;
    reg  signed [12:0] removed;
    reg  signed [20:0] product;
    reg  [11:0] o3;

    wire signed [8:0]  scale;
    wire signed [20:0] grain;
    wire signed [20:0] sum;

    assign scale = {1'b0, cfg_grain_scale};
    assign grain = product >>> 6;
    assign sum = $signed({9'd0, q2}) + grain;

    // valid chain
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
            valid2 <= 1'b0;
            valid3 <= 1'b0;
        end else begin
            valid1 <= pix_valid;
            valid2 <= valid1;
            valid3 <= valid2;
        end
    end

    // removed grain
    always @(posedge clk) begin
        tag1 <= {pix_half, pix_y, pix_x};
        q1 <= pix_q;
        s1 <= pix_s;
        removed <= $signed({1'b0, pix_c}) - $signed({1'b0, pix_q});
    end

    // scaled grain with rounding
    always @(posedge clk) begin
        tag2 <= tag1;
        q2 <= q1;
        s2 <= s1;
        product <= removed * scale + 21'sd32;
    end

    // output pixel
    always @(posedge clk) begin
        tag3 <= tag2;
        q3 <= q2;
        s3 <= s2;
        if (sum < 21'sd0) begin
            o3 <= 12'd0;
        end else if (sum > 21'sd4095) begin
            o3 <= 12'd4095;
        end else begin
            o3 <= sum[11:0];
        end
    end

    assign out_valid = valid3;
    assign out_x = tag3[3:0];
    assign out_y = tag3[7:4];
    assign out_half = tag3[8];
    assign out_q = q3;
    assign out_s = s3;
    assign out_o = o3;

endmodule
