// Core and ring resets against the frame handshake and STATUS, unit level
`timescale 1ns/1ps

// sequencer and register file, wired with their reset synchronizers as in apricot_tnr
module reset_unit_block (
  input         core_clk,
  input         ring_clk,
  input         core_rst_n,
  input         ring_rst_n,
  input         seq_start,
  output        seq_done,
  input         reg_wr,
  input  [6:0]  reg_addr,
  input  [31:0] reg_wdata,
  output [31:0] reg_rdata,
  input         rd_err,
  input  [3:0]  rd_err_id,
  output        cfg_req,
  output        frame_begin,
  output        status_valid
);

  wire core_rst_sync_n;
  wire ring_rst_sync_n;
  wire ring_rst_core_n;
  wire cfg_ack;
  wire [7:0] cfg_tiles_x;
  wire [7:0] cfg_tiles_y;

  tnr_reset_sync u_core_rst (
    .clk(core_clk), .rst_in_n(core_rst_n), .test_mode(1'b0), .rst_out_n(core_rst_sync_n)
  );

  tnr_reset_sync u_ring_rst (
    .clk(ring_clk), .rst_in_n(ring_rst_n), .test_mode(1'b0), .rst_out_n(ring_rst_sync_n)
  );

  tnr_reset_sync u_ring_rst_core (
    .clk(core_clk), .rst_in_n(ring_rst_n), .test_mode(1'b0), .rst_out_n(ring_rst_core_n)
  );

  tnr_regs u_regs (
    .ring_clk(ring_clk), .ring_rst_n(ring_rst_sync_n),
    .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .clk(core_clk), .rst_n(core_rst_sync_n), .ring_rst_core_n(ring_rst_core_n), .scan_en(1'b0),
    .cfg_req(cfg_req), .cfg_ack(cfg_ack),
    .cfg_no_prior(), .cfg_match_shift(), .cfg_tiles_x(cfg_tiles_x), .cfg_tiles_y(cfg_tiles_y),
    .cfg_cur_base(), .cfg_prior_base(), .cfg_clean_base(), .cfg_out_base(),
    .cfg_dprior_base(), .cfg_dclean_base(), .cfg_grain_scale(), .cfg_grain_table(),
    .frame_begin(frame_begin), .status_valid(status_valid),
    .rd_err(rd_err), .rd_err_id(rd_err_id), .wr_err(1'b0), .wr_err_id(4'd0)
  );

  // Every input that can stall the run is tied to its ready value, so a
  // frame of 1 x 1 tiles runs its five periods of 256 cycles straight.
  tnr_seq u_seq (
    .clk(core_clk), .rst_n(core_rst_sync_n), .scan_en(1'b0),
    .seq_start(seq_start), .seq_done(seq_done),
    .cfg_req(cfg_req), .cfg_ack(cfg_ack), .cfg_tiles_x(cfg_tiles_x), .cfg_tiles_y(cfg_tiles_y),
    .frame_begin(frame_begin), .status_valid(status_valid),
    .run(), .phase(), .period_next(),
    .tile_valid(), .tile_x(), .tile_y(), .tile_num(), .tile_mod5(),
    .early_done(1'b1), .dstrip_done(1'b1), .strip_done(1'b1), .ctile_full(16'hffff),
    .blend_wait(1'b0), .tiles_drained(15'h7fff), .dclean_ready(2'b00), .wr_idle(1'b1)
  );

endmodule

module reset_unit_tb;

  localparam real CORE_HALF_NS = 5.95;
  localparam real RING_HALF_NS = 20.0;

  localparam logic [6:0] ADDR_FRAME = 7'h02;
  localparam logic [6:0] ADDR_COMMIT = 7'h0a;
  localparam logic [6:0] ADDR_STATUS = 7'h0b;

  // limits in core cycles, STATUS_DELAY in ring cycles
  localparam int START_CYCLES = 20;
  localparam int BEGIN_CYCLES = 300;
  localparam int FRAME_CYCLES = 1600;
  localparam int QUIET_CYCLES = 500;
  localparam int STATUS_DELAY = 40;

  // checks
  localparam int CHECK_HELD = 0;
  localparam int CHECK_LOW_EARLY = 1;
  localparam int CHECK_LOW_LATE = 2;
  localparam int CHECK_POWER_UP = 3;
  localparam int CHECK_STATUS = 4;
  localparam int CHECK_COPY = 5;
  localparam int CHECKS = 6;

  // clocks
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  // ring_clk starts at an odd offset, so its edges never meet core_clk's
  initial begin
    #(3.7);
    forever #(RING_HALF_NS) ring_clk = ~ring_clk;
  end

  // stimulus, resets X until the power-up reset
  logic core_rst_n;
  logic ring_rst_n;
  logic seq_start = 1'b1;
  logic powerup_start = 1'b0;
  logic reg_wr = 1'b0;
  logic [6:0] reg_addr = ADDR_STATUS;
  logic [31:0] reg_wdata = 32'd0;
  logic rd_err = 1'b0;
  logic [3:0] rd_err_id = 4'd0;

  wire seq_done;
  wire cfg_req;
  wire frame_begin;
  wire status_valid;
  wire [31:0] reg_rdata;

  reset_unit_block unit (
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .seq_start(seq_start), .seq_done(seq_done),
    .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(reg_rdata),
    .rd_err(rd_err), .rd_err_id(rd_err_id),
    .cfg_req(cfg_req), .frame_begin(frame_begin), .status_valid(status_valid)
  );

  // A second unit shares the clocks, resets and register writes. Its
  // seq_start is low through the power-up reset and rises just after it.
  wire powerup_done;
  wire powerup_req;
  wire powerup_begin;
  wire powerup_valid;
  wire [31:0] powerup_rdata;

  reset_unit_block powerup_unit (
    .core_clk(core_clk), .ring_clk(ring_clk), .core_rst_n(core_rst_n), .ring_rst_n(ring_rst_n),
    .seq_start(powerup_start), .seq_done(powerup_done),
    .reg_wr(reg_wr), .reg_addr(reg_addr), .reg_wdata(reg_wdata), .reg_rdata(powerup_rdata),
    .rd_err(1'b0), .rd_err_id(4'd0),
    .cfg_req(powerup_req), .frame_begin(powerup_begin), .status_valid(powerup_valid)
  );

  // error count by check
  int errors [CHECKS];
  int check = CHECK_POWER_UP;

  function automatic string check_name(input int index);
    case (index)
      CHECK_HELD: return "a (seq_start held high through a core reset)";
      CHECK_LOW_EARLY: return "b (seq_start low early in a long core reset, alone and with the ring reset)";
      CHECK_LOW_LATE: return "c (seq_start raised just after the release)";
      CHECK_POWER_UP: return "d (power-up)";
      CHECK_STATUS: return "e (STATUS through core and ring resets)";
      default: return "f (copy handshake across a core reset)";
    endcase
  endfunction

  task automatic fail(input string message);
    if (errors[check] < 8) $error("check %c: %s", 8'd97 + 8'(check), message);
    errors[check]++;
  endtask

  // Copy handshake. The core may load its copy only on an acknowledge
  // that the ring side has lowered since the last load and since the last
  // core reset, because one still high from before the reset belongs to
  // the abandoned request.
  int core_resets = 0;
  int ack_low_reset = -1;
  logic ack_low_since_load = 1'b0;
  int copy_errors = 0;

  always @(negedge unit.core_rst_sync_n) core_resets++;

  always @(posedge core_clk) begin
    if (unit.u_regs.load === 1'b1) begin
      if (!ack_low_since_load || ack_low_reset != core_resets) begin
        if (copy_errors < 8) begin
          $error("check f: copy loaded at %t on an acknowledge not seen low since the %s",
                 $realtime, ack_low_since_load ? "core reset" : "last load");
        end
        copy_errors++;
      end
      ack_low_since_load <= 1'b0;
    end else if (unit.u_regs.ack_ring === 1'b0) begin
      ack_low_since_load <= 1'b1;
      ack_low_reset <= core_resets;
    end
  end

  // frame_begin pulses of the first unit
  int frame_begins = 0;

  always @(posedge core_clk) begin
    if (frame_begin === 1'b1) frame_begins++;
  end

  // ring_clk edges in the last ring reset
  int ring_reset_edges = 0;

  always @(negedge ring_rst_n) ring_reset_edges = 0;

  always @(posedge ring_clk) begin
    if (ring_rst_n === 1'b0) ring_reset_edges++;
  end

  // STATUS model
  int frames_since_reset = 0;
  logic [3:0] frame_id = 4'd0;
  logic [15:0] status_last = 16'd0;
  logic [15:0] status_previous = 16'd0;

  // Steps of the main sequence end 1 ns after a core_clk edge.
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
      #1;
    end
  endtask

  task automatic ring_cycles(input int count);
    repeat (count) @(posedge ring_clk);
  endtask

  // register access, the address parked at STATUS in between
  task automatic reg_write(input logic [6:0] addr, input logic [31:0] data);
    @(negedge ring_clk);
    reg_wr = 1'b1;
    reg_addr = addr;
    reg_wdata = data;
    @(negedge ring_clk);
    reg_wr = 1'b0;
    reg_addr = ADDR_STATUS;
  endtask

  task automatic configure();
    reg_write(ADDR_FRAME, 32'h0001_0001);
    reg_write(ADDR_COMMIT, 32'd1);
  endtask

  // STATUS_DELAY ring cycles from now, one of two values
  task automatic expect_status(input logic [15:0] expected, input logic [15:0] other, input string when);
    logic [31:0] value;
    ring_cycles(STATUS_DELAY);
    @(negedge ring_clk);
    value = reg_rdata;
    if (value !== {16'd0, expected} && value !== {16'd0, other}) begin
      if (other == expected) fail($sformatf("STATUS %h %s, expected %h", value, when, expected));
      else fail($sformatf("STATUS %h %s, expected %h or %h", value, when, expected, other));
    end
    core_cycles(1);
  endtask

  function automatic logic level(input string name);
    if (name == "cfg_req") return cfg_req;
    if (name == "frame_begin") return frame_begin;
    if (name == "status_valid") return status_valid;
    if (name == "powerup_done") return powerup_done;
    if (name == "ack_ring") return unit.u_regs.ack_ring;
    return 1'bx;
  endfunction

  // Looks at the current cycle first, so a caller waiting for a pulse
  // must start before it.
  task automatic wait_high(input string name, input int limit, output bit seen);
    seen = level(name) === 1'b1;
    for (int cycle = 0; cycle < limit && !seen; cycle++) begin
      core_cycles(1);
      seen = level(name) === 1'b1;
    end
    if (!seen) fail($sformatf("no %s within %0d core cycles at %t", name, limit, $realtime));
  endtask

  // frame steps
  task automatic expect_start();
    bit seen;
    wait_high("cfg_req", START_CYCLES, seen);
  endtask

  // frame_begin, then one read error response 100 cycles into the frame
  task automatic begin_frame(input logic [3:0] id);
    bit seen;
    wait_high("frame_begin", BEGIN_CYCLES, seen);
    if (!seen) return;
    frame_id = id;
    core_cycles(100);
    rd_err = 1'b1;
    rd_err_id = id;
    core_cycles(1);
    rd_err = 1'b0;
    rd_err_id = 4'd0;
  endtask

  task automatic new_frame(input logic [3:0] id);
    seq_start = 1'b1;
    expect_start();
    begin_frame(id);
  endtask

  // returns in the cycle in which status_valid is high
  task automatic finish_frame();
    bit seen;
    wait_high("status_valid", FRAME_CYCLES, seen);
    if (seen) begin
      frames_since_reset++;
      status_previous = status_last;
      status_last = {frames_since_reset[7:0], frame_id, 4'b0001};
    end
  endtask

  task automatic end_frame();
    seq_start = 1'b0;
    core_cycles(3);
    if (seq_done !== 1'b0) fail($sformatf("seq_done %b three cycles after seq_start fell", seq_done));
  endtask

  // Core reset from now to just after the `cycles`th core_clk edge, with
  // the ring reset alongside when with_ring is set. seq_start falls in
  // reset cycle low_at and rises in cycle high_at (never when negative).
  // Cycle 0 holds the assertion and cycle `cycles` + 1 is the first after
  // the release, in which the task returns.
  task automatic core_reset(input int cycles, input int low_at, input int high_at, input bit with_ring);
    core_rst_n = 1'b0;
    if (with_ring) ring_rst_n = 1'b0;
    if (low_at == 0) seq_start = 1'b0;
    for (int cycle = 1; cycle <= cycles + 1; cycle++) begin
      core_cycles(1);
      if (cycle == low_at) seq_start = 1'b0;
      if (cycle == high_at) seq_start = 1'b1;
      if (cycle == cycles) begin
        #2;
        core_rst_n = 1'b1;
        ring_rst_n = 1'b1;
      end
    end
    frames_since_reset = 0;
    if (with_ring) begin
      status_last = 16'd0;
      status_previous = 16'd0;
    end
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_cycles(cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    status_last = 16'd0;
    status_previous = 16'd0;
    core_cycles(1);
  endtask

  task automatic expect_quiet(input int cycles);
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      core_cycles(1);
      if (cfg_req !== 1'b0) begin
        fail($sformatf("cfg_req %b in core cycle %0d after the release, with seq_start high throughout", cfg_req, cycle));
        break;
      end
    end
  endtask

  // Core reset points for STATUS: -1 is in mid-frame, 0 the cycle in which
  // status_valid is high and n that many cycles after it. The reset is
  // asserted 1 ns plus reset_steps half nanoseconds after the edge.
  int reset_points [9] = '{-1, 0, 0, 1, 1, 2, 3, 30, 300};
  int reset_lengths [9] = '{6, 4, 12, 5, 10, 7, 4, 9, 12};
  int reset_steps [9] = '{4, 1, 18, 8, 17, 15, 20, 2, 12};

  initial begin
    bit seen;
    int unknown_cycle;
    int powerup_req_cycle;
    string failed;

    $timeformat(-9, 1, " ns", 10);

    // d: power-up, both resets low for 8 ring cycles
    check = CHECK_POWER_UP;
    #2;
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    ring_cycles(8);
    #5;
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    unknown_cycle = -1;
    powerup_req_cycle = -1;
    for (int cycle = 1; cycle <= QUIET_CYCLES; cycle++) begin
      core_cycles(1);
      if (cycle == 1) powerup_start = 1'b1;
      if ($isunknown({cfg_req, seq_done, reg_rdata, powerup_req}) && unknown_cycle < 0) begin
        unknown_cycle = cycle;
        fail($sformatf("X %0d core cycles after power-up: cfg_req %b seq_done %b STATUS %h, second unit cfg_req %b",
                       cycle, cfg_req, seq_done, reg_rdata, powerup_req));
      end
      if (powerup_req === 1'b1 && powerup_req_cycle < 0) powerup_req_cycle = cycle;
    end
    if (powerup_req_cycle < 0 || powerup_req_cycle > START_CYCLES) begin
      fail($sformatf("second unit: no cfg_req within %0d core cycles of the power-up release", START_CYCLES));
    end

    // With seq_start high through the power-up reset, the first unit may or
    // may not have requested a frame. Either way the request waits for the
    // commit, so a fall and rise ahead of it must give exactly one frame.
    frame_begins = 0;
    seq_start = 1'b0;
    core_cycles(3);
    seq_start = 1'b1;
    expect_start();
    configure();
    core_cycles(1);
    begin_frame(4'd1);
    finish_frame();
    end_frame();
    if (frame_begins != 1) fail($sformatf("%0d frames after one fall and rise of seq_start", frame_begins));

    wait_high("powerup_done", FRAME_CYCLES + BEGIN_CYCLES, seen);
    powerup_start = 1'b0;

    // a: held high through a 6-cycle reset, in mid-frame and in DONE
    check = CHECK_HELD;
    new_frame(4'd2);
    core_cycles(300);
    core_reset(6, -1, -1, 1'b0);
    expect_quiet(QUIET_CYCLES);
    seq_start = 1'b0;
    core_cycles(3);
    new_frame(4'd3);
    finish_frame();

    core_cycles(5);
    core_reset(6, -1, -1, 1'b0);
    expect_quiet(QUIET_CYCLES);
    seq_start = 1'b0;
    core_cycles(3);
    new_frame(4'd4);
    finish_frame();
    end_frame();

    // b: low early in a 20-cycle reset, high again from its middle
    check = CHECK_LOW_EARLY;
    new_frame(4'd5);
    core_cycles(200);
    core_reset(20, 2, 10, 1'b0);
    expect_start();
    begin_frame(4'd6);
    finish_frame();
    end_frame();

    // the same with the ring reset, which clears the commit, and seq_start
    // low from the assertion
    for (int high_at = 1; high_at <= 16; high_at += 3) begin
      new_frame(4'(high_at));
      core_cycles(200);
      core_reset(20, 0, high_at, 1'b1);
      if (ring_reset_edges < 4) fail($sformatf("ring reset of %0d ring_clk cycles, 4 at least", ring_reset_edges));
      expect_start();

      // The register file leaves its reset two ring_clk edges after
      // ring_rst_n rises and drops a write before then. The ring ignores
      // its input for four cycles after the reset, so the test waits as long.
      ring_cycles(4);
      configure();
      core_cycles(1);
      begin_frame(4'(high_at + 1));
      finish_frame();
      end_frame();
    end

    // c: low at the end of the reset, high in the first cycle after it
    check = CHECK_LOW_LATE;
    new_frame(4'd7);
    finish_frame();
    core_cycles(2);
    core_reset(4, 3, 5, 1'b0);
    expect_start();
    begin_frame(4'd8);
    finish_frame();
    end_frame();

    // both resets released together, which clears the commit
    new_frame(4'd9);
    core_cycles(200);
    core_reset(16, 15, 17, 1'b1);
    expect_start();
    ring_cycles(4);
    configure();
    core_cycles(1);
    begin_frame(4'd10);
    finish_frame();
    end_frame();

    // e: STATUS through core resets at several points, then a ring reset
    check = CHECK_STATUS;
    for (int index = 0; index < 9; index++) begin
      new_frame(4'(index + 1));
      if (reset_points[index] < 0) begin
        core_cycles(500);
      end else begin
        finish_frame();
        core_cycles(reset_points[index]);
      end
      repeat (reset_steps[index]) #0.5;
      core_reset(reset_lengths[index], 0, -1, 1'b0);

      // A reset that meets status_valid may keep the previous frame's word.
      if (reset_points[index] == 0) begin
        expect_status(status_last, status_previous,
                      $sformatf("after a %0d-cycle core reset with status_valid", reset_lengths[index]));
      end else begin
        expect_status(status_last, status_last,
                      $sformatf("after a %0d-cycle core reset at point %0d", reset_lengths[index], reset_points[index]));
      end

      new_frame(4'(15 - index));
      finish_frame();
      expect_status(status_last, status_last, "at the first frame after the core reset");
      end_frame();
    end

    ring_reset(6);
    expect_status(16'd0, 16'd0, "after a ring reset");
    configure();
    new_frame(4'd12);
    finish_frame();
    expect_status(status_last, status_last, "at the first frame after the ring reset");
    end_frame();

    // f: 4-cycle core reset while the ring side acknowledges
    check = CHECK_COPY;
    for (int delay = 0; delay < 5; delay++) begin
      seq_start = 1'b1;
      expect_start();
      wait_high("ack_ring", 100, seen);
      core_cycles(delay);
      repeat (4 * delay + 1) #0.5;
      core_reset(4, 0, 5, 1'b0);
      expect_start();
      begin_frame(4'(delay + 1));
      finish_frame();
      end_frame();
    end
    errors[CHECK_COPY] += copy_errors;

    // summary
    failed = "";
    for (int index = 0; index < CHECKS; index++) begin
      if (errors[index] == 0) begin
        $display("reset_unit_tb: check %s passed", check_name(index));
      end else begin
        $display("reset_unit_tb: check %s failed, %0d errors", check_name(index), errors[index]);
        failed = {failed, failed == "" ? "" : ", ", $sformatf("%c", 8'd97 + 8'(index))};
      end
    end
    if (failed == "") $display("reset_unit_tb: PASS");
    else $display("reset_unit_tb: FAIL (checks %s)", failed);
    $finish;
  end

  initial begin
    #(4_000_000);
    $error("reset_unit_tb: no end after 4 ms of simulated time");
    $display("reset_unit_tb: FAIL (timeout)");
    $finish;
  end

endmodule
