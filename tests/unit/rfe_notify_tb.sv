module rfe_notify_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #1 clk = ~clk;

  logic [3:0]        evt_valid = '0;
  logic [3:0]        evt_ready;
  logic [3:0][127:0] evt_data = '0;
  logic [3:0]        run_accept = '0;
  logic [3:0]        run_done = '0;
  logic [3:0][1:0]   run_done_kind = '0;
  logic [3:0]        run_done_error = '0;
  logic [3:0][15:0]  run_done_offset = '0;
  logic [3:0][4:0]   ring_size = '{default: 5'd16};
  logic              ntf_valid;
  logic              ntf_ready = 1'b0;
  logic [127:0]      ntf_data;

  rfe_notify dut (.*);

  int unsigned seed = 1;
  int          broken = 0;
  int          errors = 0;
  int          cycle = 0;
  int          messages_wanted = 300;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void fail(string message);
    errors++;
    if (errors < 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  // one message is some runs followed by its event

  typedef struct {
    int           runs;
    int           kinds [3];
    logic [127:0] data;
    int           last_run;
    int           ring_offset;
  } message_t;

  message_t plan [4][$];
  message_t expect_queue [4][$];

  typedef struct {
    int  kind;
    bit  error;
    int  offset;
    int  message;
  } run_t;

  run_t runs_accepted [4][$];
  int   runs_completed [4];
  int   run_total [4];
  bit   message_error [4][int];
  int   ring_next [4];
  int   waiting_wins [4] = '{default: 0};

  // slice side: accept the runs of a message on consecutive cycles, then
  // present its event, which may share the cycle of the last run

  int run_index [4];
  bit broken_done = 1'b0;

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      run_accept[s] <= 1'b0;
      if (evt_valid[s] && evt_ready[s]) begin
        expect_queue[s].push_back(plan[s].pop_front());
        evt_valid[s] <= 1'b0;
        run_index[s] = 0;
      end else if (!evt_valid[s] && rst_n && plan[s].size() != 0 && $urandom_range(0, 2) != 0) begin
        bit send_event;
        bit cut_short;
        send_event = run_index[s] == plan[s][0].runs;
        // the broken slice presents one event before its last run
        cut_short = broken == 1 && s == 2 && !broken_done && plan[s][0].runs != 0 && run_index[s] == plan[s][0].runs - 1;
        if (!send_event && !cut_short) begin
          run_t run;
          run.kind = plan[s][0].kinds[run_index[s]];
          run.error = $urandom_range(0, 11) == 0;
          run.offset = ring_next[s];
          // a ring run takes the units of its event's length
          if (run.kind == 1) begin
            plan[s][0].ring_offset = ring_next[s];
            ring_next[s] = (ring_next[s] + (int'(plan[s][0].data[102:89]) + 31) / 32) & 16'hffff;
          end
          runs_accepted[s].push_back(run);
          run_accept[s] <= 1'b1;
          run_index[s]++;
          run_total[s]++;
          send_event = run_index[s] == plan[s][0].runs && $urandom_range(0, 1) == 0;
        end
        if (send_event || cut_short) begin
          plan[s][0].last_run = run_total[s] + plan[s][0].runs - run_index[s];
          if (cut_short) begin
            broken_done = 1'b1;
          end
          evt_valid[s] <= 1'b1;
          evt_data[s] <= plan[s][0].data;
        end
      end
    end
  end

  // write port side: runs complete in order

  int complete_at [4];

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      run_done[s] <= 1'b0;
      if (rst_n && runs_completed[s] < int'(runs_accepted[s].size())) begin
        if (complete_at[s] == 0) begin
          complete_at[s] = cycle + int'($urandom_range(1, 30));
        end
        if (cycle >= complete_at[s] && !run_done[s]) begin
          run_t run;
          run = runs_accepted[s][runs_completed[s]];
          run_done[s] <= 1'b1;
          run_done_kind[s] <= 2'(run.kind);
          run_done_error[s] <= run.error;
          run_done_offset[s] <= 16'(run.offset);
          complete_at[s] = 0;
        end
      end
      if (run_done[s]) begin
        runs_completed[s]++;
      end
    end
  end

  // completion engine side

  int         ntf_count = 0;
  int         streak_slice = -1;
  int         streak = 0;
  int         max_streak = 0;
  int         cover_error = 0;
  int         cover_ring = 0;
  int         cover_wait = 0;
  int         cover_zero_length = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      ntf_ready <= $urandom_range(0, 3) != 0;
    end
    if (rst_n && ntf_valid && ntf_ready) begin
      int       s;
      message_t m;
      bit       error;
      logic [127:0] want;
      s = ntf_data[5:4];
      if (expect_queue[s].size() == 0) begin
        fail($sformatf("notification for slice %0d with no event", s));
      end else begin
        m = expect_queue[s].pop_front();
        if (runs_completed[s] < m.last_run) begin
          fail($sformatf("slice %0d notified with %0d of %0d runs complete", s, runs_completed[s], m.last_run));
        end
        error = 1'b0;
        for (int r = m.last_run - m.runs; r < m.last_run; r++) begin
          error = error | runs_accepted[s][r].error;
        end
        want = m.data;
        want[5:4] = 2'(s);
        if (error && want[21:19] == 3'd0) begin
          want[21:19] = 3'd6;
          cover_error++;
        end
        if ((m.data[3:0] == 4'd2 || m.data[3:0] == 4'd3) && m.data[102:89] != 14'd0) begin
          want[118:103] = 16'(m.ring_offset);
          cover_ring++;
        end else if (m.data[3:0] == 4'd2 || m.data[3:0] == 4'd3) begin
          cover_zero_length++;
        end
        if (ntf_data != want) begin
          fail($sformatf("slice %0d notification %h, expected %h", s, ntf_data, want));
        end
        ntf_count++;
        if (s == streak_slice) begin
          streak++;
        end else begin
          streak_slice = s;
          streak = 1;
        end
      end
    end
    if (rst_n && ntf_valid && !ntf_ready) begin
      cover_wait++;
    end
  end

  // a slice that keeps winning while another has a word waiting breaks
  // round robin. Winners are counted where the arbiter takes them, because
  // the output register and its skid hold up to two words taken earlier.
  always @(posedge clk) begin
    if (rst_n && dut.take != 4'd0) begin
      for (int other = 0; other < 4; other++) begin
        if (!dut.take[other] && dut.waiting[other]) begin
          waiting_wins[other]++;
          if (waiting_wins[other] > 3) begin
            fail($sformatf("slice %0d passed over %0d times", other, waiting_wins[other]));
          end
        end else if (dut.take[other]) begin
          waiting_wins[other] = 0;
        end
      end
    end
  end

  function automatic message_t make_message(int s);
    message_t m;
    int       kind;
    m.runs = $urandom_range(0, 3);
    m.last_run = 0;
    m.ring_offset = 0;
    kind = $urandom_range(1, 4);
    m.data = {$urandom, $urandom, $urandom, $urandom};
    m.data[127:123] = '0;
    m.data[118:103] = '0;
    m.data[5:4] = '0;
    m.data[3:0] = 4'(kind);
    m.data[21:19] = ($urandom_range(0, 3) == 0) ? 3'($urandom_range(1, 5)) : 3'd0;
    for (int r = 0; r < 3; r++) begin
      m.kinds[r] = (r == 0 && (kind == 2 || kind == 3)) ? 1 : ((kind == 1) ? 0 : 2);
    end
    if ((kind == 2 || kind == 3) && m.runs == 0) begin
      m.runs = 1;
    end
    // a zero-length Send or piece has no ring run, only drops if any
    if ((kind == 2 || kind == 3) && $urandom_range(0, 5) == 0) begin
      m.data[102:89] = '0;
      m.runs = $urandom_range(0, 2);
      m.kinds[0] = 2;
    end
    return m;
  endfunction

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("broken=%d", broken));
    void'($urandom(seed));
    for (int s = 0; s < 4; s++) begin
      runs_completed[s] = 0;
      run_total[s] = 0;
      ring_next[s] = 0;
      run_index[s] = 0;
      complete_at[s] = 0;
      for (int i = 0; i < messages_wanted; i++) begin
        plan[s].push_back(make_message(s));
      end
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    fork
      begin
        wait (ntf_count == 4 * messages_wanted);
        repeat (20) @(posedge clk);
      end
      begin
        repeat (100000) @(posedge clk);
        fail($sformatf("timeout with %0d notifications", ntf_count));
      end
    join_any
    disable fork;

    $display("COVER notifications=%0d write_errors=%0d ring_offsets=%0d zero_length_ring_events=%0d ready_waits=%0d",
             ntf_count, cover_error, cover_ring, cover_zero_length, cover_wait);
    if (cover_zero_length == 0) begin
      fail("no zero-length event of kind 2 or 3");
    end
    if (errors == 0) begin
      $display("PASS rfe_notify_tb");
    end else begin
      $display("FAIL rfe_notify_tb: %0d errors", errors);
    end
    $finish;
  end

endmodule
