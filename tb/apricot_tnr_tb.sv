// Apricot-TNR self-checking testbench
`timescale 1ns/1ps

module apricot_tnr_tb;

  parameter int IMAGE_DEPTH = 16384;  // a larger case (make workload-full) sets it with -G
  localparam int CFG_DEPTH = 1024;
  localparam int WORDS_PER_FRAME = 73;
  localparam logic [31:0] ID_VALUE = 32'h41544E52;

  localparam logic [6:0] REG_ID = 7'h00;
  localparam logic [6:0] REG_CONTROL = 7'h01;
  localparam logic [6:0] REG_FRAME = 7'h02;
  localparam logic [6:0] REG_CUR_BASE = 7'h03;
  localparam logic [6:0] REG_DCLEAN_BASE = 7'h08;
  localparam logic [6:0] REG_GRAIN = 7'h09;
  localparam logic [6:0] REG_COMMIT = 7'h0A;
  localparam logic [6:0] REG_STATUS = 7'h0B;
  localparam logic [6:0] REG_GRAIN_TABLE = 7'h40;

  // clocks and plusargs
  real period_ns = 11.9;
  string test_name = "workload";
  int unsigned seed = 1;
  int read_latency = 48;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  bit reset_checks = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 11.9;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  // ring_clk starts off a non-integer offset so its edges drift against core_clk
  initial begin
    #(7.37);
    forever #(20.0) ring_clk = ~ring_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk) cycle <= cycle + 1;

  // device under test
  logic seq_start = 1'b0;
  wire seq_done;
  logic ring_in_valid = 1'b0;
  logic [7:0] ring_in_data = 8'h00;
  wire ring_out_valid;
  wire [7:0] ring_out_data;

  wire [3:0] m_axi_arid;
  wire [31:0] m_axi_araddr;
  wire [7:0] m_axi_arlen;
  wire m_axi_arvalid;
  logic m_axi_arready = 1'b0;
  logic [3:0] m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0] m_axi_rresp = '0;
  logic m_axi_rlast = 1'b0;
  logic m_axi_rvalid = 1'b0;
  wire m_axi_rready;
  wire [3:0] m_axi_awid;
  wire [31:0] m_axi_awaddr;
  wire [7:0] m_axi_awlen;
  wire m_axi_awvalid;
  logic m_axi_awready = 1'b0;
  wire [127:0] m_axi_wdata;
  wire m_axi_wlast;
  wire m_axi_wvalid;
  logic m_axi_wready = 1'b0;
  logic [3:0] m_axi_bid = '0;
  logic [1:0] m_axi_bresp = '0;
  logic m_axi_bvalid = 1'b0;
  wire m_axi_bready;
  wire [7:0] scan_out;

  apricot_tnr dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .seq_start(seq_start),
    .seq_done(seq_done),
    .ring_in_valid(ring_in_valid),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_data(ring_out_data),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .scan_in(8'h00),
    .scan_out(scan_out),
    .scan_en(1'b0),
    .test_mode(1'b0)
  );

  // error reporting
  int errors = 0;
  string first_error = "";

  function automatic void fail(input string message);
    if (errors == 0) first_error = message;
    errors++;
    if (errors <= 20) $display("[%0t] ERROR: %s", $time, message);
  endfunction

  // the simulator completes the time step after $finish, so print nothing after it
  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  // stop early once the run has clearly gone wrong
  always @(posedge core_clk)
    if (errors > 50) begin
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
      $fatal(1, "too many errors");
    end

  // simple generator so that runs repeat across simulators
  int unsigned random_state = 1;
  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction
  function automatic int random_below(input int limit);
    return int'(random_next() % limit);
  endfunction

  // case files and the memory they load
  logic [127:0] memory [logic [31:0]];
  logic [31:0] cfg_words [0:CFG_DEPTH-1];
  logic [167:0] image_entries [0:IMAGE_DEPTH-1];
  int frame_total = 0;
  int image_total = 0;
  int expected_first [0:31];
  int expected_last [0:31];

  task automatic load_case(input string name);
    int tag;
    $readmemh({"tests/cases/", name, "_cfg.hex"}, cfg_words);
    $readmemh({"tests/cases/", name, "_image.hex"}, image_entries);
    frame_total = int'(cfg_words[0]);
    image_total = int'(cfg_words[1]);
    if (frame_total < 1 || frame_total > 31 || image_total < 1 || image_total > IMAGE_DEPTH)
      fail($sformatf("case %s has a bad header", name));
    for (int f = 0; f < 32; f++) begin
      expected_first[f] = 0;
      expected_last[f] = -1;
    end
    for (int i = 0; i < image_total; i++) begin
      tag = int'(image_entries[i][167:160]);
      if (tag == 0) memory[image_entries[i][159:128]] = image_entries[i][127:0];
      else begin
        if (expected_last[tag-1] < 0) expected_first[tag-1] = i;
        expected_last[tag-1] = i;
      end
    end
    $display("case %s: %0d frames, %0d image entries", name, frame_total, image_total);
  endtask

  function automatic logic [6:0] cfg_address(input int word);
    if (word < 9) return 7'(REG_CONTROL + word);
    return 7'(int'(REG_GRAIN_TABLE) + word - 9);
  endfunction

  function automatic logic [31:0] cfg_value(input int frame, input int word);
    return cfg_words[2 + WORDS_PER_FRAME * frame + word];
  endfunction

  // settings of the frame being checked
  int frame_tiles_x, frame_tiles_y, frame_tiles;
  logic [31:0] base_cur, base_prior, base_clean, base_out, base_dprior, base_dclean;

  task automatic select_frame(input int frame);
    logic [31:0] size;
    size = cfg_value(frame, 1);
    frame_tiles_x = int'(size[7:0]);
    frame_tiles_y = int'(size[23:16]);
    frame_tiles = frame_tiles_x * frame_tiles_y;
    base_cur = cfg_value(frame, 2);
    base_prior = cfg_value(frame, 3);
    base_clean = cfg_value(frame, 4);
    base_out = cfg_value(frame, 5);
    base_dprior = cfg_value(frame, 6);
    base_dclean = cfg_value(frame, 7);
  endtask

  // ------------------------------------------------------------------
  // AXI4 memory
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [31:0] serial;
    logic [3:0] id;
    logic [31:0] addr;
    logic [7:0] len;
    logic [7:0] beat;
    logic error;
    logic [63:0] due;
  } read_burst_t;

  typedef struct packed {
    logic [3:0] id;
    logic [31:0] addr;
    logic [7:0] len;
  } write_burst_t;

  typedef struct packed {
    logic [127:0] data;
    logic last;
  } write_beat_t;

  typedef struct packed {
    logic [3:0] id;
    logic [1:0] resp;
    logic [63:0] due;
  } write_response_t;

  read_burst_t read_queue [$];
  write_burst_t write_queue [$];
  write_beat_t beat_queue [$];
  write_response_t response_queue [$];
  write_burst_t aw_expected [$];
  int ar_expected [logic [43:0]];

  // run options of the memory
  bit random_ready = 0;
  bit reorder_ids = 0;
  bit interleave_beats = 0;
  bit response_delays = 0;
  bit axi_quiet = 0;
  bit address_stalls = 0;
  int address_stall_cycles = 0;
  int error_read_id = -1, error_read_nth = 0;
  int slow_id = -1, slow_cycles = 0;
  int error_write_id = -1, error_write_nth = 0;

  // frame accounting
  bit frame_open = 0;
  int frame_index = 0;
  int ar_total, ar_taken, r_total, r_taken, aw_taken, w_taken, b_taken;
  int ar_seen_by_id [0:15];
  int b_seen_by_id [0:15];
  logic [31:0] read_serial = 0;
  logic [31:0] r_serial;
  bit r_busy = 0;
  int w_beat_index = 0;
  longint tile_first_cycle, tile_last_cycle;
  longint start_cycle, first_ar_cycle, done_cycle;
  bit trace_tiles = 0;
  longint tile_span_sum = 0;
  int tile_span_count = 0;

  function automatic logic [43:0] burst_key(input logic [3:0] id, input logic [7:0] len,
                                            input logic [31:0] addr);
    return {id, len, addr};
  endfunction

  task automatic expect_read(input logic [3:0] id, input logic [7:0] len, input logic [31:0] addr);
    logic [43:0] key;
    key = burst_key(id, len, addr);
    if (ar_expected.exists(key)) ar_expected[key] = ar_expected[key] + 1;
    else ar_expected[key] = 1;
    ar_total++;
    r_total += int'(len) + 1;
  endtask

  task automatic expect_write(input logic [3:0] id, input logic [7:0] len, input logic [31:0] addr);
    write_burst_t burst;
    burst.id = id;
    burst.len = len;
    burst.addr = addr;
    aw_expected.push_back(burst);
  endtask

  // every burst of the frame, from the stream tables of the interface
  task automatic open_frame(input int frame);
    int tx, ty, u;
    frame_index = frame;
    select_frame(frame);
    ar_expected.delete();
    aw_expected.delete();
    ar_total = 0;
    r_total = 0;
    ar_taken = 0;
    r_taken = 0;
    aw_taken = 0;
    w_taken = 0;
    b_taken = 0;
    for (int i = 0; i < 16; i++) begin
      ar_seen_by_id[i] = 0;
      b_seen_by_id[i] = 0;
    end
    for (int t = 0; t < frame_tiles; t++) begin
      tx = t % frame_tiles_x;
      ty = t / frame_tiles_x;
      for (int row = ty - 1; row <= ty + 1; row++)
        if (row >= 0 && row < frame_tiles_y) begin
          u = row * frame_tiles_x + tx;
          expect_read(4'd0, 8'd15, base_prior + 32'(512 * u));
          expect_read(4'd0, 8'd15, base_prior + 32'(512 * u + 256));
        end
      expect_read(4'd1, 8'd15, base_cur + 32'(512 * t));
      expect_read(4'd1, 8'd15, base_cur + 32'(512 * t + 256));
      for (int k = 0; k < 8; k++) expect_read(4'd2, 8'd3, base_cur + 32'(512 * t + 64 * k));
      for (int row = ty - 1; row <= ty + 1; row++)
        if (row >= 0 && row < frame_tiles_y)
          expect_read(4'd3, 8'd1, base_dprior + 32'(4096 * tx + 32 * row));
      expect_write(4'd0, 8'd15, base_clean + 32'(512 * t));
      expect_write(4'd0, 8'd15, base_clean + 32'(512 * t + 256));
      expect_write(4'd1, 8'd15, base_out + 32'(512 * t));
      expect_write(4'd1, 8'd15, base_out + 32'(512 * t + 256));
      expect_write(4'd2, 8'd1, base_dclean + 32'(4096 * tx + 32 * ty));
    end
    frame_open = 1;
  endtask

  function automatic bit in_frame_buffer(input logic [31:0] base, input logic [31:0] addr,
                                         input int bytes);
    longint offset;
    offset = longint'(addr) - longint'(base);
    return offset >= 0 && offset + longint'(bytes) <= longint'(512 * frame_tiles);
  endfunction

  function automatic bit in_decimated_buffer(input logic [31:0] base, input logic [31:0] addr,
                                             input int bytes);
    longint offset;
    offset = longint'(addr) - longint'(base);
    return offset >= 0 && offset / 4096 < longint'(frame_tiles_x)
        && (offset % 4096) + longint'(bytes) <= longint'(32 * frame_tiles_y);
  endfunction

  task automatic check_burst_shape(input string channel, input logic [31:0] addr,
                                   input logic [7:0] len);
    int bytes;
    bytes = 16 * (int'(len) + 1);
    if (addr[3:0] != 4'h0) fail($sformatf("%s address %h not 16-byte aligned", channel, addr));
    if (len > 8'd15) fail($sformatf("%s burst at %h has %0d beats", channel, addr, len + 1));
    if (int'(addr[11:0]) + bytes > 4096)
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KB boundary", channel, addr, len + 1));
  endtask

  // channel stability while valid waits for ready
  logic ar_stalled = 0, aw_stalled = 0, w_stalled = 0;
  logic [43:0] ar_held, aw_held;
  logic [128:0] w_held;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      ar_stalled <= 0;
      aw_stalled <= 0;
      w_stalled <= 0;
    end else begin
      if (ar_stalled && !(m_axi_arvalid && {m_axi_arid, m_axi_arlen, m_axi_araddr} == ar_held))
        fail("AR changed while arvalid waited for arready");
      if (aw_stalled && !(m_axi_awvalid && {m_axi_awid, m_axi_awlen, m_axi_awaddr} == aw_held))
        fail("AW changed while awvalid waited for awready");
      if (w_stalled && !(m_axi_wvalid && {m_axi_wlast, m_axi_wdata} == w_held))
        fail("W changed while wvalid waited for wready");
      ar_stalled <= m_axi_arvalid && !m_axi_arready;
      aw_stalled <= m_axi_awvalid && !m_axi_awready;
      w_stalled <= m_axi_wvalid && !m_axi_wready;
      ar_held <= {m_axi_arid, m_axi_arlen, m_axi_araddr};
      aw_held <= {m_axi_awid, m_axi_awlen, m_axi_awaddr};
      w_held <= {m_axi_wlast, m_axi_wdata};
    end
  end

  // outputs held low in core reset
  wire [5:0] handshake_outputs = {m_axi_arvalid, m_axi_awvalid, m_axi_wvalid, m_axi_rready,
                                   m_axi_bready, seq_done};

  always @(posedge core_clk)
    if (reset_checks && !core_rst_n && handshake_outputs !== 6'b0)
      fail($sformatf("AXI valid, ready or seq_done %b not low in core reset", handshake_outputs));
    else if (reset_checks && $isunknown(handshake_outputs))
      fail("AXI valid, ready or seq_done unknown out of reset");

  // read address and write address channels
  task automatic take_ar();
    logic [43:0] key;
    read_burst_t burst;
    check_burst_shape("AR", m_axi_araddr, m_axi_arlen);
    if (axi_quiet) fail($sformatf("AR at %h while no frame may run", m_axi_araddr));
    if (!(in_frame_buffer(base_cur, m_axi_araddr, 16 * (int'(m_axi_arlen) + 1))
          || in_frame_buffer(base_prior, m_axi_araddr, 16 * (int'(m_axi_arlen) + 1))
          || in_decimated_buffer(base_dprior, m_axi_araddr, 16 * (int'(m_axi_arlen) + 1))))
      fail($sformatf("AR at %h outside the frame's read buffers", m_axi_araddr));
    key = burst_key(m_axi_arid, m_axi_arlen, m_axi_araddr);
    if (!ar_expected.exists(key) || ar_expected[key] == 0)
      fail($sformatf("unexpected AR id %0d len %0d addr %h", m_axi_arid, m_axi_arlen, m_axi_araddr));
    else ar_expected[key] = ar_expected[key] - 1;
    if (ar_taken == 0) first_ar_cycle = cycle;
    ar_taken++;
    ar_seen_by_id[m_axi_arid]++;
    burst.serial = read_serial;
    read_serial = read_serial + 1;
    burst.id = m_axi_arid;
    burst.addr = m_axi_araddr;
    burst.len = m_axi_arlen;
    burst.beat = 0;
    burst.error = int'(m_axi_arid) == error_read_id && ar_seen_by_id[m_axi_arid] == error_read_nth;
    burst.due = 64'(cycle + longint'(read_latency) + longint'(random_ready ? random_below(24) : 0)
                    + longint'(int'(m_axi_arid) == slow_id ? slow_cycles : 0));
    read_queue.push_back(burst);
  endtask

  task automatic take_aw();
    write_burst_t burst;
    check_burst_shape("AW", m_axi_awaddr, m_axi_awlen);
    if (axi_quiet) fail($sformatf("AW at %h while no frame may run", m_axi_awaddr));
    if (!(in_frame_buffer(base_clean, m_axi_awaddr, 16 * (int'(m_axi_awlen) + 1))
          || in_frame_buffer(base_out, m_axi_awaddr, 16 * (int'(m_axi_awlen) + 1))
          || in_decimated_buffer(base_dclean, m_axi_awaddr, 16 * (int'(m_axi_awlen) + 1))))
      fail($sformatf("AW at %h outside the frame's write buffers", m_axi_awaddr));
    if (aw_expected.size() == 0)
      fail($sformatf("unexpected AW id %0d len %0d addr %h", m_axi_awid, m_axi_awlen, m_axi_awaddr));
    else begin
      burst = aw_expected.pop_front();
      if (burst != {m_axi_awid, m_axi_awaddr, m_axi_awlen})
        fail($sformatf("AW id %0d len %0d addr %h, expected id %0d len %0d addr %h",
                       m_axi_awid, m_axi_awlen, m_axi_awaddr, burst.id, burst.len, burst.addr));
    end
    if (aw_taken % 5 == 0) begin
      if (aw_taken == 0) tile_first_cycle = cycle;
      if (trace_tiles) $display("tile %0d first AW at cycle %0d (+%0d)", aw_taken / 5, cycle,
                                cycle - tile_last_cycle);
      tile_last_cycle = cycle;
    end
    aw_taken++;
    burst.id = m_axi_awid;
    burst.addr = m_axi_awaddr;
    burst.len = m_axi_awlen;
    write_queue.push_back(burst);
  endtask

  // read data: each burst whole from the oldest due one, or mixed in the random runs
  function automatic int pick_read();
    int candidates [$];
    bit older_same_id;
    if (read_queue.size() == 0) return -1;
    if (!reorder_ids && !interleave_beats) return read_queue[0].due <= 64'(cycle) ? 0 : -1;
    if (r_busy && !interleave_beats)
      foreach (read_queue[i]) if (read_queue[i].serial == r_serial) return i;
    foreach (read_queue[i]) begin
      older_same_id = 0;
      for (int j = 0; j < i; j++) if (read_queue[j].id == read_queue[i].id) older_same_id = 1;
      if (!older_same_id && read_queue[i].due <= 64'(cycle)) candidates.push_back(i);
    end
    if (candidates.size() == 0) return -1;
    return candidates[random_below(candidates.size())];
  endfunction

  task automatic drive_read();
    int index;
    logic [31:0] addr;
    m_axi_rvalid <= 1'b0;
    if (random_ready && random_below(4) == 0) return;
    index = pick_read();
    if (index < 0) return;
    addr = read_queue[index].addr + 32'(16 * int'(read_queue[index].beat));
    r_serial = read_queue[index].serial;
    r_busy = 1;
    m_axi_rvalid <= 1'b1;
    m_axi_rid <= read_queue[index].id;
    m_axi_rdata <= memory.exists(addr) ? memory[addr] : 128'h0;
    m_axi_rlast <= read_queue[index].beat == read_queue[index].len;
    m_axi_rresp <= read_queue[index].error ? 2'b10 : 2'b00;
  endtask

  task automatic take_r();
    foreach (read_queue[i])
      if (read_queue[i].serial == r_serial) begin
        r_taken++;
        if (read_queue[i].beat == read_queue[i].len) begin
          read_queue.delete(i);
          r_busy = 0;
        end else read_queue[i].beat = read_queue[i].beat + 1;
        return;
      end
    fail("R beat taken for no burst");
  endtask

  // write data pairs with write addresses in order, whichever comes first
  task automatic pair_writes();
    write_burst_t burst;
    write_beat_t beat;
    write_response_t response;
    logic [31:0] addr;
    while (write_queue.size() > 0 && beat_queue.size() > 0) begin
      burst = write_queue[0];
      beat = beat_queue.pop_front();
      addr = burst.addr + 32'(16 * w_beat_index);
      memory[addr] = beat.data;
      if (beat.last != (w_beat_index == int'(burst.len)))
        fail($sformatf("wlast %0d on beat %0d of the burst at %h", beat.last, w_beat_index, burst.addr));
      w_beat_index++;
      if (w_beat_index > int'(burst.len)) begin
        void'(write_queue.pop_front());
        w_beat_index = 0;
        b_seen_by_id[burst.id]++;
        response.id = burst.id;
        response.resp = (int'(burst.id) == error_write_id && b_seen_by_id[burst.id] == error_write_nth)
                        ? 2'b10 : 2'b00;
        response.due = 64'(cycle + 2 + longint'(response_delays ? random_below(20) : 0));
        if (response_queue.size() > 0 && response_queue[$].due > response.due)
          response.due = response_queue[$].due;
        response_queue.push_back(response);
      end
    end
  endtask

  task automatic drive_response();
    m_axi_bvalid <= 1'b0;
    if (response_queue.size() == 0 || response_queue[0].due > 64'(cycle)) return;
    m_axi_bvalid <= 1'b1;
    m_axi_bid <= response_queue[0].id;
    m_axi_bresp <= response_queue[0].resp;
  endtask

  task automatic reset_memory_channels();
    read_queue.delete();
    write_queue.delete();
    beat_queue.delete();
    response_queue.delete();
    r_busy = 0;
    w_beat_index = 0;
    m_axi_arready <= 1'b0;
    m_axi_awready <= 1'b0;
    m_axi_wready <= 1'b0;
    m_axi_rvalid <= 1'b0;
    m_axi_bvalid <= 1'b0;
  endtask

  // seq_done is taken before this edge's handshakes count
  task automatic check_frame_complete();
    if (b_taken != 5 * frame_tiles || aw_expected.size() != 0)
      fail($sformatf("frame %0d: seq_done after %0d of %0d write responses", frame_index,
                     b_taken, 5 * frame_tiles));
    if (ar_taken != ar_total || r_taken != r_total)
      fail($sformatf("frame %0d: seq_done after %0d of %0d AR and %0d of %0d R beats",
                     frame_index, ar_taken, ar_total, r_taken, r_total));
    foreach (ar_expected[key])
      if (ar_expected[key] != 0)
        fail($sformatf("frame %0d: AR id %0d len %0d addr %h missing %0d times", frame_index,
                       key[43:40], key[39:32], key[31:0], ar_expected[key]));
    if (w_taken != 66 * frame_tiles)
      fail($sformatf("frame %0d: %0d W beats, expected %0d", frame_index, w_taken,
                     66 * frame_tiles));
  endtask

  logic seq_done_before = 0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      reset_memory_channels();
      seq_done_before = 0;
    end else begin
      if (seq_done === 1'b1 && !seq_done_before && frame_open) begin
        done_cycle = cycle;
        check_frame_complete();
      end
      seq_done_before = seq_done === 1'b1;
      if (m_axi_arvalid && m_axi_arready) take_ar();
      if (m_axi_awvalid && m_axi_awready) take_aw();
      if (m_axi_wvalid && m_axi_wready) begin
        write_beat_t beat;
        beat.data = m_axi_wdata;
        beat.last = m_axi_wlast;
        beat_queue.push_back(beat);
        w_taken++;
        if (axi_quiet) fail("W beat while no frame may run");
      end
      if (m_axi_rvalid && m_axi_rready) take_r();
      if (m_axi_bvalid && m_axi_bready) begin
        void'(response_queue.pop_front());
        b_taken++;
      end
      pair_writes();
      if (!m_axi_rvalid || m_axi_rready) drive_read();
      if (!m_axi_bvalid || m_axi_bready) drive_response();
      m_axi_arready <= random_ready ? random_below(3) != 0 : 1'b1;
      if (address_stalls) begin
        // The address channel refuses for long stretches while W stays open, so
        // the write engine can run through a tile's data ahead of its addresses.
        if (address_stall_cycles > 0) address_stall_cycles--;
        else if (random_below(32) == 0) address_stall_cycles = 60 + random_below(200);
        m_axi_awready <= address_stall_cycles == 0;
      end else m_axi_awready <= random_ready ? random_below(3) != 0 : 1'b1;
      m_axi_wready <= random_ready ? random_below(4) != 0 : 1'b1;
    end
  end

  // ------------------------------------------------------------------
  // register ring
  // ------------------------------------------------------------------

  typedef struct packed {
    logic [127:0] bytes;
    logic [7:0] length;
    logic [7:0] gap;
  } ring_frame_t;

  ring_frame_t ring_send_queue [$];
  logic [47:0] ring_expect_queue [$];
  ring_frame_t ring_current;
  bit ring_sending = 0;
  int ring_position = 0;
  int ring_idle_left = 0;
  int ring_shown = -1;

  always @(posedge ring_clk) begin
    ring_shown = -1;
    if (ring_sending) begin
      ring_in_valid <= 1'b1;
      ring_in_data <= ring_current.bytes[127 - 8 * ring_position -: 8];
      ring_shown = ring_position;
      ring_position++;
      if (ring_position == int'(ring_current.length)) begin
        ring_sending = 0;
        ring_idle_left = int'(ring_current.gap);
      end
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'(random_next());
      if (ring_idle_left > 0) ring_idle_left--;
      else if (ring_send_queue.size() > 0) begin
        ring_current = ring_send_queue.pop_front();
        ring_sending = 1;
        ring_position = 0;
      end
    end
  end

  // frames returned on ring_out
  logic [47:0] ring_received;
  int ring_received_length = 0;
  int ring_returned = 0;

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      if (reset_checks && ring_out_valid !== 1'b0) fail("ring_out_valid not low in ring reset");
      ring_received_length = 0;
    end else if (ring_out_valid === 1'b1) begin
      ring_received = {ring_received[39:0], ring_out_data};
      ring_received_length++;
    end else begin
      if (ring_out_valid !== 1'b0) fail("ring_out_valid unknown");
      if (ring_received_length != 0) begin
        if (ring_received_length != 6)
          fail($sformatf("ring_out frame of %0d bytes", ring_received_length));
        else if (ring_expect_queue.size() == 0)
          fail($sformatf("unexpected ring_out frame %h", ring_received));
        else begin
          logic [47:0] expected;
          expected = ring_expect_queue.pop_front();
          if (ring_received != expected)
            fail($sformatf("ring_out frame %h, expected %h", ring_received, expected));
        end
        ring_returned++;
      end
      ring_received_length = 0;
    end
  end

  // pending set as software sees it
  logic [31:0] pending [0:127];
  bit committed = 0;
  logic [31:0] status_expected = 0;

  function automatic logic [31:0] register_mask(input logic [6:0] address);
    if (address == REG_CONTROL) return 32'h0000_0071;
    if (address == REG_FRAME) return 32'h00FF_00FF;
    if (address >= REG_CUR_BASE && address <= REG_DCLEAN_BASE) return 32'hFFFF_F000;
    if (address == REG_GRAIN) return 32'h0000_00FF;
    if (address >= REG_GRAIN_TABLE) return 32'h0000_00FF;
    return 32'h0;
  endfunction

  task automatic reset_pending();
    for (int a = 0; a < 128; a++) pending[a] = 32'h0;
    pending[REG_CONTROL] = 32'h0000_0021;
    pending[REG_FRAME] = 32'h0062_0080;
    pending[REG_GRAIN] = 32'h0000_0040;
    for (int a = 64; a < 128; a++) pending[a] = 32'h0000_0008;
    committed = 0;
  endtask

  function automatic logic [31:0] register_value(input logic [6:0] address);
    if (address == REG_ID) return ID_VALUE;
    if (address == REG_COMMIT) return {31'h0, committed};
    if (address == REG_STATUS) return status_expected;
    return pending[address];
  endfunction

  function automatic logic [47:0] ring_bytes(input logic done, input logic [6:0] hop,
                                             input logic write, input logic [6:0] address,
                                             input logic [31:0] data);
    return {done, hop, write, address, data};
  endfunction

  task automatic ring_push(input logic [47:0] frame, input int length, input int gap);
    ring_frame_t entry;
    entry.bytes = {frame, 80'h0};
    entry.length = 8'(length);
    entry.gap = 8'(gap);
    ring_send_queue.push_back(entry);
  endtask

  // an access executed by this node
  task automatic ring_write(input logic [6:0] address, input logic [31:0] data);
    ring_push(ring_bytes(1'b0, 7'd0, 1'b1, address, data), 6, 0);
    ring_expect_queue.push_back(ring_bytes(1'b1, 7'd0, 1'b1, address, data));
    if (address == REG_COMMIT) committed = 1;
    else if (register_mask(address) != 0) pending[address] = data & register_mask(address);
  endtask

  task automatic ring_read(input logic [6:0] address);
    ring_push(ring_bytes(1'b0, 7'd0, 1'b0, address, 32'(random_next())), 6, 0);
    ring_expect_queue.push_back(ring_bytes(1'b1, 7'd0, 1'b0, address, register_value(address)));
  endtask

  task automatic ring_wait_idle();
    int waited;
    waited = 0;
    while (ring_send_queue.size() != 0 || ring_sending || ring_expect_queue.size() != 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > 2000 + 20 * ring_expect_queue.size()) begin
        fail($sformatf("ring: %0d frames never returned", ring_expect_queue.size()));
        ring_expect_queue.delete();
        return;
      end
    end
    repeat (4) @(posedge ring_clk);
  endtask

  task automatic ring_idle_cycles(input int count);
    ring_wait_idle();
    repeat (count) @(posedge ring_clk);
  endtask

  // registers of a frame that differ from the pending set, then COMMIT
  task automatic program_frame(input int frame, input bit commit);
    for (int w = 0; w < WORDS_PER_FRAME; w++)
      if (pending[cfg_address(w)] != cfg_value(frame, w)) ring_write(cfg_address(w), cfg_value(frame, w));
    if (commit) ring_write(REG_COMMIT, 32'h1);
    ring_wait_idle();
  endtask

  // ------------------------------------------------------------------
  // frame handshake and image checks
  // ------------------------------------------------------------------

  bit done_allowed = 0;
  int frames_since_reset = 0;

  always @(posedge core_clk)
    if (core_rst_n && seq_done === 1'b1 && !done_allowed) fail("seq_done high outside a frame");

  task automatic start_frame(input int frame);
    open_frame(frame);
    @(posedge core_clk);
    seq_start <= 1'b1;
    start_cycle = cycle;
    done_allowed = 1;
  endtask

  task automatic wait_done(input int frame);
    longint limit;
    limit = cycle + 2000 + 1500 * longint'(frame_tiles) + 6000;
    done_allowed = 1;
    while (seq_done !== 1'b1) begin
      @(posedge core_clk);
      if (cycle > limit) begin
        fail($sformatf("frame %0d: no seq_done (%0d of %0d AR, %0d of %0d AW, %0d B)",
                       frame, ar_taken, ar_total, aw_taken, 5 * frame_tiles, b_taken));
        finish_run();
      end
    end
  endtask

  task automatic end_handshake(input int frame);
    int waited;
    repeat (random_below(4) + 1) begin
      @(posedge core_clk);
      if (seq_done !== 1'b1) fail($sformatf("frame %0d: seq_done fell before seq_start", frame));
    end
    seq_start <= 1'b0;
    waited = 0;
    @(posedge core_clk);
    while (seq_done !== 1'b0) begin
      @(posedge core_clk);
      if (++waited > 64) begin
        fail($sformatf("frame %0d: seq_done stays high after seq_start fell", frame));
        break;
      end
    end
    done_allowed = 0;
    frame_open = 0;
    frames_since_reset++;
  endtask

  function automatic string buffer_name(input logic [31:0] addr);
    if (in_frame_buffer(base_clean, addr, 16)) return "clean";
    if (in_frame_buffer(base_out, addr, 16)) return "output";
    if (in_decimated_buffer(base_dclean, addr, 16)) return "decimated";
    return "other";
  endfunction

  task automatic compare_images(input int frame);
    logic [31:0] addr;
    logic [127:0] got;
    int mismatches;
    mismatches = 0;
    for (int i = expected_first[frame]; i <= expected_last[frame]; i++) begin
      addr = image_entries[i][159:128];
      got = memory.exists(addr) ? memory[addr] : 128'hx;
      if (got !== image_entries[i][127:0]) begin
        if (mismatches < 4)
          fail($sformatf("frame %0d: %s beat at %h is %h, expected %h", frame,
                         buffer_name(addr), addr, got, image_entries[i][127:0]));
        mismatches++;
      end
    end
    if (mismatches > 0) fail($sformatf("frame %0d: %0d image beats differ", frame, mismatches));
    else if (frame_tiles > 1)
      $display("[%0t] frame %0d: %0d tiles match the model, written every %0.1f cycles", $time,
               frame, frame_tiles, real'(tile_last_cycle - tile_first_cycle) / (frame_tiles - 1));
    else $display("[%0t] frame %0d: 1 tile matches the model", $time, frame);
  endtask

  function automatic bit image_matches(input int frame);
    logic [31:0] addr;
    for (int i = expected_first[frame]; i <= expected_last[frame]; i++) begin
      addr = image_entries[i][159:128];
      if (!memory.exists(addr) || memory[addr] !== image_entries[i][127:0]) return 0;
    end
    return 1;
  endfunction

  task automatic scrub_images(input int frame);
    for (int i = expected_first[frame]; i <= expected_last[frame]; i++)
      memory[image_entries[i][159:128]] = ~image_entries[i][127:0];
  endtask

  task automatic check_status(input logic rd_err, input logic wr_err, input logic [3:0] err_id);
    ring_idle_cycles(16);
    status_expected = {16'h0, 8'(frames_since_reset), err_id, 2'b00, wr_err, rd_err};
    ring_read(REG_STATUS);
    ring_wait_idle();
  endtask

  task automatic finish_frame(input int frame);
    wait_done(frame);
    end_handshake(frame);
    if (frame_tiles > 1) begin
      tile_span_sum += tile_last_cycle - tile_first_cycle;
      tile_span_count += frame_tiles - 1;
    end
    if (trace_tiles)
      $display("frame %0d cycles: start %0d first AW %0d last tile AW %0d seq_done %0d", frame,
               start_cycle, tile_first_cycle, tile_last_cycle, done_cycle);
    compare_images(frame);
  endtask

  task automatic run_frame(input int frame);
    program_frame(frame, 1);
    start_frame(frame);
    finish_frame(frame);
    check_status(1'b0, 1'b0, 4'h0);
  endtask

  // ------------------------------------------------------------------
  // resets
  // ------------------------------------------------------------------

  task automatic core_reset_pulse();
    @(posedge core_clk);
    #(2.0);
    core_rst_n = 1'b0;
    seq_start <= 1'b0;
    repeat (4) @(posedge core_clk);
    #(2.0);
    core_rst_n = 1'b1;
    frames_since_reset = 0;
    done_allowed = 0;
    frame_open = 0;
  endtask

  // The node leaves reset through its synchronizer and then waits for an idle
  // cycle, so the ring stays idle for a while after each release.
  task automatic ring_settle();
    repeat (8) @(posedge ring_clk);
  endtask

  task automatic ring_reset_pulse();
    @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b0;
    ring_send_queue.delete();
    ring_expect_queue.delete();
    reset_pending();
    repeat (4) @(posedge ring_clk);
    #(3.0);
    ring_rst_n = 1'b1;
    ring_settle();
  endtask

  // both together, each at its minimum length, from one edge of core_clk
  task automatic both_resets_pulse();
    #(2.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    seq_start <= 1'b0;
    ring_send_queue.delete();
    ring_expect_queue.delete();
    reset_pending();
    fork
      begin
        repeat (4) @(posedge core_clk);
        #(2.0);
        core_rst_n = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        #(3.0);
        ring_rst_n = 1'b1;
        ring_settle();
      end
    join
    frames_since_reset = 0;
    done_allowed = 0;
    frame_open = 0;
  endtask

  // ------------------------------------------------------------------
  // runs
  // ------------------------------------------------------------------

  task automatic test_frames();
    for (int f = 0; f < frame_total; f++) run_frame(f);
  endtask

  // random channels, and one read stream held back far longer than the rest in each frame
  task automatic test_backpressure();
    for (int f = 0; f < frame_total; f++) begin
      slow_id = int'((seed + f) % 4);
      slow_cycles = 160;
      run_frame(f);
    end
    slow_id = -1;
  endtask

  task automatic test_workload();
    real mean;
    test_frames();
    if (tile_span_count == 0) fail("workload: no tile spans measured");
    else begin
      mean = real'(tile_span_sum) / real'(tile_span_count);
      $display("FIGURE tile_cycles %0.2f", mean);
      if (mean > 256.0) fail($sformatf("tile_cycles %0.2f above 256", mean));
    end
  endtask

  task automatic test_errors();
    // one read error, one write error, both, then a clean frame
    for (int f = 0; f < frame_total; f++) begin
      error_read_id = -1;
      error_write_id = -1;
      program_frame(f, 1);
      select_frame(f);
      case (f)
        0: begin error_read_id = 1; error_read_nth = 3; end
        1: begin error_write_id = 2; error_write_nth = 1; end
        2: begin
          error_read_id = 3;
          error_read_nth = 2;
          error_write_id = 2;
          error_write_nth = frame_tiles;
        end
        default: ;
      endcase
      start_frame(f);
      finish_frame(f);
      case (f)
        0: check_status(1'b1, 1'b0, 4'd1);
        1: check_status(1'b0, 1'b1, 4'd2);
        2: check_status(1'b1, 1'b1, 4'd3);
        default: check_status(1'b0, 1'b0, 4'd0);
      endcase
    end
    error_read_id = -1;
    error_write_id = -1;
  endtask

  task automatic ring_forward(input logic done, input logic [6:0] hop, input logic write,
                              input logic [6:0] address, input logic [31:0] data);
    ring_push(ring_bytes(done, hop, write, address, data), 6, 0);
    if (done) ring_expect_queue.push_back(ring_bytes(done, hop, write, address, data));
    else ring_expect_queue.push_back(ring_bytes(1'b0, hop - 7'd1, write, address, data));
  endtask

  task automatic test_ring();
    logic [6:0] address;
    // reset values, back to back with one idle cycle
    for (int a = 0; a < 16; a++) ring_read(7'(a));
    for (int a = 64; a < 128; a += 7) ring_read(7'(a));
    ring_read(7'h3F);
    ring_read(7'h7F);
    ring_wait_idle();

    // all ones into every address but COMMIT, then read back through the masks
    for (int a = 0; a < 128; a++)
      if (a != int'(REG_COMMIT)) ring_write(7'(a), 32'hFFFF_FFFF);
    for (int a = 0; a < 128; a++) ring_read(7'(a));
    ring_wait_idle();
    for (int a = 0; a < 128; a++)
      if (a != int'(REG_COMMIT)) ring_write(7'(a), 32'h0);
    for (int a = 0; a < 128; a++) ring_read(7'(a));
    ring_wait_idle();

    // frames for other nodes and done frames pass without effect
    ring_forward(1'b0, 7'd1, 1'b1, REG_GRAIN, 32'h0000_0077);
    ring_forward(1'b0, 7'd5, 1'b0, REG_GRAIN, 32'hDEAD_BEEF);
    ring_forward(1'b0, 7'd127, 1'b1, REG_CUR_BASE, 32'h1234_5000);
    ring_forward(1'b1, 7'd0, 1'b1, REG_GRAIN, 32'h0000_0055);
    ring_forward(1'b1, 7'd0, 1'b0, REG_ID, 32'h0BAD_F00D);
    ring_forward(1'b1, 7'd9, 1'b1, REG_CONTROL, 32'h0000_0071);
    ring_read(REG_GRAIN);
    ring_read(REG_CUR_BASE);
    ring_read(REG_CONTROL);
    ring_wait_idle();

    // wrong lengths are dropped, and the next frame is still taken
    ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'h0000_0011), 5, 0);
    ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'h0000_0022), 7, 0);
    ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'h0000_0033), 1, 0);
    ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'h0000_0044), 12, 0);
    ring_read(REG_GRAIN);
    ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_FRAME, 32'h0001_0001), 2, 3);
    ring_write(REG_GRAIN, 32'h0000_0066);
    ring_forward(1'b0, 7'd2, 1'b0, REG_GRAIN, 32'h0000_0000);
    ring_read(REG_GRAIN);
    ring_read(REG_FRAME);
    ring_wait_idle();

    // a mix of executed and passed frames with no gap beyond the idle cycle
    for (int i = 0; i < 24; i++) begin
      address = 7'(REG_GRAIN_TABLE + random_below(64));
      case (random_below(4))
        0: ring_write(address, 32'(random_next()));
        1: ring_read(address);
        2: ring_forward(1'b0, 7'(1 + random_below(100)), 1'(random_below(2)), address,
                        32'(random_next()));
        default: ring_forward(1'b1, 7'(random_below(128)), 1'(random_below(2)), address,
                              32'(random_next()));
      endcase
    end
    ring_wait_idle();
    for (int a = 64; a < 128; a++) ring_read(7'(a));
    ring_wait_idle();

    // the node still programs a frame
    run_frame(0);
  endtask

  task automatic test_core_reset();
    run_frame(0);

    // reset in the middle of frame 1 while the ring is busy
    program_frame(1, 1);
    start_frame(1);
    done_allowed = 1;
    while (aw_taken < 6 || w_taken < 40) @(posedge core_clk);
    for (int i = 0; i < 12; i++) ring_read(7'(REG_GRAIN_TABLE + i));
    ring_read(REG_COMMIT);
    ring_read(REG_CUR_BASE);
    repeat (20) @(posedge ring_clk);
    core_reset_pulse();

    // the sequencer asks again in the first cycle after the reset
    open_frame(1);
    seq_start <= 1'b1;
    done_allowed = 1;
    @(posedge core_clk);
    ring_wait_idle();
    finish_frame(1);
    check_status(1'b0, 1'b0, 4'h0);
    run_frame(2);

    // seq_start dropped for one cycle and raised before seq_done falls is no request
    start_frame(2);
    wait_done(2);
    seq_start <= 1'b0;
    @(posedge core_clk);
    seq_start <= 1'b1;
    frame_open = 0;
    axi_quiet = 1;
    repeat (64) @(posedge core_clk);
    done_allowed = 0;
    repeat (400) @(posedge core_clk);
    axi_quiet = 0;
    frames_since_reset++;
    seq_start <= 1'b0;
    repeat (2) @(posedge core_clk);
    start_frame(2);
    finish_frame(2);
    check_status(1'b0, 1'b0, 4'h0);

    // seq_start held high through a core reset, in mid-frame and with seq_done high: no frame
    // until it falls and rises again
    for (int held = 0; held < 2; held++) begin
      start_frame(2);
      if (held == 0) while (aw_taken < 2) @(posedge core_clk);
      else wait_done(2);
      @(posedge core_clk);
      #(2.0);
      core_rst_n = 1'b0;
      repeat (4) @(posedge core_clk);
      #(2.0);
      core_rst_n = 1'b1;
      frames_since_reset = 0;
      done_allowed = 0;
      frame_open = 0;
      axi_quiet = 1;
      repeat (2000) @(posedge core_clk);
      axi_quiet = 0;
      seq_start <= 1'b0;
      repeat (2) @(posedge core_clk);
      start_frame(2);
      finish_frame(2);
      check_status(1'b0, 1'b0, 4'h0);
    end

    // STATUS keeps the last finished frame's value through a core reset, after an odd and an
    // even number of frames, and the next frame shows FRAMES 1
    for (int count = 1; count <= 2; count++) begin
      core_reset_pulse();
      for (int f = 0; f < count; f++) begin
        error_read_id = (f == count - 1) ? 3 : -1;
        error_read_nth = 1;
        start_frame(2);
        finish_frame(2);
        if (f == count - 1) check_status(1'b1, 1'b0, 4'd3);
        else check_status(1'b0, 1'b0, 4'h0);
      end
      error_read_id = -1;
      core_reset_pulse();
      ring_idle_cycles(16);
      ring_read(REG_STATUS);
      ring_wait_idle();
      start_frame(2);
      finish_frame(2);
      check_status(1'b0, 1'b0, 4'h0);
    end
  endtask

  task automatic test_ring_reset();
    // ring reset in mid-frame: the frame keeps its settings
    program_frame(0, 1);
    start_frame(0);
    while (aw_taken < 3) @(posedge core_clk);
    ring_reset_pulse();
    ring_read(REG_GRAIN);
    ring_read(REG_COMMIT);
    ring_read(REG_CUR_BASE);
    ring_read(REG_FRAME);
    ring_read(REG_GRAIN_TABLE + 7'd5);
    finish_frame(0);
    ring_wait_idle();
    check_status(1'b0, 1'b0, 4'h0);

    // release at each byte of a passing frame: its tail is ignored
    for (int k = 0; k < 6; k++) begin
      ring_wait_idle();
      @(posedge ring_clk);
      #(3.0);
      ring_rst_n = 1'b0;
      reset_pending();
      repeat (5) @(posedge ring_clk);
      ring_push(ring_bytes(1'b0, 7'd0, 1'b1, REG_GRAIN, 32'(8'h10 + k)), 6, 8);
      // release half a ring cycle after byte k goes out
      do @(negedge ring_clk); while (ring_shown != k);
      ring_rst_n = 1'b1;
      ring_wait_idle();
      ring_settle();
      ring_read(REG_GRAIN);
      ring_read(REG_COMMIT);
      ring_wait_idle();
    end

    // a start before any commit waits for it
    select_frame(1);
    axi_quiet = 1;
    @(posedge core_clk);
    seq_start <= 1'b1;
    program_frame(1, 0);
    repeat (200) @(posedge core_clk);
    axi_quiet = 0;
    open_frame(1);
    ring_write(REG_COMMIT, 32'h1);
    ring_wait_idle();
    finish_frame(1);
    check_status(1'b0, 1'b0, 4'h0);
  endtask

  // both resets a given number of cycles after a frame start
  task automatic reset_after(input int frame, input longint delay);
    program_frame(frame, 1);
    start_frame(frame);
    repeat (delay) @(posedge core_clk);
    both_resets_pulse();
  endtask

  task automatic test_both_resets();
    longint copy_cycles, frame_cycles;
    run_frame(0);
    copy_cycles = first_ar_cycle - start_cycle;
    frame_cycles = done_cycle - start_cycle;
    $display("settings copy and first AR after %0d cycles, seq_done after %0d", copy_cycles,
             frame_cycles);

    // each cycle from the start request to the first read, so every step of the copy
    for (longint delay = 0; delay <= copy_cycles + 4 && delay < 160; delay++) begin
      reset_after(0, delay);
      run_frame(0);
    end

    // and around the end of the frame, where the status goes back to the ring
    for (longint delay = frame_cycles - 24; delay <= frame_cycles + 12; delay++) begin
      reset_after(0, delay);
      run_frame(0);
    end
    run_frame(1);

    // seq_start low in the first 2 or 8 cycles of both resets and raised inside them: once the
    // set is committed after the release, the frame runs, as after a core reset alone
    for (int low = 2; low <= 8; low += 6) begin
      @(posedge core_clk);
      #(2.0);
      core_rst_n = 1'b0;
      ring_rst_n = 1'b0;
      seq_start <= 1'b0;
      ring_send_queue.delete();
      ring_expect_queue.delete();
      reset_pending();
      repeat (low) @(posedge core_clk);
      open_frame(1);
      seq_start <= 1'b1;
      start_cycle = cycle;
      repeat (20 - low) @(posedge core_clk);
      #(2.0);
      core_rst_n = 1'b1;
      ring_rst_n = 1'b1;
      frames_since_reset = 0;
      done_allowed = 1;
      ring_settle();
      program_frame(1, 1);
      finish_frame(1);
      check_status(1'b0, 1'b0, 4'h0);
    end
  endtask

  task automatic test_commit();
    run_frame(0);
    run_frame(1);

    // frame 2 settings without COMMIT: a start still runs frame 1
    program_frame(2, 0);
    for (int w = 0; w < 9; w++) ring_read(cfg_address(w));
    ring_read(REG_GRAIN_TABLE + 7'd20);
    ring_wait_idle();
    start_frame(1);
    while (aw_taken < 4) @(posedge core_clk);
    ring_write(REG_COMMIT, 32'h1);
    ring_wait_idle();
    finish_frame(1);
    check_status(1'b0, 1'b0, 4'h0);

    // the commit made during that frame applies to the next one
    start_frame(2);
    while (aw_taken < 2) @(posedge core_clk);
    program_frame(3, 0);
    finish_frame(2);
    check_status(1'b0, 1'b0, 4'h0);
    ring_write(REG_COMMIT, 32'h1);
    ring_wait_idle();
    start_frame(3);
    finish_frame(3);
    check_status(1'b0, 1'b0, 4'h0);
    test_commit_meets_copy(3, 4);
  endtask

  // A COMMIT swept across the settings copy of a frame start. The two frames differ in
  // GRAIN_SCALE alone, and each start must take one set whole.
  task automatic test_commit_meets_copy(input int old_frame, input int new_frame);
    bit took_new, first_new, last_new;
    int switched;
    switched = 0;
    for (int step = 0; step < 32; step++) begin
      ring_write(REG_GRAIN, cfg_value(old_frame, 8));
      ring_write(REG_COMMIT, 32'h1);
      ring_write(REG_GRAIN, cfg_value(new_frame, 8));
      ring_wait_idle();
      scrub_images(old_frame);
      ring_write(REG_COMMIT, 32'h1);
      repeat (2 * step) @(posedge core_clk);
      start_frame(old_frame);
      wait_done(old_frame);
      end_handshake(old_frame);
      ring_wait_idle();
      took_new = image_matches(new_frame);
      if (took_new == image_matches(old_frame))
        fail($sformatf("commit step %0d: the frame matches neither set whole", step));
      if (step == 0) first_new = took_new;
      if (took_new != last_new && step > 0) switched++;
      last_new = took_new;
      check_status(1'b0, 1'b0, 4'h0);
    end
    $display("COMMIT against the copy: first start took the %s set, last the %s set, %0d switches",
             first_new ? "new" : "old", last_new ? "new" : "old", switched);
    if (first_new || !last_new) fail("the COMMIT sweep did not bracket the settings copy");
  endtask

  // ------------------------------------------------------------------
  // main
  // ------------------------------------------------------------------

  function automatic string case_of(input string name);
    case (name)
      "workload": return "workload";
      "edges": return "edges";
      "motion", "address_stalls": return "motion";
      "backpressure": return "first";
      "core_reset": return "first";
      "both_resets": return "tiny";
      default: return "small";
    endcase
  endfunction

  function automatic real watchdog_us(input string name);
    real given;
    if ($value$plusargs("watchdog_us=%f", given)) return given;
    case (name)
      "workload": return 800.0;
      "both_resets": return 5000.0;
      "commit": return 3000.0;
      default: return 1000.0;
    endcase
  endfunction

  initial begin
    real watchdog;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("latency=%d", read_latency));
    trace_tiles = $test$plusargs("trace_tiles");
    random_state = seed * 32'h9E37_79B9 + 32'h1234_5677;
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, core_clk %0.3f ns, read latency %0d", test_name, seed,
             period_ns, read_latency);
    watchdog = watchdog_us(test_name) * 1000.0;
    fork
      begin
        #(watchdog);
        $display("BENCH FAIL watchdog after %0.0f us in test %s", watchdog / 1000.0, test_name);
        $fatal(1, "watchdog");
      end
    join_none

    reset_pending();
    load_case(case_of(test_name));
    if (test_name == "backpressure") begin
      random_ready = 1;
      reorder_ids = 1;
      interleave_beats = 1;
      response_delays = 1;
    end
    if (test_name == "edges") reorder_ids = 1;
    if (test_name == "address_stalls") address_stalls = 1;

    // both resets at the start of every run; the outputs are judged once they have acted
    #(1.0);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (2) @(posedge core_clk);
    repeat (2) @(posedge ring_clk);
    reset_checks = 1;
    repeat (6) @(posedge core_clk);
    #(3.3);
    core_rst_n = 1'b1;
    repeat (2) @(posedge ring_clk);
    #(5.1);
    ring_rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    case (test_name)
      "workload": test_workload();
      "edges", "motion", "address_stalls": test_frames();
      "backpressure": test_backpressure();
      "errors": test_errors();
      "ring": test_ring();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "commit": test_commit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ring_wait_idle();
    repeat (10) @(posedge core_clk);
    finish_run();
  end

endmodule
