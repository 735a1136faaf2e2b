// Window write path and bank port-0 schedule.
// Window beats are written into the four banks whenever no read takes port
// 0, straight from the read engine or from a four-entry queue. A beat is
// accepted only when the queue, the beat in flight and the reads announced
// on the ahead signals still leave it a write slot within four cycles.
module tnr_window (
    input          clk,
    input          rst_n,
    input          scan_en,
    input          period_next,
    input          frame_begin,
    input  [5:0]   tile_valid,
    input          win_valid,
    input  [127:0] win_data,
    input  [2:0]   win_slot,
    input  [5:0]   win_row,
    input          win_half,
    input          win_last,
    output         win_ready_next,
    output         strip_done,
    input          refine_rd_en,
    input  [35:0]  refine_rd_addr,
    input          refine_rd_ahead,
    input          blend_rd_en,
    input  [35:0]  blend_rd_addr,
    input          blend_rd_ahead,
    output [3:0]   bank_p0_en,
    output [3:0]   bank_p0_we,
    output [35:0]  bank_p0_addr,
    output [127:0] bank_p0_wdata
);

    localparam ENTRY = 139;

    reg [ENTRY-1:0] queue [0:3];
    reg [1:0]       queue_head;
    reg [1:0]       queue_tail;
    reg [2:0]       queue_count;
    reg             ready_last;
    reg             done_flag;

    wire unused_tiles = &{1'b0, tile_valid[5], tile_valid[3:0]};

    // port 0 owner
    wire read_busy = refine_rd_en || blend_rd_en;
    wire queue_empty = (queue_count == 3'd0);
    wire beat_pending = !queue_empty || win_valid;
    wire write_now = beat_pending && !read_busy;
    wire push = win_valid && !(queue_empty && write_now);
    wire pop = write_now && !queue_empty;

    wire [ENTRY-1:0] incoming = {win_last, win_half, win_row, win_slot, win_data};
    wire [ENTRY-1:0] head = queue_empty ? incoming : queue[queue_head];

    wire [127:0] head_data = head[127:0];
    wire [2:0]   head_slot = head[130:128];
    wire [5:0]   head_row = head[136:131];
    wire         head_half = head[137];
    wire         head_last = head[138];

    // queue, clocked on a push
    wire queue_clk;

    tnr_clock_gate u_queue_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (queue_clk)
    );

    always @(posedge queue_clk) begin
        queue[queue_tail] <= incoming;
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else if (frame_begin) begin
            queue_head <= 2'd0;
            queue_tail <= 2'd0;
            queue_count <= 3'd0;
        end else begin
            if (push) begin
                queue_tail <= queue_tail + 2'd1;
            end
            if (pop) begin
                queue_head <= queue_head + 2'd1;
            end
            if (push && !pop) begin
                queue_count <= queue_count + 3'd1;
            end else if (pop && !push) begin
                queue_count <= queue_count - 3'd1;
            end
        end
    end

    // A beat shows on win_* in the cycle after its transfer, so a beat
    // granted now arrives in two cycles and must be written by five. Beats
    // waiting now (queued or arriving), plus the beat that may arrive next
    // cycle, must leave it a slot by three cycles from now. Cycles past the
    // ahead horizon are taken as busy, and a refine read may fill the whole
    // horizon, so we accept nothing while one is near.
    wire [2:0] waiting = queue_count + {2'd0, win_valid} + {2'd0, ready_last};
    wire [2:0] slots = (blend_rd_ahead ? 3'd2 : 3'd3) - {2'd0, read_busy};

    assign win_ready_next = !refine_rd_ahead && (waiting <= slots);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ready_last <= 1'b0;
        end else begin
            ready_last <= win_ready_next;
        end
    end

    // bank address and word rotation of a beat
    wire [8:0] slot_base = {head_slot, 6'd0} + {1'b0, head_slot, 5'd0};
    wire [8:0] write_addr = slot_base + {2'b00, head_row, head_half};
    wire [127:0] rotated;

    genvar gb;
    generate
        for (gb = 0; gb < 4; gb = gb + 1) begin : g_bank
            localparam [1:0] BANK = gb;
            wire [1:0] word = BANK - head_row[1:0];

            assign rotated[32 * gb +: 32] = head_data[32 * word +: 32];
        end
    endgenerate

    // port-0 mux: refine read, then blend read, then write
    assign bank_p0_en = (read_busy || write_now) ? 4'hf : 4'h0;
    assign bank_p0_we = read_busy ? 4'h0 : (write_now ? 4'hf : 4'h0);
    assign bank_p0_addr = refine_rd_en ? refine_rd_addr
                        : (blend_rd_en ? blend_rd_addr : {4{write_addr}});
    assign bank_p0_wdata = rotated;

    // strip completion
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_flag <= 1'b0;
        end else if (frame_begin || period_next) begin
            done_flag <= 1'b0;
        end else if (write_now && head_last) begin
            done_flag <= 1'b1;
        end
    end

    assign strip_done = done_flag || !tile_valid[4];

    // landing check
    // A beat shows on win_* the cycle after its transfer, so a queued beat
    // may wait at most three cycles here to reach its bank within four.
    reg [2:0] landing_cycle;
    reg [2:0] arrival [0:3];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            landing_cycle <= 3'd0;
        end else begin
            landing_cycle <= landing_cycle + 3'd1;
        end
    end

    always @(posedge queue_clk) begin
        arrival[queue_tail] <= landing_cycle;
    end

    always @(posedge clk) begin
        if (rst_n && pop) begin
            assert (landing_cycle - arrival[queue_head] <= 3'd3)
                else $error("window beat reached its bank more than four cycles after its transfer");
        end
        if (rst_n && push && !pop) begin
            assert (queue_count < 3'd4)
                else $error("window beat queue overflow");
        end
    end

endmodule
