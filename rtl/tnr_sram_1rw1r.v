// SRAM wrapper: one sky130 1RW+1R macro with registered read data
module tnr_sram_1rw1r #(
    parameter WORDS = 512,
    parameter ADDR_BITS = 9,
    parameter HOLD = 1
) (
    input                  clk,
    input                  test_mode,
    input                  scan_en,

    // port 0: read or write, data two cycles after the address
    input                  p0_en,
    input                  p0_we,
    input  [3:0]           p0_wmask,
    input  [ADDR_BITS-1:0] p0_addr,
    input  [31:0]          p0_wdata,
    output [31:0]          p0_rdata,

    // port 1: read, frozen while hold1 is high
    input                  hold1,
    input                  p1_en,
    input  [ADDR_BITS-1:0] p1_addr,
    output [31:0]          p1_rdata
);

    wire [31:0] dout0;
    wire [31:0] dout1;
    wire        csb0;
    wire        csb1;
    wire        web0;

    reg  [31:0] rdata0;
    reg  [31:0] rdata1;
    wire [31:0] skid_word;
    reg         hold1_last;
    wire        skid_load;

    // selects inactive in test mode
    assign csb0 = ~p0_en | test_mode;
    assign csb1 = ~p1_en | test_mode;
    assign web0 = ~p0_we;

    generate
        if (WORDS == 512) begin : g_512
            sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
                .clk0   (clk),
                .csb0   (csb0),
                .web0   (web0),
                .wmask0 (p0_wmask),
                .addr0  (p0_addr),
                .din0   (p0_wdata),
                .dout0  (dout0),
                .clk1   (clk),
                .csb1   (csb1),
                .addr1  (p1_addr),
                .dout1  (dout1)
            );
        end else begin : g_256
            sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
                .clk0   (clk),
                .csb0   (csb0),
                .web0   (web0),
                .wmask0 (p0_wmask),
                .addr0  (p0_addr),
                .din0   (p0_wdata),
                .dout0  (dout0),
                .clk1   (clk),
                .csb1   (csb1),
                .addr1  (p1_addr),
                .dout1  (dout1)
            );
        end
    endgenerate

    // port 0 read data
    always @(posedge clk) begin
        rdata0 <= dout0;
    end

    // The macro keeps reading the held address during a hold, one read
    // beyond the frozen pipeline. The skid keeps the word that arrives in
    // the first held cycle, and hands it on in the first cycle after.
    // hold1 drives the skid's gate enable, so it must come from a flop.
    assign skid_load = hold1 & ~hold1_last;

    // A wrapper whose port 1 is never held has no skid, since its gate
    // would never open and its flops would stand without a clock.
    generate
        if (HOLD) begin : g_skid
            wire skid_clk;
            reg  [31:0] skid1;

            tnr_clock_gate u_skid_gate (
                .clk         (clk),
                .enable      (skid_load),
                .test_enable (scan_en),
                .gated_clk   (skid_clk)
            );

            always @(posedge skid_clk) begin
                skid1 <= dout1;
            end

            assign skid_word = skid1;
        end else begin : g_no_skid
            assign skid_word = dout1;
        end
    endgenerate

    always @(posedge clk) begin
        hold1_last <= hold1;
        if (!hold1) begin
            if (hold1_last) begin
                rdata1 <= skid_word;
            end else begin
                rdata1 <= dout1;
            end
        end
    end

    assign p0_rdata = rdata0;
    assign p1_rdata = rdata1;

endmodule
