module rfe_crc32c (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         cc_valid,
  output logic         cc_ready,
  input  logic         cc_first,
  input  logic         cc_last,
  input  logic [7:0]   cc_conn,
  input  logic [3:0]   cc_entry,
  input  logic [8:0]   cc_seq,
  input  logic [5:0]   cc_count,
  input  logic [255:0] cc_data,
  input  logic         cc_chain,
  input  logic         cc_enable,
  input  logic         cc_markers,
  input  logic         cc_crc,
  input  logic [8:0]   cc_phase,
  input  logic         cc_perr,
  input  logic [1:0]   cc_fstate,
  input  logic [13:0]  cc_remain,
  input  logic [13:0]  cc_pos,
  input  logic [31:0]  cc_crc_state,

  output logic         tp_valid,
  input  logic         tp_ready,
  output logic [255:0] tp_data,
  output logic [5:0]   tp_count,
  output logic [4:0]   tp_mlo,
  output logic [2:0]   tp_mcnt,
  output logic         tp_mhead,
  output logic         tp_msplit,
  output logic         tp_mtail,
  output logic         tp_first,
  output logic         tp_last,
  output logic         tp_repeat,
  output logic [7:0]   tp_conn,
  output logic [3:0]   tp_entry,
  output logic         tp_cont,
  output logic         tp_open,
  output logic         tp_start_valid,
  output logic [4:0]   tp_start_lane,
  output logic         tp_end_valid,
  output logic [4:0]   tp_end_lane,
  output logic         tp_drop,
  output logic         tp_abort,
  output logic         tp_mk_check,
  output logic [15:2]  tp_mk_expect,

  output logic         cv_valid,
  output logic         cv_ok,

  output logic         tw_valid,
  output logic         tw_update,
  output logic [3:0]   tw_entry,
  output logic [1:0]   tw_fstate,
  output logic [13:0]  tw_remain,
  output logic [13:0]  tw_pos,
  output logic [31:0]  tw_crc_state,

  output logic         sts_drop,
  output logic         sts_crc_error
);

  // CRC32C in its reflected form (polynomial 0x82F63B78, bytes from lane 0,
  // each byte from bit 0), preset to all ones and complemented, as defined
  // for iSCSI digests (Internet Small Computer System Interface (iSCSI)
  // Protocol (Consolidated) (RFC 7143), section 13.1) and taken up by Marker
  // PDU Aligned Framing for TCP Specification (RFC 5044), section 4.4. The
  // CRC field is compared as iSCSI sends it: its first byte on the wire is
  // bits 7:0 of the complemented register, the one field that is not in
  // network order. The covered octets run from the FPDU's first octet (a
  // pointer 0 marker in front of it included) up to the first CRC octet, so
  // a marker right before the CRC field is covered and one among its octets
  // is not.
  localparam logic [31:0] POLY = 32'h82F63B78;
  localparam logic [31:0] INIT = 32'hFFFFFFFF;

  // matrices of the linear CRC step, built at elaboration
  function automatic logic [31:0][255:0] data_matrix();
    logic [31:0][255:0] s;
    logic [255:0] fb;
    s = '0;
    for (int i = 0; i < 256; i++) begin
      fb = s[0];
      fb[i] = ~fb[i];
      for (int k = 0; k < 31; k++) begin
        s[k] = s[k+1];
      end
      s[31] = '0;
      for (int k = 0; k < 32; k++) begin
        if (POLY[k]) begin
          s[k] = s[k] ^ fb;
        end
      end
    end
    return s;
  endfunction

  function automatic logic [31:0][31:0] advance_matrix(input int bits);
    logic [31:0][31:0] s;
    logic [31:0] fb;
    for (int k = 0; k < 32; k++) begin
      s[k] = 32'd1 << k;
    end
    for (int i = 0; i < bits; i++) begin
      fb = s[0];
      for (int k = 0; k < 31; k++) begin
        s[k] = s[k+1];
      end
      s[31] = '0;
      for (int k = 0; k < 32; k++) begin
        if (POLY[k]) begin
          s[k] = s[k] ^ fb;
        end
      end
    end
    return s;
  endfunction

  function automatic logic [31:0][31:0] retreat_matrix(input int bits);
    logic [31:0][31:0] s;
    logic [31:0][31:0] t;
    logic [31:0] fb;
    for (int k = 0; k < 32; k++) begin
      s[k] = 32'd1 << k;
    end
    for (int i = 0; i < bits; i++) begin
      fb = s[31];
      for (int k = 0; k < 32; k++) begin
        t[k] = POLY[k] ? (s[k] ^ fb) : s[k];
      end
      s[0] = fb;
      for (int k = 1; k < 32; k++) begin
        s[k] = t[k-1];
      end
    end
    return s;
  endfunction

  function automatic logic [31:0] advance_value(input logic [31:0] value, input int bits);
    logic [31:0] v;
    v = value;
    for (int i = 0; i < bits; i++) begin
      v = v[0] ? ((v >> 1) ^ POLY) : (v >> 1);
    end
    return v;
  endfunction

  // start states for an FPDU whose first covered byte sits at a lane
  function automatic logic [32:0][31:0] start_table();
    logic [32:0][31:0] t;
    for (int b = 0; b <= 32; b++) begin
      t[b] = advance_value(INIT, 8 * (32 - b));
    end
    return t;
  endfunction

  localparam logic [31:0][255:0] DATA_M = data_matrix();
  localparam logic [31:0][31:0] BEAT_M = advance_matrix(256);
  localparam logic [31:0][31:0] BACK16_M = retreat_matrix(128);
  localparam logic [31:0][31:0] BACK8_M = retreat_matrix(64);
  localparam logic [31:0][31:0] BACK4_M = retreat_matrix(32);
  localparam logic [31:0][31:0] BACK2_M = retreat_matrix(16);
  localparam logic [31:0][31:0] BACK1_M = retreat_matrix(8);
  localparam logic [32:0][31:0] START_T = start_table();

  function automatic logic [31:0] crc_of_data(input logic [255:0] d);
    logic [31:0] r;
    for (int j = 0; j < 32; j++) begin
      r[j] = ^(d & DATA_M[j]);
    end
    return r;
  endfunction

  function automatic logic [31:0] apply(input logic [31:0][31:0] m, input logic [31:0] x);
    logic [31:0] r;
    for (int j = 0; j < 32; j++) begin
      r[j] = ^(x & m[j]);
    end
    return r;
  endfunction

  function automatic logic [255:0] lane_mask(input logic [5:0] from, input logic [5:0] upto);
    logic [255:0] m;
    for (int l = 0; l < 32; l++) begin
      m[8*l +: 8] = {8{(6'(l) >= from) && (6'(l) < upto)}};
    end
    return m;
  endfunction

  // lane of a marker-free byte index
  function automatic logic [5:0] lane_of(input logic [5:0] index, input logic [4:0] mlo, input logic [2:0] mcnt);
    return (index >= {1'b0, mlo}) ? (index + {3'd0, mcnt}) : index;
  endfunction

  // marker-free byte i of a beat: its own lane, or up to four lanes on when a
  // marker lies at or below it
  function automatic logic [7:0] shifted_byte(input logic [255:0] d, input int i, input logic [4:0] shift);
    logic [7:0] b;
    b = '0;
    for (int k = 0; k < 5; k++) begin
      if (shift[k]) begin
        b = b | d[8*((i+k)%32) +: 8];
      end
    end
    return b;
  endfunction

  // remaining length less a count: the high bits take the low borrow
  function automatic logic [13:0] remain_less(input logic [13:0] remain, input logic [5:0] count);
    logic [6:0] low;
    low = {1'b0, remain[5:0]} - {1'b0, count};
    return {low[6] ? (remain[13:6] - 8'd1) : remain[13:6], low[5:0]};
  endfunction

  // position after a length that starts at a marker-free index
  function automatic logic [13:0] start_posb(input logic [5:0] count, input logic [4:0] mlo, input logic [2:0] mcnt, input logic [5:0] index);
    logic [13:0] p;
    if (index >= {1'b0, mlo}) begin
      p = {8'd0, count} - {11'd0, mcnt} - {8'd0, index};
    end else begin
      p = {8'd0, count} - {8'd0, index};
    end
    return p;
  endfunction

  // compares of a remaining length with the marker-free bytes of a pass
  function automatic logic [6:0] remain_flags(input logic [13:0] remain, input logic [5:0] count);
    logic high_zero;
    logic [6:0] f;
    high_zero = remain[13:6] == 8'd0;
    f[4] = high_zero && (remain[5:0] < count);
    f[3] = high_zero && (remain[5:0] <= count);
    f[2] = (remain[13:7] == 7'd0) && (remain[6:0] < ({1'b0, count} + 7'd4));
    f[1] = remain[13:2] != 12'd0;
    f[0] = remain[5:0] <= count;
    f[5] = ({1'b0, remain[5:0]} + 7'd1) < {1'b0, count};
    f[6] = ({1'b0, remain[5:0]} + 7'd1) == {1'b0, count};
    return f;
  endfunction

  // index lanes are six bits wide, and only those below 32 are ever read
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [7:0] byte_at(input logic [255:0] d, input logic [5:0] lane);
    return d[8*lane[4:0] +: 8];
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // lane map stage

  logic         p_valid;
  logic         p_move;
  logic [255:0] p_data;
  logic [5:0]   p_count;
  logic [5:0]   p_nm;
  logic [4:0]   p_mlo;
  logic [2:0]   p_mcnt;
  logic [31:0][4:0] p_shift;
  logic         p_mhead;
  logic         p_msplit;
  logic         p_mtail;
  logic         p_mend;
  logic         p_first;
  logic         p_last;
  logic [7:0]   p_conn;
  logic [3:0]   p_entry;
  logic         p_chain;
  logic         p_enable;
  logic         p_crc;
  logic         p_perr;
  logic [1:0]   p_fstate;
  logic [13:0]  p_remain;
  logic [13:0]  p_pos;
  logic [31:0]  p_crc_state;

  logic [8:0]   seg_seq;
  logic [8:0]   seg_phase;
  logic         seg_markers;
  logic [8:0]   beat_seq;
  logic [8:0]   beat_phase;
  logic         beat_markers;
  logic [8:0]   marker_offset;
  logic         head_here;
  logic         tail_here;
  logic [4:0]   marker_lane;
  logic [5:0]   head_room;
  logic [2:0]   head_count;
  logic [2:0]   tail_count;
  logic [2:0]   marker_count;
  logic [5:0]   head_nm;
  logic [5:0]   tail_nm;
  logic [5:0]   beat_nm;
  logic [31:0][4:0] lane_shift;

  assign cc_ready = !p_valid || p_move;

  assign beat_seq = cc_first ? cc_seq : seg_seq;
  assign beat_phase = cc_first ? cc_phase : seg_phase;
  assign beat_markers = cc_first ? cc_markers : seg_markers;
  assign marker_offset = beat_phase - beat_seq;
  assign head_here = beat_markers && (marker_offset < 9'd32) && (marker_offset < {3'd0, cc_count});
  assign tail_here = beat_markers && (marker_offset > 9'd508);
  assign marker_lane = head_here ? marker_offset[4:0] : 5'd0;

  // marker bytes inside the valid lanes, formed side by side for a head and
  // for a tail (whose length is offset bits 1:0, as 508 ends in two zeros)
  assign head_room = cc_count - {1'b0, marker_offset[4:0]};
  assign head_count = (head_room > 6'd4) ? 3'd4 : head_room[2:0];
  assign tail_count = ({4'd0, marker_offset[1:0]} > cc_count) ? cc_count[2:0] : {1'b0, marker_offset[1:0]};
  assign marker_count = head_here ? head_count : (tail_here ? tail_count : 3'd0);
  assign head_nm = (head_room > 6'd4) ? (cc_count - 6'd4) : {1'b0, marker_offset[4:0]};
  assign tail_nm = ({4'd0, marker_offset[1:0]} > cc_count) ? 6'd0 : (cc_count - {4'd0, marker_offset[1:0]});
  assign beat_nm = head_here ? head_nm : (tail_here ? tail_nm : cc_count);

  // lanes a marker-free byte moves by, one-hot per lane ahead of the shift
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      logic [2:0] shift;
      shift = head_here ? ((5'(i) >= marker_offset[4:0]) ? head_count : 3'd0) : (tail_here ? tail_count : 3'd0);
      for (int k = 0; k < 5; k++) begin
        lane_shift[i][k] = shift == 3'(k);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
      seg_seq <= '0;
      seg_phase <= '0;
      seg_markers <= 1'b0;
    end else if (cc_ready) begin
      p_valid <= cc_valid;
      if (cc_valid) begin
        seg_seq <= beat_seq + 9'd32;
        seg_phase <= beat_phase;
        seg_markers <= beat_markers;
      end
    end
  end

  logic p_clk;

  rfe_clock_gate u_p_gate (
    .clk       (clk),
    .enable    (cc_ready && cc_valid),
    .test_mode (test_mode),
    .gclk      (p_clk)
  );

  always_ff @(posedge p_clk) begin
    p_data <= cc_data;
    p_count <= cc_count;
    p_nm <= beat_nm;
    p_mlo <= marker_lane;
    p_mcnt <= marker_count;
    p_shift <= lane_shift;
    p_mhead <= head_here;
    p_msplit <= head_here && (marker_offset[4:0] > 5'd28);
    p_mtail <= tail_here;
    p_mend <= head_here && (head_room <= 6'd4);
    p_first <= cc_first;
    p_last <= cc_last;
    p_conn <= cc_conn;
    p_entry <= cc_entry;
    p_chain <= cc_chain;
    p_enable <= cc_enable;
    p_crc <= cc_crc;
    p_perr <= cc_perr;
    p_fstate <= cc_fstate;
    p_remain <= cc_remain;
    p_pos <= cc_pos;
    p_crc_state <= cc_crc_state;
  end

  // length stage: the marker-free bytes, and for every lane the flags of a
  // length that would start there, so that the tracker loop only selects

  logic         q_valid;
  logic         q_take;
  logic [255:0] q_data;
  logic [5:0]   q_count;
  logic [5:0]   q_nm;
  logic [4:0]   q_mlo;
  logic [2:0]   q_mcnt;
  logic         q_mhead;
  logic         q_msplit;
  logic         q_mtail;
  logic         q_mend;
  logic         q_first;
  logic         q_last;
  logic [7:0]   q_conn;
  logic [3:0]   q_entry;
  logic         q_chain;
  logic         q_crc;
  logic         q_drop;
  logic [1:0]   q_fstate;
  logic [13:0]  q_remain;
  logic [13:0]  q_pos;
  logic [31:0]  q_crc_state;
  logic [32:0][7:0] q_bytes;
  logic [31:0]  q_tab_rep;
  logic [31:0]  q_tab_bad;
  logic [31:0][13:0] q_tab_nx;
  logic [31:0][5:0]  q_tab_nr;
  logic [7:0]   q_last_byte;
  logic [13:0]  q_held_nx;
  logic [5:0]   q_held_nr;
  logic [6:0]   q_flags;
  logic [13:0]  q_rem_less;
  logic [13:0]  q_posb_start;
  logic         q_held_rep;
  logic         q_held_bad;

  logic [31:0]  tab_rep;
  logic [31:0]  tab_bad;
  logic [31:0][13:0] tab_nx;
  logic [31:0][5:0]  tab_nr;
  logic [7:0]   held_byte;
  logic [15:0]  held_len;
  logic [7:0]   held_offset;
  logic [13:0]  held_nx;
  logic [7:0]   held_short;

  logic [32:0][7:0] packed_bytes;

  // only a length below 64 can end inside the beat, so the repeat flag needs
  // its low six bits alone
  always_comb begin
    for (int i = 0; i < 32; i++) begin
      packed_bytes[i] = shifted_byte(p_data, i, p_shift[i]);
    end
    packed_bytes[32] = 8'd0;
    for (int i = 0; i < 32; i++) begin
      logic [15:0] length;
      logic [7:0]  short_total;
      logic [7:0]  offset;
      logic [7:0]  low_sum;
      length = {packed_bytes[i], packed_bytes[i+1]};
      short_total = 8'(i) + ((8'(length[5:0]) + 8'd9) & 8'hFC);
      offset = 8'(i) - {2'd0, p_nm} + 8'd8;
      tab_rep[i] = (length[15:6] == 10'd0) && (short_total < ({2'd0, p_nm} + 8'd4));
      tab_bad[i] = length > 16'd8184;
      // the offset moves the high length bits by at most one either way, so
      // they are stepped beside the low add and picked by its carry, and a
      // length ending in 3 adds one more word as the carry in
      low_sum = {2'd0, length[7:2]} + {{2{offset[7]}}, offset[7:2]} + {7'd0, length[1:0] == 2'b11};
      tab_nx[i][1:0] = offset[1:0];
      tab_nx[i][7:2] = low_sum[5:0];
      if (low_sum[7]) begin
        tab_nx[i][13:8] = length[13:8] - 6'd1;
      end else if (low_sum[6]) begin
        tab_nx[i][13:8] = length[13:8] + 6'd1;
      end else begin
        tab_nx[i][13:8] = length[13:8];
      end
      tab_nr[i] = 6'(i) + {length[5:2], 2'b00} + ((length[1:0] == 2'b11) ? 6'd12 : 6'd8);
    end
  end

  // the same for a length whose first byte ended the beat before, which is
  // the context's held byte at a segment's first beat
  assign held_byte = (p_first && !p_chain) ? p_remain[7:0] : q_last_byte;
  assign held_len = {held_byte, packed_bytes[0]};
  assign held_offset = ((held_len[1:0] == 2'b11) ? 8'd11 : 8'd7) - {2'd0, p_nm};
  assign held_nx = {held_len[13:2], 2'b00} + {{6{held_offset[7]}}, held_offset};
  assign held_short = (8'(held_len[5:0]) + 8'd9) & 8'hFC;

  assign p_move = !q_valid || q_take;

  // the byte a held length continues from is the last marker-free byte
  // seen, which a beat of marker bytes only leaves in place
  always_ff @(posedge clk) begin
    if (p_move && p_valid && (p_nm != 6'd0)) begin
      q_last_byte <= packed_bytes[p_nm - 6'd1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      q_valid <= 1'b0;
    end else if (p_move) begin
      q_valid <= p_valid;
    end
  end

  logic q_clk;

  rfe_clock_gate u_q_gate (
    .clk       (clk),
    .enable    (p_move && p_valid),
    .test_mode (test_mode),
    .gclk      (q_clk)
  );

  always_ff @(posedge q_clk) begin
    q_data <= p_data;
    q_count <= p_count;
    q_nm <= p_nm;
    q_mlo <= p_mlo;
    q_mcnt <= p_mcnt;
    q_mhead <= p_mhead;
    q_msplit <= p_msplit;
    q_mtail <= p_mtail;
    q_mend <= p_mend;
    q_first <= p_first;
    q_last <= p_last;
    q_conn <= p_conn;
    q_entry <= p_entry;
    q_chain <= p_chain;
    q_crc <= p_crc;
    q_drop <= !p_enable || p_perr || (!p_chain && (p_fstate == 2'd3));
    q_fstate <= p_fstate;
    q_remain <= p_remain;
    q_pos <= p_pos;
    q_crc_state <= p_crc_state;
    q_bytes <= packed_bytes;
    q_tab_rep <= tab_rep;
    q_tab_bad <= tab_bad;
    q_tab_nx <= tab_nx;
    q_tab_nr <= tab_nr;
    q_held_nx <= held_nx;
    q_flags <= remain_flags(p_remain, p_nm);
    q_rem_less <= remain_less(p_remain, p_nm);
    q_posb_start <= start_posb(p_count, p_mlo, p_mcnt, p_remain[5:0]);
    q_held_nr <= {held_len[5:2], 2'b00} + ((held_len[1:0] == 2'b11) ? 6'd11 : 6'd7);
    q_held_rep <= (held_len[13:6] == 8'd0) && (held_short <= ({2'd0, p_nm} + 8'd4));
    q_held_bad <= held_len > 16'd8184;
  end

  // tracker stage

  // a repeat pass takes its beat back from the pass register, so that the
  // table stage can load the next beat meanwhile. Its table entry is formed
  // from that register in the cycle before, so a repeat costs two cycles.
  logic [5:0]   s_count;
  logic [5:0]   s_nm;
  logic [4:0]   s_mlo;
  logic [2:0]   s_mcnt;
  logic         s_mhead;
  logic         s_msplit;
  logic         s_mtail;
  logic         s_mend;
  logic         t_r_mend;
  logic         s_last;
  logic [7:0]   s_conn;
  logic [3:0]   s_entry;
  logic [5:0]   t_r_count;
  logic         t_r_msplit;
  logic         t_r_last;

  logic [1:0]   t_fstate;
  logic         t_dead;
  logic [13:0]  t_remain;
  logic [13:0]  t_posb;
  logic         t_rep;
  logic         t_cs;
  logic [5:0]   t_a;
  logic         t_hs;
  logic [4:0]   t_sl;
  logic         t_mkd;
  logic         t_swallow;
  logic         t_crc;
  logic         t_wbwait;
  logic [2:0]   t_wbcount;
  logic         t_defer;
  logic [4:0]   t_defer_k;
  logic [3:0]   t_defer_entry;
  logic         t_defer_crc;

  logic         advance;
  logic         load;
  logic         chain_wait;
  logic         fire;
  logic         swallow_beat;
  logic [1:0]   cur_fstate;
  logic [13:0]  cur_remain;
  logic [13:0]  cur_posb;
  logic         cur_crc;
  logic         drop_seg;
  logic         st0;
  logic         st1;
  logic         st2;
  logic [5:0]   nm;
  logic [5:0]   rem6;
  logic         end_here;
  logic [5:0]   e_idx;
  logic [5:0]   e_lane;
  logic [5:0]   b_lane;
  logic         start_hi;
  logic [5:0]   si;
  logic [5:0]   s_lane;
  logic [7:0]   hi_byte;
  logic         len_ok;
  logic         len_half;
  logic [13:0]  sel_nx;
  logic [5:0]   sel_nr;
  logic         sel_rep;
  logic         sel_bad;
  logic [13:0]  t_rep_nx;
  logic [5:0]   t_rep_nr;
  logic [7:0]   t_rep_hi;
  logic [6:0]   t_rep_flags;
  logic [13:0]  t_rep_less;
  logic [13:0]  t_rep_posb;
  logic [13:0]  rem_less;
  logic [13:0]  posb_index;
  logic [6:0]   flags;
  logic         rem_next_lt;
  logic         rem_next_eq;
  logic [13:0]  posb_start;
  logic         rem_lt;
  logic         rem_le;
  logic         rem_lt4;
  logic         rem_ge4;
  logic         rem_low_le;
  logic         t_rep_rep;
  logic         t_prep;
  logic         t_sel_bad;
  logic         bad;
  logic         rep;
  logic         full_here;
  logic [5:0]   c_idx;
  logic [5:0]   c_lane;
  logic [2:0]   full_n;
  logic         tail_here_t;
  logic [2:0]   tail_n;
  logic         tail_done;
  logic [1:0]   tail_pos;
  logic         pass_last;
  logic [1:0]   nx_fstate;
  logic [13:0]  nx_remain;
  logic [13:0]  nx_posb;
  logic         wb_type_a;
  logic         wb_type_b;
  logic         tail_ctx;
  logic         wb_bubble;
  logic         mk_check;
  // bits 1:0 of a pointer are not compared
  /* verilator lint_off UNUSEDSIGNAL */
  logic [15:0]  mk_expect;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0]  cur_expect;

  assign s_count = t_rep ? t_r_count : q_count;
  assign s_nm = t_rep ? tp_count : q_nm;
  assign s_mlo = t_rep ? tp_mlo : q_mlo;
  assign s_mcnt = t_rep ? tp_mcnt : q_mcnt;
  assign s_mhead = t_rep ? tp_mhead : q_mhead;
  assign s_msplit = t_rep ? t_r_msplit : q_msplit;
  assign s_mtail = t_rep ? tp_mtail : q_mtail;
  assign s_mend = t_rep ? t_r_mend : q_mend;
  assign s_last = t_rep ? t_r_last : q_last;
  assign s_conn = t_rep ? tp_conn : q_conn;
  assign s_entry = t_rep ? tp_entry : q_entry;

  assign load = q_first && !t_rep;
  // a chained segment after a corrected write-back starts once the corrected
  // state will have left the verdict stage by the time its pass reaches the
  // state loop, three cycles after the last pass (four after a bubble)
  assign chain_wait = load && q_chain && t_wbwait && (t_wbcount != 3'd0);
  assign advance = !tp_valid || tp_ready;
  assign swallow_beat = t_swallow && !t_rep;
  assign fire = (t_rep ? !t_prep : q_valid) && advance && !t_defer && !chain_wait && !swallow_beat;

  assign cur_fstate = (load && !q_chain) ? q_fstate : t_fstate;
  assign cur_remain = (load && !q_chain) ? q_remain : t_remain;
  assign cur_posb = (load && !q_chain) ? q_pos : t_posb;
  assign cur_crc = load ? q_crc : t_crc;
  // the drop terms of a first pass are registered with the beat, and the
  // error state of a chained one beside t_fstate, so that the drop decision,
  // which selects every field of the pass, is two gates deep
  assign drop_seg = load && (q_drop || (q_chain && t_dead));

  assign st0 = cur_fstate == 2'd0;
  assign st1 = cur_fstate == 2'd1;
  assign st2 = cur_fstate == 2'd2;
  assign nm = s_nm;
  assign rem6 = cur_remain[5:0];

  // the compares of a first pass and of a repeat pass are formed a cycle
  // ahead, so only those of a continued FPDU are left in the loop
  assign flags = (load && !q_chain) ? q_flags : (t_rep ? t_rep_flags : remain_flags(t_remain, q_nm));
  assign rem_less = (load && !q_chain) ? q_rem_less : (t_rep ? t_rep_less : remain_less(t_remain, q_nm));
  assign posb_index = (load && !q_chain) ? q_posb_start : (t_rep ? t_rep_posb : start_posb(q_count, q_mlo, q_mcnt, t_remain[5:0]));
  assign rem_lt = flags[4];
  assign rem_le = flags[3];
  assign rem_lt4 = flags[2];
  assign rem_ge4 = flags[1];
  assign rem_low_le = flags[0];
  assign rem_next_lt = flags[5];
  assign rem_next_eq = flags[6];

  // the table and the length byte are looked up at the index of each source
  // of the pass state, the context for a first pass and the tracker for a
  // continued FPDU, so that the source select acts on the results and not on
  // the index of a 32-entry lookup
  logic         direct;
  logic [4:0]   q_index;
  logic [4:0]   t_index;
  logic [29:0]  look_q;
  logic [29:0]  look_t;
  logic [29:0]  look;

  assign direct = load && !q_chain;
  assign q_index = (q_fstate == 2'd2) ? q_remain[4:0] : 5'd0;
  assign t_index = (t_fstate == 2'd2) ? t_remain[4:0] : 5'd0;
  assign look_q = {q_tab_nx[q_index], q_tab_nr[q_index], q_tab_rep[q_index], q_tab_bad[q_index], q_bytes[q_index]};
  assign look_t = {q_tab_nx[t_index], q_tab_nr[t_index], q_tab_rep[t_index], q_tab_bad[t_index], q_bytes[t_index]};
  assign look = direct ? look_q : look_t;

  // end of the open FPDU
  assign end_here = st2 && rem_le;
  assign e_idx = rem6 - 6'd1;
  assign e_lane = lane_of(e_idx, s_mlo, s_mcnt);
  assign b_lane = e_lane + 6'd1;

  // next ULPDU_Length
  assign start_hi = (st0 && (nm != 6'd0)) || (st2 && rem_lt);
  assign si = st2 ? rem6 : 6'd0;
  assign s_lane = lane_of(si, s_mlo, s_mcnt);
  assign hi_byte = t_rep ? t_rep_hi : look[7:0];
  assign len_ok = (st1 && (nm != 6'd0)) || (start_hi && (st2 ? rem_next_lt : (nm > 6'd1)));
  assign len_half = start_hi && (st2 ? rem_next_eq : (nm == 6'd1));

  assign posb_start = st2 ? posb_index : start_posb(s_count, s_mlo, s_mcnt, 6'd0);

  // a length that starts at marker-free index i ends the FPDU at i plus
  // (length + 9) rounded down to a multiple of 4, so the remainder after this
  // pass is 4 * (length[13:2] + 2 + carry) + i - nm, formed for every lane in
  // the length stage so that the loop only selects

  always_comb begin
    if (st1) begin
      sel_nx = q_held_nx;
      sel_nr = q_held_nr;
      sel_rep = q_held_rep;
      sel_bad = q_held_bad;
    end else if (t_rep) begin
      sel_nx = t_rep_nx;
      sel_nr = t_rep_nr;
      sel_rep = t_rep_rep;
      sel_bad = t_sel_bad;
    end else begin
      sel_nx = look[29:16];
      sel_nr = look[15:10];
      sel_rep = look[9];
      sel_bad = look[8];
    end
  end

  assign bad = len_ok && !drop_seg && sel_bad;
  assign rep = len_ok && !bad && !drop_seg && sel_rep;

  // length table of the beat in the pass register
  logic [31:0][13:0] r_tab_nx;
  logic [31:0]  r_tab_rep;
  logic [31:0]  r_tab_bad;
  logic r_clk;

  rfe_clock_gate u_r_gate (
    .clk       (clk),
    .enable    (fire && !t_rep),
    .test_mode (test_mode),
    .gclk      (r_clk)
  );

  always_ff @(posedge r_clk) begin
    tp_data <= q_data;
    r_tab_nx <= q_tab_nx;
    r_tab_rep <= q_tab_rep;
    r_tab_bad <= q_tab_bad;
  end

  // a repeat pass takes its state from registers formed in the cycle before
  // it, while t_remain and the pass register hold still, so that it only
  // selects. Its table was formed for the same beat and the same count, and
  // its index is the remainder plus that count.
  always_ff @(posedge clk) begin
    if (t_prep) begin
      t_rep_nx <= r_tab_nx[t_remain[4:0]];
      t_rep_nr <= r_tab_nx[t_remain[4:0]][5:0] + tp_count;
      t_rep_rep <= r_tab_rep[t_remain[4:0]];
      t_sel_bad <= r_tab_bad[t_remain[4:0]];
      t_rep_hi <= byte_at(tp_data, lane_of(t_remain[5:0], tp_mlo, tp_mcnt));
      t_rep_flags <= remain_flags(t_remain, tp_count);
      t_rep_less <= remain_less(t_remain, tp_count);
      t_rep_posb <= start_posb(t_r_count, tp_mlo, tp_mcnt, t_remain[5:0]);
    end
  end

  // CRC field of the open FPDU
  assign full_here = st2 && rem_ge4 && rem_lt4;
  assign c_idx = rem6 - 6'd4;
  assign c_lane = lane_of(c_idx, s_mlo, s_mcnt);
  assign full_n = ((nm - c_idx) > 6'd4) ? 3'd4 : 3'(nm - c_idx);
  assign tail_here_t = st2 && !rem_ge4;
  assign tail_n = rem_low_le ? cur_remain[2:0] : nm[2:0];
  assign tail_done = rem_low_le;
  assign tail_pos = 2'(3'd4 - cur_remain[2:0]);

  // state after the pass
  always_comb begin
    nx_fstate = cur_fstate;
    nx_remain = cur_remain;
    nx_posb = cur_posb;
    if (bad) begin
      nx_fstate = 2'd3;
      nx_remain = '0;
      nx_posb = '0;
    end else if (len_ok) begin
      nx_fstate = 2'd2;
      nx_remain = sel_nx;
      nx_posb = st1 ? (cur_posb + {8'd0, s_count}) : posb_start;
    end else if (len_half) begin
      nx_fstate = 2'd1;
      nx_remain = {6'd0, hi_byte};
      nx_posb = posb_start;
    end else if (end_here) begin
      nx_fstate = 2'd0;
      nx_remain = '0;
      nx_posb = '0;
    end else if (st2) begin
      nx_remain = rem_less;
      nx_posb = t_hs ? ({8'd0, s_count} - {9'd0, t_sl}) : (cur_posb + {8'd0, s_count});
    end else if (st1) begin
      nx_posb = cur_posb + {8'd0, s_count};
    end
  end

  assign pass_last = (s_last && !rep) || bad || drop_seg;

  // write-back kind: a needs the corrected running state, b the partial
  // CRC field residue held at the verdict stage, otherwise the start value
  assign wb_type_b = st2 && !end_here && rem_lt4;
  assign wb_type_a = !bad && !wb_type_b && !(end_here && !len_ok && !len_half && (rem6 == nm) && !s_mend && (nx_fstate == 2'd0));
  assign tail_ctx = load && !q_chain && tail_here_t;
  assign wb_bubble = pass_last && !drop_seg && wb_type_a && (full_here || tail_ctx);

  // marker ownership
  assign cur_expect = t_hs ? {11'd0, s_mlo} - {11'd0, t_sl} : {2'd0, cur_posb} + {11'd0, s_mlo};
  // the expected pointer is read only with a check, so it is formed
  // without the length verdicts
  always_comb begin
    mk_check = 1'b0;
    if (s_mhead && !t_mkd && !drop_seg && !bad) begin
      if (end_here) begin
        mk_check = (rem6 >= {1'b0, s_mlo}) || !rep;
      end else if (st2) begin
        mk_check = 1'b1;
      end else if (st1) begin
        mk_check = !rep;
      end else if (st0) begin
        mk_check = (s_mlo == 5'd0) || (nm == 6'd0) || !rep;
      end
    end
  end

  always_comb begin
    mk_expect = cur_expect;
    if (end_here) begin
      if (rem6 == {1'b0, s_mlo}) begin
        mk_expect = '0;
      end else if (rem6 < {1'b0, s_mlo}) begin
        mk_expect = {11'd0, s_mlo} - {10'd0, s_lane};
      end
    end else if (st0) begin
      if ((s_mlo == 5'd0) || (nm == 6'd0)) begin
        mk_expect = '0;
      end else begin
        mk_expect = {11'd0, s_mlo} - {10'd0, s_lane};
      end
    end
  end

  assign q_take = (fire && !t_rep) || (q_valid && swallow_beat && !t_defer);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      t_fstate <= '0;
      t_dead <= 1'b0;
      t_remain <= '0;
      t_posb <= '0;
      t_rep <= 1'b0;
      t_cs <= 1'b0;
      t_a <= '0;
      t_hs <= 1'b0;
      t_sl <= '0;
      t_mkd <= 1'b0;
      t_swallow <= 1'b0;
      t_crc <= 1'b0;
      t_wbwait <= 1'b0;
      t_wbcount <= '0;
      t_defer <= 1'b0;
      t_prep <= 1'b0;
    end else begin
      t_defer <= fire && wb_bubble;
      t_prep <= fire && rep;
      if (t_wbcount != 3'd0) begin
        t_wbcount <= t_wbcount - 3'd1;
      end
      if (q_valid && swallow_beat && !t_defer && q_last) begin
        t_swallow <= 1'b0;
      end
      if (fire) begin
        t_crc <= cur_crc;
        if (drop_seg) begin
          t_fstate <= cur_fstate;
          t_dead <= cur_fstate == 2'd3;
          t_remain <= cur_remain;
          t_posb <= cur_posb;
          t_rep <= 1'b0;
          t_swallow <= !s_last;
        end else if (rep) begin
          t_fstate <= 2'd2;
          t_dead <= 1'b0;
          t_remain <= {8'd0, sel_nr};
          t_posb <= cur_posb;
          t_rep <= 1'b1;
          t_cs <= end_here;
          t_a <= b_lane;
          t_hs <= !st1;
          t_sl <= s_lane[4:0];
          t_mkd <= t_mkd || mk_check;
        end else begin
          t_fstate <= nx_fstate;
          t_dead <= nx_fstate == 2'd3;
          t_remain <= nx_remain;
          t_posb <= nx_posb;
          t_rep <= 1'b0;
          t_cs <= 1'b0;
          t_hs <= 1'b0;
          t_mkd <= 1'b0;
          t_swallow <= bad && !s_last;
        end
        if (pass_last && !drop_seg) begin
          t_wbwait <= wb_type_a && (s_count != 6'd32);
          t_wbcount <= wb_bubble ? 3'd4 : 3'd3;
        end
      end
    end
  end

  logic tp_clk;

  rfe_clock_gate u_tp_gate (
    .clk       (clk),
    .enable    (fire),
    .test_mode (test_mode),
    .gclk      (tp_clk)
  );

  // the deferred write-back fields load on every pass, since they are read
  // only in the cycle after a bubble. a gate of their own on the bubble term
  // missed setup at its enable
  always_ff @(posedge tp_clk) begin
    t_r_count <= s_count;
    t_r_msplit <= s_msplit;
    t_r_last <= s_last;
    t_r_mend <= s_mend;
    t_defer_k <= 5'(6'd32 - s_count);
    t_defer_entry <= s_entry;
    t_defer_crc <= cur_crc;
  end

  // pass register toward marker removal
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tp_valid <= 1'b0;
    end else if (advance) begin
      tp_valid <= fire;
    end
  end

  always_ff @(posedge tp_clk) begin
    tp_count <= drop_seg ? 6'd0 : nm;
    tp_mlo <= s_mlo;
    tp_mcnt <= drop_seg ? 3'd0 : s_mcnt;
    tp_mhead <= s_mhead && !drop_seg;
    tp_msplit <= s_msplit && !s_last && !drop_seg && !bad;
    tp_mtail <= s_mtail && !drop_seg;
    tp_first <= load;
    tp_last <= pass_last;
    tp_repeat <= t_rep;
    tp_conn <= s_conn;
    tp_entry <= s_entry;
    tp_cont <= load && !drop_seg && !st0;
    tp_open <= pass_last && !drop_seg && !bad && (nx_fstate != 2'd0);
    tp_start_valid <= !drop_seg && start_hi;
    tp_start_lane <= si[4:0];
    tp_end_valid <= !drop_seg && end_here;
    tp_end_lane <= e_idx[4:0];
    tp_drop <= drop_seg;
    tp_abort <= bad;
    tp_mk_check <= mk_check && ((({1'b0, s_mlo} + 6'd4) <= s_count) || (s_msplit && !s_last));
    tp_mk_expect <= mk_expect[15:2];
  end

  // CRC side: masks and data terms

  logic         m_valid;
  logic         m_load;
  logic [1:0]   m_load_src;
  logic [31:0]  m_ctx_crc;
  logic         m_hold;
  logic         m_start;
  logic [5:0]   m_b;
  logic [5:0]   m_count;
  logic         m_full;
  logic         m_full_zero;
  logic         m_cs;
  logic [5:0]   m_a;
  logic [5:0]   m_lo;
  logic [5:0]   m_lc;
  logic [2:0]   m_full_n;
  logic [3:0][5:0] m_full_lane;
  logic         m_tail;
  logic         m_tail_ctx;
  logic [2:0]   m_tail_n;
  logic         m_tail_done;
  logic [1:0]   m_tail_pos;
  logic [2:0][2:0] m_tail_lane;
  logic         m_wb;
  logic         m_wb_a;
  logic         m_wb_b;
  logic         m_wb_defer;
  logic         m_wb_update;
  logic [4:0]   m_wb_k;
  logic [3:0]   m_entry;
  logic         m_crc;
  logic         m_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_valid <= 1'b0;
    end else begin
      m_valid <= (fire && !drop_seg) || t_defer || (fire && drop_seg);
    end
  end

  logic m_clk;

  rfe_clock_gate u_m_gate (
    .clk       (clk),
    .enable    (fire || t_defer),
    .test_mode (test_mode),
    .gclk      (m_clk)
  );

  always_ff @(posedge m_clk) begin
    if (fire) begin
      m_load <= load && !drop_seg;
      m_load_src <= !q_chain ? 2'd0 : (t_wbwait ? 2'd2 : 2'd1);
      m_ctx_crc <= q_crc_state;
      m_hold <= (rep && !end_here) || drop_seg;
      m_start <= end_here;
      m_b <= b_lane;
      m_count <= s_count;
      m_full <= full_here && !drop_seg;
      m_full_zero <= c_lane == 6'd0;
      m_cs <= t_cs;
      m_a <= t_a;
      m_lo <= t_cs ? t_a : 6'd0;
      m_lc <= c_lane;
      m_full_n <= full_n;
      for (int j = 0; j < 4; j++) begin
        m_full_lane[j] <= lane_of(c_idx + 6'(j), s_mlo, s_mcnt);
      end
      m_tail <= tail_here_t && !drop_seg;
      m_tail_ctx <= tail_ctx && !drop_seg;
      m_tail_n <= tail_n;
      m_tail_done <= tail_done;
      m_tail_pos <= tail_pos;
      for (int j = 0; j < 3; j++) begin
        m_tail_lane[j] <= 3'(lane_of(6'(j), s_mlo, s_mcnt));
      end
      m_wb <= pass_last && !wb_bubble;
      m_wb_a <= wb_type_a && !drop_seg;
      m_wb_b <= wb_type_b && !drop_seg;
      m_wb_defer <= 1'b0;
      m_wb_update <= !drop_seg;
      m_wb_k <= 5'(6'd32 - s_count);
      m_entry <= s_entry;
      m_crc <= cur_crc;
      m_init <= pass_last && !drop_seg && !wb_type_a && !wb_type_b;
    end else begin
      m_load <= 1'b0;
      m_hold <= 1'b1;
      m_full <= 1'b0;
      m_tail <= 1'b0;
      m_tail_ctx <= 1'b0;
      m_wb <= 1'b1;
      m_wb_a <= 1'b1;
      m_wb_b <= 1'b0;
      m_wb_defer <= 1'b1;
      m_wb_update <= 1'b1;
      m_wb_k <= t_defer_k;
      m_entry <= t_defer_entry;
      m_crc <= t_defer_crc;
      m_init <= 1'b0;
    end
  end

  logic [255:0] m_end_data;
  logic [255:0] m_start_data;
  logic [31:0]  m_full_word;
  logic [31:0]  m_tail_word;

  assign m_end_data = tp_data & lane_mask(m_lo, m_lc);
  assign m_start_data = tp_data & lane_mask(m_start ? m_b : 6'd0, m_count);

  always_comb begin
    m_full_word = '0;
    for (int j = 0; j < 4; j++) begin
      if (3'(j) < m_full_n) begin
        m_full_word[8*j +: 8] = byte_at(tp_data, m_full_lane[j]);
      end
    end
  end

  // byte p of the CRC field is the tail's byte p - m_tail_pos. A pass that
  // is not a tail can carry a count and position that reach past byte 3,
  // and those bytes are dropped, since the word is not read then.
  always_comb begin
    m_tail_word = '0;
    for (int p = 0; p < 4; p++) begin
      for (int j = 0; j < 3; j++) begin
        if ((3'(j) < m_tail_n) && ({1'b0, m_tail_pos} + 3'(j) == 3'(p))) begin
          m_tail_word[8*p +: 8] = tp_data[8*m_tail_lane[j] +: 8];
        end
      end
    end
  end

  // state loop stage

  logic         c_valid;
  logic [31:0]  c_end_term;
  logic [31:0]  c_start_term;
  logic         c_load;
  logic [1:0]   c_load_src;
  logic [31:0]  c_ctx_crc;
  logic         c_hold;
  logic         c_start;
  logic [31:0]  c_start_const;
  logic [31:0]  c_a_const;
  logic [5:0]   c_lc;
  logic         c_full;
  logic         c_full_zero;
  logic         c_cs;
  logic [2:0]   c_full_n;
  logic         c_tail;
  logic         c_tail_ctx;
  logic         c_tail_done;
  logic [31:0]  c_word;
  logic         c_wb;
  logic         c_wb_a;
  logic         c_wb_b;
  logic         c_wb_defer;
  logic         c_wb_update;
  logic [4:0]   c_wb_k;
  logic [1:0]   c_wb_fstate;
  logic [13:0]  c_wb_remain;
  logic [13:0]  c_wb_pos;
  logic [3:0]   c_entry;
  logic         c_crc;
  logic         c_init;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
    end else begin
      c_valid <= m_valid;
    end
  end

  logic c_clk;

  rfe_clock_gate u_c_gate (
    .clk       (clk),
    .enable    (m_valid),
    .test_mode (test_mode),
    .gclk      (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_end_term <= crc_of_data(m_end_data);
    c_start_term <= crc_of_data(m_start_data);
    c_load <= m_load;
    c_load_src <= m_load_src;
    c_ctx_crc <= m_ctx_crc;
    c_hold <= m_hold;
    c_start <= m_start;
    // a lane above 32 comes only from a pass that does not use its start
    // state, and it reads entry 32 so that the index stays inside the table
    c_start_const <= START_T[m_b[5] ? 6'd32 : m_b];
    c_a_const <= START_T[m_a[5] ? 6'd32 : m_a];
    c_lc <= m_lc;
    c_full <= m_full;
    c_full_zero <= m_full_zero;
    c_cs <= m_cs;
    c_full_n <= m_full_n;
    c_tail <= m_tail;
    c_tail_ctx <= m_tail_ctx;
    c_tail_done <= m_tail_done;
    c_word <= m_full ? m_full_word : m_tail_word;
    c_wb <= m_wb;
    c_wb_a <= m_wb_a;
    c_wb_b <= m_wb_b;
    c_wb_defer <= m_wb_defer;
    c_wb_update <= m_wb_update;
    c_wb_k <= m_wb_k;
    // the tracker state written back is read from its own registers a
    // cycle after the pass, or after the bubble of a deferred write-back,
    // when no later pass has moved it yet, which keeps the tracker loop's
    // next state to one load
    c_wb_fstate <= t_fstate;
    c_wb_remain <= t_remain;
    c_wb_pos <= t_posb;
    c_entry <= m_entry;
    c_crc <= m_crc;
    c_init <= m_init;
  end

  logic [31:0]  crc_state;
  logic [31:0]  v_last_wb;
  logic [31:0]  state_cur;
  logic [31:0]  state_beat;
  logic [31:0]  state_next;
  logic [31:0]  full_value;
  logic [31:0]  x_value;
  logic [4:0]   x_k;

  always_comb begin
    state_cur = crc_state;
    if (c_load) begin
      case (c_load_src)
        2'd0: state_cur = c_ctx_crc;
        2'd2: state_cur = v_last_wb;
        default: state_cur = crc_state;
      endcase
    end
  end

  assign state_beat = apply(BEAT_M, state_cur);
  assign state_next = c_start ? (c_start_const ^ c_start_term) : (state_beat ^ c_start_term);
  assign full_value = c_full_zero ? state_cur : ((c_cs ? c_a_const : state_beat) ^ c_end_term);

  always_comb begin
    x_value = state_next;
    x_k = '0;
    if (c_full) begin
      x_value = full_value;
      x_k = c_full_zero ? 5'd0 : 5'(6'd32 - c_lc);
    end else if (c_tail_ctx) begin
      x_value = c_ctx_crc;
    end else if (c_wb && c_wb_a) begin
      x_value = c_wb_defer ? crc_state : state_next;
      x_k = c_wb_k;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= INIT;
    end else if (c_valid) begin
      crc_state <= c_hold ? state_cur : (c_init ? INIT : state_next);
    end
  end

  // correction pipeline: take back the zero bytes that followed the last
  // covered lane, in steps of 16 and 8 bytes, then 4 and 2, and the last
  // byte at the verdict stage

  logic [31:0]  k1_value;
  logic [4:0]   k1_k;
  logic [31:0]  k2_value;
  logic [2:0]   k2_k;
  logic         k3_k;
  logic [31:0]  v_value;
  logic [31:0]  k3_value;

  typedef struct packed {
    logic         full;
    logic [2:0]   full_n;
    logic [31:0]  word;
    logic         tail;
    logic         tail_ctx;
    logic         tail_done;
    logic         wb;
    logic         wb_a;
    logic         wb_b;
    logic         wb_update;
    logic [1:0]   wb_fstate;
    logic [13:0]  wb_remain;
    logic [13:0]  wb_pos;
    logic [3:0]   entry;
    logic         crc;
  } slot_t;

  slot_t c_slot;
  slot_t k1_slot;
  slot_t k2_slot;
  slot_t k3_slot;

  assign c_slot.full = c_full;
  assign c_slot.full_n = c_full_n;
  assign c_slot.word = c_word;
  assign c_slot.tail = c_tail;
  assign c_slot.tail_ctx = c_tail_ctx;
  assign c_slot.tail_done = c_tail_done;
  assign c_slot.wb = c_wb;
  assign c_slot.wb_a = c_wb_a;
  assign c_slot.wb_b = c_wb_b;
  assign c_slot.wb_update = c_wb_update;
  assign c_slot.wb_fstate = c_wb_fstate;
  assign c_slot.wb_remain = c_wb_remain;
  assign c_slot.wb_pos = c_wb_pos;
  assign c_slot.entry = c_entry;
  assign c_slot.crc = c_crc;

  logic [31:0] k2_step;
  logic [31:0] k3_step;

  always_comb begin
    k2_step = k1_k[4] ? apply(BACK16_M, k1_value) : k1_value;
    k2_step = k1_k[3] ? apply(BACK8_M, k2_step) : k2_step;
    k3_step = k2_k[2] ? apply(BACK4_M, k2_value) : k2_value;
    k3_step = k2_k[1] ? apply(BACK2_M, k3_step) : k3_step;
    v_value = k3_k ? apply(BACK1_M, k3_value) : k3_value;
  end

  logic k1_valid;
  logic k2_valid;
  logic k3_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      k1_valid <= 1'b0;
      k2_valid <= 1'b0;
      k3_valid <= 1'b0;
    end else begin
      k1_valid <= c_valid;
      k2_valid <= k1_valid;
      k3_valid <= k2_valid;
    end
  end

  always_ff @(posedge clk) begin
    k1_slot <= c_slot;
    k2_slot <= k1_slot;
    k3_slot <= k2_slot;
  end

  always_ff @(posedge clk) begin
    k1_value <= x_value;
    k1_k <= x_k;
    k2_value <= k2_step;
    k2_k <= k1_k[2:0];
    k3_k <= k2_k[0];
    k3_value <= k3_step;
  end

  // verdict and write-back stage

  logic [31:0]  residue;
  logic [31:0]  tail_base;
  logic [31:0]  tail_residue;
  logic [31:0]  full_residue;
  logic         verdict;
  logic         verdict_ok;
  logic [31:0]  residue_next;
  logic [31:0]  wb_crc;

  assign tail_base = k3_slot.tail_ctx ? v_value : residue;
  assign tail_residue = tail_base ^ k3_slot.word;
  assign full_residue = ~v_value ^ k3_slot.word;

  always_comb begin
    verdict = 1'b0;
    verdict_ok = 1'b1;
    residue_next = residue;
    if (k3_valid && k3_slot.tail) begin
      if (k3_slot.tail_done) begin
        verdict = 1'b1;
        verdict_ok = !k3_slot.crc || (tail_residue == 32'd0);
      end else begin
        residue_next = tail_residue;
      end
    end else if (k3_valid && k3_slot.full) begin
      if (k3_slot.full_n == 3'd4) begin
        verdict = 1'b1;
        verdict_ok = !k3_slot.crc || (full_residue == 32'd0);
      end else begin
        residue_next = full_residue;
      end
    end
  end

  always_comb begin
    wb_crc = INIT;
    if (k3_slot.wb_a) begin
      wb_crc = v_value;
    end else if (k3_slot.wb_b) begin
      wb_crc = residue_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      residue <= '0;
      cv_valid <= 1'b0;
      cv_ok <= 1'b0;
      sts_crc_error <= 1'b0;
      tw_valid <= 1'b0;
      v_last_wb <= INIT;
    end else begin
      residue <= residue_next;
      cv_valid <= verdict;
      cv_ok <= verdict_ok;
      sts_crc_error <= verdict && !verdict_ok;
      tw_valid <= k3_valid && k3_slot.wb;
      if (k3_valid && k3_slot.wb && k3_slot.wb_a) begin
        v_last_wb <= v_value;
      end
    end
  end

  logic tw_clk;

  rfe_clock_gate u_tw_gate (
    .clk       (clk),
    .enable    (k3_valid && k3_slot.wb),
    .test_mode (test_mode),
    .gclk      (tw_clk)
  );

  always_ff @(posedge tw_clk) begin
    tw_update <= k3_slot.wb_update;
    tw_entry <= k3_slot.entry;
    tw_fstate <= k3_slot.wb_fstate;
    tw_remain <= k3_slot.wb_remain;
    tw_pos <= k3_slot.wb_pos;
    tw_crc_state <= wb_crc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_drop <= 1'b0;
    end else begin
      sts_drop <= fire && drop_seg;
    end
  end

endmodule
