module rfe_regs (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_mode,
  input  logic              table_ready,

  input  logic              req,
  input  logic [11:0]       req_addr,
  input  logic              req_write,
  input  logic [31:0]       req_wdata,
  output logic              ack,
  output logic [31:0]       ack_rdata,
  output logic              clk_ready,

  input  logic [3:0][7:0]   sts,
  output logic [3:0][63:12] ring_base,
  output logic [3:0][4:0]   ring_size,
  output logic [3:0][15:0]  ring_rd,
  input  logic [3:0][15:0]  ring_wr,

  output logic [3:0]        cfg_valid,
  input  logic [3:0]        cfg_ready,
  output logic              cfg_write,
  output logic [7:0]        cfg_conn,
  output logic [1:0]        cfg_field,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_rvalid,
  input  logic [3:0][31:0]  cfg_rdata
);

  typedef enum logic [1:0] {
    IDLE,
    RESPOND,
    ACKED
  } state_t;

  state_t          state;
  logic            req_sync;
  logic [1:0]      settle;
  logic            armed;
  logic [1:0]      slice;
  logic            slice_reg;
  logic [5:0]      offset;

  logic [3:0][7:0]  sts_in;
  logic [3:0][7:0]  sticky;
  logic [3:0][9:0]  conn_sel;
  logic [3:0][31:0] conn_data;
  logic [3:0][7:0]  sticky_clear;
  logic             cfg_idle;
  logic             serve;
  logic [3:0]       write_slice;
  logic             command_take;
  logic [3:0]       cfg_start;
  logic [3:0]       command_busy;
  logic [3:0]       command_read;

  rfe_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  assign slice = req_addr[7:6];
  assign offset = req_addr[5:0];
  assign slice_reg = req_addr[11:8] == 4'h1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clk_ready <= 1'b0;
    end else begin
      clk_ready <= table_ready;
    end
  end

  // boundary registers for the status strobes

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_in <= '0;
    end else begin
      sts_in <= sts;
    end
  end

  // request handshake. A request that is high when reset ends is not taken
  // until it has been seen low, and one that falls while it is served gets
  // no acknowledge. The synchronizer reads 0 for two cycles after reset,
  // so a low request counts only once settle is full. The request words are
  // read only in the cycle that takes the access, because after presetn the
  // bridge may set up the next access while this one is still answered.
  // No access is taken while a slice has yet to take its request, because
  // the next command rewrites the shared cfg_* fields. A slice takes a
  // request two cycles after cfg_valid, since it never holds two.
  assign cfg_idle = (cfg_valid == '0) && (cfg_start == '0);
  assign serve = state == IDLE && armed && req_sync && clk_ready && cfg_idle;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      write_slice[s] = serve && req_write && slice_reg && slice == 2'(s);
    end
  end

  // a command is posted. Its access is answered at once, and CONN_CMD reads
  // busy until the slice completes the request, so the bus never waits for
  // a slice whose segments wait for RING_RD. A command written while busy
  // is ignored.
  assign command_take = serve && req_write && slice_reg && offset == 6'h20 && !command_busy[slice]
                        && (req_wdata[1:0] == 2'd1 || req_wdata[1:0] == 2'd2);

  always_comb begin
    sticky_clear = '0;
    if (serve && req_write && slice_reg && offset == 6'h00) begin
      sticky_clear[slice] = req_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      ack <= 1'b0;
      cfg_valid <= '0;
      cfg_start <= '0;
      command_busy <= '0;
      command_read <= '0;
      sticky <= '0;
      settle <= '0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (!req_sync && settle[1]) begin
        armed <= 1'b1;
      end

      // a configuration request is raised from cfg_start a cycle after it is
      // decoded, so that the path from the bridge's held words ends at the
      // registers and only a flop drives each slice's cfg_valid pin
      cfg_start <= '0;
      for (int s = 0; s < 4; s++) begin
        sticky[s] <= (sticky[s] & ~sticky_clear[s]) | sts_in[s];
        if (cfg_start[s]) begin
          cfg_valid[s] <= 1'b1;
        end else if (cfg_ready[s]) begin
          cfg_valid[s] <= 1'b0;
        end
        if (command_take && slice == 2'(s)) begin
          cfg_start[s] <= 1'b1;
          command_busy[s] <= 1'b1;
          command_read[s] <= req_wdata[1];
        end else if (cfg_rvalid[s]) begin
          command_busy[s] <= 1'b0;
        end
      end

      case (state)
        // a request is served only once the table clear is done, because
        // the bridge ends it with PSLVERR while clk_ready is low
        IDLE: begin
          if (serve) begin
            armed <= 1'b0;
            state <= RESPOND;
          end
        end

        RESPOND: begin
          if (armed) begin
            state <= IDLE;
          end else begin
            state <= ACKED;
            ack <= 1'b1;
          end
        end

        ACKED: begin
          if (!req_sync) begin
            state <= IDLE;
            ack <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // per-slice registers, each group behind its own clock gate, which is
  // held open in reset so that the synchronous reset is taken. CONN_SEL
  // and CONN_DATA ignore writes while a command is busy, and a read command
  // loads CONN_DATA straight from the slice as it completes.

  for (genvar s = 0; s < 4; s++) begin : g_slice
    logic [5:0] group_write;
    logic [5:0] group_gclk;
    logic       data_load;
    logic [31:12] base_low;
    logic [63:32] base_high;
    logic [4:0]   size_log;
    logic [15:0]  read_ptr;
    logic [9:0]   select;
    logic [31:0]  data;

    assign data_load = cfg_rvalid[s] && command_busy[s] && command_read[s];
    assign group_write[0] = write_slice[s] && offset == 6'h04;
    assign group_write[1] = write_slice[s] && offset == 6'h08;
    assign group_write[2] = write_slice[s] && offset == 6'h0c;
    assign group_write[3] = write_slice[s] && offset == 6'h14;
    assign group_write[4] = write_slice[s] && offset == 6'h18 && !command_busy[s];
    assign group_write[5] = (write_slice[s] && offset == 6'h1c && !command_busy[s]) || data_load;

    for (genvar g = 0; g < 6; g++) begin : g_group
      rfe_clock_gate u_gate (
        .clk       (clk),
        .enable    (group_write[g] || !rst_n),
        .test_mode (test_mode),
        .gclk      (group_gclk[g])
      );
    end

    always_ff @(posedge group_gclk[0]) begin
      base_low <= rst_n ? req_wdata[31:12] : 20'd0;
    end

    always_ff @(posedge group_gclk[1]) begin
      base_high <= rst_n ? req_wdata : 32'd0;
    end

    always_ff @(posedge group_gclk[2]) begin
      if (!rst_n) begin
        size_log <= 5'd9;
      end else if (req_wdata[4:0] < 5'd9) begin
        size_log <= 5'd9;
      end else if (req_wdata[4:0] > 5'd16) begin
        size_log <= 5'd16;
      end else begin
        size_log <= req_wdata[4:0];
      end
    end

    always_ff @(posedge group_gclk[3]) begin
      read_ptr <= rst_n ? req_wdata[15:0] : 16'd0;
    end

    always_ff @(posedge group_gclk[4]) begin
      select <= rst_n ? req_wdata[9:0] : 10'd0;
    end

    always_ff @(posedge group_gclk[5]) begin
      if (!rst_n) begin
        data <= '0;
      end else if (command_busy[s]) begin
        data <= cfg_rdata[s];
      end else begin
        data <= req_wdata;
      end
    end

    assign ring_base[s] = {base_high, base_low};
    assign ring_size[s] = size_log;
    assign ring_rd[s] = read_ptr;
    assign conn_sel[s] = select;
    assign conn_data[s] = data;
  end

  // configuration request fields, shared by the four slices

  logic config_gclk;
  logic read_gclk;

  rfe_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (command_take),
    .test_mode (test_mode),
    .gclk      (config_gclk)
  );

  always_ff @(posedge config_gclk) begin
    cfg_write <= !req_wdata[1];
    cfg_conn <= conn_sel[slice][7:0];
    cfg_field <= conn_sel[slice][9:8];
    cfg_wdata <= conn_data[slice];
  end

  // read data

  rfe_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (serve),
    .test_mode (test_mode),
    .gclk      (read_gclk)
  );

  always_ff @(posedge read_gclk) begin
    ack_rdata <= '0;
    if (!req_write && slice_reg) begin
      case (offset)
        6'h00: ack_rdata <= {24'd0, sticky[slice]};
        6'h04: ack_rdata <= {ring_base[slice][31:12], 12'd0};
        6'h08: ack_rdata <= ring_base[slice][63:32];
        6'h0c: ack_rdata <= {27'd0, ring_size[slice]};
        6'h10: ack_rdata <= {16'd0, ring_wr[slice]};
        6'h14: ack_rdata <= {16'd0, ring_rd[slice]};
        6'h18: ack_rdata <= {22'd0, conn_sel[slice]};
        6'h1c: ack_rdata <= conn_data[slice];
        6'h20: ack_rdata <= {31'd0, command_busy[slice]};
        default: begin
        end
      endcase
    end
  end

endmodule
