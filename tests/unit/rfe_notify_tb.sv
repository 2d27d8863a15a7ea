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

  // run_accept is driven as the first beat of each run would be accepted by
  // the write port, for a notification path that counts run starts
  rfe_notify dut (.*);

  // Runs:
  //   random  every slice, random runs per message, completions 1 to 30
  //           cycles after the start, events held back at random
  //   held    events held back for long, so that their runs and later ones
  //           complete first
  //   room    each ring run completes only after the notification of the
  //           message before it (the host frees ring room on notifications)
  //   full    slice 0 with ring room for 511 one-unit entries and RING_RD
  //           never moving: every one of the 511 must be notified
  //   rate    64-byte Sends on +slices slices, B 11 cycles after wlast,
  //           ntf_ready high: notifications per cycle are measured

  string       mode = "random";
  int unsigned seed = 1;
  int          slices = 4;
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

  typedef struct {
    int           runs;
    int           kinds [3];
    logic [127:0] data;
    int           first_run;
    int           last_run;
    int           ring_offset;
    int           present_at;
  } message_t;

  typedef struct {
    int  kind;
    bit  error;
    int  message;
    int  done_at;
  } run_t;

  message_t plan [4][$];
  message_t held [4][$];
  message_t expect_queue [4][$];
  run_t     runs [4][$];
  int       runs_completed [4];
  int       ring_next [4];
  int       run_index [4];
  int       notified [4];
  int       waiting_wins [4] = '{default: 0};
  int       last_done_at [4];
  int       cover_early = 0;
  int       cover_window = 0;

  function automatic bit slice_on(int s);
    return (mode == "full") ? (s == 0) : (s < slices);
  endfunction

  // slice side
  // A message's runs start one a cycle (every second cycle at rate) and
  // its event is created with its last run, carrying the count of runs
  // started so far. Events wait in four places, as in the slice, and the
  // slice starts no run more than 13 beyond the oldest event still held.

  function automatic int completion_cycle(int s);
    int at;
    case (mode)
      "rate": at = cycle + 16;
      "held": at = cycle + int'($urandom_range(1, 6));
      default: at = cycle + int'($urandom_range(1, 30));
    endcase
    if (at <= last_done_at[s]) begin
      at = last_done_at[s] + 1;
    end
    last_done_at[s] = at;
    return at;
  endfunction

  function automatic int present_delay();
    case (mode)
      "held": return ($urandom_range(0, 3) == 0) ? int'($urandom_range(20, 60)) : 0;
      "room", "full", "rate": return 3;
      default: return ($urandom_range(0, 4) == 0) ? int'($urandom_range(2, 40)) : int'($urandom_range(0, 3));
    endcase
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      run_accept[s] <= 1'b0;
      if (evt_valid[s] && evt_ready[s]) begin
        if (runs_completed[s] > held[s][0].last_run) begin
          cover_early++;
        end
        if (runs_completed[s] > held[s][0].first_run + 16) begin
          cover_window++;
        end
        expect_queue[s].push_back(held[s].pop_front());
      end
      if (rst_n && plan[s].size() != 0 && held[s].size() < 4 && (mode != "rate" || cycle % 2 == 0) &&
          (held[s].size() == 0 || runs[s].size() - held[s][0].last_run < 13) &&
          (mode != "full" || runs[s].size() < 514)) begin
        if (run_index[s] < plan[s][0].runs) begin
          run_t run;
          run.kind = plan[s][0].kinds[(run_index[s] < 2) ? run_index[s] : 2];
          run.error = (mode != "rate") && ($urandom_range(0, 7) == 0);
          run.message = notified[s] + expect_queue[s].size() + held[s].size();
          run.done_at = (mode == "room" || mode == "full") ? 0 : completion_cycle(s);
          if (run.kind == 1) begin
            plan[s][0].ring_offset = ring_next[s];
            ring_next[s] = (ring_next[s] + (int'(plan[s][0].data[102:89]) + 31) / 32) & 16'hffff;
          end
          runs[s].push_back(run);
          run_accept[s] <= 1'b1;
          run_index[s]++;
        end
        if (run_index[s] == plan[s][0].runs) begin
          message_t m;
          m = plan[s].pop_front();
          m.last_run = runs[s].size();
          m.first_run = m.last_run - m.runs;
          m.present_at = cycle + present_delay();
          m.data[110:103] = 8'(m.last_run);
          // the broken slice gives its events counts that leave out their last run
          if (broken == 1 && s == 2 && m.runs != 0) begin
            m.data[110:103] = 8'(m.last_run - 1);
          end
          held[s].push_back(m);
          run_index[s] = 0;
        end
      end
      evt_valid[s] <= 1'b0;
      if (rst_n && held[s].size() != 0 && cycle >= held[s][0].present_at) begin
        evt_valid[s] <= 1'b1;
        evt_data[s] <= held[s][0].data;
      end
    end
  end

  // write port side: runs complete in order. With ring room, a ring run
  // completes once the message before it is notified (room), or only
  // while it fits in 511 units (full).

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      run_done[s] <= 1'b0;
      if (rst_n && runs_completed[s] < runs[s].size()) begin
        run_t run;
        bit   go;
        run = runs[s][runs_completed[s]];
        case (mode)
          "room": go = (run.message == 0 || notified[s] >= run.message) && $urandom_range(0, 1) == 0;
          "full": go = runs_completed[s] < 511 && $urandom_range(0, 2) == 0;
          default: go = cycle >= run.done_at;
        endcase
        if (go) begin
          run_done[s] <= 1'b1;
          run_done_kind[s] <= 2'(run.kind);
          run_done_error[s] <= run.error;
          runs_completed[s]++;
        end
      end
    end
  end

  // completion engine side

  int  ntf_count = 0;
  int  window_count = 0;
  int  cover_error = 0;
  int  cover_ring = 0;
  int  cover_wait = 0;
  int  cover_zero_length = 0;
  int  window_first = 2000;
  int  window_last = 5000;

  always @(posedge clk) begin
    if (rst_n) begin
      ntf_ready <= (mode == "rate") ? 1'b1 : ($urandom_range(0, 3) != 0);
    end
    if (rst_n && ntf_valid && ntf_ready) begin
      int           s;
      message_t     m;
      bit           error;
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
        for (int r = m.first_run; r < m.last_run; r++) begin
          error = error | runs[s][r].error;
        end
        want = m.data;
        want[118:103] = '0;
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
          fail($sformatf("slice %0d message %0d: notification %h, expected %h", s, notified[s], ntf_data, want));
        end
        notified[s]++;
        ntf_count++;
        if (cycle >= window_first && cycle < window_last) begin
          window_count++;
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

  function automatic message_t make_message();
    message_t m;
    int       kind;
    m.runs = $urandom_range(0, 3);
    m.last_run = 0;
    m.first_run = 0;
    m.ring_offset = 0;
    m.present_at = 0;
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
    // a long tagged message, whose runs outlast the window of early errors
    if (mode == "held" && kind == 1 && $urandom_range(0, 3) == 0) begin
      m.runs = $urandom_range(17, 40);
    end
    // a zero-length Send or piece has no ring run, only drops if any
    if ((kind == 2 || kind == 3) && $urandom_range(0, 5) == 0) begin
      m.data[102:89] = '0;
      m.runs = $urandom_range(0, 2);
      m.kinds[0] = 2;
    end
    return m;
  endfunction

  // a Send of 40 bytes, or a one-unit entry: one ring run, status 0
  function automatic message_t make_send(int length);
    message_t m;
    m = make_message();
    m.runs = 1;
    m.kinds[0] = 1;
    m.data[3:0] = 4'd2;
    m.data[21:19] = 3'd0;
    m.data[102:89] = 14'(length);
    return m;
  endfunction

  initial begin
    void'($value$plusargs("mode=%s", mode));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("slices=%d", slices));
    void'($value$plusargs("broken=%d", broken));
    void'($urandom(seed));
    if (mode == "full") begin
      ring_size[0] = 5'd9;
      messages_wanted = 600;
    end else if (mode == "rate") begin
      messages_wanted = 3000;
    end
    for (int s = 0; s < 4; s++) begin
      runs_completed[s] = 0;
      ring_next[s] = 0;
      run_index[s] = 0;
      notified[s] = 0;
      last_done_at[s] = 0;
      if (slice_on(s)) begin
        for (int i = 0; i < messages_wanted; i++) begin
          case (mode)
            "rate": plan[s].push_back(make_send(40));
            "full": plan[s].push_back(make_send(20));
            default: plan[s].push_back(make_message());
          endcase
        end
      end
    end
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;

    if (mode == "full") begin
      repeat (20000) @(posedge clk);
      $display("COVER notifications=%0d runs_started=%0d runs_completed=%0d", notified[0], runs[0].size(),
               runs_completed[0]);
      if (notified[0] != 511) begin
        fail($sformatf("%0d of the 511 entries that fit were notified", notified[0]));
      end
    end else if (mode == "rate") begin
      real rate;
      repeat (window_last + 10) @(posedge clk);
      rate = real'(window_count) / real'(window_last - window_first);
      $display("FIGURE notifications_per_cycle %0.3f slices %0d", rate, slices);
      if (rate < ((slices == 1) ? 0.495 : 0.995)) begin
        fail($sformatf("%0.3f notifications per cycle from %0d slices", rate, slices));
      end
    end else begin
      fork
        begin
          wait (ntf_count == slices * messages_wanted);
          repeat (20) @(posedge clk);
        end
        begin
          repeat (100000) @(posedge clk);
          fail($sformatf("timeout with %0d notifications", ntf_count));
        end
      join_any
      disable fork;
      $display("COVER notifications=%0d write_errors=%0d early_pushes=%0d past_window=%0d ring_offsets=%0d zero_length_ring_events=%0d ready_waits=%0d",
               ntf_count, cover_error, cover_early, cover_window, cover_ring, cover_zero_length, cover_wait);
      if (mode != "room" && cover_zero_length == 0) begin
        fail("no zero-length event of kind 2 or 3");
      end
      if (mode == "held" && (cover_early == 0 || cover_window == 0)) begin
        fail("no event pushed after a later run completed, or none with runs past the window");
      end
    end
    if (errors == 0) begin
      $display("PASS rfe_notify_tb %s", mode);
    end else begin
      $display("FAIL rfe_notify_tb %s: %0d errors", mode, errors);
    end
    $finish;
  end

endmodule
