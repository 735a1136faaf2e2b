// AXI4 write engine: drains the staged clean, output and decimated tiles
//
// An address sequencer walks the bursts of each tile in order and issues
// an AW once its region holds enough staged beats, or once the decimated
// set of the tile sits in a holding register, which takes each set as soon
// as it is ready. A data sequencer follows the same order and reads the
// staging buffer one word a cycle, with no gap between bursts, regions or
// tiles. Four words make a beat. The two decimated beats come from the
// holding register and are pushed in the free push slots after the last
// beat of the tile, while the reads of the next tile go on.
//
// Beats go onto W through a two-entry queue, an output flop and a skid. A
// beat is started only while the beats in flight and held fit in those
// four places, so nothing overflows and the ready inputs only enable the
// output and skid loads.
module tnr_axi_wr (
    input              clk,
    input              rst_n,
    input              scan_en,

    output     [3:0]   m_axi_awid,
    output     [31:0]  m_axi_awaddr,
    output     [7:0]   m_axi_awlen,
    output             m_axi_awvalid,
    input              m_axi_awready,

    output     [127:0] m_axi_wdata,
    output             m_axi_wlast,
    output             m_axi_wvalid,
    input              m_axi_wready,

    input      [3:0]   m_axi_bid,
    input      [1:0]   m_axi_bresp,
    input              m_axi_bvalid,
    output             m_axi_bready,

    input              frame_begin,
    input      [7:0]   cfg_tiles_x,
    input      [7:0]   cfg_tiles_y,
    input      [19:0]  cfg_clean_base,
    input      [19:0]  cfg_out_base,
    input      [19:0]  cfg_dclean_base,

    input      [39:0]  staged_beats,
    output     [7:0]   region_release,
    output             ostage_rd_en,
    output     [8:0]   ostage_rd_addr,
    input      [31:0]  ostage_rdata,

    input      [1:0]   dclean_ready,
    input      [383:0] dclean_pixels,
    output     [1:0]   dclean_release,

    output     [14:0]  tiles_drained,
    output             wr_idle,
    output             wr_err,
    output     [3:0]   wr_err_id
);

    // Burst length and issue threshold in beats, a divisor of the 16 beats
    // of a region.
    localparam BURST_BEATS = 16;
    localparam [7:0] BURST_LEN = BURST_BEATS - 1;
    localparam [4:0] BEAT_COUNT = BURST_BEATS;
    localparam [4:0] BURSTS_PER_REGION = 5'd16 / BEAT_COUNT;
    localparam [2:0] STEP_DCLEAN = 3'd4;
    localparam [1:0] AHEAD_LIMIT = 2'd3;
    localparam [2:0] W_PLACES = 3'd4;

    // address sequencer
    reg  [14:0]  aw_tile;
    reg  [6:0]   aw_tx;
    reg  [6:0]   aw_ty;
    reg  [2:0]   aw_step;
    reg  [1:0]   aw_sub;
    reg          aw_done;
    reg  [1:0]   aw_ahead;

    wire [2:0]   aw_region;
    wire [4:0]   aw_staged;
    wire [6:0]   aw_threshold;
    wire         aw_cond;
    wire         aw_issue;
    wire         aw_last_tile;
    wire         aw_staged_enough;
    wire [19:0]  aw_frame_base;
    wire [31:0]  aw_tile_addr;
    wire [31:0]  aw_dclean_addr;
    wire [22:0]  aw_tile_upper;
    wire [7:0]   aw_sub_offset;
    wire [3:0]   in_aw_id;
    wire [31:0]  in_aw_addr;
    wire [7:0]   in_aw_len;

    // AW output and skid
    reg          awvalid;
    reg  [3:0]   aw_out_id;
    reg  [31:0]  aw_out_addr;
    reg  [7:0]   aw_out_len;
    reg          aw_skid_valid;
    reg  [3:0]   aw_skid_id;
    reg  [31:0]  aw_skid_addr;
    reg  [7:0]   aw_skid_len;
    wire         aw_skid_clk;

    // data sequencer
    reg          w_open;
    reg          w_parity;
    reg  [2:0]   w_step;
    reg  [1:0]   w_sub;
    reg  [5:0]   w_word;
    reg  [1:0]   w_lane;
    reg  [3:0]   w_beat;
    reg  [2:0]   inflight;

    wire         w_dclean;
    wire [2:0]   w_region;
    wire [2:0]   held;
    wire [2:0]   used;
    wire         can_start;
    wire         can_open_dclean;
    wire         beat_start;
    wire         word_issue;
    wire         beat_end;
    wire         burst_end;
    wire         region_end;
    wire         tile_end;
    wire         dclean_open;
    wire         burst_open;

    // staging reads and beat assembly
    reg          rd_en;
    reg  [8:0]   rd_addr;
    reg  [7:0]   release_pulse;
    reg  [2:0]   tag_valid;
    reg  [3:0]   tag0;
    reg  [3:0]   tag1;
    reg  [3:0]   tag2;
    wire [95:0]  assembly;
    reg  [4:0]   dclean_delay;

    wire         data_push;
    wire         dclean_push;
    wire         push;
    wire [127:0] push_data;
    wire         push_last;
    wire [127:0] dclean_beat;
    wire [95:0]  dclean_rows;

    // decimated set holding register
    reg          hold_valid;
    reg          hold_parity;
    reg          take_parity;
    reg  [191:0] hold_data;

    wire         take;
    wire         hold_done;
    wire         hold_clk;

    // W queue
    reg  [1:0]   queue_count;
    reg          queue_write_slot;
    reg          queue_read_slot;
    reg  [127:0] queue_data0;
    reg  [127:0] queue_data1;
    reg          queue_last0;
    reg          queue_last1;

    wire         queue_write;
    wire         queue_read;
    wire [127:0] queue_head_data;
    wire         queue_head_last;
    wire         feed;
    wire [127:0] feed_data;
    wire         feed_last;
    wire         queue_clk;

    // W output and skid
    reg          wvalid;
    reg  [127:0] w_out_data;
    reg          w_out_last;
    reg          w_skid_valid;
    reg  [127:0] w_skid_data;
    reg          w_skid_last;
    wire         w_skid_clk;

    // tile completion
    reg  [14:0]  drained;
    reg  [1:0]   release_set;

    // responses
    reg          bready;
    reg          bready_last;
    reg          b_valid_q;
    reg  [3:0]   b_id_q;
    reg          b_error_q;
    reg  [7:0]   outstanding;
    reg          idle;
    reg          err_pulse;
    reg  [3:0]   err_id;

    wire         b_taken;
    wire         unused;
    wire [7:0]   outstanding_next;
    wire         idle_next;

    integer n;
    genvar  g;

    // only bit 1 of a response tells an error
    assign unused = m_axi_bresp[0];

    // address sequencer conditions
    assign aw_region = {aw_tile[0], aw_step[1:0]};
    assign aw_staged = staged_beats[5*aw_region +: 5];
    assign aw_threshold = ({5'd0, aw_sub} + 7'd1) * BURST_BEATS;
    assign aw_staged_enough = ({2'b00, aw_staged} >= aw_threshold);
    assign aw_cond = (aw_step == STEP_DCLEAN) ? (hold_valid & (hold_parity == aw_tile[0])) : aw_staged_enough;
    assign aw_issue = ~aw_done & aw_cond & ~aw_skid_valid & (aw_ahead != AHEAD_LIMIT);
    assign aw_last_tile = ({1'b0, aw_tx} == cfg_tiles_x - 8'd1) & ({1'b0, aw_ty} == cfg_tiles_y - 8'd1);

    // burst fields
    assign aw_frame_base = aw_step[1] ? cfg_out_base : cfg_clean_base;
    assign aw_tile_upper = {aw_frame_base, 3'b000} + {8'd0, aw_tile};
    assign aw_sub_offset = aw_sub * (BURST_BEATS * 16);
    assign in_aw_id = (aw_step == STEP_DCLEAN) ? 4'd2 : {3'b000, aw_step[1]};
    assign in_aw_len = (aw_step == STEP_DCLEAN) ? 8'd1 : BURST_LEN;
    assign aw_tile_addr = {aw_tile_upper, aw_step[0], aw_sub_offset};
    assign aw_dclean_addr = {cfg_dclean_base + {13'd0, aw_tx}, aw_ty, 5'd0};
    assign in_aw_addr = (aw_step == STEP_DCLEAN) ? aw_dclean_addr : aw_tile_addr;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_tile <= 15'd0;
            aw_tx <= 7'd0;
            aw_ty <= 7'd0;
            aw_step <= 3'd0;
            aw_sub <= 2'd0;
            aw_done <= 1'b0;
        end else if (frame_begin) begin
            aw_tile <= 15'd0;
            aw_tx <= 7'd0;
            aw_ty <= 7'd0;
            aw_step <= 3'd0;
            aw_sub <= 2'd0;
            aw_done <= 1'b0;
        end else if (aw_issue) begin
            if (aw_step == STEP_DCLEAN) begin
                aw_step <= 3'd0;
                aw_tile <= aw_tile + 15'd1;
                aw_done <= aw_last_tile;
                if ({1'b0, aw_tx} == cfg_tiles_x - 8'd1) begin
                    aw_tx <= 7'd0;
                    aw_ty <= aw_ty + 7'd1;
                end else begin
                    aw_tx <= aw_tx + 7'd1;
                end
            end else if ({3'd0, aw_sub} == BURSTS_PER_REGION - 5'd1) begin
                aw_sub <= 2'd0;
                aw_step <= aw_step + 3'd1;
            end else begin
                aw_sub <= aw_sub + 2'd1;
            end
        end
    end

    // bursts issued on AW and not yet opened on W
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            aw_ahead <= 2'd0;
        end else if (frame_begin) begin
            aw_ahead <= 2'd0;
        end else if (aw_issue && !burst_open) begin
            aw_ahead <= aw_ahead + 2'd1;
        end else if (burst_open && !aw_issue) begin
            aw_ahead <= aw_ahead - 2'd1;
        end
    end

    // AW output and skid registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            awvalid <= 1'b0;
            aw_skid_valid <= 1'b0;
        end else begin
            if (!awvalid || m_axi_awready) begin
                awvalid <= aw_skid_valid | aw_issue;
            end
            if (aw_skid_valid) begin
                if (!awvalid || m_axi_awready) begin
                    aw_skid_valid <= 1'b0;
                end
            end else if (aw_issue && awvalid && !m_axi_awready) begin
                aw_skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!awvalid || m_axi_awready) begin
            if (aw_skid_valid) begin
                aw_out_id <= aw_skid_id;
                aw_out_addr <= aw_skid_addr;
                aw_out_len <= aw_skid_len;
            end else begin
                aw_out_id <= in_aw_id;
                aw_out_addr <= in_aw_addr;
                aw_out_len <= in_aw_len;
            end
        end
    end

    // The skid gate opens on the flops alone and awready stays a sub-enable
    // inside, because a late port input must not reach a gate enable.
    tnr_clock_gate u_aw_skid_gate (
        .clk         (clk),
        .enable      (~aw_skid_valid & awvalid),
        .test_enable (scan_en),
        .gated_clk   (aw_skid_clk)
    );

    always @(posedge aw_skid_clk) begin
        if (!m_axi_awready) begin
            aw_skid_id <= in_aw_id;
            aw_skid_addr <= in_aw_addr;
            aw_skid_len <= in_aw_len;
        end
    end

    assign m_axi_awvalid = awvalid;
    assign m_axi_awid = aw_out_id;
    assign m_axi_awaddr = aw_out_addr;
    assign m_axi_awlen = aw_out_len;

    // data sequencer conditions
    assign w_dclean = (w_step == STEP_DCLEAN);
    assign w_region = {w_parity, w_step[1:0]};
    assign held = {1'b0, queue_count} + {2'b00, wvalid} + {2'b00, w_skid_valid};
    assign used = inflight + held;
    assign can_start = (used < W_PLACES);
    assign can_open_dclean = (used < W_PLACES - 3'd1);
    assign beat_start = ~w_dclean & (w_lane == 2'd0) & can_start & (w_open | (aw_ahead != 2'd0));
    assign word_issue = (w_lane != 2'd0) | beat_start;
    assign beat_end = (w_lane == 2'd3);
    assign burst_end = beat_end & ({1'b0, w_beat} == BEAT_COUNT - 5'd1);
    assign region_end = burst_end & ({3'd0, w_sub} == BURSTS_PER_REGION - 5'd1);
    assign tile_end = region_end & (w_step == 3'd3);

    // The decimated burst opens with the last read of the tile when its AW
    // is out and there is room for both beats, so the next tile reads on
    // without a gap. Otherwise the sequencer waits for both in the
    // decimated step.
    assign dclean_open = (tile_end | w_dclean) & (aw_ahead != 2'd0) & can_open_dclean;
    assign burst_open = (beat_start & ~w_open) | dclean_open;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            w_open <= 1'b0;
            w_parity <= 1'b0;
            w_step <= 3'd0;
            w_sub <= 2'd0;
            w_word <= 6'd0;
            w_lane <= 2'd0;
            w_beat <= 4'd0;
        end else if (frame_begin) begin
            w_open <= 1'b0;
            w_parity <= 1'b0;
            w_step <= 3'd0;
            w_sub <= 2'd0;
            w_word <= 6'd0;
            w_lane <= 2'd0;
            w_beat <= 4'd0;
        end else begin
            if (word_issue) begin
                w_word <= w_word + 6'd1;
                w_lane <= w_lane + 2'd1;
            end

            if (burst_end) begin
                w_open <= 1'b0;
                w_beat <= 4'd0;
            end else if (beat_end) begin
                w_beat <= w_beat + 4'd1;
            end else if (beat_start) begin
                w_open <= 1'b1;
            end

            if (dclean_open) begin
                w_step <= 3'd0;
                w_sub <= 2'd0;
                w_parity <= ~w_parity;
            end else if (region_end) begin
                w_sub <= 2'd0;
                w_step <= w_step + 3'd1;
            end else if (burst_end) begin
                w_sub <= w_sub + 2'd1;
            end
        end
    end

    // beats started and not yet pushed, two for a decimated burst
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            inflight <= 3'd0;
        end else begin
            inflight <= inflight + {2'b00, beat_start} + {1'b0, dclean_open, 1'b0} - {2'b00, push};
        end
    end

    // staging reads, region release after the last word
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rd_en <= 1'b0;
            release_pulse <= 8'd0;
        end else begin
            rd_en <= word_issue;
            for (n = 0; n < 8; n = n + 1) begin
                release_pulse[n] <= word_issue & (w_word == 6'd63) & (w_region == n[2:0]);
            end
        end
    end

    always @(posedge clk) begin
        if (word_issue) begin
            rd_addr <= {w_region, w_word};
        end
    end

    assign ostage_rd_en = rd_en;
    assign ostage_rd_addr = rd_addr;
    assign region_release = release_pulse;

    // Tags follow each word through the two read cycles. The fields are
    // lane, push, last.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], word_issue};
        end
    end

    always @(posedge clk) begin
        tag0 <= {burst_end, beat_end, w_lane};
        tag1 <= tag0;
        tag2 <= tag1;
    end

    // beat assembly, one gate per word
    generate
        for (g = 0; g < 3; g = g + 1) begin : g_assembly
            reg  [31:0] word;
            wire        word_clk;

            tnr_clock_gate u_word_gate (
                .clk         (clk),
                .enable      (tag_valid[2] && tag2[1:0] == g),
                .test_enable (scan_en),
                .gated_clk   (word_clk)
            );

            always @(posedge word_clk) begin
                word <= ostage_rdata;
            end

            assign assembly[32*g +: 32] = word;
        end
    endgenerate

    // Sets are taken in tile order. The holding register holds tile t-1
    // or tile t when the address sequencer asks for tile t, so the set
    // parity tells them apart.
    assign take = ~hold_valid & dclean_ready[take_parity];
    assign hold_done = dclean_delay[4];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
            hold_parity <= 1'b0;
            take_parity <= 1'b0;
            release_set <= 2'b00;
        end else if (frame_begin) begin
            hold_valid <= 1'b0;
            hold_parity <= 1'b0;
            take_parity <= 1'b0;
            release_set <= 2'b00;
        end else begin
            release_set[0] <= take & ~take_parity;
            release_set[1] <= take & take_parity;
            if (take) begin
                hold_valid <= 1'b1;
                hold_parity <= take_parity;
                take_parity <= ~take_parity;
            end else if (hold_done) begin
                hold_valid <= 1'b0;
            end
        end
    end

    tnr_clock_gate u_hold_gate (
        .clk         (clk),
        .enable      (take),
        .test_enable (scan_en),
        .gated_clk   (hold_clk)
    );

    always @(posedge hold_clk) begin
        hold_data <= take_parity ? dclean_pixels[383:192] : dclean_pixels[191:0];
    end

    assign dclean_release = release_set;

    // Push the decimated beats four and five cycles after the open. The
    // last staged beat of the tile is pushed three cycles after its read
    // and the first of the next tile seven, so the slots are always free.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dclean_delay <= 5'd0;
        end else begin
            dclean_delay <= {dclean_delay[3:0], dclean_open};
        end
    end

    // decimated beat: two rows of four pixels, 16-bit slots
    assign dclean_rows = dclean_delay[4] ? hold_data[191:96] : hold_data[95:0];

    generate
        for (g = 0; g < 8; g = g + 1) begin : g_dclean
            assign dclean_beat[16*g +: 16] = {4'd0, dclean_rows[12*g +: 12]};
        end
    endgenerate

    assign data_push = tag_valid[2] & tag2[2];
    assign dclean_push = dclean_delay[3] | dclean_delay[4];
    assign push = data_push | dclean_push;
    assign push_data = dclean_push ? dclean_beat : {ostage_rdata, assembly};
    assign push_last = dclean_push ? dclean_delay[4] : tag2[3];

    // W queue, passed by while it is empty and the skid is free
    assign feed = ~w_skid_valid & (push | (queue_count != 2'd0));
    assign queue_read = ~w_skid_valid & (queue_count != 2'd0);
    assign queue_write = push & (w_skid_valid | (queue_count != 2'd0));
    assign queue_head_data = queue_read_slot ? queue_data1 : queue_data0;
    assign queue_head_last = queue_read_slot ? queue_last1 : queue_last0;
    assign feed_data = (queue_count != 2'd0) ? queue_head_data : push_data;
    assign feed_last = (queue_count != 2'd0) ? queue_head_last : push_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_count <= 2'd0;
            queue_write_slot <= 1'b0;
            queue_read_slot <= 1'b0;
        end else begin
            queue_count <= queue_count + {1'b0, queue_write} - {1'b0, queue_read};
            if (queue_write) begin
                queue_write_slot <= ~queue_write_slot;
            end
            if (queue_read) begin
                queue_read_slot <= ~queue_read_slot;
            end
        end
    end

    tnr_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (queue_write),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        if (!queue_write_slot) begin
            queue_data0 <= push_data;
            queue_last0 <= push_last;
        end else begin
            queue_data1 <= push_data;
            queue_last1 <= push_last;
        end
    end

    // W output and skid registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            wvalid <= 1'b0;
            w_skid_valid <= 1'b0;
        end else begin
            if (!wvalid || m_axi_wready) begin
                wvalid <= w_skid_valid | feed;
            end
            if (w_skid_valid) begin
                if (!wvalid || m_axi_wready) begin
                    w_skid_valid <= 1'b0;
                end
            end else if (feed && wvalid && !m_axi_wready) begin
                w_skid_valid <= 1'b1;
            end
        end
    end

    always @(posedge clk) begin
        if (!wvalid || m_axi_wready) begin
            if (w_skid_valid) begin
                w_out_data <= w_skid_data;
                w_out_last <= w_skid_last;
            end else begin
                w_out_data <= feed_data;
                w_out_last <= feed_last;
            end
        end
    end

    // wready stays a sub-enable, as awready does for the AW skid
    tnr_clock_gate u_w_skid_gate (
        .clk         (clk),
        .enable      (~w_skid_valid & wvalid),
        .test_enable (scan_en),
        .gated_clk   (w_skid_clk)
    );

    always @(posedge w_skid_clk) begin
        if (!m_axi_wready) begin
            w_skid_data <= feed_data;
            w_skid_last <= feed_last;
        end
    end

    assign m_axi_wvalid = wvalid;
    assign m_axi_wdata = w_out_data;
    assign m_axi_wlast = w_out_last;

    // tile completion at the push of the last decimated beat
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drained <= 15'd0;
        end else if (frame_begin) begin
            drained <= 15'd0;
        end else if (hold_done) begin
            drained <= drained + 15'd1;
        end
    end

    assign tiles_drained = drained;

    // write responses
    assign b_taken = b_valid_q & bready_last;
    assign outstanding_next = outstanding + {7'd0, aw_issue} - {7'd0, b_taken};

    // Idle is decoded from the registered count, so aw_issue only selects
    // at the end of the path.
    assign idle_next = ~aw_issue & ((outstanding == 8'd0) | ((outstanding == 8'd1) & b_taken));

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bready <= 1'b0;
            bready_last <= 1'b0;
            b_valid_q <= 1'b0;
            outstanding <= 8'd0;
            idle <= 1'b1;
            err_pulse <= 1'b0;
        end else begin
            bready <= 1'b1;
            bready_last <= bready;
            b_valid_q <= m_axi_bvalid;
            outstanding <= outstanding_next;
            idle <= idle_next;
            err_pulse <= b_taken & b_error_q;
        end
    end

    always @(posedge clk) begin
        b_id_q <= m_axi_bid;
        b_error_q <= m_axi_bresp[1];
        if (b_taken) begin
            err_id <= b_id_q;
        end
    end

    assign m_axi_bready = bready;
    assign wr_idle = idle;
    assign wr_err = err_pulse;
    assign wr_err_id = err_id;

endmodule
