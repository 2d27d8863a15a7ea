module rfe_top_tb;
  import rfe_model_pkg::*;

  // clocks
  logic clk = 0;
  logic pclk = 0;
  // both resets are asserted at power-up: they start high and fall at time
  // 0, so that the asynchronous assertion of the reset synchronizers is
  // modeled also from a random start state
  logic rst_n = 1;
  logic presetn = 1;
  initial begin
    rst_n = 0;
    presetn = 0;
  end
  real clk_period = 0.941;
  real pclk_period = 10.0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #(3.3);
    forever #(pclk_period / 2.0) pclk = ~pclk;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // ports
  logic test_mode = 0;
  logic scan_en = 0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic ing_tvalid[4];
  logic ing_tready[4];
  logic [255:0] ing_tdata[4];
  logic [31:0] ing_tkeep[4];
  logic ing_tlast[4];
  logic [53:0] ing_tuser[4];

  logic dma_awvalid[4];
  logic dma_awready[4];
  logic [63:0] dma_awaddr[4];
  logic [7:0] dma_awlen[4];
  logic [2:0] dma_awsize[4];
  logic [1:0] dma_awburst[4];
  logic dma_wvalid[4];
  logic dma_wready[4];
  logic [255:0] dma_wdata[4];
  logic [31:0] dma_wstrb[4];
  logic dma_wlast[4];
  logic dma_bvalid[4];
  logic dma_bready[4];
  logic [1:0] dma_bresp[4];

  logic upd_valid;
  logic upd_ready;
  logic [159:0] upd_data;
  logic ntf_valid;
  logic ntf_ready;
  logic [127:0] ntf_data;

  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  rfe_top dut (
    .clk (clk),
    .rst_n (rst_n),
    .pclk (pclk),
    .presetn (presetn),
    .test_mode (test_mode),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out (scan_out),
    .ing0_tvalid (ing_tvalid[0]),
    .ing0_tready (ing_tready[0]),
    .ing0_tdata (ing_tdata[0]),
    .ing0_tkeep (ing_tkeep[0]),
    .ing0_tlast (ing_tlast[0]),
    .ing0_tuser (ing_tuser[0]),
    .ing1_tvalid (ing_tvalid[1]),
    .ing1_tready (ing_tready[1]),
    .ing1_tdata (ing_tdata[1]),
    .ing1_tkeep (ing_tkeep[1]),
    .ing1_tlast (ing_tlast[1]),
    .ing1_tuser (ing_tuser[1]),
    .ing2_tvalid (ing_tvalid[2]),
    .ing2_tready (ing_tready[2]),
    .ing2_tdata (ing_tdata[2]),
    .ing2_tkeep (ing_tkeep[2]),
    .ing2_tlast (ing_tlast[2]),
    .ing2_tuser (ing_tuser[2]),
    .ing3_tvalid (ing_tvalid[3]),
    .ing3_tready (ing_tready[3]),
    .ing3_tdata (ing_tdata[3]),
    .ing3_tkeep (ing_tkeep[3]),
    .ing3_tlast (ing_tlast[3]),
    .ing3_tuser (ing_tuser[3]),
    .dma0_awvalid (dma_awvalid[0]),
    .dma0_awready (dma_awready[0]),
    .dma0_awaddr (dma_awaddr[0]),
    .dma0_awlen (dma_awlen[0]),
    .dma0_awsize (dma_awsize[0]),
    .dma0_awburst (dma_awburst[0]),
    .dma0_wvalid (dma_wvalid[0]),
    .dma0_wready (dma_wready[0]),
    .dma0_wdata (dma_wdata[0]),
    .dma0_wstrb (dma_wstrb[0]),
    .dma0_wlast (dma_wlast[0]),
    .dma0_bvalid (dma_bvalid[0]),
    .dma0_bready (dma_bready[0]),
    .dma0_bresp (dma_bresp[0]),
    .dma1_awvalid (dma_awvalid[1]),
    .dma1_awready (dma_awready[1]),
    .dma1_awaddr (dma_awaddr[1]),
    .dma1_awlen (dma_awlen[1]),
    .dma1_awsize (dma_awsize[1]),
    .dma1_awburst (dma_awburst[1]),
    .dma1_wvalid (dma_wvalid[1]),
    .dma1_wready (dma_wready[1]),
    .dma1_wdata (dma_wdata[1]),
    .dma1_wstrb (dma_wstrb[1]),
    .dma1_wlast (dma_wlast[1]),
    .dma1_bvalid (dma_bvalid[1]),
    .dma1_bready (dma_bready[1]),
    .dma1_bresp (dma_bresp[1]),
    .dma2_awvalid (dma_awvalid[2]),
    .dma2_awready (dma_awready[2]),
    .dma2_awaddr (dma_awaddr[2]),
    .dma2_awlen (dma_awlen[2]),
    .dma2_awsize (dma_awsize[2]),
    .dma2_awburst (dma_awburst[2]),
    .dma2_wvalid (dma_wvalid[2]),
    .dma2_wready (dma_wready[2]),
    .dma2_wdata (dma_wdata[2]),
    .dma2_wstrb (dma_wstrb[2]),
    .dma2_wlast (dma_wlast[2]),
    .dma2_bvalid (dma_bvalid[2]),
    .dma2_bready (dma_bready[2]),
    .dma2_bresp (dma_bresp[2]),
    .dma3_awvalid (dma_awvalid[3]),
    .dma3_awready (dma_awready[3]),
    .dma3_awaddr (dma_awaddr[3]),
    .dma3_awlen (dma_awlen[3]),
    .dma3_awsize (dma_awsize[3]),
    .dma3_awburst (dma_awburst[3]),
    .dma3_wvalid (dma_wvalid[3]),
    .dma3_wready (dma_wready[3]),
    .dma3_wdata (dma_wdata[3]),
    .dma3_wstrb (dma_wstrb[3]),
    .dma3_wlast (dma_wlast[3]),
    .dma3_bvalid (dma_bvalid[3]),
    .dma3_bready (dma_bready[3]),
    .dma3_bresp (dma_bresp[3]),
    .upd_valid (upd_valid),
    .upd_ready (upd_ready),
    .upd_data (upd_data),
    .ntf_valid (ntf_valid),
    .ntf_ready (ntf_ready),
    .ntf_data (ntf_data),
    .apb_psel (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite (apb_pwrite),
    .apb_paddr (apb_paddr),
    .apb_pwdata (apb_pwdata),
    .apb_prdata (apb_prdata),
    .apb_pready (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // run state
  string test = "workload";
  int unsigned seed = 1;
  rfe_random random;
  int errors = 0;
  int error_lines = 40;
  int error_base = 0;
  int cycle_limit = 200000;

  rfe_top_model model;
  rfe_slice_model slice_model[4];
  rfe_image expected_image[4];
  rfe_image observed_image[4];
  rfe_conn conns[4][$];

  function automatic void step(string text);
    $display("cycle %0d: %s", cycle, text);
  endfunction

  function automatic void fail(string text);
    errors++;
    if (errors - error_base <= error_lines) $display("error at cycle %0d: %s", cycle, text);
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cycles=%d", cycle_limit));
    void'($value$plusargs("fault=%s", fault));
    void'($value$plusargs("show=%d", error_lines));
    random = new(seed);
    model = new();
`ifdef RFE_B0
    model.b0 = 1;
`endif
    for (int s = 0; s < 4; s++) begin
      slice_model[s] = new(s, model);
      expected_image[s] = new();
      observed_image[s] = new();
    end
  end

  // watchdog, for each test of the run
  int test_start = 0;

  initial begin
    #1;
    wait (cycle - test_start >= cycle_limit);
    $display("BENCH FAIL watchdog: %0d cycles without finishing %s", cycle, test);
    $finish;
  end

  // stall settings of the partner models, in percent of cycles
  int ing_gap = 0;
  int aw_stall = 0;
  int w_stall = 0;
  int b_delay = 0;
  int b_extra = 0;
  int ntf_stall = 0;
  int upd_gap = 0;
  int apb_gap = 0;
  bit b_hold[4];
  bit b_fail[4];
  bit ing_hold[4];
  bit host_hold[4];
  bit ntf_hold = 0;

  // ingress drivers
  rfe_segment send_queue[4][$];
  rfe_segment sent[4][$];
  rfe_segment current[4];
  int beat_index[4];
  int beats_accepted[4];
  bit gap_done[4];

  function automatic void drive_beat(int s);
    rfe_segment segment = current[s];
    int unsigned base = 32 * beat_index[s];
    int unsigned left = segment.data.size() - base;
    logic [255:0] data = '0;
    logic [31:0] keep = '0;
    bit [63:0] junk = random.wide();
    for (int k = 0; k < 32; k++) begin
      if (k < left) begin
        data[8*k +: 8] = segment.data[base + k];
        keep[k] = 1'b1;
      end
    end
    ing_tdata[s] <= data;
    ing_tkeep[s] <= keep;
    ing_tlast[s] <= left <= 32;
    // tuser is ignored after the first beat, so it carries garbage there
    if (beat_index[s] == 0) ing_tuser[s] <= {14'(segment.data.size()), segment.seq, 8'(segment.conn)};
    else ing_tuser[s] <= junk[53:0];
    ing_tvalid[s] <= 1'b1;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (!rst_n) begin
        ing_tvalid[s] <= 1'b0;
        current[s] = null;
        send_queue[s].delete();
      end else begin
        if (ing_tvalid[s] && ing_tready[s]) begin
          if (beat_index[s] == 0) current[s].first_cycle = cycle;
          beats_accepted[s]++;
          beat_index[s]++;
          if (32 * beat_index[s] >= current[s].data.size()) begin
            current[s].last_cycle = cycle;
            current[s].beats = beat_index[s];
            sent[s].push_back(current[s]);
            current[s] = null;
          end
        end
        if (!(ing_tvalid[s] && !ing_tready[s])) begin
          if (current[s] == null && send_queue[s].size() > 0 && !ing_hold[s]) begin
            current[s] = send_queue[s].pop_front();
            current[s].ready_cycle = cycle + 1;
            beat_index[s] = 0;
            gap_done[s] = 0;
          end
          if (current[s] != null && beat_index[s] == current[s].gap_beat && !gap_done[s]) begin
            gap_done[s] = 1;
            ing_tvalid[s] <= 1'b0;
          end else if (current[s] != null && !(ing_gap > 0 && random.percent(ing_gap))) begin
            drive_beat(s);
          end else begin
            ing_tvalid[s] <= 1'b0;
          end
        end
      end
    end
  end

  // host write ports
  typedef struct {
    bit [63:0] addr;
    int beats;
    int cycle;
  } burst_t;

  typedef struct {
    bit [255:0] data;
    bit [31:0] strb;
    bit last;
  } wbeat_t;

  burst_t aw_queue[4][$];
  wbeat_t w_queue[4][$];
  burst_t outstanding[4][$];
  int b_due[4][$];
  int w_index[4];
  int run_phase[4];
  bit [63:0] run_next[4];
  int bursts_done[4];
  int w_beats[4];
  bit aw_waiting[4];
  bit w_waiting[4];
  bit [63:0] aw_last_addr[4];
  bit [7:0] aw_last_len[4];
  bit [255:0] w_last_data[4];
  bit [31:0] w_last_strb[4];
  bit w_last_last[4];

  bit [63:0] region_low[int];
  bit [63:0] region_high[int];
  bit region_dead[int];

  function automatic bit overlaps(bit [63:0] low, bit [63:0] high, int index);
    return region_low.exists(index) && low < region_high[index] && high >= region_low[index];
  endfunction

  function automatic void accept_aw(int p);
    burst_t burst;
    bit [63:0] last_byte;
    burst.addr = dma_awaddr[p];
    burst.beats = dma_awlen[p] + 1;
    burst.cycle = cycle;
    last_byte = {burst.addr[63:5], 5'h0} + 32 * burst.beats - 1;
    if (dma_awsize[p] != 3'd5) fail($sformatf("dma%0d awsize %0d, expected 5", p, dma_awsize[p]));
    if (dma_awburst[p] != 2'd1) fail($sformatf("dma%0d awburst %0d, expected 1 (INCR)", p, dma_awburst[p]));
    if (last_byte[63:12] != burst.addr[63:12])
      fail($sformatf("dma%0d burst at %h of %0d beats crosses a 4 KB boundary", p, burst.addr, burst.beats));
    foreach (region_dead[index]) begin
      if (region_dead[index] && overlaps(burst.addr, last_byte, index))
        fail($sformatf("dma%0d burst at %h writes region of index %0d after its invalidation completed", p,
                       burst.addr, index));
    end
    check_ring_room(p, burst);
    aw_queue[p].push_back(burst);
    outstanding[p].push_back(burst);
  endfunction

  // strobes of a burst must form one run of bytes, with no empty beat
  function automatic void take_beat(int p);
    burst_t burst = aw_queue[p][0];
    wbeat_t beat = w_queue[p].pop_front();
    bit [63:0] beat_base = {burst.addr[63:5], 5'h0} + 32 * w_index[p];
    if (w_index[p] == 0) run_phase[p] = 0;
    if (beat.last != (w_index[p] == burst.beats - 1))
      fail($sformatf("dma%0d wlast %0d on beat %0d of a %0d-beat burst at %h", p, beat.last, w_index[p],
                     burst.beats, burst.addr));
    if (beat.strb == 0) fail($sformatf("dma%0d beat %0d of burst at %h has no strobe", p, w_index[p], burst.addr));
    for (int k = 0; k < 32; k++) begin
      bit [63:0] addr = beat_base + k;
      if (beat.strb[k]) begin
        if (addr < burst.addr) fail($sformatf("dma%0d strobe below the burst address %h", p, burst.addr));
        if (run_phase[p] == 2)
          fail($sformatf("dma%0d burst at %h has a gap in its strobes before %h", p, burst.addr, addr));
        run_phase[p] = 1;
        observed_image[p].put(addr, beat.data[8*k +: 8]);
      end else if (run_phase[p] == 1) begin
        run_phase[p] = 2;
      end
    end
    w_beats[p]++;
    w_index[p]++;
    if (w_index[p] == burst.beats) begin
      void'(aw_queue[p].pop_front());
      w_index[p] = 0;
      b_due[p].push_back(cycle + 1 + b_extra + ((b_delay > 0) ? random.range(0, b_delay) : 0));
    end
  endfunction

  always @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (!rst_n) begin
        dma_awready[p] <= 1'b0;
        dma_wready[p] <= 1'b0;
        dma_bvalid[p] <= 1'b0;
        dma_bresp[p] <= 2'b00;
        aw_queue[p].delete();
        w_queue[p].delete();
        outstanding[p].delete();
        b_due[p].delete();
        w_index[p] = 0;
        aw_waiting[p] = 0;
        w_waiting[p] = 0;
      end else begin
        if (aw_waiting[p] && (!dma_awvalid[p] || dma_awaddr[p] != aw_last_addr[p] || dma_awlen[p] != aw_last_len[p]))
          fail($sformatf("dma%0d AW changed or dropped before awready", p));
        if (w_waiting[p] && (!dma_wvalid[p] || dma_wdata[p] != w_last_data[p] || dma_wstrb[p] != w_last_strb[p] ||
                             dma_wlast[p] != w_last_last[p]))
          fail($sformatf("dma%0d W changed or dropped before wready", p));
        aw_waiting[p] = dma_awvalid[p] && !dma_awready[p];
        w_waiting[p] = dma_wvalid[p] && !dma_wready[p];
        aw_last_addr[p] = dma_awaddr[p];
        aw_last_len[p] = dma_awlen[p];
        w_last_data[p] = dma_wdata[p];
        w_last_strb[p] = dma_wstrb[p];
        w_last_last[p] = dma_wlast[p];

        if (dma_awvalid[p] && dma_awready[p]) accept_aw(p);
        if (dma_wvalid[p] && dma_wready[p]) w_queue[p].push_back('{dma_wdata[p], dma_wstrb[p], dma_wlast[p]});
        while (aw_queue[p].size() > 0 && w_queue[p].size() > 0) take_beat(p);

        if (dma_bvalid[p] && dma_bready[p]) begin
          if (outstanding[p].size() == 0) fail($sformatf("dma%0d B with no burst outstanding", p));
          else void'(outstanding[p].pop_front());
          void'(b_due[p].pop_front());
          bursts_done[p]++;
        end
        if (!(dma_bvalid[p] && !dma_bready[p])) begin
          dma_bvalid[p] <= b_due[p].size() > 0 && b_due[p][0] <= cycle && !b_hold[p];
          dma_bresp[p] <= b_fail[p] ? 2'b10 : 2'b00;
        end
        dma_awready[p] <= !(aw_stall > 0 && random.percent(aw_stall)) && !host_hold[p];
        dma_wready[p] <= !(w_stall > 0 && random.percent(w_stall)) && !host_hold[p];
      end
    end
  end

  // the host frees ring space as it reads each entry
  int ring_consumed[4];
  int ring_freed[4];
  bit ring_reader[4];
  bit ring_paused[4];

  task automatic ring_reader_loop(int s);
    forever begin
      clocks(64);
      if (ring_reader[s] && !ring_paused[s] && rst_n && ring_consumed[s] != ring_freed[s]) begin
        ring_freed[s] = ring_consumed[s];
        reg_write(slice_reg(s, 'h14), ring_freed[s]);
      end
    end
  endtask

  // while the host reads a ring, a ring write must stay out of the entries
  // that it has not freed and keep one unit empty
  function automatic void check_ring_room(int p, burst_t burst);
    int unsigned units = 1 << model.ring_log2[p];
    int unsigned room = (ring_freed[p] + units - 1 - ring_consumed[p]) % units;
    bit [63:0] base = model.ring_base[p];
    if (!ring_reader[p] || burst.addr < base || burst.addr >= base + 32 * units) return;
    for (int k = 0; k < burst.beats; k++) begin
      int unsigned unit = (burst.addr - base) / 32 + k;
      if ((unit + units - ring_consumed[p]) % units >= room)
        fail($sformatf("dma%0d ring write at unit %0d, with the ring full from unit %0d to the freed unit %0d", p,
                       unit % units, ring_consumed[p], ring_freed[p]));
    end
  endfunction

  // notification sink
  int notifications = 0;
  int slice_notifications[4];
  int tagged_seen[4];
  int ntf_cycles[$];
  bit ntf_waiting = 0;
  bit [127:0] ntf_last;
  int inval_done_cycle[int];

  function automatic void complete_invalidation(int index, string via);
    for (int p = 0; p < 4; p++) begin
      foreach (outstanding[p][i]) begin
        bit [63:0] last_byte = {outstanding[p][i].addr[63:5], 5'h0} + 32 * outstanding[p][i].beats - 1;
        if (overlaps(outstanding[p][i].addr, last_byte, index))
          fail($sformatf("%s of index %0d completed while dma%0d burst at %h (AW at cycle %0d) has no B response",
                         via, index, p, outstanding[p][i].addr, outstanding[p][i].cycle));
      end
    end
    region_dead[index] = 1;
    inval_done_cycle[index] = cycle;
  endfunction

  function automatic void apply_effects(int s, rfe_effect effects[$]);
    foreach (effects[i]) expected_image[s].put_bytes(effects[i].addr, effects[i].data);
  endfunction

  function automatic string differences(bit [127:0] seen, bit [127:0] wanted, bit [127:0] mask);
    string names[12] = '{"kind", "slice", "conn", "opcode", "last", "status", "lookup", "stag_msn", "to_mo", "length",
                         "ring_offset", "qn"};
    int low[12] = '{0, 4, 6, 14, 18, 19, 22, 25, 57, 89, 103, 119};
    int high[12] = '{3, 5, 13, 17, 18, 21, 24, 56, 88, 102, 118, 122};
    string text = "";
    for (int f = 0; f < 12; f++) begin
      if (((seen ^ wanted) & mask & field_mask(high[f], low[f])) != 0) text = {text, (text == "") ? "" : " ", names[f]};
    end
    if (((seen ^ wanted) & mask & field_mask(127, 123)) != 0) text = {text, " reserved"};
    return text;
  endfunction

  function automatic void receive_notification(bit [127:0] value);
    int s = value[5:4];
    rfe_expect item;
    if ((value[3:0] == KIND_UNTAGGED || value[3:0] == KIND_SPILL) && value[102:89] != 0)
      ring_consumed[s] = (value[118:103] + (value[102:89] + 31) / 32) % (1 << model.ring_log2[s]);
    notifications++;
    slice_notifications[s]++;
    if (value[3:0] == KIND_TAGGED) tagged_seen[s]++;
    ntf_cycles.push_back(cycle);
    if (model.expected[s].size() == 0) begin
      fail($sformatf("unexpected notification: %s", describe(value)));
      return;
    end
    item = model.expected[s].pop_front();
    if ($test$plusargs("trace")) $display("ntf %0d: %s | %s", cycle, describe(value), item.what);
    if (((value ^ item.data[0]) & item.mask[0]) == 0) begin
      apply_effects(s, item.effects0);
    end else if (item.outcomes > 1 && ((value ^ item.data[1]) & item.mask[1]) == 0) begin
      apply_effects(s, item.effects1);
    end else begin
      fail($sformatf("notification of slice %0d (%s) differs in %s\n    expected %s\n    seen     %s", s, item.what,
                     differences(value, item.data[0], item.mask[0]), describe(item.data[0]), describe(value)));
      if (item.outcomes > 1) $display("    or       %s", describe(item.data[1]));
      // the host writes are still expected, so that the image shows only data faults
      apply_effects(s, item.effects0);
      return;
    end
    if (item.invalidates) complete_invalidation(item.inval_index, "Send with Invalidate");
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      ntf_ready <= 1'b0;
      ntf_waiting = 0;
    end else begin
      if (ntf_waiting && (!ntf_valid || ntf_data != ntf_last)) fail("ntf_data changed or ntf_valid dropped before ntf_ready");
      if (ntf_valid && ntf_ready) receive_notification(ntf_data);
      ntf_waiting = ntf_valid && !ntf_ready;
      ntf_last = ntf_data;
      ntf_ready <= !(ntf_stall > 0 && random.percent(ntf_stall)) && !ntf_hold;
    end
  end

  // table update driver
  bit [159:0] upd_queue[$];
  int upd_accepted = 0;
  int upd_pushed = 0;
  int inval_index = -1;
  int inval_accept_cycle;

  always @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
      upd_queue.delete();
      upd_pushed = upd_accepted;
      inval_index = -1;
    end else begin
      if (inval_index >= 0 && upd_ready && cycle > inval_accept_cycle) begin
        complete_invalidation(inval_index, "upd invalidation");
        inval_index = -1;
      end
      if (upd_valid && upd_ready) begin
        upd_accepted++;
        if (upd_data[139:138] == 2'd1) begin
          inval_index = upd_data[137:128];
          inval_accept_cycle = cycle;
        end else if (upd_data[139:138] == 2'd0) begin
          region_dead[upd_data[137:128]] = 0;
        end
      end
      if (!(upd_valid && !upd_ready)) begin
        if (upd_queue.size() > 0 && !(upd_gap > 0 && random.percent(upd_gap))) begin
          upd_valid <= 1'b1;
          upd_data <= upd_queue.pop_front();
        end else begin
          upd_valid <= 1'b0;
        end
      end
    end
  end

  // after rst_n rises every ready output stays low through the 256-cycle
  // clear and rises by cycle 264; two cycles of slack on either side
  int release_cycle = -1;
  bit rst_n_seen = 0;
  bit [8:0] rose;
  always @(posedge clk) begin
    bit [8:0] ready_now;
    ready_now = {upd_ready, dma_bready[3], dma_bready[2], dma_bready[1], dma_bready[0],
                 ing_tready[3], ing_tready[2], ing_tready[1], ing_tready[0]};
    if (!rst_n) begin
      release_cycle <= -1;
      rst_n_seen <= 1;
    end else if (rst_n_seen) begin
      if (release_cycle < 0) begin
        release_cycle <= cycle;
        rose <= '0;
      end else if (cycle - release_cycle < 254) begin
        if (ready_now != 0) fail($sformatf("ready outputs %b high %0d cycles after rst_n rose", ready_now, cycle - release_cycle));
        for (int p = 0; p < 4; p++)
          if (dma_awvalid[p] || dma_wvalid[p]) fail($sformatf("dma%0d valid during the clear after rst_n", p));
        if (ntf_valid) fail("ntf_valid during the clear after rst_n");
      end else if (cycle - release_cycle <= 266) begin
        rose <= rose | ready_now;
        if (cycle - release_cycle == 266 && (rose | ready_now) != '1)
          fail($sformatf("ready outputs %b had not risen 266 cycles after rst_n rose", rose | ready_now));
      end
    end
  end

  // ready outputs stay low while the clk domain is in reset
  int reset_low_cycles = 0;
  always @(posedge clk) begin
    if (!rst_n) reset_low_cycles <= reset_low_cycles + 1;
    else reset_low_cycles <= 0;
    if (!rst_n && reset_low_cycles >= 2) begin
      for (int s = 0; s < 4; s++) begin
        if (ing_tready[s]) fail($sformatf("ing%0d_tready high in reset", s));
        if (dma_bready[s]) fail($sformatf("dma%0d_bready high in reset", s));
        if (dma_awvalid[s] || dma_wvalid[s]) fail($sformatf("dma%0d valid high in reset", s));
      end
      if (upd_ready) fail("upd_ready high in reset");
      if (ntf_valid) fail("ntf_valid high in reset");
    end
  end

  // APB master
  bit apb_busy = 0;
  bit apb_chain = 0;
  int apb_accesses = 0;

  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // returns 0 on completion, 1 when presetn ended the access
  task automatic apb_access(input bit write, input bit [11:0] addr, input bit [31:0] wdata, output bit [31:0] rdata,
                            output bit slverr, output bit aborted);
    int waited = 0;
    wait (!apb_busy);
    apb_busy = 1;
    aborted = 0;
    slverr = 0;
    rdata = '0;
    // apb_chain starts the setup phase in the cycle that ended the last access
    if (!apb_chain) begin
      @(posedge pclk);
      if (apb_gap > 0) repeat (random.range(0, apb_gap)) @(posedge pclk);
    end
    if (!presetn) begin
      aborted = 1;
      apb_busy = 0;
      return;
    end
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= write ? wdata : 32'(random.word());
    @(posedge pclk);
    if (!presetn) aborted = 1;
    else apb_penable <= 1'b1;
    while (!aborted) begin
      @(posedge pclk);
      if (!presetn) begin
        aborted = 1;
      end else if (apb_pready) begin
        rdata = apb_prdata;
        slverr = apb_pslverr;
        break;
      end
      waited++;
      if (waited == 4000) begin
        fail($sformatf("APB access to %h has waited 4000 pclk cycles", addr));
      end
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_accesses++;
    apb_busy = 0;
  endtask

  task automatic reg_write(input bit [11:0] addr, input bit [31:0] data);
    bit [31:0] rdata;
    bit slverr;
    bit aborted;
    apb_access(1, addr, data, rdata, slverr, aborted);
    if (slverr) fail($sformatf("APB write to %h answered PSLVERR", addr));
    if (aborted) fail($sformatf("APB write to %h ended by presetn", addr));
  endtask

  task automatic reg_read(input bit [11:0] addr, output bit [31:0] data);
    bit slverr;
    bit aborted;
    apb_access(0, addr, 0, data, slverr, aborted);
    if (slverr) fail($sformatf("APB read of %h answered PSLVERR", addr));
    if (aborted) fail($sformatf("APB read of %h ended by presetn", addr));
  endtask

  function automatic bit [11:0] slice_reg(int s, int offset);
    return 12'(32'h100 + 32'h40 * s + offset);
  endfunction

  // the APB write of CONN_CMD may end before the slice has done the
  // request, so its busy bit is polled before the result is relied on
  localparam int CONN_BUSY_POLLS = 200;

  task automatic wait_conn_done(int s);
    bit [31:0] value;
    int polls = 0;
    do begin
      reg_read(slice_reg(s, 'h20), value);
      polls++;
    end while (value[0] && polls < CONN_BUSY_POLLS);
    if (value[0]) fail($sformatf("slice %0d CONN_CMD still busy after %0d reads", s, polls));
  endtask

  task automatic conn_write(int s, int conn, int field, bit [31:0] data);
    reg_write(slice_reg(s, 'h18), {22'h0, 2'(field), 8'(conn)});
    reg_write(slice_reg(s, 'h1C), data);
    reg_write(slice_reg(s, 'h20), 32'd1);
    wait_conn_done(s);
  endtask

  task automatic conn_read(int s, int conn, int field, output bit [31:0] data);
    reg_write(slice_reg(s, 'h18), {22'h0, 2'(field), 8'(conn)});
    reg_write(slice_reg(s, 'h20), 32'd2);
    wait_conn_done(s);
    reg_read(slice_reg(s, 'h1C), data);
  endtask

  task automatic wait_ready();
    bit [31:0] data;
    bit slverr;
    bit aborted;
    int polls = 0;
    do begin
      apb_access(0, 12'h004, 0, data, slverr, aborted);
      polls++;
      if (polls > 200) begin
        fail("STATUS never showed the clk domain ready");
        return;
      end
    end while (slverr || aborted || !data[0]);
  endtask

  task automatic clocks(int count);
    repeat (count) @(posedge clk);
  endtask

  // set-up of rings, connections and table entries
  task automatic setup_ring(int s, bit [63:0] base, int log2_units);
    model.ring_base[s] = base;
    model.ring_log2[s] = log2_units;
    model.ring_wr[s] = 0;
    reg_write(slice_reg(s, 'h04), base[31:0]);
    reg_write(slice_reg(s, 'h08), base[63:32]);
    reg_write(slice_reg(s, 'h0C), log2_units);
  endtask

  function automatic rfe_conn open_conn(int s, int conn, bit markers, bit crc_on);
    rfe_stream stream = new(s, conn, markers, crc_on, random.word(), random.word());
    rfe_conn item = new(stream, 16'(random.word()));
    conns[s].push_back(item);
    return item;
  endfunction

  task automatic configure_conn(rfe_conn item);
    slice_model[item.stream.slice].configure(item.stream.conn, item.control());
    conn_write(item.stream.slice, item.stream.conn, 0, item.control());
  endtask

  // a lookup issued this many cycles after its table write was accepted sees it
  localparam int UPDATE_SETTLE = 32;

  task automatic wait_upd();
    while (upd_accepted != upd_pushed) clocks(1);
    clocks(UPDATE_SETTLE);
  endtask

  function automatic void write_entry(int index, entry_t entry);
    model.write_entry(index, entry);
    upd_pushed++;
    upd_queue.push_back({20'h0, 2'd0, 10'(index), pack_entry(entry)});
  endfunction

  function automatic void invalidate_entry(int index);
    model.table_entries[index].valid = 0;
    upd_pushed++;
    upd_queue.push_back({20'h0, 2'd1, 10'(index), 128'h0});
  endfunction

  // a region for a connection's RDMA Writes, placed so that runs cross 4 KB pages
  function automatic void give_region(rfe_conn item, int index, bit [63:0] base, int unsigned length, bit zero_based);
    entry_t entry;
    entry.valid = 1;
    entry.key = 8'(random.word());
    entry.pd = item.pd;
    entry.rights = 4'b0011;
    entry.zero_based = zero_based;
    entry.length = length;
    entry.base = base;
    item.index = index;
    item.stag = {14'h0, 10'(index), entry.key};
    item.to = zero_based ? 64'(random.range(0, 4096)) : base + random.range(0, 4096);
    region_low[index] = base;
    region_high[index] = base + length;
    region_dead[index] = 0;
    write_entry(index, entry);
  endfunction

  // the model sees each segment as it is queued, in slice order
  // +fault=crc flips a CRC bit of the tenth segment after the model has seen
  // it, to show that the checks catch a design that misjudges a CRC
  string fault = "";
  int segments_queued = 0;

  function automatic void queue_segment(rfe_segment segment);
    // a segment carries 1 to 8,192 bytes
    if (segment.data.size() == 0) return;
    slice_model[segment.slice].receive(segment);
    segments_queued++;
    if (fault == "crc" && segments_queued == 10) segment.data[segment.data.size() - 1] ^= 8'h01;
    // writes of FPDUs that give no notification of their own
    while (model.silent[segment.slice].size() > 0) begin
      rfe_effect effect = model.silent[segment.slice].pop_front();
      expected_image[segment.slice].put_bytes(effect.addr, effect.data);
    end
    send_queue[segment.slice].push_back(segment);
  endfunction

  task automatic start_clk_reset(int length_cycles);
    rst_n = 0;
    clocks(length_cycles);
    rst_n = 1;
  endtask

  // minimum reset length: four pclk cycles for either reset
  task automatic power_on();
    rst_n = 0;
    presetn = 0;
    #(8 * pclk_period);
    @(negedge clk);
    rst_n = 1;
    @(negedge pclk);
    presetn = 1;
  endtask

  // pick a wire_size size and build an FPDU of it
  function automatic int unsigned payload_for(int unsigned wire_size, bit is_tagged);
    int unsigned header = is_tagged ? TAGGED_HEADER : UNTAGGED_HEADER;
    int unsigned fixed = 2 + header + 4;
    if (wire_size < fixed) return 0;
    return (wire_size - fixed) & ~32'h3;
  endfunction

  // RDMA Writes in messages of a few FPDUs, with a share of Sends
  function automatic rfe_fpdu next_fpdu(rfe_conn item, int unsigned wire_size, int send_share);
    bit send = random.percent(send_share);
    bit last;
    if (item.message_left == 0) item.message_left = random.range(1, 6);
    item.message_left--;
    last = item.message_left == 0;
    if (send) return item.send(payload_for(wire_size, 0), random, 1);
    return item.tagged_write(payload_for(wire_size, 1), random, last);
  endfunction

  // a segment filled with whole FPDUs up to limit bytes
  function automatic rfe_segment full_segment(rfe_conn item, int unsigned limit, int unsigned low, int unsigned high,
                                              int send_share);
    rfe_stream stream = item.stream;
    forever begin
      int unsigned wire_size = random.range(low, high);
      int unsigned room = wire_size + 4 * (wire_size / 512 + 2);
      if (stream.pending_bytes() + room > limit) begin
        if (stream.pending_bytes() == 0) wire_size = limit / 2;
        else break;
      end
      stream.add(next_fpdu(item, wire_size, send_share));
    end
    item.segments_sent++;
    return stream.cut_all();
  endfunction

  // end of a test: everything expected has arrived and the host image matches
  task automatic drain(int limit_cycles);
    int waited = 0;
    bit busy;
    do begin
      clocks(16);
      waited += 16;
      busy = model.outstanding() > 0;
      for (int s = 0; s < 4; s++) begin
        busy |= send_queue[s].size() > 0 || current[s] != null;
        busy |= outstanding[s].size() > 0 || aw_queue[s].size() > 0 || w_queue[s].size() > 0;
      end
    end while (busy && waited < limit_cycles);
    if (busy) begin
      for (int s = 0; s < 4; s++) begin
        fail($sformatf("slice %0d: %0d notifications missing, %0d segments unsent, %0d bursts without B",
                       s, model.expected[s].size(), send_queue[s].size() + (current[s] != null),
                       outstanding[s].size()));
        if (model.expected[s].size() > 0) $display("    next expected: %s (%s)", describe(model.expected[s][0].data[0]),
                                                model.expected[s][0].what);
      end
    end
    clocks(200);
  endtask

  function automatic void compare_images();
    for (int p = 0; p < 4; p++) begin
      int shown = 0;
      foreach (observed_image[p].line_mask[line]) begin
        bit [31:0] seen = observed_image[p].line_mask[line];
        bit [31:0] wanted = expected_image[p].line_mask.exists(line) ? expected_image[p].line_mask[line] : 32'h0;
        bit [255:0] data = observed_image[p].line_data[line];
        bit [255:0] want = expected_image[p].line_mask.exists(line) ? expected_image[p].line_data[line] : '0;
        for (int k = 0; k < 32; k++) begin
          if (seen[k] && !wanted[k]) begin
            if (shown < 8) fail($sformatf("dma%0d wrote %h outside every expected region", p, {line, 5'(k)}));
            shown++;
          end else if (seen[k] && data[8*k +: 8] != want[8*k +: 8]) begin
            if (shown < 8) fail($sformatf("dma%0d host byte %h is %h, expected %h", p, {line, 5'(k)},
                                          data[8*k +: 8], want[8*k +: 8]));
            shown++;
          end
        end
      end
      foreach (expected_image[p].line_mask[line]) begin
        bit [31:0] seen = observed_image[p].line_mask.exists(line) ? observed_image[p].line_mask[line] : 32'h0;
        bit [31:0] missing = expected_image[p].line_mask[line] & ~seen;
        if (missing != 0) begin
          if (shown < 8) fail($sformatf("dma%0d never wrote host bytes %h (mask %h)", p, {line, 5'h0}, missing));
          shown++;
        end
      end
      if (shown > 8) fail($sformatf("dma%0d: %0d host bytes differ in all", p, shown));
    end
  endfunction

  // sticky status against the bits the model requires and allows
  task automatic check_sticky();
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      bit [7:0] allowed = model.sts_must[s] | model.sts_may[s] | (8'h1 << STS_MISS);
      reg_read(slice_reg(s, 'h00), value);
      if ((value[7:0] & model.sts_must[s]) != model.sts_must[s] || (value[7:0] & ~allowed) != 0)
        fail($sformatf("slice %0d STICKY %h, required %h, allowed %h", s, value[7:0], model.sts_must[s], allowed));
      reg_write(slice_reg(s, 'h00), 32'hFF);
      reg_read(slice_reg(s, 'h00), value);
      if (value[7:0] != 0) fail($sformatf("slice %0d STICKY %h after writing ones to clear", s, value[7:0]));
      model.sts_must[s] = 0;
      model.sts_may[s] = 0;
    end
  endtask

  // clear all that the bench expects, as rst_n does to the design
  function automatic void forget_all();
    model.reset();
    for (int s = 0; s < 4; s++) begin
      slice_model[s].reset();
      expected_image[s].clear();
      observed_image[s].clear();
      conns[s].delete();
    end
    region_low.delete();
    region_high.delete();
    region_dead.delete();
  endfunction

  // common set-up: rings, connections, regions
  task automatic standard_setup(int per_slice, bit markers_mixed);
    for (int s = 0; s < 4; s++) begin
      setup_ring(s, 64'h0000_0010_0000_0000 + 64'h0100_0000 * s, 16);
      for (int c = 0; c < per_slice; c++) begin
        bit markers = !(markers_mixed && c == per_slice - 1);
        rfe_conn item = open_conn(s, 16 * c + 3 * s + 1, markers, 1'b1);
        give_region(item, 64 * s + 4 * c + random.range(0, 3),
                    64'h0000_0200_0000_0000 + 64'h0010_0000 * (16 * s + c) + random.range(0, 3000), 32'h000F_0000,
                    c != 1);
        configure_conn(item);
      end
    end
  endtask

  function automatic real beats_per_cycle(rfe_segment segment);
    return real'(segment.beats) / real'(segment.last_cycle - segment.first_cycle + 1);
  endfunction

  // workload
  task automatic test_workload();
    int rounds = 14;
    real lowest = 1.0e9;
    int lost = 0;
    real run_lowest = 1.0e9;
    int total_beats = 0;
    int first_cycle_all = -1;
    int last_cycle_all = 0;
    rfe_segment warm[4][$];

    bring_up();
    standard_setup(4, 1);
    wait_upd();

    step("one short segment per connection fills the context cache");
    for (int s = 0; s < 4; s++) begin
      foreach (conns[s][c]) begin
        rfe_segment segment = full_segment(conns[s][c], 512, 64, 200, 0);
        queue_segment(segment);
        warm[s].push_back(segment);
      end
    end
    drain(20000);
    for (int s = 0; s < 4; s++) sent[s].delete();

    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < rounds; r++) begin
        rfe_conn item = conns[s][random.range(0, conns[s].size() - 1)];
        queue_segment(full_segment(item, 8192, 64, 2048, 20));
      end
    end
    drain(60000);

    for (int s = 0; s < 4; s++) begin
      int slice_beats = 0;
      foreach (sent[s][i]) begin
        rfe_segment segment = sent[s][i];
        real rate = beats_per_cycle(segment);
        if (rate < lowest) lowest = rate;
        if (i > 0) lost += segment.first_cycle - sent[s][i - 1].last_cycle - 1;
        slice_beats += segment.beats;
      end
      if (sent[s].size() > 0) begin
        real rate = real'(slice_beats) / real'(sent[s][$].last_cycle - sent[s][0].first_cycle + 1);
        if (rate < run_lowest) run_lowest = rate;
        total_beats += slice_beats;
      end
    end
    compare_images();
    check_sticky();
    // every FPDU here has 64 bytes or more, so no segment may lose a cycle
    if (lowest < 1.0) fail($sformatf("a segment took %0.4f ingress beats per cycle, below one", lowest));
    $display("FIGURE ingress_beats_per_cycle %0.4f", lowest);
    $display("FIGURE ingress_lost_cycles %0d", lost);
    $display("FIGURE ingress_run_beats_per_cycle %0.4f", run_lowest);
    $display("workload: %0d beats, %0d notifications, %0d host bursts", total_beats, notifications,
             bursts_done[0] + bursts_done[1] + bursts_done[2] + bursts_done[3]);
  endtask

  // directed stimulus tasks
  function automatic rfe_segment whole_segment(rfe_conn item, rfe_fpdu fpdus[$]);
    foreach (fpdus[i]) item.stream.add(fpdus[i]);
    return item.stream.cut_all();
  endfunction

  function automatic rfe_fpdu write_of(rfe_conn item, int unsigned payload, bit last = 1);
    return item.tagged_write(payload, random, last);
  endfunction

  function automatic rfe_fpdu send_of(rfe_conn item, int unsigned payload, bit last = 1, bit [3:0] opcode = 3);
    return item.send(payload, random, last, opcode);
  endfunction

  // a zero-length write whose TO is the end of the connection's region
  function automatic rfe_fpdu zero_at_end(rfe_conn item);
    bit [63:0] saved = item.to;
    entry_t entry = model.table_entries[item.index];
    rfe_fpdu fpdu;
    item.to = entry.zero_based ? 64'(entry.length) : entry.base + 64'(entry.length);
    fpdu = write_of(item, 0);
    item.to = saved;
    return fpdu;
  endfunction

  // writes of 1 to 12 payload bytes, zero-length writes and Sends of up to
  // 8 bytes, so that every FPDU is 20 to 32 bytes long
  typedef rfe_fpdu fpdu_list_t[$];

  function automatic fpdu_list_t small_fpdus(rfe_conn item, int count);
    fpdu_list_t fpdus;
    while (fpdus.size() < count) begin
      int unsigned kind = random.range(0, 9);
      if (kind < 6) begin
        int pieces = random.range(2, 6);
        for (int k = 0; k < pieces; k++) fpdus.push_back(write_of(item, random.range(1, 12), k == pieces - 1));
      end else if (kind < 8) begin
        fpdus.push_back(send_of(item, random.range(0, 8)));
      end else begin
        fpdus.push_back(write_of(item, 0));
      end
    end
    return fpdus;
  endfunction

  // distance in sequence space to the next marker of a stream
  function automatic int unsigned to_marker(rfe_stream stream);
    bit [31:0] distance = {23'h0, stream.phase} - stream.seq;
    return distance[8:0];
  endfunction

  // a write FPDU of exactly this wire size, markers aside
  function automatic rfe_fpdu write_sized(rfe_conn item, int unsigned wire_size, bit last = 1);
    return write_of(item, wire_size - 2 - TAGGED_HEADER - 4 - pad_of(wire_size - 6), last);
  endfunction

  // outcomes of tagged FPDUs queued since index from may also be a refusal
  function automatic void make_racy(int s, int from, bit [2:0] code);
    for (int i = from; i < model.expected[s].size(); i++) begin
      rfe_expect item = model.expected[s][i];
      if (item.data[0][3:0] == KIND_TAGGED) begin
        item.outcomes = 2;
        item.data[1] = notification(KIND_ERROR, s, item.data[0][13:6], 0, 0, STATUS_LOOKUP, code, item.data[0][56:25],
                                    0, 0, 0, 0);
        item.mask[1] = slice_model[s].error_mask(STATUS_LOOKUP);
      end
    end
    model.sts_may[s][STS_LOOKUP] = 1;
  endfunction

  task automatic wait_sent(int s);
    while (send_queue[s].size() > 0 || current[s] != null) clocks(1);
  endtask

  task automatic check_state(int s, int conn, bit error_bit, string what);
    bit [31:0] value;
    bit known = slice_model[s].contexts[conn].msn_known;
    conn_read(s, conn, 2, value);
    if (value[2] != error_bit || value[1:0] != (error_bit ? value[1:0] : 2'd0))
      fail($sformatf("%s: slice %0d conn %0d state %h, expected error %0d", what, s, conn, value[3:0], error_bit));
    if (value[3] != known)
      fail($sformatf("%s: slice %0d conn %0d state %h, expected MSN known %0d", what, s, conn, value[3:0], known));
  endtask

  // the last-marker register holds the last checked pointer, and its
  // disagreement flag is cleared by the read
  task automatic check_last_marker(rfe_conn item, bit disagree);
    int s = item.stream.slice;
    bit [31:0] value;
    bit [31:0] wanted = {15'h0, disagree, slice_model[s].last_pointer};
    if (slice_model[s].pointer_disagree != disagree)
      fail($sformatf("slice %0d: the model's marker disagreement is %0d, the test expects %0d", s,
                     slice_model[s].pointer_disagree, disagree));
    conn_read(s, item.stream.conn, 3, value);
    if (value != wanted) fail($sformatf("slice %0d last marker %h, expected %h", s, value, wanted));
    slice_model[s].pointer_disagree = 0;
  endtask

  // check values of the CRC and its byte order from the specification
  function automatic void check_crc_values();
    bytes_t zeros;
    rfe_stream stream = new(0, 0, 1, 1, 0, 0);
    rfe_fpdu fpdu = new();
    repeat (32) zeros.push_back(8'h00);
    if (crc32c(zeros) != 32'h8A91_36AA) fail("the model's CRC32C of 32 zero bytes is not 8a9136aa");
    fpdu.is_tagged = 0;
    fpdu.opcode = 3;
    fpdu.msn = 1;
    repeat (24) fpdu.payload.push_back(8'h00);
    stream.add(fpdu);
    if (stream.pending.size() != 52 || stream.pending[48] != 8'h52 || stream.pending[49] != 8'h23 ||
        stream.pending[50] != 8'h99 || stream.pending[51] != 8'h83)
      fail("the generator's CRC field for the specification's check FPDU is not 52 23 99 83");
  endfunction

  task automatic bring_up();
    power_on();
    wait_ready();
    check_crc_values();
  endtask

  function automatic void neighbor_traffic(rfe_conn item);
    rfe_fpdu fpdus[$];
    fpdus.push_back(write_sized(item, 200));
    fpdus.push_back(send_of(item, 64));
    queue_segment(whole_segment(item, fpdus));
  endfunction

  // a connection whose marker phase is off the FPDUs' 4-byte grid
  function automatic void skewed_traffic(rfe_conn item);
    rfe_fpdu fpdus[$];

    // the first segment is sized so that the next marker lands in lanes 29 to 31
    while (to_marker(item.stream) < 93) begin
      fpdus.delete();
      fpdus.push_back(write_sized(item, 128));
      queue_segment(whole_segment(item, fpdus));
    end
    fpdus.delete();
    fpdus.push_back(write_sized(item, 64 + (to_marker(item.stream) - 29 - 64) % 32));
    queue_segment(whole_segment(item, fpdus));
    for (int i = 0; i < 10; i++) begin
      fpdus.delete();
      repeat (random.range(1, 4)) fpdus.push_back(random.percent(70) ? write_sized(item, random.range(16, 400) * 4)
                                                                    : send_of(item, random.range(40, 900)));
      queue_segment(whole_segment(item, fpdus));
    end

    // a marker split after lane 29 whose pointer is 256 to 511, so that the
    // byte carried to the next beat is not zero
    while (to_marker(item.stream) < 320) begin
      fpdus.delete();
      fpdus.push_back(write_sized(item, 128));
      queue_segment(whole_segment(item, fpdus));
    end
    fpdus.delete();
    fpdus.push_back(write_sized(item, 32 + (to_marker(item.stream) - 29) % 32));
    queue_segment(whole_segment(item, fpdus));
    // the rest of that marker follows after a cycle without a beat
    fpdus.delete();
    fpdus.push_back(write_sized(item, to_marker(item.stream) + 96));
    begin
      int unsigned split_beat = to_marker(item.stream) / 32 + 1;
      rfe_segment segment = whole_segment(item, fpdus);
      segment.gap_beat = split_beat;
      queue_segment(segment);
    end
  endfunction

  // two connections whose first segments end inside an FPDU, interleaved
  function automatic void split_traffic(rfe_conn first, rfe_conn second);
    for (int k = 0; k < 2; k++) begin
      rfe_conn item = k == 0 ? first : second;
      rfe_fpdu fpdus[$];
      fpdus.push_back(write_sized(item, 200));
      fpdus.push_back(write_sized(item, 1000));
      fpdus.push_back(send_of(item, 300));
      foreach (fpdus[i]) item.stream.add(fpdus[i]);
    end
    queue_segment(first.stream.cut(200 + 460 + 4 * ((200 + 460) / 512 + 1)));
    queue_segment(second.stream.cut(200 + 463));
    queue_segment(first.stream.cut_all());
    queue_segment(second.stream.cut_all());
  endfunction

  // segments that end inside ULPDU_Length or inside the DDP header
  function automatic void header_cut_traffic(rfe_conn item);
    int unsigned cuts[6] = '{1, 2, 3, 7, 12, 17};
    foreach (cuts[k]) begin
      rfe_fpdu fpdus[$];
      fpdus.push_back(write_sized(item, 120));
      fpdus.push_back((k % 2) ? send_of(item, 200) : write_sized(item, 300));
      foreach (fpdus[i]) item.stream.add(fpdus[i]);
      queue_segment(item.stream.cut(item.stream.fpdu_ends[0] + cuts[k]));
      queue_segment(item.stream.cut_all());
    end
  endfunction

  // segments right behind a one-beat segment
  rfe_segment after_short[$];

  // one-beat segments that end a spilled FPDU and start the next one, which
  // is either a zero-length write that ends in the same beat or an FPDU that
  // the beat's end cuts
  function automatic void tail_cut_traffic(rfe_conn item);
    for (int k = 0; k < 6; k++) begin
      rfe_fpdu fpdus[$];
      rfe_segment short_segment;
      rfe_segment next_segment;
      int unsigned tail = 1 + 3 * (k % 3);
      fpdus.push_back(write_sized(item, 96 + 4 * random.range(0, 40)));
      fpdus.push_back((k < 3) ? write_of(item, 0) : write_sized(item, 200));
      fpdus.push_back(write_sized(item, 64 * random.range(1, 4)));
      fpdus.push_back(send_of(item, random.range(50, 400)));
      foreach (fpdus[i]) item.stream.add(fpdus[i]);
      queue_segment(item.stream.cut(item.stream.fpdu_ends[0] - tail));
      short_segment = item.stream.cut((k < 3) ? item.stream.fpdu_ends[1] : 32);
      queue_segment(short_segment);
      next_segment = item.stream.cut_all();
      queue_segment(next_segment);

      // two FPDU ends in the one beat
      if (k < 3 && short_segment.data.size() <= 32) after_short.push_back(next_segment);
    end
  endfunction

  // a segment of nothing but the marker that stands before the next FPDU's
  // ULPDU_Length, parsed right after a Send of another connection whose
  // expected MSN differs; the FPDU follows in the next segment
  function automatic void marker_only_traffic(rfe_conn item, rfe_conn other);
    rfe_fpdu fpdus[$];
    while (to_marker(item.stream) < 128) begin
      fpdus.delete();
      fpdus.push_back(write_sized(item, 128));
      queue_segment(whole_segment(item, fpdus));
    end
    fpdus.delete();
    fpdus.push_back(send_of(item, 40));
    fpdus.push_back(write_sized(item, to_marker(item.stream) - 64));
    queue_segment(whole_segment(item, fpdus));
    fpdus.delete();
    other.stream.next_msn += 1000;
    fpdus.push_back(send_of(other, 40));
    queue_segment(whole_segment(other, fpdus));
    item.stream.add(send_of(item, 60));
    queue_segment(item.stream.cut(4));
    queue_segment(item.stream.cut_all());
  endfunction

  function automatic void long_traffic(rfe_conn item);
    rfe_fpdu fpdus[$];
    fpdus.push_back(write_sized(item, 4000));
    fpdus.push_back(send_of(item, 100));
    foreach (fpdus[i]) item.stream.add(fpdus[i]);
    queue_segment(item.stream.cut(1460));
    queue_segment(item.stream.cut(1460));
    queue_segment(item.stream.cut_all());
  endfunction

  // a marker whose head lies in lanes 29 to 31 of a beat, pointer octets into
  // its FPDU, either whole in its segment or cut by the segment's end after
  // kept bytes of the next beat, so that its rest opens the next segment
  function automatic void marker_cut_traffic(rfe_conn item, int unsigned lane, int unsigned kept,
                                             int unsigned pointer);
    rfe_stream stream = item.stream;
    rfe_fpdu fpdus[$];
    int unsigned offset;
    int unsigned lead;
    int cut_before = stream.straddle_segment;

    // room for a filler FPDU ahead of the marker
    if (to_marker(stream) < pointer + 20) begin
      fpdus.push_back(write_sized(item, to_marker(stream) + 64));
      queue_segment(whole_segment(item, fpdus));
    end

    stream.add(write_sized(item, to_marker(stream) - pointer));
    stream.add(write_sized(item, pointer + 100));
    offset = stream.marker_seqs[0] - stream.pending_seq;

    // a short segment first moves the marker's head to the lane
    lead = (offset - lane) % 32;
    if (lead > 0) queue_segment(stream.cut(lead));
    if (kept >= lane - 28) begin
      queue_segment(stream.cut_all());
      if (slice_model[stream.slice].last_pointer != 16'(pointer))
        fail($sformatf("slice %0d: the marker at lane %0d was not checked by the model", stream.slice, lane));
    end else begin
      queue_segment(stream.cut(offset - lead - lane + 32 + kept));
      queue_segment(stream.cut_all());
      if (stream.straddle_segment == cut_before)
        fail($sformatf("slice %0d: the marker at lane %0d was not cut by a segment end", stream.slice, lane));
    end
  endfunction

  // framing: marker places, spills across segments, errors
  task automatic test_framing();
    rfe_conn aligned;
    rfe_conn skewed;
    rfe_conn conn_a;
    rfe_conn conn_b;
    rfe_conn long_conn;
    rfe_conn crc_off;
    rfe_conn crc_bad;
    rfe_conn header_bad;
    rfe_conn msn_bad;
    rfe_conn lost;
    rfe_conn spill_bad;
    rfe_conn plain;
    rfe_conn neighbor[4];
    rfe_conn skewed_more[3];
    rfe_conn split_more[2];
    rfe_conn long_more;
    rfe_conn header_cut[4];
    rfe_conn tail_cut[4];
    rfe_conn marker_only[4];
    rfe_conn marker_other[4];
    rfe_conn marker_cut[4];
    int unsigned cut_lanes[9] = '{29, 29, 30, 30, 30, 31, 31, 31, 31};
    int unsigned cut_kept[9] = '{1, 0, 2, 0, 1, 3, 0, 1, 2};
    rfe_fpdu fpdus[$];
    rfe_segment segment;
    int wrong_before;

    bring_up();
    for (int s = 0; s < 4; s++) setup_ring(s, 64'h0000_0030_0000_0000 + 64'h0100_0000 * s, 14);
    aligned = open_conn(0, 5, 1, 1);
    skewed = open_conn(1, 6, 1, 1);
    conn_a = open_conn(2, 7, 1, 1);
    conn_b = open_conn(2, 8, 1, 1);
    long_conn = open_conn(3, 9, 1, 1);
    crc_off = open_conn(1, 10, 1, 0);
    crc_bad = open_conn(0, 11, 1, 1);
    header_bad = open_conn(1, 12, 1, 1);
    msn_bad = open_conn(2, 13, 0, 1);
    lost = open_conn(3, 14, 1, 1);
    spill_bad = open_conn(3, 15, 1, 1);
    plain = open_conn(0, 16, 0, 1);
    // the same framing cases on the other slices
    skewed_more[0] = open_conn(0, 17, 1, 1);
    skewed_more[1] = open_conn(2, 17, 1, 1);
    skewed_more[2] = open_conn(3, 17, 1, 1);
    split_more[0] = open_conn(0, 18, 1, 1);
    split_more[1] = open_conn(0, 19, 1, 1);
    long_more = open_conn(0, 20, 1, 1);
    for (int s = 0; s < 4; s++) header_cut[s] = open_conn(s, 21, 1, 1);
    for (int s = 0; s < 4; s++) tail_cut[s] = open_conn(s, 22, 1, 1);
    for (int s = 0; s < 4; s++) marker_only[s] = open_conn(s, 23, 1, 1);
    for (int s = 0; s < 4; s++) marker_other[s] = open_conn(s, 24, 1, 1);
    neighbor = '{aligned, crc_off, conn_a, long_conn};
    step("markers on the FPDUs' 4-byte grid, except on the skewed connections");
    for (int s = 0; s < 4; s++) begin
      foreach (conns[s][c]) begin
        rfe_stream stream = conns[s][c].stream;
        stream.phase = {stream.phase[8:2], stream.seq[1:0]};
        if (conns[s][c] == skewed || conns[s][c] == skewed_more[0] || conns[s][c] == skewed_more[1] ||
            conns[s][c] == skewed_more[2])
          stream.phase = {stream.phase[8:2], stream.seq[1:0] + 2'd1};
        give_region(conns[s][c], 64 * s + conns[s][c].stream.conn, 64'h0000_0400_0000_0000 + 64'h0001_0000_0000 * s +
                    64'h0010_0000 * conns[s][c].stream.conn + 64'(random.range(0, 4000)), 32'h0008_0000, 1'b1);
        configure_conn(conns[s][c]);
      end
    end
    wait_upd();

    // aligned connection: a marker before ULPDU_Length, one before the CRC,
    // FPDUs with none, one and two markers, and wrong pointers
    step("aligned connection, every marker pointer right");
    fpdus.delete();
    fpdus.push_back(write_sized(aligned, to_marker(aligned.stream) > 64 ? to_marker(aligned.stream) : 512 + to_marker(aligned.stream)));
    segment = whole_segment(aligned, fpdus);
    queue_segment(segment);
    fpdus.delete();
    fpdus.push_back(write_sized(aligned, 100));
    segment = whole_segment(aligned, fpdus);
    queue_segment(segment);
    fpdus.delete();
    begin
      int unsigned gap = to_marker(aligned.stream);
      if (gap < 64) gap += 512;
      fpdus.push_back(write_sized(aligned, gap + 4));
    end
    fpdus.push_back(write_sized(aligned, 1100));
    fpdus.push_back(write_sized(aligned, 200));
    segment = whole_segment(aligned, fpdus);
    queue_segment(segment);
    drain(10000);
    check_last_marker(aligned, 0);
    check_sticky();

    // B0 alone raises STICKY bit 7, and the last-marker register flags the
    // disagreement in both revisions
    step("aligned connection, wrong marker pointers");
    wrong_before = aligned.stream.wrong_pointers;
    for (int i = 0; i < 6; i++) begin
      rfe_fpdu fpdu = write_sized(aligned, random.range(16, 300) * 4);
      fpdu.bad_pointer = i % 2;
      fpdus.delete();
      fpdus.push_back(fpdu);
      fpdus.push_back(send_of(aligned, random.range(40, 600)));
      queue_segment(whole_segment(aligned, fpdus));
    end
    if (aligned.stream.wrong_pointers == wrong_before) fail("no marker carried a wrong pointer");
    drain(10000);
    if (!slice_model[0].pointer_disagree) fail("no wrong marker pointer was checked");
    check_last_marker(aligned, 1);
    check_last_marker(aligned, 0);
    check_sticky();

    step("aligned connection, right pointers after STICKY was cleared");
    fpdus.delete();
    fpdus.push_back(write_sized(aligned, 1100));
    fpdus.push_back(send_of(aligned, 300));
    queue_segment(whole_segment(aligned, fpdus));
    drain(10000);
    check_last_marker(aligned, 0);
    check_sticky();

    step("skewed connections: markers across beats and inside headers and CRCs");
    skewed_traffic(skewed);
    foreach (skewed_more[k]) skewed_traffic(skewed_more[k]);
    drain(20000);
    check_last_marker(skewed, 0);
    foreach (skewed_more[k]) check_last_marker(skewed_more[k], 0);

    step("A1, B1, A2, B2: each first segment ends 460 bytes into a 1,000-byte FPDU");
    split_traffic(conn_a, conn_b);
    split_traffic(split_more[0], split_more[1]);

    step("one FPDU of about 4,000 bytes over three segments");
    long_traffic(long_conn);
    long_traffic(long_more);

    step("segments that end inside an FPDU's header");
    foreach (header_cut[s]) header_cut_traffic(header_cut[s]);

    step("a segment of only the marker before an FPDU, behind a Send of another connection");
    foreach (marker_only[s]) marker_only_traffic(marker_only[s], marker_other[s]);

    step("one-beat segments that end a spilled FPDU and start another");
    foreach (tail_cut[s]) tail_cut_traffic(tail_cut[s]);

    step("CRC off: the CRC field is zero and ignored");
    fpdus.delete();
    fpdus.push_back(write_sized(crc_off, 400));
    fpdus.push_back(send_of(crc_off, 64));
    queue_segment(whole_segment(crc_off, fpdus));

    step("markers off");
    fpdus.delete();
    fpdus.push_back(write_sized(plain, 1500));
    fpdus.push_back(send_of(plain, 700));
    queue_segment(whole_segment(plain, fpdus));
    drain(30000);

    // another connection of the same slice follows each error at once, and
    // must not see the error state
    step("errors, each ending its segment on a connection of its own");
    fpdus.delete();
    fpdus.push_back(write_sized(crc_bad, 300));
    fpdus.push_back(write_sized(crc_bad, 300));
    fpdus[1].bad_crc = 1;
    queue_segment(whole_segment(crc_bad, fpdus));
    neighbor_traffic(neighbor[0]);

    fpdus.delete();
    fpdus.push_back(send_of(header_bad, 100));
    fpdus.push_back(send_of(header_bad, 100));
    fpdus[1].ddp_version = 2;
    queue_segment(whole_segment(header_bad, fpdus));
    neighbor_traffic(neighbor[1]);

    fpdus.delete();
    fpdus.push_back(send_of(msn_bad, 100));
    msn_bad.stream.next_msn += 3;
    fpdus.push_back(send_of(msn_bad, 100));
    queue_segment(whole_segment(msn_bad, fpdus));
    neighbor_traffic(neighbor[2]);

    fpdus.delete();
    fpdus.push_back(write_sized(lost, 200));
    fpdus.push_back(write_sized(lost, 200));
    fpdus[1].length_override = 9000;
    fpdus.push_back(write_sized(lost, 200));
    queue_segment(whole_segment(lost, fpdus));
    neighbor_traffic(neighbor[3]);

    fpdus.delete();
    fpdus.push_back(write_sized(spill_bad, 1200));
    fpdus[0].bad_crc = 1;
    foreach (fpdus[i]) spill_bad.stream.add(fpdus[i]);
    queue_segment(spill_bad.stream.cut(700));
    queue_segment(spill_bad.stream.cut_all());
    neighbor_traffic(neighbor[3]);

    step("a connection that was never configured");
    begin
      rfe_segment dropped = new();
      dropped.slice = 1;
      dropped.conn = 200;
      dropped.seq = random.word();
      repeat (96) dropped.data.push_back(random.word());
      queue_segment(dropped);
    end
    drain(30000);
    check_state(0, crc_bad.stream.conn, 1, "after a CRC error");
    check_state(2, msn_bad.stream.conn, 1, "after an MSN error");
    check_state(0, aligned.stream.conn, 0, "after good traffic");

    step("the other connections carry traffic while the failed ones stay in error");
    foreach (neighbor[s]) neighbor_traffic(neighbor[s]);
    drain(20000);

    step("configured again, the connections carry traffic");
    for (int k = 0; k < 3; k++) begin
      rfe_conn item = k == 0 ? crc_bad : k == 1 ? header_bad : msn_bad;
      configure_conn(item);
      slice_model[item.stream.slice].set_msn(item.stream.conn, item.stream.next_msn);
      conn_write(item.stream.slice, item.stream.conn, 1, item.stream.next_msn);
      fpdus.delete();
      fpdus.push_back(write_sized(item, 256));
      fpdus.push_back(send_of(item, 128));
      queue_segment(whole_segment(item, fpdus));
    end
    drain(20000);
    compare_images();
    check_sticky();

    // a marker split over two segments is removed but not checked, so the
    // field keeps the pointer of the whole marker before it
    step("markers across beats at lanes 29 to 31, whole or cut by the segment's end");
    for (int s = 0; s < 4; s++) begin
      rfe_stream stream;
      marker_cut[s] = open_conn(s, 25, 1, 1);
      stream = marker_cut[s].stream;
      stream.phase = {stream.phase[8:2], stream.seq[1:0]};
      give_region(marker_cut[s], 64 * s + 25, 64'h0000_0400_0000_0000 + 64'h0001_0000_0000 * s +
                  64'h0010_0000 * 25 + 64'(random.range(0, 4000)), 32'h0008_0000, 1'b1);
      configure_conn(marker_cut[s]);
    end
    wait_upd();
    foreach (cut_lanes[k]) begin
      foreach (marker_cut[s]) marker_cut_traffic(marker_cut[s], cut_lanes[k], cut_kept[k], 260 + 8 * k);
      drain(10000);
      foreach (marker_cut[s]) check_last_marker(marker_cut[s], 0);
    end
    compare_images();
    check_sticky();

    begin
      int zero = aligned.stream.pointer_zero + skewed.stream.pointer_zero;
      int ahead = aligned.stream.before_crc + skewed.stream.before_crc;
      int among = skewed.stream.among_crc;
      int straddle = skewed.stream.straddle_beat + conn_a.stream.straddle_beat + conn_b.stream.straddle_beat;
      $display("markers: %0d at an FPDU start, %0d before a CRC, %0d among CRC bytes, %0d across beats, FPDUs with 0/1/2/3 markers %0d/%0d/%0d/%0d",
               zero, ahead, among, straddle, aligned.stream.markers_in_fpdu[0], aligned.stream.markers_in_fpdu[1],
               aligned.stream.markers_in_fpdu[2], aligned.stream.markers_in_fpdu[3]);
      if (zero == 0 || ahead == 0 || straddle == 0 || aligned.stream.markers_in_fpdu[0] == 0 ||
          aligned.stream.markers_in_fpdu[1] == 0 || aligned.stream.markers_in_fpdu[2] == 0)
        fail("the framing stimulus missed a marker case");
    end

    // the segment behind a one-beat segment with two FPDU ends is reported
    // as a figure that sign-off holds to one beat per cycle, so that cycles
    // lost inside it do not stop the run
    begin
      real lowest = 1.0e9;
      foreach (after_short[i]) begin
        real rate = beats_per_cycle(after_short[i]);
        if (rate < lowest) lowest = rate;
      end
      if (after_short.size() == 0) fail("no one-beat segment held two FPDU ends");
      else $display("FIGURE segment_after_short_beats_per_cycle %0.4f", lowest);
    end
  endtask

  // an FPDU cut across two segments right after its connection is
  // configured. The second segment waits until the first has left the slice's
  // front stages, so it starts from the framing state written back at the cut.
  // Its payload comes from a generator of its own, to leave the test's draws as
  // they were.
  task automatic spill_after_configure(rfe_conn item, rfe_random bytes);
    item.stream.add(item.send(64, bytes, 1));
    queue_segment(item.stream.cut(40));
    wait_sent(item.stream.slice);
    clocks(16);
    queue_segment(item.stream.cut_all());
  endtask

  // context cache: more connections than entries, back-to-back segments
  task automatic test_context();
    rfe_conn many[$];
    rfe_conn hot;
    rfe_conn hot_more[3];
    rfe_fpdu fpdus[$];
    rfe_random spill_bytes = new(seed + 1000);

    bring_up();
    for (int s = 0; s < 4; s++) setup_ring(s, 64'h0000_0050_0000_0000 + 64'h0100_0000 * s, 15);
    for (int c = 0; c < 12; c++) many.push_back(open_conn(0, 20 + 7 * c, 1, 1));
    hot = open_conn(1, 33, 1, 1);
    // slices 2 and 3 take the same mix, since each slice has its own cache
    for (int s = 2; s < 4; s++) begin
      for (int c = 0; c < 12; c++) many.push_back(open_conn(s, 20 + 7 * c, 1, 1));
    end
    step("each connection configured, then at once an FPDU cut across two segments");
    for (int s = 0; s < 4; s++) begin
      foreach (conns[s][c]) begin
        give_region(conns[s][c], 64 * s + c, 64'h0000_0600_0000_0000 + 64'h0010_0000 * (16 * s + c) +
                    64'(random.range(0, 4000)), 32'h0008_0000, 1'b1);
        configure_conn(conns[s][c]);
        spill_after_configure(conns[s][c], spill_bytes);
      end
    end
    wait_upd();

    // twelve connections through eight entries, each segment ending inside
    // an FPDU so that its context carries open framing state
    step("twelve connections through eight entries");
    for (int round = 0; round < 6; round++) begin
      foreach (many[c]) begin
        rfe_conn item = many[(c * 5 + round) % many.size()];
        int repeats = random.range(1, 3);
        for (int r = 0; r < repeats; r++) begin
          fpdus.delete();
          fpdus.push_back(random.percent(50) ? send_of(item, random.range(40, 300)) : write_sized(item, random.range(16, 80) * 4));
          foreach (fpdus[i]) item.stream.add(fpdus[i]);
          queue_segment(item.stream.cut(item.stream.pending_bytes() - random.range(0, 40)));
        end
      end
    end
    model.sts_must[0][STS_MISS] = 1;
    model.sts_must[2][STS_MISS] = 1;
    model.sts_must[3][STS_MISS] = 1;

    // an even connection number on the other slices, so that the number's
    // low bit is seen to pass the ingress skid buffer
    step("one connection on each slice, two-beat segments back to back, every other one split");
    hot_more = '{many[0], many[12], many[24]};
    for (int i = 0; i < 60; i++) begin
      for (int k = 0; k < 4; k++) begin
        rfe_conn item = (k == 0) ? hot : hot_more[k - 1];
        fpdus.delete();
        fpdus.push_back(send_of(item, 40));
        foreach (fpdus[f]) item.stream.add(fpdus[f]);
        queue_segment(item.stream.cut((i % 2) ? item.stream.pending_bytes() : 37));
      end
    end
    queue_segment(hot.stream.cut_all());
    foreach (hot_more[k]) queue_segment(hot_more[k].stream.cut_all());
    drain(40000);

    step("configuration writes between back-to-back segments of one connection");
    for (int i = 0; i < 4; i++) begin
      fpdus.delete();
      fpdus.push_back(send_of(hot, 80));
      fpdus.push_back(write_sized(hot, 128));
      queue_segment(whole_segment(hot, fpdus));
      wait_sent(1);
      // the last lookup of the segment must be answered before its entry changes
      if (i == 2) drain(5000);
      if (i == 2) begin
        entry_t entry = model.table_entries[hot.index];
        hot.pd = 16'(random.word());
        entry.pd = hot.pd;
        write_entry(hot.index, entry);
        wait_upd();
      end
      configure_conn(hot);
    end
    fpdus.delete();
    fpdus.push_back(write_sized(hot, 300));
    queue_segment(whole_segment(hot, fpdus));
    drain(20000);
    compare_images();
    check_sticky();
  endtask

  // steering-tag table: conflicts, refusals, races with updates and invalidations
  task automatic test_table();
    rfe_conn writers[4];
    rfe_conn victim;
    rfe_conn inv_sender;
    rfe_conn shared;
    rfe_fpdu fpdus[$];
    entry_t entry;
    int from;

    bring_up();
    for (int s = 0; s < 4; s++) setup_ring(s, 64'h0000_0070_0000_0000 + 64'h0100_0000 * s, 15);
    for (int s = 0; s < 4; s++) begin
      writers[s] = open_conn(s, 40 + s, 1, 1);
      // every slice's region in bank 0, so that lookups collide
      give_region(writers[s], 4 * (10 + s), 64'h0000_0800_0000_0000 + 64'h0010_0000 * s + 64'(random.range(0, 4000)),
                  32'h0004_0000, 1'b1);
      configure_conn(writers[s]);
    end
    victim = open_conn(2, 50, 1, 1);
    give_region(victim, 77, 64'h0000_0810_0000_0000 + 64'(random.range(0, 4000)), 32'h0004_0000, 1'b0);
    configure_conn(victim);
    shared = open_conn(0, 51, 1, 1);
    give_region(shared, 90, 64'h0000_0820_0000_0000 + 64'(random.range(0, 4000)), 32'h0004_0000, 1'b1);
    model.table_entries[90].rights = 4'b0011;
    configure_conn(shared);
    inv_sender = open_conn(3, 52, 1, 1);
    inv_sender.pd = shared.pd;
    configure_conn(inv_sender);
    wait_upd();

    step("lookups without a conflict, one slice at a time");
    for (int s = 0; s < 4; s++) begin
      fpdus.delete();
      repeat (6) fpdus.push_back(write_sized(writers[s], 64));
      queue_segment(whole_segment(writers[s], fpdus));
      drain(5000);
    end

    step("all four slices in bank 0 at once, with a table write to that bank");
    for (int s = 0; s < 4; s++) begin
      fpdus.delete();
      repeat (40) fpdus.push_back(write_sized(writers[s], 64));
      queue_segment(whole_segment(writers[s], fpdus));
    end
    entry = '{valid: 1, key: 8'h5A, pd: 16'h1, rights: 4'b0001, zero_based: 1, length: 32'h1000, base: 64'h0000_0900_0000_0000};
    write_entry(200, entry);
    drain(10000);

    step("refusals, each with its result code, and zero-length messages");
    begin
      rfe_conn item = writers[1];
      bit [31:0] good_stag = item.stag;
      bit [63:0] good_to = item.to;
      fpdus.delete();
      item.stag = {14'h0, 10'd300, 8'h01};
      fpdus.push_back(write_sized(item, 64));
      item.stag = good_stag ^ 32'h0000_0001;
      fpdus.push_back(write_sized(item, 64));
      item.stag = {14'h0, 10'd200, 8'h5A};
      fpdus.push_back(write_sized(item, 64));
      item.stag = 32'hFFFF_FF5A;
      fpdus.push_back(write_sized(item, 64));
      item.stag = good_stag;
      item.to = 64'h0003_FFF0;
      fpdus.push_back(write_sized(item, 64));
      // zero-length writes at the region's end (A0 code 5, B0 passes), inside
      // it, past it, and at the end with a wrong key
      item.to = 64'h0004_0000;
      fpdus.push_back(write_of(item, 0));
      item.to = 64'h0000_1000;
      fpdus.push_back(write_of(item, 0));
      item.to = 64'h0004_0004;
      fpdus.push_back(write_of(item, 0));
      item.stag = good_stag ^ 32'h0000_0080;
      item.to = 64'h0004_0000;
      fpdus.push_back(write_of(item, 0));
      item.stag = good_stag;
      fpdus.push_back(send_of(item, 0));
      item.to = good_to + 64;
      fpdus.push_back(write_sized(item, 64));
      queue_segment(whole_segment(item, fpdus));
      // no remote write right
      entry = model.table_entries[victim.index];
      entry.rights = 4'b0010;
      write_entry(victim.index, entry);
      wait_upd();
      fpdus.delete();
      fpdus.push_back(write_sized(victim, 128));
      fpdus.push_back(zero_at_end(victim));
      queue_segment(whole_segment(victim, fpdus));
      drain(5000);
      entry.rights = 4'b0011;
      write_entry(victim.index, entry);
      wait_upd();
      fpdus.delete();
      fpdus.push_back(write_sized(victim, 128));
      fpdus.push_back(zero_at_end(victim));
      queue_segment(whole_segment(victim, fpdus));
      drain(10000);
    end

    step("a key change while lookups of the entry are in flight");
    fpdus.delete();
    repeat (30) fpdus.push_back(write_sized(writers[2], 96));
    from = model.expected[2].size();
    queue_segment(whole_segment(writers[2], fpdus));
    make_racy(2, from, 3'd2);
    while (send_queue[2].size() > 0 || current[2] == null || beat_index[2] < 20) clocks(1);
    entry = model.table_entries[writers[2].index];
    entry.key = entry.key + 8'd1;
    write_entry(writers[2].index, entry);
    wait_upd();
    clocks(100);
    fpdus.delete();
    repeat (4) fpdus.push_back(write_sized(writers[2], 96));
    queue_segment(whole_segment(writers[2], fpdus));
    writers[2].stag[7:0] = entry.key;
    fpdus.delete();
    repeat (4) fpdus.push_back(write_sized(writers[2], 96));
    queue_segment(whole_segment(writers[2], fpdus));
    drain(10000);

    step("upd invalidation while a placement it authorized waits for its B");
    b_hold[2] = 1;
    fpdus.delete();
    fpdus.push_back(write_sized(victim, 2048));
    queue_segment(whole_segment(victim, fpdus));
    while (outstanding[2].size() == 0) clocks(1);
    invalidate_entry(victim.index);
    clocks(300);
    b_hold[2] = 0;
    while (inval_index >= 0 || upd_queue.size() > 0 || upd_valid) clocks(1);
    fpdus.delete();
    fpdus.push_back(write_sized(victim, 128));
    queue_segment(whole_segment(victim, fpdus));
    drain(10000);

    step("Send with Invalidate from slice 3 against a placement of slice 0");
    b_hold[0] = 1;
    fpdus.delete();
    fpdus.push_back(write_sized(shared, 1024));
    queue_segment(whole_segment(shared, fpdus));
    while (outstanding[0].size() == 0) clocks(1);
    fpdus.delete();
    fpdus.push_back(send_of(inv_sender, 64, 1, 4));
    fpdus[0].inv_stag = shared.stag;
    queue_segment(whole_segment(inv_sender, fpdus));
    clocks(300);
    b_hold[0] = 0;
    drain(10000);
    fpdus.delete();
    fpdus.push_back(write_sized(shared, 128));
    queue_segment(whole_segment(shared, fpdus));
    drain(10000);

    step("table updates with the reserved codes 2 and 3 change nothing");
    for (int op = 2; op < 4; op++) begin
      upd_pushed++;
      upd_queue.push_back({20'h0, 2'(op), 10'(writers[0].index), random.wide(), random.wide()});
    end
    wait_upd();
    fpdus.delete();
    repeat (3) fpdus.push_back(write_sized(writers[0], 128));
    queue_segment(whole_segment(writers[0], fpdus));
    drain(10000);

    step("invalidating a tag without the remote invalidate right is refused");
    fpdus.delete();
    fpdus.push_back(send_of(inv_sender, 64, 1, 6));
    fpdus[0].inv_stag = writers[3].stag;
    inv_sender.pd = writers[3].pd;
    configure_conn(inv_sender);
    model.table_entries[writers[3].index].rights = 4'b0001;
    entry = model.table_entries[writers[3].index];
    write_entry(writers[3].index, entry);
    wait_upd();
    queue_segment(whole_segment(inv_sender, fpdus));
    drain(10000);

    // a spilled header is not parsed, so no slice has a lookup outstanding
    // here and the fence must not wait for the B responses of the ring runs
    step("upd invalidation while only ring runs wait for B, behind headers cut by their segments' end");
    for (int s = 0; s < 4; s++) b_hold[s] = 1;
    for (int s = 0; s < 4; s++) begin
      fpdus.delete();
      fpdus.push_back(send_of(writers[s], 100));
      fpdus.push_back(send_of(writers[s], 60));
      fpdus.push_back(write_sized(writers[s], 300));
      foreach (fpdus[i]) writers[s].stream.add(fpdus[i]);
      queue_segment(writers[s].stream.cut(writers[s].stream.fpdu_ends[1] + 10 + s));
    end
    for (int s = 0; s < 4; s++) wait_sent(s);
    clocks(400);
    invalidate_entry(600);
    begin
      int waited = 0;
      while ((upd_queue.size() > 0 || upd_valid || inval_index >= 0) && waited < 1000) begin
        clocks(1);
        waited++;
      end
      if (inval_index >= 0 || upd_valid)
        fail($sformatf("an upd invalidation waited %0d cycles for ring runs held without B", waited));
    end
    for (int s = 0; s < 4; s++) b_hold[s] = 0;
    for (int s = 0; s < 4; s++) queue_segment(writers[s].stream.cut_all());
    drain(10000);

    // the slices share bank 0, so the headers of the short writes wait for
    // their lookups while the next segment's first rows arrive behind them
    step("all four slices in bank 0 at once, segments of a long write and short ones");
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 10; i++) begin
        fpdus.delete();
        fpdus.push_back(write_sized(writers[s], 4 * random.range(24, 100)));
        repeat (random.range(3, 6)) fpdus.push_back(write_sized(writers[s], 64));
        queue_segment(whole_segment(writers[s], fpdus));
      end
    end
    drain(20000);
    compare_images();
    check_sticky();
  endtask

  // ingress watchdog for the short-FPDU segments
  // +fault=progress also counts while the host port is held, to show that the
  // watchdog fires on a stopped ingress
  localparam int PROGRESS_LIMIT = 1000;
  bit progress_watch = 0;
  int ingress_waiting[4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      bit excused;
      excused = host_hold[s] && fault != "progress";
      if (!progress_watch || excused || !(ing_tvalid[s] && !ing_tready[s])) ingress_waiting[s] <= 0;
      else ingress_waiting[s] <= ingress_waiting[s] + 1;
      if (ingress_waiting[s] == PROGRESS_LIMIT)
        fail($sformatf("ing%0d_tready low for %0d cycles with a beat offered", s, PROGRESS_LIMIT));
    end
  end

  // 128 separate RDMA Writes of 64 bytes fill one segment of 8,192 bytes on a
  // connection without markers, each to its own host line, so that no two
  // placements join and every FPDU holds a lookup result
  // +fault=fpdu_count expects one kind 1 notification too many
  localparam int SHORT_FPDUS = 128;

  task automatic short_fpdu_segment(rfe_conn item, bit [63:0] start, int hold_cycles);
    int s = item.stream.slice;
    int wanted = (fault == "fpdu_count") ? SHORT_FPDUS + 1 : SHORT_FPDUS;
    int tagged_before = tagged_seen[s];
    int waited = 0;
    int held_beats = 0;
    int released = 0;
    rfe_fpdu fpdus[$];
    rfe_segment segment;

    for (int k = 0; k < SHORT_FPDUS; k++) begin
      item.to = start + 128 * k + random.range(0, 20);
      fpdus.push_back(write_sized(item, 64));
    end
    segment = whole_segment(item, fpdus);
    if (segment.data.size() != 8192)
      fail($sformatf("short-FPDU segment of %0d bytes, expected 8,192", segment.data.size()));
    queue_segment(segment);
    progress_watch = 1;

    // ingress may stop while the host is held, because a full lookup result
    // queue stalls it until the drain side frees space, so the last beat is
    // due only after the release
    if (hold_cycles > 0) begin
      while (!(current[s] == segment && beat_index[s] >= 128) && segment.last_cycle < 0 && waited < 20000) begin
        clocks(1);
        waited++;
      end
      host_hold[s] = 1;
      held_beats = beats_accepted[s];
      clocks(hold_cycles);
      held_beats = beats_accepted[s] - held_beats;
      host_hold[s] = 0;
      released = cycle;
    end

    waited = 0;
    while (segment.last_cycle < 0 && waited < 20000) begin
      clocks(1);
      waited++;
    end
    if (segment.last_cycle < 0)
      fail($sformatf("ing%0d never took the last beat of the short-FPDU segment (%0d of %0d beats)", s,
                     beat_index[s], (segment.data.size() + 31) / 32));
    else if (hold_cycles > 0)
      $display("short FPDUs, dma%0d held %0d cycles: %0d beats taken during the hold, last beat %0d cycles after it",
               s, hold_cycles, held_beats, segment.last_cycle - released);
    else
      $display("short FPDUs, dma%0d ready: %0d beats in %0d cycles", s, segment.beats,
               segment.last_cycle - segment.first_cycle + 1);

    drain(20000);
    progress_watch = 0;
    if (tagged_seen[s] - tagged_before != wanted)
      fail($sformatf("slice %0d gave %0d kind 1 notifications for the short-FPDU segment, expected %0d", s,
                     tagged_seen[s] - tagged_before, wanted));
  endtask

  // back-pressure on every port, 4 KB splits and ring wrap
  task automatic test_backpressure();
    ing_gap = 20;
    aw_stall = 30;
    w_stall = 30;
    b_delay = 24;
    ntf_stall = 35;
    upd_gap = 40;
    apb_gap = 3;
    bring_up();
    standard_setup(3, 1);
    for (int s = 0; s < 4; s++) setup_ring(s, 64'h0000_0090_0000_1000 + 64'h0100_0000 * s, (s == 0) ? 9 : 8 + s);
    wait_upd();

    // long writes across pages, with Sends into rings of 16 to 64 KB that the
    // host frees as it reads
    step("long writes across pages");
    for (int s = 0; s < 4; s++) begin
      automatic int reader = s;
      ring_consumed[s] = 0;
      ring_reader[s] = 1;
      fork
        ring_reader_loop(reader);
      join_none
    end
    for (int batch = 0; batch < 4; batch++) begin
      for (int s = 0; s < 4; s++) begin
        for (int r = 0; r < 3; r++) begin
          rfe_conn item = conns[s][random.range(0, conns[s].size() - 1)];
          queue_segment(full_segment(item, 8192, 64, (s == 0) ? 600 : 8192, (s == 0) ? 40 : 10));
        end
      end
      for (int i = 0; i < 8; i++) begin
        entry_t entry = '{valid: 1, key: 8'(i), pd: 16'(batch), rights: 4'b0001, zero_based: 1, length: 32'h100,
                          base: 64'h0000_0A00_0000_0000};
        write_entry(900 + i, entry);
      end
      drain(80000);
    end
    // the host stops reading while Sends of more than a ring each arrive, so
    // every ring fills and must wait for the host
    step("Sends fill every ring while the host does not read");
    for (int s = 0; s < 4; s++) begin
      int segments = model.ring_bytes(s) / 7600 + 2;
      ring_paused[s] = 1;
      for (int i = 0; i < segments; i++) begin
        rfe_fpdu fpdus[$];
        repeat (4) fpdus.push_back(send_of(conns[s][0], 1880));
        queue_segment(whole_segment(conns[s][0], fpdus));
      end
    end
    clocks(3000);
    for (int s = 0; s < 4; s++) ring_paused[s] = 0;
    drain(80000);

    for (int s = 0; s < 4; s++) begin
      bit [31:0] value;
      ring_reader[s] = 0;
      reg_read(slice_reg(s, 'h10), value);
      if (value != model.ring_wr[s]) fail($sformatf("slice %0d RING_WR %0d, expected %0d", s, value, model.ring_wr[s]));
    end

    // conns[2][2] has no markers
    step("128 FPDUs of 64 bytes in one segment, host port always ready");
    ing_gap = 0;
    aw_stall = 0;
    w_stall = 0;
    b_delay = 0;
    ntf_stall = 0;
    short_fpdu_segment(conns[2][2], 64'h0008_0000, 0);

    step("the same, with AWREADY and WREADY of dma2 low for 3,000 cycles from beat 128");
    short_fpdu_segment(conns[2][2], 64'h0009_0000, 3000);
    compare_images();
    check_sticky();
  endtask

  // one write of 72 bytes and then 64-byte ones, so that each payload after
  // the first spans three staging rows, and a closing write of 88 bytes, so
  // that the segment fills whole beats
  function automatic rfe_segment row_spanning_segment(rfe_conn item, int count, bit close);
    rfe_fpdu fpdus[$];
    fpdus.push_back(write_sized(item, 72, 0));
    repeat (count) fpdus.push_back(write_sized(item, 64, 0));
    fpdus.push_back(write_sized(item, 88, close));
    return whole_segment(item, fpdus);
  endfunction

  // alternating short and long segments, and short messages
  task automatic test_mixed();
    rfe_conn turns[4][2];
    int first_cycle[4];
    int last_cycle[4];
    int beats[4];
    real lowest = 1.0e9;
    int ntf_before;
    int start_cycle;

    bring_up();
    standard_setup(2, 0);
    wait_upd();
    for (int s = 0; s < 4; s++) begin
      foreach (conns[s][c]) queue_segment(full_segment(conns[s][c], 256, 64, 64, 0));
    end
    drain(10000);
    for (int s = 0; s < 4; s++) sent[s].delete();

    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 12; i++) begin
        rfe_conn item = conns[s][i % 2];
        queue_segment(full_segment(item, (i % 2) ? 8192 : 64, 64, (i % 2) ? 2048 : 64, 0));
      end
    end
    drain(60000);
    for (int s = 0; s < 4; s++) begin
      int slice_beats = 0;
      foreach (sent[s][i]) slice_beats += sent[s][i].beats;
      if (sent[s].size() > 0) begin
        real rate = real'(slice_beats) / real'(sent[s][$].last_cycle - sent[s][0].first_cycle + 1);
        if (rate < lowest) lowest = rate;
      end
      sent[s].delete();
    end
    $display("FIGURE alternating_run_beats_per_cycle %0.4f", lowest);

    step("64-byte Sends on every slice");
    ntf_before = notifications;
    start_cycle = cycle;
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 16; i++) begin
        rfe_fpdu fpdus[$];
        repeat (8) fpdus.push_back(send_of(conns[s][0], 64 - 2 - UNTAGGED_HEADER - 4));
        queue_segment(whole_segment(conns[s][0], fpdus));
      end
    end
    drain(40000);
    begin
      int span = 0;
      int total = 0;
      for (int s = 0; s < 4; s++) begin
        foreach (sent[s][i]) total += sent[s][i].beats;
        if (sent[s].size() > 0 && sent[s][$].last_cycle - sent[s][0].first_cycle + 1 > span)
          span = sent[s][$].last_cycle - sent[s][0].first_cycle + 1;
        sent[s].delete();
      end
      $display("FIGURE short_send_beats_per_cycle %0.4f", real'(total) / real'(span) / 4.0);
      $display("FIGURE short_send_notifications_per_cycle %0.4f",
               real'(notifications - ntf_before) / real'(ntf_cycles[$] - start_cycle));
    end

    step("64-byte writes to separate host lines at offset 24");
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < 16; i++) begin
        rfe_fpdu fpdus[$];
        for (int k = 0; k < 8; k++) begin
          conns[s][0].to = {conns[s][0].to[63:6], 6'd24} + 64'd64;
          fpdus.push_back(write_sized(conns[s][0], 64));
        end
        queue_segment(whole_segment(conns[s][0], fpdus));
      end
    end
    drain(40000);
    begin
      int span = 0;
      int total = 0;
      for (int s = 0; s < 4; s++) begin
        foreach (sent[s][i]) total += sent[s][i].beats;
        if (sent[s].size() > 0 && sent[s][$].last_cycle - sent[s][0].first_cycle + 1 > span)
          span = sent[s][$].last_cycle - sent[s][0].first_cycle + 1;
      end
      $display("FIGURE short_write_beats_per_cycle %0.4f", real'(total) / real'(span) / 4.0);
    end

    // two connections without markers on each slice take turns, each with
    // one long RDMA Write, so every segment hits the cache and fills whole
    // beats, and no cycle may be lost between segments
    step("long writes whose payloads span three staging rows, two connections taking turns");
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++) begin
        rfe_conn item = open_conn(s, 120 + c, 0, 1);
        give_region(item, 400 + 2 * s + c, 64'h0000_0330_0000_0000 + 64'h0010_0000 * (2 * s + c) +
                    64'(random.range(0, 4000)), 32'h0008_0000, 1'b1);
        configure_conn(item);
        turns[s][c] = item;
      end
    end
    wait_upd();
    for (int s = 0; s < 4; s++) begin
      foreach (turns[s][c]) queue_segment(row_spanning_segment(turns[s][c], 8, 1));
    end
    drain(10000);
    for (int s = 0; s < 4; s++) sent[s].delete();
    for (int i = 0; i < 8; i++) begin
      for (int s = 0; s < 4; s++) queue_segment(row_spanning_segment(turns[s][i % 2], 120, i >= 6));
    end
    drain(20000);
    for (int s = 0; s < 4; s++) begin
      int slice_beats = 0;
      foreach (sent[s][i]) slice_beats += sent[s][i].beats;
      if (sent[s][$].last_cycle - sent[s][0].first_cycle + 1 != slice_beats)
        fail($sformatf("slice %0d lost %0d cycles between segments that hit the cache", s,
                       sent[s][$].last_cycle - sent[s][0].first_cycle + 1 - slice_beats));
      sent[s].delete();
    end
    compare_images();
    check_sticky();
  endtask

  // address carries, host write errors and multi-FPDU Sends
  task automatic test_host();
    rfe_conn wide[2];
    rfe_fpdu fpdus[$];
    bit [63:0] boundary[2] = '{64'h0000_0123_0100_0000, 64'h0000_1000_0000_0000};

    bring_up();
    standard_setup(2, 0);
    for (int k = 0; k < 2; k++) begin
      wide[k] = open_conn(k + 1, 60 + k, 1, 1);
      give_region(wide[k], 300 + k, boundary[k] - 64'h1000 - 64'(random.range(0, 2000)), 32'h0001_0000, 1'b1);
      wide[k].to = 64'(random.range(0, 500));
      configure_conn(wide[k]);
    end
    wait_upd();

    // the page counter of the write port carries into bit 24 and bit 44
    step("writes across a 16 MB and a 16 TB boundary of host memory");
    for (int k = 0; k < 2; k++) begin
      fpdus.delete();
      repeat (4) fpdus.push_back(write_sized(wide[k], 2000));
      queue_segment(whole_segment(wide[k], fpdus));
    end
    drain(20000);
    for (int k = 0; k < 2; k++) begin
      if (region_low[300 + k] + wide[k].to <= boundary[k])
        fail($sformatf("the writes of conn %0d stop below %h", wide[k].stream.conn, boundary[k]));
    end

    step("error responses on host write ports 0 and 2 give status 6");
    for (int p = 0; p < 4; p += 2) begin
      b_fail[p] = 1;
      fpdus.delete();
      fpdus.push_back(write_sized(conns[p][0], 600));
      queue_segment(whole_segment(conns[p][0], fpdus));
      model.expected[p][$].data[0][21:19] = 3'd6;
      drain(10000);
      fpdus.delete();
      fpdus.push_back(send_of(conns[p][0], 300));
      queue_segment(whole_segment(conns[p][0], fpdus));
      model.expected[p][$].data[0][21:19] = 3'd6;
      drain(10000);
      b_fail[p] = 0;
      fpdus.delete();
      fpdus.push_back(write_sized(conns[p][0], 200));
      fpdus.push_back(send_of(conns[p][0], 100));
      queue_segment(whole_segment(conns[p][0], fpdus));
      drain(10000);
    end

    step("Sends of several FPDUs");
    for (int i = 0; i < 4; i++) begin
      int pieces = random.range(2, 4);
      fpdus.delete();
      for (int k = 0; k < pieces; k++) fpdus.push_back(send_of(conns[1][0], random.range(40, 400), k == pieces - 1));
      queue_segment(whole_segment(conns[1][0], fpdus));
    end
    drain(10000);

    // each FPDU of a joined run differs in length from the one before, so it
    // starts a group of extents, and the held write ports let the groups fill
    step("RDMA Writes of FPDUs of changing lengths behind held write ports");
    for (int s = 0; s < 4; s++) begin
      int unsigned sizes[7] = '{100, 132, 84, 160, 116, 68, 148};
      host_hold[s] = 1;
      for (int message = 0; message < 2; message++) begin
        fpdus.delete();
        for (int k = 0; k < 30; k++) fpdus.push_back(write_sized(conns[s][0], sizes[(k + message) % 7], k == 29));
        queue_segment(whole_segment(conns[s][0], fpdus));
      end
    end
    for (int waited = 0, quiet = 0, seen = -1; quiet < 100 && waited < 5000; waited++) begin
      quiet = (port_activity() == seen) ? quiet + 1 : 0;
      seen = port_activity();
      clocks(1);
    end
    for (int s = 0; s < 4; s++) host_hold[s] = 0;
    drain(10000);
    compare_images();
    check_sticky();
  endtask

  // each error is followed at once by segments of its connection that are
  // already in the pipeline: whole FPDUs, the start of a spilled FPDU and
  // its end
  task automatic test_drops();
    rfe_conn failing[4];
    rfe_conn good;
    rfe_conn late_failing[4];
    rfe_conn beside[4];
    rfe_fpdu fpdus[$];

    bring_up();
    for (int s = 0; s < 4; s++) setup_ring(s, 64'h0000_00B0_0000_0000 + 64'h0100_0000 * s, 14);
    for (int k = 0; k < 4; k++) begin
      failing[k] = open_conn(3, 70 + k, 1, 1);
      give_region(failing[k], 310 + k, 64'h0000_0300_0000_0000 + 64'h0010_0000 * k + 64'(random.range(0, 4000)),
                  32'h0008_0000, 1'b1);
      configure_conn(failing[k]);
    end
    good = open_conn(3, 74, 1, 1);
    give_region(good, 314, 64'h0000_0300_0000_0000 + 64'h0010_0000 * 4 + 64'(random.range(0, 4000)), 32'h0008_0000,
                1'b1);
    configure_conn(good);
    wait_upd();

    step("segments behind a CRC, a header, an MSN and a framing error");
    for (int k = 0; k < 4; k++) begin
      rfe_conn item = failing[k];
      fpdus.delete();
      fpdus.push_back(write_sized(item, 256));
      if (k == 0) begin
        fpdus.push_back(write_sized(item, 128));
        fpdus[1].bad_crc = 1;
      end else if (k == 1) begin
        fpdus.push_back(send_of(item, 100));
        fpdus[1].ddp_version = 2;
      end else if (k == 2) begin
        fpdus.push_back(send_of(item, 100));
        item.stream.next_msn += 5;
        fpdus.push_back(send_of(item, 100));
      end else begin
        fpdus.push_back(write_sized(item, 200));
        fpdus[1].length_override = 9000;
        fpdus.push_back(write_sized(item, 1500));
        fpdus.push_back(send_of(item, 500));
      end
      queue_segment(whole_segment(item, fpdus));
      fpdus.delete();
      fpdus.push_back(write_sized(item, 96));
      fpdus.push_back(send_of(item, 80));
      fpdus.push_back(write_sized(item, 1200));
      foreach (fpdus[i]) item.stream.add(fpdus[i]);
      queue_segment(item.stream.cut(item.stream.pending_bytes() - 500));
      fpdus.delete();
      fpdus.push_back(send_of(item, 64));
      foreach (fpdus[i]) item.stream.add(fpdus[i]);
      queue_segment(item.stream.cut_all());
    end
    drain(20000);

    // each dropped segment brings its connection's context back into the
    // cache, so the good connection is parsed beside a failed one in changing
    // cache entries
    step("a good connection between dropped segments of the failed ones");
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < 4; k++) begin
        fpdus.delete();
        fpdus.push_back(write_sized(failing[k], 100));
        queue_segment(whole_segment(failing[k], fpdus));
        neighbor_traffic(good);
      end
    end
    drain(20000);

    step("configured again, the connections carry traffic");
    for (int k = 0; k < 4; k++) begin
      rfe_conn item = failing[k];
      configure_conn(item);
      slice_model[3].set_msn(item.stream.conn, item.stream.next_msn);
      conn_write(3, item.stream.conn, 1, item.stream.next_msn);
      fpdus.delete();
      fpdus.push_back(write_sized(item, 160));
      fpdus.push_back(send_of(item, 96));
      queue_segment(whole_segment(item, fpdus));
    end
    drain(20000);

    // two connections on each slice, so that both stay in the context cache
    step("an MSN error in the segment after the one that set the expected MSN, on every slice");
    for (int s = 0; s < 4; s++) begin
      for (int k = 0; k < 2; k++) begin
        rfe_conn item = open_conn(s, 90 + k, 1, 1);
        give_region(item, 340 + 2 * s + k, 64'h0000_0310_0000_0000 + 64'h0010_0000 * (2 * s + k) +
                    64'(random.range(0, 4000)), 32'h0008_0000, 1'b1);
        configure_conn(item);
        if (k == 0) late_failing[s] = item;
        else beside[s] = item;
      end
    end
    wait_upd();
    for (int s = 0; s < 4; s++) begin
      fpdus.delete();
      fpdus.push_back(send_of(late_failing[s], 64));
      fpdus.push_back(write_sized(late_failing[s], 128));
      queue_segment(whole_segment(late_failing[s], fpdus));
      fpdus.delete();
      fpdus.push_back(write_sized(late_failing[s], 96));
      late_failing[s].stream.next_msn += 2;
      fpdus.push_back(send_of(late_failing[s], 64));
      queue_segment(whole_segment(late_failing[s], fpdus));
      neighbor_traffic(beside[s]);
    end
    drain(20000);
    for (int s = 0; s < 4; s++) begin
      check_state(s, late_failing[s].stream.conn, 1, "after an MSN error in a later segment");
      check_state(s, beside[s].stream.conn, 0, "beside a connection in error");
    end

    step("a good connection beside one that stays in error, on every slice");
    for (int round = 0; round < 3; round++) begin
      for (int s = 0; s < 4; s++) begin
        fpdus.delete();
        fpdus.push_back(send_of(late_failing[s], 80));
        queue_segment(whole_segment(late_failing[s], fpdus));
        neighbor_traffic(beside[s]);
      end
    end
    drain(20000);
    compare_images();
    check_sticky();
  endtask

  // tagged offsets above 4 GB, and an invalidation asked while the lookups
  // of the writes ahead of it in its segment are still being answered
  task automatic test_tags();
    rfe_conn high;
    rfe_conn sender;
    rfe_conn senders[2];
    rfe_conn ending;
    rfe_conn small_conn[4];
    rfe_fpdu fpdus[$];
    entry_t entry;

    bring_up();
    for (int s = 0; s < 4; s++) setup_ring(s, 64'h0000_00C0_0000_0000 + 64'h0100_0000 * s, 14);
    high = open_conn(1, 80, 1, 1);
    give_region(high, 320, 64'h0000_0012_3450_0000 + 64'(random.range(0, 4000)), 32'h0004_0000, 1'b0);
    configure_conn(high);
    sender = open_conn(2, 81, 1, 1);
    give_region(sender, 94, 64'h0000_0830_0000_0000 + 64'(random.range(0, 4000)), 32'h0004_0000, 1'b1);
    configure_conn(sender);
    entry = '{valid: 1, key: 8'hC3, pd: sender.pd, rights: 4'b0011, zero_based: 1, length: 32'h1000,
              base: 64'h0000_0840_0000_0000};
    write_entry(93, entry);
    senders[0] = sender;
    senders[1] = open_conn(1, 84, 1, 1);
    give_region(senders[1], 92, 64'h0000_0870_0000_0000 + 64'(random.range(0, 4000)), 32'h0004_0000, 1'b1);
    configure_conn(senders[1]);
    entry = '{valid: 1, key: 8'h3C, pd: senders[1].pd, rights: 4'b0011, zero_based: 1, length: 32'h1000,
              base: 64'h0000_0880_0000_0000};
    write_entry(91, entry);
    wait_upd();

    step("tagged offsets above 4 GB");
    fpdus.delete();
    repeat (3) fpdus.push_back(write_sized(high, 300));
    queue_segment(whole_segment(high, fpdus));
    drain(10000);

    // slice 1 then carries the short FPDUs below, so its parser must take
    // headers again once its invalidation is sent
    step("Send with Invalidate behind tagged writes of its own segment, on slices 2 and 1");
    foreach (senders[k]) begin
      fpdus.delete();
      repeat (5) fpdus.push_back(write_sized(senders[k], 96));
      fpdus.push_back(send_of(senders[k], 64, 1, 4));
      fpdus[5].inv_stag = (k == 0) ? {14'h0, 10'd93, 8'hC3} : {14'h0, 10'd91, 8'h3C};
      fpdus.push_back(write_sized(senders[k], 96));
      queue_segment(whole_segment(senders[k], fpdus));
    end
    drain(10000);

    // the last data of a message ends at the region's end and a zero-length
    // write there closes it, with refused and passing zero-length writes and
    // a zero-length Send behind it in the same segment
    step("zero-length writes behind a placement that ends at the region's end");
    ending = open_conn(0, 82, 1, 1);
    give_region(ending, 95, 64'h0000_0850_0000_0000 + 64'(random.range(0, 4000)), 32'h0004_0000, 1'b1);
    configure_conn(ending);
    wait_upd();
    fpdus.delete();
    begin
      bit [31:0] good_stag = ending.stag;
      ending.stag = {14'h0, 10'd301, 8'h01};
      fpdus.push_back(write_sized(ending, 64));
      ending.stag = good_stag ^ 32'h0000_0001;
      fpdus.push_back(write_sized(ending, 64));
      ending.stag = 32'hFFFF_FF5A;
      fpdus.push_back(write_sized(ending, 64));
      ending.stag = good_stag;
      ending.to = 64'h0003_FFF0;
      fpdus.push_back(write_sized(ending, 64));
      ending.to = 64'h0004_0000;
      fpdus.push_back(write_of(ending, 0));
      ending.to = 64'h0003_FFC0;
      fpdus.push_back(write_of(ending, 64, 0));
      fpdus.push_back(write_of(ending, 0));
      ending.to = 64'h0004_0004;
      fpdus.push_back(write_of(ending, 0));
      ending.to = 64'h0000_1000;
      fpdus.push_back(write_of(ending, 0));
      ending.stag = good_stag ^ 32'h0000_0080;
      ending.to = 64'h0004_0000;
      fpdus.push_back(write_of(ending, 0));
      ending.stag = good_stag;
      fpdus.push_back(send_of(ending, 0));
      ending.to = 64'h0000_2000;
      fpdus.push_back(write_sized(ending, 128));
    end
    queue_segment(whole_segment(ending, fpdus));
    drain(10000);

    // several headers share each 32-byte row here, so that headers wait for
    // their rows while the next rows are written
    step("segments of FPDUs of 20 to 32 bytes on every slice");
    for (int s = 0; s < 4; s++) begin
      small_conn[s] = open_conn(s, 83, s != 1, 1);
      give_region(small_conn[s], 96 + 4 * s, 64'h0000_0860_0000_0000 + 64'h0010_0000 * s + 64'(random.range(0, 4000)),
                  32'h0004_0000, 1'b1);
      configure_conn(small_conn[s]);
    end
    wait_upd();
    for (int s = 0; s < 4; s++) begin
      repeat (2) queue_segment(whole_segment(small_conn[s], small_fpdus(small_conn[s], 48)));
    end
    drain(20000);
    compare_images();
    check_sticky();
  endtask

  // the simulator expands every call of an APB task in place, so the
  // register tests go through these two loops to keep the bench small
  task automatic write_all(bit [11:0] addrs[$], bit [31:0] values[$]);
    foreach (addrs[i]) reg_write(addrs[i], values[i]);
  endtask

  task automatic check_reads(bit [11:0] addrs[$], bit [31:0] wanted[$], string what);
    bit [31:0] value;
    foreach (addrs[i]) begin
      reg_read(addrs[i], value);
      if (value != wanted[i]) fail($sformatf("%s: register %h reads %h, expected %h", what, addrs[i], value, wanted[i]));
    end
  endtask

  // register map, reserved addresses, back-to-back accesses, and presetn
  // while a CONN_CMD waits for its slice
  task automatic test_registers();
    bit [31:0] value;
    bit [11:0] addrs[$];
    bit [31:0] values[$];
    bit [11:0] slice_addrs[$];
    bit [31:0] slice_values[$];
    bit [11:0] reserved[$];
    bit [31:0] zeros[$];
    bit [31:0] msn = random.word();
    bit [31:0] other = ~msn;
    bit slverr;
    bit aborted;

    bring_up();

    step("ID and STATUS ignore writes");
    write_all('{12'h000, 12'h004}, '{random.word(), random.word()});
    check_reads('{12'h000, 12'h004}, '{32'h5246_4501, 32'h1}, "ID and STATUS after writes");

    // RING_WR is read only and stays 0 without traffic
    step("every slice register reads back what was written");
    for (int s = 0; s < 4; s++) begin
      bit [31:0] base_low = random.word();
      bit [31:0] base_high = random.word();
      bit [31:0] size = random.range(9, 16);
      bit [31:0] read_ptr = random.word() & 32'hFFFF;
      bit [31:0] select = random.word() & 32'h3FF;
      bit [31:0] data = random.word();
      addrs = '{slice_reg(s, 'h04), slice_reg(s, 'h08), slice_reg(s, 'h0C), slice_reg(s, 'h10), slice_reg(s, 'h14),
                slice_reg(s, 'h18), slice_reg(s, 'h1C)};
      write_all(addrs, '{base_low, base_high, (random.word() & 32'hFFFF_FFE0) | size, random.word(), read_ptr, select, data});
      slice_addrs = {slice_addrs, addrs};
      slice_values = {slice_values, '{base_low & 32'hFFFF_F000, base_high, size, 32'h0, read_ptr, select, data}};
    end
    check_reads(slice_addrs, slice_values, "read back");

    step("RING_SIZE stays within 9 to 16");
    for (int size = 0; size < 32; size++) begin
      write_all('{slice_reg(1, 'h0C)}, '{size});
      reg_read(slice_reg(1, 'h0C), value);
      if ((size >= 9 && size <= 16 && value != size) || value < 9 || value > 16)
        fail($sformatf("RING_SIZE reads %0d after a write of %0d", value, size));
    end
    write_all('{slice_reg(1, 'h0C)}, '{slice_values[9]});

    step("reserved addresses read 0 and ignore writes");
    reserved = '{12'h008, 12'h00C, 12'h0F8, 12'h0FC, 12'h200, 12'h204, 12'h7F0, 12'hFFC};
    for (int s = 0; s < 4; s++) reserved = {reserved, '{slice_reg(s, 'h24), slice_reg(s, 'h3C)}};
    foreach (reserved[i]) begin
      values.push_back(random.word());
      zeros.push_back(32'h0);
    end
    write_all(reserved, values);
    check_reads(reserved, zeros, "reserved address");
    check_reads(slice_addrs, slice_values, "after writes to reserved addresses");

    step("CONN_CMD 0 and 3 start no request");
    write_all('{slice_reg(2, 'h18), slice_reg(2, 'h1C), slice_reg(2, 'h20)}, '{32'h109, msn, 32'd1});
    wait_conn_done(2);
    write_all('{slice_reg(2, 'h1C), slice_reg(2, 'h20), slice_reg(2, 'h20)}, '{other, 32'd0, 32'd3});
    check_reads('{slice_reg(2, 'h1C)}, '{other}, "CONN_DATA after CONN_CMD 0 and 3");
    write_all('{slice_reg(2, 'h20)}, '{32'd2});
    wait_conn_done(2);
    check_reads('{slice_reg(2, 'h1C)}, '{msn}, "expected MSN of conn 9 after CONN_CMD 0 and 3");
    slice_values[19] = 32'h109;

    // each access starts its setup phase in the cycle that ended the last
    step("back-to-back accesses");
    apb_chain = 1;
    for (int s = 0; s < 4; s++) begin
      slice_values[7 * s + 1] = random.word();
      slice_values[7 * s + 6] = random.word();
    end
    write_all('{slice_reg(0, 'h08), slice_reg(1, 'h1C), slice_reg(2, 'h08), slice_reg(3, 'h1C), slice_reg(0, 'h1C),
                slice_reg(1, 'h08), slice_reg(2, 'h1C), slice_reg(3, 'h08)},
              '{slice_values[1], slice_values[13], slice_values[15], slice_values[27], slice_values[6], slice_values[8],
                slice_values[20], slice_values[22]});
    check_reads({'{12'h000}, slice_addrs, '{12'h004}}, {'{32'h5246_4501}, slice_values, '{32'h1}}, "back-to-back");
    apb_chain = 0;

    // the command waits in the slice behind a long segment of the same
    // connection, and presetn comes while its access is in flight
    step("presetn while a CONN_CMD waits for its slice");
    standard_setup(1, 0);
    wait_upd();
    begin
      rfe_conn item = conns[0][0];
      rfe_fpdu fpdus[$];
      bit done = 0;
      write_all('{slice_reg(0, 'h18), slice_reg(0, 'h1C)}, '{item.stream.conn, item.control()});
      fpdus.push_back(send_of(item, 7000));
      queue_segment(whole_segment(item, fpdus));
      while (!(current[0] != null && beat_index[0] > 4)) clocks(1);
      fork
        begin
          apb_access(1, slice_reg(0, 'h20), 1, value, slverr, aborted);
          done = 1;
        end
      join_none
      @(posedge pclk iff apb_psel);
      repeat (2) @(posedge pclk);
      apb_reset();
      for (int i = 0; i < 5000 && !done; i++) clocks(1);
      if (!done) fail("a CONN_CMD access never ended after presetn");
      else if (!aborted) fail("presetn did not end the CONN_CMD access");
      wait_ready();
      check_reads('{slice_reg(0, 'h1C)}, '{item.control()}, "CONN_DATA after presetn");
      fpdus.delete();
      fpdus.push_back(send_of(item, 300));
      fpdus.push_back(write_sized(item, 300));
      queue_segment(whole_segment(item, fpdus));
    end
    drain(20000);
    compare_images();
    check_sticky();
  endtask

  // minimum reset lengths: four cycles of each reset's own clock
  localparam int RESET_CYCLES = 4;

  bit [31:0] first_read;
  bit first_slverr;
  bit first_aborted;
  bit first_done;

  // traffic in the first cycle after rst_n ends: a segment on a connection
  // that the clear left disabled, a table write and an APB read
  task automatic release_clk_reset();
    rfe_segment dropped = new();
    entry_t entry = '{valid: 1, key: 8'h33, pd: 16'h7, rights: 4'b0001, zero_based: 1, length: 32'h1000,
                      base: 64'h0000_0B00_0000_0000};
    dropped.slice = random.range(0, 3);
    dropped.conn = random.range(0, 255);
    dropped.seq = random.word();
    repeat (random.range(33, 200)) dropped.data.push_back(random.word());
    queue_segment(dropped);
    write_entry(500, entry);
    rst_n = 1;
    first_done = 0;
    fork
      begin
        apb_access(0, slice_reg(0, 'h04), 0, first_read, first_slverr, first_aborted);
        first_done = 1;
      end
    join_none
  endtask

  task automatic check_first_read();
    int waited = 0;
    while (!first_done && waited < 5000) begin
      clocks(1);
      waited++;
    end
    if (!first_done) fail("APB read in the first cycle after rst_n never completed");
    else if (!first_slverr && first_read != 0)
      fail($sformatf("RING_BASE_LO read %h in the first cycle after rst_n, expected 0 or PSLVERR", first_read));
  endtask

  task automatic clk_reset(bit with_apb);
    #(random.range(0, 900) / 1000.0 * clk_period);
    rst_n = 0;
    if (with_apb) presetn = 0;
    forget_all();
    #(RESET_CYCLES * clk_period);
    release_clk_reset();
    if (with_apb) begin
      #((RESET_CYCLES * pclk_period) - (RESET_CYCLES + 1) * clk_period);
      presetn = 1;
    end
  endtask

  task automatic apb_reset();
    presetn = 0;
    #(RESET_CYCLES * pclk_period);
    presetn = 1;
  endtask

  task automatic busy_traffic();
    for (int s = 0; s < 4; s++) begin
      for (int r = 0; r < 3; r++) begin
        rfe_conn item = conns[s][random.range(0, conns[s].size() - 1)];
        queue_segment(full_segment(item, 8192, 64, 2048, 15));
      end
    end
  endtask

  task automatic recover_and_check(string what);
    bit [31:0] value;
    check_first_read();
    wait_ready();
    reg_read(slice_reg(0, 'h04), value);
    if (value != 0) fail($sformatf("%s: RING_BASE_LO %h after rst_n, expected its reset value 0", what, value));
    drain(5000);
    standard_setup(2, 0);
    wait_upd();
    busy_traffic();
    drain(40000);
    compare_images();
    check_sticky();
  endtask

  task automatic test_resets();
    bit [31:0] value;
    bit [31:0] old_value;
    bit [31:0] new_value;
    bit slverr;
    bit aborted;

    // from the random start state, both resets at their minimum length and
    // an access in the first pclk cycle after presetn ends
    step("from the random start state");
    rst_n = 0;
    presetn = 0;
    #(RESET_CYCLES * clk_period);
    rst_n = 1;
    #(RESET_CYCLES * pclk_period);
    presetn = 1;
    apb_access(0, 12'h000, 0, value, slverr, aborted);
    if (slverr || value != 32'h5246_4501) fail($sformatf("ID read %h (PSLVERR %0d) in the first cycle after presetn", value, slverr));
    wait_ready();
    reg_read(12'h000, value);
    if (value != 32'h5246_4501) fail($sformatf("ID read %h", value));
    standard_setup(2, 0);
    wait_upd();
    busy_traffic();
    drain(40000);
    compare_images();

    step("rst_n in mid-segment");
    b_delay = 16;
    busy_traffic();
    while (!(current[0] != null && beat_index[0] > 40)) clocks(1);
    clk_reset(0);
    recover_and_check("mid-segment");

    step("rst_n in mid-burst");
    w_stall = 40;
    busy_traffic();
    begin
      int port = -1;
      while (port < 0) begin
        clocks(1);
        for (int p = 0; p < 4; p++) if (aw_queue[p].size() > 0 && w_index[p] > 1 && w_index[p] < aw_queue[p][0].beats - 1) port = p;
      end
    end
    clk_reset(0);
    w_stall = 0;
    recover_and_check("mid-burst");

    step("presetn alone during an APB write, with traffic on the clk side");
    busy_traffic();
    old_value = random.word();
    new_value = ~old_value;
    reg_write(slice_reg(3, 'h1C), old_value);
    fork
      apb_access(1, slice_reg(3, 'h1C), new_value, value, slverr, aborted);
    join_none
    @(posedge pclk iff apb_psel);
    @(posedge pclk);
    apb_reset();
    apb_access(0, 12'h000, 0, value, slverr, aborted);
    if (slverr || aborted || value != 32'h5246_4501)
      fail($sformatf("ID read %h (PSLVERR %0d) in the first cycle after presetn", value, slverr));
    reg_read(slice_reg(3, 'h1C), value);
    if (value != old_value && value != new_value)
      fail($sformatf("CONN_DATA %h after presetn ended a write of %h over %h", value, new_value, old_value));
    clocks(200);
    reg_read(slice_reg(3, 'h1C), old_value);
    if (old_value != value) fail($sformatf("CONN_DATA changed to %h with no access after presetn", old_value));
    drain(40000);
    compare_images();
    check_sticky();

    step("rst_n while an APB access waits for the clk side");
    busy_traffic();
    reg_write(slice_reg(2, 'h18), {22'h0, 2'd0, 8'(conns[2][0].stream.conn)});
    reg_write(slice_reg(2, 'h1C), conns[2][0].control());
    begin
      bit done = 0;
      fork
        begin
          apb_access(1, slice_reg(2, 'h20), 1, value, slverr, aborted);
          done = 1;
        end
      join_none
      @(posedge pclk iff apb_psel);
      repeat (2) @(posedge clk);
      clk_reset(0);
      for (int i = 0; i < 5000 && !done; i++) clocks(1);
      if (!done) fail("an APB access waiting on the clk side never ended after rst_n");
      else if (!slverr || aborted) fail("an APB access waiting on the clk side ended without PSLVERR after rst_n");
    end
    recover_and_check("during a CONN_CMD access");

    step("both resets together in mid-traffic");
    busy_traffic();
    while (!(current[1] != null && beat_index[1] > 10)) clocks(1);
    clk_reset(1);
    recover_and_check("both resets");
  endtask

  // a reset in each cycle of an APB write that crosses into the clk domain
  task automatic test_reset_sweep();
    bit [31:0] value;
    bit slverr;
    bit aborted;
    int start;
    int length_clk;
    int length_pclk;

    power_on();
    wait_ready();

    step("length of an undisturbed write");
    fork
      apb_access(1, slice_reg(0, 'h04), 32'h1234_5000, value, slverr, aborted);
    join_none
    @(posedge pclk iff apb_psel);
    start = cycle;
    @(posedge pclk iff (apb_psel && apb_penable && apb_pready));
    length_clk = cycle - start;
    length_pclk = int'(real'(length_clk) * clk_period / pclk_period) + 1;
    $display("an APB write takes %0d clk cycles", length_clk);

    for (int kind = 0; kind < 3; kind++) begin
      int steps = (kind == 1) ? length_pclk + 2 : length_clk + 4;
      for (int k = 0; k < steps; k += (kind == 2) ? 3 : 1) begin
        bit [31:0] previous;
        bit [31:0] written = {random.word() | 32'h1, 12'h0};
        bit done = 0;
        reg_read(slice_reg(0, 'h04), previous);
        fork
          begin
            apb_access(1, slice_reg(0, 'h04), written, value, slverr, aborted);
            done = 1;
          end
        join_none
        @(posedge pclk iff apb_psel);
        if (kind == 1) begin
          repeat (k) @(posedge pclk);
          apb_reset();
        end else begin
          repeat (k) @(posedge clk);
          clk_reset(kind == 2);
        end
        for (int i = 0; i < 5000 && !done; i++) clocks(1);
        if (!done) fail($sformatf("reset kind %0d at cycle %0d of an APB write: the access never ended", kind, k));
        if (kind != 1) check_first_read();
        wait_ready();
        reg_read(slice_reg(0, 'h04), value);
        if (kind != 1 && value != 0)
          fail($sformatf("rst_n at cycle %0d of an APB write: RING_BASE_LO %h, expected 0", k, value));
        if (kind == 1 && value != previous && value != written)
          fail($sformatf("presetn at cycle %0d of an APB write: RING_BASE_LO %h, neither %h nor %h", k, value, previous,
                         written));
        clocks(100);
        reg_read(slice_reg(0, 'h04), previous);
        if (previous != value) fail($sformatf("reset kind %0d at cycle %0d: RING_BASE_LO changed with no access", kind, k));
      end
    end
    drain(5000);
    check_sticky();
  endtask

  // cases that can stop a slice or hold the bus start from reset each, so
  // that one case's fault leaves the next a clean design
  bit [63:0] case_ring_base[4];
  int case_ring_log2[4];
  int case_drain;
  int only_case = -1;
  bit case_abandoned;
  bit apb_held;
  bit ntf_toggling;

  typedef struct {
    int slice;
    int conn;
    bit error_bit;
  } state_check_t;

  state_check_t state_checks[$];

  // the partner models back to their defaults and the bench's expectations
  // cleared, as at the start of a run
  function automatic void clear_bench();
    forget_all();
    for (int s = 0; s < 4; s++) begin
      ring_reader[s] = 0;
      ring_paused[s] = 0;
      ring_consumed[s] = 0;
      ring_freed[s] = 0;
      b_hold[s] = 0;
      b_fail[s] = 0;
      host_hold[s] = 0;
      ing_hold[s] = 0;
      sent[s].delete();
      case_ring_base[s] = 64'h0000_00D0_0000_0000 + 64'h0100_0000 * s;
      case_ring_log2[s] = 16;
    end
    ing_gap = 0;
    aw_stall = 0;
    w_stall = 0;
    b_delay = 0;
    b_extra = 0;
    ntf_stall = 0;
    upd_gap = 0;
    apb_gap = 0;
    apb_chain = 0;
    progress_watch = 0;
    ntf_hold = 0;
    ntf_toggling = 0;
    case_drain = 20000;
    case_abandoned = 0;
    state_checks.delete();
  endfunction

  // rst_n falls between clock edges, so that the bench's reset checks count
  // the same edges as the design
  task automatic restart();
    for (int s = 0; s < 4; s++) ring_reader[s] = 0;
    // a ring read that the host has begun ends before the resets
    if (!apb_held) begin
      for (int waited = 0, idle = 0; idle < 100 && waited < 5000; waited++) begin
        idle = apb_busy ? 0 : idle + 1;
        clocks(1);
      end
    end
    clear_bench();
    apb_held = 0;
    @(negedge clk);
    bring_up();
  endtask

  // a RING_SIZE of 0 leaves the ring at its reset size
  task automatic case_setup();
    bit [31:0] value;
    for (int s = 0; s < 4; s++) begin
      model.ring_base[s] = case_ring_base[s];
      model.ring_wr[s] = 0;
      write_all('{slice_reg(s, 'h04), slice_reg(s, 'h08)}, '{case_ring_base[s][31:0], case_ring_base[s][63:32]});
      if (case_ring_log2[s] > 0) begin
        write_all('{slice_reg(s, 'h0C)}, '{case_ring_log2[s]});
        model.ring_log2[s] = case_ring_log2[s];
      end else begin
        reg_read(slice_reg(s, 'h0C), value);
        model.ring_log2[s] = value[4:0];
      end
      foreach (conns[s][c]) configure_conn(conns[s][c]);
    end
    wait_upd();
  endtask

  // waits until a slice has at most left notifications to give, or has
  // given none for idle cycles
  task automatic wait_notified(int s, int left, int idle);
    int quiet = 0;
    int seen = slice_notifications[s];
    while (model.expected[s].size() > left && quiet < idle) begin
      clocks(1);
      quiet = (slice_notifications[s] == seen) ? quiet + 1 : 0;
      seen = slice_notifications[s];
    end
  endtask

  function automatic rfe_segment one_fpdu(rfe_conn item, rfe_fpdu fpdu);
    rfe_fpdu fpdus[$];
    fpdus.push_back(fpdu);
    return whole_segment(item, fpdus);
  endfunction

  // beats taken at ingress and on the write ports, and B responses, so far
  function automatic int port_activity();
    int total = 0;
    for (int p = 0; p < 4; p++) total += beats_accepted[p] + w_beats[p] + bursts_done[p];
    return total;
  endfunction

  function automatic void expect_status(int s, int from, bit [2:0] status);
    for (int i = from; i < model.expected[s].size(); i++) model.expected[s][i].data[0][21:19] = status;
  endfunction

  // a region at a 4 KB aligned base, so that TO sets the host offset
  function automatic void aligned_region(rfe_conn item, int index, bit [63:0] base,
                                         int unsigned length = 32'h0010_0000);
    give_region(item, index, base, length, 1'b1);
    item.to = 0;
  endfunction

  // the wrong QNs of each untagged opcode
  localparam int QN_VALUES = 7;
  localparam bit [31:0] QN_TRIED[QN_VALUES] = '{0, 1, 2, 3, 7, 32'h0001_0000, 32'hFFFF_FFFF};
  localparam bit [3:0] UNTAGGED_OPCODES[6] = '{1, 3, 4, 5, 6, 7};

  function automatic bit [31:0] right_qn(bit [3:0] opcode);
    return (opcode == 1) ? 1 : (opcode == 7) ? 2 : 0;
  endfunction

  // FPDU counts of the short-FPDU segments on slices 0 to 3
  localparam int SHORT_COUNTS[4] = '{402, 6, 10, 11};

  // FPDU sizes of the long RDMA Writes, and segments of each
  // An FPDU of 88 bytes carries 68 bytes of payload in 2.75 ingress beats.
  // Its run keeps pace only if the beat that ends one payload also takes
  // the start of the next, since three beats per payload fall behind.
  localparam int LONG_SIZES[4] = '{88, 146, 240, 526};
  localparam int LONG_SEGMENTS = 36;

  // ingress beats per cycle from the first beat to the last of the
  // segments sent on a slice, which are then forgotten
  function automatic real run_rate(int s);
    int beats = 0;
    real rate;
    foreach (sent[s][i]) beats += sent[s][i].beats;
    rate = real'(beats) / real'(sent[s][$].last_cycle - sent[s][0].first_cycle + 1);
    sent[s].delete();
    return rate;
  endfunction

  // rate windows, in cycles after every slice has taken its first beat
  localparam int RATE_WARMUP = 500;
  localparam int RATE_WINDOW = 3000;

  // connections, regions and ring sizes of each case
  function automatic void prepare_case(int id);
    case (id)
      0, 1: begin
        case_ring_log2[0] = 9;
        void'(open_conn(0, 40, 0, 1));
      end
      2: begin
        for (int s = 0; s < 4; s++) begin
          rfe_conn item = open_conn(s, 30, 1, 1);
          aligned_region(item, 64 * s + 30, 64'h0000_0C00_0000_0000 + 64'h0010_0000 * s);
        end
      end
      3: begin
        case_ring_log2[0] = 0;
        void'(open_conn(0, 42, 0, 1));
        void'(open_conn(0, 43, 1, 1));
        void'(open_conn(0, 44, 0, 1));
      end
      4: begin
        for (int s = 0; s < 4; s++) begin
          void'(open_conn(s, 3, 0, 1));
          void'(open_conn(s, 4, 1, 1));
          void'(open_conn(s, 5, 1, 1));
        end
      end
      5: begin
        for (int s = 0; s < 4; s += 2) begin
          rfe_conn item = open_conn(s, 45, 1, 1);
          aligned_region(item, 64 * s + 45, 64'h0000_0C10_0000_0000 + 64'h0010_0000 * s);
        end
      end
      6: begin
        for (int i = 0; i < 6 * (QN_VALUES - 1); i++) void'(open_conn(i % 4, 100 + i, 1, 1));
      end
      7: begin
        for (int s = 1; s < 3; s++) begin
          rfe_conn item = open_conn(s, 47, 1, 1);
          aligned_region(item, 64 * s + 47, 64'h0000_0C20_0000_0000 + 64'h0010_0000 * s);
        end
      end
      8: begin
        for (int s = 0; s < 4; s++) begin
          rfe_conn item = open_conn(s, 1, 1, 1);
          aligned_region(item, 64 * s + 1, 64'h0000_0C30_0000_0000 + 64'h0010_0000 * s);
          for (int k = 0; k < 4; k++) void'(open_conn(s, 60 + k, 1, 1));
        end
      end
      9, 10, 11, 12, 13, 14: begin
        for (int s = 0; s < 4; s++) begin
          rfe_conn item = open_conn(s, 50, 0, 1);
          aligned_region(item, 64 * s + 50, 64'h0000_0C40_0000_0000 + 64'h0100_0000 * s);
        end
      end
      15, 16: begin
        rfe_conn item = open_conn(0, 51, id == 15, 1);
        aligned_region(item, 51, 64'h0000_0C50_0000_0000, 32'h0040_0000);
      end
      17: begin
        rfe_conn first = open_conn(0, 52, 0, 1);
        aligned_region(first, 52, 64'h0000_0C60_0000_0000);
        for (int c = 1; c < 20; c++) begin
          rfe_conn item = open_conn(0, 52 + c, 0, 1);
          item.pd = first.pd;
          item.stag = first.stag;
          item.index = first.index;
          item.to = 64'h8000 * c;
        end
      end
      18: begin
        case_ring_log2[0] = 9;
        void'(open_conn(0, 2, 1, 1));
      end
      19: begin
        case_ring_log2[1] = 12;
        void'(open_conn(0, 2, 1, 1));
      end
      default: begin
      end
    endcase
  endfunction

  // one 8 KB segment of 128 separate messages of 64 bytes: Sends, or RDMA
  // Writes each to its own 64-byte host line at the given offset
  function automatic rfe_segment message_segment(rfe_conn item, bit is_write, int unsigned offset);
    rfe_fpdu fpdus[$];
    for (int k = 0; k < 128; k++) begin
      if (is_write) begin
        item.to = {item.to[63:6], 6'(offset)} + 64'd64;
        fpdus.push_back(write_sized(item, 64));
      end else begin
        fpdus.push_back(send_of(item, 64 - 2 - UNTAGGED_HEADER - 4));
      end
    end
    return whole_segment(item, fpdus);
  endfunction

  // keeps two segments queued on each busy slice and counts what every
  // slice gives in the window
  task automatic rate_window(bit [3:0] busy, bit is_write, int unsigned offset, output int given[4],
                             output int taken[4]);
    int started = 0;
    int waited = 0;
    int first_beats[4];
    for (int s = 0; s < 4; s++) begin
      given[s] = 0;
      taken[s] = 0;
      first_beats[s] = beats_accepted[s];
    end
    while (started != busy && waited < 5000) begin
      for (int s = 0; s < 4; s++) begin
        if (busy[s] && send_queue[s].size() < 2) queue_segment(message_segment(conns[s][0], is_write, offset));
        if (busy[s] && beats_accepted[s] > first_beats[s]) started[s] = 1;
      end
      clocks(1);
      waited++;
    end
    for (int c = 0; c < RATE_WARMUP + RATE_WINDOW; c++) begin
      if (c == RATE_WARMUP) begin
        for (int s = 0; s < 4; s++) begin
          given[s] = -slice_notifications[s];
          taken[s] = -beats_accepted[s];
        end
      end
      for (int s = 0; s < 4; s++) begin
        if (busy[s] && send_queue[s].size() < 2) queue_segment(message_segment(conns[s][0], is_write, offset));
      end
      clocks(1);
    end
    for (int s = 0; s < 4; s++) begin
      given[s] += slice_notifications[s];
      taken[s] += beats_accepted[s];
    end
  endtask

  // the case's stimulus and its own checks
  task automatic run_case(int id);
    rfe_fpdu fpdus[$];
    rfe_conn item;
    bit [31:0] value;
    int given[4];
    int taken[4];
    int from;

    case (id)
      // a ring of 511 free units, 384 of them held by the host until its
      // next notification: the first Send's 104 units fit and the second's
      // 57 must wait for that notification
      0: begin
        step("two Sends in one segment, the second waiting for room that the first one's notification frees");
        item = conns[0][0];
        repeat (3) queue_segment(one_fpdu(item, send_of(item, 4096)));
        drain(10000);
        fpdus.push_back(send_of(item, 3300));
        fpdus.push_back(send_of(item, 1800));
        queue_segment(whole_segment(item, fpdus));
        wait_notified(0, 1, 3000);
        if (model.expected[0].size() > 1)
          fail("slice 0 gave no notification for a Send of 104 units in 3,000 cycles with 127 units free");
        ring_reader[0] = 1;
        case_drain = 8000;
      end

      // a run written past the 511 units that fit fails the host model's
      // ring check
      1: begin
        step("520 one-unit entries with RING_RD held at 0 in a ring of 512 units");
        item = conns[0][0];
        ring_reader[0] = 1;
        ring_paused[0] = 1;
        for (int k = 0; k < 520; k++) begin
          fpdus.push_back(send_of(item, 32));
          if (fpdus.size() == 146 || k == 519) begin
            queue_segment(whole_segment(item, fpdus));
            fpdus.delete();
          end
        end
        wait_notified(0, 9, 2000);
        if (model.expected[0].size() > 9)
          fail($sformatf("slice 0 notified %0d of the 511 one-unit entries that fit its ring",
                         520 - model.expected[0].size()));
        step("the other nine wait until the host frees the ring");
        ring_paused[0] = 0;
        case_drain = 8000;
      end

      // the marker alone on slices 0 and 2 and split in two on slices 1 and
      // 3, after first pieces of six lengths that end in different lanes of
      // a staging row, and a bad CRC in the last piece on slice 3
      2: begin
        step("spilled FPDUs whose marker arrives as a segment of its own");
        for (int s = 0; s < 4; s++) begin
          rfe_stream stream = conns[s][0].stream;
          item = conns[s][0];
          for (int trial = 0; trial < 6; trial++) begin
            rfe_fpdu fpdu;
            int unsigned ahead;
            while (!stream.started || to_marker(stream) < 400) queue_segment(one_fpdu(item, write_sized(item, 128)));
            queue_segment(one_fpdu(item, write_sized(item, to_marker(stream) - 200 - 4 * (6 * s + trial))));
            ahead = to_marker(stream);
            fpdu = (trial % 2) ? send_of(item, payload_for(ahead + 100, 0)) : write_sized(item, (ahead + 100) & ~32'h3);
            fpdu.bad_crc = s == 3 && trial == 5;
            stream.add(fpdu);
            queue_segment(stream.cut(ahead));
            if (s % 2 == 0) begin
              queue_segment(stream.cut(4));
            end else begin
              queue_segment(stream.cut(2));
              queue_segment(stream.cut(2));
            end
            queue_segment(stream.cut_all());
          end
          neighbor_traffic(item);
          state_checks.push_back('{s, stream.conn, s == 3});
        end
        case_drain = 8000;
      end

      3: begin
        step("RING_SIZE from reset holds the largest entry, 256 units with one left free");
        if (model.ring_log2[0] < 9)
          fail($sformatf("RING_SIZE resets to %0d, a ring too small for an entry of 256 units", model.ring_log2[0]));
        for (int size = 0; size < 9; size++) begin
          write_all('{slice_reg(2, 'h0C)}, '{size});
          reg_read(slice_reg(2, 'h0C), value);
          if (value < 9 || value > 16)
            fail($sformatf("RING_SIZE reads %0d after a write of %0d, a ring too small for an entry of 256 units",
                           value, size));
        end
        write_all('{slice_reg(2, 'h0C)}, '{model.ring_log2[2]});

        // each entry is freed before the next is sent, so that no run waits
        // for room
        step("a Send of 5,000 bytes and a zero-length Send of another connection at the reset RING_SIZE");
        ring_reader[0] = 1;
        item = conns[0][0];
        queue_segment(one_fpdu(item, send_of(item, 5000)));
        queue_segment(one_fpdu(conns[0][1], send_of(conns[0][1], 0)));
        drain(8000);

        step("a Send of 8,166 bytes and a spilled piece of 8,191 bytes, 256 units each");
        if (model.outstanding() == 0) begin
          queue_segment(one_fpdu(item, send_of(item, 8166)));
          drain(8000);
          item = conns[0][2];
          item.stream.add(send_of(item, 8166));
          queue_segment(item.stream.cut(8191));
          queue_segment(item.stream.cut_all());
          drain(8000);
          queue_segment(one_fpdu(conns[0][1], send_of(conns[0][1], 64)));
        end
        case_drain = 8000;
      end

      4: begin
        step("segments of 8-byte FPDUs with ULPDU_Length 2, then Sends of two other connections");
        for (int s = 0; s < 4; s++) begin
          fpdus.delete();
          for (int k = 0; k < SHORT_COUNTS[s]; k++) begin
            rfe_fpdu fpdu = send_of(conns[s][0], 0);
            fpdu.length_override = 2;
            fpdus.push_back(fpdu);
          end
          queue_segment(whole_segment(conns[s][0], fpdus));
          for (int c = 1; c < 3; c++) queue_segment(one_fpdu(conns[s][c], send_of(conns[s][c], 100)));
          for (int c = 0; c < 3; c++) state_checks.push_back('{s, conns[s][c].stream.conn, c == 0});
        end
        case_drain = 8000;
      end

      5: begin
        step("error responses to two RDMA Writes at consecutive TOs in one segment");
        b_fail[0] = 1;
        b_fail[2] = 1;
        item = conns[0][0];
        from = model.expected[0].size();
        fpdus.push_back(write_of(item, 57));
        fpdus.push_back(write_of(item, 19));
        queue_segment(whole_segment(item, fpdus));
        expect_status(0, from, 3'd6);

        step("error responses to a Send, an RDMA Write and a Send in one segment");
        item = conns[2][0];
        from = model.expected[2].size();
        fpdus.delete();
        fpdus.push_back(send_of(item, 100));
        fpdus.push_back(write_of(item, 57));
        fpdus.push_back(send_of(item, 40));
        queue_segment(whole_segment(item, fpdus));
        expect_status(2, from, 3'd6);
        drain(10000);
        b_fail[0] = 0;
        b_fail[2] = 0;

        // the notification port is held until ingress and the write ports
        // have gone quiet, so the events that find the notification path
        // full reach it only after their runs have failed. Rounds of twenty
        // give those late events different run counts.
        step("error responses to rounds of twenty Sends on each slice while the notification port is held");
        for (int s = 1; s < 4; s += 2) configure_conn(open_conn(s, 45, 1, 1));
        for (int s = 0; s < 4; s++) b_fail[s] = 1;
        for (int round = 0; round < 3; round++) begin
          ntf_hold = 1;
          for (int s = 0; s < 4; s++) begin
            from = model.expected[s].size();
            repeat (20) queue_segment(one_fpdu(conns[s][0], send_of(conns[s][0], 40)));
            expect_status(s, from, 3'd6);
          end
          for (int waited = 0, quiet = 0, seen = -1; quiet < 100 && waited < 5000; waited++) begin
            quiet = (port_activity() == seen) ? quiet + 1 : 0;
            seen = port_activity();
            clocks(1);
          end
          ntf_hold = 0;
          for (int s = 0; s < 4; s++) wait_notified(s, 0, 200);
        end
        for (int s = 0; s < 4; s++) b_fail[s] = 0;

        neighbor_traffic(conns[0][0]);
        neighbor_traffic(conns[2][0]);
      end

      // the FPDU with the wrong QN is followed by a good Send in its segment
      // and by a segment of its own, both dropped
      6: begin
        int i = 0;
        step("untagged FPDUs of every opcode with each wrong QN, one connection each");
        foreach (UNTAGGED_OPCODES[o]) begin
          foreach (QN_TRIED[q]) begin
            rfe_fpdu fpdu;
            if (QN_TRIED[q] == right_qn(UNTAGGED_OPCODES[o])) continue;
            item = conns[i % 4][i / 4];
            fpdus.delete();
            fpdu = send_of(item, 40, 1, UNTAGGED_OPCODES[o]);
            fpdu.qn = QN_TRIED[q];
            fpdus.push_back(fpdu);
            fpdus.push_back(send_of(item, 40));
            queue_segment(whole_segment(item, fpdus));
            i++;
          end
        end
        for (int k = 0; k < i; k++) queue_segment(one_fpdu(conns[k % 4][k / 4], send_of(conns[k % 4][k / 4], 40)));
        for (int s = 0; s < 4; s++) state_checks.push_back('{s, conns[s][0].stream.conn, 1'b1});
      end

      7: begin
        step("Sends with Invalidate of three FPDUs, then RDMA Writes that name the STag");
        for (int s = 1; s < 3; s++) begin
          item = conns[s][0];
          fpdus.delete();
          for (int k = 0; k < 3; k++) begin
            rfe_fpdu fpdu = send_of(item, 100, k == 2, (s == 1) ? 4'd4 : 4'd6);
            fpdu.inv_stag = item.stag;
            fpdus.push_back(fpdu);
          end
          fpdus.push_back(write_sized(item, 128));
          queue_segment(whole_segment(item, fpdus));
          queue_segment(one_fpdu(item, write_sized(item, 128)));
        end
      end

      // the drain side is held back, so that CRC verdicts wait, and each
      // round one of four other connections sends a bad CRC
      8: begin
        step("Sends of one connection held back on the drain side, with a bad CRC of another connection each round");
        w_stall = 50;
        b_delay = 300;
        ntf_toggling = 1;
        fork
          while (ntf_toggling) begin
            ntf_hold = !ntf_hold;
            clocks(random.range(100, 600));
          end
        join_none
        for (int round = 0; round < 8; round++) begin
          rfe_segment bad[4];
          for (int s = 0; s < 4; s++) begin
            rfe_fpdu fpdu;
            queue_segment(full_segment(conns[s][0], random.range(2000, 8192), 64, 300, 100));
            fpdu = send_of(conns[s][1 + round % 4], 40);
            fpdu.bad_crc = 1;
            bad[s] = one_fpdu(conns[s][1 + round % 4], fpdu);
            queue_segment(bad[s]);
          end
          for (int s = 0; s < 4; s++) begin
            for (int waited = 0; bad[s].last_cycle < 0 && waited < 20000; waited++) clocks(1);
            configure_conn(conns[s][1 + round % 4]);
          end
        end
        ntf_toggling = 0;
        w_stall = 0;
        b_delay = 0;
        ntf_hold = 0;
        case_drain = 60000;
      end

      9, 10, 11: begin
        bit [3:0] busy = (id == 9) ? 4'b0001 : (id == 10) ? 4'b0011 : 4'b1111;
        int total = 0;
        real rate;
        step($sformatf("64-byte Sends on %0d of the four slices", $countones(busy)));
        rate_window(busy, 0, 0, given, taken);
        for (int s = 0; s < 4; s++) total += given[s];
        rate = real'(total) / real'(RATE_WINDOW);
        // notifications leave a slice in bursts of up to four, so either end
        // of the window can cut four per slice, 0.3% of the 3,000 cycles;
        // 1% is allowed
        $display("FIGURE short_send_notifications_per_cycle_slices_%0d %0.4f", $countones(busy), rate);
        if (rate < ((id == 9) ? 0.495 : 0.99))
          fail($sformatf("64-byte Sends on %0d of the four slices gave %0.4f notifications per cycle, below %0s",
                         $countones(busy), rate, (id == 9) ? "0.5" : "1.0"));
      end

      12, 13, 14: begin
        int unsigned offset = (id == 14) ? 24 : 0;
        real rate;
        b_extra = (id == 13) ? 9 : 0;
        step($sformatf("separate 64-byte RDMA Writes at host offset %0d, B %0d cycles after WLAST", offset,
                       2 + b_extra));
        rate_window(4'b0001, 1, offset, given, taken);
        rate = real'(taken[0]) / real'(RATE_WINDOW);
        $display("FIGURE separate_write_beats_per_cycle_offset_%0d_b%0d %0.4f", offset, 2 + b_extra, rate);
        // three W beats for every two ingress beats at offset 24; the 1%
        // allowed covers a message cut by either end of the window
        if (rate < ((offset == 0) ? 0.99 : 0.66))
          fail($sformatf("separate 64-byte RDMA Writes at host offset %0d took %0.4f ingress beats per cycle, %0s",
                         offset, rate, (offset == 0) ? "below 1.0" : "below 2/3"));
      end

      // runs end at a segment's end at the latest and hold up to 4,096 bytes
      // and 31 FPDUs, and a run crosses at most one 4 KB page of host memory
      15: begin
        real rate;
        b_delay = 3;
        item = conns[0][0];
        foreach (LONG_SIZES[z]) begin
          int unsigned payload = payload_for(LONG_SIZES[z], 1);
          int count = (8192 - 80) / LONG_SIZES[z];
          int per_run = (4096 / payload < 31) ? 4096 / payload : 31;
          int bound = 0;
          int bursts = bursts_done[0];
          int stalled = 0;
          step($sformatf("one RDMA Write in FPDUs of %0d bytes, FPDU-aligned segments of 8 KB", LONG_SIZES[z]));
          for (int g = 0; g < LONG_SEGMENTS; g++) begin
            fpdus.delete();
            for (int k = 0; k < count; k++)
              fpdus.push_back(write_sized(item, LONG_SIZES[z], g == LONG_SEGMENTS - 1 && k == count - 1));
            queue_segment(whole_segment(item, fpdus));
            bound += 2 * ((count + per_run - 1) / per_run);
          end
          drain(20000);
          foreach (sent[0][i]) stalled += sent[0][i].last_cycle - sent[0][i].first_cycle + 1 - sent[0][i].beats;
          rate = run_rate(0);
          bursts = bursts_done[0] - bursts;
          $display("FIGURE long_write_beats_per_cycle_%0d %0.4f", LONG_SIZES[z], rate);
          $display("FIGURE long_write_stalled_cycles_%0d %0d", LONG_SIZES[z], stalled);
          $display("FIGURE long_write_bursts_%0d %0d", LONG_SIZES[z], bursts);
          if (stalled > 0)
            fail($sformatf("FPDUs of %0d bytes: %0d cycles without a beat inside segments", LONG_SIZES[z], stalled));
          if (rate < 0.99)
            fail($sformatf("FPDUs of %0d bytes: %0.4f ingress beats per cycle, below 1.0", LONG_SIZES[z], rate));
          if (bursts > bound)
            fail($sformatf("FPDUs of %0d bytes: %0d bursts, above the %0d of runs of 4,096 bytes and 31 FPDUs",
                           LONG_SIZES[z], bursts, bound));
          item.to += 64'h1_0000;
        end
      end

      16: begin
        int stalled = 0;
        real rate;
        step("RDMA Writes of two 240-byte FPDUs each, in separate places");
        b_delay = 3;
        item = conns[0][0];
        for (int g = 0; g < LONG_SEGMENTS; g++) begin
          fpdus.delete();
          for (int k = 0; k < 17; k++) begin
            fpdus.push_back(write_sized(item, 240, 0));
            fpdus.push_back(write_sized(item, 240, 1));
            item.to += 64;
          end
          queue_segment(whole_segment(item, fpdus));
        end
        drain(20000);
        foreach (sent[0][i]) stalled += sent[0][i].last_cycle - sent[0][i].first_cycle + 1 - sent[0][i].beats;
        rate = run_rate(0);
        $display("FIGURE two_fpdu_write_beats_per_cycle %0.4f", rate);
        $display("FIGURE two_fpdu_write_stalled_cycles %0d", stalled);
        if (stalled > 0)
          fail($sformatf("messages of two 240-byte FPDUs: %0d cycles without a beat inside segments", stalled));
        if (rate < 0.99)
          fail($sformatf("messages of two 240-byte FPDUs: %0.4f ingress beats per cycle, below 1.0", rate));
      end

      17: begin
        real rate;
        step("one-FPDU segments of 64 bytes over 20 connections, every segment a cache miss");
        for (int k = 0; k < 300; k++) begin
          item = conns[0][k % 20];
          item.to = {item.to[63:6], 6'd0} + 64'd64;
          queue_segment(one_fpdu(item, write_sized(item, 64, 0)));
        end
        drain(10000);
        if (sent[0].size() == 300) begin
          rate = real'(sent[0][299].first_cycle - sent[0][40].first_cycle) / 259.0;
          $display("FIGURE miss_segment_cycles %0.4f", rate);
          // one stray cycle over the 259 segments adds 0.004
          if (rate > 4.01)
            fail($sformatf("64-byte segments that miss the context cache take %0.4f cycles each, above 4", rate));
        end else begin
          fail($sformatf("%0d of 300 one-FPDU segments were taken", sent[0].size()));
        end
      end

      // the host reads notifications but holds RING_RD until the ring is
      // full, then asks for a connection's state and frees the ring behind it
      18: begin
        bit [31:0] unused;
        bit slverr;
        bit aborted;
        bit release_slverr;
        bit release_aborted;
        bit command_done = 0;
        bit release_done = 0;
        item = conns[0][0];
        step("Sends of 63 units fill a ring of 512 units and the staging while the host holds RING_RD");
        ring_reader[0] = 1;
        ring_paused[0] = 1;
        repeat (32) queue_segment(one_fpdu(item, send_of(item, 2000)));
        wait_notified(0, 0, 1000);
        if (!(ing_tvalid[0] && !ing_tready[0])) fail("the full ring and staging do not hold ing0_tready low");

        step("CONN_CMD 2 on an idle connection, with the RING_RD write queued behind it");
        write_all('{slice_reg(0, 'h18)}, '{32'h0000_024D});
        fork
          begin
            apb_access(1, slice_reg(0, 'h20), 32'd2, unused, slverr, aborted);
            command_done = !aborted;
          end
        join_none
        @(posedge pclk iff apb_psel);
        fork
          begin
            ring_freed[0] = ring_consumed[0];
            apb_access(1, slice_reg(0, 'h14), ring_freed[0], unused, release_slverr, release_aborted);
            release_done = !release_aborted;
          end
        join_none
        for (int k = 0; k < 200 && !(command_done && release_done); k++) @(posedge pclk);
        if (!command_done) fail("CONN_CMD not answered on APB within 200 pclk cycles while the ring is full");
        if (!release_done) fail("the RING_RD write behind CONN_CMD not answered within 200 pclk cycles");
        if (!(command_done && release_done)) begin
          apb_held = 1;
          case_abandoned = 1;
        end else begin
          ring_paused[0] = 0;
          wait_conn_done(0);
          reg_read(slice_reg(0, 'h1C), value);
          if (value != 0) fail($sformatf("state of the idle connection 77 reads %h, expected 0", value));
        end
      end

      // slice 0 backs up behind a held write port while its CONN_CMD waits,
      // and presetn comes in that access
      19: begin
        bit [31:0] unused;
        bit slverr;
        bit aborted;
        bit read_slverr;
        bit read_aborted;
        bit read_done = 0;
        int waited = 0;
        item = conns[0][0];
        step("Sends back up behind a held write port of slice 0");
        host_hold[0] = 1;
        repeat (15) begin
          fpdus.delete();
          repeat (4) fpdus.push_back(send_of(item, 2000));
          queue_segment(whole_segment(item, fpdus));
        end
        for (int k = 0; k < 20000 && waited < 200; k++) begin
          waited = (ing_tvalid[0] && !ing_tready[0]) ? waited + 1 : 0;
          clocks(1);
        end

        step("presetn during CONN_CMD on slice 0, then a read of slice 1 RING_SIZE");
        write_all('{slice_reg(0, 'h18)}, '{32'h0000_0202});
        fork
          apb_access(1, slice_reg(0, 'h20), 32'd2, unused, slverr, aborted);
        join_none
        @(posedge pclk iff apb_psel);
        repeat (2) @(posedge pclk);
        apb_reset();
        fork
          begin
            apb_access(0, slice_reg(1, 'h0C), 0, value, read_slverr, read_aborted);
            read_done = !read_aborted;
          end
        join_none
        repeat (300) @(posedge pclk);
        host_hold[0] = 0;
        waited = 0;
        for (int k = 0; k < 1500 && !read_done && waited < 200; k++) begin
          @(posedge pclk);
          if (model.expected[0].size() == 0) waited++;
        end
        if (!read_done) begin
          fail("the read of slice 1 RING_SIZE after presetn was not answered once slice 0 had drained");
          apb_held = 1;
          case_abandoned = 1;
        end else if (read_slverr || value != 12) begin
          fail($sformatf("slice 1 RING_SIZE read %0d (PSLVERR %0d) after presetn, expected 12", value, read_slverr));
        end
      end

      default: begin
      end
    endcase
  endtask

  // runs of defect cases: stalls, status, rates and apb
  task automatic test_cases(string name);
    int first = (name == "stalls") ? 0 : (name == "status") ? 5 : (name == "rates") ? 9 : 18;
    int last = (name == "stalls") ? 4 : (name == "status") ? 8 : (name == "rates") ? 17 : 19;
    for (int s = 0; s < 4; s++) begin
      automatic int reader = s;
      fork
        ring_reader_loop(reader);
      join_none
    end
    void'($value$plusargs("case=%d", only_case));
    for (int id = first; id <= last; id++) begin
      if (only_case >= 0 && id != only_case) continue;
      // each case shows its own first errors
      error_base = errors;
      restart();
      prepare_case(id);
      case_setup();
      run_case(id);
      if (case_abandoned) continue;
      drain(case_drain);
      // a stopped slice would hold the state reads
      if (model.outstanding() == 0) begin
        foreach (state_checks[i]) begin
          bit [31:0] value;
          state_check_t item = state_checks[i];
          conn_read(item.slice, item.conn, 2, value);
          if (value[2] != item.error_bit)
            fail($sformatf("slice %0d conn %0d state %h, expected error %0d", item.slice, item.conn, value[3:0],
                           item.error_bit));
        end
      end
      compare_images();
      check_sticky();
    end
  endtask

  // the test that holds the bench, cleared by its process when done
  typedef enum {
    RUN_NONE, RUN_WORKLOAD, RUN_FRAMING, RUN_CONTEXT, RUN_TABLE, RUN_BACKPRESSURE, RUN_MIXED,
    RUN_RESETS, RUN_RESET_SWEEP, RUN_REGISTERS, RUN_HOST, RUN_DROPS, RUN_TAGS, RUN_CASES
  } test_process_t;

  test_process_t running = RUN_NONE;
  string case_group;

  // +test=NAME runs one test, and +test=NAME+NAME several in turn, each from
  // its own power-on. The k-th test of a run draws from seed + k, so that
  // it sees the stimulus it sees in a run of its own.
  initial begin
    string parts[$];
    int start = 0;
    #2;
    for (int i = 0; i <= test.len(); i++) begin
      if (i == test.len() || test[i] == "+") begin
        parts.push_back(test.substr(start, i - 1));
        start = i + 1;
      end
    end
    foreach (parts[k]) begin
      if (k > 0) begin
        clear_bench();
        random = new(seed + k);
        test_start = cycle;
        @(negedge clk);
      end
      case (parts[k])
        "workload": running = RUN_WORKLOAD;
        "framing": running = RUN_FRAMING;
        "context": running = RUN_CONTEXT;
        "table": running = RUN_TABLE;
        "backpressure": running = RUN_BACKPRESSURE;
        "mixed": running = RUN_MIXED;
        "resets": running = RUN_RESETS;
        "reset_sweep": running = RUN_RESET_SWEEP;
        "registers": running = RUN_REGISTERS;
        "host": running = RUN_HOST;
        "drops": running = RUN_DROPS;
        "tags": running = RUN_TAGS;
        "stalls", "status", "rates", "apb": begin
          case_group = parts[k];
          running = RUN_CASES;
        end
        default: fail($sformatf("no test named %s", parts[k]));
      endcase
      wait (running == RUN_NONE);
    end
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors in %s", errors, test);
    $finish;
  end

  // Every test runs in a process of its own. Tasks are inlined into their
  // caller when verilated, and a single process calling every test becomes
  // one C++ function too large to compile.
  initial forever begin
    wait (running == RUN_WORKLOAD);
    test_workload();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_FRAMING);
    test_framing();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_CONTEXT);
    test_context();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_TABLE);
    test_table();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_BACKPRESSURE);
    test_backpressure();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_MIXED);
    test_mixed();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_RESETS);
    test_resets();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_RESET_SWEEP);
    test_reset_sweep();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_REGISTERS);
    test_registers();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_HOST);
    test_host();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_DROPS);
    test_drops();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_TAGS);
    test_tags();
    running = RUN_NONE;
  end

  initial forever begin
    wait (running == RUN_CASES);
    test_cases(case_group);
    running = RUN_NONE;
  end

endmodule
