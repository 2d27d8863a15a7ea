module rfe_place #(
  parameter int DSC_DEPTH = 16,
  parameter int END_DEPTH = 16,
  parameter int LK_DEPTH  = 16,
  parameter int EXT_DEPTH = 8,
  parameter int RUN_DEPTH = 4,
  parameter int GRP_DEPTH = 4,
  parameter int EVT_DEPTH = 4,
  parameter int INV_DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         dsc_valid,
  output logic         dsc_room,
  input  logic         dsc_seg,
  input  logic [7:0]   dsc_conn,
  input  logic [3:0]   dsc_entry,
  input  logic         dsc_perr,
  input  logic [14:0]  dsc_pos,
  input  logic         dsc_cont,
  input  logic         dsc_tagged,
  input  logic [3:0]   dsc_opcode,
  input  logic         dsc_last,
  input  logic         dsc_hdr_err,
  input  logic         dsc_msn_err,
  input  logic         dsc_lk,
  input  logic         dsc_inv,
  input  logic [31:0]  dsc_sm,
  input  logic [31:0]  dsc_tm,
  input  logic [3:0]   dsc_qn,
  input  logic [13:0]  dsc_plen,
  input  logic [31:0]  dsc_istag,
  input  logic [15:0]  dsc_pd,

  input  logic         end0_valid,
  input  logic [14:0]  end0_pos,
  input  logic         end1_valid,
  input  logic [14:0]  end1_pos,
  input  logic         end1_open,
  input  logic         end1_abort,
  input  logic         end1_drop,
  output logic         end_room,

  input  logic         seg_start_valid,
  input  logic [3:0]   seg_start_entry,

  input  logic         cv_valid,
  input  logic         cv_ok,

  input  logic         lkr_valid,
  input  logic [2:0]   lkr_status,
  input  logic [63:0]  lkr_addr,
  input  logic         lkr_zero,
  output logic         lk_pop,
  input  logic         lk_sent,
  output logic         inv_req,
  output logic [31:0]  inv_stag,
  output logic [15:0]  inv_pd,
  input  logic         inv_sent,

  input  logic [9:0]   wr_count,
  output logic [9:0]   free_row,
  output logic         stg_rd_en,
  output logic [8:0]   stg_rd_row,
  input  logic         stg_rd_ready,
  input  logic         stg_rd_valid,
  input  logic [255:0] stg_rd_data,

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

  output logic         ctx_rel_valid,
  output logic [3:0]   ctx_rel_entry,
  output logic         ctx_err_valid,
  output logic [3:0]   ctx_err_entry,

  output logic         inv_skip,

  output logic         sts_header,
  output logic         sts_msn,
  output logic         sts_lookup,
  output logic         sts_spill,
  output logic         sts_drop
);

  localparam int RUN_NONE = 0;
  localparam int RUN_DATA = 1;
  localparam int RUN_DROP = 2;

  typedef struct packed {
    logic         seg;
    logic [7:0]   conn;
    logic [3:0]   entry;
    logic         perr;
    logic [14:0]  pos;
    logic         cont;
    logic         is_tagged;
    logic [3:0]   opcode;
    logic         last;
    logic         hdr_err;
    logic         msn_err;
    logic         lk;
    logic         inv;
    logic [31:0]  sm;
    logic [31:0]  tm;
    logic [3:0]   qn;
    logic [13:0]  plen;
  } dsc_t;

  typedef struct packed {
    logic         seg;
    logic [14:0]  pos;
    logic         open;
    logic         aborted;
    logic         drop;
  } end_t;

  typedef struct packed {
    logic [2:0]   status;
    logic [63:0]  addr;
    logic         zero;
  } lk_t;

  typedef struct packed {
    logic         valid;
    logic [2:0]   kind;
    logic [7:0]   conn;
    logic [3:0]   opcode;
    logic         last;
    logic [2:0]   status;
    logic [2:0]   lookup;
    logic [31:0]  sm;
    logic [31:0]  tm;
    logic [13:0]  length;
    logic [3:0]   qn;
  } evt_t;

  typedef struct packed {
    logic [1:0]   run;
    logic [1:0]   kind;
    logic [63:0]  addr;
    logic [13:0]  len;
    logic [4:0]   lookups;
    evt_t         evt;
  } run_t;

  typedef struct packed {
    logic [14:0]  pos;
    logic [13:0]  len;
    logic         shared;
    logic         follows;
    logic         over;
    logic [5:0]   limit;
    logic [9:0]   fetch_first;
    logic [9:0]   fetch_last;
    logic         fetch_skip;
  } ext_t;

  typedef struct packed {
    logic [1:0]   run;
    logic [1:0]   kind;
    logic [63:0]  addr;
    logic [13:0]  len;
    logic [14:0]  pos;
    logic [9:0]   last_row;
    logic         shared;
    logic [31:0]  stag;
    logic         joinable;
    logic         closes;
    logic [4:0]   lookups;
    evt_t         evt;
  } item_t;

  typedef struct packed {
    logic [31:0]  stag;
    logic [15:0]  pd;
  } inv_t;

  typedef struct packed {
    logic [14:0]  pos;
    logic [13:0]  len;
    logic [1:0]   gap;
    logic [4:0]   count;
    logic         shared;
  } grp_t;

  typedef struct packed {
    logic          first;
    logic          last;
    logic [1:0]    kind;
    logic [63:0]   addr;
    logic [13:0]   len;
    logic [4:0]    lookups;
    logic [255:0]  data;
    logic [5:0]    bytes;
  } beat_t;

  localparam int DW = $clog2(DSC_DEPTH);
  localparam int LW = $clog2(LK_DEPTH);
  // A verdict arrives for an FPDU end in the end queue or for one still in the six
  // pass registers ahead of it (tracker output, marker strip output and skid, align
  // input queue of two and stage c), and each of those carries at most one end.
  localparam int CV_FLIGHT = 6;
  localparam int CV_DEPTH = END_DEPTH + CV_FLIGHT;
  localparam int EW = $clog2(END_DEPTH);
  localparam int CW = $clog2(CV_DEPTH);
  localparam int NW = $clog2(INV_DEPTH);
  localparam int XW = $clog2(EXT_DEPTH);
  localparam int RW = $clog2(RUN_DEPTH);
  localparam int GW = $clog2(GRP_DEPTH);
  localparam int VW = $clog2(EVT_DEPTH);

  // descriptor queue

  dsc_t          dsc_mem [DSC_DEPTH];
  logic [DW-1:0] dsc_head;
  logic [DW-1:0] dsc_tail;
  logic [DW:0]   dsc_count;
  logic          dsc_push;
  logic          dsc_pop;
  dsc_t          dsc_in;
  dsc_t          dsc_next;
  logic          dsc_load;
  dsc_t          d;
  logic [14:0]   d_data_pos;
  logic [9:0]    d_last_row;

  logic          inv_room;

  assign dsc_room = (dsc_count < (DW+1)'(DSC_DEPTH)) && inv_room;
  assign dsc_push = dsc_valid && dsc_room;

  always_comb begin
    dsc_in.seg = dsc_seg;
    dsc_in.conn = dsc_conn;
    dsc_in.entry = dsc_entry;
    dsc_in.perr = dsc_perr;
    dsc_in.pos = dsc_pos;
    dsc_in.cont = dsc_cont;
    dsc_in.is_tagged = dsc_tagged;
    dsc_in.opcode = dsc_opcode;
    dsc_in.last = dsc_last;
    dsc_in.hdr_err = dsc_hdr_err;
    dsc_in.msn_err = dsc_msn_err;
    dsc_in.lk = dsc_lk;
    dsc_in.inv = dsc_inv;
    dsc_in.sm = dsc_sm;
    dsc_in.tm = dsc_tm;
    dsc_in.qn = dsc_qn;
    dsc_in.plen = dsc_plen;
  end

  // The head descriptor is held in its own register and refilled from the entry
  // behind it, so that no queue select sits in front of the sequencer. Its payload
  // position and last staging row are formed here, on the way in.
  assign dsc_next = (dsc_count <= (DW+1)'(1)) ? dsc_in : dsc_mem[dsc_head + DW'(1)];
  assign dsc_load = dsc_pop || (dsc_count == '0);

  always_ff @(posedge clk) begin
    if (dsc_load) begin
      d <= dsc_next;
      d_data_pos <= dsc_next.pos + (dsc_next.is_tagged ? 15'd16 : 15'd20);
      d_last_row <= 10'((dsc_next.pos + (dsc_next.is_tagged ? 15'd16 : 15'd20) + 15'(dsc_next.plen) - 15'd1) >> 5);
    end
  end

  for (genvar i = 0; i < DSC_DEPTH; i++) begin : g_dsc
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (dsc_push && (dsc_tail == DW'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    dsc_t entry_q;

    always_ff @(posedge gclk) begin
      entry_q <= dsc_in;
    end

    assign dsc_mem[i] = entry_q;
  end

  // invalidations of Sends with Invalidate, in descriptor order

  inv_t          inv_mem [INV_DEPTH];
  logic [NW-1:0] inv_head;
  logic [NW-1:0] inv_tail;
  logic [NW:0]   inv_count;
  logic          inv_push;
  logic          inv_pop;
  inv_t          inv_head_entry;

  assign inv_room = (inv_count < (NW+1)'(INV_DEPTH));
  assign inv_push = dsc_push && dsc_inv;
  assign inv_head_entry = inv_mem[inv_head];
  assign inv_stag = inv_head_entry.stag;
  assign inv_pd = inv_head_entry.pd;

  always_ff @(posedge clk) begin
    if (inv_push) begin
      inv_mem[inv_tail] <= '{stag: dsc_istag, pd: dsc_pd};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_head <= '0;
      inv_tail <= '0;
      inv_count <= '0;
    end else begin
      if (inv_push) begin
        inv_tail <= inv_tail + NW'(1);
      end
      if (inv_pop) begin
        inv_head <= inv_head + NW'(1);
      end
      inv_count <= inv_count + (NW+1)'(inv_push) - (NW+1)'(inv_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dsc_head <= '0;
      dsc_tail <= '0;
      dsc_count <= '0;
    end else begin
      if (dsc_push) begin
        dsc_tail <= dsc_tail + DW'(1);
      end
      if (dsc_pop) begin
        dsc_head <= dsc_head + DW'(1);
      end
      dsc_count <= dsc_count + (DW+1)'(dsc_push) - (DW+1)'(dsc_pop);
    end
  end

  // end queue, two pushes a cycle in stream order

  end_t          end_mem [END_DEPTH];
  logic [EW-1:0] end_head;
  logic [EW-1:0] end_tail;
  logic [EW:0]   end_count;
  logic          end_pop;
  end_t          end_in0;
  end_t          end_in1;
  end_t          x;
  logic [EW-1:0] end_tail_second;
  logic [EW:0]   end_pushes;

  assign end_room = (end_count <= (EW+1)'(END_DEPTH - 2));
  assign end_in0 = '{seg: 1'b0, pos: end0_pos, open: 1'b0, aborted: 1'b0, drop: 1'b0};
  assign end_in1 = '{seg: 1'b1, pos: end1_pos, open: end1_open, aborted: end1_abort, drop: end1_drop};
  assign end_tail_second = end0_valid ? end_tail + EW'(1) : end_tail;
  assign end_pushes = (EW+1)'(end0_valid) + (EW+1)'(end1_valid);
  assign x = end_mem[end_head];

  for (genvar i = 0; i < END_DEPTH; i++) begin : g_end
    logic gclk;
    logic second;

    assign second = end1_valid && (end_tail_second == EW'(i));

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    ((end0_valid && (end_tail == EW'(i))) || second),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    end_t entry_q;

    always_ff @(posedge gclk) begin
      entry_q <= second ? end_in1 : end_in0;
    end

    assign end_mem[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_head <= '0;
      end_tail <= '0;
      end_count <= '0;
    end else begin
      end_tail <= end_tail + EW'(end_pushes);
      if (end_pop) begin
        end_head <= end_head + EW'(1);
      end
      end_count <= end_count + end_pushes - (EW+1)'(end_pop);
    end
  end

  // crc verdicts

  logic [CV_DEPTH-1:0] cv_mem;
  logic [CW-1:0] cv_head;
  logic [CW-1:0] cv_tail;
  logic [CW:0]   cv_count;
  logic          cv_pop;
  logic          v_ok;

  assign v_ok = cv_mem[cv_head];

  always_ff @(posedge clk) begin
    if (cv_valid) begin
      cv_mem[cv_tail] <= cv_ok;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cv_head <= '0;
      cv_tail <= '0;
      cv_count <= '0;
    end else begin
      if (cv_valid) begin
        cv_tail <= (cv_tail == CW'(CV_DEPTH - 1)) ? '0 : cv_tail + CW'(1);
      end
      if (cv_pop) begin
        cv_head <= (cv_head == CW'(CV_DEPTH - 1)) ? '0 : cv_head + CW'(1);
      end
      cv_count <= cv_count + (CW+1)'(cv_valid) - (CW+1)'(cv_pop);
    end
  end

  // lookup results

  lk_t           lk_mem [LK_DEPTH];
  logic [LW-1:0] lk_head;
  logic [LW-1:0] lk_tail;
  logic [LW:0]   lk_count;
  logic          lk_push;
  lk_t           l;

  assign l = lk_mem[lk_head];

  for (genvar i = 0; i < LK_DEPTH; i++) begin : g_lk
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (lk_push && (lk_tail == LW'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    lk_t entry_q;

    always_ff @(posedge gclk) begin
      entry_q <= '{status: lkr_status, addr: lkr_addr, zero: lkr_zero};
    end

    assign lk_mem[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lk_head <= '0;
      lk_tail <= '0;
      lk_count <= '0;
    end else begin
      if (lk_push) begin
        lk_tail <= lk_tail + LW'(1);
      end
      if (lk_pop) begin
        lk_head <= lk_head + LW'(1);
      end
      lk_count <= lk_count + (LW+1)'(lk_push) - (LW+1)'(lk_pop);
    end
  end

  // invalidation issue and answer
  // Answers come in request order, so the invalidation's answer is the one after
  // every op 0 lookup sent before it. It is kept aside, so that the result queue
  // holds op 0 answers only and stays in descriptor order.

  localparam int INV_IDLE = 0;
  localparam int INV_ASK  = 1;
  localparam int INV_WAIT = 2;
  localparam int INV_DONE = 3;

  logic [1:0]    inv_state;
  logic [LW:0]   lk_due;
  logic [LW:0]   inv_ahead;
  logic [2:0]    inv_status;
  logic          inv_answer;
  logic          inv_start;
  logic          inv_finish;

  assign inv_answer = lkr_valid && (inv_state == 2'(INV_WAIT)) && (inv_ahead == '0);
  assign lk_push = lkr_valid && !inv_answer;
  assign inv_req = (inv_state == 2'(INV_ASK));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_state <= 2'(INV_IDLE);
      lk_due <= '0;
      inv_ahead <= '0;
    end else begin
      lk_due <= lk_due + (LW+1)'(lk_sent) - (LW+1)'(lk_push);
      case (inv_state)
        2'(INV_IDLE): begin
          if (inv_start) begin
            inv_state <= 2'(INV_ASK);
          end
        end
        2'(INV_ASK): begin
          if (inv_sent) begin
            inv_state <= 2'(INV_WAIT);
            inv_ahead <= lk_due - (LW+1)'(lk_push);
          end
        end
        2'(INV_WAIT): begin
          if (inv_answer) begin
            inv_state <= 2'(INV_DONE);
          end else if (lkr_valid) begin
            inv_ahead <= inv_ahead - (LW+1)'(1);
          end
        end
        default: begin
          if (inv_finish) begin
            inv_state <= 2'(INV_IDLE);
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (inv_answer) begin
      inv_status <= lkr_status;
    end
  end

  // segments in flight and connections in error, by cache entry

  logic [4:0]    inflight [16];
  logic [15:0]   dead;
  logic          rel_now;
  logic          err_now;
  logic [3:0]    err_entry_now;
  logic          start_held;
  logic [3:0]    start_held_entry;
  logic [15:0]   start_pending;
  logic [15:0]   flight_one;
  logic          last_out;
  logic          clear_held;
  logic [3:0]    clear_held_entry;

  // The segment start comes late from the align stage, so it is counted a cycle
  // after it arrives. The held start is added back wherever the count is read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_held <= 1'b0;
      start_held_entry <= '0;
    end else begin
      start_held <= seg_start_valid;
      start_held_entry <= seg_start_entry;
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_flight
    assign start_pending[e] = start_held && (start_held_entry == 4'(e));
    assign flight_one[e] = start_pending[e] ? (inflight[e] == 5'd0) : (inflight[e] == 5'd1);
  end

  // The error flag of an entry is cleared a cycle after its last segment leaves, once
  // the held start shows whether a segment of the entry started in that same cycle,
  // which keeps it set. The late start thus reaches only a flop. No descriptor of a
  // segment that starts then can reach the sequencer a cycle later.
  assign last_out = rel_now && flight_one[d.entry];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_held <= 1'b0;
    end else begin
      clear_held <= last_out;
    end
    clear_held_entry <= d.entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 16; e++) begin
        inflight[e] <= '0;
      end
      dead <= '0;
    end else begin
      for (int e = 0; e < 16; e++) begin
        if (start_pending[e] && !(rel_now && (d.entry == 4'(e)))) begin
          inflight[e] <= inflight[e] + 5'd1;
        end else if (!start_pending[e] && (rel_now && (d.entry == 4'(e)))) begin
          inflight[e] <= inflight[e] - 5'd1;
        end
        if (err_now && (err_entry_now == 4'(e))) begin
          dead[e] <= 1'b1;
        end else if (clear_held && (clear_held_entry == 4'(e)) && !start_pending[e]) begin
          dead[e] <= 1'b0;
        end
      end
    end
  end

  // sequencer: one item a cycle from the heads of the queues

  item_t         item;
  logic          item_valid;
  logic          item_take;
  logic          item_free;
  item_t         spare;
  logic          spare_valid;
  logic          s1_free;
  item_t         next_item;
  logic          next_item_valid;
  logic          lk_done;
  logic          lk_done_next;
  logic          seq_fire;
  logic [14:0]   seq_pos;
  logic [14:0]   seq_pos_next;
  logic          silent;
  logic          crc_bad;
  logic          lookup_bad;
  logic [2:0]    status;
  logic          need_lookup;
  logic [13:0]   piece_len;
  logic          piece_empty;
  logic [9:0]    last_data_row;
  logic          shared_ok;
  logic [9:0]    item_last_row;
  logic [9:0]    piece_last_row;
  logic          shared_whole;
  logic          shared_piece;
  logic          seq_sts_header;
  logic          seq_sts_msn;
  logic          seq_sts_lookup;
  logic          seq_sts_spill;
  logic          d_valid;
  logic          x_valid;
  logic          v_valid;
  logic          l_valid;

  assign d_valid = (dsc_count != '0);
  assign x_valid = (end_count != '0);
  assign v_valid = (cv_count != '0);
  assign l_valid = (lk_count != '0);
  // The sequencer writes into a spare entry while the run builder holds the item, so
  // that it waits on registered state and never on the late join decision.
  assign s1_free = !spare_valid;
  assign item_free = !item_valid || item_take;
  assign silent = d.perr || dead[d.entry];

  // A segment whose connection was already in error at its first descriptor is
  // dropped whole and reported at its end, like a segment dropped at the tracker.
  logic          seg_begin;
  logic          seg_quiet;
  logic          seq_last_join;
  logic          quiet_now;
  logic          seq_sts_drop;

  assign quiet_now = seg_begin ? silent : seg_quiet;
  assign crc_bad = !v_ok;
  logic          inv_go;
  logic          inv_ready;

  // a Send with Invalidate invalidates only once its CRC has passed and nothing else failed
  assign inv_go = d.inv && !crc_bad && !d.msn_err && !silent;
  assign inv_ready = !inv_go || (inv_state == 2'(INV_DONE));
  assign need_lookup = d.lk && !lk_done;
  assign lookup_bad = (d.lk && (l.status != 3'd0)) || (inv_go && (inv_status != 3'd0));

  always_comb begin
    if (crc_bad) begin
      status = 3'd1;
    end else if (d.hdr_err) begin
      status = 3'd2;
    end else if (d.msn_err) begin
      status = 3'd3;
    end else if (lookup_bad) begin
      status = 3'd4;
    end else begin
      status = 3'd0;
    end
  end

  always_comb begin
    if (x.seg) begin
      piece_len = 14'(x.pos - d.pos);
    end else begin
      piece_len = 14'(x.pos - d.pos + 15'd1);
    end
  end

  assign piece_empty = (x.pos == d.pos);

  // staging rows of a whole FPDU and of a piece, and whether the first is the last one read before
  assign piece_last_row = x.seg ? 10'((x.pos - 15'd1) >> 5) : x.pos[14:5];
  assign shared_whole = shared_ok && (d_data_pos[14:5] == last_data_row);
  assign shared_piece = shared_ok && (d.pos[14:5] == last_data_row);

  always_comb begin
    next_item = '0;
    next_item_valid = 1'b0;
    next_item.evt.conn = d.conn;
    next_item.evt.opcode = d.opcode;
    next_item.evt.last = d.last;
    next_item.evt.sm = d.sm;
    next_item.evt.tm = d.tm;
    next_item.evt.qn = d.qn;
    next_item.stag = d.sm;
    next_item.addr = l.addr;
    next_item.len = d.plen;
    next_item.pos = d_data_pos;
    next_item.shared = shared_whole;
    item_last_row = d_last_row;
    seq_fire = 1'b0;
    dsc_pop = 1'b0;
    end_pop = 1'b0;
    cv_pop = 1'b0;
    lk_pop = 1'b0;
    inv_start = 1'b0;
    inv_finish = 1'b0;
    lk_done_next = lk_done;
    seq_pos_next = seq_pos;
    rel_now = 1'b0;
    err_now = 1'b0;
    err_entry_now = d.entry;
    seq_sts_header = 1'b0;
    seq_sts_msn = 1'b0;
    seq_sts_lookup = 1'b0;
    seq_sts_spill = 1'b0;
    seq_sts_drop = 1'b0;

    if (s1_free && d_valid && x_valid) begin
      if (d.seg) begin
        // end of segment
        seq_fire = 1'b1;
        dsc_pop = 1'b1;
        end_pop = 1'b1;
        rel_now = 1'b1;
        seq_pos_next = (x.pos + 15'd31) & 15'h7fe0;
        if (x.drop || quiet_now) begin
          next_item_valid = 1'b1;
          next_item.evt.valid = 1'b1;
          next_item.evt.kind = 3'd4;
          next_item.evt.status = 3'd5;
          next_item.evt.opcode = 4'd0;
          next_item.evt.last = 1'b0;
          seq_sts_drop = 1'b1;
        end
      end else if (!x.seg) begin
        // an FPDU, or the last piece of a spilled one, that ends here
        inv_start = v_valid && inv_go && (inv_state == 2'(INV_IDLE));
        if (v_valid && (!need_lookup || l_valid) && inv_ready) begin
          seq_fire = 1'b1;
          inv_finish = inv_go;
          dsc_pop = 1'b1;
          end_pop = 1'b1;
          cv_pop = 1'b1;
          lk_pop = need_lookup;
          lk_done_next = 1'b0;
          seq_pos_next = x.pos + 15'd1;
          if (d.cont) begin
            if (!silent) begin
              next_item_valid = 1'b1;
              next_item.run = 2'(RUN_DATA);
              next_item.kind = 2'd1;
              next_item.pos = d.pos;
              next_item.len = piece_len;
              next_item.shared = shared_piece;
              item_last_row = piece_last_row;
              next_item.evt.valid = 1'b1;
              next_item.evt.kind = 3'd3;
              next_item.evt.opcode = 4'd0;
              next_item.evt.last = 1'b1;
              next_item.evt.status = crc_bad ? 3'd1 : 3'd0;
              next_item.evt.sm = '0;
              next_item.evt.tm = '0;
              next_item.evt.qn = '0;
              next_item.evt.length = piece_len;
              err_now = crc_bad;
            end
          end else begin
            if (!silent) begin
              // a refused lookup drops only its FPDU; the connection goes to
              // the error state on a header, MSN or CRC error
              err_now = (status != 3'd0) && (status != 3'd4);
              seq_sts_header = (status == 3'd2);
              seq_sts_msn = (status == 3'd3);
              seq_sts_lookup = (status == 3'd4);
            end
            next_item.evt.status = status;
            next_item.evt.lookup = (status == 3'd4) ? (d.inv ? inv_status : l.status) : 3'd0;
            // a refused invalidation reports the STag that it looked up
            if ((status == 3'd4) && d.inv) begin
              next_item.evt.sm = inv_stag;
            end
            next_item.evt.length = d.plen;
            if (d.lk) begin
              next_item_valid = 1'b1;
              if ((status == 3'd0) && !silent && !l.zero) begin
                next_item.run = 2'(RUN_DATA);
                next_item.kind = 2'd0;
                next_item.joinable = 1'b1;
                next_item.closes = d.last;
              end else begin
                next_item.run = 2'(RUN_DROP);
                next_item.kind = 2'd2;
                next_item.len = '0;
              end
              if (!silent && (status != 3'd0)) begin
                next_item.evt.valid = 1'b1;
                next_item.evt.kind = 3'd4;
                next_item.evt.length = '0;
              end else if (!silent && d.last) begin
                next_item.evt.valid = 1'b1;
                next_item.evt.kind = 3'd1;
              end
            end else if (!silent) begin
              next_item_valid = 1'b1;
              next_item.evt.valid = 1'b1;
              if (status != 3'd0) begin
                next_item.evt.kind = 3'd4;
                next_item.evt.length = '0;
              end else begin
                next_item.evt.kind = 3'd2;
                if (d.plen != 14'd0) begin
                  next_item.run = 2'(RUN_DATA);
                  next_item.kind = 2'd1;
                end
              end
            end
          end
        end
      end else if (need_lookup) begin
        // answer for a header whose FPDU turned out to be open or aborted
        if (l_valid) begin
          seq_fire = 1'b1;
          lk_pop = 1'b1;
          lk_done_next = 1'b1;
          if (d.lk) begin
            next_item_valid = 1'b1;
            next_item.run = 2'(RUN_DROP);
            next_item.kind = 2'd2;
            next_item.len = '0;
          end
        end
      end else if (x.open && !x.aborted) begin
        // first or middle piece of a spilled FPDU
        seq_fire = 1'b1;
        dsc_pop = 1'b1;
        lk_done_next = 1'b0;
        seq_pos_next = x.pos;
        if (!silent) begin
          next_item_valid = 1'b1;
          // a segment of marker bytes alone leaves an empty piece, which has no ring run
          next_item.run = piece_empty ? 2'(RUN_NONE) : 2'(RUN_DATA);
          next_item.kind = 2'd1;
          next_item.pos = d.pos;
          next_item.len = piece_len;
          next_item.shared = shared_piece;
          item_last_row = piece_last_row;
          next_item.evt.valid = 1'b1;
          next_item.evt.kind = 3'd3;
          next_item.evt.opcode = 4'd0;
          next_item.evt.last = 1'b0;
          next_item.evt.status = 3'd0;
          next_item.evt.sm = '0;
          next_item.evt.tm = '0;
          next_item.evt.qn = '0;
          next_item.evt.length = piece_len;
          seq_sts_spill = !d.cont;
        end
      end else begin
        // framing lost in this FPDU
        seq_fire = 1'b1;
        dsc_pop = 1'b1;
        lk_done_next = 1'b0;
        seq_pos_next = x.pos;
        if (!silent) begin
          next_item_valid = 1'b1;
          next_item.evt.valid = 1'b1;
          next_item.evt.kind = 3'd4;
          next_item.evt.status = 3'd2;
          next_item.evt.length = '0;
          err_now = 1'b1;
          seq_sts_header = 1'b1;
        end
      end
    end

    next_item.lookups = 5'((next_item.run == 2'(RUN_DROP)) || ((next_item.run == 2'(RUN_DATA)) && (next_item.kind == 2'd0)));
    inv_pop = dsc_pop && d.inv;
    next_item.last_row = item_last_row;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      item_valid <= 1'b0;
      spare_valid <= 1'b0;
      lk_done <= 1'b0;
      seq_pos <= '0;
      shared_ok <= 1'b0;
      last_data_row <= '0;
      ctx_rel_valid <= 1'b0;
      ctx_err_valid <= 1'b0;
      sts_header <= 1'b0;
      sts_msn <= 1'b0;
      sts_lookup <= 1'b0;
      sts_spill <= 1'b0;
      sts_drop <= 1'b0;
      seg_begin <= 1'b1;
      seg_quiet <= 1'b0;
      seq_last_join <= 1'b0;
      inv_skip <= 1'b0;
    end else begin
      if (item_free) begin
        item_valid <= spare_valid || next_item_valid;
        spare_valid <= 1'b0;
      end else if (next_item_valid) begin
        spare_valid <= 1'b1;
      end
      lk_done <= lk_done_next;
      seq_pos <= seq_pos_next;
      if (next_item_valid && (next_item.run == 2'(RUN_DATA))) begin
        shared_ok <= 1'b1;
        last_data_row <= item_last_row;
      end else if (seq_fire && dsc_pop && (d.pos[14:5] != last_data_row)) begin
        shared_ok <= 1'b0;
      end
      ctx_rel_valid <= rel_now;
      ctx_err_valid <= err_now;
      sts_header <= seq_sts_header;
      sts_msn <= seq_sts_msn;
      sts_lookup <= seq_sts_lookup;
      sts_spill <= seq_sts_spill;
      sts_drop <= seq_sts_drop;
      if (dsc_pop) begin
        seg_begin <= d.seg;
        if (seg_begin) begin
          seg_quiet <= silent;
        end
        seq_last_join <= next_item_valid && next_item.joinable;
      end
      inv_skip <= inv_pop && !inv_finish;
    end
  end

  logic          item_gclk;
  logic          spare_gclk;

  rfe_clock_gate u_item_gate (
    .clk       (clk),
    .enable    (item_free && (spare_valid || next_item_valid)),
    .test_mode (test_mode),
    .gclk      (item_gclk)
  );

  rfe_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (next_item_valid),
    .test_mode (test_mode),
    .gclk      (spare_gclk)
  );

  always_ff @(posedge item_gclk) begin
    item <= spare_valid ? spare : next_item;
  end

  always_ff @(posedge spare_gclk) begin
    spare <= next_item;
  end

  always_ff @(posedge clk) begin
    if (rel_now) begin
      ctx_rel_entry <= d.entry;
    end
    if (err_now) begin
      ctx_err_entry <= err_entry_now;
    end
  end

  // run builder: joins the tagged FPDUs of one run

  /* verilator lint_off UNUSEDSIGNAL */
  item_t         pend;
  /* verilator lint_on UNUSEDSIGNAL */
  logic          pend_valid;
  logic [31:0]   pend_to_next;
  logic [13:0]   pend_room;
  logic          join_now;
  logic          run_push;
  logic          run_ready;
  run_t          run_in;
  logic          run_room;
  logic [14:0]   joined_len;
  logic [31:0]   item_to_next;
  logic          next_match;
  logic          hold;
  grp_t          group;
  logic          group_valid;
  logic          group_gap_known;
  logic [14:0]   group_end;
  logic [14:0]   group_gap;
  logic          in_group;
  logic          group_take;
  logic          direct_ok;
  logic          direct;
  logic          grp_push;
  logic          grp_room_one;
  logic          grp_room_two;

  // The item continues the run when pend.addr + pend.len equals its address. The sum is
  // checked bit by bit against the carry that each bit of the item address needs, so
  // no carry chain is formed.
  logic [63:0]   sum_half;
  logic [63:0]   carry_out;
  logic [63:0]   carry_in;
  logic          follows_run;

  assign sum_half = pend.addr ^ 64'(pend.len);
  assign carry_in = sum_half ^ item.addr;
  assign carry_out = (pend.addr & 64'(pend.len)) | (sum_half & ~item.addr);
  assign follows_run = (carry_in == {carry_out[62:0], 1'b0});
  assign joined_len = {1'b0, pend.len} + {1'b0, item.len};

  // An item's extent goes straight to the extent queue when nothing older waits for it.
  // Otherwise extents are kept as groups of equal extents at a fixed stride, so that a
  // run of 31 FPDUs needs few entries. The open group is the pending run's last one, and
  // an item extends it when it has the group's length and starts 20 to 23 bytes (CRC, pad
  // and the next header) after its last extent, with the same pad. The expander takes
  // the open group's extents as they come, so that a held run is fetched while it
  // waits, and the group stays open with no extents left.
  assign group_gap = item.pos - group_end;
  assign in_group = group_valid && (item.len == group.len) && (group_gap[14:2] == 13'd5) &&
                    (!group_gap_known || (group_gap[1:0] == group.gap));

  assign join_now = pend_valid && item_valid && pend.joinable && item.joinable && !pend.closes &&
                    (pend.stag == item.stag) && follows_run &&
                    (joined_len <= 15'd4096) && (pend.lookups != 5'd31) && (in_group || grp_room_two);

  // The pending run waits for its next FPDU only while that FPDU is known to come: its
  // descriptor is at the head and continues the run, or no descriptor has been taken
  // after the one that joined last. next_match is registered and may hold the run one
  // cycle longer than needed.
  assign item_to_next = item.evt.tm + 32'(item.len);

  always_ff @(posedge clk) begin
    if (item_valid) begin
      next_match <= !d_valid || (!d.seg && d.lk && (d.conn == item.evt.conn) && (d.sm == item.stag) &&
                                 (d.tm == item_to_next));
    end else begin
      next_match <= !d_valid || (!d.seg && d.lk && (d.conn == pend.evt.conn) && (d.sm == pend.stag) &&
                                 (d.tm == pend_to_next));
    end
  end

  assign hold = pend.joinable && !pend.closes && (pend.lookups != 5'd31) &&
                (d_valid ? (next_match && (d.plen <= pend_room)) : seq_last_join);

  // a pending run leaves as soon as the next item cannot join it, even if that item
  // must wait, because the run's own groups may be what fills the queue
  assign run_ready = pend_valid && run_room && (!group_valid || (group.count == '0) || grp_room_one);

  always_comb begin
    item_take = 1'b0;
    run_push = 1'b0;
    if (join_now) begin
      item_take = 1'b1;
    end else begin
      run_push = run_ready && (item_valid || !hold);
      item_take = item_valid && (!pend_valid || run_push);
    end
  end

  // a new group keeps one entry free, so that the last group can always leave with its run
  assign grp_push = ((join_now && !in_group) || run_push) && group_valid && (group.count != '0) && !group_take;

  assign run_in = '{run: pend.run, kind: pend.kind, addr: pend.addr, len: pend.len, lookups: pend.lookups, evt: pend.evt};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_valid <= 1'b0;
      group_valid <= 1'b0;
    end else if (item_take) begin
      pend_valid <= 1'b1;
      group_valid <= (item.run == 2'(RUN_DATA));
    end else if (run_push) begin
      pend_valid <= 1'b0;
      group_valid <= 1'b0;
    end
  end

  logic          pend_gclk;

  rfe_clock_gate u_pend_gate (
    .clk       (clk),
    .enable    (item_take),
    .test_mode (test_mode),
    .gclk      (pend_gclk)
  );

  always_ff @(posedge pend_gclk) begin
    if (join_now) begin
      pend.len <= joined_len[13:0];
      pend.closes <= item.closes;
      pend.lookups <= pend.lookups + 5'd1;
      pend.evt <= item.evt;
      pend_room <= pend_room - item.len;
    end else begin
      pend <= item;
      pend_room <= 14'd4096 - item.len;
    end
    pend_to_next <= item_to_next;
    group_end <= item.pos + 15'(item.len);
  end

  logic          group_gclk;

  rfe_clock_gate u_group_gate (
    .clk       (clk),
    .enable    (item_take || group_take),
    .test_mode (test_mode),
    .gclk      (group_gclk)
  );

  always_ff @(posedge group_gclk) begin
    if (join_now && in_group) begin
      if (direct) begin
        group.count <= '0;
      end else if (group_take || (group.count == '0)) begin
        group.pos <= item.pos;
        group.shared <= item.shared;
        group.count <= 5'd1;
      end else begin
        group.count <= group.count + 5'd1;
      end
      group.gap <= group_gap[1:0];
      group_gap_known <= 1'b1;
    end else if (item_take) begin
      group <= '{pos: item.pos, len: item.len, gap: 2'd0, count: direct ? 5'd0 : 5'd1, shared: item.shared};
      group_gap_known <= 1'b0;
    end else begin
      group.count <= '0;
    end
  end

  // group queue and extent expander

  grp_t          grp_mem [GRP_DEPTH];
  logic [GW-1:0] grp_head;
  logic [GW-1:0] grp_tail;
  logic [GW:0]   grp_count;
  logic          grp_pop;
  grp_t          grp_out;
  logic          xp_valid;
  logic [14:0]   xp_pos;
  logic [13:0]   xp_len;
  logic          xp_shared;
  logic [14:0]   xp_tail;
  logic [14:0]   xp_step;
  logic [4:0]    xp_left;
  logic [14:0]   xp_pos_next;
  logic          ext_push;
  ext_t          ext_in;
  logic          ext_room;

  assign grp_room_one = (grp_count < (GW+1)'(GRP_DEPTH));
  assign grp_room_two = (grp_count < (GW+1)'(GRP_DEPTH - 1));
  assign grp_out = grp_mem[grp_head];

  for (genvar i = 0; i < GRP_DEPTH; i++) begin : g_grp
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (grp_push && (grp_tail == GW'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    grp_t entry_q;

    always_ff @(posedge gclk) begin
      entry_q <= group;
    end

    assign grp_mem[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grp_head <= '0;
      grp_tail <= '0;
      grp_count <= '0;
    end else begin
      if (grp_push) begin
        grp_tail <= grp_tail + GW'(1);
      end
      if (grp_pop) begin
        grp_head <= grp_head + GW'(1);
      end
      grp_count <= grp_count + (GW+1)'(grp_push) - (GW+1)'(grp_pop);
    end
  end

  // one extent a cycle into the extent queue, the next group loaded as the last one
  // goes, from the queue or else from the open group
  logic          xp_free;
  logic          xp_load;
  grp_t          xp_source;

  assign direct_ok = !xp_valid && (grp_count == '0) && !(group_valid && (group.count != '0)) && ext_room;
  assign direct = direct_ok && (item.run == 2'(RUN_DATA));
  assign ext_push = xp_valid ? ext_room : (item_take && direct);
  assign xp_free = !xp_valid || (ext_push && (xp_left == 5'd1));
  assign grp_pop = (grp_count != '0) && xp_free;
  assign group_take = (grp_count == '0) && xp_free && group_valid && (group.count != '0);
  assign xp_load = grp_pop || group_take;
  assign xp_source = (grp_count != '0) ? grp_out : group;
  assign xp_pos_next = xp_pos + xp_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      xp_valid <= 1'b0;
    end else if (xp_load) begin
      xp_valid <= 1'b1;
    end else if (xp_valid && ext_push && (xp_left == 5'd1)) begin
      xp_valid <= 1'b0;
    end
  end

  logic          xp_gclk;

  rfe_clock_gate u_xp_gate (
    .clk       (clk),
    .enable    (xp_load || (xp_valid && ext_room)),
    .test_mode (test_mode),
    .gclk      (xp_gclk)
  );

  always_ff @(posedge xp_gclk) begin
    if (xp_load) begin
      xp_pos <= xp_source.pos;
      xp_len <= xp_source.len;
      xp_shared <= xp_source.shared;
      xp_tail <= xp_source.pos + 15'(xp_source.len) - 15'd1;
      xp_step <= 15'(xp_source.len) + 15'd20 + 15'(xp_source.gap);
      xp_left <= xp_source.count;
    end else begin
      xp_pos <= xp_pos_next;
      xp_tail <= xp_tail + xp_step;
      xp_shared <= (xp_pos_next[14:5] == xp_tail[14:5]);
      xp_left <= xp_left - 5'd1;
    end
  end

  // fetch rows, and whether the extent starts a CRC and header after the previous one
  logic [14:0]   in_pos;
  logic [13:0]   in_len;
  logic          in_shared;
  logic [14:0]   ext_in_gap;
  logic [9:0]    ext_in_first;
  logic [9:0]    ext_in_last;
  logic [14:0]   last_ext_end;

  assign in_pos = xp_valid ? xp_pos : item.pos;
  assign in_len = xp_valid ? xp_len : item.len;
  assign in_shared = xp_valid ? xp_shared : item.shared;
  assign ext_in_gap = in_pos - last_ext_end;
  assign ext_in_first = in_pos[14:5];
  assign ext_in_last = xp_valid ? xp_tail[14:5] : item.last_row;

  always_comb begin
    ext_in.pos = in_pos;
    ext_in.len = in_len;
    ext_in.shared = in_shared;
    ext_in.follows = (ext_in_gap >= 15'd20) && (ext_in_gap <= 15'd23);
    ext_in.over = (in_len > 14'd32);
    ext_in.limit = (in_len > 14'd64) ? 6'd63 : 6'(in_len - 14'd1);
    ext_in.fetch_first = in_shared ? ext_in_first + 10'd1 : ext_in_first;
    ext_in.fetch_last = ext_in_last;
    ext_in.fetch_skip = in_shared && (ext_in_first == ext_in_last);
  end

  // run and extent queues

  run_t          run_mem [RUN_DEPTH];
  logic [RW-1:0] run_head;
  logic [RW-1:0] run_tail;
  logic [RW:0]   run_count;
  logic          run_pop;
  run_t          cur;

  ext_t          ext_mem [EXT_DEPTH];
  logic [XW-1:0] ext_head;
  logic [XW-1:0] ext_second;
  logic [XW-1:0] ext_tail;
  logic [XW:0]   ext_count;
  logic          ext_pop;
  logic          ext_write;
  ext_t          ext_after_head;
  ext_t          ext_after_second;
  ext_t          ext_after_third;
  ext_t          ext_next;
  ext_t          ext;
  ext_t          ext2;

  assign run_room = (run_count < (RW+1)'(RUN_DEPTH));
  assign ext_room = (ext_count < (XW+1)'(EXT_DEPTH));
  assign cur = run_mem[run_head];

  for (genvar i = 0; i < RUN_DEPTH; i++) begin : g_run
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (run_push && (run_tail == RW'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    run_t entry_q;

    always_ff @(posedge gclk) begin
      entry_q <= run_in;
    end

    assign run_mem[i] = entry_q;
  end

  // the free tail entry is written whenever an item may go to it, so that the late join
  // decision selects no data, and only ext_push makes it part of the queue
  assign ext_write = xp_valid ? ext_room : (item_valid && direct_ok);

  always_ff @(posedge clk) begin
    if (ext_write) begin
      ext_mem[ext_tail] <= ext_in;
    end
    if (ext_push) begin
      last_ext_end <= in_pos + 15'(in_len);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_head <= '0;
      run_tail <= '0;
      run_count <= '0;
      ext_head <= '0;
      ext_second <= XW'(1);
      ext_tail <= '0;
      ext_count <= '0;
    end else begin
      if (run_push) begin
        run_tail <= run_tail + RW'(1);
      end
      if (run_pop) begin
        run_head <= run_head + RW'(1);
      end
      run_count <= run_count + (RW+1)'(run_push) - (RW+1)'(run_pop);
      if (ext_push) begin
        ext_tail <= ext_tail + XW'(1);
      end
      if (ext_pop) begin
        ext_head <= ext_head + XW'(1);
        ext_second <= ext_second + XW'(1);
      end
      ext_count <= ext_count + (XW+1)'(ext_push) - (XW+1)'(ext_pop);
    end
  end

  // The two head extents are copies of their queue entries, refilled with what those
  // entries hold after this cycle's write, so that the late pop only picks between them.
  always_comb begin
    ext_after_head = ext_mem[ext_head];
    ext_after_second = ext_mem[ext_second];
    ext_after_third = ext_mem[ext_second + XW'(1)];
    if (ext_write && (ext_tail == ext_head)) begin
      ext_after_head = ext_in;
    end
    if (ext_write && (ext_tail == ext_second)) begin
      ext_after_second = ext_in;
    end
    if (ext_write && (ext_tail == ext_second + XW'(1))) begin
      ext_after_third = ext_in;
    end
  end

  assign ext_next = ext_pop ? ext_after_second : ext_after_head;

  always_ff @(posedge clk) begin
    ext <= ext_next;
    ext2 <= ext_pop ? ext_after_third : ext_after_second;
  end

  // row fetch, in extent order, each row once
  // Staging answers two cycles after the request, so up to four reads are in
  // flight and their rows wait in ret_row.

  localparam int RB_DEPTH = 6;
  localparam int BW = $clog2(RB_DEPTH);

  logic [255:0]  rb_data [RB_DEPTH];
  logic [9:0]    rb_row [RB_DEPTH];
  logic [BW:0]   rb_count;
  logic [1:0]    rb_pop;
  logic [BW-1:0] rb_head;
  logic [BW-1:0] rb_slot [3];
  logic [BW-1:0] rb_fill_slot;
  logic [BW:0]   outstanding;
  logic [XW-1:0] fetch_index;
  logic          fetch_started;
  logic [9:0]    fetch_row;
  logic [9:0]    ret_row [RB_DEPTH];
  logic [BW-1:0] ret_head;
  logic [BW-1:0] ret_tail;
  ext_t          fext;
  ext_t          fext_after;
  ext_t          fext_after_next;
  logic          fext_valid;
  logic [9:0]    fetch_target;
  logic          fetch_skip;
  logic          fetch_issue;
  logic          row_written;
  logic [9:0]    written_gap;
  logic [XW:0]   fetch_pending;
  logic          fetch_done;
  logic          stall;
  logic          rot_chunk;

  // the extent being fetched is a copy of its queue entry, refilled as the head extents are
  always_comb begin
    fext_after = ext_mem[fetch_index];
    fext_after_next = ext_mem[fetch_index + XW'(1)];
    if (ext_write && (ext_tail == fetch_index)) begin
      fext_after = ext_in;
    end
    if (ext_write && (ext_tail == fetch_index + XW'(1))) begin
      fext_after_next = ext_in;
    end
  end

  always_ff @(posedge clk) begin
    fext <= fetch_done ? fext_after_next : fext_after;
  end
  assign fext_valid = (fetch_pending != '0);
  assign fetch_target = fetch_started ? fetch_row : fext.fetch_first;
  assign fetch_skip = fext_valid && !fetch_started && fext.fetch_skip;
  assign written_gap = wr_count - fetch_target;
  assign row_written = (written_gap != 10'd0) && (written_gap <= 10'd512);
  // rows popped for the rotate stage stay in use while it stalls
  assign fetch_issue = fext_valid && !fetch_skip && row_written && stg_rd_ready && !(stall && rot_chunk) &&
                       ((rb_count + outstanding) < (BW+1)'(RB_DEPTH));

  assign fetch_done = fetch_skip || (fetch_issue && (fetch_target == fext.fetch_last));
  assign stg_rd_en = fetch_issue;
  assign stg_rd_row = fetch_target[8:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_index <= '0;
      fetch_started <= 1'b0;
      fetch_row <= '0;
      outstanding <= '0;
      fetch_pending <= '0;
      ret_head <= '0;
      ret_tail <= '0;
    end else begin
      if (fetch_skip) begin
        fetch_index <= fetch_index + XW'(1);
      end else if (fetch_issue) begin
        if (fetch_target == fext.fetch_last) begin
          fetch_index <= fetch_index + XW'(1);
          fetch_started <= 1'b0;
        end else begin
          fetch_started <= 1'b1;
          fetch_row <= fetch_target + 10'd1;
        end
      end
      outstanding <= outstanding + (BW+1)'(fetch_issue) - (BW+1)'(stg_rd_valid);
      fetch_pending <= fetch_pending + (XW+1)'(ext_push) - (XW+1)'(fetch_done);
      if (fetch_issue) begin
        ret_tail <= rb_wrap((BW+1)'(ret_tail) + (BW+1)'(1));
      end
      if (stg_rd_valid) begin
        ret_head <= rb_wrap((BW+1)'(ret_head) + (BW+1)'(1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_issue) begin
      ret_row[ret_tail] <= fetch_target;
    end
  end

  // row buffer, a ring of RB_DEPTH rows

  function automatic logic [BW-1:0] rb_wrap(input logic [BW:0] index);
    return (index >= (BW+1)'(RB_DEPTH)) ? BW'(index - (BW+1)'(RB_DEPTH)) : index[BW-1:0];
  endfunction

  // next count and head for each number of rows popped, so that the late pop count
  // only selects
  logic [BW:0]   rb_count_after [4];
  logic [BW-1:0] rb_slot_after [4];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      rb_slot[k] = rb_wrap((BW+1)'(rb_head) + (BW+1)'(k));
    end
    rb_fill_slot = rb_wrap((BW+1)'(rb_head) + rb_count);
    for (int k = 0; k < 4; k++) begin
      rb_count_after[k] = rb_count - (BW+1)'(k) + (BW+1)'(stg_rd_valid);
      rb_slot_after[k] = rb_wrap((BW+1)'(rb_head) + (BW+1)'(k));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rb_count <= '0;
      rb_head <= '0;
    end else begin
      rb_count <= rb_count_after[rb_pop];
      rb_head <= rb_slot_after[rb_pop];
    end
  end

  for (genvar i = 0; i < RB_DEPTH; i++) begin : g_rb
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (stg_rd_valid && (rb_fill_slot == BW'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    logic [255:0] data_q;
    logic [9:0]   row_q;

    always_ff @(posedge gclk) begin
      data_q <= stg_rd_data;
      row_q <= ret_row[ret_head];
    end

    assign rb_data[i] = data_q;
    assign rb_row[i] = row_q;
  end

  // byte rotate right by a lane count, five levels
  function automatic logic [255:0] rotate_lanes(input logic [255:0] value, input logic [4:0] lanes);
    logic [255:0] result;
    result = value;
    if (lanes[0]) begin
      result = {result[7:0], result[255:8]};
    end
    if (lanes[1]) begin
      result = {result[15:0], result[255:16]};
    end
    if (lanes[2]) begin
      result = {result[31:0], result[255:32]};
    end
    if (lanes[3]) begin
      result = {result[63:0], result[255:64]};
    end
    if (lanes[4]) begin
      result = {result[127:0], result[255:128]};
    end
    return result;
  endfunction

  // data engine, stage e1: pick the chunk and its selects
  // The head extent's read position and remaining length are kept in registers, taken
  // from the next extent while the head is fresh, and the run's remaining length once
  // its first chunk has gone, so that no adder or queue select sits between the queue
  // heads and the chunk decision.

  logic          run_fresh;
  logic [13:0]   run_left_q;
  logic [13:0]   run_left;
  logic          head_fresh;
  logic [4:0]    fill;
  logic          flush_pending;
  logic          keeping;
  logic [14:0]   q;
  logic [9:0]    q_row;
  logic [4:0]    q_rel;
  logic [13:0]   ext_rem;
  logic [5:0]    chunk;
  logic          need_second;
  logic          wbase;
  logic          window_ok;
  logic [BW-1:0] window_low;
  logic [BW-1:0] window_high;
  logic [6:0]    hi;
  logic          chunk_last;
  logic          ext_done;
  logic          e1_chunk;
  logic          e1_drop;
  logic          e1_flush;
  logic          e1_event;
  logic          evq_room;
  logic [14:0]   q_after;
  logic          keep_last;
  logic          next_shared;
  logic [6:0]    q2_gap;
  logic [5:0]    q2_rel;
  logic          second_ok;
  logic [4:0]    split;
  logic [31:0]   lane_first;
  logic [5:0]    slot_low;
  logic [5:0]    slot_high;
  logic [1:0]    rows_used;
  logic [7:0]    runs_issued;
  logic [7:0]    runs_done;
  logic [RB_DEPTH-1:0] row_match;
  logic [RB_DEPTH-1:0] row_next_match;

  assign run_left = run_fresh ? cur.len : run_left_q;
  assign q = {q_row, q_rel};
  assign chunk = ext_done ? ext_rem[5:0] : 6'd32;
  assign need_second = (6'(q_rel) + chunk) > 6'd32;
  assign wbase = head_fresh && keeping && !ext.shared;

  for (genvar i = 0; i < RB_DEPTH; i++) begin : g_row_match
    assign row_match[i] = (rb_row[i] == q_row);
    assign row_next_match[i] = ((rb_row[i] - 10'd1) == q_row);
  end

  assign window_ok = wbase ? ((rb_count >= (BW+1)'(2)) && row_match[rb_slot[1]] && (!need_second || (rb_count >= (BW+1)'(3))))
                           : ((rb_count >= (BW+1)'(1)) && row_match[rb_slot[0]] && (!need_second || (rb_count >= (BW+1)'(2))));
  assign window_low = wbase ? rb_slot[1] : rb_slot[0];
  assign window_high = wbase ? rb_slot[2] : rb_slot[1];
  assign chunk_last = (run_left == 14'(chunk));
  assign q_after = q + 15'(chunk);
  assign next_shared = ext2.shared;
  assign keep_last = !((ext_count >= (XW+1)'(2)) && !next_shared);

  // within a joined run the same cycle also takes the head of the next extent, when it
  // lies in the window, so that a run drains at 32 bytes a cycle whatever its FPDU sizes
  // The next extent follows this one by 20 to 23 bytes and this chunk ends the extent,
  // so the next extent starts less than 128 bytes above the window and only the low
  // seven bits of its distance are formed.
  logic [5:0]    room;
  logic [6:0]    window_room;
  logic          pick_limit;
  logic          pick_window;
  logic [7:0]    end_by_room;
  logic [7:0]    end_by_limit;
  logic [6:0]    q2_end;
  logic          second_far;
  logic          second_base;
  logic          second_row_ok;
  logic [6:0]    hi_room;
  logic [6:0]    hi_window;
  logic [6:0]    hi_limit;
  logic [13:0]   run_left_room;
  logic [13:0]   run_left_window;
  logic [13:0]   run_left_limit;
  logic [9:0]    head_row_second;
  logic [13:0]   head_left_second;
  logic          head_over_second;

  assign q2_gap = {2'(ext2.pos[6:5] - q_row[1:0]), ext2.pos[4:0]};
  assign q2_rel = q2_gap[5:0];
  // room matters only when the second chunk is taken, and the head extent then ends in
  // this chunk, so room is formed without the chunk select
  assign room = 6'd32 - ext_rem[5:0];
  assign window_room = 7'd64 - 7'(q2_rel);
  assign pick_limit = (7'(ext2.limit) < 7'(room)) && (7'(ext2.limit) < window_room);
  assign pick_window = !pick_limit && (window_room < 7'(room));

  // end of the second chunk from the window base, one candidate for each limit
  assign end_by_room = 8'(q2_gap) + 8'(room);
  assign end_by_limit = 8'(q2_gap) + 8'(ext2.limit);
  always_comb begin
    if (pick_limit) begin
      q2_end = 7'(end_by_limit);
    end else if (pick_window) begin
      q2_end = 7'd64;
    end else begin
      q2_end = 7'(end_by_room);
    end
  end

  assign second_far = pick_limit ? (end_by_limit > 8'd32) : (pick_window || (end_by_room > 8'd32));
  assign second_row_ok = wbase ? ((rb_count >= (BW+1)'(3)) && row_next_match[rb_slot[2]])
                               : ((rb_count >= (BW+1)'(2)) && row_next_match[rb_slot[1]]);
  assign second_base = ext_done && !chunk_last && (ext_count >= (XW+1)'(2)) && !q2_gap[6] && ext2.follows &&
                       (room != 6'd0) && (ext2.limit != 6'd0);
  assign second_ok = second_base && (!second_far || second_row_ok);

  assign split = fill + chunk[4:0];

  // fill, run and head updates for each limit, picked once second_ok is known
  assign hi_room = 7'(fill) + 7'd32;
  assign hi_window = 7'(fill) + 7'(chunk) + window_room;
  assign hi_limit = 7'(fill) + 7'(chunk) + 7'(ext2.limit);
  assign run_left_room = run_left - 14'd32;
  assign run_left_window = run_left - 14'(chunk) - 14'(window_room);
  assign run_left_limit = run_left - 14'(chunk) - 14'(ext2.limit);
  // the second chunk is at most 32 bytes and shorter than its extent, so only the low
  // six bits are subtracted and a borrow takes the upper bits less one
  logic [6:0]    low_room;
  logic [6:0]    low_window;
  logic [6:0]    low_limit;
  logic [6:0]    low_by_pick;
  logic [7:0]    high_less;
  logic [7:0]    high_second;

  assign low_room = 7'(ext2.len[5:0]) - 7'(room);
  assign low_window = 7'(ext2.len[5:0]) - window_room;
  assign low_limit = 7'(ext2.len[5:0]) - 7'(ext2.limit);
  assign high_less = ext2.len[13:6] - 8'd1;

  always_comb begin
    if (!second_ok) begin
      hi = 7'(fill) + 7'(chunk);
    end else if (pick_limit) begin
      hi = hi_limit;
    end else if (pick_window) begin
      hi = hi_window;
    end else begin
      hi = hi_room;
    end
  end

  always_comb begin
    if (pick_limit) begin
      low_by_pick = low_limit;
    end else if (pick_window) begin
      low_by_pick = low_window;
    end else begin
      low_by_pick = low_room;
    end
  end

  assign high_second = low_by_pick[6] ? high_less : ext2.len[13:6];
  assign head_left_second = {high_second, low_by_pick[5:0]};
  assign head_over_second = (low_by_pick[6] ? (ext2.len[13:6] > 8'd1) : (ext2.len[13:6] != 8'd0)) ||
                            (low_by_pick[5:0] > 6'd32);

  assign head_row_second = q_row + 10'(q2_end[6:5]);

  // Lane j of the beat takes window byte q_rel + ((j - fill) mod 32). That byte sits
  // in lane (j + q_rel - fill) mod 32 of the low row when that lane is at or above
  // q_rel and of the high row otherwise, so one row select and one 32-lane rotate
  // serve each source. The second source is the next extent of a joined run.
  logic [31:0]   low_first;
  logic [31:0]   low_second;

  assign low_first = 32'hffff_ffff << q_rel;
  assign low_second = q2_rel[5] ? 32'd0 : (32'hffff_ffff << q2_rel[4:0]);

  for (genvar j = 0; j < 32; j++) begin : g_lane
    logic [4:0] offset;

    assign offset = 5'(j) - fill;
    assign lane_first[j] = (6'(offset) < chunk);
  end

  for (genvar i = 0; i < RB_DEPTH; i++) begin : g_slot
    assign slot_low[i] = (window_low == BW'(i));
    assign slot_high[i] = (window_high == BW'(i));
  end

  always_comb begin
    e1_chunk = 1'b0;
    e1_drop = 1'b0;
    e1_flush = 1'b0;
    e1_event = 1'b0;
    run_pop = 1'b0;
    ext_pop = 1'b0;
    rb_pop = 2'd0;
    rows_used = 2'd0;
    if (!stall) begin
      if (flush_pending) begin
        e1_flush = 1'b1;
      end else if (run_count != '0) begin
        if (cur.run == 2'(RUN_NONE)) begin
          if (evq_room) begin
            e1_event = cur.evt.valid;
            run_pop = 1'b1;
          end
        end else if (cur.run == 2'(RUN_DROP)) begin
          if (evq_room) begin
            e1_drop = 1'b1;
            e1_event = cur.evt.valid;
            run_pop = 1'b1;
          end
        end else if ((ext_count != '0) && window_ok && (evq_room || !chunk_last)) begin
          e1_chunk = 1'b1;
          e1_event = chunk_last && cur.evt.valid;
          run_pop = chunk_last;
          ext_pop = ext_done;
          // keep the row that holds the end of an extent while the next one may start in it
          if (second_ok) begin
            rows_used = q2_end[6:5];
          end else if (ext_done && keep_last) begin
            rows_used = 2'(10'((q_after - 15'd1) >> 5) - q_row);
          end else if (ext_done) begin
            rows_used = 2'(10'((q_after - 15'd1) >> 5) - q_row) + 2'd1;
          end else begin
            rows_used = 2'(q_after[14:5] - q_row);
          end
          rb_pop = 2'(wbase) + rows_used;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_fresh <= 1'b1;
      head_fresh <= 1'b1;
      fill <= '0;
      flush_pending <= 1'b0;
      keeping <= 1'b0;
      runs_issued <= '0;
    end else begin
      if (e1_flush) begin
        flush_pending <= 1'b0;
        fill <= '0;
      end
      if (e1_chunk) begin
        if (chunk_last) begin
          run_fresh <= 1'b1;
          fill <= '0;
          // a last chunk takes no second one
          flush_pending <= (7'(fill) + 7'(chunk) > 7'd32);
        end else begin
          run_fresh <= 1'b0;
          fill <= hi[4:0];
        end
        if (second_ok) begin
          head_fresh <= 1'b0;
        end else if (ext_done) begin
          head_fresh <= 1'b1;
          keeping <= keep_last;
        end else begin
          head_fresh <= 1'b0;
        end
      end
      if ((e1_chunk && chunk_last) || e1_drop) begin
        runs_issued <= runs_issued + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (e1_chunk) begin
      if (!second_ok) begin
        run_left_q <= run_left - 14'(chunk);
      end else if (pick_limit) begin
        run_left_q <= run_left_limit;
      end else if (pick_window) begin
        run_left_q <= run_left_window;
      end else begin
        run_left_q <= run_left_room;
      end
    end
  end

  // head extent read position and length
  always_ff @(posedge clk) begin
    if (e1_chunk && second_ok) begin
      q_row <= head_row_second;
      q_rel <= q2_end[4:0];
      ext_rem <= head_left_second;
      ext_done <= !head_over_second;
    end else if (e1_chunk && !ext_done) begin
      q_row <= q_row + 10'd1;
      ext_rem <= ext_rem - 14'd32;
      ext_done <= (ext_rem <= 14'd64);
    end else if (e1_chunk || head_fresh) begin
      q_row <= ext_next.pos[14:5];
      q_rel <= ext_next.pos[4:0];
      ext_rem <= ext_next.len;
      ext_done <= !ext_next.over;
    end
  end

  // stage rot: the registered selects read the window and rotate it

  logic          rot_valid;
  logic          rot_drop;
  logic          rot_flush;
  logic [6:0]    rot_hi;
  logic          rot_last;
  logic          rot_first;
  logic [1:0]    rot_kind;
  logic [63:0]   rot_addr;
  logic [13:0]   rot_len;
  logic [4:0]    rot_lookups;
  logic [5:0]    rot_slot_low;
  logic [5:0]    rot_slot_high;
  logic [31:0]   rot_low_first;
  logic [31:0]   rot_low_second;
  logic [4:0]    rot_lanes_first;
  logic [4:0]    rot_lanes_second;
  logic [31:0]   rot_lane_first;
  logic [4:0]    rot_fill;
  logic [31:0]   below_hi;
  logic [31:0]   rot_take;
  logic [255:0]  row_low;
  logic [255:0]  row_high;
  logic [255:0]  source_first;
  logic [255:0]  source_second;
  logic [255:0]  rotated_first;
  logic [255:0]  rotated_second;
  logic [255:0]  rot_merged;
  logic          rot_gclk;
  logic          rot_data_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rot_valid <= 1'b0;
    end else if (!stall) begin
      rot_valid <= e1_chunk || e1_drop || e1_flush;
    end
  end

  rfe_clock_gate u_rot_gate (
    .clk       (clk),
    .enable    (!stall),
    .test_mode (test_mode),
    .gclk      (rot_gclk)
  );

  rfe_clock_gate u_rot_data_gate (
    .clk       (clk),
    .enable    (!stall && e1_chunk),
    .test_mode (test_mode),
    .gclk      (rot_data_gclk)
  );

  always_ff @(posedge rot_gclk) begin
    rot_chunk <= e1_chunk;
    rot_drop <= e1_drop;
    rot_flush <= e1_flush;
    rot_hi <= hi;
    rot_last <= chunk_last;
    rot_first <= run_fresh;
    rot_kind <= cur.kind;
    rot_addr <= cur.addr;
    rot_len <= cur.len;
    rot_lookups <= cur.lookups;
  end

  always_ff @(posedge rot_data_gclk) begin
    rot_slot_low <= slot_low;
    rot_slot_high <= slot_high;
    rot_low_first <= low_first;
    rot_low_second <= low_second;
    rot_lanes_first <= q_rel - fill;
    rot_lanes_second <= q2_rel[4:0] - split;
    rot_lane_first <= lane_first;
    rot_fill <= fill;
  end

  // popped rows are still read here, see fetch_issue
  always_comb begin
    row_low = '0;
    row_high = '0;
    for (int i = 0; i < RB_DEPTH; i++) begin
      row_low = row_low | (rb_data[i] & {256{rot_slot_low[i]}});
      row_high = row_high | (rb_data[i] & {256{rot_slot_high[i]}});
    end
  end

  for (genvar i = 0; i < 32; i++) begin : g_source
    assign source_first[8*i +: 8] = rot_low_first[i] ? row_low[8*i +: 8] : row_high[8*i +: 8];
    assign source_second[8*i +: 8] = rot_low_second[i] ? row_low[8*i +: 8] : row_high[8*i +: 8];
  end

  assign rotated_first = rotate_lanes(source_first, rot_lanes_first);
  assign rotated_second = rotate_lanes(source_second, rot_lanes_second);

  assign below_hi = rot_hi[5] ? 32'hffff_ffff : ~(32'hffff_ffff << rot_hi[4:0]);
  assign rot_take = (32'hffff_ffff << rot_fill) & below_hi;

  for (genvar j = 0; j < 32; j++) begin : g_merge
    assign rot_merged[8*j +: 8] = rot_lane_first[j] ? rotated_first[8*j +: 8] : rotated_second[8*j +: 8];
  end

  // stage e2: merge with the carried bytes and form the beat

  logic          e2_valid;
  logic          e2_chunk;
  logic          e2_drop;
  logic          e2_flush;
  logic [255:0]  e2_rot;
  logic [31:0]   e2_take;
  logic [6:0]    e2_hi;
  logic          e2_last;
  logic          e2_first;
  logic [1:0]    e2_kind;
  logic [63:0]   e2_addr;
  logic [13:0]   e2_len;
  logic [4:0]    e2_lookups;
  logic [255:0]  carry;
  logic [5:0]    carry_count;
  logic          first_due;
  logic [1:0]    hdr_kind;
  logic [63:0]   hdr_addr;
  logic [13:0]   hdr_len;
  logic [4:0]    hdr_lookups;
  logic [255:0]  e2_merged;
  logic          beat_valid;
  logic          beat_first;
  logic          beat_last;
  logic [1:0]    beat_kind;
  logic [63:0]   beat_addr;
  logic [13:0]   beat_len;
  logic [4:0]    beat_lookups;
  logic [255:0]  beat_data;
  logic [5:0]    beat_bytes;
  logic          e2_gclk;
  logic          e2_rot_gclk;
  logic          carry_gclk;
  logic          hdr_gclk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      e2_valid <= 1'b0;
    end else if (!stall) begin
      e2_valid <= rot_valid;
    end
  end

  rfe_clock_gate u_e2_gate (
    .clk       (clk),
    .enable    (!stall),
    .test_mode (test_mode),
    .gclk      (e2_gclk)
  );

  rfe_clock_gate u_e2_rot_gate (
    .clk       (clk),
    .enable    (!stall && rot_chunk),
    .test_mode (test_mode),
    .gclk      (e2_rot_gclk)
  );

  always_ff @(posedge e2_gclk) begin
    e2_chunk <= rot_chunk;
    e2_drop <= rot_drop;
    e2_flush <= rot_flush;
    e2_hi <= rot_hi;
    e2_last <= rot_last;
    e2_first <= rot_first;
    e2_kind <= rot_kind;
    e2_addr <= rot_addr;
    e2_len <= rot_len;
    e2_lookups <= rot_lookups;
  end

  always_ff @(posedge e2_rot_gclk) begin
    e2_rot <= rot_merged;
    e2_take <= rot_take;
  end

  for (genvar j = 0; j < 32; j++) begin : g_beat
    assign e2_merged[8*j +: 8] = e2_take[j] ? e2_rot[8*j +: 8] : carry[8*j +: 8];
  end

  always_comb begin
    beat_valid = 1'b0;
    beat_first = 1'b0;
    beat_last = 1'b0;
    beat_kind = hdr_kind;
    beat_addr = hdr_addr;
    beat_len = hdr_len;
    beat_lookups = hdr_lookups;
    beat_data = e2_merged;
    beat_bytes = 6'd32;
    if (e2_valid) begin
      if (e2_drop) begin
        beat_valid = 1'b1;
        beat_first = 1'b1;
        beat_last = 1'b1;
        beat_kind = 2'd2;
        beat_addr = e2_addr;
        beat_len = '0;
        beat_lookups = e2_lookups;
        beat_bytes = 6'd0;
      end else if (e2_flush) begin
        beat_valid = 1'b1;
        beat_first = first_due;
        beat_last = 1'b1;
        beat_data = carry;
        beat_bytes = carry_count;
      end else if (e2_chunk) begin
        if (e2_first) begin
          beat_kind = e2_kind;
          beat_addr = e2_addr;
          beat_len = e2_len;
          beat_lookups = e2_lookups;
        end
        beat_first = e2_first || first_due;
        beat_valid = (e2_hi >= 7'd32) || e2_last;
        beat_last = e2_last && (e2_hi <= 7'd32);
        beat_bytes = (e2_hi >= 7'd32) ? 6'd32 : e2_hi[5:0];
      end
    end
  end

  // carried bytes, lanes above carry_count are never read
  rfe_clock_gate u_carry_gate (
    .clk       (clk),
    .enable    (!stall && e2_valid && e2_chunk && ((e2_hi >= 7'd32) || !e2_last)),
    .test_mode (test_mode),
    .gclk      (carry_gclk)
  );

  always_ff @(posedge carry_gclk) begin
    carry <= (e2_hi >= 7'd32) ? e2_rot : e2_merged;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count <= '0;
      first_due <= 1'b0;
    end else if (!stall && e2_valid) begin
      if (e2_flush || e2_drop) begin
        carry_count <= '0;
        first_due <= 1'b0;
      end else if (e2_chunk) begin
        if (e2_hi >= 7'd32) begin
          carry_count <= 6'(e2_hi - 7'd32);
        end else if (e2_last) begin
          carry_count <= '0;
        end else begin
          carry_count <= e2_hi[5:0];
        end
        first_due <= (e2_first || first_due) && !beat_valid;
      end
    end
  end

  rfe_clock_gate u_hdr_gate (
    .clk       (clk),
    .enable    (!stall && e2_valid && e2_chunk && e2_first),
    .test_mode (test_mode),
    .gclk      (hdr_gclk)
  );

  always_ff @(posedge hdr_gclk) begin
    hdr_kind <= e2_kind;
    hdr_addr <= e2_addr;
    hdr_len <= e2_len;
    hdr_lookups <= e2_lookups;
  end

  // placement port, output register and a skid queue of two entries
  // The engine runs on while one beat waits in the skid queue and stops only once both
  // entries are full. A write port that takes an extra W beat at the end of an
  // unaligned run then costs no engine cycle when a bubble of the engine follows
  // within the next run, as the short last chunk of an extent does.

  beat_t         beat;
  beat_t         skid_mem [2];
  beat_t         plc_next;
  logic          skid_valid;
  logic          skid_full;
  logic          skid_head;
  logic          skid_tail;
  logic [1:0]    skid_count;
  logic [1:0]    skid_count_next;
  logic          skid_push;
  logic          skid_pop;
  logic          beat_push;
  logic          plc_load;
  logic          plc_gclk;

  assign beat = '{first: beat_first, last: beat_last, kind: beat_kind, addr: beat_addr, len: beat_len,
                  lookups: beat_lookups, data: beat_data, bytes: beat_bytes};

  assign stall = skid_full;
  assign beat_push = beat_valid && !stall;
  assign plc_load = !plc_valid || plc_ready;
  assign skid_count = {skid_full, skid_valid && !skid_full};
  assign skid_tail = skid_head ^ skid_count[0];
  assign skid_pop = plc_load && skid_valid;
  assign skid_push = beat_push && !(plc_load && !skid_valid);
  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plc_valid <= 1'b0;
      skid_valid <= 1'b0;
      skid_full <= 1'b0;
      skid_head <= 1'b0;
    end else begin
      if (plc_load) begin
        plc_valid <= skid_valid || beat_push;
      end
      skid_valid <= (skid_count_next != 2'd0);
      skid_full <= (skid_count_next == 2'd2);
      if (skid_pop) begin
        skid_head <= !skid_head;
      end
    end
  end

  // the tail entry takes every beat pushed, and only skid_push makes it part of the queue
  for (genvar i = 0; i < 2; i++) begin : g_skid
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat_push && (skid_tail == 1'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    beat_t entry_q;

    always_ff @(posedge gclk) begin
      entry_q <= beat;
    end

    assign skid_mem[i] = entry_q;
  end

  assign plc_next = skid_valid ? skid_mem[skid_head] : beat;

  // plc_ready only opens this gate, so the pin drives no data select
  rfe_clock_gate u_plc_gate (
    .clk       (clk),
    .enable    (plc_load),
    .test_mode (test_mode),
    .gclk      (plc_gclk)
  );

  always_ff @(posedge plc_gclk) begin
    plc_first <= plc_next.first;
    plc_last <= plc_next.last;
    plc_kind <= plc_next.kind;
    plc_addr <= plc_next.addr;
    plc_len <= plc_next.len;
    plc_lookups <= (plc_next.first && (plc_next.kind != 2'd1)) ? plc_next.lookups : 5'd0;
    plc_data <= plc_next.data;
    plc_bytes <= plc_next.bytes;
  end

  // plc_ready reaches only this gate's enable. as a register enable it started
  // the count's carry chain and came 90 ps late at placement
  logic runs_gclk;

  rfe_clock_gate u_runs_gate (
    .clk       (clk),
    .enable    (!rst_n || (plc_valid && plc_ready && plc_last)),
    .test_mode (test_mode),
    .gclk      (runs_gclk)
  );

  always_ff @(posedge runs_gclk) begin
    if (!rst_n) begin
      runs_done <= '0;
    end else if (plc_valid && plc_last) begin
      runs_done <= runs_done + 8'd1;
    end
  end

  // events wait until every beat of their run has been accepted

  evt_t          evq_mem [EVT_DEPTH];
  logic [7:0]    evq_need [EVT_DEPTH];
  logic [VW-1:0] evq_head;
  logic [VW-1:0] evq_tail;
  logic [VW:0]   evq_count;
  logic          evq_pop;
  logic          runs_far;
  logic [7:0]    need_in;
  logic [7:0]    need_gap;
  logic          evt_skid_valid;
  logic [127:0]  evt_skid_data;
  logic [127:0]  evt_word;
  /* verilator lint_off UNUSEDSIGNAL */
  evt_t          eh;
  /* verilator lint_on UNUSEDSIGNAL */

  assign evq_room = (evq_count < (VW+1)'(EVT_DEPTH)) && !runs_far;
  assign need_in = (cur.run != 2'(RUN_NONE)) ? runs_issued + 8'd1 : runs_issued;
  assign eh = evq_mem[evq_head];
  assign need_gap = runs_done - evq_need[evq_head];
  assign evq_pop = (evq_count != '0) && (need_gap < 8'd128) && !evt_skid_valid;

  // A free tail entry is written whenever a run waits, and only e1_event adds it to the
  // queue, so that the gate enables come from registers. need_in counts the head run by
  // its kind, which matches the chunk or drop that ends it.
  for (genvar i = 0; i < EVT_DEPTH; i++) begin : g_evq
    logic gclk;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (evq_room && !stall && (run_count != '0) && (evq_tail == VW'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    evt_t       entry_q;
    logic [7:0] need_q;

    always_ff @(posedge gclk) begin
      entry_q <= cur.evt;
      need_q <= need_in;
    end

    assign evq_mem[i] = entry_q;
    assign evq_need[i] = need_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evq_head <= '0;
      evq_tail <= '0;
      evq_count <= '0;
    end else begin
      if (e1_event) begin
        evq_tail <= evq_tail + VW'(1);
      end
      if (evq_pop) begin
        evq_head <= evq_head + VW'(1);
      end
      evq_count <= evq_count + (VW+1)'(e1_event) - (VW+1)'(evq_pop);
    end
  end

  // the ring offset field carries the event's run count, which the top replaces
  assign evt_word = {5'd0, eh.qn, 8'd0, evq_need[evq_head], eh.length, eh.tm, eh.sm, eh.lookup, eh.status, eh.last,
                     eh.opcode, eh.conn, 2'd0, 1'b0, eh.kind};

  // runs beyond the oldest event not yet handed over
  // The top keeps the write errors of runs that complete before their event
  // arrives for the last 16 runs only. The distance is registered, so it can
  // reach 13 with the limit at 12.
  logic [7:0]    oldest_need;

  assign oldest_need = evt_valid ? evt_data[110:103] : evq_need[evq_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      runs_far <= 1'b0;
    end else begin
      runs_far <= (evt_valid || (evq_count != '0)) && ((runs_issued - oldest_need) >= 8'd12);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_skid_valid <= 1'b0;
    end else begin
      if (!evt_valid || evt_ready) begin
        evt_valid <= evt_skid_valid || evq_pop;
        evt_skid_valid <= 1'b0;
      end else if (evq_pop) begin
        evt_skid_valid <= 1'b1;
      end
    end
  end

  logic          evt_skid_gclk;
  logic          evt_gclk;

  rfe_clock_gate u_evt_skid_gate (
    .clk       (clk),
    .enable    (evq_pop),
    .test_mode (test_mode),
    .gclk      (evt_skid_gclk)
  );

  rfe_clock_gate u_evt_gate (
    .clk       (clk),
    .enable    (!evt_valid || evt_ready),
    .test_mode (test_mode),
    .gclk      (evt_gclk)
  );

  always_ff @(posedge evt_skid_gclk) begin
    evt_skid_data <= evt_word;
  end

  always_ff @(posedge evt_gclk) begin
    evt_data <= evt_skid_valid ? evt_skid_data : evt_word;
  end

  // staging space still in use

  logic [9:0]    free_next;

  always_comb begin
    if (ext_count != '0) begin
      free_next = q_row;
    end else if (xp_valid) begin
      free_next = xp_pos[14:5];
    end else if (grp_count != '0) begin
      free_next = grp_out.pos[14:5];
    end else if (group_valid && (group.count != '0)) begin
      free_next = group.pos[14:5];
    end else if (item_valid && (item.run == 2'(RUN_DATA))) begin
      free_next = item.pos[14:5];
    end else if (spare_valid && (spare.run == 2'(RUN_DATA))) begin
      free_next = spare.pos[14:5];
    end else begin
      free_next = seq_pos[14:5];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_row <= '0;
    end else begin
      free_row <= free_next;
    end
  end

endmodule
