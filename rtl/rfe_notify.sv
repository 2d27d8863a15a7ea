module rfe_notify (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,

  input  logic [3:0]        evt_valid,
  output logic [3:0]        evt_ready,
  input  logic [3:0][127:0] evt_data,

  input  logic [3:0]        run_done,
  input  logic [3:0][1:0]   run_done_kind,
  input  logic [3:0]        run_done_error,
  input  logic [3:0][15:0]  run_done_offset,
  input  logic [3:0][4:0]   ring_size,

  output logic              ntf_valid,
  input  logic              ntf_ready,
  output logic [127:0]      ntf_data
);

  // slice and ring_offset are filled here and bits 127:123 are reserved,
  // so only the remaining fields are stored
  typedef struct packed {
    logic [3:0]  qn;
    logic [96:0] body;
    logic [3:0]  kind;
  } event_t;

  // a finished notification without its slice index and reserved bits
  typedef struct packed {
    logic [3:0]  qn;
    logic [15:0] ring_offset;
    logic [80:0] upper;
    logic [2:0]  status;
    logic [12:0] lower;
    logic [3:0]  kind;
  } word_t;

  // Each slice's finished words wait in a four-entry buffer that the west
  // end reads. Run completions are registered on arrival and counted here
  // against the run count that each event carries, and the write errors of
  // the runs are gathered per event, so the write port never waits on this
  // unit. Every signal crosses the strip from a flop and meets at most a
  // gate or an increment at the far end, and each end decides only from
  // registers of its own, so a slice gives at most four words every seven
  // cycles.
  localparam int OUT_DEPTH = 4;
  localparam int EVENT_DEPTH = 8;
  localparam int EARLY_DEPTH = 16;

  word_t [3:0][OUT_DEPTH-1:0] out_word;
  logic [3:0][2:0]            out_wr;
  logic [3:0][2:0]            out_rd;

  for (genvar s = 0; s < 4; s++) begin : g_slice
    event_t [EVENT_DEPTH-1:0]      queue;
    logic [EVENT_DEPTH-1:0][7:0]   need;
    logic [EVENT_DEPTH-1:0]        ring;
    logic [EVENT_DEPTH-1:0][9:0]   ring_units;
    logic [EVENT_DEPTH-1:0]        held;
    logic [EVENT_DEPTH-1:0]        due;
    logic [EVENT_DEPTH-1:0]        entry_error;
    logic [EVENT_DEPTH-1:0]        open;
    logic [EVENT_DEPTH-1:0]        owner;
    logic [EARLY_DEPTH-1:0]        early;
    logic [EARLY_DEPTH-1:0]        early_mask;
    logic         early_old;
    logic [2:0]   wr_ptr;
    logic [2:0]   rd_ptr;
    logic [2:0]   data_wr_ptr;
    logic [2:0]   data_rd_ptr;
    logic         data_pop;
    logic [2:0]   data_out_wr;
    logic [2:0]   claimed;
    logic         word_error;
    logic [15:0]  word_offset;
    logic [3:0]   queue_count;
    logic         push;
    logic         land_valid;
    logic [3:0]   land_qn;
    logic [7:0]   land_need;
    logic [96:0]  land_body;
    logic [2:0]   land_kind;
    logic         pop;
    logic [7:0]   completed;
    logic [7:0]   completed_next;
    logic         run_now;
    logic         run_error;
    logic         fresh;
    logic [2:0]   fresh_slot;
    logic [7:0]   fresh_need;
    logic [7:0]   fresh_ahead;
    logic [7:0]   fresh_behind;
    logic         fresh_open;
    logic         fresh_error;
    logic         unowned;
    logic [3:0]   early_slot;
    logic         eligible;
    logic [2:0]   rd_seen;
    logic         out_full;
    logic [4:0]   size_copy;
    logic         offset_gclk;
    logic [15:0]  offset;
    logic [15:0]  mask;
    logic         length_set;
    event_t       head;
    word_t        word;

    assign push = evt_valid[s] & evt_ready[s];

    // landing register
    // evt_* crosses the strip from the farthest slice, so it lands in
    // registers here and is written to the queue a cycle later. The data
    // registers load every cycle, so no enable waits on the far slice.
    // Kinds run from 1 to 4 and the slice ties bit 3 low, so that bit is
    // not landed, since a register on it would have no timing arc.
    always_ff @(posedge clk) begin
      land_qn <= evt_data[s][122:119];
      land_need <= evt_data[s][110:103];
      land_body <= evt_data[s][102:6];
      land_kind <= evt_data[s][2:0];
    end

    assign eligible = held[rd_ptr] & due[rd_ptr];
    assign pop = eligible & !out_full;

    // judging a new event
    // An event is written a cycle after its push and judged in the next
    // cycle, from its registered run count against the completions counted
    // so far. Its runs can have completed before it arrived, because the
    // slice holds events back while this queue is full.
    assign fresh_ahead = fresh_need - completed_next;
    assign fresh_behind = completed - fresh_need;
    assign fresh_open = !fresh_ahead[7];

    // owner of a run's write error
    // runs complete in order, and the events that are due are the oldest
    // ones, so a completing run belongs to the oldest event still open
    always_comb begin
      for (int e = 0; e < EVENT_DEPTH; e++) begin
        if (fresh && fresh_slot == 3'(e)) begin
          open[e] = fresh_open;
        end else begin
          open[e] = held[e] & !due[e];
        end
      end
      for (int e = 0; e < EVENT_DEPTH; e++) begin
        owner[e] = open[e] & ((rd_ptr == 3'(e)) | !open[(e + EVENT_DEPTH - 1) % EVENT_DEPTH]);
      end
      unowned = run_now & (open == '0);
    end

    // errors of runs that completed before their event arrived
    // Such an error is kept by run index for the last 16 runs. The slice
    // issues fewer than 16 runs beyond the oldest event that it has not
    // handed over, so an error that leaves this window belongs to the next
    // event to arrive, and a new event takes every kept error of a run up to
    // its own count.
    assign early_slot = completed_next[3:0];

    always_comb begin
      for (int p = 0; p < EARLY_DEPTH; p++) begin
        early_mask[p] = fresh_open | (4'(completed[3:0] - 4'(p)) >= fresh_behind[3:0]);
      end
      fresh_error = early_old | ((early & early_mask) != '0);
    end

    // event run counts and ring lengths
    // An event of kind 2 or 3 with a length reports exactly one ring run.
    assign length_set = land_body[96:83] != 14'd0;

    for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_count
      logic count_gclk;

      rfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (land_valid & (wr_ptr == 3'(e))),
        .test_mode (test_mode),
        .gclk      (count_gclk)
      );

      always_ff @(posedge count_gclk) begin
        need[e] <= land_need;
        ring[e] <= ((land_kind == 3'd2) | (land_kind == 3'd3)) & length_set;
        ring_units[e] <= 10'((15'(land_body[96:83]) + 15'd31) >> 5);
      end
    end

    always_ff @(posedge clk) begin
      if (land_valid) begin
        fresh_need <= land_need;
        fresh_slot <= wr_ptr;
      end
    end

    // queue, completions and judgements
    // the ready counts the landed event, which the queue takes next
    // the room toward the west end is registered, counting the words
    // claimed up to this cycle and the read pointer as last seen, and a late
    // read pointer only understates it
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        land_valid <= 1'b0;
        wr_ptr <= '0;
        rd_ptr <= '0;
        queue_count <= '0;
        evt_ready[s] <= 1'b0;
        held <= '0;
        due <= '0;
        entry_error <= '0;
        completed <= '0;
        completed_next <= 8'd1;
        run_now <= 1'b0;
        run_error <= 1'b0;
        fresh <= 1'b0;
        early <= '0;
        early_old <= 1'b0;
        claimed <= '0;
        rd_seen <= '0;
        out_full <= 1'b0;
      end else begin
        logic [3:0] count_next;
        logic [2:0] out_next;
        count_next = queue_count + {3'd0, land_valid} - {3'd0, pop};
        out_next = claimed + {2'd0, pop};
        land_valid <= push;
        queue_count <= count_next;
        evt_ready[s] <= (count_next + {3'd0, push}) < 4'(EVENT_DEPTH);
        if (land_valid) begin
          wr_ptr <= wr_ptr + 3'd1;
        end
        if (pop) begin
          rd_ptr <= rd_ptr + 3'd1;
        end
        run_now <= run_done[s];
        run_error <= run_done[s] & run_done_error[s];
        if (run_now) begin
          completed <= completed_next;
          completed_next <= completed_next + 8'd1;
        end
        fresh <= land_valid;
        for (int e = 0; e < EVENT_DEPTH; e++) begin
          if (land_valid && wr_ptr == 3'(e)) begin
            held[e] <= 1'b1;
            due[e] <= 1'b0;
            entry_error[e] <= 1'b0;
          end else if (fresh && fresh_slot == 3'(e)) begin
            due[e] <= !fresh_open | (run_now & (fresh_need == completed_next));
            entry_error[e] <= fresh_error | (owner[e] & run_error);
          end else begin
            if (pop && rd_ptr == 3'(e)) begin
              held[e] <= 1'b0;
            end
            if (run_now && open[e] && need[e] == completed_next) begin
              due[e] <= 1'b1;
            end
            if (owner[e] && run_error) begin
              entry_error[e] <= 1'b1;
            end
          end
        end
        for (int p = 0; p < EARLY_DEPTH; p++) begin
          if (unowned && early_slot == 4'(p)) begin
            early[p] <= run_error;
          end else if (fresh && early_mask[p]) begin
            early[p] <= 1'b0;
          end
        end
        if (fresh) begin
          early_old <= 1'b0;
        end else if (unowned && early[early_slot]) begin
          early_old <= 1'b1;
        end
        claimed <= out_next;
        rd_seen <= out_rd[s];
        out_full <= (out_next - rd_seen) == 3'(OUT_DEPTH);
      end
    end

    // ring offsets
    // ring events report their runs in order, so the offset is counted again
    // here from the lengths of the ring events before it, as the write port
    // counts the units of the ring runs. RING_SIZE is copied here because
    // its register lies at the west end.
    always_ff @(posedge clk) begin
      size_copy <= ring_size[s];
    end

    assign mask = 16'((17'd1 << size_copy) - 17'd1);

    rfe_clock_gate u_offset_gate (
      .clk       (clk),
      .enable    ((pop & ring[rd_ptr]) | !rst_n),
      .test_mode (test_mode),
      .gclk      (offset_gclk)
    );

    always_ff @(posedge offset_gclk) begin
      if (!rst_n) begin
        offset <= '0;
      end else if (pop & ring[rd_ptr]) begin
        offset <= (offset + {6'd0, ring_units[rd_ptr]}) & mask;
      end
    end

    // event data
    // the data queue keeps pointers of its own, which follow the counts'
    for (genvar e = 0; e < EVENT_DEPTH; e++) begin : g_entry
      logic   entry_gclk;
      event_t entry;

      rfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (land_valid & (data_wr_ptr == 3'(e))),
        .test_mode (test_mode),
        .gclk      (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry <= '{qn: land_qn, body: land_body, kind: {1'b0, land_kind}};
      end

      assign queue[e] = entry;
    end

    // the data side takes each pop a cycle later, with the status and ring
    // offset of the event registered at the pop, so that no gate of the
    // handshake drives the data side
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        data_wr_ptr <= '0;
        data_rd_ptr <= '0;
        data_pop <= 1'b0;
        data_out_wr <= '0;
      end else begin
        data_pop <= pop;
        if (land_valid) begin
          data_wr_ptr <= data_wr_ptr + 3'd1;
        end
        if (data_pop) begin
          data_rd_ptr <= data_rd_ptr + 3'd1;
          data_out_wr <= data_out_wr + 3'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (pop) begin
        word_error <= entry_error[rd_ptr];
        word_offset <= ring[rd_ptr] ? offset : 16'd0;
      end
    end

    assign head = queue[data_rd_ptr];
    assign out_wr[s] = data_out_wr;

    // finished word
    // an event of kind 2 or 3 with length 0 has no ring run, so it takes no
    // ring offset
    always_comb begin
      word.qn = head.qn;
      word.ring_offset = word_offset;
      word.upper = head.body[96:16];
      word.status = head.body[15:13];
      if (word_error && head.body[15:13] == 3'd0) begin
        word.status = 3'd6;
      end
      word.lower = head.body[12:0];
      word.kind = head.kind;
    end

    for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out
      logic  out_gclk;
      word_t stored;

      rfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (data_pop & (data_out_wr[1:0] == 2'(e))),
        .test_mode (test_mode),
        .gclk      (out_gclk)
      );

      always_ff @(posedge out_gclk) begin
        stored <= word;
      end

      assign out_word[s][e] = stored;
    end
  end

  // round robin onto ntf
  // ntf_ready arrives late at the west edge, so it reaches only the output
  // register and its skid there. A word is taken while the skid is empty,
  // which is known from a flop. A slice is waiting when the write pointer
  // seen a cycle before is ahead of the read pointer after this cycle's
  // take, so that the pick decides from registers here.

  logic [3:0][2:0] wr_seen;
  logic [3:0]      waiting;
  logic [3:0]      candidates;
  logic [3:0]      pick;
  logic [3:0]      take;
  logic [1:0]      last_pick;
  logic            accept;
  logic            offered;
  logic            out_free;
  logic            skid_valid;
  logic [127:0]    skid_data;
  logic            skid_gclk;
  logic            ntf_gclk;

  assign out_free = !ntf_valid | ntf_ready;
  assign accept = !skid_valid;
  assign offered = accept & (waiting != 4'd0);

  always_comb begin
    logic [3:0] above;
    for (int s = 0; s < 4; s++) begin
      above[s] = waiting[s] & (s > int'(last_pick));
    end
    candidates = (above != 4'd0) ? above : waiting;
    pick = candidates & (~candidates + 4'd1);
    take = accept ? pick : 4'd0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_seen <= '0;
      out_rd <= '0;
      waiting <= '0;
      ntf_valid <= 1'b0;
      skid_valid <= 1'b0;
      last_pick <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        wr_seen[s] <= out_wr[s];
        out_rd[s] <= out_rd[s] + {2'd0, take[s]};
        waiting[s] <= wr_seen[s] != (out_rd[s] + {2'd0, take[s]});
        if (take[s]) begin
          last_pick <= 2'(s);
        end
      end
      if (out_free) begin
        ntf_valid <= skid_valid | offered;
        skid_valid <= 1'b0;
      end else if (offered) begin
        skid_valid <= 1'b1;
      end
    end
  end

  rfe_clock_gate u_ntf_gate (
    .clk       (clk),
    .enable    (out_free & (skid_valid | offered)),
    .test_mode (test_mode),
    .gclk      (ntf_gclk)
  );

  rfe_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (!out_free & offered),
    .test_mode (test_mode),
    .gclk      (skid_gclk)
  );

  // the picked word, one-hot
  logic [127:0] chosen;

  always_comb begin
    chosen = '0;
    for (int s = 0; s < 4; s++) begin
      for (int e = 0; e < OUT_DEPTH; e++) begin
        if (pick[s] && out_rd[s][1:0] == 2'(e)) begin
          chosen[122:119] = chosen[122:119] | out_word[s][e].qn;
          chosen[118:103] = chosen[118:103] | out_word[s][e].ring_offset;
          chosen[102:22] = chosen[102:22] | out_word[s][e].upper;
          chosen[21:19] = chosen[21:19] | out_word[s][e].status;
          chosen[18:6] = chosen[18:6] | out_word[s][e].lower;
          chosen[3:0] = chosen[3:0] | out_word[s][e].kind;
        end
      end
      if (pick[s]) begin
        chosen[5:4] = chosen[5:4] | 2'(s);
      end
    end
  end

  always_ff @(posedge skid_gclk) begin
    skid_data <= chosen;
  end

  always_ff @(posedge ntf_gclk) begin
    ntf_data <= skid_valid ? skid_data : chosen;
  end

endmodule
