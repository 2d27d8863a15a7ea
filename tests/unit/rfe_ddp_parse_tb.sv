`timescale 1ns / 1ps

module rfe_ddp_parse_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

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
  logic [3:0]   ctx_prs_entry;
  logic [31:0]  ctx_prs_msn;
  logic         ctx_prs_msn_known;
  logic [15:0]  ctx_prs_pd;
  logic         ctx_prs_perr;
  logic         ctx_prs_we;
  logic [3:0]   ctx_prs_wentry;
  logic [31:0]  ctx_prs_wmsn;
  logic         ctx_prs_wmsn_known;
  logic         lkq_valid;
  logic         lkq_ready;
  logic         lkq_op;
  logic [31:0]  lkq_stag;
  logic [63:0]  lkq_to;
  logic [13:0]  lkq_len;
  logic [15:0]  lkq_pd;
  logic         lk_pop;
  logic         lk_sent;
  logic         inv_req;
  logic [31:0]  inv_stag;
  logic [15:0]  inv_pd;
  logic         inv_sent;
  logic         inv_skip;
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

  rfe_ddp_parse dut (.*);

  typedef struct {
    bit seg;
    bit first;
    logic [7:0] conn;
    logic [3:0] entry;
    logic [159:0] bytes;
  } header_t;

  typedef struct {
    bit seg;
    logic [7:0] conn;
    bit hdr_err;
    bit msn_err;
    bit lk;
    bit inv;
    logic [31:0] istag;
    string what;
  } outcome_t;

  header_t  headers [$];
  outcome_t expected [$];
  string    names [$];
  int errors = 0;
  int seed = 1;
  int break_mode = 0;
  int room_gap = 0;
  int cycle = 0;
  int checked = 0;
  int invalidations = 0;
  int lookups = 0;
  int header_misses = 0;
  int invalidate_misses = 0;

  // context of each cache entry, and the expected MSN the bench keeps for it
  logic [31:0] ctx_msn [16];
  logic        ctx_known [16];
  logic [31:0] model_msn [16];
  bit          model_known [16];
  logic [15:0] ctx_pd [16];

  assign ctx_prs_msn = ctx_msn[ctx_prs_entry];
  assign ctx_prs_msn_known = ctx_known[ctx_prs_entry];
  assign ctx_prs_pd = ctx_pd[ctx_prs_entry];
  assign ctx_prs_perr = 1'b0;

  always @(posedge clk) begin
    cycle++;
    if (rst_n && ctx_prs_we) begin
      ctx_msn[ctx_prs_wentry] <= ctx_prs_wmsn;
      ctx_known[ctx_prs_wentry] <= ctx_prs_wmsn_known;
    end
  end

  // header bytes, network order from byte 0
  function automatic logic [159:0] untagged_header(int unsigned length, bit last, logic [3:0] opcode, logic [31:0] istag,
                                           logic [31:0] queue, logic [31:0] msn, logic [31:0] mo,
                                           logic [1:0] ddp_version = 2'd1, logic [1:0] rdmap_version = 2'd1);
    logic [7:0] b [20];
    logic [159:0] v;
    b[0] = length[15:8];
    b[1] = length[7:0];
    b[2] = {1'b0, last, 4'h0, ddp_version};
    b[3] = {rdmap_version, 2'b00, opcode};
    for (int i = 0; i < 4; i++) begin
      b[4 + i] = istag[31 - 8 * i -: 8];
      b[8 + i] = queue[31 - 8 * i -: 8];
      b[12 + i] = msn[31 - 8 * i -: 8];
      b[16 + i] = mo[31 - 8 * i -: 8];
    end
    for (int i = 0; i < 20; i++) begin
      v[8 * i +: 8] = b[i];
    end
    return v;
  endfunction

  function automatic logic [159:0] tagged_header(int unsigned length, bit last, logic [3:0] opcode, logic [31:0] stag,
                                         logic [63:0] to);
    logic [7:0] b [20];
    logic [159:0] v;
    b[0] = length[15:8];
    b[1] = length[7:0];
    b[2] = {1'b1, last, 4'h0, 2'd1};
    b[3] = {2'd1, 2'b00, opcode};
    for (int i = 0; i < 4; i++) begin
      b[4 + i] = stag[31 - 8 * i -: 8];
    end
    for (int i = 0; i < 8; i++) begin
      b[8 + i] = to[63 - 8 * i -: 8];
    end
    for (int i = 16; i < 20; i++) begin
      b[i] = 8'h00;
    end
    for (int i = 0; i < 20; i++) begin
      v[8 * i +: 8] = b[i];
    end
    return v;
  endfunction

  // the framing rules, applied as the parser must
  function automatic outcome_t judge(header_t h, string what);
    outcome_t o;
    logic [15:0] length;
    bit t;
    bit last;
    logic [3:0] opcode;
    logic [31:0] queue;
    logic [31:0] msn;
    logic [31:0] wanted;
    bit bad;
    length = {h.bytes[7:0], h.bytes[15:8]};
    t = h.bytes[23];
    last = h.bytes[22];
    opcode = h.bytes[27:24];
    queue = {h.bytes[71:64], h.bytes[79:72], h.bytes[87:80], h.bytes[95:88]};
    msn = {h.bytes[103:96], h.bytes[111:104], h.bytes[119:112], h.bytes[127:120]};
    wanted = (opcode == 4'd1) ? 32'd1 : ((opcode == 4'd7) ? 32'd2 : 32'd0);
    o.seg = h.seg;
    o.conn = h.conn;
    o.what = what;
    o.istag = {h.bytes[39:32], h.bytes[47:40], h.bytes[55:48], h.bytes[63:56]};
    o.hdr_err = 1'b0;
    o.msn_err = 1'b0;
    o.lk = 1'b0;
    o.inv = 1'b0;
    if (h.seg) begin
      return o;
    end
    bad = (h.bytes[17:16] != 2'd1) || (h.bytes[31:30] != 2'd1) || (opcode > 4'd7);
    bad |= t != ((opcode == 4'd0) || (opcode == 4'd2));
    bad |= (length > 16'd8184) || (length < (t ? 16'd14 : 16'd18));
    if (break_mode != 1) begin
      bad |= !t && (queue != wanted);
    end
    o.hdr_err = bad;
    if (bad) begin
      return o;
    end
    o.lk = t;
    o.inv = !t && ((opcode == 4'd4) || (opcode == 4'd6)) && (last || (break_mode == 2));
    if (!t && (queue == 32'd0)) begin
      if (model_known[h.entry] && (msn != model_msn[h.entry])) begin
        o.msn_err = 1'b1;
      end
      model_msn[h.entry] = msn + 32'(last);
      model_known[h.entry] = 1'b1;
    end
    return o;
  endfunction

  function automatic void add(header_t h, string what);
    headers.push_back(h);
    expected.push_back(judge(h, what));
  endfunction

  function automatic void add_segment(logic [7:0] conn, logic [159:0] bytes [$], string what);
    header_t h;
    h.conn = conn;
    h.entry = conn[3:0];
    foreach (bytes[i]) begin
      h.seg = 1'b0;
      h.first = (i == 0);
      h.bytes = bytes[i];
      add(h, $sformatf("%s, FPDU %0d", what, i));
    end
    h.seg = 1'b1;
    h.first = 1'b0;
    h.bytes = '0;
    add(h, $sformatf("%s, segment end", what));
  endfunction

  // header driver
  header_t current;
  bit      taken;

  always @(posedge clk) begin
    taken <= hdr_valid && hdr_ready;
  end

  always @(negedge clk) begin
    if (rst_n && (!hdr_valid || taken)) begin
      if (headers.size() > 0) begin
        current = headers.pop_front();
        hdr_valid <= 1'b1;
        hdr_seg <= current.seg;
        hdr_first <= current.first;
        hdr_conn <= current.conn;
        hdr_entry <= current.entry;
        hdr_bytes <= current.bytes;
        hdr_pos <= 15'(cycle);
      end else begin
        hdr_valid <= 1'b0;
      end
    end
    dsc_room <= ($urandom_range(99) >= room_gap);
  end

  // placement's side: lookup results come back later, and the invalidation
  // of each marked FPDU is asked for when its descriptor is taken
  int lk_due [$];
  logic [31:0] inv_queue [$];

  always @(posedge clk) begin
    if (rst_n && lkq_valid && lkq_ready) begin
      if (lkq_op) begin
        invalidations++;
      end else begin
        lookups++;
        lk_due.push_back(cycle + 6);
      end
    end
    if (rst_n && dsc_valid && dsc_room && dsc_inv) begin
      inv_queue.push_back(dsc_istag);
    end
    if (rst_n && inv_sent) begin
      void'(inv_queue.pop_front());
    end
  end

  always @(negedge clk) begin
    lk_pop <= (lk_due.size() > 0) && (lk_due[0] <= cycle);
    if ((lk_due.size() > 0) && (lk_due[0] <= cycle)) begin
      void'(lk_due.pop_front());
    end
    inv_req <= (inv_queue.size() > 0) && !inv_sent;
    inv_stag <= (inv_queue.size() > 0) ? inv_queue[0] : '0;
  end

  // descriptors in order against the rules
  always @(posedge clk) begin
    if (rst_n && dsc_valid && dsc_room) begin
      outcome_t e;
      if (expected.size() == 0) begin
        $display("FAIL: descriptor with none expected");
        errors++;
      end else begin
        e = expected.pop_front();
        if ((dsc_seg != e.seg) || (dsc_conn != e.conn) || (dsc_hdr_err != e.hdr_err) || (dsc_msn_err != e.msn_err) ||
            (dsc_lk != e.lk) || (dsc_inv != e.inv) || (e.inv && (dsc_istag != e.istag))) begin
          if (errors < 12) begin
            $display("FAIL: %s: seg %0d/%0d conn %0d/%0d hdr_err %0d/%0d msn_err %0d/%0d lk %0d/%0d inv %0d/%0d",
                     e.what, dsc_seg, e.seg, dsc_conn, e.conn, dsc_hdr_err, e.hdr_err, dsc_msn_err, e.msn_err,
                     dsc_lk, e.lk, dsc_inv, e.inv);
          end
          errors++;
          header_misses += int'((dsc_hdr_err != e.hdr_err) || (dsc_msn_err != e.msn_err));
          invalidate_misses += int'(dsc_inv != e.inv);
        end
        checked++;
      end
    end
  end

  logic [31:0] wrong [7] = '{32'd0, 32'd1, 32'd2, 32'd3, 32'd7, 32'h0001_0000, 32'hFFFF_FFFF};
  logic [3:0] untagged_opcodes [6] = '{4'd1, 4'd3, 4'd4, 4'd5, 4'd6, 4'd7};

  initial begin
    logic [159:0] fpdus [$];
    int count;
    int wanted_inv;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", break_mode));
    void'($value$plusargs("room_gap=%d", room_gap));
    void'($urandom(seed));
    hdr_valid = 1'b0;
    dsc_room = 1'b1;
    lkq_ready = 1'b1;
    lk_pop = 1'b0;
    inv_req = 1'b0;
    inv_stag = '0;
    inv_pd = '0;
    inv_skip = 1'b0;
    hdr_pos = '0;
    hdr_cont = 1'b0;
    hdr_partial = 1'b0;
    hdr_open = 1'b0;
    hdr_abort = 1'b0;
    hdr_drop = 1'b0;
    for (int e = 0; e < 16; e++) begin
      ctx_msn[e] = 32'd1;
      ctx_known[e] = 1'b1;
      model_msn[e] = 32'd1;
      model_known[e] = 1'b1;
      ctx_pd[e] = 16'(e);
    end

    // every untagged opcode with each QN it does not own, one a connection,
    // the queue 0 MSN known and equal to the header's
    count = 0;
    foreach (untagged_opcodes[k]) begin
      foreach (wrong[q]) begin
        logic [31:0] own;
        own = (untagged_opcodes[k] == 4'd1) ? 32'd1 : ((untagged_opcodes[k] == 4'd7) ? 32'd2 : 32'd0);
        if (wrong[q] != own) begin
          fpdus.delete();
          fpdus.push_back(untagged_header(18 + 20, 1'b1, untagged_opcodes[k], 32'h0000_1234, wrong[q], 32'd9, 32'd0));
          add_segment(8'(count), fpdus, $sformatf("opcode %0d QN %h", untagged_opcodes[k], wrong[q]));
          count++;
        end
      end
    end

    // each untagged opcode on its own QN passes
    foreach (untagged_opcodes[k]) begin
      logic [31:0] own;
      own = (untagged_opcodes[k] == 4'd1) ? 32'd1 : ((untagged_opcodes[k] == 4'd7) ? 32'd2 : 32'd0);
      fpdus.delete();
      fpdus.push_back(untagged_header(18 + 8, 1'b1, untagged_opcodes[k], 32'h0000_5600, own, 32'd1, 32'd0));
      add_segment(8'(64 + k), fpdus, $sformatf("opcode %0d on its own QN", untagged_opcodes[k]));
    end

    // a Send with Invalidate of three FPDUs in one segment, then across three
    // segments, for opcodes 4 and 6
    for (int k = 0; k < 2; k++) begin
      logic [3:0] opcode;
      opcode = (k == 0) ? 4'd4 : 4'd6;
      fpdus.delete();
      for (int f = 0; f < 3; f++) begin
        fpdus.push_back(untagged_header(18 + 100, f == 2, opcode, 32'h0000_AB00 + 32'(k), 32'd0, 32'd1, 32'(100 * f)));
      end
      fpdus.push_back(tagged_header(14 + 40, 1'b1, 4'd0, 32'h0000_AB00 + 32'(k), 64'd0));
      add_segment(8'(80 + k), fpdus, $sformatf("Send with Invalidate opcode %0d in one segment", opcode));
      for (int f = 0; f < 3; f++) begin
        fpdus.delete();
        fpdus.push_back(untagged_header(18 + 100, f == 2, opcode, 32'h0000_CD00 + 32'(k), 32'd0, 32'd1, 32'(100 * f)));
        add_segment(8'(82 + k), fpdus, $sformatf("Send with Invalidate opcode %0d, segment %0d", opcode, f));
      end
    end

    // random headers: versions, opcodes, T, QN, L and lengths, in segments of
    // one to four FPDUs
    for (int n = 0; n < 300; n++) begin
      int fpdu_count;
      logic [7:0] conn;
      conn = 8'(96 + $urandom_range(15));
      fpdu_count = $urandom_range(1, 4);
      fpdus.delete();
      for (int f = 0; f < fpdu_count; f++) begin
        logic [3:0] opcode;
        logic [31:0] queue;
        int unsigned length;
        bit last;
        opcode = ($urandom_range(19) == 0) ? 4'($urandom_range(8, 15)) : 4'($urandom_range(7));
        queue = ($urandom_range(5) == 0) ? wrong[$urandom_range(6)] :
                ((opcode == 4'd1) ? 32'd1 : ((opcode == 4'd7) ? 32'd2 : 32'd0));
        length = ($urandom_range(15) == 0) ? $urandom_range(0, 30) : $urandom_range(18, 8184);
        last = $urandom_range(1);
        if ((opcode == 4'd0) || (opcode == 4'd2)) begin
          fpdus.push_back(tagged_header(length, last, opcode, $urandom(), {$urandom(), $urandom()}));
        end else begin
          fpdus.push_back(untagged_header(length, last, opcode, $urandom(), queue, 32'($urandom_range(1, 3)), $urandom(),
                                   ($urandom_range(29) == 0) ? 2'd2 : 2'd1, ($urandom_range(29) == 0) ? 2'd0 : 2'd1));
        end
      end
      add_segment(conn, fpdus, $sformatf("random segment %0d", n));
    end

    wanted_inv = 0;
    foreach (expected[i]) begin
      wanted_inv += int'(expected[i].inv);
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;

    for (int i = 0; i < 200000 && (expected.size() > 0 || inv_queue.size() > 0); i++) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (expected.size() > 0) begin
      $display("FAIL: %0d descriptors never came, next %s", expected.size(), expected[0].what);
      errors++;
    end
    if (invalidations != wanted_inv) begin
      $display("FAIL: %0d invalidations sent, %0d expected", invalidations, wanted_inv);
      errors++;
    end
    $display("%0d descriptors checked, %0d lookups, %0d invalidations", checked, lookups, invalidations);
    $display("%0d with a wrong header or MSN verdict, %0d with a wrong invalidation mark", header_misses,
             invalidate_misses);
    if (errors == 0) begin
      $display("PASS rfe_ddp_parse_tb");
    end else begin
      $display("FAIL rfe_ddp_parse_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
