module rfe_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         ing_tvalid,
  output logic         ing_tready,
  input  logic [255:0] ing_tdata,
  input  logic [31:0]  ing_tkeep,
  input  logic         ing_tlast,
  // only conn and bits 8:0 of seq are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [53:0]  ing_tuser,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_conn,
  input  logic [1:0]   cfg_field,
  input  logic [31:0]  cfg_wdata,

  input  logic         init_done,

  output logic         ig_valid,
  input  logic         ig_ready,
  output logic         ig_cfg,
  output logic         ig_first,
  output logic         ig_last,
  output logic [7:0]   ig_conn,
  output logic [8:0]   ig_seq,
  output logic [5:0]   ig_count,
  output logic [255:0] ig_data
);

  typedef struct packed {
    logic         cfg;
    logic         first;
    logic         last;
    logic [7:0]   conn;
    logic [8:0]   seq;
    logic [5:0]   count;
    logic [255:0] data;
  } item_t;

  item_t in_item;
  item_t out_item;
  item_t skid_item;
  item_t spare_item;
  logic [255:0] spare_data;
  logic [5:0]   spare_count;
  logic         spare_last;
  logic  out_valid;
  logic [1:0] held;
  logic [1:0] held_next;
  logic  beat_take;
  logic  in_take;
  logic  out_move;
  logic  open_seg;
  logic  open_next;
  logic  cfg_grant;
  logic  cfg_arrive;
  logic  cfg_pend;
  logic  cfg_slot;
  logic  cfg_join;
  logic  cfg_block;
  logic  cfg_taken;
  logic  cfg_valid_q;
  logic  cfg_write_q;
  logic [7:0]  cfg_conn_q;
  logic [1:0]  cfg_field_q;
  logic [31:0] cfg_wdata_q;
  logic [5:0] keep_count;

  // a request is taken at once, whatever the stream is doing, and joins it
  // at the next segment boundary, so that the shared configuration bus never
  // waits for a stalled segment. Its fields stay in the input flops until it
  // has joined.
  logic cfg_clk;

  always_ff @(posedge clk) begin
    cfg_valid_q <= cfg_valid;
  end

  rfe_clock_gate u_cfg_gate (
    .clk       (clk),
    .enable    (!(cfg_taken || cfg_pend || cfg_join)),
    .test_mode (test_mode),
    .gclk      (cfg_clk)
  );

  always_ff @(posedge cfg_clk) begin
    cfg_write_q <= cfg_write;
    cfg_conn_q <= cfg_conn;
    cfg_field_q <= cfg_field;
    cfg_wdata_q <= cfg_wdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_taken <= 1'b0;
    end else begin
      cfg_taken <= cfg_ready;
    end
  end

  assign beat_take = ing_tvalid && ing_tready;
  assign in_take = beat_take || cfg_join;

  // tkeep is a run of ones from bit 0
  always_comb begin
    keep_count = 6'd32;
    for (int i = 31; i >= 0; i--) begin
      if (!ing_tkeep[i]) begin
        keep_count = 6'(i);
      end
    end
  end

  // a configuration request travels in the data field of an item
  always_comb begin
    in_item.cfg = cfg_join;
    in_item.first = !open_seg;
    in_item.last = ing_tlast;
    in_item.conn = ing_tuser[7:0];
    in_item.seq = ing_tuser[16:8];
    in_item.count = keep_count;
    in_item.data = ing_tdata;
    if (cfg_join) begin
      in_item.first = 1'b1;
      in_item.last = 1'b1;
      in_item.conn = cfg_conn_q;
      in_item.data = {221'd0, cfg_write_q, cfg_field_q, cfg_wdata_q};
    end
  end

  // skid buffer of two items. A stall from the slice inside a segment is
  // taken into the second item, so that the beat it costs is given back at
  // the end of the segment and not inside it.
  assign out_move = !out_valid || ig_ready;

  always_comb begin
    held_next = held;
    if (out_move && (held != 2'd0)) begin
      held_next = held - 2'd1 + {1'b0, in_take};
    end else if (!out_move) begin
      held_next = held + {1'b0, in_take};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      held <= '0;
    end else begin
      if (out_move) begin
        out_valid <= (held != 2'd0) || in_take;
      end
      held <= held_next;
    end
  end

  logic out_clk;
  logic skid_clk;
  logic spare_clk;

  rfe_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (out_move),
    .test_mode (test_mode),
    .gclk      (out_clk)
  );

  // an empty skid register follows the input, so that its enable comes from
  // flops alone and not from the ingress pins
  rfe_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    ((held == 2'd0) || out_move),
    .test_mode (test_mode),
    .gclk      (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_item <= (held != 2'd0) ? skid_item : in_item;
  end

  always_ff @(posedge skid_clk) begin
    skid_item <= (held == 2'd2) ? spare_item : in_item;
  end

  // the second item is taken only inside a segment, so it never holds a
  // first beat or a request and keeps the bytes, the count and the last flag
  rfe_clock_gate u_spare_gate (
    .clk       (clk),
    .enable    (held == 2'd1),
    .test_mode (test_mode),
    .gclk      (spare_clk)
  );

  always_ff @(posedge spare_clk) begin
    spare_data <= in_item.data;
    spare_count <= in_item.count;
    spare_last <= in_item.last;
  end

  always_comb begin
    spare_item = '0;
    spare_item.last = spare_last;
    spare_item.count = spare_count;
    spare_item.data = spare_data;
  end

  // segment boundary and the slot given to a configuration request. From
  // the transfer of a request until it joins, no segment starts, so that it
  // follows every segment begun by the cycle of its transfer.
  assign open_next = beat_take ? !ing_tlast : open_seg;
  assign cfg_grant = cfg_valid_q && !cfg_ready && !cfg_taken && !cfg_pend && !cfg_join && init_done;
  assign cfg_arrive = cfg_valid_q && cfg_taken;
  assign cfg_slot = (cfg_pend || cfg_arrive) && !open_next && (held_next == 2'd0);
  assign cfg_block = cfg_ready || cfg_taken || cfg_pend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_seg <= 1'b0;
      ing_tready <= 1'b0;
      cfg_ready <= 1'b0;
      cfg_pend <= 1'b0;
      cfg_join <= 1'b0;
    end else begin
      open_seg <= open_next;
      ing_tready <= ((held_next == 2'd0) || ((held_next == 2'd1) && open_next)) && init_done && (open_next || !cfg_block);
      cfg_ready <= cfg_grant;
      cfg_pend <= (cfg_pend || cfg_arrive) && !cfg_slot;
      cfg_join <= cfg_slot;
    end
  end

  assign ig_valid = out_valid;
  assign ig_cfg = out_item.cfg;
  assign ig_first = out_item.first;
  assign ig_last = out_item.last;
  assign ig_conn = out_item.conn;
  assign ig_seq = out_item.seq;
  assign ig_count = out_item.count;
  assign ig_data = out_item.data;

endmodule
