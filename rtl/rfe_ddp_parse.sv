module rfe_ddp_parse (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         hdr_valid,
  output logic         hdr_ready,
  input  logic         hdr_seg,
  input  logic         hdr_first,
  input  logic [7:0]   hdr_conn,
  input  logic [3:0]   hdr_entry,
  input  logic [159:0] hdr_bytes,
  input  logic [14:0]  hdr_pos,
  input  logic         hdr_cont,
  input  logic         hdr_partial,
  input  logic         hdr_open,
  input  logic         hdr_abort,
  input  logic         hdr_drop,

  output logic [3:0]   ctx_prs_entry,
  input  logic [31:0]  ctx_prs_msn,
  input  logic         ctx_prs_msn_known,
  input  logic [15:0]  ctx_prs_pd,
  input  logic         ctx_prs_perr,
  output logic         ctx_prs_we,
  output logic [3:0]   ctx_prs_wentry,
  output logic [31:0]  ctx_prs_wmsn,
  output logic         ctx_prs_wmsn_known,

  output logic         lkq_valid,
  input  logic         lkq_ready,
  output logic         lkq_op,
  output logic [31:0]  lkq_stag,
  output logic [63:0]  lkq_to,
  output logic [13:0]  lkq_len,
  output logic [15:0]  lkq_pd,
  input  logic         lk_pop,
  output logic         lk_sent,
  input  logic         inv_req,
  input  logic [31:0]  inv_stag,
  input  logic [15:0]  inv_pd,
  output logic         inv_sent,
  input  logic         inv_skip,

  output logic         dsc_valid,
  input  logic         dsc_room,
  output logic         dsc_seg,
  output logic [7:0]   dsc_conn,
  output logic [3:0]   dsc_entry,
  output logic         dsc_perr,
  output logic [14:0]  dsc_pos,
  output logic         dsc_cont,
  output logic         dsc_tagged,
  output logic [3:0]   dsc_opcode,
  output logic         dsc_last,
  output logic         dsc_hdr_err,
  output logic         dsc_msn_err,
  output logic         dsc_lk,
  output logic         dsc_inv,
  output logic [31:0]  dsc_sm,
  output logic [31:0]  dsc_tm,
  output logic [3:0]   dsc_qn,
  output logic [13:0]  dsc_plen,
  output logic [31:0]  dsc_istag,
  output logic [15:0]  dsc_pd
);

  // header fields, network byte order

  logic [7:0]   hb [20];
  logic [15:0]  ulpdu_length;
  logic         tag_bit;
  logic         last_flag;
  logic [1:0]   ddp_version;
  logic [1:0]   rdmap_version;
  logic [3:0]   opcode;
  logic [31:0]  stag;
  logic [63:0]  tagged_offset;
  logic [31:0]  queue;
  logic [31:0]  msn;
  logic [31:0]  message_offset;
  logic         opcode_tagged;
  logic [31:0]  opcode_queue;
  logic [15:0]  header_length;
  logic         header_error;
  logic         parsed;
  logic         need_lookup;
  logic         need_invalidate;
  logic         p_advance;
  logic         check_msn;
  logic [13:0]  payload_length;

  for (genvar i = 0; i < 20; i++) begin : g_byte
    assign hb[i] = hdr_bytes[8*i +: 8];
  end

  assign ulpdu_length = {hb[0], hb[1]};
  assign tag_bit = hb[2][7];
  assign last_flag = hb[2][6];
  assign ddp_version = hb[2][1:0];
  assign rdmap_version = hb[3][7:6];
  assign opcode = hb[3][3:0];
  assign stag = {hb[4], hb[5], hb[6], hb[7]};
  assign tagged_offset = {hb[8], hb[9], hb[10], hb[11], hb[12], hb[13], hb[14], hb[15]};
  assign queue = {hb[8], hb[9], hb[10], hb[11]};
  assign msn = {hb[12], hb[13], hb[14], hb[15]};
  assign message_offset = {hb[16], hb[17], hb[18], hb[19]};

  assign opcode_tagged = (opcode == 4'd0) || (opcode == 4'd2);
  assign opcode_queue = (opcode == 4'd1) ? 32'd1 : ((opcode == 4'd7) ? 32'd2 : 32'd0);
  assign header_length = tag_bit ? 16'd14 : 16'd18;
  assign parsed = !hdr_seg && !hdr_cont;

  always_comb begin
    header_error = hdr_partial;
    if (ddp_version != 2'd1) begin
      header_error = 1'b1;
    end
    if (rdmap_version != 2'd1) begin
      header_error = 1'b1;
    end
    if (opcode > 4'd7) begin
      header_error = 1'b1;
    end
    if (tag_bit != opcode_tagged) begin
      header_error = 1'b1;
    end
    if (!tag_bit && (queue != opcode_queue)) begin
      header_error = 1'b1;
    end
    if ((ulpdu_length > 16'd8184) || (ulpdu_length < header_length)) begin
      header_error = 1'b1;
    end
  end

  assign payload_length = 14'(ulpdu_length - header_length);
  assign need_lookup = parsed && !header_error && tag_bit;
  assign need_invalidate = parsed && !header_error && !tag_bit && last_flag && ((opcode == 4'd4) || (opcode == 4'd6));
  assign check_msn = parsed && !header_error && !tag_bit && (queue == 32'd0);

  // expected msn of the segment's connection

  logic [31:0]  cur_msn;
  logic         cur_known;
  logic         cur_perr;
  logic [15:0]  cur_pd;
  logic [31:0]  seg_msn;
  logic         seg_known;
  logic         seg_perr;
  logic [15:0]  seg_pd;
  logic [1:0]   wb_age;
  logic [3:0]   wb_entry;
  logic [31:0]  wb_msn;
  logic         wb_known;
  logic         msn_error;

  assign ctx_prs_entry = hdr_entry;

  // the cache shows a write back one or two cycles late, so recent ones are forwarded
  always_comb begin
    if ((wb_age != 2'd0) && (wb_entry == hdr_entry)) begin
      seg_msn = wb_msn;
      seg_known = wb_known;
    end else begin
      seg_msn = ctx_prs_msn;
      seg_known = ctx_prs_msn_known;
    end
    seg_perr = ctx_prs_perr;
    seg_pd = ctx_prs_pd;
    if (!hdr_first) begin
      seg_msn = cur_msn;
      seg_known = cur_known;
      seg_perr = cur_perr;
      seg_pd = cur_pd;
    end
  end

  assign msn_error = check_msn && seg_known && (msn != seg_msn);

  // the first header of every segment loads these before they are read
  always_ff @(posedge clk) begin
    if (p_advance) begin
      cur_perr <= seg_perr;
      cur_pd <= seg_pd;
      if (check_msn) begin
        cur_msn <= last_flag ? msn + 32'd1 : msn;
        cur_known <= 1'b1;
      end else begin
        cur_msn <= seg_msn;
        cur_known <= seg_known;
      end
    end
  end

  // write back at the end of the segment
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctx_prs_we <= 1'b0;
      wb_age <= '0;
    end else begin
      ctx_prs_we <= p_advance && hdr_seg && !hdr_drop;
      if (p_advance && hdr_seg && !hdr_drop) begin
        wb_age <= 2'd3;
      end else if (wb_age != 2'd0) begin
        wb_age <= wb_age - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (p_advance && hdr_seg && !hdr_drop) begin
      ctx_prs_wentry <= hdr_entry;
      ctx_prs_wmsn <= seg_msn;
      ctx_prs_wmsn_known <= seg_known && !hdr_open && !hdr_abort;
      wb_entry <= hdr_entry;
      wb_msn <= seg_msn;
      wb_known <= seg_known && !hdr_open && !hdr_abort;
    end
  end

  // lookups outstanding against the result queue of placement
  // A header waits while the result queue or the request skid is full, or while
  // placement asks for an invalidation, whether or not it needs a lookup itself,
  // so that hdr_ready comes from flops only.
  // Headers also wait from the last FPDU of a Send with Invalidate until placement
  // has sent its invalidation or dropped it. A lookup sent earlier would read the
  // entry before the clear, and the fence would then wait for a placement that is
  // itself held behind the Send.

  logic [4:0]   outstanding;
  logic         inv_hold;
  logic         lk_room;
  logic         lk_issue;
  logic         inv_issue;
  logic         req_issue;
  logic         skid_valid;
  logic         skid_op;
  logic [31:0]  skid_stag;
  logic [63:0]  skid_to;
  logic [13:0]  skid_len;
  logic [15:0]  skid_pd;
  logic         req_op;
  logic [31:0]  req_stag;
  logic [63:0]  req_to;
  logic [13:0]  req_len;
  logic [15:0]  req_pd;
  logic         dsc_free;
  logic         lkq_load;
  logic         skid_gclk;
  logic         lkq_gclk;

  assign lk_room = (outstanding < 5'd16) && !skid_valid && !inv_req && !inv_hold;
  assign dsc_free = !dsc_valid || dsc_room;
  assign hdr_ready = dsc_free && lk_room;
  assign p_advance = hdr_valid && hdr_ready;
  assign lk_issue = p_advance && need_lookup;
  assign inv_issue = inv_req && !inv_sent && !skid_valid;
  assign req_issue = lk_issue || inv_issue;
  assign lkq_load = !lkq_valid || lkq_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      lk_sent <= 1'b0;
      inv_sent <= 1'b0;
      inv_hold <= 1'b0;
    end else begin
      outstanding <= outstanding + {4'd0, lk_issue} - {4'd0, lk_pop};
      lk_sent <= lk_issue;
      inv_sent <= inv_issue;
      if (p_advance && need_invalidate) begin
        inv_hold <= 1'b1;
      end else if (inv_sent || inv_skip) begin
        inv_hold <= 1'b0;
      end
    end
  end

  // the invalidation of a released Send with Invalidate, or a lookup of this header
  assign req_op = !lk_issue;
  assign req_stag = lk_issue ? stag : inv_stag;
  assign req_to = lk_issue ? tagged_offset : 64'd0;
  assign req_len = lk_issue ? payload_length : 14'd0;
  assign req_pd = lk_issue ? seg_pd : inv_pd;

  // request register with a skid entry, so lkq_ready only opens clock gates
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkq_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (lkq_load) begin
        lkq_valid <= skid_valid || req_issue;
        skid_valid <= 1'b0;
      end else if (req_issue) begin
        skid_valid <= 1'b1;
      end
    end
  end

  rfe_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (req_issue),
    .test_mode (test_mode),
    .gclk      (skid_gclk)
  );

  always_ff @(posedge skid_gclk) begin
    skid_op <= req_op;
    skid_stag <= req_stag;
    skid_to <= req_to;
    skid_len <= req_len;
    skid_pd <= req_pd;
  end

  rfe_clock_gate u_lkq_gate (
    .clk       (clk),
    .enable    (lkq_load),
    .test_mode (test_mode),
    .gclk      (lkq_gclk)
  );

  always_ff @(posedge lkq_gclk) begin
    if (skid_valid) begin
      lkq_op <= skid_op;
      lkq_stag <= skid_stag;
      lkq_to <= skid_to;
      lkq_len <= skid_len;
      lkq_pd <= skid_pd;
    end else begin
      lkq_op <= req_op;
      lkq_stag <= req_stag;
      lkq_to <= req_to;
      lkq_len <= req_len;
      lkq_pd <= req_pd;
    end
  end

  // descriptor toward placement

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_valid <= 1'b0;
    end else if (dsc_free) begin
      dsc_valid <= p_advance;
    end
  end

  logic dsc_gclk;

  rfe_clock_gate u_dsc_gate (
    .clk       (clk),
    .enable    (p_advance),
    .test_mode (test_mode),
    .gclk      (dsc_gclk)
  );

  always_ff @(posedge dsc_gclk) begin
    dsc_seg <= hdr_seg;
    dsc_conn <= hdr_conn;
    dsc_entry <= hdr_entry;
    dsc_perr <= seg_perr;
    dsc_pos <= hdr_pos;
    dsc_cont <= hdr_cont;
    dsc_tagged <= tag_bit && parsed;
    dsc_opcode <= parsed ? opcode : 4'd0;
    dsc_last <= last_flag;
    dsc_hdr_err <= parsed && header_error;
    dsc_msn_err <= msn_error;
    dsc_lk <= need_lookup;
    dsc_inv <= need_invalidate;
    dsc_sm <= tag_bit ? stag : msn;
    dsc_tm <= tag_bit ? tagged_offset[31:0] : message_offset;
    dsc_qn <= (parsed && !tag_bit) ? queue[3:0] : 4'd0;
    dsc_plen <= payload_length;
    dsc_istag <= stag;
    dsc_pd <= seg_pd;
  end

endmodule
