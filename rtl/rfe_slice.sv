module rfe_slice #(
  parameter int CTX_CACHE_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [255:0] ing_tdata,
  input  logic [31:0]  ing_tkeep,
  input  logic         ing_tlast,
  input  logic [53:0]  ing_tuser,

  output logic         lkq_valid,
  input  logic         lkq_ready,
  output logic         lkq_op,
  output logic [31:0]  lkq_stag,
  output logic [63:0]  lkq_to,
  output logic [13:0]  lkq_len,
  output logic [15:0]  lkq_pd,

  input  logic         lkr_valid,
  input  logic [2:0]   lkr_status,
  input  logic [63:0]  lkr_addr,
  input  logic         lkr_zero,

  output logic         plc_valid,
  input  logic         plc_ready,
  output logic         plc_first,
  output logic         plc_last,
  output logic [1:0]   plc_kind,
  output logic [63:0]  plc_addr,
  output logic [13:0]  plc_len,
  output logic [255:0] plc_data,
  output logic [5:0]   plc_bytes,
  output logic [4:0]   plc_lookups,

  output logic         evt_valid,
  input  logic         evt_ready,
  output logic [127:0] evt_data,

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_conn,
  input  logic [1:0]   cfg_field,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata,

  output logic [7:0]   sts
);

  // the flow stitches the chains
  assign scan_out = '0;

  // rst_n arrives late in the cycle from the top, so it enters one flop here and
  // every unit takes the registered copy through its own buffer tree
  logic         reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ingress to context cache
  logic         init_done;
  logic         ig_valid;
  logic         ig_ready;
  logic         ig_cfg;
  logic         ig_first;
  logic         ig_last;
  logic [7:0]   ig_conn;
  logic [8:0]   ig_seq;
  logic [5:0]   ig_count;
  logic [255:0] ig_data;

  // context cache to crc and tracker
  logic         cc_valid;
  logic         cc_ready;
  logic         cc_first;
  logic         cc_last;
  logic [7:0]   cc_conn;
  logic [3:0]   cc_entry;
  logic [8:0]   cc_seq;
  logic [5:0]   cc_count;
  logic [255:0] cc_data;
  logic         cc_chain;
  logic         cc_enable;
  logic         cc_markers;
  logic         cc_crc;
  logic [8:0]   cc_phase;
  logic         cc_perr;
  logic [1:0]   cc_fstate;
  logic [13:0]  cc_remain;
  logic [13:0]  cc_pos;
  logic [31:0]  cc_crc_state;

  // tracker write back
  logic         tw_valid;
  logic         tw_update;
  logic [3:0]   tw_entry;
  logic [1:0]   tw_fstate;
  logic [13:0]  tw_remain;
  logic [13:0]  tw_pos;
  logic [31:0]  tw_crc_state;

  // tracked passes to marker removal
  logic         tp_valid;
  logic         tp_ready;
  logic [255:0] tp_data;
  logic [5:0]   tp_count;
  logic [4:0]   tp_mlo;
  logic [2:0]   tp_mcnt;
  logic         tp_mhead;
  logic         tp_msplit;
  logic         tp_mtail;
  logic         tp_first;
  logic         tp_last;
  logic         tp_repeat;
  logic [7:0]   tp_conn;
  logic [3:0]   tp_entry;
  logic         tp_cont;
  logic         tp_open;
  logic         tp_start_valid;
  logic [4:0]   tp_start_lane;
  logic         tp_end_valid;
  logic [4:0]   tp_end_lane;
  logic         tp_drop;
  logic         tp_abort;
  logic         tp_mk_check;
  logic [13:0]  tp_mk_expect;

  // framed stream
  logic         fr_valid;
  logic         fr_ready;
  logic [255:0] fr_data;
  logic [5:0]   fr_count;
  logic         fr_repeat;
  logic         fr_first;
  logic         fr_last;
  logic [7:0]   fr_conn;
  logic [3:0]   fr_entry;
  logic         fr_cont;
  logic         fr_open;
  logic         fr_start_valid;
  logic [4:0]   fr_start_lane;
  logic         fr_end_valid;
  logic [4:0]   fr_end_lane;
  logic         fr_drop;
  logic         fr_abort;

  // crc verdicts
  logic         cv_valid;
  logic         cv_ok;

  // last-marker register
  /* verilator lint_off UNUSEDSIGNAL */
  logic         marker_mismatch_pulse;
  /* verilator lint_on UNUSEDSIGNAL */
  logic         lm_clear;
  logic [15:0]  lm_pointer;
  logic         lm_disagree;

  // context ports of the back end
  logic [3:0]   ctx_prs_entry;
  logic [31:0]  ctx_prs_msn;
  logic         ctx_prs_msn_known;
  logic [15:0]  ctx_prs_pd;
  logic         ctx_prs_perr;
  logic         ctx_prs_we;
  logic [3:0]   ctx_prs_wentry;
  logic [31:0]  ctx_prs_wmsn;
  logic         ctx_prs_wmsn_known;
  logic         ctx_err_valid;
  logic [3:0]   ctx_err_entry;
  logic         ctx_rel_valid;
  logic [3:0]   ctx_rel_entry;

  // staging
  logic         stg_wr_en;
  logic [8:0]   stg_wr_row;
  logic [255:0] stg_wr_data;
  logic [9:0]   wr_count;
  logic [9:0]   free_row;
  logic         stg_rd_en;
  logic [8:0]   stg_rd_row;
  logic         stg_rd_ready;
  logic         stg_rd_valid;
  logic [255:0] stg_rd_data;

  // align to parse and placement
  logic         seg_start_valid;
  logic [3:0]   seg_start_entry;
  logic         end0_valid;
  logic [14:0]  end0_pos;
  logic         end1_valid;
  logic [14:0]  end1_pos;
  logic         end1_open;
  logic         end1_abort;
  logic         end1_drop;
  logic         end_room;
  logic         hdr_valid;
  logic         hdr_ready;
  logic         hdr_seg;
  logic         hdr_first;
  logic [7:0]   hdr_conn;
  logic [3:0]   hdr_entry;
  logic [159:0] hdr_bytes;
  logic [14:0]  hdr_pos;
  logic         hdr_cont;
  logic         hdr_partial;
  logic         hdr_open;
  logic         hdr_abort;
  logic         hdr_drop;

  // parse to placement
  logic         lk_pop;
  logic         dsc_valid;
  logic         dsc_room;
  logic         dsc_seg;
  logic [7:0]   dsc_conn;
  logic [3:0]   dsc_entry;
  logic         dsc_perr;
  logic [14:0]  dsc_pos;
  logic         dsc_cont;
  logic         dsc_tagged;
  logic [3:0]   dsc_opcode;
  logic         dsc_last;
  logic         dsc_hdr_err;
  logic         dsc_msn_err;
  logic         dsc_lk;
  logic         dsc_inv;
  logic [31:0]  dsc_sm;
  logic [31:0]  dsc_tm;
  logic [3:0]   dsc_qn;
  logic [13:0]  dsc_plen;
  logic [31:0]  dsc_istag;
  logic [15:0]  dsc_pd;
  logic         lk_sent;
  logic         inv_req;
  logic [31:0]  inv_stag;
  logic [15:0]  inv_pd;
  logic         inv_sent;
  logic         inv_skip;

  // lookup responses enter a register first
  logic         lkr_valid_q;
  logic [2:0]   lkr_status_q;
  logic [63:0]  lkr_addr_q;
  logic         lkr_zero_q;

  // status strobes
  logic         sts_crc_error;
  logic         sts_drop;
  logic         tracker_drop;
  logic         place_drop;
  logic         sts_miss;
  logic         sts_header;
  logic         sts_msn;
  logic         sts_lookup;
  logic         sts_spill;

  // segments dropped at the tracker, or by placement once their connection failed
  assign sts_drop = tracker_drop || place_drop;

  rfe_ingress u_ingress (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .ing_tvalid (ing_tvalid),
    .ing_tready (ing_tready),
    .ing_tdata  (ing_tdata),
    .ing_tkeep  (ing_tkeep),
    .ing_tlast  (ing_tlast),
    .ing_tuser  (ing_tuser),
    .cfg_valid  (cfg_valid),
    .cfg_ready  (cfg_ready),
    .cfg_write  (cfg_write),
    .cfg_conn   (cfg_conn),
    .cfg_field  (cfg_field),
    .cfg_wdata  (cfg_wdata),
    .init_done  (init_done),
    .ig_valid   (ig_valid),
    .ig_ready   (ig_ready),
    .ig_cfg     (ig_cfg),
    .ig_first   (ig_first),
    .ig_last    (ig_last),
    .ig_conn    (ig_conn),
    .ig_seq     (ig_seq),
    .ig_count   (ig_count),
    .ig_data    (ig_data)
  );

  rfe_ctx_cache #(
    .CTX_CACHE_ENTRIES (CTX_CACHE_ENTRIES)
  ) u_ctx_cache (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .ig_valid           (ig_valid),
    .ig_ready           (ig_ready),
    .ig_cfg             (ig_cfg),
    .ig_first           (ig_first),
    .ig_last            (ig_last),
    .ig_conn            (ig_conn),
    .ig_seq             (ig_seq),
    .ig_count           (ig_count),
    .ig_data            (ig_data),
    .init_done          (init_done),
    .cc_valid           (cc_valid),
    .cc_ready           (cc_ready),
    .cc_first           (cc_first),
    .cc_last            (cc_last),
    .cc_conn            (cc_conn),
    .cc_entry           (cc_entry),
    .cc_seq             (cc_seq),
    .cc_count           (cc_count),
    .cc_data            (cc_data),
    .cc_chain           (cc_chain),
    .cc_enable          (cc_enable),
    .cc_markers         (cc_markers),
    .cc_crc             (cc_crc),
    .cc_phase           (cc_phase),
    .cc_perr            (cc_perr),
    .cc_fstate          (cc_fstate),
    .cc_remain          (cc_remain),
    .cc_pos             (cc_pos),
    .cc_crc_state       (cc_crc_state),
    .tw_valid           (tw_valid),
    .tw_update          (tw_update),
    .tw_entry           (tw_entry),
    .tw_fstate          (tw_fstate),
    .tw_remain          (tw_remain),
    .tw_pos             (tw_pos),
    .tw_crc_state       (tw_crc_state),
    .ctx_prs_entry      (ctx_prs_entry),
    .ctx_prs_msn        (ctx_prs_msn),
    .ctx_prs_msn_known  (ctx_prs_msn_known),
    .ctx_prs_pd         (ctx_prs_pd),
    .ctx_prs_perr       (ctx_prs_perr),
    .ctx_prs_we         (ctx_prs_we),
    .ctx_prs_wentry     (ctx_prs_wentry),
    .ctx_prs_wmsn       (ctx_prs_wmsn),
    .ctx_prs_wmsn_known (ctx_prs_wmsn_known),
    .ctx_err_valid      (ctx_err_valid),
    .ctx_err_entry      (ctx_err_entry),
    .ctx_rel_valid      (ctx_rel_valid),
    .ctx_rel_entry      (ctx_rel_entry),
    .cfg_rvalid         (cfg_rvalid),
    .cfg_rdata          (cfg_rdata),
    .lm_pointer         (lm_pointer),
    .lm_disagree        (lm_disagree),
    .lm_clear           (lm_clear),
    .sts_miss           (sts_miss)
  );

  rfe_crc32c u_crc32c (
    .clk            (clk),
    .rst_n          (reset_n),
    .test_mode      (test_mode),
    .cc_valid       (cc_valid),
    .cc_ready       (cc_ready),
    .cc_first       (cc_first),
    .cc_last        (cc_last),
    .cc_conn        (cc_conn),
    .cc_entry       (cc_entry),
    .cc_seq         (cc_seq),
    .cc_count       (cc_count),
    .cc_data        (cc_data),
    .cc_chain       (cc_chain),
    .cc_enable      (cc_enable),
    .cc_markers     (cc_markers),
    .cc_crc         (cc_crc),
    .cc_phase       (cc_phase),
    .cc_perr        (cc_perr),
    .cc_fstate      (cc_fstate),
    .cc_remain      (cc_remain),
    .cc_pos         (cc_pos),
    .cc_crc_state   (cc_crc_state),
    .tp_valid       (tp_valid),
    .tp_ready       (tp_ready),
    .tp_data        (tp_data),
    .tp_count       (tp_count),
    .tp_mlo         (tp_mlo),
    .tp_mcnt        (tp_mcnt),
    .tp_mhead       (tp_mhead),
    .tp_msplit      (tp_msplit),
    .tp_mtail       (tp_mtail),
    .tp_first       (tp_first),
    .tp_last        (tp_last),
    .tp_repeat      (tp_repeat),
    .tp_conn        (tp_conn),
    .tp_entry       (tp_entry),
    .tp_cont        (tp_cont),
    .tp_open        (tp_open),
    .tp_start_valid (tp_start_valid),
    .tp_start_lane  (tp_start_lane),
    .tp_end_valid   (tp_end_valid),
    .tp_end_lane    (tp_end_lane),
    .tp_drop        (tp_drop),
    .tp_abort       (tp_abort),
    .tp_mk_check    (tp_mk_check),
    .tp_mk_expect   (tp_mk_expect),
    .cv_valid       (cv_valid),
    .cv_ok          (cv_ok),
    .tw_valid       (tw_valid),
    .tw_update      (tw_update),
    .tw_entry       (tw_entry),
    .tw_fstate      (tw_fstate),
    .tw_remain      (tw_remain),
    .tw_pos         (tw_pos),
    .tw_crc_state   (tw_crc_state),
    .sts_drop       (tracker_drop),
    .sts_crc_error  (sts_crc_error)
  );

  rfe_marker_strip u_marker_strip (
    .clk                   (clk),
    .rst_n                 (reset_n),
    .test_mode             (test_mode),
    .tp_valid              (tp_valid),
    .tp_ready              (tp_ready),
    .tp_data               (tp_data),
    .tp_count              (tp_count),
    .tp_mlo                (tp_mlo),
    .tp_mcnt               (tp_mcnt),
    .tp_mhead              (tp_mhead),
    .tp_msplit             (tp_msplit),
    .tp_mtail              (tp_mtail),
    .tp_first              (tp_first),
    .tp_last               (tp_last),
    .tp_repeat             (tp_repeat),
    .tp_conn               (tp_conn),
    .tp_entry              (tp_entry),
    .tp_cont               (tp_cont),
    .tp_open               (tp_open),
    .tp_start_valid        (tp_start_valid),
    .tp_start_lane         (tp_start_lane),
    .tp_end_valid          (tp_end_valid),
    .tp_end_lane           (tp_end_lane),
    .tp_drop               (tp_drop),
    .tp_abort              (tp_abort),
    .tp_mk_check           (tp_mk_check),
    .tp_mk_expect          (tp_mk_expect),
    .fr_valid              (fr_valid),
    .fr_ready              (fr_ready),
    .fr_data               (fr_data),
    .fr_count              (fr_count),
    .fr_repeat             (fr_repeat),
    .fr_first              (fr_first),
    .fr_last               (fr_last),
    .fr_conn               (fr_conn),
    .fr_entry              (fr_entry),
    .fr_cont               (fr_cont),
    .fr_open               (fr_open),
    .fr_start_valid        (fr_start_valid),
    .fr_start_lane         (fr_start_lane),
    .fr_end_valid          (fr_end_valid),
    .fr_end_lane           (fr_end_lane),
    .fr_drop               (fr_drop),
    .fr_abort              (fr_abort),
    .marker_mismatch_pulse (marker_mismatch_pulse),
    .lm_clear              (lm_clear),
    .lm_pointer            (lm_pointer),
    .lm_disagree           (lm_disagree)
  );

  rfe_fpdu_align u_fpdu_align (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .fr_valid        (fr_valid),
    .fr_ready        (fr_ready),
    .fr_data         (fr_data),
    .fr_count        (fr_count),
    .fr_repeat       (fr_repeat),
    .fr_first        (fr_first),
    .fr_last         (fr_last),
    .fr_conn         (fr_conn),
    .fr_entry        (fr_entry),
    .fr_cont         (fr_cont),
    .fr_open         (fr_open),
    .fr_start_valid  (fr_start_valid),
    .fr_start_lane   (fr_start_lane),
    .fr_end_valid    (fr_end_valid),
    .fr_end_lane     (fr_end_lane),
    .fr_drop         (fr_drop),
    .fr_abort        (fr_abort),
    .stg_wr_en       (stg_wr_en),
    .stg_wr_row      (stg_wr_row),
    .stg_wr_data     (stg_wr_data),
    .wr_count        (wr_count),
    .free_row        (free_row),
    .seg_start_valid (seg_start_valid),
    .seg_start_entry (seg_start_entry),
    .end0_valid      (end0_valid),
    .end0_pos        (end0_pos),
    .end1_valid      (end1_valid),
    .end1_pos        (end1_pos),
    .end1_open       (end1_open),
    .end1_abort      (end1_abort),
    .end1_drop       (end1_drop),
    .end_room        (end_room),
    .hdr_valid       (hdr_valid),
    .hdr_ready       (hdr_ready),
    .hdr_seg         (hdr_seg),
    .hdr_first       (hdr_first),
    .hdr_conn        (hdr_conn),
    .hdr_entry       (hdr_entry),
    .hdr_bytes       (hdr_bytes),
    .hdr_pos         (hdr_pos),
    .hdr_cont        (hdr_cont),
    .hdr_partial     (hdr_partial),
    .hdr_open        (hdr_open),
    .hdr_abort       (hdr_abort),
    .hdr_drop        (hdr_drop)
  );

  rfe_ddp_parse u_ddp_parse (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .hdr_valid          (hdr_valid),
    .hdr_ready          (hdr_ready),
    .hdr_seg            (hdr_seg),
    .hdr_first          (hdr_first),
    .hdr_conn           (hdr_conn),
    .hdr_entry          (hdr_entry),
    .hdr_bytes          (hdr_bytes),
    .hdr_pos            (hdr_pos),
    .hdr_cont           (hdr_cont),
    .hdr_partial        (hdr_partial),
    .hdr_open           (hdr_open),
    .hdr_abort          (hdr_abort),
    .hdr_drop           (hdr_drop),
    .ctx_prs_entry      (ctx_prs_entry),
    .ctx_prs_msn        (ctx_prs_msn),
    .ctx_prs_msn_known  (ctx_prs_msn_known),
    .ctx_prs_pd         (ctx_prs_pd),
    .ctx_prs_perr       (ctx_prs_perr),
    .ctx_prs_we         (ctx_prs_we),
    .ctx_prs_wentry     (ctx_prs_wentry),
    .ctx_prs_wmsn       (ctx_prs_wmsn),
    .ctx_prs_wmsn_known (ctx_prs_wmsn_known),
    .lkq_valid          (lkq_valid),
    .lkq_ready          (lkq_ready),
    .lkq_op             (lkq_op),
    .lkq_stag           (lkq_stag),
    .lkq_to             (lkq_to),
    .lkq_len            (lkq_len),
    .lkq_pd             (lkq_pd),
    .lk_pop             (lk_pop),
    .lk_sent            (lk_sent),
    .inv_req            (inv_req),
    .inv_stag           (inv_stag),
    .inv_pd             (inv_pd),
    .inv_sent           (inv_sent),
    .inv_skip           (inv_skip),
    .dsc_valid          (dsc_valid),
    .dsc_room           (dsc_room),
    .dsc_seg            (dsc_seg),
    .dsc_conn           (dsc_conn),
    .dsc_entry          (dsc_entry),
    .dsc_perr           (dsc_perr),
    .dsc_pos            (dsc_pos),
    .dsc_cont           (dsc_cont),
    .dsc_tagged         (dsc_tagged),
    .dsc_opcode         (dsc_opcode),
    .dsc_last           (dsc_last),
    .dsc_hdr_err        (dsc_hdr_err),
    .dsc_msn_err        (dsc_msn_err),
    .dsc_lk             (dsc_lk),
    .dsc_inv            (dsc_inv),
    .dsc_sm             (dsc_sm),
    .dsc_tm             (dsc_tm),
    .dsc_qn             (dsc_qn),
    .dsc_plen           (dsc_plen),
    .dsc_istag          (dsc_istag),
    .dsc_pd             (dsc_pd)
  );

  rfe_staging u_staging (
    .clk       (clk),
    .rst_n     (reset_n),
    .test_mode (test_mode),
    .wr_en     (stg_wr_en),
    .wr_row    (stg_wr_row),
    .wr_data   (stg_wr_data),
    .rd_en     (stg_rd_en),
    .rd_row    (stg_rd_row),
    .rd_ready  (stg_rd_ready),
    .rd_valid  (stg_rd_valid),
    .rd_data   (stg_rd_data)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      lkr_valid_q <= 1'b0;
    end else begin
      lkr_valid_q <= lkr_valid;
    end
  end

  always_ff @(posedge clk) begin
    lkr_status_q <= lkr_status;
    lkr_addr_q <= lkr_addr;
    lkr_zero_q <= lkr_zero;
  end

  rfe_place u_place (
    .clk             (clk),
    .rst_n           (reset_n),
    .test_mode       (test_mode),
    .dsc_valid       (dsc_valid),
    .dsc_room        (dsc_room),
    .dsc_seg         (dsc_seg),
    .dsc_conn        (dsc_conn),
    .dsc_entry       (dsc_entry),
    .dsc_perr        (dsc_perr),
    .dsc_pos         (dsc_pos),
    .dsc_cont        (dsc_cont),
    .dsc_tagged      (dsc_tagged),
    .dsc_opcode      (dsc_opcode),
    .dsc_last        (dsc_last),
    .dsc_hdr_err     (dsc_hdr_err),
    .dsc_msn_err     (dsc_msn_err),
    .dsc_lk          (dsc_lk),
    .dsc_inv         (dsc_inv),
    .dsc_sm          (dsc_sm),
    .dsc_tm          (dsc_tm),
    .dsc_qn          (dsc_qn),
    .dsc_plen        (dsc_plen),
    .dsc_istag       (dsc_istag),
    .dsc_pd          (dsc_pd),
    .end0_valid      (end0_valid),
    .end0_pos        (end0_pos),
    .end1_valid      (end1_valid),
    .end1_pos        (end1_pos),
    .end1_open       (end1_open),
    .end1_abort      (end1_abort),
    .end1_drop       (end1_drop),
    .end_room        (end_room),
    .seg_start_valid (seg_start_valid),
    .seg_start_entry (seg_start_entry),
    .cv_valid        (cv_valid),
    .cv_ok           (cv_ok),
    .lkr_valid       (lkr_valid_q),
    .lkr_status      (lkr_status_q),
    .lkr_addr        (lkr_addr_q),
    .lkr_zero        (lkr_zero_q),
    .lk_pop          (lk_pop),
    .lk_sent         (lk_sent),
    .inv_req         (inv_req),
    .inv_stag        (inv_stag),
    .inv_pd          (inv_pd),
    .inv_sent        (inv_sent),
    .inv_skip        (inv_skip),
    .wr_count        (wr_count),
    .free_row        (free_row),
    .stg_rd_en       (stg_rd_en),
    .stg_rd_row      (stg_rd_row),
    .stg_rd_ready    (stg_rd_ready),
    .stg_rd_valid    (stg_rd_valid),
    .stg_rd_data     (stg_rd_data),
    .plc_valid       (plc_valid),
    .plc_ready       (plc_ready),
    .plc_first       (plc_first),
    .plc_last        (plc_last),
    .plc_kind        (plc_kind),
    .plc_addr        (plc_addr),
    .plc_len         (plc_len),
    .plc_data        (plc_data),
    .plc_bytes       (plc_bytes),
    .plc_lookups     (plc_lookups),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .ctx_rel_valid   (ctx_rel_valid),
    .ctx_rel_entry   (ctx_rel_entry),
    .ctx_err_valid   (ctx_err_valid),
    .ctx_err_entry   (ctx_err_entry),
    .sts_drop        (place_drop),
    .sts_header      (sts_header),
    .sts_msn         (sts_msn),
    .sts_lookup      (sts_lookup),
    .sts_spill       (sts_spill)
  );

  // sts[7] belongs to B0
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sts <= '0;
    end else begin
      sts <= {1'b0, sts_drop, sts_miss, sts_spill, sts_lookup, sts_msn, sts_header, sts_crc_error};
    end
  end

endmodule
