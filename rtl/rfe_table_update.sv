module rfe_table_update (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_mode,

  input  logic            upd_valid,
  output logic            upd_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [159:0]    upd_data,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [3:0]      wr_valid,
  output logic [7:0]      wr_row,
  output logic [127:0]    wr_entry,
  output logic            wr_zero,
  input  logic [3:0]      wr_grant,
  output logic            table_ready,

  input  logic [3:0]      inv_grant,
  input  logic [3:0][9:0] inv_index,
  input  logic [3:0]      res_valid,
  input  logic [3:0][1:0] res_slice,
  input  logic [3:0]      res_op,
  input  logic [3:0][2:0] res_status,
  output logic [3:0]      inv_rsp_valid,
  output logic [3:0][2:0] inv_rsp_status,

  input  logic [3:0]      read,
  input  logic [3:0][4:0] finished
);

  typedef enum logic [2:0] {
    CLEAR,
    IDLE,
    WRITE,
    FENCE
  } state_t;

  state_t          state;
  logic [7:0]      clear_row;
  logic            data_zero;
  logic [9:0]      job_index;
  logic            job_slice_valid;
  logic [1:0]      job_slice;
  logic            job_fence;

  logic            upd_held;
  logic            upd_take;
  logic            ready_pending;
  logic [127:0]    upd_entry;
  logic [9:0]      upd_index;
  logic [1:0]      upd_op;

  logic [3:0]      inv_check;
  logic [3:0]      inv_clear;
  logic [3:0][9:0] inv_row;

  logic            entry_gclk;
  logic [3:0][9:0] read_count;
  logic [3:0]      read_seen;
  logic [3:0][9:0] finished_count;
  logic [3:0][9:0] fence_target;

  logic [3:0]      check_done;
  logic [3:0][2:0] check_status;
  logic [3:0]      fence_short;
  logic            fence_settled;
  logic            fence_met;
  logic            write_hold;
  logic [3:0]      clear_pick;

  // invalidation checks returned by the banks

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      check_done[s] = 1'b0;
      check_status[s] = '0;
      for (int b = 0; b < 4; b++) begin
        if (res_valid[b] & res_op[b] & (res_slice[b] == 2'(s))) begin
          check_done[s] = 1'b1;
          check_status[s] = check_status[s] | res_status[b];
        end
      end
    end
  end

  // an update write waits while an invalidation is between its check and
  // its clear, because the clear would otherwise land on the new entry
  assign write_hold = (inv_check != 4'd0) | (inv_clear != 4'd0);

  // upd_ready rises a cycle after the update or the table clear finishes,
  // from a flop of its own, so that the upd_ready flop can sit by its pin at
  // the west end. It equals table_ready with no update held or pending, and
  // the take is formed from those so that the flop drives only its port.
  assign upd_take = upd_valid & table_ready & !upd_held & !ready_pending;

  always_comb begin
    clear_pick = inv_clear & (~inv_clear + 4'd1);
  end

  // each slice's comparison is registered beside its finished count, which
  // lies by that slice's write port. The comparison of the first FENCE
  // cycle still holds the old target, so it is not used, and a late
  // comparison only holds the fence one cycle longer.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fence_settled <= 1'b0;
    end else begin
      fence_settled <= state == FENCE;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      fence_short[s] <= $signed(finished_count[s] - fence_target[s]) < 0;
    end
  end

  assign fence_met = fence_settled & (fence_short == 4'd0);

  // bank writes

  always_comb begin
    wr_valid = '0;
    if (state == CLEAR) begin
      wr_valid = 4'hf;
    end else if (state == WRITE && !(job_slice_valid == 1'b0 && write_hold)) begin
      wr_valid[job_index[1:0]] = 1'b1;
    end
  end

  assign wr_row = (state == CLEAR) ? clear_row : job_index[9:2];
  assign wr_entry = upd_entry;
  assign wr_zero = data_zero;

  // job sequencer

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= CLEAR;
      clear_row <= '0;
      data_zero <= 1'b1;
      job_slice_valid <= 1'b0;
      job_fence <= 1'b0;
      table_ready <= 1'b0;
      upd_held <= 1'b0;
      upd_ready <= 1'b0;
      ready_pending <= 1'b0;
      inv_check <= '0;
      inv_clear <= '0;
      inv_rsp_valid <= '0;
    end else begin
      logic ready_raise;
      logic held_drop;
      ready_raise = 1'b0;
      held_drop = 1'b0;
      inv_rsp_valid <= '0;

      for (int s = 0; s < 4; s++) begin
        if (inv_grant[s]) begin
          inv_check[s] <= 1'b1;
        end else if (check_done[s]) begin
          inv_check[s] <= 1'b0;
          if (check_status[s] == 3'd0) begin
            inv_clear[s] <= 1'b1;
          end else begin
            inv_rsp_valid[s] <= 1'b1;
          end
        end
      end

      case (state)
        CLEAR: begin
          if (wr_grant == 4'hf) begin
            clear_row <= clear_row + 8'd1;
            if (clear_row == 8'hff) begin
              state <= IDLE;
              table_ready <= 1'b1;
              ready_raise = 1'b1;
            end
          end
        end

        IDLE: begin
          if (clear_pick != 4'd0) begin
            state <= WRITE;
            data_zero <= 1'b1;
            job_fence <= 1'b1;
            job_slice_valid <= 1'b1;
            for (int s = 0; s < 4; s++) begin
              if (clear_pick[s]) begin
                job_slice <= 2'(s);
                job_index <= inv_row[s];
              end
            end
          end else if (upd_held && !write_hold) begin
            job_slice_valid <= 1'b0;
            job_index <= upd_index;
            if (upd_op == 2'd0) begin
              state <= WRITE;
              data_zero <= 1'b0;
              job_fence <= 1'b0;
            end else if (upd_op == 2'd1) begin
              state <= WRITE;
              data_zero <= 1'b1;
              job_fence <= 1'b1;
            end else begin
              held_drop = 1'b1;
              ready_raise = 1'b1;
            end
          end
        end

        WRITE: begin
          if (wr_grant[job_index[1:0]] && wr_valid[job_index[1:0]]) begin
            if (job_fence) begin
              state <= FENCE;
            end else begin
              state <= IDLE;
              held_drop = 1'b1;
              ready_raise = 1'b1;
            end
          end else if (!job_slice_valid && inv_clear != 4'd0) begin
            state <= IDLE;
          end
        end

        FENCE: begin
          if (fence_met) begin
            state <= IDLE;
            if (job_slice_valid) begin
              inv_clear[job_slice] <= 1'b0;
              inv_rsp_valid[job_slice] <= 1'b1;
            end else begin
              held_drop = 1'b1;
              ready_raise = 1'b1;
            end
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase

      // upd_valid arrives late from the west edge, so it meets only the
      // last gate of ready and held. A finished update never raises ready
      // in a cycle that takes one.
      ready_pending <= ready_raise;
      upd_ready <= upd_ready ? !upd_valid : ready_pending;
      upd_held <= upd_ready ? upd_valid : (upd_held & !held_drop);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : g_row
    logic       row_gclk;
    logic [9:0] row;

    rfe_clock_gate u_gate (
      .clk       (clk),
      .enable    (inv_grant[s]),
      .test_mode (test_mode),
      .gclk      (row_gclk)
    );

    always_ff @(posedge row_gclk) begin
      row <= inv_index[s];
    end

    assign inv_row[s] = row;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      if (check_done[s] && check_status[s] != 3'd0) begin
        inv_rsp_status[s] <= check_status[s];
      end else if (state == FENCE && fence_met && job_slice_valid && job_slice == 2'(s)) begin
        inv_rsp_status[s] <= 3'd0;
      end
    end
  end

  rfe_clock_gate u_entry_gate (
    .clk       (clk),
    .enable    (upd_take),
    .test_mode (test_mode),
    .gclk      (entry_gclk)
  );

  always_ff @(posedge entry_gclk) begin
    upd_entry <= upd_data[127:0];
    upd_index <= upd_data[137:128];
    upd_op <= upd_data[139:138];
  end

  // placement fence counts

  // lookups are counted when they read their bank, not when they are
  // answered, because one that read the entry up to four cycles before the
  // clear is still in the bank pipeline when the clear is written. A run
  // finishes as many lookups as it retires. Ten bits hold every lookup that
  // a slice can have between its read and its finish (a few hundred at most
  // with joined runs), so the signed difference never wraps. The grants
  // come from the allocators along the strip, so they are registered before
  // they are counted, and a target taken from the counts adds the grants of
  // the cycle before.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_seen <= '0;
      read_count <= '0;
      finished_count <= '0;
    end else begin
      read_seen <= read;
      for (int s = 0; s < 4; s++) begin
        read_count[s] <= read_count[s] + {9'd0, read_seen[s]};
        finished_count[s] <= finished_count[s] + {5'd0, finished[s]};
      end
    end
  end

  // the target loads in every cycle of a fencing write, and the last load
  // is the granted one that enters FENCE. its gate is opened from registers
  // alone, because the grant returns late from the allocators along the
  // strip. the target is only compared in FENCE, so it needs no reset.
  logic target_gclk;

  rfe_clock_gate u_target_gate (
    .clk       (clk),
    .enable    (state == WRITE && job_fence),
    .test_mode (test_mode),
    .gclk      (target_gclk)
  );

  always_ff @(posedge target_gclk) begin
    for (int s = 0; s < 4; s++) begin
      fence_target[s] <= read_count[s] + {9'd0, read_seen[s]};
    end
  end

endmodule
