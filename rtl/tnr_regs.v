// Register file and its clock crossings
//
// Ring writes go to the pending set, and a write to COMMIT copies it into
// the committed set, deferred while the core's copy handshake holds the
// committed set. The core copy is loaded through a four-phase crossing:
// cfg_req is synchronized into the ring domain, the ring side acknowledges
// once a commit exists and then holds the committed set, and the core side
// loads its copy when it sees the synchronized acknowledge. Frame status
// returns to the ring domain as held data qualified by a toggle.
module tnr_regs (
    input             ring_clk,
    input             ring_rst_n,
    input             reg_wr,
    input      [6:0]  reg_addr,
    /* verilator lint_off UNUSEDSIGNAL */
    input      [31:0] reg_wdata,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg [31:0] reg_rdata,

    input             clk,
    input             rst_n,
    input             ring_rst_core_n,
    input             scan_en,

    input             cfg_req,
    output reg        cfg_ack,
    output reg        cfg_no_prior,
    output reg [2:0]  cfg_match_shift,
    output reg [7:0]  cfg_tiles_x,
    output reg [7:0]  cfg_tiles_y,
    output reg [19:0] cfg_cur_base,
    output reg [19:0] cfg_prior_base,
    output reg [19:0] cfg_clean_base,
    output reg [19:0] cfg_out_base,
    output reg [19:0] cfg_dprior_base,
    output reg [19:0] cfg_dclean_base,
    output reg [7:0]  cfg_grain_scale,
    output reg [511:0] cfg_grain_table,

    input             frame_begin,
    input             status_valid,
    input             rd_err,
    input      [3:0]  rd_err_id,
    input             wr_err,
    input      [3:0]  wr_err_id
);

    localparam ADDR_ID     = 7'h00;
    localparam ADDR_CONTROL = 7'h01;
    localparam ADDR_FRAME  = 7'h02;
    localparam ADDR_CUR    = 7'h03;
    localparam ADDR_PRIOR  = 7'h04;
    localparam ADDR_CLEAN  = 7'h05;
    localparam ADDR_OUT    = 7'h06;
    localparam ADDR_DPRIOR = 7'h07;
    localparam ADDR_DCLEAN = 7'h08;
    localparam ADDR_GRAIN  = 7'h09;
    localparam ADDR_COMMIT = 7'h0a;
    localparam ADDR_STATUS = 7'h0b;

    // pending set
    reg         pend_no_prior;
    reg  [2:0]  pend_match_shift;
    reg  [7:0]  pend_tiles_x;
    reg  [7:0]  pend_tiles_y;
    reg  [19:0] pend_base [0:5];
    reg  [7:0]  pend_grain_scale;
    reg  [7:0]  pend_table [0:63];

    // committed set
    reg         comm_no_prior;
    reg  [2:0]  comm_match_shift;
    reg  [7:0]  comm_tiles_x;
    reg  [7:0]  comm_tiles_y;
    reg  [19:0] comm_base [0:5];
    reg  [7:0]  comm_grain_scale;
    reg  [511:0] comm_table;
    reg         committed;
    reg         commit_wait;
    wire        commit_write;
    wire        commit_hold;
    wire        commit_now;
    wire        pend_clk;
    wire        commit_clk;

    // copy crossing
    wire        req_ring;
    reg         ack_ring;
    wire        ack_core;
    reg         ack_low_seen;
    reg         load;
    wire        copy_clk;
    wire        table_clk;

    // status crossing
    reg         frame_rd_err;
    reg         frame_wr_err;
    reg  [3:0]  frame_err_id;
    reg  [7:0]  frame_count;
    reg         count_restart;
    reg  [15:0] status_held;
    reg         status_toggle;
    wire        status_clk;
    wire        toggle_ring;
    reg         toggle_last;
    reg  [1:0]  toggle_settle;
    reg  [15:0] status;

    integer i;

    // Pending set, ring writes. A gate in front of flops with an asynchronous
    // reset also opens while the reset is low. A two-state simulation that
    // starts with the synchronizer output already low sees no reset edge,
    // and resets those flops only on clock edges.
    tnr_clock_gate u_pend_gate (
        .clk         (ring_clk),
        .enable      (reg_wr | ~ring_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pend_clk)
    );

    always @(posedge pend_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            pend_no_prior <= 1'b1;
            pend_match_shift <= 3'd2;
            pend_tiles_x <= 8'd128;
            pend_tiles_y <= 8'd98;
            for (i = 0; i < 6; i = i + 1) begin
                pend_base[i] <= 20'd0;
            end
            pend_grain_scale <= 8'd64;
            for (i = 0; i < 64; i = i + 1) begin
                pend_table[i] <= 8'd8;
            end
        end else begin
            if (reg_addr == ADDR_CONTROL) begin
                pend_no_prior <= reg_wdata[0];
                pend_match_shift <= reg_wdata[6:4];
            end

            if (reg_addr == ADDR_FRAME) begin
                pend_tiles_x <= reg_wdata[7:0];
                pend_tiles_y <= reg_wdata[23:16];
            end

            for (i = 0; i < 6; i = i + 1) begin
                if (reg_addr == ADDR_CUR + i[6:0]) begin
                    pend_base[i] <= reg_wdata[31:12];
                end
            end

            if (reg_addr == ADDR_GRAIN) begin
                pend_grain_scale <= reg_wdata[7:0];
            end

            if (reg_addr[6]) begin
                pend_table[reg_addr[5:0]] <= reg_wdata[7:0];
            end
        end
    end

    // register reads
    always @(*) begin
        reg_rdata = 32'd0;
        case (reg_addr)
            ADDR_ID: reg_rdata = 32'h41544e52;
            ADDR_CONTROL: reg_rdata = {25'd0, pend_match_shift, 3'd0, pend_no_prior};
            ADDR_FRAME: reg_rdata = {8'd0, pend_tiles_y, 8'd0, pend_tiles_x};
            ADDR_CUR: reg_rdata = {pend_base[0], 12'd0};
            ADDR_PRIOR: reg_rdata = {pend_base[1], 12'd0};
            ADDR_CLEAN: reg_rdata = {pend_base[2], 12'd0};
            ADDR_OUT: reg_rdata = {pend_base[3], 12'd0};
            ADDR_DPRIOR: reg_rdata = {pend_base[4], 12'd0};
            ADDR_DCLEAN: reg_rdata = {pend_base[5], 12'd0};
            ADDR_GRAIN: reg_rdata = {24'd0, pend_grain_scale};
            ADDR_COMMIT: reg_rdata = {31'd0, committed};
            ADDR_STATUS: reg_rdata = {16'd0, status};
            default: begin
                if (reg_addr[6]) begin
                    reg_rdata = {24'd0, pend_table[reg_addr[5:0]]};
                end
            end
        endcase
    end

    // Commit. A commit is held back while the acknowledge is high, and also
    // in the cycle in which it is raised, so the core copies the set from
    // before the commit.
    assign commit_write = reg_wr && reg_addr == ADDR_COMMIT;
    assign commit_hold = ack_ring || (req_ring && committed);
    assign commit_now = (commit_write || commit_wait) && !commit_hold;

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            committed <= 1'b0;
            commit_wait <= 1'b0;
        end else begin
            if (commit_now) begin
                committed <= 1'b1;
                commit_wait <= 1'b0;
            end else if (commit_write) begin
                commit_wait <= 1'b1;
            end
        end
    end

    // The gate does commit_now, but the sub-enable stays so that the
    // grain-limit ECO patch applies to this block as it is.
    tnr_clock_gate u_commit_gate (
        .clk         (ring_clk),
        .enable      (commit_now),
        .test_enable (scan_en),
        .gated_clk   (commit_clk)
    );

    always @(posedge commit_clk) begin
        if (commit_now) begin
            comm_no_prior <= pend_no_prior;
            comm_match_shift <= pend_match_shift;
            comm_tiles_x <= pend_tiles_x;
            comm_tiles_y <= pend_tiles_y;
            for (i = 0; i < 6; i = i + 1) begin
                comm_base[i] <= pend_base[i];
            end
            comm_grain_scale <= pend_grain_scale;
            for (i = 0; i < 64; i = i + 1) begin
                comm_table[8*i +: 8] <= pend_table[i];
            end
        end
    end

    // ring side of the copy handshake
    tnr_sync u_req_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (cfg_req),
        .q     (req_ring)
    );

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            ack_ring <= 1'b0;
        end else begin
            ack_ring <= req_ring && (ack_ring || committed);
        end
    end

    // Core side of the copy handshake. The acknowledge must have been seen
    // low since the last load, because after a core reset it can still be
    // high from the abandoned request. Its synchronizer is reset with the
    // ring side, whose reset clears the acknowledge, and not by the core
    // reset, so that ack_low_seen is set only by a real sample. The core
    // reset holds cfg_req low for more than two ring_clk cycles, so the ring
    // side sees the abandoned request end and lowers the acknowledge.
    tnr_sync u_ack_sync (
        .clk   (clk),
        .rst_n (ring_rst_core_n),
        .d     (ack_ring),
        .q     (ack_core)
    );

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ack_low_seen <= 1'b0;
            load <= 1'b0;
            cfg_ack <= 1'b0;
        end else begin
            if (!ack_core) begin
                ack_low_seen <= 1'b1;
            end else if (load) begin
                ack_low_seen <= 1'b0;
            end

            load <= cfg_req && ack_core && ack_low_seen && !cfg_ack && !load;

            if (load) begin
                cfg_ack <= 1'b1;
            end else if (!cfg_req) begin
                cfg_ack <= 1'b0;
            end
        end
    end

    // Core copy, taken from the committed set held by the ring side. load
    // stays as a sub-enable for the same reason as in the committed set.
    tnr_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (load | ~rst_n),
        .test_enable (scan_en),
        .gated_clk   (copy_clk)
    );

    always @(posedge copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            cfg_no_prior <= 1'b1;
            cfg_match_shift <= 3'd2;
            cfg_tiles_x <= 8'd128;
            cfg_tiles_y <= 8'd98;
            cfg_cur_base <= 20'd0;
            cfg_prior_base <= 20'd0;
            cfg_clean_base <= 20'd0;
            cfg_out_base <= 20'd0;
            cfg_dprior_base <= 20'd0;
            cfg_dclean_base <= 20'd0;
            cfg_grain_scale <= 8'd64;
        end else if (load) begin
            cfg_no_prior <= comm_no_prior;
            cfg_match_shift <= comm_match_shift;
            cfg_tiles_x <= comm_tiles_x;
            cfg_tiles_y <= comm_tiles_y;
            cfg_cur_base <= comm_base[0];
            cfg_prior_base <= comm_base[1];
            cfg_clean_base <= comm_base[2];
            cfg_out_base <= comm_base[3];
            cfg_dprior_base <= comm_base[4];
            cfg_dclean_base <= comm_base[5];
            cfg_grain_scale <= comm_grain_scale;
        end
    end

    // grain table behind its own clock gate
    tnr_clock_gate u_table_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (table_clk)
    );

    always @(posedge table_clk) begin
        cfg_grain_table <= comm_table;
    end

    // Frame status. Nothing on the way into status_held and status_toggle
    // has an asynchronous core reset, so a core reset never changes them
    // between the frame end and the load, or while the ring side takes the
    // word. The flags are cleared at the frame start, and the frame count
    // at the first frame start after a core reset.
    always @(posedge clk) begin
        if (frame_begin) begin
            frame_rd_err <= 1'b0;
            frame_wr_err <= 1'b0;
            frame_err_id <= 4'd0;
        end else begin
            if (rd_err) begin
                frame_rd_err <= 1'b1;
            end

            if (wr_err) begin
                frame_wr_err <= 1'b1;
            end

            if (!frame_rd_err && !frame_wr_err) begin
                if (rd_err) begin
                    frame_err_id <= rd_err_id;
                end else if (wr_err) begin
                    frame_err_id <= wr_err_id;
                end
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count_restart <= 1'b1;
        end else if (frame_begin) begin
            count_restart <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (frame_begin && count_restart) begin
            frame_count <= 8'd0;
        end else if (status_valid) begin
            frame_count <= frame_count + 8'd1;
        end
    end

    // status hand-over, reset with the ring side
    tnr_clock_gate u_status_gate (
        .clk         (clk),
        .enable      (status_valid | ~ring_rst_core_n),
        .test_enable (scan_en),
        .gated_clk   (status_clk)
    );

    always @(posedge status_clk or negedge ring_rst_core_n) begin
        if (!ring_rst_core_n) begin
            status_held <= 16'd0;
            status_toggle <= 1'b0;
        end else begin
            status_held <= {frame_count + 8'd1, frame_err_id, 2'd0, frame_wr_err, frame_rd_err};
            status_toggle <= ~status_toggle;
        end
    end

    // Ring side of the status path. The toggle is ignored until the
    // synchronizer has settled after a ring reset, so the reset value of
    // STATUS is not replaced by a stale hand-over.
    tnr_sync u_toggle_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (status_toggle),
        .q     (toggle_ring)
    );

    always @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            toggle_last <= 1'b0;
            toggle_settle <= 2'd0;
            status <= 16'd0;
        end else begin
            toggle_last <= toggle_ring;
            if (toggle_settle != 2'd3) begin
                toggle_settle <= toggle_settle + 2'd1;
            end

            if (toggle_settle == 2'd3 && toggle_ring != toggle_last) begin
                status <= status_held;
            end
        end
    end

endmodule
