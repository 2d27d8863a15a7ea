package rfe_model_pkg;

  localparam int unsigned MARKER_SPACING = 512;
  localparam int unsigned TAGGED_HEADER = 14;
  localparam int unsigned UNTAGGED_HEADER = 18;
  localparam int unsigned MAX_ULPDU = 8184;
  localparam int unsigned TABLE_ENTRIES = 1024;

  typedef bit [7:0] bytes_t[$];

  // notification kinds and status codes
  localparam bit [3:0] KIND_TAGGED = 1;
  localparam bit [3:0] KIND_UNTAGGED = 2;
  localparam bit [3:0] KIND_SPILL = 3;
  localparam bit [3:0] KIND_ERROR = 4;

  localparam bit [2:0] STATUS_GOOD = 0;
  localparam bit [2:0] STATUS_CRC = 1;
  localparam bit [2:0] STATUS_HEADER = 2;
  localparam bit [2:0] STATUS_MSN = 3;
  localparam bit [2:0] STATUS_LOOKUP = 4;
  localparam bit [2:0] STATUS_DISABLED = 5;

  // sticky status bits
  localparam int STS_CRC = 0;
  localparam int STS_HEADER = 1;
  localparam int STS_MSN = 2;
  localparam int STS_LOOKUP = 3;
  localparam int STS_SPILL = 4;
  localparam int STS_MISS = 5;
  localparam int STS_DROP = 6;
  localparam int STS_POINTER = 7;

  class rfe_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed * 64'h9E37_79B9_7F4A_7C15 + 64'h2545_F491_4F6C_DD1D;
      if (state == 0) state = 1;
    endfunction

    function bit [31:0] word();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_F491_4F6C_DD1D;
      return product[63:32];
    endfunction

    function bit [63:0] wide();
      return {word(), word()};
    endfunction

    function int unsigned range(int unsigned low, int unsigned high);
      if (high <= low) return low;
      return low + word() % (high - low + 1);
    endfunction

    function bit percent(int unsigned chance);
      return (word() % 100) < chance;
    endfunction
  endclass

  function automatic bit [31:0] crc32c_update(bit [31:0] state, bit [7:0] data);
    bit [31:0] crc;
    crc = state ^ {24'h0, data};
    for (int i = 0; i < 8; i++) begin
      crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
    end
    return crc;
  endfunction

  function automatic bit [31:0] crc32c(bytes_t data);
    bit [31:0] state = 32'hFFFF_FFFF;
    foreach (data[i]) state = crc32c_update(state, data[i]);
    return ~state;
  endfunction

  // the CRC field goes out low byte first, so a register read in wire order
  // holds the value byte-swapped
  function automatic bit [31:0] wire_order(bit [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic int unsigned pad_of(int unsigned ulpdu_length);
    return (4 - ((2 + ulpdu_length) % 4)) % 4;
  endfunction

  function automatic void put_word(ref bytes_t data, input bit [31:0] value);
    for (int i = 3; i >= 0; i--) data.push_back(value[8*i +: 8]);
  endfunction

  function automatic bit [31:0] get_word(ref bytes_t data, input int unsigned index);
    return {data[index], data[index + 1], data[index + 2], data[index + 3]};
  endfunction

  // one FPDU as the sender builds it, faults included
  class rfe_fpdu;
    bit is_tagged;
    bit [3:0] opcode;
    bit last = 1;
    bit [31:0] stag;
    bit [63:0] to;
    bit [31:0] qn;
    bit [31:0] msn;
    bit [31:0] mo;
    bit [31:0] inv_stag;
    bytes_t payload;

    bit bad_crc;
    bit bad_pointer;
    bit [1:0] ddp_version = 1;
    bit [1:0] rdmap_version = 1;
    bit flip_t;
    int length_override = -1;

    function int unsigned header_length();
      return is_tagged ? TAGGED_HEADER : UNTAGGED_HEADER;
    endfunction

    function int unsigned ulpdu_length();
      if (length_override >= 0) return length_override;
      return header_length() + payload.size();
    endfunction

    // wire length without markers: ULPDU_Length, ULPDU, pad and CRC
    function int unsigned wire_length();
      return 2 + ulpdu_length() + pad_of(ulpdu_length()) + 4;
    endfunction

    // ULPDU_Length, ULPDU and pad, without the CRC
    function bytes_t body();
      bytes_t data;
      int unsigned length = ulpdu_length();
      data.push_back(length[15:8]);
      data.push_back(length[7:0]);
      data.push_back({is_tagged ^ flip_t, last, 4'h0, ddp_version});
      data.push_back({rdmap_version, 2'b00, opcode});
      if (is_tagged) begin
        put_word(data, stag);
        put_word(data, to[63:32]);
        put_word(data, to[31:0]);
      end else begin
        put_word(data, inv_stag);
        put_word(data, qn);
        put_word(data, msn);
        put_word(data, mo);
      end
      foreach (payload[i]) data.push_back(payload[i]);
      while (data.size() < 2 + length) data.push_back(8'h00);
      while (data.size() > 2 + length) void'(data.pop_back());
      repeat (pad_of(length)) data.push_back(8'h00);
      return data;
    endfunction
  endclass

  class rfe_segment;
    int slice;
    int conn;
    bit [31:0] seq;
    bytes_t data;
    int first_cycle = -1;
    int last_cycle = -1;
    int beats;
    int ready_cycle = -1;
    int gap_beat = -1;
  endclass

  // the sender's stream of one connection, markers inserted by sequence number
  class rfe_stream;
    int slice;
    int conn;
    bit markers;
    bit crc_on;
    bit [8:0] phase;
    bit [31:0] seq;
    bit [31:0] pending_seq;
    bytes_t pending;
    int fpdu_ends[$];

    // where the markers fell
    bit [31:0] marker_seqs[$];
    int markers_in_fpdu[4];
    int pointer_zero;
    int before_crc;
    int among_crc;
    int straddle_beat;
    int straddle_segment;
    int wrong_pointers;

    // sender's message state
    bit [31:0] next_msn = 1;
    bit [31:0] next_mo;
    bit started;

    function new(int slice, int conn, bit markers, bit crc_on, int unsigned phase, bit [31:0] seq);
      this.slice = slice;
      this.conn = conn;
      this.markers = markers;
      this.crc_on = crc_on;
      this.phase = phase % MARKER_SPACING;
      this.seq = seq;
      this.pending_seq = seq;
    endfunction

    function bit at_marker();
      bit [31:0] distance = seq - {23'h0, phase};
      return markers && distance[8:0] == 0;
    endfunction

    function void emit(bit [7:0] value, ref bit [31:0] crc, input bit covered);
      pending.push_back(value);
      if (covered) crc = crc32c_update(crc, value);
      seq++;
    endfunction

    function void marker(bit [15:0] pointer, ref bit [31:0] crc, input bit covered);
      marker_seqs.push_back(seq);
      emit(8'h00, crc, covered);
      emit(8'h00, crc, covered);
      emit(pointer[15:8], crc, covered);
      emit(pointer[7:0], crc, covered);
    endfunction

    // the CRC covers every octet from the FPDU's first one (a pointer 0 marker
    // included) up to the first CRC octet; a marker among the CRC octets is not
    // covered
    function void add(rfe_fpdu fpdu);
      bytes_t data = fpdu.body();
      bit [31:0] crc = 32'hFFFF_FFFF;
      bit [31:0] ulpdu_seq;
      bit [31:0] value;
      bit [15:0] pointer;
      int marker_count = 0;
      // the stream starts on the marker grid: sequence numbers 1 to 3 past a
      // marker's are that marker's bytes, so the first FPDU starts after them
      if (!started) begin
        bit [31:0] distance = seq - {23'h0, phase};
        if (markers && distance[8:0] != 0 && distance[8:0] < 9'd4) begin
          seq = seq + 32'd4 - 32'(distance[8:0]);
          pending_seq = seq;
        end
        started = 1;
      end
      foreach (data[i]) begin
        if (at_marker()) begin
          pointer = (i == 0) ? 16'h0 : 16'(seq - ulpdu_seq);
          if (i == 0) pointer_zero++;
          if (fpdu.bad_pointer) begin
            pointer = pointer + 16'd8;
            wrong_pointers++;
          end
          marker(pointer, crc, 1'b1);
          marker_count++;
        end
        if (i == 0) ulpdu_seq = seq;
        emit(data[i], crc, 1'b1);
      end
      if (at_marker()) begin
        pointer = 16'(seq - ulpdu_seq);
        if (fpdu.bad_pointer) begin
          pointer = pointer + 16'd8;
          wrong_pointers++;
        end
        marker(pointer, crc, 1'b1);
        before_crc++;
        marker_count++;
      end
      value = crc_on ? ~crc : 32'h0;
      if (fpdu.bad_crc) value = value ^ 32'h0000_0100;
      for (int k = 0; k < 4; k++) begin
        if (k > 0 && at_marker()) begin
          pointer = 16'(seq - ulpdu_seq);
          if (fpdu.bad_pointer) begin
            pointer = pointer + 16'd8;
            wrong_pointers++;
          end
          marker(pointer, crc, 1'b0);
          among_crc++;
          marker_count++;
        end
        emit(value[8*k +: 8], crc, 1'b0);
      end
      markers_in_fpdu[(marker_count > 3) ? 3 : marker_count]++;
      fpdu_ends.push_back(pending.size());
    endfunction

    function int unsigned pending_bytes();
      return pending.size();
    endfunction

    function rfe_segment cut(int unsigned length);
      rfe_segment segment = new();
      int unsigned taken = 0;
      segment.slice = slice;
      segment.conn = conn;
      segment.seq = pending_seq;
      while (taken < length && pending.size() > 0) begin
        segment.data.push_back(pending.pop_front());
        taken++;
      end
      while (marker_seqs.size() > 0 && 32'(marker_seqs[0] - segment.seq) < taken) begin
        bit [31:0] offset = marker_seqs.pop_front() - segment.seq;
        if (offset % 32 > 28) straddle_beat++;
        if (offset + 4 > taken) straddle_segment++;
      end
      pending_seq += taken;
      foreach (fpdu_ends[i]) fpdu_ends[i] -= taken;
      while (fpdu_ends.size() > 0 && fpdu_ends[0] <= 0) void'(fpdu_ends.pop_front());
      return segment;
    endfunction

    function rfe_segment cut_all();
      return cut(pending.size());
    endfunction
  endclass

  class rfe_effect;
    bit [63:0] addr;
    bytes_t data;
  endclass

  // an expected notification, with up to two outcomes where a race leaves the
  // order free; matching an outcome adds its host writes to the expected image
  class rfe_expect;
    int slice;
    string what;
    int outcomes;
    bit [127:0] data[2];
    bit [127:0] mask[2];
    rfe_effect effects0[$];
    rfe_effect effects1[$];
    bit invalidates;
    int inval_index;
  endclass

  class rfe_image;
    bit [255:0] line_data[bit [58:0]];
    bit [31:0] line_mask[bit [58:0]];

    function void clear();
      line_data.delete();
      line_mask.delete();
    endfunction

    function void put(bit [63:0] addr, bit [7:0] value);
      bit [58:0] line = addr[63:5];
      int lane = addr[4:0];
      if (!line_data.exists(line)) begin
        line_data[line] = '0;
        line_mask[line] = '0;
      end
      line_data[line][8*lane +: 8] = value;
      line_mask[line][lane] = 1'b1;
    endfunction

    function void put_bytes(bit [63:0] addr, bytes_t data);
      foreach (data[i]) put(addr + i, data[i]);
    endfunction

    function int unsigned bytes_held();
      int unsigned count = 0;
      foreach (line_mask[line]) count += $countones(line_mask[line]);
      return count;
    endfunction
  endclass

  typedef struct {
    bit valid;
    bit [7:0] key;
    bit [15:0] pd;
    bit [3:0] rights;
    bit zero_based;
    bit [31:0] length;
    bit [63:0] base;
  } entry_t;

  function automatic bit [127:0] pack_entry(entry_t entry);
    return {entry.base, entry.length, 2'b00, entry.zero_based, entry.rights, entry.pd, entry.key, entry.valid};
  endfunction

  function automatic bit [127:0] notification(bit [3:0] kind, int slice, int conn, bit [3:0] opcode, bit last,
                                              bit [2:0] status, bit [2:0] lookup, bit [31:0] stag_msn,
                                              bit [31:0] to_mo, int unsigned length, int unsigned ring_offset,
                                              bit [3:0] qn);
    bit [127:0] value = '0;
    value[3:0] = kind;
    value[5:4] = slice[1:0];
    value[13:6] = conn[7:0];
    value[17:14] = opcode;
    value[18] = last;
    value[21:19] = status;
    value[24:22] = lookup;
    value[56:25] = stag_msn;
    value[88:57] = to_mo;
    value[102:89] = length[13:0];
    value[118:103] = ring_offset[15:0];
    value[122:119] = qn;
    return value;
  endfunction

  function automatic bit [127:0] field_mask(int high, int low);
    bit [127:0] value = '0;
    for (int i = low; i <= high; i++) value[i] = 1'b1;
    return value;
  endfunction

  function automatic string describe(bit [127:0] value);
    return $sformatf("kind %0d slice %0d conn %0d op %0d last %0d status %0d lookup %0d stag/msn %h to/mo %h len %0d ring %0d qn %0d rsvd %0d",
                     value[3:0], value[5:4], value[13:6], value[17:14], value[18], value[21:19], value[24:22],
                     value[56:25], value[88:57], value[102:89], value[118:103], value[122:119], value[127:123]);
  endfunction

  // steering-tag table, receive rings and the expected notifications
  class rfe_top_model;
    entry_t table_entries[TABLE_ENTRIES];
    bit [63:0] ring_base[4];
    int unsigned ring_log2[4];
    int unsigned ring_wr[4];
    rfe_expect expected[4][$];
    rfe_effect silent[4][$];
    bit [7:0] sts_must[4];
    bit [7:0] sts_may[4];
    int unsigned expected_total;
    bit b0;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (table_entries[i]) table_entries[i] = '{default: 0};
      for (int s = 0; s < 4; s++) begin
        ring_base[s] = 0;
        ring_log2[s] = 0;
        ring_wr[s] = 0;
        expected[s].delete();
        silent[s].delete();
        sts_must[s] = 0;
        sts_may[s] = 0;
      end
      expected_total = 0;
    endfunction

    function void write_entry(int index, entry_t entry);
      table_entries[index] = entry;
    endfunction

    // result code, and the host address of the first byte
    function bit [2:0] lookup(bit invalidate, bit [31:0] stag, bit [63:0] to, int unsigned length, bit [15:0] pd,
                              output bit [63:0] addr, input bit apply = 1);
      entry_t entry;
      bit [64:0] offset;
      bit [64:0] end_offset;
      addr = 0;
      if (stag[31:8] >= TABLE_ENTRIES) return 1;
      entry = table_entries[stag[17:8]];
      if (!entry.valid) return 1;
      if (entry.key != stag[7:0]) return 2;
      if (entry.pd != pd) return 3;
      if (invalidate) begin
        if (!entry.rights[1]) return 4;
        if (apply) table_entries[stag[17:8]].valid = 0;
        return 0;
      end
      if (!entry.rights[0]) return 4;
      offset = entry.zero_based ? {1'b0, to} : {1'b0, to} - {1'b0, entry.base};
      end_offset = offset + length;
      // B0 drops the first-byte term for a zero-length access
      if (offset[64] || (offset >= {33'h0, entry.length} && !(b0 && length == 0)) ||
          end_offset > {33'h0, entry.length}) return 5;
      addr = entry.zero_based ? entry.base + to : to;
      return 0;
    endfunction

    function int unsigned ring_bytes(int slice);
      return 32 << ring_log2[slice];
    endfunction

    // a ring entry starts on a 32-byte unit and wraps to the ring base, and
    // one of length 0 has no run and reports offset 0
    function int unsigned ring_put(int slice, bytes_t data, rfe_expect expect_entry);
      rfe_effect effect;
      int unsigned offset = ring_wr[slice];
      int unsigned units = (data.size() + 31) / 32;
      int unsigned size = ring_bytes(slice);
      if (data.size() == 0) return 0;
      for (int i = 0; i < data.size(); i++) begin
        int unsigned place = (offset * 32 + i) % size;
        if (i == 0 || place == 0) begin
          effect = new();
          effect.addr = ring_base[slice] + place;
          expect_entry.effects0.push_back(effect);
        end
        effect.data.push_back(data[i]);
      end
      ring_wr[slice] = (offset + units) % (1 << ring_log2[slice]);
      return offset;
    endfunction

    function void add(rfe_expect item);
      expected[item.slice].push_back(item);
      expected_total++;
    endfunction

    function int unsigned outstanding();
      int unsigned count = 0;
      for (int s = 0; s < 4; s++) count += expected[s].size();
      return count;
    endfunction
  endclass

  typedef struct {
    bit enable;
    bit markers;
    bit crc_on;
    bit [8:0] phase;
    bit [15:0] pd;
    bit lost;
    bit [31:0] msn;
    bit msn_known;
    bit perr;
  } context_t;

  // receive side of one slice, from the bytes of each segment as received
  class rfe_slice_model;
    int slice;
    rfe_top_model top;
    context_t contexts[256];

    // open FPDU of each connection
    bit [31:0] crc[256];
    bit crc_started[256];
    int unsigned count[256];
    int unsigned total[256];
    bit spilled[256];
    bytes_t held[256];
    bit [31:0] tail[256];
    bit [15:0] length_field[256];
    int unsigned marker_left[256];

    // marker pointer check
    int unsigned since[256];
    bit marker_checked[256];
    bit [15:0] marker_expect[256];
    bit [15:0] marker_pointer[256];
    bit [15:0] last_pointer;
    bit pointer_disagree;

    function new(int slice, rfe_top_model top);
      this.slice = slice;
      this.top = top;
      reset();
    endfunction

    function void reset();
      foreach (contexts[c]) begin
        contexts[c] = '{default: 0};
        clear_open(c);
        marker_left[c] = 0;
      end
      last_pointer = 0;
      pointer_disagree = 0;
    endfunction

    function void clear_open(int conn);
      crc[conn] = 32'hFFFF_FFFF;
      crc_started[conn] = 0;
      count[conn] = 0;
      total[conn] = 0;
      spilled[conn] = 0;
      since[conn] = 0;
      held[conn].delete();
    endfunction

    // control word write: framing back to a boundary, error cleared
    function void configure(int conn, bit [31:0] control);
      contexts[conn].enable = control[0];
      contexts[conn].markers = control[1];
      contexts[conn].crc_on = control[2];
      contexts[conn].phase = control[11:3];
      contexts[conn].pd = control[27:12];
      contexts[conn].lost = 0;
      contexts[conn].perr = 0;
      clear_open(conn);
      marker_left[conn] = 0;
    endfunction

    function void set_msn(int conn, bit [31:0] msn);
      contexts[conn].msn = msn;
      contexts[conn].msn_known = 1;
    endfunction

    function bit is_marker(int conn, bit [31:0] seq);
      bit [31:0] distance = seq - {23'h0, contexts[conn].phase};
      return contexts[conn].markers && distance[8:0] == 0;
    endfunction

    function rfe_expect expect_one(string what, bit [127:0] data, bit [127:0] mask);
      rfe_expect item = new();
      item.slice = slice;
      item.what = what;
      item.outcomes = 1;
      item.data[0] = data;
      item.mask[0] = mask;
      return item;
    endfunction

    function bit [127:0] error_mask(bit [2:0] status);
      bit [127:0] mask = field_mask(3, 0) | field_mask(5, 4) | field_mask(13, 6) | field_mask(21, 19) | field_mask(127, 123);
      if (status == STATUS_LOOKUP) mask |= field_mask(24, 22) | field_mask(56, 25);
      return mask;
    endfunction

    function void error(int conn, bit [2:0] status, string what, bit [2:0] lookup = 0, bit [31:0] stag = 0);
      top.add(expect_one(what, notification(KIND_ERROR, slice, conn, 0, 0, status, lookup, stag, 0, 0, 0, 0),
                         error_mask(status)));
    endfunction

    function void spill_piece(int conn, bit last, bit [2:0] status);
      rfe_expect item;
      int unsigned offset;
      bit [127:0] mask = ~(field_mask(17, 14) | field_mask(24, 22) | field_mask(56, 25) | field_mask(88, 57) |
                           field_mask(122, 119));
      item = expect_one($sformatf("spill conn %0d last %0d", conn, last), '0, mask);
      offset = top.ring_put(slice, held[conn], item);
      item.data[0] = notification(KIND_SPILL, slice, conn, 0, last, status, 0, 0, 0, held[conn].size(), offset, 0);
      top.add(item);
      top.sts_must[slice][STS_SPILL] = 1;
      held[conn].delete();
    endfunction

    // a whole FPDU whose bytes all arrived in one segment
    function void complete(int conn);
      bytes_t data = held[conn];
      int unsigned length = {data[0], data[1]};
      bit crc_ok = !contexts[conn].crc_on || tail[conn] == wire_order(~crc[conn]);
      bit t_bit = data[2][7];
      bit l_bit = data[2][6];
      bit [1:0] ddp_version = data[2][1:0];
      bit [1:0] rdmap_version = data[3][7:6];
      bit [3:0] opcode = data[3][3:0];
      bit tagged_opcode = opcode == 0 || opcode == 2;
      int unsigned header = t_bit ? TAGGED_HEADER : UNTAGGED_HEADER;
      rfe_expect item;
      rfe_effect effect;
      bytes_t payload;
      bit [63:0] addr;
      bit [2:0] code;
      bit [31:0] qn_wanted = (opcode == 1) ? 1 : (opcode == 7) ? 2 : 0;
      bit qn_bad = !t_bit && length >= header && data.size() >= 12 && get_word(data, 8) != qn_wanted;

      if (!crc_ok) begin
        error(conn, STATUS_CRC, $sformatf("crc error conn %0d", conn));
        top.sts_must[slice][STS_CRC] = 1;
        contexts[conn].perr = 1;
        return;
      end
      if (ddp_version != 1 || rdmap_version != 1 || opcode > 7 || tagged_opcode != t_bit || length < header || qn_bad) begin
        error(conn, STATUS_HEADER, $sformatf("header error conn %0d", conn));
        top.sts_must[slice][STS_HEADER] = 1;
        contexts[conn].perr = 1;
        return;
      end
      for (int i = 2 + header; i < 2 + length; i++) payload.push_back(data[i]);

      if (t_bit) begin
        bit [31:0] stag = get_word(data, 4);
        bit [63:0] to = {get_word(data, 8), get_word(data, 12)};
        code = top.lookup(0, stag, to, payload.size(), contexts[conn].pd, addr);
        if (code != 0) begin
          error(conn, STATUS_LOOKUP, $sformatf("lookup %0d conn %0d stag %h", code, conn, stag), code, stag);
          top.sts_must[slice][STS_LOOKUP] = 1;
          return;
        end
        item = expect_one($sformatf("tagged conn %0d stag %h to %h", conn, stag, to),
                          notification(KIND_TAGGED, slice, conn, opcode, l_bit, STATUS_GOOD, 0, stag, to[31:0],
                                       payload.size(), 0, 0), '1);
        if (payload.size() > 0) begin
          effect = new();
          effect.addr = addr;
          effect.data = payload;
          item.effects0.push_back(effect);
        end
        if (l_bit) begin
          top.add(item);
        end else begin
          foreach (item.effects0[e]) top.silent[slice].push_back(item.effects0[e]);
        end
      end else begin
        bit [31:0] inv_stag = get_word(data, 4);
        bit [31:0] qn = get_word(data, 8);
        bit [31:0] msn = get_word(data, 12);
        bit [31:0] mo = get_word(data, 16);
        int unsigned offset;
        if (qn == 0) begin
          if (contexts[conn].msn_known && msn != contexts[conn].msn) begin
            error(conn, STATUS_MSN, $sformatf("msn %0d expected %0d conn %0d", msn, contexts[conn].msn, conn));
            top.sts_must[slice][STS_MSN] = 1;
            contexts[conn].perr = 1;
            return;
          end
          contexts[conn].msn = msn + l_bit;
          contexts[conn].msn_known = 1;
        end
        // a Send with Invalidate invalidates once, at its FPDU with L = 1
        if ((opcode == 4 || opcode == 6) && l_bit) begin
          code = top.lookup(1, inv_stag, 0, 0, contexts[conn].pd, addr);
          if (code != 0) begin
            error(conn, STATUS_LOOKUP, $sformatf("invalidate %0d conn %0d stag %h", code, conn, inv_stag), code, inv_stag);
            top.sts_must[slice][STS_LOOKUP] = 1;
            return;
          end
        end
        item = expect_one($sformatf("untagged conn %0d op %0d msn %0d mo %0d", conn, opcode, msn, mo), '0, '1);
        offset = top.ring_put(slice, payload, item);
        item.data[0] = notification(KIND_UNTAGGED, slice, conn, opcode, l_bit, STATUS_GOOD, 0, msn, mo,
                                    payload.size(), offset, qn[3:0]);
        if ((opcode == 4 || opcode == 6) && l_bit) begin
          item.invalidates = 1;
          item.inval_index = inv_stag[17:8];
        end
        top.add(item);
      end
    endfunction

    function void receive(rfe_segment segment);
      int conn = segment.conn;
      bit [31:0] seq = segment.seq;

      if (!contexts[conn].enable || contexts[conn].perr || contexts[conn].lost) begin
        error(conn, STATUS_DISABLED, $sformatf("segment dropped conn %0d", conn));
        top.sts_must[slice][STS_DROP] = 1;
        return;
      end
      marker_checked[conn] = 0;

      foreach (segment.data[i]) begin
        bit [7:0] value = segment.data[i];
        bit is_marker_byte = 0;
        if (marker_left[conn] > 0) begin
          is_marker_byte = 1;
        end else if (is_marker(conn, seq)) begin
          marker_left[conn] = 4;
          is_marker_byte = 1;
          marker_checked[conn] = 1;
          marker_expect[conn] = (count[conn] == 0) ? 16'h0 : 16'(since[conn]);
        end
        if (count[conn] > 0) since[conn]++;

        if (is_marker_byte) begin
          marker_left[conn]--;
          marker_pointer[conn] = {marker_pointer[conn][7:0], value};
          // a marker cut by the end of a segment is removed but not checked
          if (marker_left[conn] == 0 && marker_checked[conn]) begin
            last_pointer = marker_pointer[conn];
            if (marker_pointer[conn][15:2] != marker_expect[conn][15:2]) begin
              pointer_disagree = 1;
              if (top.b0) top.sts_must[slice][STS_POINTER] = 1;
            end
          end
          if (!crc_started[conn]) begin
            crc_started[conn] = 1;
            crc[conn] = 32'hFFFF_FFFF;
          end
          if (total[conn] == 0 || count[conn] + 4 <= total[conn]) crc[conn] = crc32c_update(crc[conn], value);
        end else begin
          if (count[conn] == 0) begin
            if (!crc_started[conn]) crc[conn] = 32'hFFFF_FFFF;
            crc_started[conn] = 1;
            since[conn] = 1;
          end
          if (total[conn] == 0 || count[conn] + 4 < total[conn]) crc[conn] = crc32c_update(crc[conn], value);
          held[conn].push_back(value);
          tail[conn] = {tail[conn][23:0], value};
          // a spill can cut ULPDU_Length, so its bytes are kept apart from held
          if (count[conn] < 2) length_field[conn] = {length_field[conn][7:0], value};
          count[conn]++;
          if (count[conn] == 2) begin
            int unsigned length = length_field[conn];
            if (length > MAX_ULPDU) begin
              if (spilled[conn]) held[conn].delete();
              error(conn, STATUS_HEADER, $sformatf("lost framing conn %0d length %0d", conn, length));
              top.sts_must[slice][STS_HEADER] = 1;
              contexts[conn].lost = 1;
              contexts[conn].perr = 1;
              clear_open(conn);
              return;
            end
            total[conn] = 2 + length + pad_of(length) + 4;
          end
          if (total[conn] != 0 && count[conn] == total[conn]) begin
            if (spilled[conn]) begin
              bit good = !contexts[conn].crc_on || tail[conn] == wire_order(~crc[conn]);
              spill_piece(conn, 1, good ? STATUS_GOOD : STATUS_CRC);
              if (!good) begin
                top.sts_must[slice][STS_CRC] = 1;
                contexts[conn].perr = 1;
              end
            end else begin
              complete(conn);
            end
            clear_open(conn);
            if (contexts[conn].perr && i + 1 < segment.data.size()) begin
              // later FPDUs of a failed connection's segment are discarded
              return;
            end
          end
        end
        seq++;
      end

      if (count[conn] > 0) begin
        if (!spilled[conn]) contexts[conn].msn_known = 0;
        spill_piece(conn, 0, STATUS_GOOD);
        spilled[conn] = 1;
      end
    endfunction
  endclass

  // sender's state of one connection: its stream, its region and its messages
  class rfe_conn;
    rfe_stream stream;
    bit [15:0] pd;
    bit [31:0] stag;
    int index;
    bit [63:0] to;
    int message_left;
    int segments_sent;

    function new(rfe_stream stream, bit [15:0] pd);
      this.stream = stream;
      this.pd = pd;
    endfunction

    function bit [31:0] control();
      return {4'h0, pd, stream.phase, stream.crc_on, stream.markers, 1'b1};
    endfunction

    function rfe_fpdu tagged_write(int unsigned payload_length, rfe_random random, bit last);
      rfe_fpdu fpdu = new();
      fpdu.is_tagged = 1;
      fpdu.opcode = 0;
      fpdu.stag = stag;
      fpdu.to = to;
      fpdu.last = last;
      repeat (payload_length) fpdu.payload.push_back(random.word());
      to += payload_length;
      return fpdu;
    endfunction

    function rfe_fpdu send(int unsigned payload_length, rfe_random random, bit last, bit [3:0] opcode = 3);
      rfe_fpdu fpdu = new();
      fpdu.is_tagged = 0;
      fpdu.opcode = opcode;
      fpdu.qn = (opcode == 1) ? 1 : (opcode == 7) ? 2 : 0;
      fpdu.msn = stream.next_msn;
      fpdu.mo = stream.next_mo;
      fpdu.last = last;
      repeat (payload_length) fpdu.payload.push_back(random.word());
      if (last) begin
        stream.next_msn++;
        stream.next_mo = 0;
      end else begin
        stream.next_mo += payload_length;
      end
      return fpdu;
    endfunction
  endclass

endpackage
