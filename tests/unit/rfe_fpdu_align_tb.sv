`timescale 1ns / 1ps

module rfe_fpdu_align_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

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
  logic         stg_wr_en;
  logic [8:0]   stg_wr_row;
  logic [255:0] stg_wr_data;
  logic [9:0]   wr_count;
  logic [9:0]   free_row;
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

  rfe_fpdu_align dut (.*);

  // one pass as the tracker and marker strip present it: a beat carries at
  // most one FPDU end and one start, the end first, and a beat with more is
  // presented again as a repeat pass
  typedef struct {
    logic [255:0] data;
    logic [5:0]   count;
    bit           repeat_pass;
    bit           first;
    bit           last;
    logic [7:0]   conn;
    logic [3:0]   entry;
    bit           cont;
    bit           open;
    bit           start_valid;
    logic [4:0]   start_lane;
    bit           end_valid;
    logic [4:0]   end_lane;
    bit           drop;
  } pass_t;

  typedef struct {
    bit           seg;
    bit           first;
    bit           cont;
    bit           whole;
    bit           may_cut;
    logic [7:0]   conn;
    logic [3:0]   entry;
    logic [14:0]  pos;
    logic [159:0] bytes;
    bit           open;
    bit           drop;
    string        what;
  } header_t;

  typedef struct {
    bit          seg;
    logic [14:0] pos;
    bit          open;
    bit          drop;
  } end_t;

  typedef struct {
    logic [8:0]   row;
    logic [255:0] data;
    logic [31:0]  lanes;
  } row_t;

  pass_t   passes [$];
  header_t headers [$];
  end_t    ends [$];
  row_t    rows [$];

  int errors = 0;
  int seed = 1;
  int mode = 0;
  int break_mode = 0;
  int segment_count = 200;
  int hdr_bp = 20;
  int end_bp = 10;
  int in_gap = 10;
  int cycle = 0;
  int last_progress = 0;
  int headers_seen = 0;
  int cut_seen = 0;
  int passes_taken = 0;
  int ends_seen = 0;
  int rows_seen = 0;
  int segments_made = 0;
  int short_segments = 0;
  int base = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void fail(string text);
    if (errors < 12) begin
      $display("FAIL: %s", text);
    end
    errors++;
  endfunction

  // FPDU lengths on the wire without markers: 8 to 16 bytes are below every
  // header length, 20 and 24 are the smallest tagged and untagged FPDUs
  function automatic int unsigned fpdu_length(int unsigned kind);
    int unsigned pick;
    case (kind)
      0: return 8;
      1: return 4 * $urandom_range(2, 4);
      2: begin
        pick = $urandom_range(99);
        if (pick < 50) return 4 * $urandom_range(2, 4);
        if (pick < 75) return 4 * $urandom_range(5, 16);
        return 4 * $urandom_range(17, 500);
      end
      default: begin
        pick = $urandom_range(99);
        if (pick < 40) return 4 * $urandom_range(5, 8);
        if (pick < 80) return 4 * $urandom_range(9, 64);
        return 4 * $urandom_range(65, 2046);
      end
    endcase
  endfunction

  // one segment: an optional piece that ends an FPDU begun before, whole
  // FPDUs, and an optional piece of an FPDU that goes on after it
  function automatic void make_segment(int unsigned target, int unsigned kind, bit cont, bit open);
    logic [7:0] data [$];
    int unsigned starts [$];
    int unsigned stops [$];
    int unsigned length;
    int unsigned total;
    int unsigned beats;
    int unsigned short_from;
    logic [7:0] conn;
    header_t h;
    end_t e;

    conn = 8'($urandom_range(255));
    total = 0;
    if (cont) begin
      total = $urandom_range(1, (target > 40) ? 40 : target);
      stops.push_back(total - 1);
    end
    while (total < target) begin
      length = fpdu_length(kind);
      if (total + length > target) begin
        if (open) begin
          starts.push_back(total);
          total = target;
        end
        break;
      end
      starts.push_back(total);
      stops.push_back(total + length - 1);
      total += length;
    end
    if (total == 0) begin
      starts.push_back(0);
      stops.push_back(7);
      total = 8;
    end
    open = (starts.size() > stops.size() - int'(cont)) ? 1'b1 : 1'b0;
    for (int i = 0; i < total; i++) begin
      data.push_back(8'($urandom()));
    end

    // headers behind the first FPDU under 20 bytes leave cut
    short_from = starts.size();
    for (int k = 0; k + 1 < starts.size(); k++) begin
      if (starts[k + 1] - starts[k] < 20) begin
        short_from = k + 1;
        break;
      end
    end
    if (short_from < starts.size()) begin
      short_segments++;
    end

    h = '{default: 0};
    h.conn = conn;
    h.entry = conn[3:0];
    if (cont) begin
      h.cont = 1'b1;
      h.first = 1'b1;
      h.pos = 15'(base);
      h.what = $sformatf("segment %0d continuation", segments_made);
      headers.push_back(h);
    end
    foreach (starts[k]) begin
      h = '{default: 0};
      h.conn = conn;
      h.entry = conn[3:0];
      h.first = (k == 0) && !cont;
      h.pos = 15'(base + starts[k]);
      h.whole = (starts[k] + 20 <= total);
      h.may_cut = (k >= short_from) && (break_mode != 1);
      for (int i = 0; i < 20; i++) begin
        h.bytes[8 * i +: 8] = (starts[k] + i < total) ? data[starts[k] + i] : 8'h00;
      end
      h.what = $sformatf("segment %0d start %0d at %0d of %0d", segments_made, k, starts[k], total);
      headers.push_back(h);
    end
    h = '{default: 0};
    h.seg = 1'b1;
    h.conn = conn;
    h.entry = conn[3:0];
    h.first = !cont && (starts.size() == 0);
    h.pos = 15'(base + total);
    h.open = open;
    h.what = $sformatf("segment %0d end", segments_made);
    headers.push_back(h);

    foreach (stops[k]) begin
      e = '{default: 0};
      e.pos = 15'(base + stops[k]);
      ends.push_back(e);
    end
    e = '{default: 0};
    e.seg = 1'b1;
    e.pos = 15'(base + total);
    e.open = open;
    ends.push_back(e);

    beats = (total + 31) / 32;
    for (int b = 0; b < beats; b++) begin
      row_t r;
      pass_t p;
      int unsigned events [$];
      bit is_start [$];
      int i;
      bit again;
      r.row = 9'((base / 32) + b);
      r.data = '0;
      r.lanes = '0;
      for (int j = 0; j < 32 && 32 * b + j < total; j++) begin
        r.data[8 * j +: 8] = data[32 * b + j];
        r.lanes[j] = 1'b1;
      end
      rows.push_back(r);

      // events of the beat in lane order
      for (int j = 0; j < 32; j++) begin
        foreach (stops[k]) begin
          if (stops[k] == 32 * b + j) begin
            events.push_back(j);
            is_start.push_back(1'b0);
          end
        end
        foreach (starts[k]) begin
          if (starts[k] == 32 * b + j) begin
            events.push_back(j);
            is_start.push_back(1'b1);
          end
        end
      end
      i = 0;
      again = 1'b0;
      do begin
        p = '{default: 0};
        p.data = r.data;
        p.count = 6'((total - 32 * b > 32) ? 32 : total - 32 * b);
        p.repeat_pass = again;
        p.conn = conn;
        p.entry = conn[3:0];
        p.cont = cont;
        p.open = open;
        if (i < events.size() && !is_start[i]) begin
          p.end_valid = 1'b1;
          p.end_lane = 5'(events[i]);
          i++;
        end
        if (i < events.size() && is_start[i]) begin
          p.start_valid = 1'b1;
          p.start_lane = 5'(events[i]);
          i++;
        end
        p.first = (b == 0) && !again;
        p.last = (b == beats - 1) && (i == events.size());
        passes.push_back(p);
        again = 1'b1;
      end while (i < events.size());
    end

    base = ((base + total + 31) / 32) * 32;
    segments_made++;
  endfunction

  // a segment dropped ahead of the align stage: one empty pass
  function automatic void make_drop();
    pass_t p;
    header_t h;
    end_t e;
    logic [7:0] conn;
    conn = 8'($urandom_range(255));
    p = '{default: 0};
    p.first = 1'b1;
    p.last = 1'b1;
    p.drop = 1'b1;
    p.conn = conn;
    p.entry = conn[3:0];
    passes.push_back(p);
    h = '{default: 0};
    h.seg = 1'b1;
    h.first = 1'b1;
    h.drop = 1'b1;
    h.conn = conn;
    h.entry = conn[3:0];
    h.pos = 15'(base);
    h.what = $sformatf("segment %0d dropped", segments_made);
    headers.push_back(h);
    e = '{default: 0};
    e.seg = 1'b1;
    e.pos = 15'(base);
    e.drop = 1'b1;
    ends.push_back(e);
    segments_made++;
  endfunction

  // pass driver
  bit taken;

  always @(posedge clk) begin
    taken <= fr_valid && fr_ready;
    if (rst_n && fr_valid && fr_ready) begin
      passes_taken++;
      last_progress = cycle;
    end
  end

  always @(negedge clk) begin
    if (rst_n && (!fr_valid || taken)) begin
      if ((passes.size() > 0) && ($urandom_range(99) >= in_gap)) begin
        pass_t p;
        p = passes.pop_front();
        fr_valid <= 1'b1;
        fr_data <= p.data;
        fr_count <= p.count;
        fr_repeat <= p.repeat_pass;
        fr_first <= p.first;
        fr_last <= p.last;
        fr_conn <= p.conn;
        fr_entry <= p.entry;
        fr_cont <= p.cont;
        fr_open <= p.open;
        fr_start_valid <= p.start_valid;
        fr_start_lane <= p.start_lane;
        fr_end_valid <= p.end_valid;
        fr_end_lane <= p.end_lane;
        fr_drop <= p.drop;
      end else begin
        fr_valid <= 1'b0;
      end
    end
    hdr_ready <= ($urandom_range(99) >= hdr_bp);
    end_room <= ($urandom_range(99) >= end_bp);
  end

  // staging is freed some cycles after each row is written
  logic [9:0] written_late [12];

  always @(posedge clk) begin
    if (!rst_n) begin
      free_row <= '0;
      for (int i = 0; i < 12; i++) begin
        written_late[i] <= '0;
      end
    end else begin
      written_late[0] <= wr_count;
      for (int i = 1; i < 12; i++) begin
        written_late[i] <= written_late[i - 1];
      end
      if ($urandom_range(99) < 70) begin
        free_row <= written_late[11];
      end
    end
  end

  // outputs in order
  always @(posedge clk) begin
    if (rst_n && hdr_valid && hdr_ready) begin
      header_t h;
      last_progress = cycle;
      if (headers.size() == 0) begin
        fail("header with none expected");
      end else begin
        bit cut;
        h = headers.pop_front();
        cut = h.may_cut && hdr_partial && (hdr_bytes == '0);
        if ((hdr_seg != h.seg) || (hdr_cont != h.cont) || (hdr_conn != h.conn) || (hdr_entry != h.entry)) begin
          fail($sformatf("%s: seg %0d/%0d cont %0d/%0d conn %0d/%0d entry %0d/%0d", h.what, hdr_seg, h.seg,
                         hdr_cont, h.cont, hdr_conn, h.conn, hdr_entry, h.entry));
        end else if (!cut && ((hdr_first != h.first) || (hdr_pos != h.pos))) begin
          fail($sformatf("%s: first %0d/%0d pos %0d/%0d", h.what, hdr_first, h.first, hdr_pos, h.pos));
        end else if (h.may_cut && !cut) begin
          fail($sformatf("%s: a start behind an FPDU under 20 bytes left uncut", h.what));
        end else if (cut && hdr_first) begin
          fail($sformatf("%s: a cut header marked first", h.what));
        end else if (h.seg && ((hdr_open != h.open) || (hdr_drop != h.drop) || hdr_abort)) begin
          fail($sformatf("%s: open %0d/%0d drop %0d/%0d abort %0d", h.what, hdr_open, h.open, hdr_drop, h.drop,
                         hdr_abort));
        end else if (!h.seg && !h.cont && !cut) begin
          if (hdr_partial != !h.whole) begin
            fail($sformatf("%s: partial %0d, header whole %0d", h.what, hdr_partial, h.whole));
          end else if (h.whole && (hdr_bytes != h.bytes)) begin
            fail($sformatf("%s: header bytes %h, expected %h", h.what, hdr_bytes, h.bytes));
          end
        end
        cut_seen += int'(cut);
      end
      headers_seen++;
    end
  end

  always @(posedge clk) begin
    if (rst_n && (end0_valid || end1_valid)) begin
      end_t e;
      last_progress = cycle;
      if (!end_room) begin
        fail("an end pushed while end_room is low");
      end
      if (end0_valid) begin
        e = ends.pop_front();
        if (e.seg || (end0_pos != e.pos)) begin
          fail($sformatf("FPDU end at %0d, expected %s at %0d", end0_pos, e.seg ? "a segment end" : "an FPDU end", e.pos));
        end
        ends_seen++;
      end
      if (end1_valid) begin
        e = ends.pop_front();
        if (!e.seg || (end1_pos != e.pos) || (end1_open != e.open) || (end1_drop != e.drop) || end1_abort) begin
          fail($sformatf("segment end at %0d open %0d drop %0d, expected %s at %0d open %0d drop %0d", end1_pos,
                         end1_open, end1_drop, e.seg ? "a segment end" : "an FPDU end", e.pos, e.open, e.drop));
        end
        ends_seen++;
      end
    end
    if (rst_n && stg_wr_en) begin
      row_t r;
      if ((wr_count - free_row) > 10'd512) begin
        fail("staging written beyond its 512 rows");
      end
      if (rows.size() == 0) begin
        fail("row written with none expected");
      end else begin
        r = rows.pop_front();
        if ((stg_wr_row != r.row) || (((stg_wr_data ^ r.data) & lane_bytes(r.lanes)) != '0)) begin
          fail($sformatf("row %0d written as row %0d, or its bytes differ", r.row, stg_wr_row));
        end
      end
      rows_seen++;
    end
  end

  // expand a lane mask to a byte mask
  function automatic logic [255:0] lane_bytes(logic [31:0] lanes);
    logic [255:0] mask;
    for (int j = 0; j < 32; j++) begin
      mask[8 * j +: 8] = {8{lanes[j]}};
    end
    return mask;
  endfunction

  int short_segment_sizes [5] = '{48, 80, 88, 3216, 3224};

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mode=%d", mode));
    void'($value$plusargs("break=%d", break_mode));
    void'($value$plusargs("segments=%d", segment_count));
    void'($value$plusargs("hdr_bp=%d", hdr_bp));
    void'($value$plusargs("end_bp=%d", end_bp));
    void'($value$plusargs("in_gap=%d", in_gap));
    void'($urandom(seed));
    fr_valid = 1'b0;
    fr_abort = 1'b0;
    hdr_ready = 1'b1;
    end_room = 1'b1;

    // mode 0: 8-byte FPDUs in the segment sizes that stopped the slice, and
    //         mixes of 8 to 16 bytes, then legal ones behind them
    // mode 1: every length, with pieces of spilled FPDUs and dropped segments
    // mode 2: legal lengths only
    for (int n = 0; n < segment_count; n++) begin
      if (mode == 0) begin
        case (n % 4)
          0: make_segment(short_segment_sizes[(n / 4) % 5], 0, 1'b0, 1'b0);
          1: make_segment($urandom_range(48, 400), 1, $urandom_range(1), $urandom_range(1));
          2: make_segment($urandom_range(48, 4000), 2, $urandom_range(1), $urandom_range(1));
          default: make_segment($urandom_range(20, 600), 3, $urandom_range(1), $urandom_range(1));
        endcase
      end else if (mode == 1) begin
        if ($urandom_range(19) == 0) begin
          make_drop();
        end else begin
          make_segment($urandom_range(1, ($urandom_range(3) == 0) ? 8192 : 300), $urandom_range(1, 3),
                       $urandom_range(1), $urandom_range(1));
        end
      end else begin
        make_segment($urandom_range(1, ($urandom_range(3) == 0) ? 8192 : 300), 3, $urandom_range(1),
                     $urandom_range(1));
      end
    end

    repeat (4) @(posedge clk);
    rst_n = 1'b1;
    last_progress = cycle;

    while ((headers.size() > 0 || ends.size() > 0 || rows.size() > 0) && (cycle - last_progress < 3000)) begin
      @(posedge clk);
    end
    repeat (20) @(posedge clk);

    if (headers.size() > 0 || ends.size() > 0 || rows.size() > 0) begin
      fail($sformatf("stopped at cycle %0d: %0d passes, %0d headers, %0d ends and %0d rows still to come",
                     last_progress, passes.size(), headers.size(), ends.size(), rows.size()));
      if (headers.size() > 0) begin
        $display("  next header: %s", headers[0].what);
      end
    end
    $display("%0d segments (%0d with FPDUs under 20 bytes), %0d passes, %0d headers (%0d cut), %0d ends, %0d rows",
             segments_made, short_segments, passes_taken, headers_seen, cut_seen, ends_seen, rows_seen);
    if (errors == 0) begin
      $display("PASS rfe_fpdu_align_tb");
    end else begin
      $display("FAIL rfe_fpdu_align_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
