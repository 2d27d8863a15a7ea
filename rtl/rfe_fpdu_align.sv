module rfe_fpdu_align (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         fr_valid,
  output logic         fr_ready,
  input  logic [255:0] fr_data,
  input  logic [5:0]   fr_count,
  input  logic         fr_repeat,
  input  logic         fr_first,
  input  logic         fr_last,
  input  logic [7:0]   fr_conn,
  input  logic [3:0]   fr_entry,
  input  logic         fr_cont,
  input  logic         fr_open,
  input  logic         fr_start_valid,
  input  logic [4:0]   fr_start_lane,
  input  logic         fr_end_valid,
  input  logic [4:0]   fr_end_lane,
  input  logic         fr_drop,
  input  logic         fr_abort,

  output logic         stg_wr_en,
  output logic [8:0]   stg_wr_row,
  output logic [255:0] stg_wr_data,
  output logic [9:0]   wr_count,
  input  logic [9:0]   free_row,

  output logic         seg_start_valid,
  output logic [3:0]   seg_start_entry,

  output logic         end0_valid,
  output logic [14:0]  end0_pos,
  output logic         end1_valid,
  output logic [14:0]  end1_pos,
  output logic         end1_open,
  output logic         end1_abort,
  output logic         end1_drop,
  input  logic         end_room,

  output logic         hdr_valid,
  input  logic         hdr_ready,
  output logic         hdr_seg,
  output logic         hdr_first,
  output logic [7:0]   hdr_conn,
  output logic [3:0]   hdr_entry,
  output logic [159:0] hdr_bytes,
  output logic [14:0]  hdr_pos,
  output logic         hdr_cont,
  output logic         hdr_partial,
  output logic         hdr_open,
  output logic         hdr_abort,
  output logic         hdr_drop
);

  typedef struct packed {
    logic [255:0] data;
    logic [5:0]   count;
    logic         repeat_pass;
    logic         first;
    logic         last;
    logic [7:0]   conn;
    logic [3:0]   entry;
    logic         cont;
    logic         open;
    logic         start_valid;
    logic [4:0]   start_lane;
    logic         end_valid;
    logic [4:0]   end_lane;
    logic         drop;
    logic         aborted;
  } pass_t;

  typedef struct packed {
    logic         seg;
    logic         first;
    logic [7:0]   conn;
    logic [3:0]   entry;
    logic [14:0]  pos;
    logic [9:0]   end_row;
    logic         cont;
    logic         open;
    logic         aborted;
    logic         drop;
    logic         after_cut;
  } mark_t;

  // input queue, two passes deep so that fr_ready comes from a flop

  pass_t       in_entry [2];
  logic [1:0]  in_count;
  logic        in_head;
  logic        in_tail;
  pass_t       in_pass;
  pass_t       in_head_pass;
  logic        in_push;
  logic        in_pop;

  logic [4:0]  in_fill;
  logic [5:0]  in_eff;
  logic        hold;

  // a last pass that needs two cycles in stage c holds the next segment back one cycle
  // here, so that the lost cycle falls between segments and not inside the next one
  assign fr_ready = (in_count != 2'd2) && !hold;
  assign in_push = fr_valid && fr_ready;
  assign in_eff = fr_repeat ? 6'd0 : fr_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_fill <= '0;
      hold <= 1'b0;
    end else begin
      hold <= in_push && fr_last && (((7'(in_fill) + 7'(in_eff)) > 7'd32) || (fr_first && fr_cont && fr_start_valid));
      if (in_push) begin
        if (fr_last || fr_abort) begin
          in_fill <= '0;
        end else begin
          in_fill <= in_fill + in_eff[4:0];
        end
      end
    end
  end

  always_comb begin
    in_pass.data = fr_data;
    in_pass.count = fr_count;
    in_pass.repeat_pass = fr_repeat;
    in_pass.first = fr_first;
    in_pass.last = fr_last;
    in_pass.conn = fr_conn;
    in_pass.entry = fr_entry;
    in_pass.cont = fr_cont;
    in_pass.open = fr_open;
    in_pass.start_valid = fr_start_valid;
    in_pass.start_lane = fr_start_lane;
    in_pass.end_valid = fr_end_valid;
    in_pass.end_lane = fr_end_lane;
    in_pass.drop = fr_drop;
    in_pass.aborted = fr_abort;
  end

  assign in_head_pass = in_entry[in_head];

  for (genvar i = 0; i < 2; i++) begin : g_in
    logic  gclk;
    pass_t entry_q;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (in_push && (in_tail == 1'(i))),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      entry_q <= in_pass;
    end

    assign in_entry[i] = entry_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
      in_head <= 1'b0;
      in_tail <= 1'b0;
    end else begin
      if (in_push) begin
        in_tail <= !in_tail;
      end
      if (in_pop) begin
        in_head <= !in_head;
      end
      in_count <= in_count + {1'b0, in_push} - {1'b0, in_pop};
    end
  end

  // stage b: stream positions and the packing shift

  logic         b_valid;
  logic         b_take;
  logic         b_load;
  logic [14:0]  b_pos;
  logic [14:0]  last_base;
  logic         skipping;
  logic         skip_pass;
  logic [14:0]  pass_base;
  logic [5:0]   eff_count;
  logic [14:0]  next_pos;
  logic [6:0]   fill_end;

  logic [255:0] b_rot;
  logic [31:0]  b_lanes;
  logic [255:0] in_rot;
  logic [31:0]  in_below;
  logic         b_gclk;
  logic [6:0]   b_fill_end;
  logic         b_first;
  logic         b_last;
  logic [7:0]   b_conn;
  logic [3:0]   b_entry;
  logic         b_cont;
  logic         b_open;
  logic         b_abort;
  logic         b_drop;
  logic         b_start_valid;
  logic [14:0]  b_start_pos;
  logic         b_short;
  logic [14:0]  start_pos;
  logic         have_start;
  logic [14:0]  last_start_pos;
  logic [14:0]  from_pos;
  logic [14:0]  from_base;
  logic [14:0]  from_start;
  logic [5:0]   near_start;
  logic         b_end_valid;
  logic [14:0]  b_end_pos;
  logic [14:0]  b_seg_base;
  logic [14:0]  b_seg_end;

  // passes after an abort are dropped up to the end of the segment
  assign skip_pass = skipping && !in_head_pass.first;
  assign in_pop = (in_count != 2'd0) && (skip_pass || !b_valid || b_take);
  assign b_load = in_pop && !skip_pass;

  assign eff_count = in_head_pass.repeat_pass ? 6'd0 : in_head_pass.count;
  assign pass_base = in_head_pass.repeat_pass ? last_base : b_pos;
  assign next_pos = b_pos + {9'd0, eff_count};
  assign fill_end = {2'b00, b_pos[4:0]} + {1'b0, eff_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_pos <= '0;
      last_base <= '0;
      skipping <= 1'b0;
    end else if (in_pop) begin
      if (skip_pass) begin
        skipping <= !in_head_pass.last;
      end else begin
        skipping <= in_head_pass.aborted && !in_head_pass.last;
        if (!in_head_pass.repeat_pass) begin
          last_base <= b_pos;
        end
        if (in_head_pass.last || in_head_pass.aborted) begin
          b_pos <= (next_pos + 15'd31) & 15'h7fe0;
        end else begin
          b_pos <= next_pos;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
    end else if (b_load) begin
      b_valid <= 1'b1;
    end else if (b_take) begin
      b_valid <= 1'b0;
    end
  end

  // rotate left by the fill, five levels: lanes at and above the fill finish this
  // row, and the lanes that wrap start the next one
  always_comb begin
    in_rot = in_head_pass.data;
    if (b_pos[0]) begin
      in_rot = {in_rot[247:0], in_rot[255:248]};
    end
    if (b_pos[1]) begin
      in_rot = {in_rot[239:0], in_rot[255:240]};
    end
    if (b_pos[2]) begin
      in_rot = {in_rot[223:0], in_rot[255:224]};
    end
    if (b_pos[3]) begin
      in_rot = {in_rot[191:0], in_rot[255:192]};
    end
    if (b_pos[4]) begin
      in_rot = {in_rot[127:0], in_rot[255:128]};
    end
  end

  assign in_below = fill_end[5] ? 32'hffff_ffff : ~(32'hffff_ffff << fill_end[4:0]);
  assign start_pos = pass_base + {10'd0, in_head_pass.start_lane};

  // Distance from the segment's previous start, taken from the registers before
  // the input mux so that only the lane is added late. A repeat pass starts from
  // its beat's base, which lies up to 31 bytes before a start of the same beat.
  assign from_pos = b_pos - last_start_pos;
  assign from_base = last_base - last_start_pos;
  assign from_start = in_head_pass.repeat_pass ? from_base : from_pos;
  assign near_start = {1'b0, from_start[4:0]} + {1'b0, in_head_pass.start_lane};

  rfe_clock_gate u_b_gate (
    .clk       (clk),
    .enable    (b_load),
    .test_mode (test_mode),
    .gclk      (b_gclk)
  );

  always_ff @(posedge b_gclk) begin
    b_rot <= in_rot;
    b_lanes <= (32'hffff_ffff << b_pos[4:0]) & in_below;
    b_fill_end <= fill_end;
    b_first <= in_head_pass.first;
    b_last <= in_head_pass.last || in_head_pass.aborted;
    b_conn <= in_head_pass.conn;
    b_entry <= in_head_pass.entry;
    b_cont <= in_head_pass.first && in_head_pass.cont;
    b_open <= in_head_pass.open;
    b_abort <= in_head_pass.aborted;
    b_drop <= in_head_pass.drop;
    b_start_valid <= in_head_pass.start_valid;
    b_start_pos <= start_pos;
    b_short <= in_head_pass.start_valid && !in_head_pass.first && have_start && (((from_start[14:5] == 10'd0) && (near_start < 6'd20)) || ((from_start[14:5] == 10'h3ff) && (near_start < 6'd52)));
    if (in_head_pass.first || in_head_pass.start_valid) begin
      have_start <= in_head_pass.start_valid;
      last_start_pos <= start_pos;
    end
    b_end_valid <= in_head_pass.end_valid;
    b_end_pos <= pass_base + {10'd0, in_head_pass.end_lane};
    b_seg_base <= b_pos;
    b_seg_end <= next_pos;
  end

  assign seg_start_valid = b_load && in_head_pass.first;
  assign seg_start_entry = in_head_pass.entry;

  // stage c: row assembly, staging write and the in-order marks

  logic [255:0] acc;
  logic         c_phase;
  logic         c_two_rows;
  logic         c_extra;
  logic         c_need_phase1;
  logic         c_final;
  logic         c_row_now;
  logic [255:0] c_row_data;
  logic         c_go;
  logic         ring_full;
  logic [9:0]   ring_used;
  logic         window_busy;
  logic         seg_fresh;
  logic [255:0] prev_row;

  mark_t        mark_start;
  mark_t        mark_cont;
  mark_t        mark_end;
  logic         push_cont;
  logic         push_start;
  logic         push_end;
  mark_t        push_mark [2];
  logic [1:0]   push_valid;
  logic         sq_room;
  logic         crowded;
  logic         cut_now;
  logic         cut_push;
  logic         cut_stall;
  logic         poisoned;
  logic         cut_hold;
  logic         tail_written;

  logic [9:0]   last_row;
  logic [255:0] merged_low;
  logic         acc_gclk;
  logic         row_gclk;

  // lanes outside the pass keep the carried bytes, and lanes past the fill are never read
  for (genvar j = 0; j < 32; j++) begin : g_merge
    assign merged_low[8*j +: 8] = b_lanes[j] ? b_rot[8*j +: 8] : acc[8*j +: 8];
  end
  assign last_row = wr_count - 10'd1;

  assign c_two_rows = b_last && (b_fill_end > 7'd32);
  assign c_extra = b_cont && b_start_valid && b_last;
  assign c_need_phase1 = c_two_rows || c_extra || (crowded && b_last && (b_start_valid || b_cont));
  assign c_final = c_phase || !c_need_phase1;

  always_comb begin
    if (c_phase) begin
      c_row_now = c_two_rows;
      c_row_data = acc;
    end else begin
      c_row_now = (b_fill_end >= 7'd32) || (b_last && (b_fill_end != 7'd0));
      c_row_data = merged_low;
    end
  end

  assign ring_used = wr_count - free_row;
  assign ring_full = (ring_used >= 10'd512);
  assign c_go = b_valid && sq_room && end_room && !cut_stall && (!c_row_now || (!ring_full && !window_busy));
  assign b_take = c_go && c_final;

  // marks of this pass, in stream order
  always_comb begin
    mark_cont = '0;
    mark_cont.first = seg_fresh;
    mark_cont.conn = b_conn;
    mark_cont.entry = b_entry;
    mark_cont.pos = b_seg_base;
    mark_cont.cont = 1'b1;

    mark_start = '0;
    mark_start.first = seg_fresh && !b_cont;
    mark_start.conn = b_conn;
    mark_start.entry = b_entry;
    mark_start.pos = b_start_pos;
    mark_start.end_row = b_start_pos[14:5] + ((b_start_pos[4:0] > 5'd12) ? 10'd1 : 10'd0);

    mark_end = '0;
    mark_end.seg = 1'b1;
    mark_end.first = seg_fresh && !b_cont && !b_start_valid;
    mark_end.conn = b_conn;
    mark_end.entry = b_entry;
    mark_end.pos = b_seg_end;
    mark_end.open = b_open;
    mark_end.aborted = b_abort;
    mark_end.drop = b_drop;
    mark_end.after_cut = poisoned || cut_now;
  end

  // An FPDU under 20 bytes holds no whole header, so it is a header error and
  // placement drops every later FPDU of its segment. From the start that shows
  // one, the segment's starts are only counted and leave as cut headers, since
  // 8-byte FPDUs would otherwise leave more starts waiting on one row than the
  // queue holds. A second segment's count waits until the first one has left.
  assign cut_now = b_start_valid && (b_short || poisoned);
  assign cut_push = c_go && !c_phase && cut_now;
  assign cut_stall = cut_hold && !c_phase && b_start_valid && b_short;

  assign push_cont = !c_phase && b_cont;
  assign push_start = !c_phase && b_start_valid && !cut_now;
  assign push_end = c_final && b_last;

  always_comb begin
    push_valid = 2'b00;
    push_mark[0] = mark_end;
    push_mark[1] = mark_end;
    if (push_cont) begin
      push_valid[0] = 1'b1;
      push_mark[0] = mark_cont;
      if (push_start) begin
        push_valid[1] = 1'b1;
        push_mark[1] = mark_start;
      end else if (push_end) begin
        push_valid[1] = 1'b1;
      end
    end else if (push_start) begin
      push_valid[0] = 1'b1;
      push_mark[0] = mark_start;
      if (push_end) begin
        push_valid[1] = 1'b1;
      end
    end else if (push_end) begin
      push_valid[0] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_phase <= 1'b0;
      seg_fresh <= 1'b0;
      stg_wr_en <= 1'b0;
      wr_count <= '0;
      poisoned <= 1'b0;
      tail_written <= 1'b0;
    end else begin
      stg_wr_en <= c_go && c_row_now;
      if (c_go) begin
        tail_written <= !c_phase && !c_final && c_row_now && !c_two_rows;
        if (c_final && b_last) begin
          poisoned <= 1'b0;
        end else if (cut_now) begin
          poisoned <= 1'b1;
        end
        c_phase <= !c_final;
        if (b_first && !c_phase) begin
          seg_fresh <= 1'b0;
        end
        if (c_row_now) begin
          wr_count <= wr_count + 10'd1;
        end
      end
      if (b_load && in_head_pass.first) begin
        seg_fresh <= 1'b1;
      end
    end
  end

  rfe_clock_gate u_acc_gate (
    .clk       (clk),
    .enable    (c_go && !c_phase),
    .test_mode (test_mode),
    .gclk      (acc_gclk)
  );

  always_ff @(posedge acc_gclk) begin
    acc <= (b_fill_end >= 7'd32) ? b_rot : merged_low;
  end

  rfe_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (c_go && c_row_now),
    .test_mode (test_mode),
    .gclk      (row_gclk)
  );

  always_ff @(posedge row_gclk) begin
    stg_wr_row <= wr_count[8:0];
    stg_wr_data <= c_row_data;
    prev_row <= stg_wr_data;
  end

  // ends toward placement, the segment end after the last FPDU end
  assign end0_valid = c_go && !c_phase && b_end_valid;
  assign end0_pos = b_end_pos;
  assign end1_valid = c_go && push_end;
  assign end1_pos = b_seg_end;
  assign end1_open = b_open;
  assign end1_abort = b_abort;
  assign end1_drop = b_drop;

  // stage d: mark queue and header extraction

  mark_t       sq_mark [4];
  logic [1:0]  sq_head;
  logic [1:0]  sq_tail;
  logic [2:0]  sq_count;
  mark_t       peek [4];
  logic [3:0]  peek_valid;
  logic [2:0]  peek_written;
  logic [1:0]  peek_ended;
  logic [14:0] seg_end_pos;
  logic [14:0] header_room;
  logic        header_cut;
  logic [1:0]  peek_needs;
  logic        crowd_now;
  logic        d_ready;
  logic        d_take;
  logic        d_pop;
  logic        d_emit;
  logic        hdr_free;
  logic [9:0]  cut_count;
  logic        cut_pending;
  logic [7:0]  cut_conn;
  logic [3:0]  cut_entry;
  logic [14:0] cut_pos;
  logic        cut_go;
  logic        cut_emit;
  mark_t       out_mark;
  logic [1:0]  push_count;
  logic [5:0]  hdr_offset;
  logic [511:0] window;
  logic [159:0] window_shifted;

  // three headers that wait for their rows take the pass that writes them, and a
  // last pass that would push a second mark is split so the queue stays four deep
  assign sq_room = (sq_count <= 3'd2) || crowded;
  assign push_count = {1'b0, c_go && push_valid[0]} + {1'b0, c_go && push_valid[1]};

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      peek[i] = sq_mark[sq_head + 2'(i)];
      peek_valid[i] = (sq_count > 3'(i));
    end
    for (int i = 0; i < 3; i++) begin
      peek_written[i] = (10'(last_row - peek[i].end_row) < 10'd512);
    end
    // A last pass split in two writes its segment's last row before it pushes the
    // end mark, so until then that segment counts as ended at b_seg_end.
    for (int i = 0; i < 2; i++) begin
      peek_ended[i] = tail_written;
      for (int k = i + 1; k < 4; k++) begin
        if (peek_valid[k] && peek[k].seg) begin
          peek_ended[i] = 1'b1;
        end
      end
      peek_needs[i] = peek_valid[i] && !peek[i].seg && !peek[i].cont && (peek_written[i] || peek_ended[i]);
    end
    seg_end_pos = b_seg_end;
    for (int k = 3; k >= 1; k--) begin
      if (peek_valid[k] && peek[k].seg) begin
        seg_end_pos = peek[k].pos;
      end
    end
  end

  // no mark in the queue can need the window, so a row may be written. The flag is
  // taken from a flop, and it holds only while the queue and wr_count stand still.
  always_comb begin
    crowd_now = (sq_count == 3'd3);
    for (int i = 0; i < 3; i++) begin
      if (peek[i].seg || peek[i].cont || peek_written[i]) begin
        crowd_now = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crowded <= 1'b0;
    end else begin
      crowded <= crowd_now && !c_go && !d_take;
    end
  end

  // the last row of a segment is written part full, so rows alone cannot tell a whole header
  assign header_room = seg_end_pos - peek[0].pos;
  assign header_cut = !peek_written[0] || (peek_ended[0] && (header_room < 15'd20));

  assign d_ready = peek_valid[0] && (peek[0].seg || peek[0].cont || peek_needs[0]);
  assign hdr_free = !hdr_valid || hdr_ready;
  assign d_take = d_ready && hdr_free;
  assign window_busy = (peek_needs[0] && !d_take) || peek_needs[1];

  // cut headers leave once every older mark has, and ahead of their segment's end
  assign cut_go = ((cut_count != 10'd0) || cut_pending) && (!peek_valid[0] || peek[0].after_cut);
  assign cut_emit = cut_go && hdr_free;
  assign d_pop = d_take && !cut_go;
  assign d_emit = d_pop || cut_emit;

  // a cut is counted a cycle after its pass, so the late c_go drives no adder
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cut_pending <= 1'b0;
      cut_count <= '0;
      cut_hold <= 1'b0;
    end else begin
      cut_pending <= cut_push;
      cut_count <= cut_count + {9'd0, cut_pending} - {9'd0, cut_emit};
      if (c_go && push_end && mark_end.after_cut) begin
        cut_hold <= 1'b1;
      end else if (d_pop && peek[0].after_cut) begin
        cut_hold <= 1'b0;
      end
    end
  end

  logic cut_gclk;

  rfe_clock_gate u_cut_gate (
    .clk       (clk),
    .enable    (cut_push),
    .test_mode (test_mode),
    .gclk      (cut_gclk)
  );

  always_ff @(posedge cut_gclk) begin
    cut_conn <= b_conn;
    cut_entry <= b_entry;
    cut_pos <= b_start_pos;
  end

  for (genvar i = 0; i < 4; i++) begin : g_mark
    logic  gclk;
    logic  second;
    mark_t mark_q;

    assign second = c_go && push_valid[1] && (sq_tail + 2'd1 == 2'(i));

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    ((c_go && push_valid[0] && (sq_tail == 2'(i))) || second),
      .test_mode (test_mode),
      .gclk      (gclk)
    );

    always_ff @(posedge gclk) begin
      mark_q <= second ? push_mark[1] : push_mark[0];
    end

    assign sq_mark[i] = mark_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sq_head <= '0;
      sq_tail <= '0;
      sq_count <= '0;
    end else begin
      sq_tail <= sq_tail + push_count;
      if (d_pop) begin
        sq_head <= sq_head + 2'd1;
      end
      sq_count <= sq_count + {1'b0, push_count} - {2'b00, d_pop};
    end
  end

  // the header sits in the last two rows written
  assign window = {stg_wr_data, prev_row};
  assign hdr_offset = {(peek[0].pos[14:5] == last_row), peek[0].pos[4:0]};
  assign window_shifted = 160'(window >> {hdr_offset, 3'b000});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hdr_valid <= 1'b0;
    end else if (d_emit) begin
      hdr_valid <= 1'b1;
    end else if (hdr_ready) begin
      hdr_valid <= 1'b0;
    end
  end

  logic hdr_gclk;

  rfe_clock_gate u_hdr_gate (
    .clk       (clk),
    .enable    (d_emit),
    .test_mode (test_mode),
    .gclk      (hdr_gclk)
  );

  always_comb begin
    out_mark = peek[0];
    if (cut_go) begin
      out_mark = '0;
      out_mark.conn = cut_conn;
      out_mark.entry = cut_entry;
      out_mark.pos = cut_pos;
    end
  end

  always_ff @(posedge hdr_gclk) begin
    hdr_seg <= out_mark.seg;
    hdr_first <= out_mark.first;
    hdr_conn <= out_mark.conn;
    hdr_entry <= out_mark.entry;
    hdr_bytes <= (cut_go || out_mark.seg || out_mark.cont) ? 160'd0 : window_shifted;
    hdr_pos <= out_mark.pos;
    hdr_cont <= out_mark.cont;
    hdr_partial <= cut_go || (!out_mark.seg && !out_mark.cont && header_cut);
    hdr_open <= out_mark.open;
    hdr_abort <= out_mark.aborted;
    hdr_drop <= out_mark.drop;
  end

endmodule
