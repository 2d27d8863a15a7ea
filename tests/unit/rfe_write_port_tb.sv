module rfe_write_port_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         port_ready = 1'b0;

  logic         plc_valid = 1'b0;
  logic         plc_ready;
  logic         plc_first = 1'b0;
  logic         plc_last = 1'b0;
  logic [1:0]   plc_kind = '0;
  logic [63:0]  plc_addr = '0;
  logic [13:0]  plc_len = '0;
  logic [255:0] plc_data = '0;
  logic [5:0]   plc_bytes = '0;
  logic [4:0]   plc_lookups = '0;

  logic [63:12] ring_base = '0;
  logic [4:0]   ring_size = 5'd7;
  logic [15:0]  ring_rd = '0;
  logic [15:0]  ring_wr;

  logic         dma_awvalid;
  logic         dma_awready = 1'b0;
  logic [63:0]  dma_awaddr;
  logic [7:0]   dma_awlen;
  logic [2:0]   dma_awsize;
  logic [1:0]   dma_awburst;
  logic         dma_wvalid;
  logic         dma_wready = 1'b0;
  logic [255:0] dma_wdata;
  logic [31:0]  dma_wstrb;
  logic         dma_wlast;
  logic         dma_bvalid = 1'b0;
  logic         dma_bready;
  logic [1:0]   dma_bresp = '0;

  logic         run_accept;
  logic         run_done;
  logic [1:0]   run_done_kind;
  logic         run_done_error;
  logic [15:0]  run_done_offset;
  logic [4:0]   run_done_lookups;

  rfe_write_port dut (.*);

  always #1 clk = ~clk;

  // test knobs

  int unsigned seed = 1;
  int          runs_wanted = 400;
  int          broken = 0;
  bit          broken_sent = 1'b0;
  int          errors = 0;

  // reference of the runs sent

  typedef struct {
    int          kind;
    logic [63:0] addr;
    int          len;
    int          offset;
    int          bursts_left;
    bit          error;
    bit          issued;
    int          lookups;
  } run_t;

  run_t        runs [$];
  int          runs_sent = 0;
  int          runs_done = 0;
  int          accepts = 0;
  byte         expect_byte [logic [63:0]][$];
  int          model_wr = 0;
  int          ring_units_used = 0;

  // coverage

  int cover_split = 0;
  int cover_ring_wrap = 0;
  int cover_ring_stall = 0;
  int cover_partial_strobe = 0;
  int cover_w_stall = 0;
  int cover_aw_stall = 0;
  int cover_errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors < 10) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // RING_SIZE is 9 to 16, and the port takes a value outside that range as
  // the nearest legal one
  function automatic int ring_mask();
    int size;
    size = (ring_size < 9) ? 9 : ((ring_size > 16) ? 16 : int'(ring_size));
    return (1 << size) - 1;
  endfunction

  function automatic logic [63:0] ring_byte_addr(int offset, int index);
    int unit;
    unit = (offset + index / 32) & ring_mask();
    return {ring_base, 12'd0} + 64'(unit) * 64'd32 + 64'(index % 32);
  endfunction

  // placement driver

  task automatic send_run(int kind, logic [63:0] addr, int len, bit ragged);
    byte  bytes [$];
    int   sent;
    run_t run;
    int   units;

    for (int i = 0; i < len; i++) begin
      bytes.push_back(byte'($urandom));
    end
    run.kind = kind;
    run.addr = addr;
    run.len = len;
    run.offset = 0;
    run.error = 1'b0;
    run.issued = 1'b0;
    run.bursts_left = 0;
    run.lookups = (kind == 1) ? 0 : int'($urandom_range(1, 31));
    if (kind == 1) begin
      units = (len + 31) / 32;
      run.offset = model_wr;
      model_wr = (model_wr + units) & ring_mask();
    end
    if (kind != 2 && len > 0) begin
      logic [11:0] page;
      page = (kind == 1) ? 12'((run.offset % 128) * 32) : addr[11:0];
      run.bursts_left = (int'(page) + len - 1) / 4096 + 1;
      if (run.bursts_left > 1) begin
        cover_split++;
      end
      if (kind == 1 && ((run.offset & ring_mask()) + units) > ring_mask() + 1) begin
        cover_ring_wrap++;
      end
      for (int i = 0; i < len; i++) begin
        logic [63:0] where;
        where = (kind == 1) ? ring_byte_addr(run.offset, i) : addr + 64'(i);
        expect_byte[where].push_back(bytes[i]);
      end
    end
    runs.push_back(run);
    runs_sent++;

    // the broken run carries one byte other than the one expected
    if (broken == 1 && runs_sent >= 20 && !broken_sent && kind == 0) begin
      bytes[len / 2] = ~bytes[len / 2];
      broken_sent = 1'b1;
    end

    // beats are driven at the falling edge and ready is read there, since
    // it holds from one rising edge to the next
    sent = 0;
    do begin
      int count;
      bit taken;
      count = (kind == 2 || len == 0) ? 0 : (ragged ? int'($urandom_range(1, 32)) : 32);
      if (count > int'(bytes.size()) - sent) begin
        count = bytes.size() - sent;
      end
      @(negedge clk);
      plc_valid = 1'b1;
      plc_first = sent == 0;
      plc_kind = 2'(kind);
      plc_addr = addr;
      plc_len = 14'(len);
      plc_bytes = 6'(count);
      plc_lookups = (sent == 0) ? 5'(run.lookups) : 5'($urandom);
      // the broken run reports one lookup more than it retires
      if (broken == 3 && runs_sent == 30 && sent == 0) begin
        plc_lookups = plc_lookups + 5'd1;
      end
      plc_last = (sent + count) >= int'(bytes.size()) || kind == 2;
      for (int lane = 0; lane < 32; lane++) begin
        plc_data[8 * lane +: 8] = (lane < count) ? bytes[sent + lane] : 8'hee;
      end
      do begin
        taken = plc_ready;
        if (!taken && !abort_send) begin
          @(negedge clk);
        end
      end while (!taken && !abort_send);
      sent = sent + count;
      // the broken steady run leaves one idle cycle on plc
      if (abort_send || (!steady && $urandom_range(0, 3) == 0) || (steady && broken == 2 && sent == 2048)) begin
        @(negedge clk);
        plc_valid = 1'b0;
      end
    end while (sent < int'(bytes.size()) && kind != 2 && !abort_send);
  endtask

  // AXI slave

  typedef struct {
    logic [63:0] addr;
    int          beats;
  } burst_t;

  burst_t burst_queue [$];
  int     burst_run [$];
  int     b_due [$];
  int     b_run [$];
  int     cycle = 0;
  int     w_beat = 0;
  int     aw_run_index = 0;
  int     aw_bursts_left_of_run = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      dma_awready <= steady || ($urandom_range(0, 9) < 6);
      dma_wready <= steady || ($urandom_range(0, 9) < 7);
      if (dma_awvalid && !dma_awready) begin
        cover_aw_stall++;
      end
      if (dma_wvalid && !dma_wready) begin
        cover_w_stall++;
      end
    end
  end

  // outputs must hold while not accepted

  logic         held_awvalid;
  logic [63:0]  held_awaddr;
  logic [7:0]   held_awlen;
  logic         held_wvalid;
  logic [255:0] held_wdata;
  logic [31:0]  held_wstrb;
  logic         held_wlast;

  always @(posedge clk) begin
    if (rst_n) begin
      if (held_awvalid && (!dma_awvalid || dma_awaddr != held_awaddr || dma_awlen != held_awlen)) begin
        fail("AW changed while not accepted");
      end
      if (held_wvalid && (!dma_wvalid || dma_wdata != held_wdata || dma_wstrb != held_wstrb || dma_wlast != held_wlast)) begin
        fail("W changed while not accepted");
      end
    end
    held_awvalid <= rst_n && dma_awvalid && !dma_awready;
    held_awaddr <= dma_awaddr;
    held_awlen <= dma_awlen;
    held_wvalid <= rst_n && dma_wvalid && !dma_wready;
    held_wdata <= dma_wdata;
    held_wstrb <= dma_wstrb;
    held_wlast <= dma_wlast;
  end

  function automatic int next_issuing_run();
    while (aw_run_index < int'(runs.size()) && (runs[aw_run_index].kind == 2 || runs[aw_run_index].len == 0)) begin
      aw_run_index++;
    end
    return aw_run_index;
  endfunction

  always @(posedge clk) begin
    if (rst_n && dma_awvalid && dma_awready) begin
      burst_t burst;
      int     index;
      burst.addr = dma_awaddr;
      burst.beats = int'(dma_awlen) + 1;
      if (dma_awsize != 3'd5 || dma_awburst != 2'd1) begin
        fail("awsize or awburst");
      end
      if ((int'(dma_awaddr[11:0]) / 32 + burst.beats) > 128) begin
        fail($sformatf("burst at %h of %0d beats crosses 4 KB", dma_awaddr, burst.beats));
      end
      index = next_issuing_run();
      if (index >= int'(runs.size())) begin
        fail("AW without a run");
      end else begin
        if (aw_bursts_left_of_run == 0) begin
          aw_bursts_left_of_run = runs[index].bursts_left;
        end
        aw_bursts_left_of_run--;
        burst_run.push_back(index);
        if (aw_bursts_left_of_run == 0) begin
          aw_run_index++;
        end
      end
      burst_queue.push_back(burst);
    end
  end

  // W may run ahead of its AW, so beats wait here for their burst

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strb;
    logic         last;
  } beat_t;

  beat_t w_queue [$];

  always @(posedge clk) begin
    if (rst_n && dma_wvalid && dma_wready) begin
      beat_t beat;
      beat.data = dma_wdata;
      beat.strb = dma_wstrb;
      beat.last = dma_wlast;
      w_queue.push_back(beat);
    end
    while (w_queue.size() != 0 && burst_queue.size() != 0) begin
      beat_t       beat;
      logic [63:0] beat_addr;
      beat = w_queue.pop_front();
      beat_addr = {burst_queue[0].addr[63:5], 5'd0} + 64'(w_beat) * 64'd32;
      if (beat.strb != 32'hffffffff) begin
        cover_partial_strobe++;
      end
      for (int lane = 0; lane < 32; lane++) begin
        if (beat.strb[lane]) begin
          logic [63:0] where;
          where = beat_addr + 64'(lane);
          if (w_beat == 0 && lane < int'(burst_queue[0].addr[4:0])) begin
            fail("strobe below the burst address");
          end
          if (!expect_byte.exists(where) || expect_byte[where].size() == 0) begin
            fail($sformatf("unexpected byte at %h", where));
          end else begin
            if (expect_byte[where][0] != beat.data[8 * lane +: 8]) begin
              fail($sformatf("byte at %h is %h, expected %h", where, beat.data[8 * lane +: 8], expect_byte[where][0]));
            end
            void'(expect_byte[where].pop_front());
            if (expect_byte[where].size() == 0) begin
              expect_byte.delete(where);
            end
          end
        end
      end
      w_beat++;
      if (beat.last != (w_beat == burst_queue[0].beats)) begin
        fail($sformatf("wlast at beat %0d of %0d", w_beat, burst_queue[0].beats));
      end
      if (w_beat == burst_queue[0].beats) begin
        void'(burst_queue.pop_front());
        w_beat = 0;
        b_due.push_back(cycle + int'($urandom_range(1, 12)));
        b_run.push_back(burst_run.pop_front());
      end
    end
  end

  // write responses, a few of them errors

  always @(posedge clk) begin
    if (!rst_n) begin
      dma_bvalid <= 1'b0;
    end else begin
      if (dma_bvalid && dma_bready) begin
        dma_bvalid <= 1'b0;
      end
      if ((!dma_bvalid || dma_bready) && b_due.size() != 0 && b_due[0] <= cycle) begin
        int index;
        bit error;
        void'(b_due.pop_front());
        index = b_run.pop_front();
        error = $urandom_range(0, 29) == 0;
        dma_bvalid <= 1'b1;
        dma_bresp <= error ? 2'b10 : 2'b00;
        if (error) begin
          runs[index].error = 1'b1;
          cover_errors++;
        end
        runs[index].bursts_left--;
      end
    end
  end

  // run completion and ring reader

  int done_index = 0;
  int ring_free_at [$];
  int ring_free_units [$];

  always @(posedge clk) begin
    if (rst_n) begin
      if (run_accept) begin
        accepts++;
      end
      if (run_done) begin
        if (done_index >= int'(runs.size())) begin
          fail("completion without a run");
        end else begin
          run_t run;
          run = runs[done_index];
          if (int'(run_done_kind) != run.kind) begin
            fail($sformatf("run %0d completed with kind %0d", done_index, run_done_kind));
          end
          if (run.kind != 2 && run.len > 0 && run.bursts_left != 0) begin
            fail($sformatf("run %0d completed with %0d bursts unanswered", done_index, run.bursts_left));
          end
          if (int'(run_done_lookups) != run.lookups) begin
            fail($sformatf("run %0d retired %0d lookups, expected %0d", done_index, run_done_lookups, run.lookups));
          end
          if (run_done_error != run.error) begin
            fail($sformatf("run %0d error flag %0d", done_index, run_done_error));
          end
          if (run.kind == 1) begin
            if (int'(run_done_offset) != run.offset) begin
              fail($sformatf("ring run %0d at offset %0d, expected %0d", done_index, run_done_offset, run.offset));
            end
            ring_free_at.push_back(cycle + int'($urandom_range(0, 300)));
            ring_free_units.push_back((run.len + 31) / 32);
          end
        end
        done_index++;
        runs_done++;
      end
      if (ring_free_at.size() != 0 && ring_free_at[0] <= cycle) begin
        void'(ring_free_at.pop_front());
        ring_rd <= 16'((int'(ring_rd) + ring_free_units.pop_front()) & ring_mask());
      end
      if (dut.start_beat && dut.head.kind == 2'd1 && !dut.ring_room) begin
        cover_ring_stall++;
      end
    end
  end

  task automatic send_batch(int count);
    for (int r = 0; r < count && !abort_send; r++) begin
      logic [63:0] addr;
      int          len;
      int          pick;
      int          kind;
      pick = $urandom_range(0, 9);
      addr = {$urandom, $urandom};
      if ($urandom_range(0, 2) == 0) begin
        addr[11:0] = 12'(4096 - $urandom_range(1, 96));
      end
      len = (pick < 3) ? $urandom_range(1, 96) : $urandom_range(1, 8192);
      if (pick < 6) begin
        kind = 0;
      end else if (pick < 9) begin
        kind = 1;
        len = ($urandom_range(0, 7) == 0) ? 8192 : $urandom_range(1, 1500);
      end else begin
        kind = 2;
        len = 0;
      end
      if (kind != 2 && $urandom_range(0, 39) == 0) begin
        len = 0;
        cover_empty_run++;
      end
      send_run(kind, addr, len, $urandom_range(0, 4) == 0);
    end
    @(negedge clk);
    plc_valid = 1'b0;
  endtask

  task automatic finish_batch();
    fork
      begin
        wait (runs_done == runs_sent);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (400000) @(posedge clk);
        fail("timeout waiting for runs to complete");
      end
    join_any
    disable fork;
    if (expect_byte.num() != 0) begin
      fail($sformatf("%0d host bytes never written", expect_byte.num()));
    end
    if (accepts != runs_sent) begin
      fail($sformatf("run_accept counted %0d of %0d runs", accepts, runs_sent));
    end
  endtask

  // the DMA engine is reset with rst_n, so the models start again empty
  task automatic clear_model();
    runs.delete();
    runs_sent = 0;
    runs_done = 0;
    accepts = 0;
    expect_byte.delete();
    model_wr = 0;
    burst_queue.delete();
    burst_run.delete();
    b_due.delete();
    b_run.delete();
    w_queue.delete();
    w_beat = 0;
    aw_run_index = 0;
    aw_bursts_left_of_run = 0;
    done_index = 0;
    ring_free_at.delete();
    ring_free_units.delete();
    ring_rd <= '0;
  endtask

  bit abort_send = 1'b0;

  // steady traffic: the host is always ready and plc is never idle, so a
  // run must leave as one W beat in every cycle
  bit steady = 1'b0;
  int steady_first = -1;
  int steady_last = -1;
  int steady_beats = 0;

  always @(posedge clk) begin
    if (rst_n && steady && dma_wvalid && dma_wready) begin
      if (steady_first < 0) begin
        steady_first = cycle;
      end
      steady_last = cycle;
      steady_beats++;
    end
  end
  int cover_mid_burst_reset = 0;
  int cover_empty_run = 0;

  // a port that stops for good ends the run, since the driver may then
  // wait for plc_ready for ever
  int last_done = 0;
  int idle_cycles = 0;

  always @(posedge clk) begin
    if (!rst_n || runs_done != last_done || runs_done == runs_sent) begin
      idle_cycles = 0;
    end else begin
      idle_cycles++;
    end
    last_done = runs_done;
    if (idle_cycles == 100000) begin
      fail($sformatf("no run completed in %0d cycles, %0d of %0d done, ring size %0d", idle_cycles, runs_done, runs_sent, ring_size));
      $display("FAIL rfe_write_port_tb: %0d errors", errors);
      $finish;
    end
  end

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("runs=%d", runs_wanted));
    void'($value$plusargs("broken=%d", broken));
    void'($urandom(seed));
    ring_base = 52'h0_1234_5678_9;
    ring_size = 5'd9;

    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);
    port_ready <= 1'b1;

    // normal traffic, then rst_n in the middle of a W burst, then traffic
    // again from the first cycle after the reset
    send_batch(runs_wanted);
    finish_batch();

    fork
      send_batch(runs_wanted);
      begin
        repeat ($urandom_range(200, 2000)) @(posedge clk);
        wait (dma_wvalid && w_beat > 0);
        @(negedge clk);
        rst_n <= 1'b0;
        abort_send = 1'b1;
      end
    join
    abort_send = 1'b0;
    cover_mid_burst_reset++;
    plc_valid <= 1'b0;
    repeat (4) @(posedge clk);
    @(negedge clk);
    if (dma_awvalid || dma_wvalid || plc_ready || dma_bready) begin
      fail("outputs active in reset");
    end
    clear_model();

    // entries of 256 units, the largest, with the sizes below 9 that the
    // register no longer takes. The port must not wait for room that a ring
    // of 128 or 256 units can never give.
    for (int size = 7; size <= 8; size++) begin
      ring_size = 5'(size);
      @(posedge clk);
      rst_n <= 1'b1;
      for (int r = 0; r < 6; r++) begin
        send_run(1, 64'd0, (r % 2 == 0) ? 8192 : int'($urandom_range(1, 8192)), $urandom_range(0, 4) == 0);
      end
      @(negedge clk);
      plc_valid = 1'b0;
      finish_batch();
      rst_n <= 1'b0;
      repeat (4) @(posedge clk);
      clear_model();
    end

    // a larger ring whose bursts carry out of bits 20:12 of its base
    ring_base = {22'h12345, 21'h1fffff, 9'h1fc};
    ring_size = 5'd10;
    @(posedge clk);
    rst_n <= 1'b1;
    send_batch(runs_wanted / 2);
    finish_batch();

    // runs whose bursts carry past a 16 MB, a 1 TB and a 16 TB boundary,
    // the first one right after it is loaded
    send_run(0, 64'h0000_1234_00ff_ffc0, 200, 1'b0);
    send_run(0, 64'h0000_00ff_ffff_f7e3, 5000, 1'b1);
    send_run(0, 64'h0000_0fff_ffff_ffc0, 200, 1'b0);
    @(negedge clk);
    plc_valid = 1'b0;
    finish_batch();

    // throughput, a 4 KB run at host offset 5 in 129 W beats
    steady = 1'b1;
    repeat (4) @(posedge clk);
    send_run(0, 64'h0000_0040_0000_1005, 4096, 1'b0);
    @(negedge clk);
    plc_valid = 1'b0;
    finish_batch();
    steady = 1'b0;
    $display("FIGURE w_beats %0d in %0d cycles", steady_beats, steady_last - steady_first + 1);
    if (steady_beats != 129 || steady_last - steady_first + 1 != steady_beats) begin
      fail("W beats of a steady run are not back to back");
    end

    $display("COVER split=%0d ring_wrap=%0d ring_stall_cycles=%0d partial_strobes=%0d w_stalls=%0d aw_stalls=%0d b_errors=%0d empty_runs=%0d mid_burst_resets=%0d",
             cover_split, cover_ring_wrap, cover_ring_stall, cover_partial_strobe, cover_w_stall, cover_aw_stall, cover_errors, cover_empty_run, cover_mid_burst_reset);
    if (cover_split == 0 || cover_ring_wrap == 0 || cover_ring_stall == 0 || cover_errors == 0 || cover_empty_run == 0) begin
      fail("a case was not covered");
    end
    if (errors == 0) begin
      $display("PASS rfe_write_port_tb");
    end else begin
      $display("FAIL rfe_write_port_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
