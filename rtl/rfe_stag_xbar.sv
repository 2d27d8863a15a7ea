module rfe_stag_xbar (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_mode,
  input  logic             table_ready,

  input  logic [3:0]       lkq_valid,
  output logic [3:0]       lkq_ready,
  input  logic [3:0]       lkq_op,
  input  logic [3:0][31:0] lkq_stag,
  input  logic [3:0][63:0] lkq_to,
  input  logic [3:0][13:0] lkq_len,
  input  logic [3:0][15:0] lkq_pd,

  output logic [3:0]       lkr_valid,
  output logic [3:0][2:0]  lkr_status,
  output logic [3:0][63:0] lkr_addr,
  output logic [3:0]       lkr_zero,
  output logic [3:0]       lookup_read,

  input  logic [3:0]       wr_valid,
  input  logic [7:0]       wr_row,
  output logic [3:0]       wr_grant,

  output logic [3:0]       fwd_valid,
  output logic [3:0]       fwd_write,
  output logic [3:0][1:0]  fwd_slice,
  output logic [3:0]       fwd_op,
  output logic [3:0][7:0]  fwd_row,
  output logic [3:0][7:0]  fwd_key,
  output logic [3:0][15:0] fwd_pd,
  output logic [3:0][63:0] fwd_to,
  output logic [3:0][13:0] fwd_len,
  output logic [3:0]       fwd_zero,
  output logic [3:0]       fwd_range,

  input  logic [3:0]       res_valid,
  input  logic [3:0][1:0]  res_slice,
  input  logic [3:0]       res_op,
  input  logic [3:0][2:0]  res_status,
  input  logic [3:0][63:0] res_addr,
  input  logic [3:0]       res_zero,

  output logic [3:0]       inv_grant,
  output logic [3:0][9:0]  inv_index,
  input  logic [3:0]       inv_rsp_valid,
  input  logic [3:0][2:0]  inv_rsp_status
);

  typedef struct packed {
    logic        op;
    logic [1:0]  bank;
    logic [7:0]  row;
    logic [7:0]  key;
    logic        range;
    logic [63:0] to;
    logic [13:0] len;
    logic [15:0] pd;
    logic        zero;
  } request_t;

  request_t [3:0][1:0] queue;
  logic [3:0][1:0] queue_gclk;
  logic [3:0]     wr_ptr;
  logic [3:0]     rd_ptr;
  logic [3:0][1:0] queue_count;
  request_t [3:0] head;
  logic [3:0]     push;
  logic [3:0]     pop;
  logic [3:0]     inv_pending;
  logic [3:0]     inv_zero;
  logic [3:0][3:0] head_at_bank;
  logic [3:0]     head_op;

  logic [3:0][4:0] bank_request;
  logic [3:0][4:0] bank_grant;
  logic [3:0][2:0] last_grant;

  // request queue under each slice

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      push[s] = lkq_valid[s] & lkq_ready[s];
      head[s] = queue[s][rd_ptr[s]];
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_slice
    for (genvar e = 0; e < 2; e++) begin : g_entry
      request_t entry;

      rfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (push[s] & (wr_ptr[s] == 1'(e))),
        .test_mode (test_mode),
        .gclk      (queue_gclk[s][e])
      );

      always_ff @(posedge queue_gclk[s][e]) begin
        entry.op <= lkq_op[s];
        entry.bank <= lkq_stag[s][9:8];
        entry.row <= lkq_stag[s][17:10];
        entry.key <= lkq_stag[s][7:0];
        entry.range <= lkq_stag[s][31:18] != 14'd0;
        entry.to <= lkq_to[s];
        entry.len <= lkq_len[s];
        entry.pd <= lkq_pd[s];
        entry.zero <= lkq_len[s] == 14'd0;
      end

      assign queue[s][e] = entry;
    end
  end

  // the head's bank and op are registered from the next pointer, with the
  // entry being written taken straight from the port, so that the bank
  // requests start at a flop and not behind the queue read mux
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
      queue_count <= '0;
      lkq_ready <= '0;
      head_at_bank <= '0;
      head_op <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic [1:0] count_next;
        logic       rd_next;
        logic       bypass;
        logic [1:0] bank_next;
        count_next = queue_count[s] + {1'b0, push[s]} - {1'b0, pop[s]};
        rd_next = rd_ptr[s] ^ pop[s];
        bypass = push[s] & (wr_ptr[s] == rd_next);
        bank_next = bypass ? lkq_stag[s][9:8] : queue[s][rd_next].bank;
        head_op[s] <= bypass ? lkq_op[s] : queue[s][rd_next].op;
        for (int b = 0; b < 4; b++) begin
          head_at_bank[s][b] <= (count_next != 2'd0) & (bank_next == 2'(b));
        end
        queue_count[s] <= count_next;
        lkq_ready[s] <= count_next != 2'd2;
        if (push[s]) begin
          wr_ptr[s] <= ~wr_ptr[s];
        end
        if (pop[s]) begin
          rd_ptr[s] <= ~rd_ptr[s];
        end
      end
    end
  end

  // round robin per bank, requester 4 is the table write

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      logic [4:0] above;
      logic [4:0] pick;
      for (int r = 0; r < 4; r++) begin
        bank_request[b][r] = head_at_bank[r][b] & table_ready & ~inv_pending[r];
      end
      bank_request[b][4] = wr_valid[b];
      for (int r = 0; r < 5; r++) begin
        above[r] = bank_request[b][r] & (r > int'(last_grant[b]));
      end
      pick = (above != 5'd0) ? above : bank_request[b];
      bank_grant[b] = pick & (~pick + 5'd1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_grant <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        for (int r = 0; r < 5; r++) begin
          if (bank_grant[b][r]) begin
            last_grant[b] <= 3'(r);
          end
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      pop[s] = 1'b0;
      for (int b = 0; b < 4; b++) begin
        pop[s] = pop[s] | bank_grant[b][s];
      end
      inv_grant[s] = pop[s] & head_op[s];
      lookup_read[s] = pop[s] & ~head_op[s];
      inv_index[s] = {head[s].row, head[s].bank};
    end
    for (int b = 0; b < 4; b++) begin
      wr_grant[b] = bank_grant[b][4];
    end
  end

  // forward crossbar. The wide fields are taken straight from the granted
  // queue entry, which saves the queue read mux on them.

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fwd_valid[b] = bank_grant[b][3:0] != 4'd0;
      fwd_write[b] = bank_grant[b][4];
      fwd_slice[b] = '0;
      fwd_op[b] = 1'b0;
      fwd_row[b] = bank_grant[b][4] ? wr_row : 8'd0;
      fwd_key[b] = '0;
      fwd_pd[b] = '0;
      fwd_to[b] = '0;
      fwd_len[b] = '0;
      fwd_zero[b] = 1'b0;
      fwd_range[b] = 1'b0;
      for (int s = 0; s < 4; s++) begin
        if (bank_grant[b][s]) begin
          fwd_slice[b] = fwd_slice[b] | 2'(s);
          fwd_op[b] = fwd_op[b] | head_op[s];
        end
        for (int e = 0; e < 2; e++) begin
          if (bank_grant[b][s] && rd_ptr[s] == 1'(e)) begin
            fwd_row[b] = fwd_row[b] | queue[s][e].row;
            fwd_key[b] = fwd_key[b] | queue[s][e].key;
            fwd_pd[b] = fwd_pd[b] | queue[s][e].pd;
            fwd_to[b] = fwd_to[b] | queue[s][e].to;
            fwd_len[b] = fwd_len[b] | queue[s][e].len;
            fwd_zero[b] = fwd_zero[b] | queue[s][e].zero;
            fwd_range[b] = fwd_range[b] | queue[s][e].range;
          end
        end
      end
    end
  end

  // a slice with an invalidation in its fence is granted nothing more, so
  // that its responses stay in request order

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inv_pending <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        if (inv_grant[s]) begin
          inv_pending[s] <= 1'b1;
        end else if (inv_rsp_valid[s]) begin
          inv_pending[s] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (inv_grant[s]) begin
        inv_zero[s] <= head[s].zero;
      end
    end
  end

  // return crossbar and response register

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lkr_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic hit;
        hit = 1'b0;
        for (int b = 0; b < 4; b++) begin
          hit = hit | (res_valid[b] & ~res_op[b] & (res_slice[b] == 2'(s)));
        end
        lkr_valid[s] <= hit | inv_rsp_valid[s];
        assert (!(hit && inv_rsp_valid[s]))
          else $error("slice %0d: lookup answer and invalidation answer in one cycle", s);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      logic [2:0]  status;
      logic [63:0] addr;
      logic        zero;
      status = '0;
      addr = '0;
      zero = 1'b0;
      for (int b = 0; b < 4; b++) begin
        if (res_valid[b] & ~res_op[b] & (res_slice[b] == 2'(s))) begin
          status = status | res_status[b];
          addr = addr | res_addr[b];
          zero = zero | res_zero[b];
        end
      end
      if (inv_rsp_valid[s]) begin
        lkr_status[s] <= inv_rsp_status[s];
        lkr_addr[s] <= '0;
        lkr_zero[s] <= inv_zero[s];
      end else begin
        lkr_status[s] <= status;
        lkr_addr[s] <= addr;
        lkr_zero[s] <= zero;
      end
    end
  end

  // lookup latency check

  // a lookup that enters an empty request queue and meets no other
  // requester at its bank in the next cycle, table writes included, must be
  // answered by the eighth cycle after it was accepted. Answers come in
  // request order, so each checked lookup carries its number among the
  // slice's requests. These counters feed only the assertion, and synthesis
  // drops them with it because the flow reads the RTL without assertions.
  logic [3:0]           check_accept;
  logic [3:0][1:0]      check_bank;
  logic [3:0][7:0]      check_number;
  logic [3:0][7:0]      check_requests;
  logic [3:0][7:0]      check_answers;
  // the due bits start clear, because the first clock edge can come
  // before the reset synchronizer has cleared them
  /* verilator lint_off PROCASSINIT */
  logic [3:0][6:0]      check_due = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0][6:0][7:0] check_order;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_accept <= '0;
      check_due <= '0;
      check_requests <= '0;
      check_answers <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        logic alone;
        alone = bank_request[check_bank[s]][s];
        for (int r = 0; r < 5; r++) begin
          if (r != s && bank_request[check_bank[s]][r]) begin
            alone = 1'b0;
          end
        end
        check_accept[s] <= push[s] & !lkq_op[s];
        check_requests[s] <= check_requests[s] + {7'd0, push[s]};
        check_answers[s] <= check_answers[s] + {7'd0, lkr_valid[s]};
        check_due[s] <= {check_due[s][5:0], check_accept[s] & (queue_count[s] == 2'd1) & alone};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      check_bank[s] <= lkq_stag[s][9:8];
      check_number[s] <= check_requests[s];
      check_order[s] <= {check_order[s][5:0], check_number[s]};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (rst_n && check_due[s][6]) begin
        assert ($signed(check_answers[s] + {7'd0, lkr_valid[s]} - check_order[s][6]) > 0)
          else $error("slice %0d: lookup without bank conflict not answered within 8 cycles", s);
      end
    end
  end

endmodule
