// AXI4 read engine
//
// Each period the engine loads four jobs from the tile information: the
// window strip (ID 0), the early fetch (ID 1), the current tile for u_ctile
// (ID 2) and the decimated strip (ID 3). One burst a cycle is chosen, the
// decimated strip first, then the window, the early fetch and the current
// tile, while the beats still owed by the fabric stay under a limit. Bursts
// for u_ctile and u_dwin are issued only with a landing buffer reserved, and
// a u_ctile burst only once its pair is free. Returned beats are registered
// at the pins and routed by rid, with one return counter per stream because
// bursts of one ID come back in order. The landing buffers, the job
// registers and the u_ctile and u_dwin write registers sit behind clock
// gates on their own load conditions.
module tnr_axi_rd (
    input              clk,
    input              rst_n,
    input              scan_en,

    output     [3:0]   m_axi_arid,
    output     [31:0]  m_axi_araddr,
    output     [7:0]   m_axi_arlen,
    output             m_axi_arvalid,
    input              m_axi_arready,
    input      [3:0]   m_axi_rid,
    input      [127:0] m_axi_rdata,
    // Only the error bit of rresp and a few offsets of the tile
    // information are needed here.
    /* verilator lint_off UNUSEDSIGNAL */
    input      [1:0]   m_axi_rresp,
    input              m_axi_rlast,
    input              m_axi_rvalid,
    output reg         m_axi_rready,

    input      [7:0]   phase,
    input              period_next,
    input              frame_begin,
    input      [5:0]   tile_valid,
    input      [41:0]  tile_x,
    input      [41:0]  tile_y,
    input      [83:0]  tile_num,
    input      [17:0]  tile_mod5,
    /* verilator lint_on UNUSEDSIGNAL */
    input      [7:0]   cfg_tiles_x,
    input      [7:0]   cfg_tiles_y,
    input      [19:0]  cfg_cur_base,
    input      [19:0]  cfg_prior_base,
    input      [19:0]  cfg_dprior_base,

    input              win_ready_next,
    output             win_valid,
    output     [127:0] win_data,
    output     [2:0]   win_slot,
    output     [5:0]   win_row,
    output             win_half,
    output             win_last,

    output             early_valid,
    output     [127:0] early_data,
    output     [4:0]   early_beat,

    output reg         ctile_we,
    output reg [7:0]   ctile_waddr,
    output reg [31:0]  ctile_wdata,
    output reg [15:0]  ctile_full,
    input              ctile_release,
    input              ctile_release_half,
    input      [2:0]   ctile_release_pair,

    output reg         dwin_we,
    output reg [7:0]   dwin_waddr,
    output reg [31:0]  dwin_wdata,
    output reg         dstrip_done,

    output reg         rd_err,
    output reg [3:0]   rd_err_id
);

    // read data pins
    reg          r_valid_q;
    reg          r_taken_q;
    reg  [3:0]   r_id_q;
    reg  [127:0] r_data_q;
    reg          r_error_q;
    reg          r_last_q;
    wire         beat;
    wire         beat_win;
    wire         beat_early;
    wire         beat_ctile;
    wire         beat_dstrip;

    // job set-up stages
    reg          job_start;
    reg          frame_begin_seen;
    reg          job_load;
    reg  [13:0]  strip_num [0:2];
    reg  [1:0]   strip_first;
    reg  [1:0]   strip_last;
    reg  [2:0]   strip_slot;
    reg          strip_valid;
    reg  [13:0]  early_num;
    reg  [1:0]   dstrip_valid;
    reg  [6:0]   dstrip_x [0:1];
    reg  [6:0]   dstrip_v [0:1];
    reg  [1:0]   dstrip_first [0:1];
    reg  [1:0]   dstrip_last [0:1];
    reg  [1:0]   dstrip_slot [0:1];
    wire         dstrip_pick;
    reg          cur_valid;
    reg  [13:0]  cur_num;
    reg          cur_half;

    // window issue
    reg          win_active;
    reg  [22:0]  win_base [0:2];
    reg  [1:0]   win_issue_row;
    reg          win_issue_half;
    reg  [1:0]   win_issue_last;

    // early fetch issue
    reg          early_active;
    reg  [22:0]  early_base;
    reg          early_issue_half;

    // decimated strip issue
    reg          dstrip_active;
    reg  [19:0]  dstrip_base;
    reg  [6:0]   dstrip_issue_v;
    reg  [1:0]   dstrip_issue_row;
    reg  [1:0]   dstrip_issue_last;
    reg  [1:0]   dstrip_issue_slot;
    reg          dstrip_next_valid;
    reg  [19:0]  dstrip_next_base;

    // current tile issue, active job and one waiting job
    reg          ctile_active;
    reg  [22:0]  ctile_base;
    reg          ctile_half;
    reg  [2:0]   ctile_pair;
    reg          ctile_wait_valid;
    reg  [22:0]  ctile_wait_base;
    reg          ctile_wait_half;

    // burst choice
    wire         phase_window;
    reg  [6:0]   pending_beats;
    wire         room_long;
    wire         room_short;
    wire [22:0]  win_issue_base;
    wire         issue_busy;
    wire         pick_win;
    wire         pick_early;
    wire         pick_dstrip;
    wire         pick_ctile;
    wire         issue;
    wire         issue_win;
    wire         issue_early;
    wire         issue_dstrip;
    wire         issue_ctile;
    reg  [3:0]   req_id;
    reg  [31:0]  req_addr;
    reg  [7:0]   req_len;

    // AR output and skid registers
    reg          ar_valid;
    reg  [3:0]   ar_id;
    reg  [31:0]  ar_addr;
    reg  [7:0]   ar_len;
    reg          skid_valid;
    reg  [3:0]   skid_id;
    reg  [31:0]  skid_addr;
    reg  [7:0]   skid_len;
    wire         ar_free;

    // return counters
    reg  [1:0]   ret_win_row;
    reg          ret_win_half;
    reg  [3:0]   ret_win_beat;
    reg  [1:0]   ret_win_last;
    reg  [2:0]   ret_win_slot;
    reg  [4:0]   ret_early_beat;

    // u_ctile landing buffers
    reg  [2:0]   land_busy;
    reg  [2:0]   land_beats [0:2];
    reg  [2:0]   land_pair [0:2];
    reg  [2:0]   land_half;
    reg  [1:0]   land_issue;
    reg  [1:0]   land_fill;
    reg  [1:0]   land_drain;
    reg  [3:0]   land_word;
    reg          ctile_wlast;
    wire [2:0]   fill_beat;
    wire         drain_busy;
    wire [3:0]   drain_flag;
    wire [2:0]   drain_beat;
    wire [127:0] drain_data;
    wire [127:0] land_data_0;
    wire [127:0] land_data_1;
    wire [127:0] land_data_2;
    wire         drain_ctile;

    // u_dwin landing buffer
    reg  [127:0] dland_data [0:1];
    reg          dland_busy;
    reg  [1:0]   dland_beats;
    reg          dland_fill;
    reg  [1:0]   dland_row;
    reg  [1:0]   dland_slot;
    reg          dland_last;
    reg  [2:0]   dland_word;
    reg          dwin_wlast;
    wire         drain_dwin;

    localparam [6:0] READ_BEATS = 7'd64;

    // window beats asked for and not yet returned
    reg  [6:0]   win_pending;

    integer i;

    // Pins straight into flops. The delayed rready marks the cycles in
    // which a beat was taken.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r_valid_q <= 1'b0;
            r_taken_q <= 1'b0;
            m_axi_rready <= 1'b0;
        end else begin
            r_valid_q <= m_axi_rvalid;
            r_taken_q <= m_axi_rready;
            m_axi_rready <= win_ready_next || (win_pending == 7'd0 && !issue_win);
        end
    end

    always @(posedge clk) begin
        r_id_q <= m_axi_rid;
        r_data_q <= m_axi_rdata;
        r_error_q <= m_axi_rresp[1];
        r_last_q <= m_axi_rlast;
    end

    assign beat = r_valid_q && r_taken_q;
    assign beat_win = beat && r_id_q == 4'd0;
    assign beat_early = beat && r_id_q == 4'd1;
    assign beat_ctile = beat && r_id_q == 4'd2;
    assign beat_dstrip = beat && r_id_q == 4'd3;

    // error report
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_err <= 1'b0;
            rd_err_id <= 4'd0;
        end else begin
            rd_err <= beat && r_error_q;
            rd_err_id <= r_id_q;
        end
    end

    // Job set-up. The tile information is taken in the first cycle of the
    // period, and the addresses one cycle later.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            job_start <= 1'b0;
            job_load <= 1'b0;
            frame_begin_seen <= 1'b0;
            strip_valid <= 1'b0;
            dstrip_valid <= 2'd0;
            cur_valid <= 1'b0;
        end else begin
            frame_begin_seen <= frame_begin;
            job_start <= frame_begin || period_next;
            job_load <= job_start;
            if (job_start) begin
                strip_valid <= tile_valid[4];
                dstrip_valid <= {tile_valid[5], frame_begin_seen && tile_valid[4]};
                cur_valid <= tile_valid[3];
            end
        end
    end

    // One gate for all job registers. Its enable is the OR of their loads,
    // which stay as selects below.
    wire dstrip_switch = issue_dstrip && dstrip_issue_row == dstrip_issue_last && dstrip_next_valid;
    wire ctile_start = !ctile_active && ctile_wait_valid;
    wire job_clk;

    tnr_clock_gate u_job_gate (
        .clk         (clk),
        .enable      (job_start || job_load || dstrip_switch || ctile_start),
        .test_enable (scan_en),
        .gated_clk   (job_clk)
    );

    always @(posedge job_clk) begin
        if (job_start) begin
            strip_num[0] <= tile_num[69:56] - {6'd0, cfg_tiles_x};
            strip_num[1] <= tile_num[69:56];
            strip_num[2] <= tile_num[69:56] + {6'd0, cfg_tiles_x};
            strip_first <= tile_y[34:28] == 7'd0 ? 2'd1 : 2'd0;
            strip_last <= {1'b0, tile_y[34:28]} + 8'd1 >= cfg_tiles_y ? 2'd1 : 2'd2;
            strip_slot <= tile_mod5[14:12];
            early_num <= tile_num[69:56];
            for (i = 0; i < 2; i = i + 1) begin
                dstrip_x[i] <= tile_x[28+7*i +: 7];
                dstrip_v[i] <= tile_y[28+7*i +: 7] == 7'd0 ? 7'd0 : tile_y[28+7*i +: 7] - 7'd1;
                dstrip_first[i] <= tile_y[28+7*i +: 7] == 7'd0 ? 2'd1 : 2'd0;
                dstrip_last[i] <= {1'b0, tile_y[28+7*i +: 7]} + 8'd1 >= cfg_tiles_y ? 2'd1 : 2'd2;
                dstrip_slot[i] <= tile_num[56+14*i +: 2];
            end
            cur_num <= tile_num[55:42];
            cur_half <= tile_num[42];
        end
    end

    // Burst choice. The decimated strip goes first because its bursts
    // follow each other through one landing buffer.
    assign win_issue_base = win_issue_row[1] ? win_base[2] : win_issue_row[0] ? win_base[1] : win_base[0];
    assign issue_busy = land_issue[1] ? land_busy[2] : land_issue[0] ? land_busy[1] : land_busy[0];
    assign phase_window = phase[7:4] != 4'd0;
    assign room_long = pending_beats <= READ_BEATS - 7'd16;
    assign room_short = pending_beats <= READ_BEATS - 7'd4;
    assign pick_win = win_active && phase_window && room_long;
    assign pick_early = early_active && room_long;
    assign pick_dstrip = dstrip_active && !dland_busy && room_short;
    assign pick_ctile = ctile_active && !issue_busy && !ctile_full[{ctile_half, ctile_pair}] && room_short;
    assign issue = !skid_valid && (pick_win || pick_early || pick_dstrip || pick_ctile);
    assign issue_dstrip = !skid_valid && pick_dstrip;
    assign issue_win = !skid_valid && !pick_dstrip && pick_win;
    assign issue_early = !skid_valid && !pick_dstrip && !pick_win && pick_early;
    assign issue_ctile = !skid_valid && !pick_dstrip && !pick_win && !pick_early && pick_ctile;

    always @(*) begin
        if (pick_dstrip) begin
            req_id = 4'd3;
            req_addr = {dstrip_base, dstrip_issue_v, 5'd0};
            req_len = 8'd1;
        end else if (pick_win) begin
            req_id = 4'd0;
            req_addr = {win_issue_base, win_issue_half, 8'd0};
            req_len = 8'd15;
        end else if (pick_early) begin
            req_id = 4'd1;
            req_addr = {early_base, early_issue_half, 8'd0};
            req_len = 8'd15;
        end else begin
            req_id = 4'd2;
            req_addr = {ctile_base, ctile_pair, 6'd0};
            req_len = 8'd3;
        end
    end

    // window and early fetch jobs
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_active <= 1'b0;
            win_issue_row <= 2'd0;
            win_issue_half <= 1'b0;
            win_issue_last <= 2'd0;
            early_active <= 1'b0;
            early_issue_half <= 1'b0;
        end else if (frame_begin) begin
            win_active <= 1'b0;
            early_active <= 1'b0;
        end else begin
            if (job_load) begin
                win_active <= strip_valid;
                win_issue_row <= strip_first;
                win_issue_half <= 1'b0;
                win_issue_last <= strip_last;
                early_active <= strip_valid;
                early_issue_half <= 1'b0;
            end

            if (issue_win) begin
                win_issue_half <= ~win_issue_half;
                if (win_issue_half) begin
                    win_issue_row <= win_issue_row + 2'd1;
                    if (win_issue_row == win_issue_last) begin
                        win_active <= 1'b0;
                    end
                end
            end

            if (issue_early) begin
                early_issue_half <= 1'b1;
                if (early_issue_half) begin
                    early_active <= 1'b0;
                end
            end
        end
    end

    always @(posedge job_clk) begin
        if (job_load) begin
            for (i = 0; i < 3; i = i + 1) begin
                win_base[i] <= {cfg_prior_base + {9'd0, strip_num[i][13:3]}, strip_num[i][2:0]};
            end
            early_base <= {cfg_cur_base + {9'd0, early_num[13:3]}, early_num[2:0]};
            dstrip_base <= cfg_dprior_base + {13'd0, dstrip_x[dstrip_pick]};
            dstrip_next_base <= cfg_dprior_base + {13'd0, dstrip_x[1]};
        end

        if (dstrip_switch) begin
            dstrip_base <= dstrip_next_base;
        end
    end

    // Decimated strip job. Strip b+4 is loaded in period b, so strip 0 would
    // fall in period -4, which does not exist. The first period of a frame
    // therefore loads strip 0 (offset 4) ahead of strip 1.
    assign dstrip_pick = !dstrip_valid[0];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dstrip_active <= 1'b0;
            dstrip_issue_v <= 7'd0;
            dstrip_issue_row <= 2'd0;
            dstrip_issue_last <= 2'd0;
            dstrip_issue_slot <= 2'd0;
            dstrip_next_valid <= 1'b0;
        end else if (frame_begin) begin
            dstrip_active <= 1'b0;
            dstrip_next_valid <= 1'b0;
        end else begin
            if (job_load) begin
                dstrip_active <= dstrip_valid != 2'd0;
                dstrip_issue_v <= dstrip_v[dstrip_pick];
                dstrip_issue_row <= dstrip_first[dstrip_pick];
                dstrip_issue_last <= dstrip_last[dstrip_pick];
                dstrip_issue_slot <= dstrip_slot[dstrip_pick];
                dstrip_next_valid <= dstrip_valid == 2'd3;
            end

            if (issue_dstrip) begin
                dstrip_issue_v <= dstrip_issue_v + 7'd1;
                dstrip_issue_row <= dstrip_issue_row + 2'd1;
                if (dstrip_issue_row == dstrip_issue_last) begin
                    if (dstrip_next_valid) begin
                        dstrip_issue_v <= dstrip_v[1];
                        dstrip_issue_row <= dstrip_first[1];
                        dstrip_issue_last <= dstrip_last[1];
                        dstrip_issue_slot <= dstrip_slot[1];
                        dstrip_next_valid <= 1'b0;
                    end else begin
                        dstrip_active <= 1'b0;
                    end
                end
            end
        end
    end

    // The u_ctile job of a period may still be issuing when the next
    // period starts, because its last pairs wait for the blend to release
    // them. The new job waits in a second register until then.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctile_active <= 1'b0;
            ctile_half <= 1'b0;
            ctile_pair <= 3'd0;
            ctile_wait_valid <= 1'b0;
            ctile_wait_half <= 1'b0;
        end else if (frame_begin) begin
            ctile_active <= 1'b0;
            ctile_wait_valid <= 1'b0;
        end else begin
            if (ctile_start) begin
                ctile_active <= 1'b1;
                ctile_half <= ctile_wait_half;
                ctile_pair <= 3'd0;
                ctile_wait_valid <= 1'b0;
            end

            if (issue_ctile) begin
                ctile_pair <= ctile_pair + 3'd1;
                if (ctile_pair == 3'd7) begin
                    ctile_active <= 1'b0;
                end
            end

            if (job_load && cur_valid) begin
                ctile_wait_valid <= 1'b1;
                ctile_wait_half <= cur_half;
            end
        end
    end

    always @(posedge job_clk) begin
        if (ctile_start) begin
            ctile_base <= ctile_wait_base;
        end

        if (job_load && cur_valid) begin
            ctile_wait_base <= {cfg_cur_base + {9'd0, cur_num[13:3]}, cur_num[2:0]};
        end
    end

    // Beats asked for and not yet returned. The limit keeps the fabric's
    // queue short, so that a small burst behind the window strip still
    // returns soon after the read latency when bursts come back in order.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pending_beats <= 7'd0;
        end else if (frame_begin) begin
            pending_beats <= 7'd0;
        end else if (issue) begin
            pending_beats <= pending_beats + {3'd0, req_len[3:0]} + 7'd1 - {6'd0, beat};
        end else if (beat) begin
            pending_beats <= pending_beats - 7'd1;
        end
    end

    // No window beat can arrive while none is outstanding, so rready need
    // not wait for a free bank slot then.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            win_pending <= 7'd0;
        end else if (frame_begin) begin
            win_pending <= 7'd0;
        end else if (issue_win) begin
            win_pending <= win_pending + 7'd16 - {6'd0, beat_win};
        end else if (beat_win) begin
            win_pending <= win_pending - 7'd1;
        end
    end

    // AR output and skid. The ready input only selects what these two
    // registers load, and a burst is chosen only while the skid is empty.
    // Both loads wait on arready, which arrives too late for a clock gate,
    // so these registers stay on the free-running clock.
    assign ar_free = !ar_valid || m_axi_arready;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ar_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else begin
            if (ar_free) begin
                ar_valid <= skid_valid || issue;
                skid_valid <= 1'b0;
            end else if (issue) begin
                skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (ar_free) begin
            if (skid_valid) begin
                ar_id <= skid_id;
                ar_addr <= skid_addr;
                ar_len <= skid_len;
            end else begin
                ar_id <= req_id;
                ar_addr <= req_addr;
                ar_len <= req_len;
            end
        end

        if (!ar_free && issue) begin
            skid_id <= req_id;
            skid_addr <= req_addr;
            skid_len <= req_len;
        end
    end

    assign m_axi_arvalid = ar_valid;
    assign m_axi_arid = ar_id;
    assign m_axi_araddr = ar_addr;
    assign m_axi_arlen = ar_len;

    // window and early fetch returns
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ret_win_row <= 2'd0;
            ret_win_half <= 1'b0;
            ret_win_beat <= 4'd0;
            ret_win_last <= 2'd0;
            ret_win_slot <= 3'd0;
            ret_early_beat <= 5'd0;
        end else if (job_load) begin
            ret_win_row <= strip_first;
            ret_win_half <= 1'b0;
            ret_win_beat <= 4'd0;
            ret_win_last <= strip_last;
            ret_win_slot <= strip_slot;
            ret_early_beat <= 5'd0;
        end else begin
            if (beat_win) begin
                ret_win_beat <= ret_win_beat + 4'd1;
                if (r_last_q) begin
                    ret_win_beat <= 4'd0;
                    ret_win_half <= ~ret_win_half;
                    if (ret_win_half) begin
                        ret_win_row <= ret_win_row + 2'd1;
                    end
                end
            end

            if (beat_early) begin
                ret_early_beat <= ret_early_beat + 5'd1;
            end
        end
    end

    assign win_valid = beat_win;
    assign win_data = r_data_q;
    assign win_slot = ret_win_slot;
    assign win_row = {ret_win_row, ret_win_half, ret_win_beat[3:1]};
    assign win_half = ret_win_beat[0];
    assign win_last = ret_win_row == ret_win_last && ret_win_half && r_last_q;

    assign early_valid = beat_early;
    assign early_data = r_data_q;
    assign early_beat = ret_early_beat;

    // u_ctile landing buffers, in issue order
    assign fill_beat = land_fill[1] ? land_beats[2] : land_fill[0] ? land_beats[1] : land_beats[0];
    assign drain_busy = land_drain[1] ? land_busy[2] : land_drain[0] ? land_busy[1] : land_busy[0];
    assign drain_flag[3] = land_drain[1] ? land_half[2] : land_drain[0] ? land_half[1] : land_half[0];
    assign drain_flag[2:0] = land_drain[1] ? land_pair[2] : land_drain[0] ? land_pair[1] : land_pair[0];
    assign drain_beat = land_drain[1] ? land_beats[2] : land_drain[0] ? land_beats[1] : land_beats[0];
    assign drain_data = land_drain[1] ? land_data_2 : land_drain[0] ? land_data_1 : land_data_0;
    assign land_data_0 = g_land[0].drain_word;
    assign land_data_1 = g_land[1].drain_word;
    assign land_data_2 = g_land[2].drain_word;
    assign drain_ctile = drain_busy && drain_beat > {1'b0, land_word[3:2]} && !ctile_full[drain_flag];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            land_busy <= 3'd0;
            land_half <= 3'd0;
            land_issue <= 2'd0;
            land_fill <= 2'd0;
            land_drain <= 2'd0;
            land_word <= 4'd0;
            for (i = 0; i < 3; i = i + 1) begin
                land_beats[i] <= 3'd0;
                land_pair[i] <= 3'd0;
            end
        end else if (frame_begin) begin
            land_busy <= 3'd0;
            land_issue <= 2'd0;
            land_fill <= 2'd0;
            land_drain <= 2'd0;
            land_word <= 4'd0;
            for (i = 0; i < 3; i = i + 1) begin
                land_beats[i] <= 3'd0;
            end
        end else begin
            if (issue_ctile) begin
                land_busy[land_issue] <= 1'b1;
                land_pair[land_issue] <= ctile_pair;
                land_half[land_issue] <= ctile_half;
                land_issue <= land_issue == 2'd2 ? 2'd0 : land_issue + 2'd1;
            end

            if (beat_ctile) begin
                land_beats[land_fill] <= fill_beat + 3'd1;
                if (r_last_q) begin
                    land_fill <= land_fill == 2'd2 ? 2'd0 : land_fill + 2'd1;
                end
            end

            if (drain_ctile) begin
                land_word <= land_word + 4'd1;
                if (land_word == 4'd15) begin
                    land_busy[land_drain] <= 1'b0;
                    land_beats[land_drain] <= 3'd0;
                    land_drain <= land_drain == 2'd2 ? 2'd0 : land_drain + 2'd1;
                end
            end
        end
    end

    // one gate per landing buffer
    genvar gl;
    genvar gw;
    generate
        for (gl = 0; gl < 3; gl = gl + 1) begin : g_land
            localparam [1:0] BUFFER = gl;
            wire land_clk;

            tnr_clock_gate u_land_gate (
                .clk         (clk),
                .enable      (beat_ctile && land_fill == BUFFER),
                .test_enable (scan_en),
                .gated_clk   (land_clk)
            );

            // Each buffer is an array of its own, because the three are
            // written on three gated clocks.
            reg [127:0] land_data [0:3];
            wire [127:0] drain_word = land_data[land_word[3:2]];

            for (gw = 0; gw < 4; gw = gw + 1) begin : g_word
                localparam [1:0] WORD = gw;

                always @(posedge land_clk) begin
                    if (fill_beat[1:0] == WORD) begin
                        land_data[gw] <= r_data_q;
                    end
                end
            end
        end
    endgenerate

    // u_ctile writes, one word a cycle
    wire ctile_write_clk;

    tnr_clock_gate u_ctile_write_gate (
        .clk         (clk),
        .enable      (drain_ctile),
        .test_enable (scan_en),
        .gated_clk   (ctile_write_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctile_we <= 1'b0;
        end else begin
            ctile_we <= drain_ctile;
        end
    end

    always @(posedge ctile_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            ctile_waddr <= 8'd0;
            ctile_wlast <= 1'b0;
        end else begin
            ctile_waddr <= {drain_flag, land_word};
            ctile_wlast <= land_word == 4'd15;
        end
    end

    always @(posedge ctile_write_clk) begin
        ctile_wdata <= drain_data[32*land_word[1:0] +: 32];
    end

    // pair flags, a write after the last word wins over a release
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctile_full <= 16'd0;
        end else if (frame_begin) begin
            ctile_full <= 16'd0;
        end else begin
            if (ctile_release) begin
                ctile_full[{ctile_release_half, ctile_release_pair}] <= 1'b0;
            end

            if (ctile_we && ctile_wlast) begin
                ctile_full[ctile_waddr[7:4]] <= 1'b1;
            end
        end
    end

    // u_dwin landing buffer, one burst at a time
    assign drain_dwin = dland_busy && dland_beats > {1'b0, dland_word[2]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dland_busy <= 1'b0;
            dland_beats <= 2'd0;
            dland_fill <= 1'b0;
            dland_row <= 2'd0;
            dland_slot <= 2'd0;
            dland_last <= 1'b0;
            dland_word <= 3'd0;
        end else if (frame_begin) begin
            dland_busy <= 1'b0;
            dland_beats <= 2'd0;
            dland_fill <= 1'b0;
            dland_word <= 3'd0;
        end else begin
            if (issue_dstrip) begin
                dland_busy <= 1'b1;
                dland_row <= dstrip_issue_row;
                dland_slot <= dstrip_issue_slot;
                dland_last <= dstrip_issue_row == dstrip_issue_last && !dstrip_next_valid;
            end

            if (beat_dstrip) begin
                dland_beats <= dland_beats + 2'd1;
                dland_fill <= !r_last_q;
            end

            if (drain_dwin) begin
                dland_word <= dland_word + 3'd1;
                if (dland_word == 3'd7) begin
                    dland_busy <= 1'b0;
                    dland_beats <= 2'd0;
                end
            end
        end
    end

    wire dland_clk;

    tnr_clock_gate u_dland_gate (
        .clk         (clk),
        .enable      (beat_dstrip),
        .test_enable (scan_en),
        .gated_clk   (dland_clk)
    );

    always @(posedge dland_clk) begin
        dland_data[dland_fill] <= r_data_q;
    end

    // u_dwin writes
    wire dwin_write_clk;

    tnr_clock_gate u_dwin_write_gate (
        .clk         (clk),
        .enable      (drain_dwin),
        .test_enable (scan_en),
        .gated_clk   (dwin_write_clk)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwin_we <= 1'b0;
        end else begin
            dwin_we <= drain_dwin;
        end
    end

    always @(posedge dwin_write_clk or negedge rst_n) begin
        if (!rst_n) begin
            dwin_waddr <= 8'd0;
            dwin_wlast <= 1'b0;
        end else begin
            dwin_waddr <= {1'b0, dland_slot, dland_row, dland_word};
            dwin_wlast <= dland_last && dland_word == 3'd7;
        end
    end

    always @(posedge dwin_write_clk) begin
        dwin_wdata <= dland_data[dland_word[2]][32*dland_word[1:0] +: 32];
    end

    // decimated strip done
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dstrip_done <= 1'b0;
        end else if (frame_begin || period_next) begin
            dstrip_done <= 1'b0;
        end else if (job_load && dstrip_valid == 2'd0) begin
            dstrip_done <= 1'b1;
        end else if (dwin_we && dwin_wlast) begin
            dstrip_done <= 1'b1;
        end
    end

endmodule
