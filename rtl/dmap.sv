module dmap #(
  parameter int SCALE_W = 12
) (
  // clocks and resets
  input  logic         core_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         cfg_rst_n,

  // detector stream
  input  logic         det_valid,
  output logic         det_ready,
  input  logic         det_desc,
  input  logic [127:0] det_data,

  // llr bus
  output logic         llr_valid,
  output logic [255:0] llr_data,
  output logic         llr_sog,
  output logic         llr_rec,
  output logic [3:0]   llr_rec_tag,
  input  logic         llr_credit,

  // decoder feedback
  input  logic         hd_valid,
  output logic         hd_ready,
  input  logic [31:0]  hd_data,
  input  logic         hd_last,
  input  logic [3:0]   hd_tag,

  // axi4-lite
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [11:0]  axi_awaddr,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  output logic [1:0]   axi_bresp,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  input  logic [11:0]  axi_araddr,
  output logic         axi_rvalid,
  input  logic         axi_rready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                       core_rst;
  logic                       core_rst_early;
  logic                       cfg_rst;
  logic                       cfg_rst_early;

  logic                       credit_pulse;
  logic                       credit_load;
  logic [9:0]                 credit_load_value;
  logic                       credit_stop;
  logic [9:0]                 credit_count;
  logic                       link_stopped;
  logic [15:0]                frame_err_count;

  logic                       s0_data_valid;
  logic                       s0_orphan;
  logic                       s0_first;
  logic                       s0_last;
  logic                       s0_slot;
  logic [3:0]                 s0_lane_slot;
  logic [127:0]               s0_y;
  logic [3:0]                 s0_rec_mask;
  logic                       s0_grp_car;
  logic [3:0]                 s0_grp_layer;
  logic [1:0]                 s0_grp_mod;
  logic                       s0_grp_slot_start;
  logic                       s0_grp_rec;
  logic                       s0_grp_end;
  logic                       s0_desc_valid;
  logic                       s0_desc_slot;
  logic [127:0]               s0_desc;

  logic [4:0]                 tbl_ctx;
  logic [11:0]                tbl_factor;
  logic [6:0]                 tbl_limit;

  logic [1:0][12:0]           slot_t;
  logic [1:0][1:0]            slot_mod;
  logic [1:0][SCALE_W-1:0]    slot_sm;
  logic [1:0][SCALE_W+12:0]   slot_gs;
  logic [1:0][4:0]            slot_k;
  logic [1:0][6:0]            slot_lim;
  logic [1:0][11:0]           slot_factor;
  logic [1:0][6:0]            slot_limit_hdr;

  logic [3:0][63:0]           s6_llr;

  logic                       ctl_update_en;
  logic                       ctl_record_en;
  logic                       ctl_hold;

  logic [7:0]                 buf_state;
  logic [15:0]                buf_tag;
  logic [3:0][13:0]           buf_count;
  logic [3:0][5:0]            buf_hdr_count;
  logic [3:0]                 buf_short;
  logic [3:0]                 buf_parity;
  logic                       start_count;
  logic [1:0]                 start_buf;
  logic                       buf_release;
  logic [1:0]                 buf_release_index;
  logic                       rd_req;
  logic [1:0]                 rd_buf;
  logic [7:0]                 rd_addr;
  logic [127:0]               rd_data;
  logic [15:0]                rec_skip_count;
  logic [15:0]                rec_short_count;
  logic                       slot_parity;

  logic                       upd_rd_req;
  logic [1:0]                 upd_rd_bank;
  logic [5:0]                 upd_rd_addr;
  logic [63:0]                upd_rd_data;
  logic                       upd_clr;
  logic                       upd_clr_pair;
  logic [5:0]                 upd_clr_addr;
  logic                       cnt_rd_req;
  logic [1:0]                 cnt_rd_bank;
  logic [5:0]                 cnt_rd_entry;
  logic                       cnt_rd_ack;
  logic [63:0]                cnt_rd_data;
  logic                       rec_done;
  logic                       rec_pair;
  logic [15:0]                layer_seen;
  logic [15:0]                layer_mixed;
  logic [15:0]                layer_car;
  logic [15:0][11:0]          layer_factor;
  logic [15:0][6:0]           layer_limit;
  logic [1:0]                 rec_buf;
  logic [5:0]                 rec_headers;
  logic                       upd_mem_req;
  logic [1:0]                 upd_mem_buf;
  logic [7:0]                 upd_mem_addr;
  logic                       upd_mem_grant;
  logic                       upd_busy;
  logic                       upd_pair;
  logic [15:0]                fb_unmatched_count;
  logic [15:0]                fb_overrun_count;
  logic                       sweep_busy;

  logic                       upd_we;
  logic [4:0]                 upd_ctx;
  logic [11:0]                upd_factor;
  logic [6:0]                 upd_limit;
  logic [15:0]                updates_count;

  logic                       req_toggle;
  logic                       req_write;
  logic [11:2]                req_addr;
  logic [31:0]                req_wdata;
  logic [3:0]                 req_wstrb;
  logic                       ack_toggle;
  logic [31:0]                ack_rdata;
  logic                       core_in_reset;
  logic                       cfg_in_reset;

  // core reset
  dmap_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_early (core_rst_early),
    .rst       (core_rst)
  );

  // cfg reset
  dmap_reset_sync u_cfg_reset (
    .clk       (cfg_clk),
    .rst_n     (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_early (cfg_rst_early),
    .rst       (cfg_rst)
  );

  // input register and framing
  dmap_input u_input (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .scan_en           (scan_en),
    .det_valid         (det_valid),
    .det_ready         (det_ready),
    .det_desc          (det_desc),
    .det_data          (det_data),
    .credit_pulse      (credit_pulse),
    .credit_load       (credit_load),
    .credit_load_value (credit_load_value),
    .credit_stop       (credit_stop),
    .credit_count      (credit_count),
    .link_stopped      (link_stopped),
    .frame_err_count   (frame_err_count),
    .s0_data_valid     (s0_data_valid),
    .s0_orphan         (s0_orphan),
    .s0_first          (s0_first),
    .s0_last           (s0_last),
    .s0_slot           (s0_slot),
    .s0_lane_slot      (s0_lane_slot),
    .s0_y              (s0_y),
    .s0_rec_mask       (s0_rec_mask),
    .s0_grp_car        (s0_grp_car),
    .s0_grp_layer      (s0_grp_layer),
    .s0_grp_mod        (s0_grp_mod),
    .s0_grp_slot_start (s0_grp_slot_start),
    .s0_grp_rec        (s0_grp_rec),
    .s0_grp_end        (s0_grp_end),
    .s0_desc_valid     (s0_desc_valid),
    .s0_desc_slot      (s0_desc_slot),
    .s0_desc           (s0_desc)
  );

  // credit capture at the east edge
  dmap_credit u_credit (
    .clk          (core_clk),
    .rst          (core_rst),
    .llr_credit   (llr_credit),
    .credit_pulse (credit_pulse)
  );

  // descriptor arithmetic
  dmap_desc #(
    .SCALE_W (SCALE_W)
  ) u_desc (
    .clk            (core_clk),
    .rst            (core_rst),
    .scan_en        (scan_en),
    .s0_desc_valid  (s0_desc_valid),
    .s0_desc_slot   (s0_desc_slot),
    .s0_desc        (s0_desc),
    .tbl_ctx        (tbl_ctx),
    .tbl_factor     (tbl_factor),
    .tbl_limit      (tbl_limit),
    .slot_t         (slot_t),
    .slot_mod       (slot_mod),
    .slot_sm        (slot_sm),
    .slot_gs        (slot_gs),
    .slot_k         (slot_k),
    .slot_lim       (slot_lim),
    .slot_factor    (slot_factor),
    .slot_limit_hdr (slot_limit_hdr)
  );

  // lanes, RE 0 at the south
  dmap_lane #(
    .SCALE_W (SCALE_W)
  ) u_lane_0 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .s0_valid    (s0_data_valid),
    .s0_orphan   (s0_orphan),
    .s0_first    (s0_first),
    .s0_slot     (s0_lane_slot[0]),
    .s0_y_i      (s0_y[15:0]),
    .s0_y_q      (s0_y[31:16]),
    .slot_t      (slot_t),
    .slot_mod    (slot_mod),
    .slot_sm     (slot_sm),
    .slot_gs     (slot_gs),
    .slot_k      (slot_k),
    .slot_lim    (slot_lim),
    .s6_llr      (s6_llr[0]),
    .s6_valid    (),
    .llr_q       (llr_data[63:0]),
    .llr_valid_q ()
  );

  dmap_lane #(
    .SCALE_W (SCALE_W)
  ) u_lane_1 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .s0_valid    (s0_data_valid),
    .s0_orphan   (s0_orphan),
    .s0_first    (s0_first),
    .s0_slot     (s0_lane_slot[1]),
    .s0_y_i      (s0_y[47:32]),
    .s0_y_q      (s0_y[63:48]),
    .slot_t      (slot_t),
    .slot_mod    (slot_mod),
    .slot_sm     (slot_sm),
    .slot_gs     (slot_gs),
    .slot_k      (slot_k),
    .slot_lim    (slot_lim),
    .s6_llr      (s6_llr[1]),
    .s6_valid    (),
    .llr_q       (llr_data[127:64]),
    .llr_valid_q ()
  );

  dmap_lane #(
    .SCALE_W (SCALE_W)
  ) u_lane_2 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .s0_valid    (s0_data_valid),
    .s0_orphan   (s0_orphan),
    .s0_first    (s0_first),
    .s0_slot     (s0_lane_slot[2]),
    .s0_y_i      (s0_y[79:64]),
    .s0_y_q      (s0_y[95:80]),
    .slot_t      (slot_t),
    .slot_mod    (slot_mod),
    .slot_sm     (slot_sm),
    .slot_gs     (slot_gs),
    .slot_k      (slot_k),
    .slot_lim    (slot_lim),
    .s6_llr      (s6_llr[2]),
    .s6_valid    (),
    .llr_q       (llr_data[191:128]),
    .llr_valid_q ()
  );

  dmap_lane #(
    .SCALE_W (SCALE_W)
  ) u_lane_3 (
    .clk         (core_clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .s0_valid    (s0_data_valid),
    .s0_orphan   (s0_orphan),
    .s0_first    (s0_first),
    .s0_slot     (s0_lane_slot[3]),
    .s0_y_i      (s0_y[111:96]),
    .s0_y_q      (s0_y[127:112]),
    .slot_t      (slot_t),
    .slot_mod    (slot_mod),
    .slot_sm     (slot_sm),
    .slot_gs     (slot_gs),
    .slot_k      (slot_k),
    .slot_lim    (slot_lim),
    .s6_llr      (s6_llr[3]),
    .s6_valid    (),
    .llr_q       (llr_data[255:192]),
    .llr_valid_q ()
  );

  // record writer and llr sideband
  dmap_record u_record (
    .clk               (core_clk),
    .rst               (core_rst),
    .rst_early         (core_rst_early),
    .scan_en           (scan_en),
    .s0_desc_valid     (s0_desc_valid),
    .s0_desc_slot      (s0_desc_slot),
    .s0_desc_last_beat (s0_desc[90:86]),
    .s0_data_valid     (s0_data_valid),
    .s0_orphan         (s0_orphan),
    .s0_first          (s0_first),
    .s0_last           (s0_last),
    .s0_rec_mask       (s0_rec_mask),
    .s0_grp_car        (s0_grp_car),
    .s0_grp_layer      (s0_grp_layer),
    .s0_grp_mod        (s0_grp_mod),
    .s0_grp_slot_start (s0_grp_slot_start),
    .s0_grp_rec        (s0_grp_rec),
    .s0_grp_end        (s0_grp_end),
    .s0_slot           (s0_slot),
    .slot_factor       (slot_factor),
    .slot_limit_hdr    (slot_limit_hdr),
    .s6_llr            (s6_llr),
    .ctl_record_en     (ctl_record_en),
    .llr_valid_q       (llr_valid),
    .llr_sog_q         (llr_sog),
    .llr_rec_q         (llr_rec),
    .llr_rec_tag_q     (llr_rec_tag),
    .buf_state         (buf_state),
    .buf_tag           (buf_tag),
    .buf_count         (buf_count),
    .buf_hdr_count     (buf_hdr_count),
    .buf_short         (buf_short),
    .buf_parity        (buf_parity),
    .start_count       (start_count),
    .start_buf         (start_buf),
    .buf_release       (buf_release),
    .buf_release_index (buf_release_index),
    .rd_req            (rd_req),
    .rd_buf            (rd_buf),
    .rd_addr           (rd_addr),
    .rd_data           (rd_data),
    .rec_skip_count    (rec_skip_count),
    .rec_short_count   (rec_short_count),
    .slot_parity       (slot_parity)
  );

  // feedback and counter banks
  dmap_stats u_stats (
    .clk                (core_clk),
    .rst                (core_rst),
    .rst_early          (core_rst_early),
    .scan_en            (scan_en),
    .hd_valid           (hd_valid),
    .hd_ready           (hd_ready),
    .hd_data            (hd_data),
    .hd_last            (hd_last),
    .hd_tag             (hd_tag),
    .buf_state          (buf_state),
    .buf_tag            (buf_tag),
    .buf_count          (buf_count),
    .buf_hdr_count      (buf_hdr_count),
    .buf_short          (buf_short),
    .buf_parity         (buf_parity),
    .start_count        (start_count),
    .start_buf          (start_buf),
    .rd_req             (rd_req),
    .rd_buf             (rd_buf),
    .rd_addr            (rd_addr),
    .rd_data            (rd_data),
    .upd_mem_req        (upd_mem_req),
    .upd_mem_buf        (upd_mem_buf),
    .upd_mem_addr       (upd_mem_addr),
    .upd_mem_grant      (upd_mem_grant),
    .upd_rd_req         (upd_rd_req),
    .upd_rd_bank        (upd_rd_bank),
    .upd_rd_addr        (upd_rd_addr),
    .upd_rd_data        (upd_rd_data),
    .upd_clr            (upd_clr),
    .upd_clr_pair       (upd_clr_pair),
    .upd_clr_addr       (upd_clr_addr),
    .cnt_rd_req         (cnt_rd_req),
    .cnt_rd_bank        (cnt_rd_bank),
    .cnt_rd_entry       (cnt_rd_entry),
    .cnt_rd_ack         (cnt_rd_ack),
    .cnt_rd_data        (cnt_rd_data),
    .rec_done           (rec_done),
    .rec_pair           (rec_pair),
    .rec_buf            (rec_buf),
    .rec_headers        (rec_headers),
    .layer_seen         (layer_seen),
    .layer_mixed        (layer_mixed),
    .layer_car          (layer_car),
    .layer_factor       (layer_factor),
    .layer_limit        (layer_limit),
    .upd_busy           (upd_busy),
    .upd_pair           (upd_pair),
    .fb_unmatched_count (fb_unmatched_count),
    .fb_overrun_count   (fb_overrun_count),
    .sweep_busy         (sweep_busy)
  );

  // factor and clip limit update
  dmap_update u_update (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .ctl_update_en (ctl_update_en),
    .ctl_hold      (ctl_hold),
    .rec_done      (rec_done),
    .rec_pair      (rec_pair),
    .rec_buf       (rec_buf),
    .rec_headers   (rec_headers),
    .layer_seen    (layer_seen),
    .layer_mixed   (layer_mixed),
    .layer_car     (layer_car),
    .layer_factor  (layer_factor),
    .layer_limit   (layer_limit),
    .buf_release   (buf_release),
    .buf_release_index (buf_release_index),
    .upd_mem_req   (upd_mem_req),
    .upd_mem_buf   (upd_mem_buf),
    .upd_mem_addr  (upd_mem_addr),
    .upd_mem_grant (upd_mem_grant),
    .mem_data      (rd_data),
    .upd_rd_req    (upd_rd_req),
    .upd_rd_bank   (upd_rd_bank),
    .upd_rd_addr   (upd_rd_addr),
    .upd_rd_data   (upd_rd_data),
    .upd_clr       (upd_clr),
    .upd_clr_pair  (upd_clr_pair),
    .upd_clr_addr  (upd_clr_addr),
    .upd_we        (upd_we),
    .upd_ctx       (upd_ctx),
    .upd_factor    (upd_factor),
    .upd_limit     (upd_limit),
    .updates_count (updates_count),
    .upd_busy      (upd_busy),
    .upd_pair      (upd_pair)
  );

  // context tables and core side of the registers
  dmap_tables u_tables (
    .clk                (core_clk),
    .rst                (core_rst),
    .scan_en            (scan_en),
    .tbl_ctx            (tbl_ctx),
    .tbl_factor         (tbl_factor),
    .tbl_limit          (tbl_limit),
    .upd_we             (upd_we),
    .upd_ctx            (upd_ctx),
    .upd_factor         (upd_factor),
    .upd_limit          (upd_limit),
    .ctl_update_en      (ctl_update_en),
    .ctl_record_en      (ctl_record_en),
    .ctl_hold           (ctl_hold),
    .credit_load        (credit_load),
    .credit_load_value  (credit_load_value),
    .credit_stop        (credit_stop),
    .credit_count       (credit_count),
    .link_stopped       (link_stopped),
    .frame_err_count    (frame_err_count),
    .rec_skip_count     (rec_skip_count),
    .rec_short_count    (rec_short_count),
    .fb_unmatched_count (fb_unmatched_count),
    .fb_overrun_count   (fb_overrun_count),
    .updates_count      (updates_count),
    .buf_state          (buf_state),
    .buf_tag            (buf_tag),
    .upd_busy           (upd_busy),
    .sweep_busy         (sweep_busy),
    .slot_parity        (slot_parity),
    .cnt_rd_req         (cnt_rd_req),
    .cnt_rd_bank        (cnt_rd_bank),
    .cnt_rd_entry       (cnt_rd_entry),
    .cnt_rd_ack         (cnt_rd_ack),
    .cnt_rd_data        (cnt_rd_data),
    .req_toggle         (req_toggle),
    .req_write          (req_write),
    .req_addr           (req_addr),
    .req_wdata          (req_wdata),
    .req_wstrb          (req_wstrb),
    .ack_toggle         (ack_toggle),
    .ack_rdata          (ack_rdata),
    .core_in_reset      (core_in_reset),
    .cfg_in_reset       (cfg_in_reset)
  );

  // axi4-lite slave, cfg_clk
  dmap_regs #(
    .SCALE_W (SCALE_W)
  ) u_regs (
    .cfg_clk       (cfg_clk),
    .cfg_rst       (cfg_rst),
    .cfg_rst_early (cfg_rst_early),
    .axi_awvalid   (axi_awvalid),
    .axi_awready   (axi_awready),
    .axi_awaddr    (axi_awaddr[11:2]),
    .axi_wvalid    (axi_wvalid),
    .axi_wready    (axi_wready),
    .axi_wdata     (axi_wdata),
    .axi_wstrb     (axi_wstrb),
    .axi_bvalid    (axi_bvalid),
    .axi_bready    (axi_bready),
    .axi_bresp     (axi_bresp),
    .axi_arvalid   (axi_arvalid),
    .axi_arready   (axi_arready),
    .axi_araddr    (axi_araddr[11:2]),
    .axi_rvalid    (axi_rvalid),
    .axi_rready    (axi_rready),
    .axi_rdata     (axi_rdata),
    .axi_rresp     (axi_rresp),
    .req_toggle    (req_toggle),
    .req_write     (req_write),
    .req_addr      (req_addr),
    .req_wdata     (req_wdata),
    .req_wstrb     (req_wstrb),
    .ack_toggle    (ack_toggle),
    .ack_rdata     (ack_rdata),
    .core_in_reset (core_in_reset),
    .cfg_in_reset  (cfg_in_reset)
  );

  // scan chains are stitched in the layout
  assign scan_out = '0;

endmodule
