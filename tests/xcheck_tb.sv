// Control outputs free of X after reset, with every data input X
`timescale 1ns/1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 5.95;
  localparam real RING_HALF_NS = 20.0;
  localparam int RESET_RING_CYCLES = 8;

  int core_cycles = 2000;
  int ring_cycles = 600;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic checking = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // ring_clk starts off a fraction of a core cycle, so the two drift
  initial begin
    #(3.1);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // Data and ready inputs are X throughout. Valid inputs, seq_start and
  // the test controls are held low.
  wire seq_done, ring_out_valid;
  wire [7:0] ring_out_data;
  wire [3:0] m_axi_arid, m_axi_awid;
  wire [31:0] m_axi_araddr, m_axi_awaddr;
  wire [7:0] m_axi_arlen, m_axi_awlen;
  wire m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready;
  wire [127:0] m_axi_wdata;
  wire [7:0] scan_out;

  apricot_tnr dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .ring_clk(ring_clk), .ring_rst_n(ring_rst_n),
    .seq_start(1'b0), .seq_done(seq_done),
    .ring_in_valid(1'b0), .ring_in_data(8'hxx),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'bx),
    .m_axi_rid(4'hx), .m_axi_rdata({128{1'bx}}), .m_axi_rresp(2'bxx), .m_axi_rlast(1'bx),
    .m_axi_rvalid(1'b0), .m_axi_rready(m_axi_rready),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(1'bx),
    .m_axi_wdata(m_axi_wdata), .m_axi_wlast(m_axi_wlast), .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'bx),
    .m_axi_bid(4'hx), .m_axi_bresp(2'bxx), .m_axi_bvalid(1'b0), .m_axi_bready(m_axi_bready),
    .scan_in(8'hxx), .scan_out(scan_out), .scan_en(1'b0), .test_mode(1'b0)
  );

  // checks, on the falling edge of each output's clock
  int core_samples = 0;
  int ring_samples = 0;
  int errors = 0;

  task automatic expect_known(string name, logic value);
    if ($isunknown(value)) begin
      if (errors < 10) $display("%0t: %s is %b", $time, name, value);
      errors++;
    end
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      expect_known("m_axi_arvalid", m_axi_arvalid);
      expect_known("m_axi_rready", m_axi_rready);
      expect_known("m_axi_awvalid", m_axi_awvalid);
      expect_known("m_axi_wvalid", m_axi_wvalid);
      expect_known("m_axi_wlast", m_axi_wlast);
      expect_known("m_axi_bready", m_axi_bready);
      expect_known("seq_done", seq_done);
      core_samples++;
    end
  end

  always @(negedge ring_clk) begin
    if (checking) begin
      expect_known("ring_out_valid", ring_out_valid);
      ring_samples++;
    end
  end

  // Both resets fall together and stay low for 8 ring cycles, twice the
  // minimum of each. Checks start once both have acted and run until the
  // end.
  initial begin
    $timeformat(-9, 1, " ns", 10);
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("ring_cycles=%d", ring_cycles));

    #(7.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RESET_RING_CYCLES) @(posedge ring_clk);
    checking = 1'b1;
    #(5.0);
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    fork
      repeat (core_cycles) @(posedge core_clk);
      repeat (ring_cycles) @(posedge ring_clk);
    join
    @(negedge core_clk);
    @(negedge ring_clk);

    $display("xcheck: %0d core and %0d ring samples, %0d unknown", core_samples, ring_samples, errors);
    if (errors != 0) $error("xcheck: control outputs went X");
    else $display("xcheck: no control output X after reset");
    $finish;
  end

endmodule
