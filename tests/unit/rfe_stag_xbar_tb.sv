module rfe_stag_xbar_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #1 clk = ~clk;

  logic [3:0]        lkq_valid = '0;
  logic [3:0]        lkq_ready;
  logic [3:0]        lkq_op = '0;
  logic [3:0][31:0]  lkq_stag = '0;
  logic [3:0][63:0]  lkq_to = '0;
  logic [3:0][13:0]  lkq_len = '0;
  logic [3:0][15:0]  lkq_pd = '0;
  logic [3:0]        lkr_valid;
  logic [3:0][2:0]   lkr_status;
  logic [3:0][63:0]  lkr_addr;
  logic [3:0]        lkr_zero;
  logic [3:0]        lookup_read;

  logic              upd_valid = 1'b0;
  logic              upd_ready;
  logic [159:0]      upd_data = '0;
  logic [3:0][4:0]   finished = '0;

  logic              table_ready;
  logic [3:0]        wr_valid;
  logic [7:0]        wr_row;
  logic [127:0]      wr_data;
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

  rfe_stag_xbar u_xbar (.*);

  rfe_table_update u_table_update (
    .clk            (clk),
    .rst_n          (rst_n),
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
    .finished       (finished)
  );

  assign wr_data = wr_zero ? 128'd0 : wr_entry;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    rfe_stag_bank u_bank (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .fwd_valid  (fwd_valid[b]),
      .fwd_write  (fwd_write[b]),
      .fwd_slice  (fwd_slice[b]),
      .fwd_op     (fwd_op[b]),
      .fwd_row    (fwd_row[b]),
      .fwd_key    (fwd_key[b]),
      .fwd_pd     (fwd_pd[b]),
      .fwd_to     (fwd_to[b]),
      .fwd_len    (fwd_len[b]),
      .fwd_zero   (fwd_zero[b]),
      .fwd_range  (fwd_range[b]),
      .wr_data    (wr_data),
      .res_valid  (res_valid[b]),
      .res_slice  (res_slice[b]),
      .res_op     (res_op[b]),
      .res_status (res_status[b]),
      .res_addr   (res_addr[b]),
      .res_zero   (res_zero[b])
    );
  end

  int unsigned seed = 1;
  int          broken = 0;
  int          errors = 0;
  int          cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors < 12) begin
      $display("ERROR %0t cycle %0d: %s", $time, cycle, message);
    end
  endfunction

  // reference table, updated when a bank write is granted

  logic [127:0] table_model [1024];

  typedef struct {
    bit          op;
    logic [31:0] stag;
    logic [63:0] to;
    logic [13:0] len;
    logic [15:0] pd;
    int          accept_cycle;
    int          grant_cycle;
    int          expect_status;
    logic [63:0] expect_addr;
  } lookup_t;

  lookup_t sent [4][$];
  lookup_t granted [4][$];
  int      grant_count [4];

  function automatic void evaluate(ref lookup_t item);
    logic [9:0]   index;
    logic [127:0] entry;
    logic [63:0]  base;
    logic [31:0]  length;
    logic [64:0]  offset;
    bit           zero_based;
    index = item.stag[17:8];
    entry = table_model[index];
    base = entry[127:64];
    length = entry[63:32];
    zero_based = entry[29];
    item.expect_addr = zero_based ? base + item.to : item.to;
    if (item.stag[31:18] != 0 || !entry[0]) begin
      item.expect_status = 1;
    end else if (entry[8:1] != item.stag[7:0]) begin
      item.expect_status = 2;
    end else if (entry[24:9] != item.pd) begin
      item.expect_status = 3;
    end else if (item.op ? !entry[26] : !entry[25]) begin
      item.expect_status = 4;
    end else if (!item.op) begin
      if (!zero_based && item.to < base) begin
        item.expect_status = 5;
      end else begin
        offset = zero_based ? {1'b0, item.to} : {1'b0, item.to - base};
        if (offset < {33'd0, length} && offset + 65'(item.len) <= {33'd0, length}) begin
          item.expect_status = 0;
        end else begin
          item.expect_status = 5;
        end
      end
    end else begin
      item.expect_status = 0;
    end
  endfunction

  // grants seen at the banks

  int clear_cycle = -1;
  // an invalidation completes a few cycles after its last fenced placement
  // finishes (count, compare, registered comparison, state change, then the
  // answer)
  localparam int FENCE_SLACK = 6;
  int clear_index = -1;
  int grant_gap [4];
  int max_grant_gap = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        if (fwd_write[b]) begin
          table_model[{fwd_row[b], 2'(b)}] = wr_data;
          if (wr_data[0] == 1'b0 && table_ready && {fwd_row[b], 2'(b)} == 10'(clear_index)) begin
            clear_cycle = cycle;
          end
        end
      end
      for (int s = 0; s < 4; s++) begin
        bit read_seen;
        read_seen = 1'b0;
        for (int b = 0; b < 4; b++) begin
          read_seen |= fwd_valid[b] && !fwd_op[b] && fwd_slice[b] == 2'(s);
        end
        if (lookup_read[s] != read_seen) begin
          fail($sformatf("slice %0d lookup read count %0d at a grant of %0d", s, lookup_read[s], read_seen));
        end
      end
      for (int b = 0; b < 4; b++) begin
        if (fwd_valid[b]) begin
          int      s;
          lookup_t item;
          s = fwd_slice[b];
          if (sent[s].size() == 0) begin
            fail($sformatf("bank %0d granted slice %0d with nothing sent", b, s));
          end else begin
            item = sent[s].pop_front();
            if (item.stag[9:8] != 2'(b) || fwd_to[b] != item.to || fwd_key[b] != item.stag[7:0]) begin
              fail($sformatf("slice %0d granted out of order at bank %0d", s, b));
            end
            item.grant_cycle = cycle;
            for (int other = 0; other < 4; other++) begin
              if (other != s && sent[other].size() != 0 && sent[other][0].stag[9:8] == 2'(b) && sent[other][0].accept_cycle < cycle) begin
                grant_gap[other]++;
                max_grant_gap = (grant_gap[other] > max_grant_gap) ? grant_gap[other] : max_grant_gap;
              end
            end
            grant_gap[s] = 0;
            evaluate(item);
            granted[s].push_back(item);
            grant_count[s]++;
          end
        end
      end
    end
  end

  // responses in request order, latency recorded

  int latency_min = 1000;
  int latency_max = 0;
  bit measure_latency = 1'b0;
  int answers_checked = 0;
  int status_seen [8];

  typedef struct {
    int  answer_cycle;
    int  finish_cycle;
    int  grant_cycle;
    bit  passed;
  } placement_t;

  placement_t placements [4][$];
  int         slow_finish = 0;
  int         finish_next [4];
  int         placement_done [4];
  int         inv_answer_cycle [4];
  int         inv_answer_status [4];

  always @(posedge clk) begin
    if (rst_n) begin
      for (int s = 0; s < 4; s++) begin
        if (lkr_valid[s]) begin
          if (granted[s].size() == 0) begin
            fail($sformatf("slice %0d answered without a granted lookup", s));
          end else begin
            lookup_t item;
            int      latency;
            item = granted[s].pop_front();
            latency = cycle - item.accept_cycle;
            if (measure_latency) begin
              latency_min = (latency < latency_min) ? latency : latency_min;
              latency_max = (latency > latency_max) ? latency : latency_max;
            end
            if (!item.op && int'(lkr_status[s]) != item.expect_status) begin
              fail($sformatf("slice %0d stag %h to %h len %0d: status %0d, expected %0d", s, item.stag, item.to, item.len, lkr_status[s], item.expect_status));
            end
            if (!item.op && item.expect_status == 0 && lkr_addr[s] != item.expect_addr) begin
              fail($sformatf("slice %0d address %h, expected %h", s, lkr_addr[s], item.expect_addr));
            end
            if (lkr_zero[s] != (item.len == 0)) begin
              fail($sformatf("slice %0d zero flag", s));
            end
            if (!item.op) begin
              placement_t placement;
              placement.answer_cycle = cycle;
              placement.grant_cycle = item.grant_cycle;
              placement.passed = item.expect_status == 0;
              // placements of one slice finish in order, at most one every
              // cycle and on average one in two
              begin
                int spaced;
                int delayed;
                spaced = finish_next[s] + int'($urandom_range(1, 3));
                delayed = cycle + int'($urandom_range(1, 60)) + slow_finish;
                finish_next[s] = (spaced > delayed) ? spaced : delayed;
              end
              placement.finish_cycle = finish_next[s];
              placements[s].push_back(placement);
            end else begin
              inv_answer_cycle[s] = cycle;
              inv_answer_status[s] = lkr_status[s];
              if (int'(lkr_status[s]) != item.expect_status) begin
                fail($sformatf("slice %0d invalidation status %0d, expected %0d", s, lkr_status[s], item.expect_status));
              end
            end
            status_seen[lkr_status[s]]++;
            answers_checked++;
          end
        end
      end
    end
  end

  // placements finish in answer order. A joined run retires a group of
  // them together once its last one has finished, and a group takes in at
  // most the placements already answered, so that it never waits for
  // later traffic.

  int group_size [4];
  int cover_joined = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      finished <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        int  waiting;
        int  count;
        bit  ready;
        finished[s] <= '0;
        waiting = int'(placements[s].size()) - placement_done[s];
        if (waiting > 0) begin
          if (group_size[s] == 0) begin
            group_size[s] = ($urandom_range(0, 9) == 0) ? int'($urandom_range(5, 31)) : int'($urandom_range(1, 4));
          end
          count = (group_size[s] < waiting) ? group_size[s] : waiting;
          ready = 1'b1;
          for (int i = placement_done[s]; i < placement_done[s] + count; i++) begin
            if (placements[s][i].finish_cycle > cycle) begin
              ready = 1'b0;
            end
          end
          // the broken run reports placements finished before they are
          if (broken == 1 && clear_cycle > 0 && cycle < clear_cycle + 30) begin
            ready = 1'b1;
          end
          if (ready) begin
            for (int i = placement_done[s]; i < placement_done[s] + count; i++) begin
              if (placements[s][i].finish_cycle <= cycle) begin
                placements[s][i].finish_cycle = cycle;
              end
            end
            // the second broken run counts a run once, whatever it retires
            finished[s] <= (broken == 2) ? 5'd1 : 5'(count);
            placement_done[s] += count;
            group_size[s] = 0;
            if (count > 1) begin
              cover_joined++;
            end
          end
        end
      end
    end
  end

  // every placement authorized before the clear has finished

  int fence_slack_max = 0;

  function automatic void check_fence(string what);
    int last;
    last = clear_cycle;
    for (int s = 0; s < 4; s++) begin
      foreach (placements[s][i]) begin
        if (placements[s][i].grant_cycle < clear_cycle && placements[s][i].finish_cycle > last) begin
          last = placements[s][i].finish_cycle;
        end
      end
    end
    fence_slack_max = (cycle - last > fence_slack_max) ? cycle - last : fence_slack_max;
    if (cycle - last > FENCE_SLACK) begin
      fail($sformatf("%s completed %0d cycles after its last fenced placement finished", what, cycle - last));
    end
    for (int s = 0; s < 4; s++) begin
      foreach (placements[s][i]) begin
        if (placements[s][i].grant_cycle < clear_cycle && placements[s][i].passed && placements[s][i].finish_cycle >= cycle) begin
          fail($sformatf("%s completed with slice %0d placement %0d unfinished", what, s, i));
        end
      end
      foreach (granted[s][i]) begin
        if (granted[s][i].grant_cycle < clear_cycle && !granted[s][i].op) begin
          fail($sformatf("%s completed before slice %0d lookup was answered", what, s));
        end
      end
    end
  endfunction

  // drivers

  // requests wait in to_send and are driven one per cycle from a clocked
  // process, so that the accept cycle is the cycle of the handshake

  lookup_t     to_send [4][$];
  logic [159:0] update_queue [$];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      lookup_t item;
      if (lkq_valid[s] && lkq_ready[s]) begin
        item = to_send[s].pop_front();
        item.accept_cycle = cycle;
        sent[s].push_back(item);
      end
      if (rst_n && to_send[s].size() != 0) begin
        item = to_send[s][0];
        lkq_valid[s] <= 1'b1;
        lkq_op[s] <= item.op;
        lkq_stag[s] <= item.stag;
        lkq_to[s] <= item.to;
        lkq_len[s] <= item.len;
        lkq_pd[s] <= item.pd;
      end else begin
        lkq_valid[s] <= 1'b0;
      end
    end
    if (upd_valid && upd_ready) begin
      void'(update_queue.pop_front());
    end
    if (rst_n && update_queue.size() != 0) begin
      upd_valid <= 1'b1;
      upd_data <= update_queue[0];
    end else begin
      upd_valid <= 1'b0;
    end
  end

  task automatic lookup(int s, bit op, logic [31:0] stag, logic [63:0] to, logic [13:0] len, logic [15:0] pd);
    lookup_t item;
    item.op = op;
    item.stag = stag;
    item.to = to;
    item.len = len;
    item.pd = pd;
    to_send[s].push_back(item);
  endtask

  // the table model is read when a request is made, so the caller waits for
  // each update to be taken before making the next request that depends on it
  task automatic update(int op, int index, logic [127:0] entry);
    update_queue.push_back({20'd0, 2'(op), 10'(index), entry});
    @(posedge clk);
    while (update_queue.size() != 0) begin
      @(posedge clk);
    end
  endtask

  function automatic logic [127:0] make_entry(bit valid, logic [7:0] key, logic [15:0] pd, bit write, bit invalidate,
                                               bit zero_based, logic [31:0] length, logic [63:0] base);
    return {base, length, 2'b00, zero_based, 2'b00, invalidate, write, pd, key, valid};
  endfunction

  // random lookup against the small set of entries below
  task automatic random_lookup(int s, int bank);
    int          index;
    logic [127:0] entry;
    logic [63:0] to;
    logic [13:0] len;
    logic [31:0] stag;
    logic [15:0] pd;
    index = (bank >= 0) ? (4 * $urandom_range(0, 3) + bank) : $urandom_range(0, 15);
    entry = table_model[index];
    stag = {14'd0, 10'(index), entry[8:1]};
    pd = entry[24:9];
    case ($urandom_range(0, 11))
      0: stag[7:0] = ~stag[7:0];
      1: pd = ~pd;
      2: stag[31:18] = 14'(1);
      default: begin
      end
    endcase
    len = ($urandom_range(0, 5) == 0) ? 14'd0 : 14'($urandom_range(1, 8192));
    if (entry[29]) begin
      to = {32'd0, entry[63:32]} - 64'($urandom_range(0, 9000));
    end else begin
      to = entry[127:64] + {32'd0, entry[63:32]} - 64'($urandom_range(0, 9000));
    end
    if ($urandom_range(0, 7) == 0) begin
      to = entry[29] ? {32'd0, entry[63:32]} : entry[127:64] + {32'd0, entry[63:32]};
    end
    lookup(s, 1'b0, stag, to, len, pd);
  endtask

  // keeps about two requests waiting per slice, made from the current table
  task automatic feed_lookups(int bank);
    for (int s = 0; s < 4; s++) begin
      int outstanding;
      outstanding = int'(placements[s].size()) - placement_done[s] + int'(sent[s].size()) + int'(granted[s].size());
      if (to_send[s].size() < 2 && outstanding < 32 && $urandom_range(0, 3) != 0) begin
        random_lookup(s, bank);
      end
    end
  endtask

  task automatic fill_entries();
    for (int index = 0; index < 16; index++) begin
      logic [63:0] base;
      base = {$urandom, $urandom};
      if (index % 5 == 0) begin
        base = 64'hffff_ffff_ffff_f000;
      end
      update(0, index, make_entry(1'b1, 8'($urandom), 16'($urandom), index % 7 != 3, index % 2 == 0,
                                  index % 3 != 0, 32'($urandom_range(1, 1 << 20)), base));
    end
  endtask

  task automatic drain();
    int idle;
    idle = 0;
    while (idle < 20) begin
      @(posedge clk);
      idle = 0;
      for (int s = 0; s < 4; s++) begin
        idle = idle + int'(to_send[s].size()) + int'(sent[s].size()) + int'(granted[s].size());
      end
      idle = (idle == 0) ? 20 : 0;
    end
    repeat (10) @(posedge clk);
  endtask

  int clear_cycles = 0;

  always @(posedge clk) begin
    if (rst_n && !upd_ready && !table_ready) begin
      clear_cycles <= clear_cycles + 1;
    end
  end

  int cover_conflict_wait = 0;
  int cover_fence_wait = 0;
  int cover_write_race = 0;
  int cover_read_before_clear = 0;

  // a stream of passing lookups of one entry from slice 2, with the clear
  // landing among them, so that some read the entry in the four cycles
  // before the clear and are answered after it
  task automatic fence_race(int delay);
    int          index;
    logic [127:0] entry;
    index = 4 * $urandom_range(0, 3) + 1;
    entry = make_entry(1'b1, 8'($urandom), 16'($urandom), 1'b1, 1'b1, 1'b1, 32'h0001_0000, {$urandom, $urandom});
    update(0, index, entry);
    slow_finish = 80;
    fork
      begin
        repeat (40) begin
          lookup(2, 1'b0, {14'd0, 10'(index), entry[8:1]}, 64'($urandom_range(0, 4096)), 14'd64, entry[24:9]);
          @(posedge clk);
        end
      end
      begin
        repeat (delay) @(posedge clk);
        clear_index = index;
        clear_cycle = -1;
        update(1, index, '0);
        @(negedge clk);
        while (!upd_ready) begin
          @(negedge clk);
        end
        if (clear_cycle < 0) begin
          fail("raced invalidation completed without a clear");
        end else begin
          check_fence("raced invalidation");
          foreach (placements[2][i]) begin
            if (placements[2][i].passed && placements[2][i].grant_cycle < clear_cycle &&
                placements[2][i].grant_cycle >= clear_cycle - 4 && placements[2][i].answer_cycle > clear_cycle) begin
              cover_read_before_clear++;
            end
          end
        end
      end
    join
    drain();
    slow_finish = 0;
  endtask

  initial begin
    int start;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("broken=%d", broken));
    void'($urandom(seed));
    for (int i = 0; i < 1024; i++) begin
      table_model[i] = '0;
    end
    for (int s = 0; s < 4; s++) begin
      grant_count[s] = 0;
      finish_next[s] = 0;
      placement_done[s] = 0;
      group_size[s] = 0;
      inv_answer_cycle[s] = -1;
    end

    // reset and table clear
    repeat (4) @(posedge clk);
    for (int i = 0; i < 1024; i++) begin
      table_model[i] = {$urandom, $urandom, $urandom, $urandom};
    end
    rst_n <= 1'b1;
    @(negedge clk);
    while (!upd_ready) begin
      @(negedge clk);
    end
    if (clear_cycles < 256) begin
      fail($sformatf("upd_ready after %0d cycles, before the table clear", clear_cycles));
    end
    for (int i = 0; i < 1024; i++) begin
      if (table_model[i][0]) begin
        fail($sformatf("entry %0d valid after the clear", i));
        break;
      end
    end

    fill_entries();

    // latency: each slice on its own bank, one lookup per cycle
    measure_latency = 1'b1;
    repeat (200) begin
      for (int s = 0; s < 4; s++) begin
        random_lookup(s, s);
      end
    end
    drain();
    measure_latency = 1'b0;
    $display("FIGURE lookup_latency_cycles min %0d max %0d", latency_min, latency_max);
    if (latency_min != 7 || latency_max != 7) begin
      fail("lookup latency without conflict is not 7");
    end

    // conflicts: every slice on bank 0, round robin and order
    begin
      int grants_before [4];
      for (int s = 0; s < 4; s++) begin
        grants_before[s] = grant_count[s];
      end
      repeat (100) begin
        for (int s = 0; s < 4; s++) begin
          random_lookup(s, 0);
        end
      end
      drain();
      for (int s = 0; s < 4; s++) begin
        if (grant_count[s] - grants_before[s] != 100) begin
          fail($sformatf("slice %0d got %0d grants of 100", s, grant_count[s] - grants_before[s]));
        end
      end
      if (max_grant_gap > 5) begin
        fail($sformatf("a waiting slice was passed over for %0d grants", max_grant_gap));
      end
    end

    // table writes racing lookups of the same entries
    fork
      begin
        repeat (60) begin
          int index;
          index = $urandom_range(0, 15);
          update(0, index, make_entry(1'b1, 8'($urandom), table_model[index][24:9], 1'b1, 1'b1,
                                      1'b1, 32'($urandom_range(1, 1 << 20)), {$urandom, $urandom}));
          cover_write_race++;
        end
      end
      begin
        repeat (600) begin
          feed_lookups(-1);
          @(posedge clk);
        end
      end
    join
    drain();
    fill_entries();

    // invalidation from the update port against placements in flight
    repeat (3) begin
      int index;
      index = $urandom_range(0, 15);
      fork
        begin
          repeat (200) begin
            feed_lookups(-1);
            @(posedge clk);
          end
        end
        begin
          repeat (20) @(posedge clk);
          clear_index = index;
          clear_cycle = -1;
          update(1, index, '0);
          @(negedge clk);
          while (!upd_ready) begin
            @(negedge clk);
          end
          if (clear_cycle < 0) begin
            fail("invalidation completed without a clear");
          end else begin
            cover_fence_wait += cycle - clear_cycle;
            check_fence("update invalidation");
          end
        end
      join
      drain();
      fill_entries();
    end

    // invalidation landing among lookups of its own entry
    for (int delay = 4; delay < 12; delay++) begin
      fence_race(delay);
    end
    fill_entries();

    // Send with Invalidate from slice 1, with a refused one first
    begin
      int          index;
      logic [127:0] entry;
      index = 4;
      entry = table_model[index];
      fork
        begin
          repeat (200) begin
            feed_lookups(-1);
            @(posedge clk);
          end
        end
        begin
          repeat (10) @(posedge clk);
          lookup(1, 1'b1, {14'd0, 10'(index), ~entry[8:1]}, '0, '0, entry[24:9]);
          repeat (10) @(posedge clk);
          clear_index = index;
          clear_cycle = -1;
          inv_answer_cycle[1] = -1;
          lookup(1, 1'b1, {14'd0, 10'(index), entry[8:1]}, '0, '0, entry[24:9]);
          @(negedge clk);
          while (inv_answer_cycle[1] < 0 || inv_answer_status[1] != 0) begin
            @(negedge clk);
          end
          if (clear_cycle < 0) begin
            fail("Send with Invalidate answered without a clear");
          end else begin
            check_fence("Send with Invalidate");
          end
        end
      join
      drain();
      if (table_model[index][0]) begin
        fail("entry still valid after Send with Invalidate");
      end
    end

    repeat (100) @(posedge clk);
    for (int s = 0; s < 4; s++) begin
      if (sent[s].size() != 0 || granted[s].size() != 0) begin
        fail($sformatf("slice %0d has %0d lookups unanswered", s, sent[s].size() + granted[s].size()));
      end
    end

    $display("FIGURE fence_completion_after_last_finish_cycles max %0d", fence_slack_max);
    $display("COVER joined_runs=%0d", cover_joined);
    if (cover_joined == 0) begin
      fail("no run retired more than one lookup");
    end
    $display("COVER answers=%0d status0=%0d status1=%0d status2=%0d status3=%0d status4=%0d status5=%0d write_races=%0d fence_cycles=%0d read_before_clear=%0d",
             answers_checked, status_seen[0], status_seen[1], status_seen[2], status_seen[3], status_seen[4], status_seen[5],
             cover_write_race, cover_fence_wait, cover_read_before_clear);
    if (cover_read_before_clear == 0) begin
      fail("no lookup read the entry in the four cycles before a clear");
    end
    if (errors == 0) begin
      $display("PASS rfe_stag_xbar_tb");
    end else begin
      $display("FAIL rfe_stag_xbar_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    repeat (200000) @(posedge clk);
    fail("timeout");
    $display("FAIL rfe_stag_xbar_tb: timeout");
    $finish;
  end

endmodule
