module rfe_staging (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         wr_en,
  input  logic [8:0]   wr_row,
  input  logic [255:0] wr_data,
  input  logic         rd_en,
  input  logic [8:0]   rd_row,
  output logic         rd_ready,
  output logic         rd_valid,
  output logic [255:0] rd_data
);

  logic         retry_valid;
  logic [8:0]   retry_row;
  logic         req_valid;
  logic [8:0]   req_row;
  logic         collide;
  logic         issue;
  logic         issue_q;
  logic         rd_bank_q;
  logic         rd_bank;
  logic [1:0]   bank_we;
  logic [1:0]   bank_ce_q;
  logic [1:0]   bank_we_q;
  logic [7:0]   bank_addr_q [2];
  logic [255:0] wdata_q;
  logic [255:0] bank_rdata [2];
  logic         wdata_gclk;
  logic         held_valid;
  logic [8:0]   held_row;
  logic [255:0] held_data;
  logic         held_gclk;
  logic         fresh_first;
  logic         fresh_hold;
  logic         put_valid;
  logic [8:0]   put_row;

  assign rd_ready = !retry_valid;

  // a retried read wins over a new one
  assign req_valid = retry_valid || rd_en;
  assign req_row = retry_valid ? retry_row : rd_row;

  // One write goes to the banks each cycle, the held one first. A read that meets
  // the fresh write in its bank goes first and the write is held a cycle, because a
  // lost read cycle is never made up while ingress and drain both run a row a cycle.
  // A read of the very row being written waits for it, as does one that meets the
  // held write.
  assign fresh_first = wr_en && !held_valid;
  assign put_valid = held_valid || (fresh_first && !(req_valid && (req_row[0] == wr_row[0]) && (req_row != wr_row)));
  assign put_row = held_valid ? held_row : wr_row;
  assign fresh_hold = wr_en && !(fresh_first && put_valid);
  assign collide = req_valid && ((put_valid && (req_row[0] == put_row[0])) || (wr_en && (req_row == wr_row)));
  assign issue = req_valid && !collide;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_valid <= 1'b0;
      issue_q <= 1'b0;
      rd_valid <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      retry_valid <= collide;
      issue_q <= issue;
      rd_valid <= issue_q;
      held_valid <= fresh_hold;
    end
  end

  rfe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (fresh_hold),
    .test_mode (test_mode),
    .gclk      (held_gclk)
  );

  always_ff @(posedge held_gclk) begin
    held_row <= wr_row;
    held_data <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (collide) begin
      retry_row <= req_row;
    end
    rd_bank_q <= req_row[0];
    rd_bank <= rd_bank_q;
  end

  // every SRAM input leaves a flop, so requests reach the banks one cycle late
  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_we[b] = put_valid && (put_row[0] == 1'(b));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_ce_q[b] <= 1'b0;
        bank_we_q[b] <= 1'b0;
      end else begin
        bank_ce_q[b] <= bank_we[b] || (issue && (req_row[0] == 1'(b)));
        bank_we_q[b] <= bank_we[b];
      end
    end

    always_ff @(posedge clk) begin
      bank_addr_q[b] <= bank_we[b] ? put_row[8:1] : req_row[8:1];
    end

    rfe_sram_256x128 u_low (
      .clk   (clk),
      .ce    (bank_ce_q[b]),
      .we    (bank_we_q[b]),
      .addr  (bank_addr_q[b]),
      .wdata (wdata_q[127:0]),
      .rdata (bank_rdata[b][127:0])
    );

    rfe_sram_256x128 u_high (
      .clk   (clk),
      .ce    (bank_ce_q[b]),
      .we    (bank_we_q[b]),
      .addr  (bank_addr_q[b]),
      .wdata (wdata_q[255:128]),
      .rdata (bank_rdata[b][255:128])
    );
  end

  rfe_clock_gate u_wdata_gate (
    .clk       (clk),
    .enable    (put_valid),
    .test_mode (test_mode),
    .gclk      (wdata_gclk)
  );

  always_ff @(posedge wdata_gclk) begin
    wdata_q <= held_valid ? held_data : wr_data;
  end

  assign rd_data = rd_bank ? bank_rdata[1] : bank_rdata[0];

endmodule
