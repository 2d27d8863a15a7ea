module rfe_write_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         port_ready,

  input  logic         plc_valid,
  output logic         plc_ready,
  input  logic         plc_first,
  input  logic         plc_last,
  input  logic [1:0]   plc_kind,
  input  logic [63:0]  plc_addr,
  input  logic [13:0]  plc_len,
  input  logic [255:0] plc_data,
  input  logic [5:0]   plc_bytes,
  input  logic [4:0]   plc_lookups,

  input  logic [63:12] ring_base,
  input  logic [4:0]   ring_size,
  input  logic [15:0]  ring_rd,
  output logic [15:0]  ring_wr,

  output logic         dma_awvalid,
  input  logic         dma_awready,
  output logic [63:0]  dma_awaddr,
  output logic [7:0]   dma_awlen,
  output logic [2:0]   dma_awsize,
  output logic [1:0]   dma_awburst,
  output logic         dma_wvalid,
  input  logic         dma_wready,
  output logic [255:0] dma_wdata,
  output logic [31:0]  dma_wstrb,
  output logic         dma_wlast,
  input  logic         dma_bvalid,
  output logic         dma_bready,
  input  logic [1:0]   dma_bresp,

  output logic         run_accept,
  output logic         run_done,
  output logic [1:0]   run_done_kind,
  output logic         run_done_error,
  output logic [15:0]  run_done_offset,
  output logic [4:0]   run_done_lookups
);

  // eight runs keep two-beat runs at one W beat per cycle while each B
  // response is presented within 11 cycles of its wlast
  localparam int COMPLETION_DEPTH = 8;
  localparam int CW = $clog2(COMPLETION_DEPTH);

  typedef struct packed {
    logic         first;
    logic         last;
    logic [1:0]   kind;
    logic [63:0]  addr;
    logic [13:0]  len;
    logic [255:0] data;
    logic [5:0]   bytes;
    logic [4:0]   lookups;
  } beat_t;

  typedef struct packed {
    logic [2:0]  bursts;
    logic [1:0]  kind;
    logic [9:0]  units;
    logic [4:0]  lookups;
  } completion_t;

  assign dma_awsize = 3'd5;
  assign dma_awburst = 2'd1;

  // ring registers copied beside the port
  // rfe_regs can lie at the other end of the strip, so the ring logic reads
  // these copies, two cycles behind the registers. The relay stage splits
  // the hop, so that the copies stay beside the logic that reads them.
  // Software sets base and size before the ring is used, and a late read
  // pointer only understates the room.
  logic [63:12] base_relay;
  logic [4:0]   size_relay;
  logic [15:0]  rd_relay;
  logic [63:12] base_copy;
  logic [4:0]   size_copy;
  logic [15:0]  rd_copy;

  always_ff @(posedge clk) begin
    base_relay <= ring_base;
    size_relay <= ring_size;
    rd_relay <= ring_rd;
    base_copy <= base_relay;
    size_copy <= size_relay;
    rd_copy <= rd_relay;
  end

  // input buffer

  // plc_ready leaves a flop and the merge only learns in the cycle itself
  // whether the W skid has room, so two entries are needed for one beat per
  // cycle. The head entry always feeds the rotator, so that no read mux lies
  // on the data path, and the spare entry refills it.
  beat_t       in_spare;
  beat_t       plc_beat;
  logic        head_gclk;
  logic        spare_gclk;
  logic [1:0]  in_count;
  logic        in_push;
  logic        in_pop;
  logic        spare_valid;
  logic        head_load;
  logic        spare_load;
  beat_t       head;
  logic        head_valid;
  beat_t       head_next;
  logic [4:0]  head_lane;
  logic [4:0]  lane_next;

  assign in_push = plc_valid & plc_ready;
  assign run_accept = in_push & plc_first;
  assign head_valid = in_count != 2'd0;
  assign spare_valid = in_count == 2'd2;
  assign head_load = (!head_valid | in_pop) & (spare_valid | in_push);
  assign spare_load = in_push & (spare_valid | (head_valid & !in_pop));
  assign plc_beat = '{first: plc_first, last: plc_last, kind: plc_kind, addr: plc_addr,
                      len: plc_len, data: plc_data, bytes: plc_bytes, lookups: plc_lookups};

  rfe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .test_mode (test_mode),
    .gclk      (head_gclk)
  );

  rfe_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (spare_load),
    .test_mode (test_mode),
    .gclk      (spare_gclk)
  );

  // the rotator's lane is kept with the head beat, so that head.first
  // drives no wide select
  assign head_next = spare_valid ? in_spare : plc_beat;

  always_ff @(posedge head_gclk) begin
    head <= head_next;
    head_lane <= lane_next;
  end

  always_ff @(posedge spare_gclk) begin
    in_spare <= plc_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_count <= '0;
      plc_ready <= 1'b0;
    end else begin
      logic [1:0] count_next;
      count_next = in_count + {1'b0, in_push} - {1'b0, in_pop};
      in_count <= count_next;
      plc_ready <= count_next != 2'd2;
    end
  end

  // run start: ring space, burst count and completion entry

  logic [CW:0] comp_wr_ptr;
  logic [CW:0] comp_rd_ptr;
  logic        comp_full;
  logic        comp_empty;
  logic        comp_push;
  logic        comp_pop;
  completion_t comp_entry;

  logic        run_drop;
  logic [4:0]  run_lane;
  logic        flush;
  logic        w_skid_valid;
  logic        merge_free;

  logic        gen_active;
  logic        gen_step;
  logic        gen_final;
  logic        gen_free;
  logic        gen_load;

  logic [4:0]  size_log;
  logic [15:0] ring_mask;
  logic        ring_started;
  logic [15:0] ring_free;
  logic [9:0]  run_units;
  logic [11:0] page_offset;
  logic [14:0] page_span;
  logic        start_beat;
  logic        start_data;
  logic        ring_room;
  logic        start_ok;
  logic        merge_take;
  logic        beat_dropped;

  assign comp_full = (comp_wr_ptr[CW-1:0] == comp_rd_ptr[CW-1:0]) & (comp_wr_ptr[CW] != comp_rd_ptr[CW]);
  assign comp_empty = comp_wr_ptr == comp_rd_ptr;
  assign merge_free = !flush & !w_skid_valid;
  assign gen_free = !gen_active | (gen_step & gen_final);

  // the smallest ring, 512 units, holds the largest entry of 256 units with
  // one unit free, so a ring run never waits for room that cannot come
  always_comb begin
    if (size_copy < 5'd9) begin
      size_log = 5'd9;
    end else if (size_copy > 5'd16) begin
      size_log = 5'd16;
    end else begin
      size_log = size_copy;
    end
    ring_mask = 16'((17'd1 << size_log) - 17'd1);
    run_units = 10'((15'(head.len) + 15'd31) >> 5);
    ring_room = ({6'd0, run_units} <= ring_free) & !ring_started;
    page_offset = (head.kind == 2'd1) ? {ring_wr[6:0], 5'd0} : head.addr[11:0];
    page_span = 15'(page_offset) + 15'(head.len) - 15'd1;
  end

  always_comb begin
    start_beat = head_valid & head.first;
    start_data = (head.kind != 2'd2) & (head.len != 14'd0);
    start_ok = !comp_full
             & (!start_data || (gen_free && merge_free))
             & ((head.kind != 2'd1) || ring_room);
    comp_push = start_beat & start_ok;
    gen_load = comp_push & start_data;

    comp_entry.kind = head.kind;
    comp_entry.units = (head.kind == 2'd1) ? run_units : 10'd0;
    comp_entry.bursts = start_data ? (3'(page_span >> 12) + 3'd1) : 3'd0;
    comp_entry.lookups = head.lookups;

    merge_take = 1'b0;
    beat_dropped = 1'b0;
    if (start_beat) begin
      merge_take = gen_load;
      beat_dropped = comp_push & !start_data;
    end else if (head_valid) begin
      merge_take = !run_drop & merge_free;
      beat_dropped = run_drop;
    end
    in_pop = merge_take | beat_dropped;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_drop <= 1'b0;
      ring_wr <= '0;
      ring_started <= 1'b0;
    end else begin
      ring_started <= comp_push & (head.kind == 2'd1);
      if (comp_push) begin
        run_drop <= !start_data;
        if (head.kind == 2'd1) begin
          ring_wr <= (ring_wr + {6'd0, run_units}) & ring_mask;
        end
      end
    end
  end

  // free ring space is registered, so it lags the pointers by a cycle. A
  // late read pointer only understates the room, and the cycle after a ring
  // run starts, when the write pointer is not yet counted, takes no ring run.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_free <= '0;
    end else begin
      ring_free <= (rd_copy - ring_wr - 16'd1) & ring_mask;
    end
  end

  // byte rotator: lane 0 of the head beat moves to the lane of its host
  // address. Each stage takes two bits of the lane, which maps to fewer
  // cells than a stage for every bit.

  logic [4:0]   lane;
  logic [5:0]   lane_end;
  logic [255:0] rotated;
  logic [31:0]  high;
  logic [31:0]  ends;
  logic         wrap;

  always_comb begin
    logic [255:0] step;
    lane = head_lane;
    lane_end = {1'b0, lane} + head.bytes;
    wrap = lane_end[5];
    step = head.data;
    case (lane[1:0])
      2'd1: step = {step[247:0], step[255:248]};
      2'd2: step = {step[239:0], step[255:240]};
      2'd3: step = {step[231:0], step[255:232]};
      default: begin
      end
    endcase
    case (lane[3:2])
      2'd1: step = {step[223:0], step[255:224]};
      2'd2: step = {step[191:0], step[255:192]};
      2'd3: step = {step[159:0], step[255:160]};
      default: begin
      end
    endcase
    if (lane[4]) begin
      step = {step[127:0], step[255:128]};
    end
    rotated = step;
    for (int l = 0; l < 32; l++) begin
      high[l] = 5'(l) >= lane;
      ends[l] = 5'(l) < lane_end[4:0];
    end
  end

  // lane of the next head beat
  always_comb begin
    lane_next = run_lane;
    if (!flush && merge_take) begin
      lane_next = lane_end[4:0];
    end
    if (head_next.first) begin
      lane_next = (head_next.kind == 2'd1) ? 5'd0 : head_next.addr[4:0];
    end
  end

  // merge: a host beat leaves as soon as its last byte is in. The carry
  // register keeps the bytes that wrapped into the next host beat.

  logic [255:0] acc_data;
  logic [31:0]  acc_gclk;
  logic [31:0]  acc_strb;
  logic [6:0]   acc_unit;

  logic         w_in_valid;
  logic [255:0] w_in_data;
  logic [31:0]  w_in_strb;
  logic         w_in_last;

  logic [31:0]  select;
  logic [31:0]  strb_base;
  logic [6:0]   unit;
  logic         remainder;

  always_comb begin
    unit = head.first ? ((head.kind == 2'd1) ? ring_wr[6:0] : head.addr[11:5]) : acc_unit;
    strb_base = head.first ? 32'd0 : acc_strb;
    select = wrap ? high : (high & ends);
    remainder = ends != 32'd0;

    w_in_valid = 1'b0;
    w_in_last = 1'b0;
    for (int l = 0; l < 32; l++) begin
      w_in_data[8 * l +: 8] = (select[l] && !flush) ? rotated[8 * l +: 8] : acc_data[8 * l +: 8];
    end
    w_in_strb = flush ? acc_strb : (strb_base | select);
    if (flush) begin
      w_in_valid = !w_skid_valid;
      w_in_last = 1'b1;
    end else if (merge_take) begin
      w_in_valid = wrap | head.last;
      w_in_last = (unit == 7'h7f) | (head.last & !(wrap & remainder));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
      acc_strb <= '0;
      run_lane <= '0;
    end else if (flush) begin
      if (!w_skid_valid) begin
        flush <= 1'b0;
        acc_strb <= '0;
      end
    end else if (merge_take) begin
      run_lane <= lane_end[4:0];
      if (wrap) begin
        acc_strb <= ends;
        flush <= head.last & remainder;
      end else if (head.last) begin
        acc_strb <= '0;
      end else begin
        acc_strb <= strb_base | select;
      end
    end
  end

  logic unit_gclk;

  rfe_clock_gate u_unit_gate (
    .clk       (clk),
    .enable    (merge_take),
    .test_mode (test_mode),
    .gclk      (unit_gclk)
  );

  always_ff @(posedge unit_gclk) begin
    acc_unit <= unit + {6'd0, wrap};
  end

  for (genvar l = 0; l < 32; l++) begin : g_acc
    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (merge_take & (wrap | select[l])),
      .test_mode (test_mode),
      .gclk      (acc_gclk[l])
    );

    logic [7:0] lane_byte;

    always_ff @(posedge acc_gclk[l]) begin
      lane_byte <= rotated[8 * l +: 8];
    end

    assign acc_data[8 * l +: 8] = lane_byte;
  end

  // W skid at the south edge. wready and awready arrive late, so they reach
  // only the load enables of the output and valid flops here, never a clock
  // gate or a data select.

  logic [255:0] w_skid_data;
  logic [31:0]  w_skid_strb;
  logic         w_skid_last;
  logic         w_load;
  logic         w_skid_gclk;
  logic         w_out_load;

  assign w_load = dma_wready | !dma_wvalid;
  assign w_out_load = w_load & (w_skid_valid | w_in_valid);

  rfe_clock_gate u_w_skid_gate (
    .clk       (clk),
    .enable    (!w_skid_valid & w_in_valid),
    .test_mode (test_mode),
    .gclk      (w_skid_gclk)
  );

  always_ff @(posedge w_skid_gclk) begin
    w_skid_data <= w_in_data;
    w_skid_strb <= w_in_strb;
    w_skid_last <= w_in_last;
  end

  always_ff @(posedge clk) begin
    if (w_out_load) begin
      dma_wdata <= w_skid_valid ? w_skid_data : w_in_data;
      dma_wstrb <= w_skid_valid ? w_skid_strb : w_in_strb;
      dma_wlast <= w_skid_valid ? w_skid_last : w_in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_wvalid <= 1'b0;
      w_skid_valid <= 1'b0;
    end else begin
      if (w_load) begin
        dma_wvalid <= w_skid_valid | w_in_valid;
        w_skid_valid <= 1'b0;
      end else if (w_in_valid) begin
        w_skid_valid <= 1'b1;
      end
    end
  end

  // burst generator, loaded straight from the first beat of a run

  logic        gen_ring;
  logic [63:0] gen_addr;
  logic [13:0] gen_left;
  logic [11:0] gen_offset;
  logic [12:0] gen_room;
  logic [13:0] gen_bytes;
  logic [7:0]  gen_beats;
  logic [63:0] aw_in_addr;
  logic [9:0]  ring_low;
  logic [41:21] ring_mid_next;
  logic [63:42] ring_top_next;
  logic [63:21] ring_base_next;
  logic [43:24] gen_mid_next;
  logic [63:44] gen_top_next;
  logic        gen_fresh;
  logic        gen_carry_wait;

  logic        aw_skid_valid;
  logic [63:0] aw_skid_addr;
  logic [7:0]  aw_skid_len;
  logic        aw_load;
  logic        aw_skid_gclk;
  logic        aw_out_load;

  always_comb begin
    gen_offset = gen_ring ? {gen_addr[6:0], 5'd0} : gen_addr[11:0];
    gen_final = {1'b0, gen_left} <= 15'(gen_room);
    gen_bytes = gen_final ? gen_left : 14'(gen_room);
    gen_beats = 8'((15'(gen_offset[4:0]) + 15'(gen_bytes) - 15'd1) >> 5);
    gen_carry_wait = gen_fresh & !gen_ring & (gen_addr[23:12] == 12'hfff);
    gen_step = gen_active & !aw_skid_valid & !gen_carry_wait;
    ring_low = {1'b0, base_copy[20:12]} + {1'b0, gen_addr[15:7]};
    ring_base_next = {(&base_copy[41:21]) ? ring_top_next : base_copy[63:42], ring_mid_next};
    aw_in_addr = gen_ring ? {ring_low[9] ? ring_base_next : base_copy[63:21], ring_low[8:0], gen_addr[6:0], 5'd0} : gen_addr;
  end

  // wide increments come from registered copies plus one, in pieces of
  // about 20 bits, so that no long carry chain lies on the burst path. The
  // page copies are one cycle late after a load, so a run that starts on
  // the last page below a 16 MB boundary waits one cycle before its first
  // carry.
  always_ff @(posedge clk) begin
    ring_mid_next <= base_copy[41:21] + 21'd1;
    ring_top_next <= base_copy[63:42] + 22'd1;
    gen_mid_next <= gen_addr[43:24] + 20'd1;
    gen_top_next <= gen_addr[63:44] + 20'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_fresh <= 1'b0;
    end else begin
      gen_fresh <= gen_load;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active <= 1'b0;
    end else if (gen_load) begin
      gen_active <= 1'b1;
    end else if (gen_step && gen_final) begin
      gen_active <= 1'b0;
    end
  end

  logic gen_gclk;

  rfe_clock_gate u_gen_gate (
    .clk       (clk),
    .enable    (gen_load | gen_step),
    .test_mode (test_mode),
    .gclk      (gen_gclk)
  );

  // the room to the page end is kept in a register, because every burst
  // after the first of a run starts on a page boundary
  always_ff @(posedge gen_gclk) begin
    if (gen_load) begin
      gen_ring <= head.kind == 2'd1;
      gen_addr <= (head.kind == 2'd1) ? {48'd0, ring_wr} : head.addr;
      gen_left <= head.len;
      gen_room <= 13'h1000 - ((head.kind == 2'd1) ? {1'b0, ring_wr[6:0], 5'd0} : {1'b0, head.addr[11:0]});
    end else begin
      gen_left <= gen_left - gen_bytes;
      gen_room <= 13'h1000;
      if (gen_ring) begin
        gen_addr[15:0] <= {gen_addr[15:7] + 9'd1, 7'd0} & ring_mask;
      end else begin
        gen_addr[23:0] <= {gen_addr[23:12] + 12'd1, 12'd0};
        if (gen_addr[23:12] == 12'hfff) begin
          gen_addr[43:24] <= gen_mid_next;
          if (&gen_addr[43:24]) begin
            gen_addr[63:44] <= gen_top_next;
          end
        end
      end
    end
  end

  // AW skid

  assign aw_load = dma_awready | !dma_awvalid;
  assign aw_out_load = aw_load & (aw_skid_valid | gen_step);

  rfe_clock_gate u_aw_skid_gate (
    .clk       (clk),
    .enable    (!aw_skid_valid & gen_step),
    .test_mode (test_mode),
    .gclk      (aw_skid_gclk)
  );

  always_ff @(posedge aw_skid_gclk) begin
    aw_skid_addr <= aw_in_addr;
    aw_skid_len <= gen_beats;
  end

  always_ff @(posedge clk) begin
    if (aw_out_load) begin
      dma_awaddr <= aw_skid_valid ? aw_skid_addr : aw_in_addr;
      dma_awlen <= aw_skid_valid ? aw_skid_len : gen_beats;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dma_awvalid <= 1'b0;
      aw_skid_valid <= 1'b0;
    end else begin
      if (aw_load) begin
        dma_awvalid <= aw_skid_valid | gen_step;
        aw_skid_valid <= 1'b0;
      end else if (gen_step) begin
        aw_skid_valid <= 1'b1;
      end
    end
  end

  // write responses and run completion in run order. Ring runs complete in
  // the order they started, so the offset of each is counted again from the
  // sizes of those before it instead of being stored.

  completion_t [COMPLETION_DEPTH-1:0] completion;
  logic [COMPLETION_DEPTH-1:0] comp_gclk;
  logic [1:0]  b_error;
  logic        b_wr_ptr;
  logic        b_rd_ptr;
  logic [1:0]  b_count;
  logic        b_pop;
  logic [2:0]  head_seen;
  logic        head_error;
  completion_t comp_head;
  logic        b_now_error;
  logic [15:0] ring_done;

  assign comp_head = completion[comp_rd_ptr[CW-1:0]];
  assign b_now_error = b_error[b_rd_ptr];

  for (genvar e = 0; e < COMPLETION_DEPTH; e++) begin : g_comp
    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (comp_push & (comp_wr_ptr[CW-1:0] == CW'(e))),
      .test_mode (test_mode),
      .gclk      (comp_gclk[e])
    );

    completion_t entry;

    always_ff @(posedge comp_gclk[e]) begin
      entry <= comp_entry;
    end

    assign completion[e] = entry;
  end

  always_comb begin
    logic [2:0] need;
    need = comp_head.bursts - head_seen;
    comp_pop = 1'b0;
    b_pop = 1'b0;
    if (!comp_empty) begin
      if (need == 3'd0) begin
        comp_pop = 1'b1;
      end else if (b_count != 2'd0) begin
        b_pop = 1'b1;
        comp_pop = need == 3'd1;
      end
    end else begin
      b_pop = b_count != 2'd0;
    end
  end

  // the completion is registered before it leaves, because the
  // notification path and the fence counters lie away from the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= comp_pop;
    end
  end

  always_ff @(posedge clk) begin
    run_done_kind <= comp_head.kind;
    run_done_offset <= ring_done;
    run_done_lookups <= comp_head.lookups;
    run_done_error <= head_error | (b_pop & b_now_error);
  end

  // b channel

  // bvalid arrives late from the port, so each b-channel flop takes one of
  // two next values formed from registers, reset included, and bvalid only
  // selects between them. the values are kept as nets, because the mapper
  // otherwise moved bvalid back into their logic. bready is never high with
  // two responses held.
  (* keep *) logic [1:0] b_count_idle;
  (* keep *) logic [1:0] b_count_valid;
  (* keep *) logic       b_wr_ptr_idle;
  (* keep *) logic       b_wr_ptr_valid;
  (* keep *) logic       bready_idle;
  (* keep *) logic       bready_valid;
  (* keep *) logic [1:0] b_slot;
  logic [1:0]            b_error_valid;

  always_comb begin
    b_count_idle = '0;
    b_count_valid = '0;
    b_wr_ptr_idle = 1'b0;
    b_wr_ptr_valid = 1'b0;
    bready_idle = 1'b0;
    bready_valid = 1'b0;
    if (rst_n) begin
      b_count_idle = b_count - {1'b0, b_pop};
      b_count_valid = b_count + {1'b0, dma_bready} - {1'b0, b_pop};
      b_wr_ptr_idle = b_wr_ptr;
      b_wr_ptr_valid = b_wr_ptr ^ dma_bready;
      bready_idle = port_ready & !((b_count == 2'd2) & !b_pop);
      bready_valid = bready_idle & !((b_count == 2'd1) & !b_pop & dma_bready);
    end
    for (int e = 0; e < 2; e++) begin
      b_slot[e] = dma_bready & (b_wr_ptr == 1'(e));
      b_error_valid[e] = b_slot[e] ? (dma_bresp != 2'b00) : b_error[e];
    end
  end

  always_ff @(posedge clk) begin
    b_count <= dma_bvalid ? b_count_valid : b_count_idle;
    b_wr_ptr <= dma_bvalid ? b_wr_ptr_valid : b_wr_ptr_idle;
    dma_bready <= dma_bvalid ? bready_valid : bready_idle;
    b_error <= dma_bvalid ? b_error_valid : b_error;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      comp_wr_ptr <= '0;
      comp_rd_ptr <= '0;
      b_rd_ptr <= 1'b0;
      head_seen <= '0;
      head_error <= 1'b0;
      ring_done <= '0;
    end else begin
      if (comp_push) begin
        comp_wr_ptr <= comp_wr_ptr + (CW + 1)'(1);
      end
      if (comp_pop) begin
        comp_rd_ptr <= comp_rd_ptr + (CW + 1)'(1);
      end
      if (comp_pop && comp_head.kind == 2'd1) begin
        ring_done <= (ring_done + {6'd0, comp_head.units}) & ring_mask;
      end
      if (b_pop) begin
        b_rd_ptr <= ~b_rd_ptr;
      end
      if (comp_pop) begin
        head_seen <= '0;
        head_error <= 1'b0;
      end else if (b_pop && !comp_empty) begin
        head_seen <= head_seen + 3'd1;
        head_error <= head_error | b_now_error;
      end
    end
  end

endmodule
