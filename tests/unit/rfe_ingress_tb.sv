`timescale 1ns / 1ps

module rfe_ingress_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;

  always #0.5 clk = ~clk;

  logic         ing_tvalid;
  logic         ing_tready;
  logic [255:0] ing_tdata;
  logic [31:0]  ing_tkeep;
  logic         ing_tlast;
  logic [53:0]  ing_tuser;
  logic         cfg_valid;
  logic         cfg_ready;
  logic         cfg_write;
  logic [7:0]   cfg_conn;
  logic [1:0]   cfg_field;
  logic [31:0]  cfg_wdata;
  logic         init_done;
  logic         ig_valid;
  logic         ig_ready;
  logic         ig_cfg;
  logic         ig_first;
  logic         ig_last;
  logic [7:0]   ig_conn;
  logic [8:0]   ig_seq;
  logic [5:0]   ig_count;
  logic [255:0] ig_data;

  rfe_ingress dut (.*);

  typedef struct {
    bit cfg;
    bit first;
    bit last;
    logic [7:0] conn;
    logic [8:0] seq;
    logic [5:0] count;
    logic [255:0] data;
  } item_t;

  item_t expected [$];
  int errors = 0;
  int seed = 1;
  int break_mode = 0;
  int out_bp = 20;
  int in_gap = 20;
  int cycle = 0;
  int accepted = 0;
  int seen = 0;
  bit in_segment = 1'b0;

  always @(posedge clk) begin
    cycle++;
  end

  // the model follows the transfers as they happen. A request taken inside
  // a segment waits for that segment's last beat, and no segment may start
  // while it waits.
  bit   cfg_waiting = 1'b0;
  item_t cfg_item;
  int   cfg_inside = 0;

  always @(posedge clk) begin
    if (rst_n && ing_tvalid && ing_tready) begin
      item_t e;
      int n;
      n = 0;
      for (int i = 0; i < 32; i++) begin
        n += int'(ing_tkeep[i]);
      end
      if (break_mode == 1) begin
        n = 32;
      end
      if (!in_segment && cfg_waiting) begin
        $display("FAIL: a segment started while a request waited for its slot");
        errors++;
      end
      e.cfg = 1'b0;
      e.first = !in_segment;
      e.last = ing_tlast;
      e.conn = ing_tuser[7:0];
      e.seq = ing_tuser[16:8];
      e.count = 6'(n);
      e.data = ing_tdata;
      expected.push_back(e);
      in_segment = !ing_tlast;
      accepted++;
      if (!in_segment && cfg_waiting) begin
        expected.push_back(cfg_item);
        cfg_waiting = 1'b0;
      end
    end
    if (rst_n && cfg_valid && cfg_ready) begin
      item_t e;
      if (cfg_waiting) begin
        $display("FAIL: a second request taken while one waits");
        errors++;
      end
      e.cfg = 1'b1;
      e.first = 1'b1;
      e.last = 1'b1;
      e.conn = cfg_conn;
      e.seq = '0;
      e.count = '0;
      e.data = {221'd0, cfg_write, cfg_field, cfg_wdata};
      if (in_segment) begin
        cfg_item = e;
        cfg_waiting = 1'b1;
        cfg_inside++;
      end else begin
        expected.push_back(e);
      end
    end
    if ((ing_tready || cfg_ready) && !init_done) begin
      $display("FAIL: ready before the context clear is done");
      errors++;
    end
  end

  // tuser, and with it the connection and sequence number, is read on a
  // segment's first beat only
  always @(posedge clk) begin
    if (rst_n && ig_valid && ig_ready) begin
      item_t e;
      e = expected.pop_front();
      if ((ig_cfg != e.cfg) || (ig_first != e.first) || (ig_last != e.last) || (e.first && (ig_conn != e.conn)) || (ig_data != e.data) || (!e.cfg && ((e.first && (ig_seq != e.seq)) || (ig_count != e.count)))) begin
        $display("FAIL: item %0d differs (cfg %0d/%0d first %0d/%0d last %0d/%0d count %0d/%0d)", seen, ig_cfg, e.cfg, ig_first, e.first, ig_last, e.last, ig_count, e.count);
        errors++;
      end
      seen++;
    end
  end

  bit hold_out = 1'b0;

  always @(posedge clk) begin
    ig_ready <= !hold_out && (int'($urandom % 100) >= out_bp);
  end

  // a request must be taken within a few cycles whatever the stream does,
  // once the context clear is done and the one before it has left
  int cfg_wait = 0;
  int cfg_wait_max = 0;
  int cfg_taken = 0;
  int cfg_left = 0;

  always @(posedge clk) begin
    if (rst_n && cfg_valid && cfg_ready) begin
      cfg_taken++;
    end
    if (rst_n && ig_valid && ig_ready && ig_cfg) begin
      cfg_left++;
    end
    if (rst_n && init_done && cfg_valid && !cfg_ready && cfg_taken == cfg_left) begin
      cfg_wait++;
    end else begin
      cfg_wait = 0;
    end
    if (cfg_wait > cfg_wait_max) begin
      cfg_wait_max = cfg_wait;
    end
  end

  // inputs change at the falling edge
  task automatic beat(bit last, logic [7:0] conn, logic [8:0] seq, int count);
    @(negedge clk);
    while ((int'($urandom % 100) < in_gap)) begin
      ing_tvalid = 1'b0;
      @(negedge clk);
    end
    ing_tvalid = 1'b1;
    ing_tlast = last;
    ing_tdata = {8{$urandom}};
    ing_tkeep = (count == 32) ? 32'hFFFFFFFF : ((32'd1 << count) - 32'd1);
    ing_tuser = {14'd100, 23'($urandom), seq, conn};
    #0.1;
    while (!ing_tready) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
  endtask

  task automatic segment(int beats, bit keep = 1'b0);
    logic [7:0] conn;
    logic [8:0] seq;
    conn = 8'($urandom);
    seq = 9'($urandom);
    for (int b = 0; b < beats; b++) begin
      beat(b == beats - 1, conn, seq, (b == beats - 1) ? (1 + int'($urandom % 32)) : 32);
    end
    if (!keep) begin
      @(negedge clk);
      ing_tvalid = 1'b0;
    end
  endtask

  // requests come from their own process, at any time
  bit stop_cfg = 1'b0;
  int cfg_sent = 0;

  task automatic request();
    cfg_valid = 1'b1;
    cfg_write = $urandom;
    cfg_conn = 8'($urandom);
    cfg_field = 2'($urandom);
    cfg_wdata = $urandom;
    #0.1;
    while (!cfg_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(posedge clk);
    @(negedge clk);
    cfg_valid = 1'b0;
    cfg_sent++;
  endtask

  initial begin
    cfg_valid = 1'b0;
    @(posedge rst_n);
    while (!stop_cfg) begin
      @(negedge clk);
      if (($urandom % 40) == 0) begin
        request();
      end
    end
  end

  int t0;
  int full_rate;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    void'($value$plusargs("break=%d", break_mode));
    ing_tvalid = 1'b0;
    init_done = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    @(negedge clk);
    init_done = 1'b1;
    for (int n = 0; n < 300; n++) begin
      segment(1 + int'($urandom % 8));
    end

    // the slice stops taking items inside a long segment, as it does while
    // the ring is full, and a request arrives. It is taken at once and
    // follows the segment.
    stop_cfg = 1'b1;
    repeat (40) @(posedge clk);
    t0 = accepted;
    fork
      segment(12);
      begin
        wait (accepted > t0 + 1 && in_segment);
        repeat (3) @(posedge clk);
        hold_out = 1'b1;
        repeat (20) @(posedge clk);
        @(negedge clk);
        fork
          request();
          begin
            repeat (200) @(posedge clk);
          end
        join_any
        if (!cfg_waiting) begin
          $display("FAIL: a request waited for a stalled segment (%0d cycles)", cfg_wait);
          errors++;
        end
        hold_out = 1'b0;
        wait fork;
      end
    join
    repeat (20) @(posedge clk);
    if (cfg_waiting || expected.size() != 0) begin
      $display("FAIL: the request never followed the stalled segment");
      errors++;
    end
    for (int n = 0; n < 40; n++) begin
      fork
        segment(1 + int'($urandom % 8));
        begin
          repeat ($urandom % 12) @(negedge clk);
          request();
        end
      join
    end

    // full rate with no gaps, no back-pressure and no requests
    stop_cfg = 1'b1;
    out_bp = 0;
    in_gap = 0;
    repeat (10) @(posedge clk);
    t0 = accepted;
    begin
      int c0;
      c0 = cycle;
      for (int n = 0; n < 20; n++) begin
        segment(10, n != 19);
      end
      full_rate = cycle - c0;
    end
    if (accepted - t0 != 200) begin
      $display("FAIL: %0d beats taken in the full-rate run", accepted - t0);
      errors++;
    end
    repeat (20) @(posedge clk);
    if (expected.size() != 0) begin
      $display("FAIL: %0d items not seen", expected.size());
      errors++;
    end
    $display("beats %0d  requests %0d (%0d inside a segment)  longest wait for a request %0d  full-rate run: 200 beats in %0d cycles",
             accepted, cfg_sent, cfg_inside, cfg_wait_max, full_rate);
    if (cfg_inside < 10) begin
      $display("FAIL: only %0d requests taken inside a segment", cfg_inside);
      errors++;
    end
    if (cfg_wait_max > 4) begin
      $display("FAIL: a request waited %0d cycles to be taken", cfg_wait_max);
      errors++;
    end
    if (full_rate > 202) begin
      $display("FAIL: full-rate run too slow");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS rfe_ingress_tb");
    end else begin
      $display("FAIL rfe_ingress_tb (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
