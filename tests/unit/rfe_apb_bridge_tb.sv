module rfe_apb_bridge_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #0.4705 clk = ~clk;

  initial begin
    #3.3;
    forever #5 pclk = ~pclk;
  end

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;

  logic        req;
  logic [11:0] req_addr;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic [31:0] ack_rdata;
  logic        clk_ready;

  logic              table_ready = 1'b0;
  logic [3:0][7:0]   sts = '0;
  logic [3:0][63:12] ring_base;
  logic [3:0][4:0]   ring_size;
  logic [3:0][15:0]  ring_rd;
  logic [3:0][15:0]  ring_wr = '0;
  logic [3:0]        cfg_valid;
  logic [3:0]        cfg_ready = '0;
  logic              cfg_write;
  logic [7:0]        cfg_conn;
  logic [1:0]        cfg_field;
  logic [31:0]       cfg_wdata;
  logic [3:0]        cfg_rvalid = '0;
  logic [3:0][31:0]  cfg_rdata = '0;

  rfe_apb_bridge u_bridge (
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .clk_ready   (clk_ready)
  );

  rfe_regs u_regs (
    .clk         (clk),
    .test_mode   (1'b0),
    .rst_n       (rst_n),
    .table_ready (table_ready),
    .req         (req),
    .req_addr    (req_addr),
    .req_write   (req_write),
    .req_wdata   (req_wdata),
    .ack         (ack),
    .ack_rdata   (ack_rdata),
    .clk_ready   (clk_ready),
    .sts         (sts),
    .ring_base   (ring_base),
    .ring_size   (ring_size),
    .ring_rd     (ring_rd),
    .ring_wr     (ring_wr),
    .cfg_valid   (cfg_valid),
    .cfg_ready   (cfg_ready),
    .cfg_write   (cfg_write),
    .cfg_conn    (cfg_conn),
    .cfg_field   (cfg_field),
    .cfg_wdata   (cfg_wdata),
    .cfg_rvalid  (cfg_rvalid),
    .cfg_rdata   (cfg_rdata)
  );

  int unsigned seed = 1;
  int          broken = 0;
  int          errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors < 12) begin
      $display("ERROR %0t: %s", $time, message);
    end
  endfunction

  // table clear after each clk reset, as the top does

  int clear_left = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
      clear_left <= 256;
    end else if (clear_left != 0) begin
      clear_left <= clear_left - 1;
      if (clear_left == 1) begin
        table_ready <= 1'b1;
      end
    end
  end

  // slice configuration ports, each request answered once

  typedef struct {
    int          slice;
    bit          write;
    logic [7:0]  conn;
    logic [1:0]  field;
    logic [31:0] wdata;
  } config_t;

  config_t config_seen [$];
  int      config_delay [4];
  bit      config_busy [4];
  int      config_wait_max = 20;

  // a slice can be made to hold its answer, or to answer only after its
  // RING_RD has been written, as one whose ring is full does
  bit          config_hold [4];
  bit          config_wait_rd [4];
  logic [15:0] config_hold_rd [4];

  function automatic logic [31:0] config_value(logic [7:0] conn, logic [1:0] field);
    return {conn, 6'd0, field, 16'h5a5a} ^ 32'h1357_9bdf;
  endfunction

  always @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      cfg_rvalid[s] <= 1'b0;
      cfg_ready[s] <= rst_n && !config_busy[s] && $urandom_range(0, 2) != 0;
      if (rst_n && cfg_valid[s] && cfg_ready[s]) begin
        config_t item;
        item.slice = s;
        item.write = cfg_write;
        item.conn = cfg_conn;
        item.field = cfg_field;
        item.wdata = cfg_wdata;
        config_seen.push_back(item);
        config_busy[s] = 1'b1;
        config_delay[s] = $urandom_range(1, config_wait_max);
        cfg_ready[s] <= 1'b0;
        cfg_rdata[s] <= cfg_write ? 32'd0 : config_value(cfg_conn, cfg_field);
      end else if (config_busy[s] && !config_hold[s] && !(config_wait_rd[s] && ring_rd[s] == config_hold_rd[s])) begin
        config_delay[s]--;
        if (config_delay[s] <= 0) begin
          config_busy[s] = 1'b0;
          cfg_rvalid[s] <= 1'b1;
        end
      end
    end
  end

  // APB master, driven at the falling edge of pclk. Ready is read there
  // too, where it holds the value that the next rising edge takes.

  bit abandoned;
  int apb_wait_max = 3000;

  task automatic apb(bit write, logic [11:0] addr, logic [31:0] wdata, output logic [31:0] rdata, output bit slverr);
    abandoned = 1'b0;
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = wdata;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waited = 0; ; waited++) begin
      if (!presetn) begin
        abandoned = 1'b1;
        break;
      end
      if (apb_pready) begin
        break;
      end
      if (waited == apb_wait_max) begin
        fail($sformatf("access to %h not answered in %0d pclk cycles", addr, apb_wait_max));
        $display("FAIL rfe_apb_bridge_tb: %0d errors", errors);
        $finish;
      end
      @(negedge pclk);
    end
    rdata = apb_prdata;
    slverr = apb_pslverr;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] wdata, bit want_error = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    apb(1'b1, addr, wdata, rdata, slverr);
    if (!abandoned && slverr != want_error) begin
      fail($sformatf("write %h: pslverr %0d", addr, slverr));
    end
  endtask

  task automatic read_reg(logic [11:0] addr, logic [31:0] want, logic [31:0] mask = 32'hffff_ffff, bit want_error = 1'b0);
    logic [31:0] rdata;
    bit          slverr;
    apb(1'b0, addr, 32'd0, rdata, slverr);
    if (!abandoned && slverr != want_error) begin
      fail($sformatf("read %h: pslverr %0d", addr, slverr));
    end
    if (!abandoned && !want_error && (rdata & mask) != (want & mask)) begin
      fail($sformatf("read %h: %h, expected %h", addr, rdata, want));
    end
  endtask

  task automatic wait_clk_ready();
    while (!(table_ready && u_bridge.ready_sync)) begin
      @(posedge pclk);
    end
  endtask

  function automatic logic [11:0] slice_reg(int s, int offset);
    return 12'(32'h100 + 32'h40 * s + offset);
  endfunction

  // CONN_CMD reads 1 while the slice has its command
  task automatic wait_command(int s, int polls = 100);
    logic [31:0] rdata;
    bit          slverr;
    for (int p = 0; p < polls; p++) begin
      apb(1'b0, slice_reg(s, 'h20), 32'd0, rdata, slverr);
      if (!abandoned && !slverr && rdata == 32'd0) begin
        return;
      end
    end
    fail($sformatf("CONN_CMD of slice %0d still busy after %0d reads", s, polls));
  endtask

  // registers and configuration commands

  task automatic register_pass();
    for (int s = 0; s < 4; s++) begin
      logic [31:0] base_lo;
      logic [31:0] base_hi;
      logic [15:0] rd;
      int          requests_before;
      read_reg(slice_reg(s, 'h0c), 32'd9);
      read_reg(slice_reg(s, 'h20), 32'd0);
      base_lo = $urandom;
      base_hi = $urandom;
      rd = 16'($urandom);
      write_reg(slice_reg(s, 'h04), base_lo);
      write_reg(slice_reg(s, 'h08), base_hi);
      write_reg(slice_reg(s, 'h0c), 32'd12);
      write_reg(slice_reg(s, 'h14), {16'd0, rd});
      read_reg(slice_reg(s, 'h04), {base_lo[31:12], 12'd0});
      read_reg(slice_reg(s, 'h08), base_hi);
      read_reg(slice_reg(s, 'h0c), 32'd12);
      read_reg(slice_reg(s, 'h14), {16'd0, rd});
      if (ring_base[s] != {base_hi, base_lo[31:12]} || ring_rd[s] != rd || ring_size[s] != 5'd12) begin
        fail($sformatf("slice %0d ring registers not driven", s));
      end
      for (int size = 0; size < 32; size++) begin
        write_reg(slice_reg(s, 'h0c), 32'(size));
        read_reg(slice_reg(s, 'h0c), (size < 9) ? 32'd9 : ((size > 16) ? 32'd16 : 32'(size)));
      end
      ring_wr[s] = 16'($urandom);
      read_reg(slice_reg(s, 'h10), {16'd0, ring_wr[s]});

      // sticky status, bit 7 included, and write one to clear
      @(posedge clk);
      sts[s] <= 8'h81;
      @(posedge clk);
      sts[s] <= 8'h00;
      repeat (4) @(posedge clk);
      read_reg(slice_reg(s, 'h00), 32'h81, 32'hff);
      write_reg(slice_reg(s, 'h00), 32'h01);
      read_reg(slice_reg(s, 'h00), 32'h80, 32'hff);
      write_reg(slice_reg(s, 'h00), 32'h80);
      read_reg(slice_reg(s, 'h00), 32'h00, 32'hff);

      // configuration write and read through CONN_CMD
      begin
        logic [7:0]  conn;
        logic [1:0]  field;
        logic [31:0] data;
        conn = 8'($urandom);
        field = 2'($urandom_range(0, 2));
        data = $urandom;
        write_reg(slice_reg(s, 'h18), {22'd0, field, conn});
        write_reg(slice_reg(s, 'h1c), data);
        requests_before = config_seen.size();
        write_reg(slice_reg(s, 'h20), 32'd1);
        wait_command(s);
        if (config_seen.size() != requests_before + 1) begin
          fail("configuration write not issued once");
        end else if (config_seen[$].slice != s || !config_seen[$].write || config_seen[$].conn != conn || config_seen[$].field != field || config_seen[$].wdata != data) begin
          fail("configuration write fields");
        end
        write_reg(slice_reg(s, 'h20), 32'd2);
        wait_command(s);
        if (config_seen.size() != requests_before + 2 || config_seen[$].write) begin
          fail("configuration read not issued once");
        end
        read_reg(slice_reg(s, 'h1c), config_value(conn, field));
      end
    end
    read_reg(12'h000, 32'h5246_4501);
    read_reg(12'h004, 32'h1);
    read_reg(12'h0f0, 32'h0);
  endtask

  int cover_clk_resets = 0;
  int cover_apb_resets = 0;
  int cover_clearing_errors = 0;

  initial begin
    logic [31:0] rdata;
    bit          slverr;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("broken=%d", broken));
    void'($urandom(seed));

    #20;
    presetn <= 1'b1;
    #5;
    // released between edges, because the gated register groups would
    // otherwise take the new level in the edge that ends the reset
    @(negedge clk);
    rst_n <= 1'b1;

    // STATUS and PSLVERR while the table clear runs
    read_reg(12'h004, 32'h0);
    read_reg(slice_reg(0, 'h04), 32'h0, 32'hffff_ffff, 1'b1);
    cover_clearing_errors++;
    wait_clk_ready();
    register_pass();

    // a command whose slice answers only after its RING_RD is written, as
    // when segments ahead of the request wait for ring room. The access must
    // not wait for the slice, so that the RING_RD write can follow it.
    begin
      int requests_before;
      wait_command(0);
      write_reg(slice_reg(0, 'h18), {22'd0, 2'd2, 8'd77});
      write_reg(slice_reg(0, 'h1c), 32'hdead_beef);
      config_hold_rd[0] = ring_rd[0];
      config_wait_rd[0] = 1'b1;
      requests_before = config_seen.size();
      write_reg(slice_reg(0, 'h20), 32'd2);
      read_reg(slice_reg(0, 'h20), 32'd1);

      // while it is busy, a second command and writes of CONN_SEL and
      // CONN_DATA are ignored, and other slices are served
      write_reg(slice_reg(0, 'h20), 32'd1);
      write_reg(slice_reg(0, 'h20), 32'd2);
      write_reg(slice_reg(0, 'h18), 32'h0000_0111);
      write_reg(slice_reg(0, 'h1c), 32'h0101_0101);
      read_reg(slice_reg(0, 'h18), {22'd0, 2'd2, 8'd77});
      read_reg(slice_reg(0, 'h1c), 32'hdead_beef);
      write_reg(slice_reg(1, 'h18), {22'd0, 2'd1, 8'd5});
      write_reg(slice_reg(1, 'h20), 32'd2);
      wait_command(1);
      read_reg(slice_reg(1, 'h1c), config_value(8'd5, 2'd1));
      read_reg(slice_reg(0, 'h20), 32'd1);
      if (config_seen.size() != requests_before + 2) begin
        fail($sformatf("%0d configuration requests while a command was busy, expected 2", config_seen.size() - requests_before));
      end

      write_reg(slice_reg(0, 'h14), {16'd0, ring_rd[0] + 16'd1});
      wait_command(0);
      read_reg(slice_reg(0, 'h1c), config_value(8'd77, 2'd2));
      config_wait_rd[0] = 1'b0;
    end

    // presetn alone while the slice holds its answer to a command, in each
    // phase of the access. The first access after it goes to another slice
    // and must be answered, before and after the slice answers.
    for (int trial = 0; trial < 30; trial++) begin
      int requests_before;
      wait_command(0);
      write_reg(slice_reg(0, 'h18), {22'd0, 2'd2, 8'd2});
      config_hold[0] = 1'b1;
      requests_before = config_seen.size();
      fork
        begin
          apb(1'b1, slice_reg(0, 'h20), 32'd2, rdata, slverr);
        end
        begin
          repeat (2 * trial) @(negedge clk);
          @(negedge pclk);
          presetn = 1'b0;
          repeat (4) @(negedge pclk);
          presetn = 1'b1;
          cover_apb_resets++;
        end
      join
      fork
        read_reg(slice_reg(1, 'h0c), {27'd0, ring_size[1]});
        begin
          repeat (300) @(posedge clk);
          config_hold[0] = 1'b0;
        end
      join
      wait_command(0);
      if (config_seen.size() > requests_before + 1) begin
        fail($sformatf("presetn produced %0d configuration requests for one access", config_seen.size() - requests_before));
      end
    end

    // clk reset alone in each phase of a register write. A replay of the
    // write on the freshly reset registers would leave RING_RD nonzero.
    config_wait_max = 60;
    for (int trial = 0; trial < 40; trial++) begin
      int delay;
      delay = trial * 3 + int'($urandom_range(0, 2));
      wait_clk_ready();
      fork
        begin
          apb(1'b1, slice_reg(3, 'h14), 32'h0000_abcd, rdata, slverr);
        end
        begin
          repeat (delay) @(negedge clk);
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          cover_clk_resets++;
        end
      join
      // first access after the reset ends, while the table clear runs
      read_reg(slice_reg(3, 'h14), 32'h0, 32'hffff_ffff, 1'b1);
      wait_clk_ready();
      read_reg(slice_reg(3, 'h14), 32'h0);
    end

    // clk reset during a configuration read, which the slice answers late
    for (int trial = 0; trial < 20; trial++) begin
      wait_clk_ready();
      write_reg(slice_reg(2, 'h18), 32'h0000_0023);
      fork
        begin
          apb(1'b1, slice_reg(2, 'h20), 32'd2, rdata, slverr);
        end
        begin
          repeat (trial * 4 + 2) @(negedge clk);
          rst_n = 1'b0;
          repeat (2) @(negedge clk);
          rst_n = 1'b1;
          cover_clk_resets++;
        end
      join
    end

    // pclk reset alone in each phase of a configuration write and of a
    // register write
    for (int trial = 0; trial < 40; trial++) begin
      int requests_before;
      int delay;
      delay = trial + int'($urandom_range(0, 1));
      wait_clk_ready();
      write_reg(slice_reg(1, 'h18), 32'h0000_0155);
      write_reg(slice_reg(1, 'h1c), 32'h1234_0000 + trial);
      requests_before = config_seen.size();
      fork
        begin
          apb(1'b1, slice_reg(1, 'h20), 32'd1, rdata, slverr);
        end
        begin
          repeat (delay) @(negedge clk);
          // the broken run pulses presetn across a falling edge but no
          // rising one, so the master abandons its transfer while the
          // bridge is never reset
          if (broken == 1) begin
            @(posedge pclk);
            #1;
            presetn = 1'b0;
            #7;
          end else begin
            @(negedge pclk);
            presetn = 1'b0;
            @(negedge pclk);
          end
          presetn = 1'b1;
          cover_apb_resets++;
        end
      join
      // first access after the reset ends must be served as made
      write_reg(slice_reg(1, 'h14), 32'(trial));
      wait_command(1);
      read_reg(slice_reg(1, 'h14), 32'(trial));
      repeat (100) @(posedge clk);
      if (config_seen.size() > requests_before + 1) begin
        fail($sformatf("pclk reset produced %0d configuration requests for one access", config_seen.size() - requests_before));
      end
    end

    // both resets together
    rst_n <= 1'b0;
    presetn <= 1'b0;
    #40;
    presetn <= 1'b1;
    rst_n <= 1'b1;
    read_reg(12'h004, 32'h0);
    wait_clk_ready();
    register_pass();

    $display("COVER clk_resets=%0d apb_resets=%0d clearing_errors=%0d config_requests=%0d",
             cover_clk_resets, cover_apb_resets, cover_clearing_errors, config_seen.size());
    if (errors == 0) begin
      $display("PASS rfe_apb_bridge_tb");
    end else begin
      $display("FAIL rfe_apb_bridge_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2000000;
    fail("timeout");
    $display("FAIL rfe_apb_bridge_tb: timeout");
    $finish;
  end

endmodule
