module rfe_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic         test_mode,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [39:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0]  scan_out,

  input  logic         ing0_tvalid,
  output logic         ing0_tready,
  input  logic [255:0] ing0_tdata,
  input  logic [31:0]  ing0_tkeep,
  input  logic         ing0_tlast,
  input  logic [53:0]  ing0_tuser,

  input  logic         ing1_tvalid,
  output logic         ing1_tready,
  input  logic [255:0] ing1_tdata,
  input  logic [31:0]  ing1_tkeep,
  input  logic         ing1_tlast,
  input  logic [53:0]  ing1_tuser,

  input  logic         ing2_tvalid,
  output logic         ing2_tready,
  input  logic [255:0] ing2_tdata,
  input  logic [31:0]  ing2_tkeep,
  input  logic         ing2_tlast,
  input  logic [53:0]  ing2_tuser,

  input  logic         ing3_tvalid,
  output logic         ing3_tready,
  input  logic [255:0] ing3_tdata,
  input  logic [31:0]  ing3_tkeep,
  input  logic         ing3_tlast,
  input  logic [53:0]  ing3_tuser,

  output logic         dma0_awvalid,
  input  logic         dma0_awready,
  output logic [63:0]  dma0_awaddr,
  output logic [7:0]   dma0_awlen,
  output logic [2:0]   dma0_awsize,
  output logic [1:0]   dma0_awburst,
  output logic         dma0_wvalid,
  input  logic         dma0_wready,
  output logic [255:0] dma0_wdata,
  output logic [31:0]  dma0_wstrb,
  output logic         dma0_wlast,
  input  logic         dma0_bvalid,
  output logic         dma0_bready,
  input  logic [1:0]   dma0_bresp,

  output logic         dma1_awvalid,
  input  logic         dma1_awready,
  output logic [63:0]  dma1_awaddr,
  output logic [7:0]   dma1_awlen,
  output logic [2:0]   dma1_awsize,
  output logic [1:0]   dma1_awburst,
  output logic         dma1_wvalid,
  input  logic         dma1_wready,
  output logic [255:0] dma1_wdata,
  output logic [31:0]  dma1_wstrb,
  output logic         dma1_wlast,
  input  logic         dma1_bvalid,
  output logic         dma1_bready,
  input  logic [1:0]   dma1_bresp,

  output logic         dma2_awvalid,
  input  logic         dma2_awready,
  output logic [63:0]  dma2_awaddr,
  output logic [7:0]   dma2_awlen,
  output logic [2:0]   dma2_awsize,
  output logic [1:0]   dma2_awburst,
  output logic         dma2_wvalid,
  input  logic         dma2_wready,
  output logic [255:0] dma2_wdata,
  output logic [31:0]  dma2_wstrb,
  output logic         dma2_wlast,
  input  logic         dma2_bvalid,
  output logic         dma2_bready,
  input  logic [1:0]   dma2_bresp,

  output logic         dma3_awvalid,
  input  logic         dma3_awready,
  output logic [63:0]  dma3_awaddr,
  output logic [7:0]   dma3_awlen,
  output logic [2:0]   dma3_awsize,
  output logic [1:0]   dma3_awburst,
  output logic         dma3_wvalid,
  input  logic         dma3_wready,
  output logic [255:0] dma3_wdata,
  output logic [31:0]  dma3_wstrb,
  output logic         dma3_wlast,
  input  logic         dma3_bvalid,
  output logic         dma3_bready,
  input  logic [1:0]   dma3_bresp,

  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [159:0] upd_data,

  output logic         ntf_valid,
  input  logic         ntf_ready,
  output logic [127:0] ntf_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  logic core_rst_n;
  logic apb_rst_n;

  // resets

  rfe_reset_sync u_core_reset (
    .clk         (clk),
    .rst_async_n (rst_n),
    .test_mode   (test_mode),
    .rst_n       (core_rst_n)
  );

  rfe_reset_sync u_apb_reset (
    .clk         (pclk),
    .rst_async_n (presetn),
    .test_mode   (test_mode),
    .rst_n       (apb_rst_n)
  );

  // the top's own chains are stitched by the flow
  assign scan_out[7:0] = 8'd0;

  logic [3:0]        lkq_valid;
  logic [3:0]        lkq_ready;
  logic [3:0]        lkq_op;
  logic [3:0][31:0]  lkq_stag;
  logic [3:0][63:0]  lkq_to;
  logic [3:0][13:0]  lkq_len;
  logic [3:0][15:0]  lkq_pd;
  logic [3:0]        lkr_valid;
  logic [3:0][2:0]   lkr_status;
  logic [3:0][63:0]  lkr_addr;
  logic [3:0]        lkr_zero;
  logic [3:0]        lookup_read;

  logic [3:0]        plc_valid;
  logic [3:0]        plc_ready;
  logic [3:0]        plc_first;
  logic [3:0]        plc_last;
  logic [3:0][1:0]   plc_kind;
  logic [3:0][63:0]  plc_addr;
  logic [3:0][13:0]  plc_len;
  logic [3:0][255:0] plc_data;
  logic [3:0][5:0]   plc_bytes;
  logic [3:0][4:0]   plc_lookups;

  logic [3:0]        evt_valid;
  logic [3:0]        evt_ready;
  logic [3:0][127:0] evt_data;

  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_ready;
  logic              cfg_write;
  logic [7:0]        cfg_conn;
  logic [1:0]        cfg_field;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_rvalid;
  logic [3:0][31:0]  cfg_rdata;
  logic [3:0][7:0]   sts;

  logic [3:0][63:12] ring_base;
  logic [3:0][4:0]   ring_size;
  logic [3:0][15:0]  ring_rd;
  logic [3:0][15:0]  ring_wr;

  logic [3:0]        run_done;
  logic [3:0][1:0]   run_done_kind;
  logic [3:0]        run_done_error;
  logic [3:0][15:0]  run_done_offset;
  logic [3:0][4:0]   run_done_lookups;
  logic [3:0][4:0]   run_finished;

  logic              table_ready;
  logic [3:0]        wr_valid;
  logic [7:0]        wr_row;
  logic [127:0]      wr_entry;
  logic              wr_zero;
  logic [3:0]        wr_grant;

  logic [3:0]        fwd_valid;
  logic [3:0]        fwd_write;
  logic [3:0][1:0]   fwd_slice;
  logic [3:0]        fwd_op;
  logic [3:0][7:0]   fwd_row;
  logic [3:0][7:0]   fwd_key;
  logic [3:0][15:0]  fwd_pd;
  logic [3:0][63:0]  fwd_to;
  logic [3:0][13:0]  fwd_len;
  logic [3:0]        fwd_zero;
  logic [3:0]        fwd_range;

  logic [3:0]        res_valid;
  logic [3:0][1:0]   res_slice;
  logic [3:0]        res_op;
  logic [3:0][2:0]   res_status;
  logic [3:0][63:0]  res_addr;
  logic [3:0]        res_zero;

  logic [3:0]        inv_grant;
  logic [3:0][9:0]   inv_index;
  logic [3:0]        inv_rsp_valid;
  logic [3:0][2:0]   inv_rsp_status;

  logic              apb_req;
  logic [11:0]       apb_req_addr;
  logic              apb_req_write;
  logic [31:0]       apb_req_wdata;
  logic              apb_ack;
  logic [31:0]       apb_ack_rdata;
  logic              clk_ready;

  // slices

  rfe_slice u_slice0 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:8]),
    .scan_out    (scan_out[15:8]),
    .ing_tvalid  (ing0_tvalid),
    .ing_tready  (ing0_tready),
    .ing_tdata   (ing0_tdata),
    .ing_tkeep   (ing0_tkeep),
    .ing_tlast   (ing0_tlast),
    .ing_tuser   (ing0_tuser),
    .lkq_valid   (lkq_valid[0]),
    .lkq_ready   (lkq_ready[0]),
    .lkq_op      (lkq_op[0]),
    .lkq_stag    (lkq_stag[0]),
    .lkq_to      (lkq_to[0]),
    .lkq_len     (lkq_len[0]),
    .lkq_pd      (lkq_pd[0]),
    .lkr_valid   (lkr_valid[0]),
    .lkr_status  (lkr_status[0]),
    .lkr_addr    (lkr_addr[0]),
    .lkr_zero    (lkr_zero[0]),
    .plc_valid   (plc_valid[0]),
    .plc_ready   (plc_ready[0]),
    .plc_first   (plc_first[0]),
    .plc_last    (plc_last[0]),
    .plc_kind    (plc_kind[0]),
    .plc_addr    (plc_addr[0]),
    .plc_len     (plc_len[0]),
    .plc_data    (plc_data[0]),
    .plc_bytes   (plc_bytes[0]),
    .plc_lookups (plc_lookups[0]),
    .evt_valid   (evt_valid[0]),
    .evt_ready   (evt_ready[0]),
    .evt_data    (evt_data[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_ready   (cfg_ready[0]),
    .cfg_write   (cfg_write),
    .cfg_conn    (cfg_conn),
    .cfg_field   (cfg_field),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[0]),
    .cfg_rdata   (cfg_rdata[0]),
    .sts         (sts[0])
  );

  rfe_slice u_slice1 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:16]),
    .scan_out    (scan_out[23:16]),
    .ing_tvalid  (ing1_tvalid),
    .ing_tready  (ing1_tready),
    .ing_tdata   (ing1_tdata),
    .ing_tkeep   (ing1_tkeep),
    .ing_tlast   (ing1_tlast),
    .ing_tuser   (ing1_tuser),
    .lkq_valid   (lkq_valid[1]),
    .lkq_ready   (lkq_ready[1]),
    .lkq_op      (lkq_op[1]),
    .lkq_stag    (lkq_stag[1]),
    .lkq_to      (lkq_to[1]),
    .lkq_len     (lkq_len[1]),
    .lkq_pd      (lkq_pd[1]),
    .lkr_valid   (lkr_valid[1]),
    .lkr_status  (lkr_status[1]),
    .lkr_addr    (lkr_addr[1]),
    .lkr_zero    (lkr_zero[1]),
    .plc_valid   (plc_valid[1]),
    .plc_ready   (plc_ready[1]),
    .plc_first   (plc_first[1]),
    .plc_last    (plc_last[1]),
    .plc_kind    (plc_kind[1]),
    .plc_addr    (plc_addr[1]),
    .plc_len     (plc_len[1]),
    .plc_data    (plc_data[1]),
    .plc_bytes   (plc_bytes[1]),
    .plc_lookups (plc_lookups[1]),
    .evt_valid   (evt_valid[1]),
    .evt_ready   (evt_ready[1]),
    .evt_data    (evt_data[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_ready   (cfg_ready[1]),
    .cfg_write   (cfg_write),
    .cfg_conn    (cfg_conn),
    .cfg_field   (cfg_field),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[1]),
    .cfg_rdata   (cfg_rdata[1]),
    .sts         (sts[1])
  );

  rfe_slice u_slice2 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:24]),
    .scan_out    (scan_out[31:24]),
    .ing_tvalid  (ing2_tvalid),
    .ing_tready  (ing2_tready),
    .ing_tdata   (ing2_tdata),
    .ing_tkeep   (ing2_tkeep),
    .ing_tlast   (ing2_tlast),
    .ing_tuser   (ing2_tuser),
    .lkq_valid   (lkq_valid[2]),
    .lkq_ready   (lkq_ready[2]),
    .lkq_op      (lkq_op[2]),
    .lkq_stag    (lkq_stag[2]),
    .lkq_to      (lkq_to[2]),
    .lkq_len     (lkq_len[2]),
    .lkq_pd      (lkq_pd[2]),
    .lkr_valid   (lkr_valid[2]),
    .lkr_status  (lkr_status[2]),
    .lkr_addr    (lkr_addr[2]),
    .lkr_zero    (lkr_zero[2]),
    .plc_valid   (plc_valid[2]),
    .plc_ready   (plc_ready[2]),
    .plc_first   (plc_first[2]),
    .plc_last    (plc_last[2]),
    .plc_kind    (plc_kind[2]),
    .plc_addr    (plc_addr[2]),
    .plc_len     (plc_len[2]),
    .plc_data    (plc_data[2]),
    .plc_bytes   (plc_bytes[2]),
    .plc_lookups (plc_lookups[2]),
    .evt_valid   (evt_valid[2]),
    .evt_ready   (evt_ready[2]),
    .evt_data    (evt_data[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_ready   (cfg_ready[2]),
    .cfg_write   (cfg_write),
    .cfg_conn    (cfg_conn),
    .cfg_field   (cfg_field),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[2]),
    .cfg_rdata   (cfg_rdata[2]),
    .sts         (sts[2])
  );

  rfe_slice u_slice3 (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:32]),
    .scan_out    (scan_out[39:32]),
    .ing_tvalid  (ing3_tvalid),
    .ing_tready  (ing3_tready),
    .ing_tdata   (ing3_tdata),
    .ing_tkeep   (ing3_tkeep),
    .ing_tlast   (ing3_tlast),
    .ing_tuser   (ing3_tuser),
    .lkq_valid   (lkq_valid[3]),
    .lkq_ready   (lkq_ready[3]),
    .lkq_op      (lkq_op[3]),
    .lkq_stag    (lkq_stag[3]),
    .lkq_to      (lkq_to[3]),
    .lkq_len     (lkq_len[3]),
    .lkq_pd      (lkq_pd[3]),
    .lkr_valid   (lkr_valid[3]),
    .lkr_status  (lkr_status[3]),
    .lkr_addr    (lkr_addr[3]),
    .lkr_zero    (lkr_zero[3]),
    .plc_valid   (plc_valid[3]),
    .plc_ready   (plc_ready[3]),
    .plc_first   (plc_first[3]),
    .plc_last    (plc_last[3]),
    .plc_kind    (plc_kind[3]),
    .plc_addr    (plc_addr[3]),
    .plc_len     (plc_len[3]),
    .plc_data    (plc_data[3]),
    .plc_bytes   (plc_bytes[3]),
    .plc_lookups (plc_lookups[3]),
    .evt_valid   (evt_valid[3]),
    .evt_ready   (evt_ready[3]),
    .evt_data    (evt_data[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_ready   (cfg_ready[3]),
    .cfg_write   (cfg_write),
    .cfg_conn    (cfg_conn),
    .cfg_field   (cfg_field),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid[3]),
    .cfg_rdata   (cfg_rdata[3]),
    .sts         (sts[3])
  );

  // steering-tag lookup

  rfe_stag_xbar u_xbar (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .table_ready    (table_ready),
    .lkq_valid      (lkq_valid),
    .lkq_ready      (lkq_ready),
    .lkq_op         (lkq_op),
    .lkq_stag       (lkq_stag),
    .lkq_to         (lkq_to),
    .lkq_len        (lkq_len),
    .lkq_pd         (lkq_pd),
    .lkr_valid      (lkr_valid),
    .lkr_status     (lkr_status),
    .lkr_addr       (lkr_addr),
    .lkr_zero       (lkr_zero),
    .lookup_read    (lookup_read),
    .wr_valid       (wr_valid),
    .wr_row         (wr_row),
    .wr_grant       (wr_grant),
    .fwd_valid      (fwd_valid),
    .fwd_write      (fwd_write),
    .fwd_slice      (fwd_slice),
    .fwd_op         (fwd_op),
    .fwd_row        (fwd_row),
    .fwd_key        (fwd_key),
    .fwd_pd         (fwd_pd),
    .fwd_to         (fwd_to),
    .fwd_len        (fwd_len),
    .fwd_zero       (fwd_zero),
    .fwd_range      (fwd_range),
    .res_valid      (res_valid),
    .res_slice      (res_slice),
    .res_op         (res_op),
    .res_status     (res_status),
    .res_addr       (res_addr),
    .res_zero       (res_zero),
    .inv_grant      (inv_grant),
    .inv_index      (inv_index),
    .inv_rsp_valid  (inv_rsp_valid),
    .inv_rsp_status (inv_rsp_status)
  );

  // table write data
  // registered again before the banks, because the update entry sits by
  // the update port at the west end. Each bank has its own copy of the
  // entry and of the zero select, applied after the copy, so that no flop
  // drives the whole strip and synthesis cannot share one select among the
  // banks. A granted write holds its word from the grant through the bank's
  // write cycle, so the banks still write the word of the grant.
  logic [3:0][127:0] table_wdata;

  for (genvar b = 0; b < 4; b++) begin : g_table_wdata
    logic         wdata_gclk;
    logic [127:0] entry;
    logic         zero;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (wr_valid[b]),
      .test_mode (test_mode),
      .gclk      (wdata_gclk)
    );

    always_ff @(posedge wdata_gclk) begin
      entry <= wr_entry;
      zero <= wr_zero;
    end

    assign table_wdata[b] = zero ? 128'd0 : entry;
  end

  rfe_stag_bank u_bank0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .fwd_valid  (fwd_valid[0]),
    .fwd_write  (fwd_write[0]),
    .fwd_slice  (fwd_slice[0]),
    .fwd_op     (fwd_op[0]),
    .fwd_row    (fwd_row[0]),
    .fwd_key    (fwd_key[0]),
    .fwd_pd     (fwd_pd[0]),
    .fwd_to     (fwd_to[0]),
    .fwd_len    (fwd_len[0]),
    .fwd_zero   (fwd_zero[0]),
    .fwd_range  (fwd_range[0]),
    .wr_data    (table_wdata[0]),
    .res_valid  (res_valid[0]),
    .res_slice  (res_slice[0]),
    .res_op     (res_op[0]),
    .res_status (res_status[0]),
    .res_addr   (res_addr[0]),
    .res_zero   (res_zero[0])
  );

  rfe_stag_bank u_bank1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .fwd_valid  (fwd_valid[1]),
    .fwd_write  (fwd_write[1]),
    .fwd_slice  (fwd_slice[1]),
    .fwd_op     (fwd_op[1]),
    .fwd_row    (fwd_row[1]),
    .fwd_key    (fwd_key[1]),
    .fwd_pd     (fwd_pd[1]),
    .fwd_to     (fwd_to[1]),
    .fwd_len    (fwd_len[1]),
    .fwd_zero   (fwd_zero[1]),
    .fwd_range  (fwd_range[1]),
    .wr_data    (table_wdata[1]),
    .res_valid  (res_valid[1]),
    .res_slice  (res_slice[1]),
    .res_op     (res_op[1]),
    .res_status (res_status[1]),
    .res_addr   (res_addr[1]),
    .res_zero   (res_zero[1])
  );

  rfe_stag_bank u_bank2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .fwd_valid  (fwd_valid[2]),
    .fwd_write  (fwd_write[2]),
    .fwd_slice  (fwd_slice[2]),
    .fwd_op     (fwd_op[2]),
    .fwd_row    (fwd_row[2]),
    .fwd_key    (fwd_key[2]),
    .fwd_pd     (fwd_pd[2]),
    .fwd_to     (fwd_to[2]),
    .fwd_len    (fwd_len[2]),
    .fwd_zero   (fwd_zero[2]),
    .fwd_range  (fwd_range[2]),
    .wr_data    (table_wdata[2]),
    .res_valid  (res_valid[2]),
    .res_slice  (res_slice[2]),
    .res_op     (res_op[2]),
    .res_status (res_status[2]),
    .res_addr   (res_addr[2]),
    .res_zero   (res_zero[2])
  );

  rfe_stag_bank u_bank3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .fwd_valid  (fwd_valid[3]),
    .fwd_write  (fwd_write[3]),
    .fwd_slice  (fwd_slice[3]),
    .fwd_op     (fwd_op[3]),
    .fwd_row    (fwd_row[3]),
    .fwd_key    (fwd_key[3]),
    .fwd_pd     (fwd_pd[3]),
    .fwd_to     (fwd_to[3]),
    .fwd_len    (fwd_len[3]),
    .fwd_zero   (fwd_zero[3]),
    .fwd_range  (fwd_range[3]),
    .wr_data    (table_wdata[3]),
    .res_valid  (res_valid[3]),
    .res_slice  (res_slice[3]),
    .res_op     (res_op[3]),
    .res_status (res_status[3]),
    .res_addr   (res_addr[3]),
    .res_zero   (res_zero[3])
  );

  rfe_table_update u_table_update (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_mode      (test_mode),
    .upd_valid      (upd_valid),
    .upd_ready      (upd_ready),
    .upd_data       (upd_data),
    .wr_valid       (wr_valid),
    .wr_row         (wr_row),
    .wr_entry       (wr_entry),
    .wr_zero        (wr_zero),
    .wr_grant       (wr_grant),
    .table_ready    (table_ready),
    .inv_grant      (inv_grant),
    .inv_index      (inv_index),
    .res_valid      (res_valid),
    .res_slice      (res_slice),
    .res_op         (res_op),
    .res_status     (res_status),
    .inv_rsp_valid  (inv_rsp_valid),
    .inv_rsp_status (inv_rsp_status),
    .read           (lookup_read),
    .finished       (run_finished)
  );

  // host write ports

  rfe_write_port u_write_port0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_ready      (table_ready),
    .plc_valid       (plc_valid[0]),
    .plc_ready       (plc_ready[0]),
    .plc_first       (plc_first[0]),
    .plc_last        (plc_last[0]),
    .plc_kind        (plc_kind[0]),
    .plc_addr        (plc_addr[0]),
    .plc_len         (plc_len[0]),
    .plc_data        (plc_data[0]),
    .plc_bytes       (plc_bytes[0]),
    .plc_lookups     (plc_lookups[0]),
    .ring_base       (ring_base[0]),
    .ring_size       (ring_size[0]),
    .ring_rd         (ring_rd[0]),
    .ring_wr         (ring_wr[0]),
    .dma_awvalid     (dma0_awvalid),
    .dma_awready     (dma0_awready),
    .dma_awaddr      (dma0_awaddr),
    .dma_awlen       (dma0_awlen),
    .dma_awsize      (dma0_awsize),
    .dma_awburst     (dma0_awburst),
    .dma_wvalid      (dma0_wvalid),
    .dma_wready      (dma0_wready),
    .dma_wdata       (dma0_wdata),
    .dma_wstrb       (dma0_wstrb),
    .dma_wlast       (dma0_wlast),
    .dma_bvalid      (dma0_bvalid),
    .dma_bready      (dma0_bready),
    .dma_bresp       (dma0_bresp),
    .run_accept      (),
    .run_done        (run_done[0]),
    .run_done_kind   (run_done_kind[0]),
    .run_done_error  (run_done_error[0]),
    .run_done_offset (run_done_offset[0]),
    .run_done_lookups(run_done_lookups[0])
  );

  rfe_write_port u_write_port1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_ready      (table_ready),
    .plc_valid       (plc_valid[1]),
    .plc_ready       (plc_ready[1]),
    .plc_first       (plc_first[1]),
    .plc_last        (plc_last[1]),
    .plc_kind        (plc_kind[1]),
    .plc_addr        (plc_addr[1]),
    .plc_len         (plc_len[1]),
    .plc_data        (plc_data[1]),
    .plc_bytes       (plc_bytes[1]),
    .plc_lookups     (plc_lookups[1]),
    .ring_base       (ring_base[1]),
    .ring_size       (ring_size[1]),
    .ring_rd         (ring_rd[1]),
    .ring_wr         (ring_wr[1]),
    .dma_awvalid     (dma1_awvalid),
    .dma_awready     (dma1_awready),
    .dma_awaddr      (dma1_awaddr),
    .dma_awlen       (dma1_awlen),
    .dma_awsize      (dma1_awsize),
    .dma_awburst     (dma1_awburst),
    .dma_wvalid      (dma1_wvalid),
    .dma_wready      (dma1_wready),
    .dma_wdata       (dma1_wdata),
    .dma_wstrb       (dma1_wstrb),
    .dma_wlast       (dma1_wlast),
    .dma_bvalid      (dma1_bvalid),
    .dma_bready      (dma1_bready),
    .dma_bresp       (dma1_bresp),
    .run_accept      (),
    .run_done        (run_done[1]),
    .run_done_kind   (run_done_kind[1]),
    .run_done_error  (run_done_error[1]),
    .run_done_offset (run_done_offset[1]),
    .run_done_lookups(run_done_lookups[1])
  );

  rfe_write_port u_write_port2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_ready      (table_ready),
    .plc_valid       (plc_valid[2]),
    .plc_ready       (plc_ready[2]),
    .plc_first       (plc_first[2]),
    .plc_last        (plc_last[2]),
    .plc_kind        (plc_kind[2]),
    .plc_addr        (plc_addr[2]),
    .plc_len         (plc_len[2]),
    .plc_data        (plc_data[2]),
    .plc_bytes       (plc_bytes[2]),
    .plc_lookups     (plc_lookups[2]),
    .ring_base       (ring_base[2]),
    .ring_size       (ring_size[2]),
    .ring_rd         (ring_rd[2]),
    .ring_wr         (ring_wr[2]),
    .dma_awvalid     (dma2_awvalid),
    .dma_awready     (dma2_awready),
    .dma_awaddr      (dma2_awaddr),
    .dma_awlen       (dma2_awlen),
    .dma_awsize      (dma2_awsize),
    .dma_awburst     (dma2_awburst),
    .dma_wvalid      (dma2_wvalid),
    .dma_wready      (dma2_wready),
    .dma_wdata       (dma2_wdata),
    .dma_wstrb       (dma2_wstrb),
    .dma_wlast       (dma2_wlast),
    .dma_bvalid      (dma2_bvalid),
    .dma_bready      (dma2_bready),
    .dma_bresp       (dma2_bresp),
    .run_accept      (),
    .run_done        (run_done[2]),
    .run_done_kind   (run_done_kind[2]),
    .run_done_error  (run_done_error[2]),
    .run_done_offset (run_done_offset[2]),
    .run_done_lookups(run_done_lookups[2])
  );

  rfe_write_port u_write_port3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .port_ready      (table_ready),
    .plc_valid       (plc_valid[3]),
    .plc_ready       (plc_ready[3]),
    .plc_first       (plc_first[3]),
    .plc_last        (plc_last[3]),
    .plc_kind        (plc_kind[3]),
    .plc_addr        (plc_addr[3]),
    .plc_len         (plc_len[3]),
    .plc_data        (plc_data[3]),
    .plc_bytes       (plc_bytes[3]),
    .plc_lookups     (plc_lookups[3]),
    .ring_base       (ring_base[3]),
    .ring_size       (ring_size[3]),
    .ring_rd         (ring_rd[3]),
    .ring_wr         (ring_wr[3]),
    .dma_awvalid     (dma3_awvalid),
    .dma_awready     (dma3_awready),
    .dma_awaddr      (dma3_awaddr),
    .dma_awlen       (dma3_awlen),
    .dma_awsize      (dma3_awsize),
    .dma_awburst     (dma3_awburst),
    .dma_wvalid      (dma3_wvalid),
    .dma_wready      (dma3_wready),
    .dma_wdata       (dma3_wdata),
    .dma_wstrb       (dma3_wstrb),
    .dma_wlast       (dma3_wlast),
    .dma_bvalid      (dma3_bvalid),
    .dma_bready      (dma3_bready),
    .dma_bresp       (dma3_bresp),
    .run_accept      (),
    .run_done        (run_done[3]),
    .run_done_kind   (run_done_kind[3]),
    .run_done_error  (run_done_error[3]),
    .run_done_offset (run_done_offset[3]),
    .run_done_lookups(run_done_lookups[3])
  );

  // lookups retired by finished runs
  // each port registers its completion, so the count reaches the fence
  // counters a cycle after the last B response. A late count only holds a
  // fence one cycle longer.
  always_comb begin
    for (int p = 0; p < 4; p++) begin
      run_finished[p] = (run_done[p] && run_done_kind[p] != 2'd1) ? run_done_lookups[p] : 5'd0;
    end
  end

  rfe_notify u_notify (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .test_mode       (test_mode),
    .evt_valid       (evt_valid),
    .evt_ready       (evt_ready),
    .evt_data        (evt_data),
    .run_done        (run_done),
    .run_done_kind   (run_done_kind),
    .run_done_error  (run_done_error),
    .run_done_offset (run_done_offset),
    .ring_size       (ring_size),
    .ntf_valid       (ntf_valid),
    .ntf_ready       (ntf_ready),
    .ntf_data        (ntf_data)
  );

  // registers

  rfe_apb_bridge u_apb_bridge (
    .pclk        (pclk),
    .presetn     (apb_rst_n),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (apb_req),
    .req_addr    (apb_req_addr),
    .req_write   (apb_req_write),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .ack_rdata   (apb_ack_rdata),
    .clk_ready   (clk_ready)
  );

  rfe_regs u_regs (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_mode   (test_mode),
    .table_ready (table_ready),
    .req         (apb_req),
    .req_addr    (apb_req_addr),
    .req_write   (apb_req_write),
    .req_wdata   (apb_req_wdata),
    .ack         (apb_ack),
    .ack_rdata   (apb_ack_rdata),
    .clk_ready   (clk_ready),
    .sts         (sts),
    .ring_base   (ring_base),
    .ring_size   (ring_size),
    .ring_rd     (ring_rd),
    .ring_wr     (ring_wr),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_conn    (cfg_conn),
    .cfg_field   (cfg_field),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

endmodule
