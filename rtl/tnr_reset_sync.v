// Reset synchronizer: asynchronous assertion, synchronous release
module tnr_reset_sync (
    input  clk,
    input  rst_in_n,
    input  test_mode,
    output rst_out_n
);

    wire rst_gated_n;
    reg  stage1;
    reg  stage2;

    // held inactive in test mode so scan controls every flop
    assign rst_gated_n = rst_in_n | test_mode;

    always @(posedge clk or negedge rst_gated_n) begin
        if (!rst_gated_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    assign rst_out_n = stage2 | test_mode;

endmodule
