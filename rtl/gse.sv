// Top level of the gather-scatter engine.
module gse
  import gse_pkg::*;
#(
  parameter int LANES = 2
) (
  // CLOCK AND RESET
  input  logic         core_clk,
  input  logic         core_rst_n,

  // HOST LINK
  input  logic         host_desc_valid,
  output logic         host_desc_ready,
  input  logic [127:0] host_desc_data,
  input  logic         host_wr_valid,
  output logic         host_wr_ready,
  input  logic [511:0] host_wr_data,
  output logic         host_rd_valid,
  input  logic         host_rd_ready,
  output logic [511:0] host_rd_data,
  output logic         host_rd_last,
  output logic         host_rd_error,
  output logic         host_cpl_valid,
  input  logic         host_cpl_ready,
  output logic [15:0]  host_cpl_data,

  // MEMORY CONTROLLER
  output logic         mc_req_valid,
  input  logic         mc_req_grant,
  output logic         mc_req_write,
  output logic [1:0]   mc_req_rank,
  output logic         mc_req_subch,
  output logic [4:0]   mc_req_bank,
  output logic [15:0]  mc_req_row,
  output logic [6:0]   mc_req_col,
  output logic [7:0]   mc_req_tag,
  input  logic [3:0]   mc_rank_avail,
  input  logic         mc_rd_valid,
  output logic         mc_rd_ready,
  input  logic [7:0]   mc_rd_tag,
  input  logic [575:0] mc_rd_data,
  output logic         mc_wr_valid,
  input  logic         mc_wr_ready,
  output logic [575:0] mc_wr_data,

  // APB
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // TEST
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  // SCAN
  // The chains are stitched after synthesis, so scan_in and scan_en have no load in RTL.
  assign scan_out = '0;

  // RESETS
  logic rst_n;
  logic rst_next_n;
  logic port_rst_n;
  logic apb_side_rst_n;
  logic apb_side_port_rst_n;
  logic apb_core_rst_n;

  gse_reset_sync #(.STAGES(3)) u_core_reset (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (scan_mode),
    .rst_n      (rst_n),
    .rst_next_n (rst_next_n),
    .port_rst_n (port_rst_n)
  );

  gse_reset_sync #(.STAGES(2)) u_apb_reset (
    .clk        (apb_clk),
    .rst_in_n   (apb_rst_n),
    .test_mode  (scan_mode),
    .rst_n      (apb_side_rst_n),
    .rst_next_n (),
    .port_rst_n (apb_side_port_rst_n)
  );

  // The core side of the APB handshake needs the APB reset in core_clk, and drives no port.
  gse_reset_sync #(.STAGES(3)) u_apb_core_reset (
    .clk        (core_clk),
    .rst_in_n   (apb_rst_n),
    .test_mode  (scan_mode),
    .rst_n      (apb_core_rst_n),
    .rst_next_n (),
    .port_rst_n ()
  );

  // HOST_IF AND DESC_QUEUE
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [15:0]  cpl_data;
  logic         gather_done;
  logic         gather_error;
  logic         cpl_taken;
  logic         exec_valid;
  logic         exec_ready;
  desc_t        exec_desc;
  logic         scatter_done;
  logic         scatter_error;
  logic         halt;
  logic         queue_busy;
  logic [3:0]   queued;

  // ADDR_GEN
  logic                   ixs_valid;
  logic                   ixs_ready;
  logic [36:0]            ixs_list;
  logic [16:0]            ixs_count;
  logic                   ix_valid;
  logic                   ix_ready;
  logic [LANES-1:0]       ix_lane_valid;
  logic [LANES-1:0][31:0] ix_index;
  logic [LANES-1:0]       ix_flag;
  logic                   g_valid;
  logic                   g_ready;
  logic [LANES-1:0]       g_lane_valid;
  logic [LANES-1:0][33:0] g_waddr;
  logic [LANES-1:0][5:0]  g_slot;
  logic [LANES-1:0][2:0]  g_word;
  logic                   g_burst;
  logic [3:0]             g_count;
  logic                   hold_valid;
  logic                   hold_down;
  logic [30:0]            hold_line;
  logic                   li_valid;
  logic                   li_ready;
  logic [3:0]             li_count;
  logic                   li_error;
  logic                   li_last;
  logic                   line_free;
  logic                   wd_valid;
  logic                   wd_ready;
  logic [511:0]           wd_data;
  logic                   s_valid;
  logic                   s_ready;
  logic [LANES-1:0]       s_lane_valid;
  logic [LANES-1:0][33:0] s_waddr;
  logic [7:0][63:0]       s_data;
  logic                   s_burst;
  logic [3:0]             s_count;
  logic                   s_last;
  logic                   s_error;

  // AUXILIARY REQUESTS
  // Source 0 is write_path, 1 is wcb and 2 is index_fetch.
  logic [2:0]             aux_valid;
  logic [2:0][30:0]       aux_line;
  logic [2:0][7:0]        aux_tag;
  logic [2:0]             aux_grant;

  // COALESCER AND READ_PATH
  logic                   rq_granted;
  logic                   rq_write;
  logic [7:0]             rq_tag;
  logic                   md_ren;
  logic [6:0]             md_raddr;
  logic [127:0]           md_rdata;
  logic                   tag_free;
  logic [6:0]             tag_free_id;
  logic                   coalescer_busy;
  logic                   ird_valid;
  logic [4:0]             ird_slot;
  logic [511:0]           ird_data;
  logic [7:0]             ird_err;
  logic                   rmw_valid;
  logic [5:0]             rmw_line;
  logic [511:0]           rmw_data;
  logic [7:0]             rmw_err;
  logic [3:0]             ecc_corrected;
  logic [3:0]             ecc_uncorrectable;
  logic                   rd_dropped;

  // ASSEMBLY BANKS
  logic [3:0]             bank_wen;
  logic [3:0][6:0]        bank_waddr;
  logic [3:0][63:0]       bank_wdata;
  logic [7:0]             arrive_valid;
  logic [7:0][6:0]        arrive_addr;
  logic [7:0]             arrive_error;

  // WCB AND WRITE_PATH
  logic                   wl_valid;
  logic                   wl_end;
  logic                   wl_error;
  logic [30:0]            wl_line;
  logic [5:0]             wl_slot;
  logic                   wl_release;
  logic [511:0]           wl_data;
  logic [7:0]             wl_poison;
  logic                   wl_credit;
  logic                   slot_free;
  logic [5:0]             slot_free_id;
  logic [30:0]            victim_line;
  logic                   victim_pending;

  // GATHER LINES
  logic                   ln_valid;
  logic                   ln_ready;
  logic [511:0]           ln_data;
  logic                   ln_last;
  logic                   ln_error;

  // UNITS
  host_if u_host_if (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .rst_next_n      (rst_next_n),
    .port_rst_n      (port_rst_n),
    .test_mode       (scan_mode),
    .host_desc_valid (host_desc_valid),
    .host_desc_ready (host_desc_ready),
    .host_desc_data  (host_desc_data),
    .host_wr_valid   (host_wr_valid),
    .host_wr_ready   (host_wr_ready),
    .host_wr_data    (host_wr_data),
    .host_rd_valid   (host_rd_valid),
    .host_rd_ready   (host_rd_ready),
    .host_rd_data    (host_rd_data),
    .host_rd_last    (host_rd_last),
    .host_rd_error   (host_rd_error),
    .host_cpl_valid  (host_cpl_valid),
    .host_cpl_ready  (host_cpl_ready),
    .host_cpl_data   (host_cpl_data),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_data        (cpl_data),
    .gather_done     (gather_done),
    .gather_error    (gather_error),
    .cpl_taken       (cpl_taken),
    .wd_valid        (wd_valid),
    .wd_ready        (wd_ready),
    .wd_data         (wd_data),
    .ln_valid        (ln_valid),
    .ln_ready        (ln_ready),
    .ln_data         (ln_data),
    .ln_last         (ln_last),
    .ln_error        (ln_error)
  );

  desc_queue u_desc_queue (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .test_mode     (scan_mode),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .exec_valid    (exec_valid),
    .exec_ready    (exec_ready),
    .exec_desc     (exec_desc),
    .gather_done   (gather_done),
    .gather_error  (gather_error),
    .scatter_done  (scatter_done),
    .scatter_error (scatter_error),
    .cpl_valid     (cpl_valid),
    .cpl_ready     (cpl_ready),
    .cpl_data      (cpl_data),
    .halt          (halt),
    .busy          (queue_busy),
    .queued        (queued)
  );

  addr_gen #(.LANES(LANES)) u_addr_gen (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .test_mode     (scan_mode),
    .exec_valid    (exec_valid),
    .exec_ready    (exec_ready),
    .exec_desc     (exec_desc),
    .ixs_valid     (ixs_valid),
    .ixs_ready     (ixs_ready),
    .ixs_list      (ixs_list),
    .ixs_count     (ixs_count),
    .ix_valid      (ix_valid),
    .ix_ready      (ix_ready),
    .ix_lane_valid (ix_lane_valid),
    .ix_index      (ix_index),
    .ix_flag       (ix_flag),
    .g_valid       (g_valid),
    .g_ready       (g_ready),
    .g_lane_valid  (g_lane_valid),
    .g_waddr       (g_waddr),
    .g_slot        (g_slot),
    .g_word        (g_word),
    .g_burst       (g_burst),
    .g_count       (g_count),
    .hold_valid    (hold_valid),
    .hold_down     (hold_down),
    .hold_line     (hold_line),
    .li_valid      (li_valid),
    .li_ready      (li_ready),
    .li_count      (li_count),
    .li_error      (li_error),
    .li_last       (li_last),
    .line_free     (line_free),
    .wd_valid      (wd_valid),
    .wd_ready      (wd_ready),
    .wd_data       (wd_data),
    .s_valid       (s_valid),
    .s_ready       (s_ready),
    .s_lane_valid  (s_lane_valid),
    .s_waddr       (s_waddr),
    .s_data        (s_data),
    .s_burst       (s_burst),
    .s_count       (s_count),
    .s_last        (s_last),
    .s_error       (s_error)
  );

  index_fetch #(.LANES(LANES)) u_index_fetch (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .test_mode     (scan_mode),
    .ixs_valid     (ixs_valid),
    .ixs_ready     (ixs_ready),
    .ixs_list      (ixs_list),
    .ixs_count     (ixs_count),
    .ix_valid      (ix_valid),
    .ix_ready      (ix_ready),
    .ix_lane_valid (ix_lane_valid),
    .ix_index      (ix_index),
    .ix_flag       (ix_flag),
    .aux_valid     (aux_valid[2]),
    .aux_line      (aux_line[2]),
    .aux_tag       (aux_tag[2]),
    .aux_grant     (aux_grant[2]),
    .ird_valid     (ird_valid),
    .ird_slot      (ird_slot),
    .ird_data      (ird_data),
    .ird_err       (ird_err)
  );

  coalescer #(.LANES(LANES)) u_coalescer (
    .clk           (core_clk),
    .rst_n         (rst_n),
    .rst_next_n    (rst_next_n),
    .port_rst_n    (port_rst_n),
    .test_mode     (scan_mode),
    .g_valid       (g_valid),
    .g_ready       (g_ready),
    .g_lane_valid  (g_lane_valid),
    .g_waddr       (g_waddr),
    .g_slot        (g_slot),
    .g_word        (g_word),
    .g_burst       (g_burst),
    .g_count       (g_count),
    .hold_valid    (hold_valid),
    .hold_down     (hold_down),
    .hold_line     (hold_line),
    .aux_valid     (aux_valid),
    .aux_line      (aux_line),
    .aux_tag       (aux_tag),
    .aux_grant     (aux_grant),
    .rq_granted    (rq_granted),
    .rq_write      (rq_write),
    .rq_tag        (rq_tag),
    .md_ren        (md_ren),
    .md_raddr      (md_raddr),
    .md_rdata      (md_rdata),
    .tag_free      (tag_free),
    .tag_free_id   (tag_free_id),
    .mc_rank_avail (mc_rank_avail),
    .mc_req_valid  (mc_req_valid),
    .mc_req_grant  (mc_req_grant),
    .mc_req_write  (mc_req_write),
    .mc_req_rank   (mc_req_rank),
    .mc_req_subch  (mc_req_subch),
    .mc_req_bank   (mc_req_bank),
    .mc_req_row    (mc_req_row),
    .mc_req_col    (mc_req_col),
    .mc_req_tag    (mc_req_tag),
    .busy          (coalescer_busy)
  );

  read_path u_read_path (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .rst_next_n        (rst_next_n),
    .port_rst_n        (port_rst_n),
    .test_mode         (scan_mode),
    .mc_rd_valid       (mc_rd_valid),
    .mc_rd_ready       (mc_rd_ready),
    .mc_rd_tag         (mc_rd_tag),
    .mc_rd_data        (mc_rd_data),
    .rq_granted        (rq_granted),
    .rq_write          (rq_write),
    .rq_tag            (rq_tag),
    .md_ren            (md_ren),
    .md_raddr          (md_raddr),
    .md_rdata          (md_rdata),
    .tag_free          (tag_free),
    .tag_free_id       (tag_free_id),
    .ird_valid         (ird_valid),
    .ird_slot          (ird_slot),
    .ird_data          (ird_data),
    .ird_err           (ird_err),
    .rmw_valid         (rmw_valid),
    .rmw_line          (rmw_line),
    .rmw_data          (rmw_data),
    .rmw_err           (rmw_err),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .rd_dropped        (rd_dropped),
    .bank_wen          (bank_wen),
    .bank_waddr        (bank_waddr),
    .bank_wdata        (bank_wdata),
    .arrive_valid      (arrive_valid),
    .arrive_addr       (arrive_addr),
    .arrive_error      (arrive_error)
  );

  assembly u_assembly (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .rst_next_n   (rst_next_n),
    .test_mode    (scan_mode),
    .bank_wen     (bank_wen),
    .bank_waddr   (bank_waddr),
    .bank_wdata   (bank_wdata),
    .arrive_valid (arrive_valid),
    .arrive_addr  (arrive_addr),
    .arrive_error (arrive_error),
    .li_valid     (li_valid),
    .li_ready     (li_ready),
    .li_count     (li_count),
    .li_error     (li_error),
    .li_last      (li_last),
    .line_free    (line_free),
    .ln_valid     (ln_valid),
    .ln_ready     (ln_ready),
    .ln_data      (ln_data),
    .ln_last      (ln_last),
    .ln_error     (ln_error)
  );

  wcb #(.LANES(LANES)) u_wcb (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rst_next_n     (rst_next_n),
    .test_mode      (scan_mode),
    .s_valid        (s_valid),
    .s_ready        (s_ready),
    .s_lane_valid   (s_lane_valid),
    .s_waddr        (s_waddr),
    .s_data         (s_data),
    .s_burst        (s_burst),
    .s_count        (s_count),
    .s_last         (s_last),
    .s_error        (s_error),
    .aux_valid      (aux_valid[1]),
    .aux_line       (aux_line[1]),
    .aux_tag        (aux_tag[1]),
    .aux_grant      (aux_grant[1]),
    .rmw_valid      (rmw_valid),
    .rmw_line       (rmw_line),
    .rmw_data       (rmw_data),
    .rmw_err        (rmw_err),
    .wl_valid       (wl_valid),
    .wl_end         (wl_end),
    .wl_error       (wl_error),
    .wl_line        (wl_line),
    .wl_slot        (wl_slot),
    .wl_release     (wl_release),
    .wl_data        (wl_data),
    .wl_poison      (wl_poison),
    .wl_credit      (wl_credit),
    .slot_free      (slot_free),
    .slot_free_id   (slot_free_id),
    .victim_line    (victim_line),
    .victim_pending (victim_pending)
  );

  write_path u_write_path (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .rst_next_n     (rst_next_n),
    .port_rst_n     (port_rst_n),
    .test_mode      (scan_mode),
    .wl_valid       (wl_valid),
    .wl_end         (wl_end),
    .wl_error       (wl_error),
    .wl_line        (wl_line),
    .wl_slot        (wl_slot),
    .wl_release     (wl_release),
    .wl_data        (wl_data),
    .wl_poison      (wl_poison),
    .wl_credit      (wl_credit),
    .slot_free      (slot_free),
    .slot_free_id   (slot_free_id),
    .victim_line    (victim_line),
    .victim_pending (victim_pending),
    .aux_valid      (aux_valid[0]),
    .aux_line       (aux_line[0]),
    .aux_tag        (aux_tag[0]),
    .aux_grant      (aux_grant[0]),
    .mc_wr_valid    (mc_wr_valid),
    .mc_wr_ready    (mc_wr_ready),
    .mc_wr_data     (mc_wr_data),
    .scatter_done   (scatter_done),
    .scatter_error  (scatter_error)
  );

  apb_regs #(.LANES(LANES)) u_apb_regs (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .rst_next_n        (rst_next_n),
    .apb_core_rst_n    (apb_core_rst_n),
    .test_mode         (scan_mode),
    .apb_clk           (apb_clk),
    .apb_rst_n         (apb_side_rst_n),
    .apb_port_rst_n    (apb_side_port_rst_n),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .busy              (queue_busy | coalescer_busy),
    .queued            (queued),
    .ecc_corrected     (ecc_corrected),
    .ecc_uncorrectable (ecc_uncorrectable),
    .rd_dropped        (rd_dropped),
    .cpl_taken         (cpl_taken),
    .halt              (halt)
  );

endmodule
