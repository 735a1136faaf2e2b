// Apricot-TNR: motion-compensated recursive film-grain denoiser, one plane
module apricot_tnr (
    input          core_clk,
    input          core_rst_n,
    input          ring_clk,
    input          ring_rst_n,

    // frame handshake
    input          seq_start,
    output         seq_done,

    // register ring
    input          ring_in_valid,
    input  [7:0]   ring_in_data,
    output         ring_out_valid,
    output [7:0]   ring_out_data,

    // AXI4 read address
    output [3:0]   m_axi_arid,
    output [31:0]  m_axi_araddr,
    output [7:0]   m_axi_arlen,
    output         m_axi_arvalid,
    input          m_axi_arready,

    // AXI4 read data
    input  [3:0]   m_axi_rid,
    input  [127:0] m_axi_rdata,
    input  [1:0]   m_axi_rresp,
    input          m_axi_rlast,
    input          m_axi_rvalid,
    output         m_axi_rready,

    // AXI4 write address
    output [3:0]   m_axi_awid,
    output [31:0]  m_axi_awaddr,
    output [7:0]   m_axi_awlen,
    output         m_axi_awvalid,
    input          m_axi_awready,

    // AXI4 write data
    output [127:0] m_axi_wdata,
    output         m_axi_wlast,
    output         m_axi_wvalid,
    input          m_axi_wready,

    // AXI4 write response
    input  [3:0]   m_axi_bid,
    input  [1:0]   m_axi_bresp,
    input          m_axi_bvalid,
    output         m_axi_bready,

    // scan
    input  [7:0]   scan_in,
    output [7:0]   scan_out,
    input          scan_en,
    input          test_mode
);

    localparam REFINE_ROWS = 5;

    // resets
    wire core_rst_sync_n;
    wire ring_rst_sync_n;
    wire ring_rst_core_n;

    // pipeline control
    wire         run;
    wire [7:0]   phase;
    wire         period_next;
    wire         frame_begin;
    wire [5:0]   tile_valid;
    wire [41:0]  tile_x;
    wire [41:0]  tile_y;
    wire [83:0]  tile_num;
    wire [17:0]  tile_mod5;

    // settings copy and status
    wire         cfg_req;
    wire         cfg_ack;
    wire         cfg_no_prior;
    wire [2:0]   cfg_match_shift;
    wire [7:0]   cfg_tiles_x;
    wire [7:0]   cfg_tiles_y;
    wire [19:0]  cfg_cur_base;
    wire [19:0]  cfg_prior_base;
    wire [19:0]  cfg_clean_base;
    wire [19:0]  cfg_out_base;
    wire [19:0]  cfg_dprior_base;
    wire [19:0]  cfg_dclean_base;
    wire [7:0]   cfg_grain_scale;
    wire [511:0] cfg_grain_table;
    wire         status_valid;
    wire         rd_err;
    wire [3:0]   rd_err_id;
    wire         wr_err;
    wire [3:0]   wr_err_id;

    // ring node to register file
    wire         reg_wr;
    wire [6:0]   reg_addr;
    wire [31:0]  reg_wdata;
    wire [31:0]  reg_rdata;

    // read engine to its targets
    wire         win_valid;
    wire [127:0] win_data;
    wire [2:0]   win_slot;
    wire [5:0]   win_row;
    wire         win_half;
    wire         win_last;
    wire         win_ready_next;
    wire         early_valid;
    wire [127:0] early_data;
    wire [4:0]   early_beat;
    wire         early_done;
    wire         dstrip_done;
    wire         strip_done;
    wire [15:0]  ctile_full;
    wire         ctile_release;
    wire         ctile_release_half;
    wire [2:0]   ctile_release_pair;

    // search results
    wire [191:0] dec_pixels;
    wire         coarse_valid;
    wire [5:0]   coarse_x;
    wire [5:0]   coarse_y;
    wire         best_valid;
    wire [5:0]   best_x;
    wire [5:0]   best_y;
    wire [19:0]  best_sad;

    // window bank ports
    wire [3:0]   bank_p0_en;
    wire [3:0]   bank_p0_we;
    wire [35:0]  bank_p0_addr;
    wire [127:0] bank_p0_wdata;
    wire [127:0] bank_p0_rdata;
    wire [3:0]   bank_p1_en;
    wire [35:0]  bank_p1_addr;
    wire [127:0] bank_p1_rdata;
    wire         refine_rd_en;
    wire [35:0]  refine_rd_addr;
    wire         refine_rd_ahead;
    wire         blend_rd_en;
    wire [35:0]  blend_rd_addr;
    wire         blend_rd_ahead;

    // current tile and decimated window ports
    wire         ctile_we;
    wire [7:0]   ctile_waddr;
    wire [31:0]  ctile_wdata;
    wire         refine_ctile_en;
    wire [7:0]   refine_ctile_addr;
    wire         blend_ctile_en;
    wire [7:0]   blend_ctile_addr;
    wire         ctile_p1_en;
    wire [7:0]   ctile_p1_addr;
    wire [31:0]  ctile_rdata;
    wire         dwin_we;
    wire [7:0]   dwin_waddr;
    wire [31:0]  dwin_wdata;
    wire         dwin_rd_en;
    wire [7:0]   dwin_rd_addr;
    wire [31:0]  dwin_rdata;

    // blend, grain and staging
    wire         blend_wait;
    wire         pix_valid;
    wire [3:0]   pix_x;
    wire [3:0]   pix_y;
    wire         pix_half;
    wire [11:0]  pix_c;
    wire [11:0]  pix_q;
    wire [3:0]   pix_s;
    wire         out_valid;
    wire [3:0]   out_x;
    wire [3:0]   out_y;
    wire         out_half;
    wire [11:0]  out_q;
    wire [3:0]   out_s;
    wire [11:0]  out_o;
    wire         ostage_we;
    wire [8:0]   ostage_waddr;
    wire [31:0]  ostage_wdata;
    wire         ostage_rd_en;
    wire [8:0]   ostage_rd_addr;
    wire [31:0]  ostage_rdata;
    wire [39:0]  staged_beats;
    wire [7:0]   region_free;
    wire [7:0]   region_release;
    wire [1:0]   dclean_ready;
    wire [383:0] dclean_pixels;
    wire [1:0]   dclean_release;
    wire [14:0]  tiles_drained;
    wire         wr_idle;

    // unused port-0 read data of write-only macros
    wire [31:0]  ctile_p0_rdata;
    wire [31:0]  dwin_p0_rdata;
    wire [31:0]  ostage_p0_rdata;

    // Scan chains are stitched after placement; until then the outputs
    // are held low and the inputs are unread.
    assign scan_out = 8'h00;

    // resets
    tnr_reset_sync u_core_rst (
        .clk       (core_clk),
        .rst_in_n  (core_rst_n),
        .test_mode (test_mode),
        .rst_out_n (core_rst_sync_n)
    );

    tnr_reset_sync u_ring_rst (
        .clk       (ring_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_sync_n)
    );

    // the ring reset released in the core domain, for the core-side flops
    // of the crossings that a core reset must leave alone
    tnr_reset_sync u_ring_rst_core (
        .clk       (core_clk),
        .rst_in_n  (ring_rst_n),
        .test_mode (test_mode),
        .rst_out_n (ring_rst_core_n)
    );

    // register ring node
    tnr_ring u_ring (
        .clk            (ring_clk),
        .rst_n          (ring_rst_sync_n),
        .scan_en        (scan_en),
        .ring_in_valid  (ring_in_valid),
        .ring_in_data   (ring_in_data),
        .ring_out_valid (ring_out_valid),
        .ring_out_data  (ring_out_data),
        .reg_wr         (reg_wr),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata)
    );

    // register file and its crossings
    tnr_regs u_regs (
        .ring_clk        (ring_clk),
        .ring_rst_n      (ring_rst_sync_n),
        .reg_wr          (reg_wr),
        .reg_addr        (reg_addr),
        .reg_wdata       (reg_wdata),
        .reg_rdata       (reg_rdata),
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .ring_rst_core_n (ring_rst_core_n),
        .scan_en         (scan_en),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_no_prior    (cfg_no_prior),
        .cfg_match_shift (cfg_match_shift),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .cfg_cur_base    (cfg_cur_base),
        .cfg_prior_base  (cfg_prior_base),
        .cfg_clean_base  (cfg_clean_base),
        .cfg_out_base    (cfg_out_base),
        .cfg_dprior_base (cfg_dprior_base),
        .cfg_dclean_base (cfg_dclean_base),
        .cfg_grain_scale (cfg_grain_scale),
        .cfg_grain_table (cfg_grain_table),
        .frame_begin     (frame_begin),
        .status_valid    (status_valid),
        .rd_err          (rd_err),
        .rd_err_id       (rd_err_id),
        .wr_err          (wr_err),
        .wr_err_id       (wr_err_id)
    );

    // tile sequencer
    tnr_seq u_seq (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .seq_start       (seq_start),
        .seq_done        (seq_done),
        .cfg_req         (cfg_req),
        .cfg_ack         (cfg_ack),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .frame_begin     (frame_begin),
        .status_valid    (status_valid),
        .run             (run),
        .phase           (phase),
        .period_next     (period_next),
        .tile_valid      (tile_valid),
        .tile_x          (tile_x),
        .tile_y          (tile_y),
        .tile_num        (tile_num),
        .tile_mod5       (tile_mod5),
        .early_done      (early_done),
        .dstrip_done     (dstrip_done),
        .strip_done      (strip_done),
        .ctile_full      (ctile_full),
        .blend_wait      (blend_wait),
        .tiles_drained   (tiles_drained),
        .dclean_ready    (dclean_ready),
        .wr_idle         (wr_idle)
    );

    // AXI read engine
    tnr_axi_rd u_rd (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .m_axi_arid         (m_axi_arid),
        .m_axi_araddr       (m_axi_araddr),
        .m_axi_arlen        (m_axi_arlen),
        .m_axi_arvalid      (m_axi_arvalid),
        .m_axi_arready      (m_axi_arready),
        .m_axi_rid          (m_axi_rid),
        .m_axi_rdata        (m_axi_rdata),
        .m_axi_rresp        (m_axi_rresp),
        .m_axi_rlast        (m_axi_rlast),
        .m_axi_rvalid       (m_axi_rvalid),
        .m_axi_rready       (m_axi_rready),
        .phase              (phase),
        .period_next        (period_next),
        .frame_begin        (frame_begin),
        .tile_valid         (tile_valid),
        .tile_x             (tile_x),
        .tile_y             (tile_y),
        .tile_num           (tile_num),
        .tile_mod5          (tile_mod5),
        .cfg_tiles_x        (cfg_tiles_x),
        .cfg_tiles_y        (cfg_tiles_y),
        .cfg_cur_base       (cfg_cur_base),
        .cfg_prior_base     (cfg_prior_base),
        .cfg_dprior_base    (cfg_dprior_base),
        .win_ready_next     (win_ready_next),
        .win_valid          (win_valid),
        .win_data           (win_data),
        .win_slot           (win_slot),
        .win_row            (win_row),
        .win_half           (win_half),
        .win_last           (win_last),
        .early_valid        (early_valid),
        .early_data         (early_data),
        .early_beat         (early_beat),
        .ctile_we           (ctile_we),
        .ctile_waddr        (ctile_waddr),
        .ctile_wdata        (ctile_wdata),
        .ctile_full         (ctile_full),
        .ctile_release      (ctile_release),
        .ctile_release_half (ctile_release_half),
        .ctile_release_pair (ctile_release_pair),
        .dwin_we            (dwin_we),
        .dwin_waddr         (dwin_waddr),
        .dwin_wdata         (dwin_wdata),
        .dstrip_done        (dstrip_done),
        .rd_err             (rd_err),
        .rd_err_id          (rd_err_id)
    );

    // window write path and port-0 schedule
    tnr_window u_window (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .period_next     (period_next),
        .frame_begin     (frame_begin),
        .tile_valid      (tile_valid),
        .win_valid       (win_valid),
        .win_data        (win_data),
        .win_slot        (win_slot),
        .win_row         (win_row),
        .win_half        (win_half),
        .win_last        (win_last),
        .win_ready_next  (win_ready_next),
        .strip_done      (strip_done),
        .refine_rd_en    (refine_rd_en),
        .refine_rd_addr  (refine_rd_addr),
        .refine_rd_ahead (refine_rd_ahead),
        .blend_rd_en     (blend_rd_en),
        .blend_rd_addr   (blend_rd_addr),
        .blend_rd_ahead  (blend_rd_ahead),
        .bank_p0_en      (bank_p0_en),
        .bank_p0_we      (bank_p0_we),
        .bank_p0_addr    (bank_p0_addr),
        .bank_p0_wdata   (bank_p0_wdata)
    );

    // input decimator
    tnr_decim_in u_decim_in (
        .clk         (core_clk),
        .rst_n       (core_rst_sync_n),
        .scan_en     (scan_en),
        .period_next (period_next),
        .frame_begin (frame_begin),
        .tile_valid  (tile_valid),
        .tile_num    (tile_num),
        .early_valid (early_valid),
        .early_data  (early_data),
        .early_beat  (early_beat),
        .early_done  (early_done),
        .dec_pixels  (dec_pixels)
    );

    // coarse search
    tnr_coarse u_coarse (
        .clk          (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .run          (run),
        .phase        (phase),
        .period_next  (period_next),
        .frame_begin  (frame_begin),
        .tile_valid   (tile_valid),
        .tile_x       (tile_x),
        .tile_y       (tile_y),
        .tile_num     (tile_num),
        .cfg_tiles_x  (cfg_tiles_x),
        .cfg_tiles_y  (cfg_tiles_y),
        .dec_pixels   (dec_pixels),
        .dwin_rd_en   (dwin_rd_en),
        .dwin_rd_addr (dwin_rd_addr),
        .dwin_rdata   (dwin_rdata),
        .coarse_valid (coarse_valid),
        .coarse_x     (coarse_x),
        .coarse_y     (coarse_y)
    );

    // refinement
    tnr_refine #(
        .REFINE_ROWS (REFINE_ROWS)
    ) u_refine (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .run             (run),
        .phase           (phase),
        .period_next     (period_next),
        .frame_begin     (frame_begin),
        .tile_valid      (tile_valid),
        .tile_x          (tile_x),
        .tile_y          (tile_y),
        .tile_mod5       (tile_mod5),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .coarse_valid    (coarse_valid),
        .coarse_x        (coarse_x),
        .coarse_y        (coarse_y),
        .ctile_rd_en     (refine_ctile_en),
        .ctile_rd_addr   (refine_ctile_addr),
        .ctile_rdata     (ctile_rdata),
        .bank_p1_en      (bank_p1_en),
        .bank_p1_addr    (bank_p1_addr),
        .bank_p1_rdata   (bank_p1_rdata),
        .refine_rd_en    (refine_rd_en),
        .refine_rd_addr  (refine_rd_addr),
        .refine_rd_ahead (refine_rd_ahead),
        .bank_p0_rdata   (bank_p0_rdata),
        .best_valid      (best_valid),
        .best_x          (best_x),
        .best_y          (best_y),
        .best_sad        (best_sad)
    );

    // blend
    tnr_blend u_blend (
        .clk                (core_clk),
        .rst_n              (core_rst_sync_n),
        .scan_en            (scan_en),
        .run                (run),
        .phase              (phase),
        .period_next        (period_next),
        .frame_begin        (frame_begin),
        .tile_valid         (tile_valid),
        .tile_num           (tile_num),
        .tile_mod5          (tile_mod5),
        .cfg_no_prior       (cfg_no_prior),
        .cfg_match_shift    (cfg_match_shift),
        .cfg_grain_table    (cfg_grain_table),
        .best_valid         (best_valid),
        .best_x             (best_x),
        .best_y             (best_y),
        .best_sad           (best_sad),
        .blend_rd_en        (blend_rd_en),
        .blend_rd_addr      (blend_rd_addr),
        .blend_rd_ahead     (blend_rd_ahead),
        .bank_p0_rdata      (bank_p0_rdata),
        .ctile_rd_en        (blend_ctile_en),
        .ctile_rd_addr      (blend_ctile_addr),
        .ctile_rdata        (ctile_rdata),
        .ctile_release      (ctile_release),
        .ctile_release_half (ctile_release_half),
        .ctile_release_pair (ctile_release_pair),
        .region_free        (region_free),
        .blend_wait         (blend_wait),
        .pix_valid          (pix_valid),
        .pix_x              (pix_x),
        .pix_y              (pix_y),
        .pix_half           (pix_half),
        .pix_c              (pix_c),
        .pix_q              (pix_q),
        .pix_s              (pix_s)
    );

    // grain
    tnr_grain u_grain (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .cfg_grain_scale (cfg_grain_scale),
        .pix_valid       (pix_valid),
        .pix_x           (pix_x),
        .pix_y           (pix_y),
        .pix_half        (pix_half),
        .pix_c           (pix_c),
        .pix_q           (pix_q),
        .pix_s           (pix_s),
        .out_valid       (out_valid),
        .out_x           (out_x),
        .out_y           (out_y),
        .out_half        (out_half),
        .out_q           (out_q),
        .out_s           (out_s),
        .out_o           (out_o)
    );

    // output decimator
    tnr_decim_out u_decim_out (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .scan_en        (scan_en),
        .frame_begin    (frame_begin),
        .out_valid      (out_valid),
        .out_x          (out_x),
        .out_y          (out_y),
        .out_half       (out_half),
        .out_q          (out_q),
        .dclean_ready   (dclean_ready),
        .dclean_pixels  (dclean_pixels),
        .dclean_release (dclean_release)
    );

    // output staging
    tnr_stage u_stage (
        .clk            (core_clk),
        .rst_n          (core_rst_sync_n),
        .frame_begin    (frame_begin),
        .out_valid      (out_valid),
        .out_x          (out_x),
        .out_y          (out_y),
        .out_half       (out_half),
        .out_q          (out_q),
        .out_s          (out_s),
        .out_o          (out_o),
        .ostage_we      (ostage_we),
        .ostage_waddr   (ostage_waddr),
        .ostage_wdata   (ostage_wdata),
        .staged_beats   (staged_beats),
        .region_free    (region_free),
        .region_release (region_release)
    );

    // AXI write engine
    tnr_axi_wr u_wr (
        .clk             (core_clk),
        .rst_n           (core_rst_sync_n),
        .scan_en         (scan_en),
        .m_axi_awid      (m_axi_awid),
        .m_axi_awaddr    (m_axi_awaddr),
        .m_axi_awlen     (m_axi_awlen),
        .m_axi_awvalid   (m_axi_awvalid),
        .m_axi_awready   (m_axi_awready),
        .m_axi_wdata     (m_axi_wdata),
        .m_axi_wlast     (m_axi_wlast),
        .m_axi_wvalid    (m_axi_wvalid),
        .m_axi_wready    (m_axi_wready),
        .m_axi_bid       (m_axi_bid),
        .m_axi_bresp     (m_axi_bresp),
        .m_axi_bvalid    (m_axi_bvalid),
        .m_axi_bready    (m_axi_bready),
        .frame_begin     (frame_begin),
        .cfg_tiles_x     (cfg_tiles_x),
        .cfg_tiles_y     (cfg_tiles_y),
        .cfg_clean_base  (cfg_clean_base),
        .cfg_out_base    (cfg_out_base),
        .cfg_dclean_base (cfg_dclean_base),
        .staged_beats    (staged_beats),
        .region_release  (region_release),
        .ostage_rd_en    (ostage_rd_en),
        .ostage_rd_addr  (ostage_rd_addr),
        .ostage_rdata    (ostage_rdata),
        .dclean_ready    (dclean_ready),
        .dclean_pixels   (dclean_pixels),
        .dclean_release  (dclean_release),
        .tiles_drained   (tiles_drained),
        .wr_idle         (wr_idle),
        .wr_err          (wr_err),
        .wr_err_id       (wr_err_id)
    );

    // window banks
    tnr_sram_1rw1r #(
        .WORDS     (512),
        .ADDR_BITS (9)
    ) u_bank0 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (bank_p0_en[0]),
        .p0_we     (bank_p0_we[0]),
        .p0_wmask  (4'hf),
        .p0_addr   (bank_p0_addr[8:0]),
        .p0_wdata  (bank_p0_wdata[31:0]),
        .p0_rdata  (bank_p0_rdata[31:0]),
        .hold1     (~run),
        .p1_en     (bank_p1_en[0]),
        .p1_addr   (bank_p1_addr[8:0]),
        .p1_rdata  (bank_p1_rdata[31:0])
    );

    tnr_sram_1rw1r #(
        .WORDS     (512),
        .ADDR_BITS (9)
    ) u_bank1 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (bank_p0_en[1]),
        .p0_we     (bank_p0_we[1]),
        .p0_wmask  (4'hf),
        .p0_addr   (bank_p0_addr[17:9]),
        .p0_wdata  (bank_p0_wdata[63:32]),
        .p0_rdata  (bank_p0_rdata[63:32]),
        .hold1     (~run),
        .p1_en     (bank_p1_en[1]),
        .p1_addr   (bank_p1_addr[17:9]),
        .p1_rdata  (bank_p1_rdata[63:32])
    );

    tnr_sram_1rw1r #(
        .WORDS     (512),
        .ADDR_BITS (9)
    ) u_bank2 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (bank_p0_en[2]),
        .p0_we     (bank_p0_we[2]),
        .p0_wmask  (4'hf),
        .p0_addr   (bank_p0_addr[26:18]),
        .p0_wdata  (bank_p0_wdata[95:64]),
        .p0_rdata  (bank_p0_rdata[95:64]),
        .hold1     (~run),
        .p1_en     (bank_p1_en[2]),
        .p1_addr   (bank_p1_addr[26:18]),
        .p1_rdata  (bank_p1_rdata[95:64])
    );

    tnr_sram_1rw1r #(
        .WORDS     (512),
        .ADDR_BITS (9)
    ) u_bank3 (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (bank_p0_en[3]),
        .p0_we     (bank_p0_we[3]),
        .p0_wmask  (4'hf),
        .p0_addr   (bank_p0_addr[35:27]),
        .p0_wdata  (bank_p0_wdata[127:96]),
        .p0_rdata  (bank_p0_rdata[127:96]),
        .hold1     (~run),
        .p1_en     (bank_p1_en[3]),
        .p1_addr   (bank_p1_addr[35:27]),
        .p1_rdata  (bank_p1_rdata[127:96])
    );

    // current tile: refinement on even phases, blend on odd phases
    assign ctile_p1_en = phase[0] ? blend_ctile_en : refine_ctile_en;
    assign ctile_p1_addr = phase[0] ? blend_ctile_addr : refine_ctile_addr;

    tnr_sram_1rw1r #(
        .WORDS     (256),
        .ADDR_BITS (8)
    ) u_ctile (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (ctile_we),
        .p0_we     (ctile_we),
        .p0_wmask  (4'hf),
        .p0_addr   (ctile_waddr),
        .p0_wdata  (ctile_wdata),
        .p0_rdata  (ctile_p0_rdata),
        .hold1     (~run),
        .p1_en     (ctile_p1_en),
        .p1_addr   (ctile_p1_addr),
        .p1_rdata  (ctile_rdata)
    );

    // decimated window
    tnr_sram_1rw1r #(
        .WORDS     (256),
        .ADDR_BITS (8)
    ) u_dwin (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (dwin_we),
        .p0_we     (dwin_we),
        .p0_wmask  (4'hf),
        .p0_addr   (dwin_waddr),
        .p0_wdata  (dwin_wdata),
        .p0_rdata  (dwin_p0_rdata),
        .hold1     (~run),
        .p1_en     (dwin_rd_en),
        .p1_addr   (dwin_rd_addr),
        .p1_rdata  (dwin_rdata)
    );

    // output staging, drained while the pipeline stalls
    tnr_sram_1rw1r #(
        .WORDS     (512),
        .ADDR_BITS (9),
        .HOLD      (0)
    ) u_ostage (
        .clk       (core_clk),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .p0_en     (ostage_we),
        .p0_we     (ostage_we),
        .p0_wmask  (4'hf),
        .p0_addr   (ostage_waddr),
        .p0_wdata  (ostage_wdata),
        .p0_rdata  (ostage_p0_rdata),
        .hold1     (1'b0),
        .p1_en     (ostage_rd_en),
        .p1_addr   (ostage_rd_addr),
        .p1_rdata  (ostage_rdata)
    );

endmodule
