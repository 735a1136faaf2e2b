// Scan shift through every chain of a stitched netlist
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int STREAM_BITS = 8192;
  localparam real HALF_PERIOD_NS = 20.0;

  // extra bits past each chain's length, so a chain one flop short or
  // long cannot pass by chance
  int unsigned margin = 96;
  int length [CHAINS];

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // device under test, every functional input quiet
  wire seq_done, ring_out_valid;
  wire [7:0] ring_out_data;
  wire [3:0] m_axi_arid, m_axi_awid;
  wire [31:0] m_axi_araddr, m_axi_awaddr;
  wire [7:0] m_axi_arlen, m_axi_awlen;
  wire m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wlast, m_axi_wvalid, m_axi_bready;
  wire [127:0] m_axi_wdata;

  apricot_tnr dut (
    .core_clk(core_clk), .core_rst_n(1'b1), .ring_clk(ring_clk), .ring_rst_n(1'b1),
    .seq_start(1'b0), .seq_done(seq_done),
    .ring_in_valid(1'b0), .ring_in_data(8'h00),
    .ring_out_valid(ring_out_valid), .ring_out_data(ring_out_data),
    .m_axi_arid(m_axi_arid), .m_axi_araddr(m_axi_araddr), .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid), .m_axi_arready(1'b0),
    .m_axi_rid(4'h0), .m_axi_rdata(128'h0), .m_axi_rresp(2'b00), .m_axi_rlast(1'b0),
    .m_axi_rvalid(1'b0), .m_axi_rready(m_axi_rready),
    .m_axi_awid(m_axi_awid), .m_axi_awaddr(m_axi_awaddr), .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid), .m_axi_awready(1'b0),
    .m_axi_wdata(m_axi_wdata), .m_axi_wlast(m_axi_wlast), .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(1'b0),
    .m_axi_bid(4'h0), .m_axi_bresp(2'b00), .m_axi_bvalid(1'b0), .m_axi_bready(m_axi_bready),
    .scan_in(scan_in), .scan_out(scan_out), .scan_en(1'b1), .test_mode(1'b1)
  );

  // One pseudo-random stream for each chain. A chain's stream advances
  // only on edges of its own clock, and after edge e its scan output must
  // show the bit that went in at edge e - length + 1.
  bit stream [CHAINS][STREAM_BITS];
  int edges [CHAINS];
  int checked [CHAINS];
  int errors [CHAINS];

  initial begin
    int unsigned state;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545F491 ^ (chain * 32'h9E3779B9);
      for (int bit_index = 0; bit_index < STREAM_BITS; bit_index++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain][bit_index] = state[7];
      end
    end
  end

  function automatic bit in_domain(int chain, bit ring);
    return ring ? chain == RING_CHAIN : chain != RING_CHAIN;
  endfunction

  // shift one domain by count edges of its clock, the other clock held low
  task automatic shift(bit ring, int count);
    repeat (count) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (in_domain(chain, ring)) scan_in[chain] = stream[chain][edges[chain]];
      end
      #(HALF_PERIOD_NS);
      if (ring) ring_clk = 1'b1; else core_clk = 1'b1;
      #(HALF_PERIOD_NS);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        if (!in_domain(chain, ring)) continue;
        source = edges[chain] - length[chain] + 1;
        if (source >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== stream[chain][source]) begin
            if (errors[chain] < 4)
              $display("chain %0d: edge %0d gave %b, expected %b (bit %0d)",
                       chain, edges[chain], scan_out[chain], stream[chain][source], source);
            errors[chain]++;
          end
        end
        edges[chain]++;
      end
      if (ring) ring_clk = 1'b0; else core_clk = 1'b0;
    end
  endtask

  initial begin
    int core_length;
    int failed;

    core_length = 0;
    failed = 0;

    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, length[chain]) || length[chain] < 1) begin
        $display("scan shift: no length for chain %0d", chain);
        $fatal(1);
      end
      if (chain != RING_CHAIN && length[chain] > core_length) core_length = length[chain];
    end
    void'($value$plusargs("margin=%d", margin));
    if (core_length + 2 * margin > STREAM_BITS || length[RING_CHAIN] + 2 * margin > STREAM_BITS) begin
      $display("scan shift: chains longer than the stream");
      $fatal(1);
    end

    // Each domain is filled and checked while the other clock stands
    // still, then shifted again, so a flop on the wrong clock breaks the
    // stream of its chain.
    shift(1, length[RING_CHAIN] + margin);
    shift(0, core_length + margin);
    shift(1, margin);
    shift(0, margin);

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d errors",
               chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < 2 * margin) failed++;
    end
    if (failed != 0) $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
    else $display("scan shift: all %0d chains passed", CHAINS);
    $finish;
  end

endmodule
