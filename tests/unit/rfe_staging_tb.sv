module rfe_staging_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         wr_en = 1'b0;
  logic [8:0]   wr_row = '0;
  logic [255:0] wr_data = '0;
  logic         rd_en = 1'b0;
  logic [8:0]   rd_row = '0;
  logic         rd_ready;
  logic         rd_valid;
  logic [255:0] rd_data;

  rfe_staging dut (.*);

  always #1 clk = ~clk;

  logic [255:0] model [512];
  logic [8:0]   pending_row [$];
  logic [255:0] pending_word [$];
  int unsigned  seed = 1;
  int           broken = 0;
  int           errors = 0;
  int           reads = 0;
  int           collisions = 0;
  int           same_cycle_reads = 0;
  logic [8:0]   next_wr = '0;

  function automatic logic [255:0] random_row();
    logic [255:0] value;
    for (int i = 0; i < 8; i++) begin
      value[32*i +: 32] = $urandom();
    end
    return value;
  endfunction

  // read data returns in request order
  always @(posedge clk) begin
    if (rd_valid) begin
      if (pending_row.size() == 0) begin
        $display("FAIL read data with no request");
        errors++;
      end else begin
        if (rd_data !== pending_word[0]) begin
          $display("FAIL row %0d read %h expected %h", pending_row[0], rd_data, pending_word[0]);
          errors++;
        end
        void'(pending_row.pop_front());
        void'(pending_word.pop_front());
        reads++;
      end
    end
  end

  task automatic step(input bit do_write, input bit do_read, input logic [8:0] row);
    logic [255:0] value;
    bit           taken;
    value = random_row();
    @(negedge clk);
    wr_en = do_write;
    wr_row = next_wr;
    wr_data = value;
    // a broken run writes one word with a bit flipped that the model does not see
    if (broken != 0 && do_write && next_wr == 9'd77) begin
      wr_data = value ^ 256'd1;
    end
    rd_en = do_read;
    rd_row = row;
    taken = do_read && rd_ready;
    if (taken) begin
      pending_row.push_back(row);
      pending_word.push_back((do_write && (row == next_wr)) ? value : model[row]);
    end
    @(posedge clk);
    if (do_write) begin
      model[next_wr] = value;
      next_wr = next_wr + 9'd1;
    end
    if (taken) begin
      if (do_write && (row[0] == wr_row[0])) begin
        collisions++;
      end else if (do_write) begin
        same_cycle_reads++;
      end
    end
  endtask

  initial begin
    logic [8:0] row;
    bit         do_read;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("break=%d", broken));
    void'($urandom(seed));
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);

    // fill the whole ring once
    for (int i = 0; i < 512; i++) begin
      step(1'b1, 1'b0, '0);
    end

    // a read of the row written in the same cycle, same bank, must see the new word
    for (int i = 0; i < 200; i++) begin
      step(1'b1, 1'b1, next_wr);
    end

    // reads of the other bank go in the same cycle
    for (int i = 0; i < 200; i++) begin
      step(1'b1, 1'b1, next_wr - 9'd1);
    end

    // random traffic, reads only where rd_ready allows
    for (int i = 0; i < 4000; i++) begin
      do_read = ($urandom_range(0, 3) != 0);
      row = next_wr - 9'($urandom_range(1, 400));
      if ($urandom_range(0, 7) == 0) begin
        row = next_wr;
      end
      step($urandom_range(0, 4) != 0, do_read, row);
    end

    @(negedge clk);
    wr_en = 1'b0;
    rd_en = 1'b0;
    // a read may wait for a held write and then for its own retry
    repeat (8) @(posedge clk);
    if (pending_row.size() != 0) begin
      $display("FAIL %0d reads never returned", pending_row.size());
      errors++;
    end
    if (collisions == 0 || same_cycle_reads == 0) begin
      $display("FAIL traffic missed a case: collisions %0d, other-bank reads %0d", collisions, same_cycle_reads);
      errors++;
    end
    $display("reads %0d, same-bank collisions %0d, other-bank reads beside a write %0d",
             reads, collisions, same_cycle_reads);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL watchdog");
    $finish;
  end

endmodule
