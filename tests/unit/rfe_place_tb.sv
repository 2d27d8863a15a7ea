module rfe_place_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  longint unsigned cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // framed stream driven by the bench
  logic         fr_valid = 1'b0;
  logic         fr_ready;
  logic [255:0] fr_data = '0;
  logic [5:0]   fr_count = '0;
  logic         fr_repeat = 1'b0;
  logic         fr_first = 1'b0;
  logic         fr_last = 1'b0;
  logic [7:0]   fr_conn = '0;
  logic [3:0]   fr_entry = '0;
  logic         fr_cont = 1'b0;
  logic         fr_open = 1'b0;
  logic         fr_start_valid = 1'b0;
  logic [4:0]   fr_start_lane = '0;
  logic         fr_end_valid = 1'b0;
  logic [4:0]   fr_end_lane = '0;
  logic         fr_drop = 1'b0;
  logic         fr_abort = 1'b0;
  logic         cv_valid = 1'b0;
  logic         cv_ok = 1'b0;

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

  logic         lkq_valid;
  logic         lkq_ready = 1'b1;
  logic         lkq_op;
  logic [31:0]  lkq_stag;
  logic [63:0]  lkq_to;
  logic [13:0]  lkq_len;
  logic [15:0]  lkq_pd;
  logic         lkr_valid = 1'b0;
  logic [2:0]   lkr_status = '0;
  logic [63:0]  lkr_addr = '0;
  logic         lkr_zero = 1'b0;

  logic         plc_valid;
  logic         plc_ready = 1'b1;
  logic         plc_first;
  logic         plc_last;
  logic [1:0]   plc_kind;
  logic [63:0]  plc_addr;
  logic [13:0]  plc_len;
  logic [255:0] plc_data;
  logic [5:0]   plc_bytes;
  logic [4:0]   plc_lookups;
  logic         evt_valid;
  logic         evt_ready = 1'b1;
  logic [127:0] evt_data;
  logic         sts_header;
  logic         sts_msn;
  logic         sts_lookup;
  logic         sts_spill;
  logic         sts_drop;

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

  rfe_fpdu_align u_align (.*);
  rfe_ddp_parse u_parse (.*);

  rfe_staging u_staging (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .wr_en    (stg_wr_en),
    .wr_row   (stg_wr_row),
    .wr_data  (stg_wr_data),
    .rd_en    (stg_rd_en),
    .rd_row   (stg_rd_row),
    .rd_ready (stg_rd_ready),
    .rd_valid (stg_rd_valid),
    .rd_data  (stg_rd_data)
  );

  rfe_place u_place (.*);

  // context model

  logic [31:0] ctx_msn [16];
  logic        ctx_known [16];
  logic [15:0] ctx_pd [16];
  logic        ctx_perr [16];
  int          releases = 0;

  assign ctx_prs_msn = ctx_msn[ctx_prs_entry];
  assign ctx_prs_msn_known = ctx_known[ctx_prs_entry];
  assign ctx_prs_pd = ctx_pd[ctx_prs_entry];
  assign ctx_prs_perr = ctx_perr[ctx_prs_entry];

  always @(posedge clk) begin
    if (ctx_prs_we) begin
      ctx_msn[ctx_prs_wentry] <= ctx_prs_wmsn;
      ctx_known[ctx_prs_wentry] <= ctx_prs_wmsn_known;
    end
    if (ctx_err_valid) begin
      ctx_perr[ctx_err_entry] <= 1'b1;
    end
    if (ctx_rel_valid) begin
      releases++;
    end
  end

  // stimulus and model

  class Fpdu;
    int              start;
    int              stop;
    bit              tag_bit;
    int              opcode;
    bit              last;
    int unsigned     stag;
    longint unsigned to;
    int unsigned     qn;
    int unsigned     msn;
    int unsigned     mo;
    int              plen;
    bit              crc_ok;
    bit              hdr_err;
    bit              aborted;
    byte unsigned    payload [$];
  endclass

  class Conn;
    int           id;
    int           entry;
    byte unsigned stream [$];
    Fpdu          fpdus [$];
    int           sent;
    bit           dead;
    int unsigned  msn_exp;
    bit           known;
    int unsigned  next_msn;
  endclass

  class Pass;
    byte unsigned data [32];
    int           count;
    bit           repeat_pass;
    bit           first;
    bit           last;
    int           conn;
    int           entry;
    bit           cont;
    bit           open;
    bit           start_valid;
    int           start_lane;
    bit           end_valid;
    int           end_lane;
    bit           end_ok;
    bit           drop;
    bit           abort;
    int           segment;
  endclass

  class ExpRun;
    int              kind;
    int              lookups;
    longint unsigned addr;
    int unsigned     stag;
    bit              last;
    int              segment;
    byte unsigned    data [$];
  endclass

  class ExpEvt;
    int          kind;
    int          conn;
    int          opcode;
    bit          last;
    int          status;
    int          lookup;
    int unsigned sm;
    int unsigned tm;
    int          length;
    int          qn;
    int          after_run;
    int          after_inv;
  endclass

  class ExpLookup;
    bit              op;
    int unsigned     stag;
    longint unsigned to;
    int              len;
    int              pd;
    int              status;
    longint unsigned addr;
  endclass

  Conn       conns [16];
  Pass       pass_q [$];
  ExpRun     exp_runs [$];
  ExpEvt     exp_evts [$];
  ExpLookup  exp_lookups [$];
  ExpLookup  exp_invs [$];
  int        invs_expected = 0;
  int        invs_answered = 0;
  int        runs_expected = 0;
  int        runs_consumed = 0;
  int        errors = 0;
  int        broken = 0;
  bit        broke_done = 0;
  int        segments = 0;
  int        joined_runs = 0;
  int        max_join = 1;
  int        drop_runs = 0;
  int        spill_pieces = 0;
  int        short_passes = 1;
  int        model_seg = 0;
  int        runs_seen = 0;
  int        early_releases = 0;
  ExpRun     prev_tail = null;
  int        prev_len = 0;
  int        prev_count = 0;

  // steering tags: index 1 to 15 are valid, 20 has a bad key, 21 misses the rights
  function automatic int tag_status(int unsigned stag, bit op, longint unsigned to, int len);
    int idx;
    idx = stag >> 8;
    if (idx == 20) begin
      return 2;
    end
    if (idx == 21) begin
      return 4;
    end
    if (idx == 0 || idx > 21) begin
      return 1;
    end
    if (!op && (to + longint'(len) > 64'h100000)) begin
      return 5;
    end
    return 0;
  endfunction

  function automatic longint unsigned tag_base(int unsigned stag);
    return 64'h1_0000_0000 * longint'(stag >> 8);
  endfunction

  function automatic void fail(string what);
    $display("FAIL %s (cycle %0d)", what, cycle);
    errors++;
  endfunction

  function automatic Fpdu add_fpdu(Conn k, bit tag_bit, int opcode, bit last, int unsigned stag,
                                   longint unsigned to, int unsigned qn, int unsigned msn,
                                   int unsigned mo, int plen, bit crc_ok, int bad);
    Fpdu f;
    int ulpdu;
    int total;
    int hlen;
    byte unsigned b [$];
    f = new();
    f.tag_bit = tag_bit;
    f.opcode = opcode;
    f.last = last;
    f.stag = stag;
    f.to = to;
    f.qn = qn;
    f.msn = msn;
    f.mo = mo;
    f.plen = plen;
    f.crc_ok = crc_ok;
    f.hdr_err = (bad != 0);
    hlen = tag_bit ? 14 : 18;
    ulpdu = hlen + plen;
    b.push_back(8'(ulpdu >> 8));
    b.push_back(8'(ulpdu));
    b.push_back(8'({tag_bit, last, 4'd0, (bad == 1) ? 2'd2 : 2'd1}));
    b.push_back(8'({2'd1, 2'd0, 4'(opcode)}));
    for (int i = 3; i >= 0; i--) begin
      b.push_back(8'(stag >> (8 * i)));
    end
    if (tag_bit) begin
      for (int i = 7; i >= 0; i--) begin
        b.push_back(8'(to >> (8 * i)));
      end
    end else begin
      for (int i = 3; i >= 0; i--) begin
        b.push_back(8'(qn >> (8 * i)));
      end
      for (int i = 3; i >= 0; i--) begin
        b.push_back(8'(msn >> (8 * i)));
      end
      for (int i = 3; i >= 0; i--) begin
        b.push_back(8'(mo >> (8 * i)));
      end
    end
    for (int i = 0; i < plen; i++) begin
      f.payload.push_back(8'($urandom()));
      b.push_back(f.payload[i]);
    end
    while (((b.size()) % 4) != 0) begin
      b.push_back(8'd0);
    end
    for (int i = 0; i < 4; i++) begin
      b.push_back(8'($urandom()));
    end
    f.start = k.stream.size();
    f.stop = f.start + b.size();
    foreach (b[i]) begin
      k.stream.push_back(b[i]);
    end
    k.fpdus.push_back(f);
    return f;
  endfunction

  // an RDMA Write of total bytes cut into FPDUs of at most size bytes of payload
  function automatic void add_write(Conn k, int tag, longint unsigned to, int total, int size, int crc_bad_at);
    int done;
    int n;
    int index;
    Fpdu f;
    done = 0;
    index = 0;
    do begin
      n = (total - done > size) ? size : total - done;
      f = add_fpdu(k, 1'b1, 0, (done + n == total), (tag << 8) | 8'h5a, to + longint'(done), 0, 0, 0, n,
                   index != crc_bad_at, 0);
      done += n;
      index++;
    end while (done < total);
  endfunction

  function automatic void add_send(Conn k, int opcode, int total, int size, int unsigned inv_stag);
    int done;
    int n;
    Fpdu f;
    done = 0;
    do begin
      n = (total - done > size) ? size : total - done;
      f = add_fpdu(k, 1'b0, opcode, (done + n == total), inv_stag, 0, 0, k.next_msn, done, n, 1'b1, 0);
      done += n;
    end while (done < total);
    k.next_msn++;
  endfunction

  function automatic void expect_run(int kind, longint unsigned addr, int unsigned stag, bit last,
                                     byte unsigned data [$]);
    ExpRun r;
    r = new();
    r.kind = kind;
    r.addr = addr;
    r.stag = stag;
    r.last = last;
    r.data = data;
    r.lookups = (kind == 1) ? 0 : 1;
    r.segment = model_seg;
    exp_runs.push_back(r);
    runs_expected++;
  endfunction

  function automatic void expect_evt(int kind, int conn, int opcode, bit last, int status, int lookup,
                                     int unsigned sm, int unsigned tm, int length, int qn, int after_run);
    ExpEvt e;
    e = new();
    e.kind = kind;
    e.conn = conn;
    e.opcode = opcode;
    e.last = last;
    e.status = status;
    e.lookup = lookup;
    e.sm = sm;
    e.tm = tm;
    e.length = length;
    e.qn = qn;
    e.after_run = after_run;
    e.after_inv = -1;
    exp_evts.push_back(e);
  endfunction

  function automatic void expect_lookup(bit op, int unsigned stag, longint unsigned to, int len, int pd);
    ExpLookup q;
    q = new();
    q.op = op;
    q.stag = stag;
    q.to = to;
    q.len = len;
    q.pd = pd;
    q.status = tag_status(stag, op, to, len);
    q.addr = tag_base(stag) + to;
    if (op) begin
      exp_invs.push_back(q);
      invs_expected++;
    end else begin
      exp_lookups.push_back(q);
    end
  endfunction

  // what the slice must do with bytes [a, b) of a connection's stream
  function automatic void model_segment(Conn k, int a, int b);
    byte unsigned piece [$];
    int status;
    int lstatus;
    bit msn_err;
    bit lk;
    bit inv;
    int run;
    bit quiet;
    // a segment that reaches placement after its connection failed is dropped
    // whole and reported once at its end
    quiet = k.dead;
    foreach (k.fpdus[i]) begin
      Fpdu f;
      f = k.fpdus[i];
      if (f.stop <= a || f.start >= b) begin
        continue;
      end
      if (f.aborted) begin
        // framing is lost, the rest of the segment goes
        if (!k.dead) begin
          expect_evt(4, k.id, f.opcode, f.last, 2, 0, 0, 0, 0, 0, runs_expected - 1);
          k.dead = 1;
        end
        break;
      end
      if (f.start < a) begin
        piece.delete();
        for (int j = a; j < ((f.stop <= b) ? f.stop : b); j++) begin
          piece.push_back(k.stream[j]);
        end
        if (!k.dead) begin
          // a piece of marker bytes alone has no ring run
          if (piece.size() != 0) begin
            expect_run(1, 0, 0, 0, piece);
          end
          expect_evt(3, k.id, 0, f.stop <= b, (f.stop <= b && !f.crc_ok) ? 1 : 0, 0, 0, 0, piece.size(), 0,
                     runs_expected - 1);
          spill_pieces++;
          if (f.stop <= b && !f.crc_ok) begin
            k.dead = 1;
          end
        end
        continue;
      end
      lk = f.tag_bit && !f.hdr_err;
      inv = !f.tag_bit && !f.hdr_err && (f.opcode == 4 || f.opcode == 6);
      if (f.stop > b) begin
        // open piece
        if (f.start + 20 <= b) begin
          if (!f.tag_bit && !f.hdr_err && f.qn == 0) begin
            k.msn_exp = f.last ? f.msn + 1 : f.msn;
            k.known = 1;
          end
          if (lk) begin
            expect_lookup(0, f.stag, f.to, f.plen, 16'h1000 + k.id);
            expect_run(2, 0, 0, 0, piece);
          end
        end
        if (!k.dead) begin
          piece.delete();
          for (int j = f.start; j < b; j++) begin
            piece.push_back(k.stream[j]);
          end
          expect_run(1, 0, 0, 0, piece);
          expect_evt(3, k.id, 0, 0, 0, 0, 0, 0, piece.size(), 0, runs_expected - 1);
          spill_pieces++;
        end
        continue;
      end
      // a whole FPDU
      msn_err = 0;
      if (!f.tag_bit && !f.hdr_err && f.qn == 0) begin
        msn_err = k.known && (f.msn != k.msn_exp);
        k.msn_exp = f.last ? f.msn + 1 : f.msn;
        k.known = 1;
      end
      lstatus = 0;
      if (lk) begin
        expect_lookup(0, f.stag, f.to, f.plen, 16'h1000 + k.id);
        lstatus = exp_lookups[$].status;
      end
      // the invalidation goes out only at release, once the CRC and the MSN have passed
      if (inv && f.crc_ok && !msn_err && !k.dead) begin
        expect_lookup(1, f.stag, 0, 0, 16'h1000 + k.id);
        lstatus = exp_invs[$].status;
      end
      status = !f.crc_ok ? 1 : f.hdr_err ? 2 : msn_err ? 3 : (lstatus != 0) ? 4 : 0;
      run = -1;
      if (lk) begin
        if (status == 0 && !k.dead && f.plen > 0) begin
          expect_run(0, tag_base(f.stag) + f.to, f.stag, f.last, f.payload);
        end else begin
          piece.delete();
          expect_run(2, 0, 0, 0, piece);
        end
        run = runs_expected - 1;
        if (!k.dead && status != 0) begin
          expect_evt(4, k.id, f.opcode, f.last, status, (status == 4) ? lstatus : 0, f.stag,
                     32'(f.to), 0, 0, run);
        end else if (!k.dead && f.last) begin
          expect_evt(1, k.id, f.opcode, 1, 0, 0, f.stag, 32'(f.to), f.plen, 0, run);
        end
      end else if (!k.dead) begin
        if (status != 0) begin
          expect_evt(4, k.id, f.hdr_err ? f.opcode : f.opcode, f.last, status, (status == 4) ? lstatus : 0,
                     (f.tag_bit || status == 4) ? f.stag : f.msn, f.tag_bit ? 32'(f.to) : f.mo, 0, f.qn & 15,
                     runs_expected - 1);
        end else begin
          if (f.plen > 0) begin
            expect_run(1, 0, 0, 0, f.payload);
          end
          expect_evt(2, k.id, f.opcode, f.last, 0, 0, f.msn, f.mo, f.plen, f.qn & 15, runs_expected - 1);
        end
        if (inv && f.crc_ok && !msn_err) begin
          exp_evts[$].after_inv = invs_expected - 1;
        end
      end
      // a refused lookup drops only its FPDU
      if (!k.dead && status != 0 && status != 4) begin
        k.dead = 1;
      end
    end
    for (int i = 0; i < k.fpdus.size(); i++) begin
      if (k.fpdus[i].start < b && k.fpdus[i].stop > b) begin
        k.known = 0;
      end
    end
    if (quiet) begin
      expect_evt(4, k.id, 0, 0, 5, 0, 0, 0, 0, 0, runs_expected - 1);
    end
  endfunction

  // cut bytes [sent, sent + n) of a connection into passes
  task automatic send_segment(Conn k, int n);
    int a;
    int b;
    int p;
    int c;
    int lanes [$];
    int kinds [$];
    int oks [$];
    Pass cur;
    bit first_done;
    int slot_end;
    int slot_start;
    a = k.sent;
    b = a + n;
    model_seg = segments + 1;
    model_segment(k, a, b);
    k.sent = b;
    segments++;
    first_done = 0;
    p = a;
    while (p < b) begin
      c = 32;
      if (short_passes != 0 && $urandom_range(0, 7) == 0) begin
        c = 28;
      end
      if (p + c > b) begin
        c = b - p;
      end
      // FPDU ends and starts in this pass, in lane order, an end before a start at the next lane
      lanes.delete();
      kinds.delete();
      oks.delete();
      foreach (k.fpdus[i]) begin
        if (k.fpdus[i].stop - 1 >= p && k.fpdus[i].stop - 1 < p + c) begin
          lanes.push_back(k.fpdus[i].stop - 1 - p);
          kinds.push_back(1);
          oks.push_back(k.fpdus[i].crc_ok);
        end
        if (k.fpdus[i].start >= p && k.fpdus[i].start < p + c) begin
          lanes.push_back(k.fpdus[i].start - p);
          kinds.push_back(k.fpdus[i].aborted ? 2 : 0);
          oks.push_back(0);
        end
      end
      cur = null;
      slot_end = 0;
      slot_start = 0;
      for (int i = 0; i <= lanes.size(); i++) begin
        bit need_new;
        need_new = (cur == null);
        if (i < lanes.size()) begin
          if (kinds[i] == 1 && (slot_end || slot_start)) begin
            need_new = 1;
          end
          if (kinds[i] != 1 && slot_start) begin
            need_new = 1;
          end
        end
        if (need_new && (i < lanes.size() || cur == null)) begin
          if (cur != null) begin
            pass_q.push_back(cur);
          end
          cur = new();
          for (int j = 0; j < 32; j++) begin
            cur.data[j] = (j < c) ? k.stream[p + j] : 8'd0;
          end
          cur.count = c;
          cur.repeat_pass = (slot_end || slot_start);
          cur.conn = k.id;
          cur.entry = k.entry;
          cur.segment = segments;
          cur.first = !first_done;
          cur.cont = !first_done && (lanes.size() == 0 || lanes[0] != 0 || kinds[0] != 0) && (p == a);
          first_done = 1;
          slot_end = 0;
          slot_start = 0;
          if (i > 0) begin
            cur.repeat_pass = 1;
          end
        end
        if (i < lanes.size()) begin
          if (kinds[i] == 1) begin
            cur.end_valid = 1;
            cur.end_lane = lanes[i];
            cur.end_ok = oks[i];
            slot_end = 1;
          end else begin
            cur.start_valid = 1;
            cur.start_lane = lanes[i];
            cur.abort = (kinds[i] == 2);
            slot_start = 1;
          end
        end
      end
      if (p + c >= b) begin
        cur.last = 1;
        cur.open = 0;
        foreach (k.fpdus[i]) begin
          if (k.fpdus[i].start < b && k.fpdus[i].stop > b) begin
            cur.open = 1;
          end
        end
      end
      pass_q.push_back(cur);
      p += c;
    end
    // a segment that held marker bytes alone reaches the align stage as one empty pass
    if (n == 0) begin
      cur = new();
      cur.count = 0;
      cur.first = 1;
      cur.last = 1;
      cur.conn = k.id;
      cur.entry = k.entry;
      cur.segment = segments;
      foreach (k.fpdus[i]) begin
        if (k.fpdus[i].start < b && k.fpdus[i].stop > b) begin
          cur.open = 1;
        end
      end
      pass_q.push_back(cur);
    end
    // the first pass of a segment that starts inside an FPDU
    begin
      bit starts_inside;
      starts_inside = 0;
      foreach (k.fpdus[i]) begin
        if (k.fpdus[i].start < a && k.fpdus[i].stop > a) begin
          starts_inside = 1;
        end
      end
      for (int i = pass_q.size() - 1; i >= 0; i--) begin
        if (pass_q[i].segment == segments && pass_q[i].first) begin
          pass_q[i].cont = starts_inside;
        end
      end
    end
    // a broken run changes one payload byte of a tagged FPDU behind the model's back
    if (broken != 0 && !broke_done) begin
      foreach (k.fpdus[i]) begin
        if (!broke_done && k.fpdus[i].tag_bit && k.fpdus[i].start == a && k.fpdus[i].plen >= 8 &&
            k.fpdus[i].stop <= b && k.fpdus[i].crc_ok) begin
          for (int j = pass_q.size() - 1; j >= 0; j--) begin
            if (pass_q[j].segment == segments && pass_q[j].first) begin
              pass_q[j].data[20] = pass_q[j].data[20] ^ 8'h01;
              broke_done = 1;
            end
          end
        end
      end
    end
  endtask

  task automatic send_drop(Conn k);
    Pass cur;
    cur = new();
    cur.count = 0;
    cur.first = 1;
    cur.last = 1;
    cur.drop = 1;
    cur.conn = k.id;
    cur.entry = k.entry;
    segments++;
    cur.segment = segments;
    pass_q.push_back(cur);
    expect_evt(4, k.id, 0, 0, 5, 0, 0, 0, 0, 0, runs_expected - 1);
  endtask

  // drivers

  int  gap_percent = 0;
  int  cv_delay = 3;
  int  plc_ready_percent = 100;
  int  evt_ready_percent = 100;
  bit  evt_hold = 0;
  int  lkq_ready_percent = 100;
  int  passes_sent = 0;
  longint unsigned verdict_time [$];
  bit  verdict_ok [$];
  int  current_segment = 0;
  longint unsigned seg_first_cycle = 0;
  int  seg_passes = 0;
  int  in_segment_stalls = 0;
  int  in_segment_cycles = 0;
  bit  in_segment = 0;
  longint unsigned first_pass_cycle = 0;
  longint unsigned last_pass_cycle = 0;
  int  fresh_passes = 0;

  // With flight_depth set, passes leave a model of the tracker and marker strip up to
  // that many ahead of the framed stream, and each verdict follows its pass by cv_delay
  // cycles from there, so verdicts can come before their ends are queued.
  int  flight_depth = 0;
  Pass flight_q [$];

  always @(posedge clk) begin
    if (rst_n) begin
      bit presented;
      Pass n;
      if (fr_valid && fr_ready) begin
        passes_sent++;
        if (!fr_repeat) begin
          fresh_passes++;
        end
        if (fr_end_valid && flight_depth == 0) begin
          verdict_time.push_back(cycle + longint'(cv_delay));
          verdict_ok.push_back(pass_end_ok);
        end
        if (passes_sent == 1) begin
          first_pass_cycle = cycle;
        end
        last_pass_cycle = cycle;
        in_segment = !fr_last;
      end
      if (fr_valid && !fr_ready && in_segment) begin
        in_segment_stalls++;
      end
      presented = fr_valid && !fr_ready;
      if (!fr_valid || fr_ready) begin
        n = null;
        if (flight_depth != 0) begin
          if (flight_q.size() != 0) begin
            n = flight_q.pop_front();
          end
        end else if (pass_q.size() != 0 && ($urandom_range(0, 99) >= gap_percent)) begin
          n = pass_q.pop_front();
        end
        if (n != null) begin
          for (int j = 0; j < 32; j++) begin
            fr_data[8*j +: 8] <= n.data[j];
          end
          fr_valid <= 1'b1;
          fr_count <= 6'(n.count);
          fr_repeat <= n.repeat_pass;
          fr_first <= n.first;
          fr_last <= n.last;
          fr_conn <= 8'(n.conn);
          fr_entry <= 4'(n.entry);
          fr_cont <= n.cont;
          fr_open <= n.open;
          fr_start_valid <= n.start_valid;
          fr_start_lane <= 5'(n.start_lane);
          fr_end_valid <= n.end_valid;
          fr_end_lane <= 5'(n.end_lane);
          fr_drop <= n.drop;
          fr_abort <= n.abort;
          pass_end_ok <= n.end_ok;
          presented = 1;
        end else begin
          fr_valid <= 1'b0;
        end
      end
      if (flight_depth != 0 && flight_q.size() + int'(presented) < flight_depth && pass_q.size() != 0 &&
          ($urandom_range(0, 99) >= gap_percent)) begin
        n = pass_q.pop_front();
        flight_q.push_back(n);
        if (n.end_valid) begin
          verdict_time.push_back(cycle + longint'(cv_delay));
          verdict_ok.push_back(n.end_ok);
        end
      end
      cv_valid <= 1'b0;
      if (verdict_time.size() != 0 && verdict_time[0] <= cycle) begin
        cv_valid <= 1'b1;
        cv_ok <= verdict_ok[0];
        void'(verdict_time.pop_front());
        void'(verdict_ok.pop_front());
      end
    end
  end

  logic pass_end_ok = 1'b0;

  // The write port's input as seen at plc_*: two entries, a ready that leaves a flop,
  // one beat taken a cycle, and one cycle without a take after the last beat of a run
  // whose host offset and length need one W beat more than it has beats.
  bit  port_model = 0;
  int  port_count = 0;
  bit  port_tail = 0;
  bit  port_extra [$];
  longint unsigned port_addr = 0;
  int  port_len = 0;

  function automatic void port_step();
    int count_next;
    bit pop;
    count_next = port_count;
    if (plc_valid && plc_ready) begin
      if (plc_first) begin
        port_addr = plc_addr;
        port_len = int'(plc_len);
      end
      port_extra.push_back(plc_last && (((int'(port_addr % 32) + port_len + 31) / 32) > ((port_len + 31) / 32)));
      count_next++;
    end
    pop = 0;
    if (port_tail) begin
      port_tail = 0;
    end else if (port_count != 0) begin
      pop = 1;
      port_tail = port_extra.pop_front();
    end
    if (pop) begin
      count_next--;
    end
    port_count = count_next;
    plc_ready <= (count_next != 2);
  endfunction

  int stretch = 0;
  int plc_left = 0;
  int evt_left = 0;

  // lookups answer seven cycles after they are taken
  longint unsigned resp_time [$];
  ExpLookup        resp_q [$];
  int              lookups = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (lkq_valid && lkq_ready) begin
        lookups++;
        if ((lkq_op ? exp_invs.size() : exp_lookups.size()) == 0) begin
          fail($sformatf("unexpected lookup op %0d stag %h", lkq_op, lkq_stag));
        end else begin
          ExpLookup q;
          q = lkq_op ? exp_invs.pop_front() : exp_lookups.pop_front();
          if (lkq_op != q.op || lkq_stag != q.stag || lkq_to != q.to || int'(lkq_len) != q.len ||
              int'(lkq_pd) != q.pd) begin
            fail($sformatf("lookup op %0d stag %h to %h len %0d pd %h, expected op %0d stag %h to %h len %0d pd %h",
                           lkq_op, lkq_stag, lkq_to, lkq_len, lkq_pd, q.op, q.stag, q.to, q.len, q.pd));
          end
          resp_q.push_back(q);
          resp_time.push_back(cycle + 6);
        end
      end
      lkq_ready <= ($urandom_range(0, 99) < lkq_ready_percent);
      if (port_model) begin
        port_step();
      end else if (stretch == 0) begin
        plc_ready <= ($urandom_range(0, 99) < plc_ready_percent);
        evt_ready <= ($urandom_range(0, 99) < evt_ready_percent) && (!evt_hold || (cycle % 350) >= 300);
      end else begin
        // the drain side holds each level for up to stretch cycles
        if (plc_left == 0) begin
          plc_ready <= ($urandom_range(0, 99) < plc_ready_percent);
          plc_left = $urandom_range(1, stretch);
        end else begin
          plc_left--;
        end
        if (evt_left == 0) begin
          evt_ready <= ($urandom_range(0, 99) < evt_ready_percent) && (!evt_hold || (cycle % 350) >= 300);
          evt_left = $urandom_range(1, stretch);
        end else begin
          evt_left--;
        end
      end
      lkr_valid <= 1'b0;
      if (resp_time.size() != 0 && resp_time[0] <= cycle) begin
        ExpLookup q;
        q = resp_q.pop_front();
        void'(resp_time.pop_front());
        lkr_valid <= 1'b1;
        if (q.op) begin
          invs_answered++;
        end
        lkr_status <= 3'(q.status);
        lkr_addr <= q.addr;
        lkr_zero <= (q.len == 0);
      end
    end
  end

  // checkers

  int              plc_runs = 0;
  int              plc_run_of [int];
  byte unsigned    run_bytes [$];
  bit              run_open = 0;
  int              run_kind;
  longint unsigned run_addr;
  int              run_len;
  int              run_lookups;

  function automatic void check_run();
    int total;
    int count;
    ExpRun e;
    if (run_kind == 2) begin
      drop_runs++;
      if (exp_runs.size() == 0 || exp_runs[0].kind != 2) begin
        fail("drop run not expected");
        if (exp_runs.size() != 0) begin
          void'(exp_runs.pop_front());
          runs_consumed++;
        end
        return;
      end
      if (run_lookups != exp_runs[0].lookups) begin
        fail($sformatf("drop run retires %0d lookups, expected %0d", run_lookups, exp_runs[0].lookups));
      end
      void'(exp_runs.pop_front());
      runs_consumed++;
      return;
    end
    if (run_bytes.size() != run_len) begin
      fail($sformatf("run of %0d bytes says plc_len %0d", run_bytes.size(), run_len));
    end
    if (run_kind == 1) begin
      if (exp_runs.size() == 0 || exp_runs[0].kind != 1) begin
        fail($sformatf("ring run of %0d bytes not expected (next kind %0d)", run_len,
                       exp_runs.size() ? exp_runs[0].kind : -1));
        if (exp_runs.size() != 0) begin
          void'(exp_runs.pop_front());
          runs_consumed++;
        end
        return;
      end
      e = exp_runs.pop_front();
      runs_consumed++;
      if (run_lookups != 0) begin
        fail($sformatf("ring run retires %0d lookups", run_lookups));
      end
      if (e.data != run_bytes) begin
        fail($sformatf("ring run of %0d bytes differs from the expected %0d", run_bytes.size(), e.data.size()));
      end
      return;
    end
    if (run_len > 4096) begin
      fail($sformatf("tagged run of %0d bytes", run_len));
    end
    // a run may leave before the next FPDU of its Write only at a segment end or a limit
    if (prev_tail != null && exp_runs.size() != 0 && exp_runs[0].kind == 0 && !prev_tail.last &&
        exp_runs[0].segment == prev_tail.segment && exp_runs[0].stag == prev_tail.stag &&
        exp_runs[0].addr == prev_tail.addr + longint'(prev_tail.data.size()) &&
        prev_len + exp_runs[0].data.size() <= 4096 && prev_count < 31) begin
      early_releases++;
    end
    total = 0;
    count = 0;
    while (total < run_bytes.size()) begin
      if (exp_runs.size() == 0 || exp_runs[0].kind != 0) begin
        fail($sformatf("tagged run at %h with %0d of %0d bytes unmatched", run_addr, run_bytes.size() - total,
                       run_bytes.size()));
        return;
      end
      e = exp_runs.pop_front();
      runs_consumed++;
      if (e.addr != run_addr + longint'(total)) begin
        fail($sformatf("tagged run joins %h after %h", e.addr, run_addr + longint'(total)));
      end
      foreach (e.data[i]) begin
        if (total + i >= run_bytes.size() || run_bytes[total + i] != e.data[i]) begin
          fail($sformatf("tagged run at %h byte %0d differs", run_addr, total + i));
          break;
        end
      end
      total += e.data.size();
      count++;
      if (e.last && total < run_bytes.size()) begin
        fail("tagged run continues past the last FPDU of a message");
      end
    end
    if (run_lookups != count) begin
      fail($sformatf("tagged run of %0d FPDUs retires %0d lookups", count, run_lookups));
    end
    prev_tail = e;
    prev_len = total;
    prev_count = count;
    if (count > 1) begin
      joined_runs++;
    end
    if (count > max_join) begin
      max_join = count;
    end
  endfunction

  always @(posedge clk) begin
    if (rst_n && plc_valid && plc_ready) begin
      if (plc_first) begin
        if (run_open) begin
          fail("first beat inside a run");
        end
        run_open = 1;
        run_kind = plc_kind;
        run_addr = plc_addr;
        run_len = plc_len;
        run_lookups = plc_lookups;
        run_bytes.delete();
      end else if (!run_open) begin
        fail("beat outside a run");
      end
      if (plc_kind == 2'd2 && plc_first) begin
        if (!plc_last || plc_bytes != 0 || plc_len != 0) begin
          fail("drop run with data");
        end
      end else begin
        if (plc_bytes == 0 || plc_bytes > 32) begin
          fail($sformatf("data beat with %0d bytes", plc_bytes));
        end
        if (!plc_last && plc_bytes != 32) begin
          fail($sformatf("short beat of %0d bytes inside a run", plc_bytes));
        end
        for (int j = 0; j < int'(plc_bytes); j++) begin
          run_bytes.push_back(plc_data[8*j +: 8]);
        end
      end
      if (plc_last) begin
        int consumed_before;
        consumed_before = runs_consumed;
        run_open = 0;
        plc_runs++;
        runs_seen++;
        if (run_kind != 0) begin
          prev_tail = null;
        end
        check_run();
        for (int i = consumed_before; i < runs_consumed; i++) begin
          plc_run_of[i] = plc_runs;
        end
      end
    end
  end

  int events = 0;
  int most_verdicts = 0;

  // the verdict queue has no back-pressure, so a count above its depth has lost a verdict
  always @(posedge clk) begin
    if (int'(u_place.cv_count) > most_verdicts) begin
      most_verdicts = int'(u_place.cv_count);
      if (most_verdicts > u_place.CV_DEPTH) begin
        fail($sformatf("%0d verdicts wait in a queue of %0d", most_verdicts, u_place.CV_DEPTH));
      end
    end
  end

  // the slice issues at most 13 runs beyond the oldest event not yet taken
  int runs_beyond = 0;

  always @(posedge clk) begin
    if (rst_n && evt_valid) begin
      int beyond;
      beyond = int'(8'(plc_runs - int'(evt_data[110:103])));
      if (beyond > 13 && beyond < 128) begin
        fail($sformatf("%0d runs placed beyond an event that waits", beyond));
      end
      if (beyond < 128 && beyond > runs_beyond) begin
        runs_beyond = beyond;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n && evt_valid && evt_ready) begin
      ExpEvt e;
      events++;
      if (exp_evts.size() == 0) begin
        fail($sformatf("unexpected event %h", evt_data));
      end else begin
        e = exp_evts.pop_front();
        if (int'(evt_data[3:0]) != e.kind || int'(evt_data[13:6]) != e.conn || evt_data[18] != e.last ||
            int'(evt_data[21:19]) != e.status || int'(evt_data[24:22]) != e.lookup ||
            int'(evt_data[102:89]) != e.length || evt_data[5:4] != 0 || evt_data[118:111] != 0 ||
            evt_data[127:123] != 0 ||
            (e.kind != 3 && int'(evt_data[17:14]) != e.opcode) ||
            ((e.kind == 1 || e.kind == 2 || e.status == 4) && evt_data[56:25] != e.sm) ||
            ((e.kind == 1 || e.kind == 2) && evt_data[88:57] != e.tm) ||
            (e.kind == 2 && int'(evt_data[122:119]) != e.qn)) begin
          fail($sformatf("event kind %0d conn %0d last %0d status %0d lookup %0d length %0d opcode %0d sm %h tm %h, expected kind %0d conn %0d last %0d status %0d lookup %0d length %0d opcode %0d sm %h tm %h",
                         evt_data[3:0], evt_data[13:6], evt_data[18], evt_data[21:19], evt_data[24:22],
                         evt_data[102:89], evt_data[17:14], evt_data[56:25], evt_data[88:57],
                         e.kind, e.conn, e.last, e.status, e.lookup, e.length, e.opcode, e.sm, e.tm));
        end
        if (e.after_run >= 0 && runs_consumed <= e.after_run) begin
          fail($sformatf("event kind %0d before its run was accepted", e.kind));
        end else if (evt_data[110:103] != 8'((e.after_run >= 0) ? plc_run_of[e.after_run] : 0)) begin
          fail($sformatf("event kind %0d counts %0d runs, expected %0d", e.kind, evt_data[110:103],
                         (e.after_run >= 0) ? plc_run_of[e.after_run] % 256 : 0));
        end
        if (e.after_inv >= 0 && invs_answered <= e.after_inv) begin
          fail($sformatf("event kind %0d before its invalidation was answered", e.kind));
        end
      end
    end
  end

  // tests

  string test = "basic";
  int payload_size = 44;
  int unsigned seed = 1;

  function automatic Conn new_conn(int id);
    Conn k;
    k = new();
    k.id = id;
    k.entry = id;
    k.sent = 0;
    k.dead = 0;
    k.msn_exp = 100 * id + 1;
    k.next_msn = k.msn_exp;
    k.known = 1;
    ctx_msn[id] = k.msn_exp;
    ctx_known[id] = 1'b1;
    ctx_pd[id] = 16'h1000 + 16'(id);
    ctx_perr[id] = 1'b0;
    return k;
  endfunction

  // segment boundaries at FPDU boundaries, one to four FPDUs each
  task automatic send_whole(Conn k, int max_fpdus);
    int n;
    int count;
    int i;
    while (k.sent < k.stream.size()) begin
      count = $urandom_range(1, max_fpdus);
      n = 0;
      i = 0;
      foreach (k.fpdus[j]) begin
        if (k.fpdus[j].start >= k.sent && i < count) begin
          n = k.fpdus[j].stop - k.sent;
          i++;
        end
      end
      send_segment(k, n);
    end
  endtask

  // whole FPDUs up to limit bytes, or the first FPDU alone when it is longer
  task automatic send_upto(Conn k, int limit);
    int n;
    n = 0;
    foreach (k.fpdus[j]) begin
      if (k.fpdus[j].start >= k.sent && (n == 0 || k.fpdus[j].stop - k.sent <= limit)) begin
        n = k.fpdus[j].stop - k.sent;
      end
    end
    send_segment(k, n);
  endtask

  task automatic wait_drain();
    int idle;
    idle = 0;
    while (idle < 200) begin
      @(posedge clk);
      if (pass_q.size() == 0 && !fr_valid && !plc_valid && !evt_valid && exp_evts.size() == 0 &&
          exp_runs.size() == 0) begin
        idle++;
      end else if (pass_q.size() == 0 && !fr_valid && !plc_valid && !evt_valid) begin
        idle++;
      end else begin
        idle = 0;
      end
    end
  endtask

  task automatic test_basic();
    for (int round = 0; round < 60; round++) begin
      Conn k;
      int what;
      k = conns[$urandom_range(0, 3)];
      what = $urandom_range(0, 9);
      if (what < 5) begin
        add_write(k, $urandom_range(1, 15), 64'($urandom_range(0, 4000)), $urandom_range(1, 900),
                  $urandom_range(16, 400), -1);
      end else if (what < 8) begin
        add_send(k, 3, $urandom_range(0, 600), $urandom_range(16, 300), 0);
      end else if (what < 9) begin
        add_send(k, 4, $urandom_range(1, 100), 200, ($urandom_range(1, 15) << 8) | 8'h5a);
      end else begin
        Fpdu f;
        f = add_fpdu(k, 1'b0, 1, 1, 0, 0, 1, 0, 0, 28, 1'b1, 0);
      end
      send_whole(k, 4);
    end
  endtask

  task automatic test_spill();
    Conn a;
    Conn b;
    a = conns[0];
    b = conns[1];
    // A1, B1, A2: each ends inside an FPDU
    add_write(a, 2, 0, 1000, 1000, -1);
    add_write(b, 3, 0, 1000, 1000, -1);
    add_send(a, 3, 200, 200, 0);
    add_send(b, 3, 200, 200, 0);
    send_segment(a, 460);
    send_segment(b, 460);
    send_segment(a, a.stream.size() - a.sent);
    send_segment(b, b.stream.size() - b.sent);
    // one FPDU over three segments, and a spilled FPDU with a bad CRC
    add_write(a, 4, 64'h2000, 4000, 4000, -1);
    send_segment(a, 1460);
    send_segment(a, 1460);
    send_segment(a, a.stream.size() - a.sent);
    add_write(b, 5, 64'h3000, 900, 900, 0);
    send_segment(b, 300);
    send_segment(b, b.stream.size() - b.sent);
    // cuts inside headers, and random cuts
    for (int round = 0; round < 30; round++) begin
      Conn k;
      k = conns[2 + (round % 2)];
      if ($urandom_range(0, 1) == 0) begin
        add_write(k, $urandom_range(1, 15), 64'($urandom_range(0, 4000)), $urandom_range(1, 700),
                  $urandom_range(30, 300), -1);
      end else begin
        add_send(k, 3, $urandom_range(1, 500), $urandom_range(30, 300), 0);
      end
      while (k.sent < k.stream.size()) begin
        int n;
        n = $urandom_range(1, 700);
        if (k.sent + n > k.stream.size()) begin
          n = k.stream.size() - k.sent;
        end
        send_segment(k, n);
      end
    end
  endtask

  task automatic test_errors();
    Conn k;
    Fpdu f;
    // lookups that fail, one on each connection
    k = conns[0];
    add_write(k, 1, 0, 100, 100, -1);
    add_write(k, 20, 0, 100, 100, -1);
    add_write(k, 1, 0, 100, 100, -1);
    send_whole(k, 3);
    k = conns[1];
    add_write(k, 21, 0, 64, 64, -1);
    send_whole(k, 1);
    // a zero-length tagged write, then one out of bounds
    k = conns[2];
    add_write(k, 3, 64'h500, 0, 100, -1);
    add_write(k, 3, 64'h500, 200, 100, -1);
    add_write(k, 3, 64'hff000, 8192 - 200, 1000, -1);
    send_whole(k, 2);
    // crc failure of a tagged FPDU, later FPDUs of the connection go silently
    k = conns[3];
    add_write(k, 4, 0, 300, 100, 1);
    add_send(k, 3, 50, 50, 0);
    send_whole(k, 1);
    // header error
    k = conns[4];
    f = add_fpdu(k, 1'b1, 0, 1, 32'h0000_045a, 0, 0, 0, 0, 40, 1'b1, 1);
    add_send(k, 3, 50, 50, 0);
    send_whole(k, 2);
    // msn error after a good Send
    k = conns[5];
    add_send(k, 3, 40, 40, 0);
    k.next_msn = k.next_msn + 5;
    add_send(k, 3, 40, 40, 0);
    send_whole(k, 1);
    // Send with Invalidate, one refused for rights
    k = conns[6];
    add_send(k, 4, 30, 30, 32'h0000_025a);
    add_send(k, 6, 30, 30, 32'h0000_155a);
    send_whole(k, 1);
    // zero-length Send, and a segment dropped on a connection that is not enabled
    k = conns[7];
    add_send(k, 3, 0, 10, 0);
    send_whole(k, 1);
    send_drop(conns[8]);
    send_drop(conns[3]);
    // a segment of the failed connection that passed the tracker before the failure
    k = conns[3];
    add_send(k, 3, 40, 40, 0);
    send_whole(k, 1);
    // a length above 8,184 loses framing: the FPDU before it is kept, the rest of the segment goes
    k = conns[9];
    add_write(k, 7, 0, 100, 100, -1);
    f = add_fpdu(k, 1'b1, 0, 1, 32'h0000_075a, 0, 0, 0, 0, 60, 1'b1, 1);
    f.aborted = 1;
    k.stream[f.start] = 8'hff;
    k.stream[f.start + 1] = 8'hff;
    f.stop = f.start + 4000;
    send_segment(k, k.stream.size() - k.sent);
    add_send(conns[10], 3, 20, 20, 0);
    send_whole(conns[10], 1);
    // a Send with Invalidate whose CRC fails invalidates nothing
    k = conns[11];
    f = add_fpdu(k, 1'b0, 4, 1, 32'h0000_035a, 0, 0, k.next_msn, 0, 40, 1'b0, 0);
    send_whole(k, 1);
    // and neither does one with the wrong MSN
    k = conns[12];
    f = add_fpdu(k, 1'b0, 4, 1, 32'h0000_035a, 0, 0, k.next_msn + 3, 0, 40, 1'b1, 0);
    send_whole(k, 1);
  endtask

  task automatic test_join();
    plc_ready_percent = 30;
    for (int round = 0; round < 12; round++) begin
      Conn k;
      k = conns[round % 3];
      add_write(k, 1 + round, 64'(round * 16384), $urandom_range(2000, 6000), $urandom_range(60, 300), -1);
      send_whole(k, 8);
    end
  endtask

  task automatic test_throughput(int fixed);
    short_passes = (fixed == 0);
    for (int round = 0; round < 30; round++) begin
      Conn k;
      int size;
      k = conns[round % 4];
      while (k.stream.size() - k.sent < 1460) begin
        size = (fixed != 0) ? fixed : $urandom_range(44, 500);
        add_write(k, 1 + (round % 8), 64'((round / 8) * 65536 + k.stream.size()), size * $urandom_range(1, 6), size, -1);
      end
      send_whole(k, (fixed != 0) ? 1460 / (fixed + 20) : 4);
    end
  endtask

  // Sends between long Writes while the notification path holds events back,
  // so that many runs of later messages could pass a waiting event
  task automatic test_held_events();
    evt_hold = 1;
    for (int round = 0; round < 16; round++) begin
      Conn k;
      k = conns[round % 4];
      add_send(k, 3, 40, 40, 0);
      add_write(k, 1 + round, 64'(round * 65536), 4000, 100, -1);
      send_whole(k, 8);
    end
  endtask

  // a spilled FPDU whose middle segment held marker bytes alone, so its piece there is empty
  task automatic test_empty_piece();
    Conn k;
    plc_ready_percent = 80;
    k = conns[0];
    add_write(k, 2, 64'h100, 346, 346, -1);
    send_segment(k, 268);
    send_segment(k, 0);
    send_segment(k, k.stream.size() - k.sent);
    add_send(k, 3, 100, 100, 0);
    send_whole(k, 1);
    // the marker cut over two segments of its own
    k = conns[1];
    add_send(k, 3, 300, 300, 0);
    send_segment(k, 100);
    send_segment(k, 0);
    send_segment(k, 0);
    send_segment(k, k.stream.size() - k.sent);
    add_write(k, 3, 0, 200, 200, -1);
    send_whole(k, 1);
    // the same with a bad CRC on the last piece
    k = conns[2];
    add_write(k, 4, 0, 500, 500, 0);
    send_segment(k, 200);
    send_segment(k, 0);
    send_segment(k, k.stream.size() - k.sent);
    // random cuts with empty segments among them
    for (int round = 0; round < 30; round++) begin
      k = conns[3 + (round % 3)];
      if ($urandom_range(0, 1) == 0) begin
        add_write(k, $urandom_range(1, 15), 64'($urandom_range(0, 4000)), $urandom_range(1, 700),
                  $urandom_range(30, 300), -1);
      end else begin
        add_send(k, 3, $urandom_range(1, 500), $urandom_range(30, 300), 0);
      end
      while (k.sent < k.stream.size()) begin
        int n;
        n = $urandom_range(1, 400);
        if (k.sent + n > k.stream.size()) begin
          n = k.stream.size() - k.sent;
        end
        send_segment(k, n);
        if (k.sent < k.stream.size() && $urandom_range(0, 2) == 0) begin
          send_segment(k, 0);
        end
      end
    end
  endtask

  // Sends in long segments while the drain side stalls in stretches, with a bad CRC on
  // another connection between them, whole or spilled; verdicts come from passes still
  // ahead of the end queue
  task automatic test_verdicts();
    int bad;
    flight_depth = 3;
    cv_delay = 6;
    stretch = 300;
    plc_ready_percent = 50;
    evt_ready_percent = 50;
    bad = 2;
    for (int round = 0; round < 30; round++) begin
      Conn k;
      Fpdu f;
      int limit;
      k = conns[1];
      limit = $urandom_range(2000, 8192);
      while (k.stream.size() - k.sent < limit) begin
        add_send(k, 3, $urandom_range(1, 276), 300, 0);
      end
      while (k.sent < k.stream.size()) begin
        send_upto(k, limit);
      end
      for (int i = 0; i < 3; i++) begin
        k = conns[bad];
        f = add_fpdu(k, 1'b0, 3, 1, 0, 0, 0, k.next_msn, 0, $urandom_range(10, 120), 1'b0, 0);
        if ((round + i) % 4 == 3) begin
          send_segment(k, 30);
          send_segment(k, k.stream.size() - k.sent);
        end else begin
          send_whole(k, 1);
        end
        bad = (bad == 15) ? 2 : bad + 1;
      end
    end
  endtask

  // one long RDMA Write in FPDU-aligned segments of up to 8 KB, every output ready
  task automatic test_long_write();
    Conn k;
    flight_depth = 3;
    cv_delay = 6;
    short_passes = 0;
    k = conns[1];
    add_write(k, 3, 64'h1234, 100000, payload_size, -1);
    while (k.sent < k.stream.size()) begin
      send_upto(k, 8192);
    end
  endtask

  // RDMA Writes of two FPDUs each, every one in its own place, drained through a model
  // of the write port, so that some runs end with an extra W beat
  task automatic test_two_fpdu();
    Conn k;
    longint unsigned to;
    port_model = 1;
    short_passes = 0;
    k = conns[2];
    to = 64'h2000;
    for (int message = 0; message < 200; message++) begin
      add_write(k, 5, to, 2 * payload_size, payload_size, -1);
      to += longint'(2 * payload_size + 64);
    end
    while (k.sent < k.stream.size()) begin
      send_upto(k, 8192);
    end
  endtask

  // runs of 20- and 24-byte FPDUs, so that three headers can wait on one row
  task automatic test_short();
    lkq_ready_percent = 80;
    for (int round = 0; round < 40; round++) begin
      Conn k;
      k = conns[round % 4];
      for (int i = 0; i < 16; i++) begin
        if ($urandom_range(0, 2) == 0) begin
          add_send(k, 3, 0, 10, 0);
        end else begin
          add_write(k, $urandom_range(1, 15), 64'($urandom_range(0, 4000)), 0, 100, -1);
        end
      end
      if ($urandom_range(0, 1) == 0) begin
        add_write(k, $urandom_range(1, 15), 64'($urandom_range(0, 4000)), $urandom_range(1, 200), 200, -1);
      end
      send_whole(k, 16);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", broken));
    void'($value$plusargs("size=%d", payload_size));
    void'($value$plusargs("cv_delay=%d", cv_delay));
    void'($urandom(seed));
    for (int i = 0; i < 16; i++) begin
      conns[i] = new_conn(i);
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    if (test == "basic") begin
      plc_ready_percent = 70;
      evt_ready_percent = 80;
      lkq_ready_percent = 80;
      gap_percent = 10;
      test_basic();
    end else if (test == "spill") begin
      plc_ready_percent = 80;
      test_spill();
    end else if (test == "errors") begin
      test_errors();
    end else if (test == "join") begin
      test_join();
    end else if (test == "throughput") begin
      test_throughput(payload_size);
    end else if (test == "throughput_random") begin
      test_throughput(0);
    end else if (test == "short") begin
      test_short();
    end else if (test == "held_events") begin
      test_held_events();
    end else if (test == "empty_piece") begin
      test_empty_piece();
    end else if (test == "verdicts") begin
      test_verdicts();
    end else if (test == "long_write") begin
      test_long_write();
    end else if (test == "two_fpdu") begin
      test_two_fpdu();
    end else begin
      fail({"no test ", test});
    end

    wait_drain();

    if (exp_runs.size() != 0) begin
      fail($sformatf("%0d expected runs never came, next kind %0d", exp_runs.size(), exp_runs[0].kind));
    end
    if (exp_evts.size() != 0) begin
      fail($sformatf("%0d expected events never came, next kind %0d", exp_evts.size(), exp_evts[0].kind));
    end
    if (exp_lookups.size() != 0) begin
      fail($sformatf("%0d expected lookups never came", exp_lookups.size()));
    end
    if (exp_invs.size() != 0) begin
      fail($sformatf("%0d expected invalidations never came", exp_invs.size()));
    end
    if (releases != segments) begin
      fail($sformatf("%0d context releases for %0d segments", releases, segments));
    end
    if (test == "join" && joined_runs == 0) begin
      fail("no run was joined");
    end
    if (test == "long_write" && early_releases != 0) begin
      fail($sformatf("%0d runs left before the next FPDU of their Write in the same segment", early_releases));
    end
    if ((test.substr(0, 9) == "throughput" || test == "long_write" || test == "two_fpdu") && in_segment_stalls != 0) begin
      fail($sformatf("%0d cycles of back pressure inside segments", in_segment_stalls));
    end
    $display("segments %0d, passes %0d, lookups %0d, events %0d, drop runs %0d, spill pieces %0d, joined runs %0d (up to %0d FPDUs)",
             segments, passes_sent, lookups, events, drop_runs, spill_pieces, joined_runs, max_join);
    $display("up to %0d runs placed beyond an event waiting to be taken", runs_beyond);
    $display("runs %0d, runs that left early %0d, most verdicts waiting %0d", runs_seen, early_releases, most_verdicts);
    $display("stall cycles inside segments %0d, cycles lost between segments %0d, beats per cycle %0.3f over the run",
             in_segment_stalls, int'(last_pass_cycle - first_pass_cycle + 1) - passes_sent - in_segment_stalls,
             real'(fresh_passes) / real'(last_pass_cycle - first_pass_cycle + 1));
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #4000000;
    $display("FAIL watchdog: %0d passes left, %0d runs and %0d events expected", pass_q.size(), exp_runs.size(),
             exp_evts.size());
    $finish;
  end

endmodule
