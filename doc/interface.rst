Interface
=========

This chapter defines what is seen at the ports and registers of the receive
framing engine (RFE), at the top ``rfe_top`` and at the partition
``rfe_slice``. All ports are synchronous to ``clk`` unless stated. Bit 0 is the
least significant bit of every field. Byte lane ``k`` of a 256-bit data bus is
bits ``8k+7`` to ``8k``, and lane 0 carries the byte of lowest sequence number or
lowest host address.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``
     - in
     - 1
     - core clock, 941 ps in ``func`` and 10 ns in ``shift``
   * - ``rst_n``
     - in
     - 1
     - ``clk`` domain reset, active low, asserted asynchronously
   * - ``pclk``
     - in
     - 1
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk`` domain reset, active low, asserted asynchronously
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - held at 0 in ``func`` and at 1 in ``shift``
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan chains: bits 7 to 0 are the top's chains, bits ``8s+15`` to ``8s+8`` those of slice ``s``
   * - ``ing<s>_tvalid``, ``ing<s>_tready``
     - in, out
     - 1, 1
     - ingress AXI4-Stream handshake of slice ``s`` (0 to 3)
   * - ``ing<s>_tdata``, ``ing<s>_tkeep``, ``ing<s>_tlast``, ``ing<s>_tuser``
     - in
     - 256, 32, 1, 54
     - segment payload beat, byte enables, last beat of a segment, segment descriptor
   * - ``dma<p>_awvalid``, ``dma<p>_awready``
     - out, in
     - 1, 1
     - AXI4 write address handshake of port ``p`` (0 to 3)
   * - ``dma<p>_awaddr``, ``dma<p>_awlen``, ``dma<p>_awsize``, ``dma<p>_awburst``
     - out
     - 64, 8, 3, 2
     - burst address, length minus one, 5 (32 bytes), 1 (INCR)
   * - ``dma<p>_wvalid``, ``dma<p>_wready``
     - out, in
     - 1, 1
     - AXI4 write data handshake
   * - ``dma<p>_wdata``, ``dma<p>_wstrb``, ``dma<p>_wlast``
     - out
     - 256, 32, 1
     - write data, byte strobes, last beat of a burst
   * - ``dma<p>_bvalid``, ``dma<p>_bready``, ``dma<p>_bresp``
     - in, out, in
     - 1, 1, 2
     - write response
   * - ``upd_valid``, ``upd_ready``, ``upd_data``
     - in, out, in
     - 1, 1, 160
     - steering-tag table update from the memory-registration engine
   * - ``ntf_valid``, ``ntf_ready``, ``ntf_data``
     - out, in, out
     - 1, 1, 128
     - notification to the completion engine
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr``, ``apb_pwdata``
     - in
     - 1, 1, 1, 12, 32
     - APB request, on ``pclk``
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - 32, 1, 1
     - APB response, on ``pclk``

The AXI4 write ports use a single ID, so no ID signals are present, and
``awcache``, ``awprot`` and ``awlock`` are fixed by the system and are not ports.

Slice ports
-----------

``rfe_slice`` sees ``rst_n`` as a synchronous input from the top's reset
synchronizer. Every output leaves a flop and every input enters a flop.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - description
   * - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - in
     - 1 each
     - clock, synchronous reset (active low), test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - the slice's scan chains
   * - ``ing_tvalid``, ``ing_tready``, ``ing_tdata``, ``ing_tkeep``, ``ing_tlast``, ``ing_tuser``
     - in/out
     - 1, 1, 256, 32, 1, 54
     - ingress stream, passed through from ``ing<s>_*`` at the top
   * - ``lkq_valid``, ``lkq_ready``
     - out, in
     - 1, 1
     - lookup request handshake
   * - ``lkq_op``
     - out
     - 1
     - 0 lookup for placement, 1 invalidate (Send with Invalidate)
   * - ``lkq_stag``, ``lkq_to``, ``lkq_len``, ``lkq_pd``
     - out
     - 32, 64, 14, 16
     - steering tag, tagged offset, bytes to place, protection domain of the connection
   * - ``lkr_valid``
     - in
     - 1
     - lookup response, one for each request, in request order, no ready
   * - ``lkr_status``, ``lkr_addr``, ``lkr_zero``
     - in
     - 3, 64, 1
     - result code, host address of the first byte, zero-length flag of the request
   * - ``plc_valid``, ``plc_ready``
     - out, in
     - 1, 1
     - placement stream handshake
   * - ``plc_first``, ``plc_last``
     - out
     - 1, 1
     - first and last beat of a run
   * - ``plc_kind``, ``plc_addr``, ``plc_len``
     - out
     - 2, 64, 14
     - on the first beat: 0 tagged run to ``plc_addr``, 1 ring run, 2 drop (no data); run length in bytes
   * - ``plc_data``, ``plc_bytes``
     - out
     - 256, 6
     - run bytes packed from lane 0, count of valid bytes in this beat (1 to 32; 0 only for a drop)
   * - ``plc_lookups``
     - out
     - 5
     - on the first beat: the number of lookup answers (``lkq_op`` 0) that the run retires (1 or more for kinds 0 and 2, 0 for kind 1)
   * - ``evt_valid``, ``evt_ready``, ``evt_data``
     - out, in, out
     - 1, 1, 128
     - event toward the notification path, in the notification format
   * - ``cfg_valid``, ``cfg_ready``, ``cfg_write``
     - in, out, in
     - 1, 1, 1
     - configuration request
   * - ``cfg_conn``, ``cfg_field``, ``cfg_wdata``
     - in
     - 8, 2, 32
     - connection, field (0 control word, 1 expected MSN, 2 state, 3 last marker), write data
   * - ``cfg_rvalid``, ``cfg_rdata``
     - out
     - 1, 32
     - completion of a request (reads and writes), read data
   * - ``sts``
     - out
     - 8
     - one-cycle status strobes, latched sticky by the top

Ingress segment descriptor
--------------------------

A segment is a run of beats ending with ``tlast``. Its first beat carries
``tuser`` and its first payload byte in lane 0. Every beat but the last has all
32 ``tkeep`` bits set, and the last has a contiguous run of ones from bit 0.
``tuser`` is ignored on other beats.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 7:0
     - ``conn``
     - connection index within the slice
   * - 39:8
     - ``seq``
     - TCP sequence number of the first payload byte
   * - 53:40
     - ``len``
     - segment length in bytes, 1 to 8,192

Steering-tag table entry
------------------------

A steering tag (STag) is an index in bits 31 to 8 and a key in bits 7 to 0.
Indices 0 to 1,023 exist, and the bank is index bits 1 and 0. An index of
1,024 or more never matches.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 0
     - ``valid``
     - entry in use
   * - 8:1
     - ``key``
     - must equal the STag's key
   * - 24:9
     - ``pd``
     - protection domain, must equal the connection's
   * - 28:25
     - ``rights``
     - bit 25 remote write, bit 26 remote invalidate; 27 and 28 reserved
   * - 29
     - ``zero_based``
     - 1: the host address is ``base + TO``; 0: the host address is ``TO`` and the offset is ``TO - base``
   * - 31:30
     - reserved
     - written as 0
   * - 63:32
     - ``length``
     - region length in bytes
   * - 127:64
     - ``base``
     - host base address

A tagged lookup passes when the entry is valid, the key, protection domain and
remote-write right match, and ``offset + len`` does not exceed ``length`` with
``offset < length``. A0 applies ``offset < length`` also to a zero-length access.

Lookup result codes (``lkr_status``)

.. list-table::
   :header-rows: 1

   * - code
     - meaning
   * - 0
     - passed
   * - 1
     - no such entry, or entry not valid
   * - 2
     - key mismatch
   * - 3
     - protection domain mismatch
   * - 4
     - rights missing (remote write, or remote invalidate for ``lkq_op`` 1)
   * - 5
     - bounds

Checks are made in the order of the codes, and the first that fails is reported.

Table update (``upd_data``)
---------------------------

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 127:0
     - ``entry``
     - the new entry, in the table entry format
   * - 137:128
     - ``index``
     - table index
   * - 139:138
     - ``op``
     - 0 write the entry, 1 invalidate (clear ``valid``), 2 and 3 reserved (ignored, completed at once)
   * - 159:140
     - reserved
     - ignored

``upd_ready`` is high when the table can take an update. After an
invalidation it stays low until every placement authorized by a lookup that
read the entry at its bank before the entry was cleared has its B response (or
was dropped), so that the host may reuse the memory as soon as the next update
is accepted.

A Send with Invalidate fences the same way, and its lookup response is sent
when the fence completes. The slice sends that invalidation (``lkq_op`` 1)
before the lookup of any FPDU that follows the Send in its stream, and the top
grants no later request of the slice until the invalidation has answered.
The fence therefore never waits for a placement of the slice that follows the
Send, and such an FPDU that names the invalidated STag fails with code 1.

Notification and event format
-----------------------------

``evt_data`` and ``ntf_data`` share one format. The slice leaves ``slice`` at
0 and puts the event's run count in bits 110:103 of the ``ring_offset`` field,
with bits 118:111 at 0. The top fills both fields in the notification.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - description
   * - 3:0
     - ``kind``
     - 1 tagged message placed, 2 untagged FPDU in the ring, 3 spilled piece in the ring, 4 error
   * - 5:4
     - ``slice``
     - slice index
   * - 13:6
     - ``conn``
     - connection
   * - 17:14
     - ``opcode``
     - RDMAP opcode
   * - 18
     - ``last``
     - DDP last flag (kinds 1, 2), last piece of a spilled FPDU (kind 3)
   * - 21:19
     - ``status``
     - 0 good, 1 CRC error, 2 header error, 3 MSN error, 4 lookup error, 5 connection not enabled, 6 host write error
   * - 24:22
     - ``lookup``
     - lookup result code (status 4)
   * - 56:25
     - ``stag_msn``
     - STag (kind 1 and lookup errors), MSN (kind 2)
   * - 88:57
     - ``to_mo``
     - tagged offset bits 31 to 0 (kind 1), message offset (kind 2)
   * - 102:89
     - ``length``
     - payload bytes placed by this FPDU or piece
   * - 118:103
     - ``ring_offset``
     - ring entry offset in 32-byte units (kinds 2, 3)
   * - 122:119
     - ``qn``
     - DDP queue number (kind 2)
   * - 127:123
     - reserved
     - 0

Placement and event order
-------------------------

A joined run retires every lookup answer of the FPDUs that it holds, as
``plc_lookups`` says, and the top counts an authorization as finished when the
run that retires it has its last B response (kind 0) or is accepted (kind 2),
in run order for each slice. An event is presented no earlier than the cycle
in which the first beat of its last run is accepted.

The runs of a slice, drops included, are numbered from 1 after ``rst_n``. An
event's run count is the number, modulo 256, of the last run that the slice
presented before the event, which is the event's own last run when it has one.
The top notifies the event once that many runs of the slice have completed (a
run completes with its last B response, or when a drop is accepted), so an
event never waits for a run of a later message. A response other than OKAY
counts toward the first event of the slice whose run count reaches the failed
run, whether that event is presented before or after the run completes. The
top keeps such errors for the last 16 runs of a slice, so the slice presents
at most 13 runs beyond the count of its oldest event that the top has not
taken. The top holds up to 8 events of each slice until their runs complete.

Each event of kind 2 or 3
whose ``length`` is not 0 reports exactly one ring run, in order, and the top
takes that run's ring offset for it. An event of kind 2 or 3 with ``length`` 0
(a zero-length Send, for example) has no ring run, and its ``ring_offset`` is 0.

Host write ports
----------------

Every burst has ``awsize`` 5 and ``awburst`` INCR, and no burst crosses a 4 KB
boundary of host memory, so a run is split into bursts at each such boundary.
The W beats of a burst can be presented before its AW is accepted, and the DMA
engine must accept them in either order. B responses are taken in AW order,
and a response other than OKAY gives status 6 in the notification of the
message. Each write port holds at most 8 runs that wait for B responses, and
a further run waits with ``plc_ready`` low once its first beat is held. A
port keeps its full W rate on runs of two beats while each B response arrives
within 11 cycles of its ``wlast``.

The receive ring of a slice holds at most its size minus one 32-byte unit, and
``RING_WR`` equal to ``RING_RD`` means that the ring is empty. A ring run starts
only when its units fit between ``RING_WR`` and ``RING_RD`` with one unit left
free. It is written upward from ``RING_WR`` and wraps at the end of the ring.
``RING_WR`` advances when the run starts, so the host learns that bytes are in
memory from the run's notification (``ring_offset`` and ``length``), not from
``RING_WR``. ``RING_SIZE`` and ``RING_BASE_*`` must not be changed while a ring
run is outstanding.

A write of ``RING_SIZE`` or ``RING_BASE_*`` leaves ``RING_WR`` and ``RING_RD`` as
they are. ``RING_SIZE`` may be made smaller only while both pointers lie below
the new size.

``ID`` and ``STATUS`` are answered in ``pclk`` by the APB bridge, so they can be
read while the ``clk`` domain is in reset or clearing. Every other access made
then ends at once with PSLVERR.

Configuration bus
-----------------

Each request is completed by one ``cfg_rvalid``. A write to connection ``c`` is
applied after every segment of ``c`` accepted before it has left the slice's
pipeline and before any segment of ``c`` accepted after it. A slice holds one
request at a time. Once its context SRAM is cleared, a slice that holds no
request raises ``cfg_ready`` two cycles after ``cfg_valid`` rises, whatever its
ingress is doing. A request taken inside a segment joins the stream when that
segment ends, and no later segment is accepted before it joins.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - description
   * - 0 control
     - 0 enable, 1 markers on, 2 CRC on, 11:3 marker phase, 27:12 protection domain
     - writing it resets the connection's framing state to an FPDU boundary
   * - 1 expected MSN
     - 31:0
     - next expected MSN of queue 0
   * - 2 state
     - 1:0 framing state, 2 connection error flag ``perr``, 3 MSN known (read only)
     - writes ignored
   * - 3 last marker
     - 15:0 FPDU pointer of the last marker checked, 16 disagreement seen (read only, cleared by the read)
     - writes ignored. The slice holds one last-marker register for all its
       connections, so a read through any connection returns it and clears
       its disagreement bit

Markers lie at every sequence number ``n`` with ``(n - phase) mod 512 = 0``,
where ``phase`` is the 9-bit marker phase.

Status strobes (``sts``)
------------------------

.. list-table::
   :header-rows: 1

   * - bit
     - event
   * - 0
     - FPDU CRC error
   * - 1
     - header error
   * - 2
     - MSN error
   * - 3
     - lookup refused
   * - 4
     - FPDU spilled to the ring
   * - 5
     - context cache miss of a segment. A configuration request that fills an
       entry gives no strobe
   * - 6
     - segment dropped on a connection that is not enabled or in error
   * - 7
     - marker FPDU pointer disagrees with the tracked boundary (B0; tied low in A0)

Registers
---------

APB, 12-bit byte address, 32-bit registers. Reserved addresses read 0 and
ignore writes. Slice registers repeat at ``0x100 + 0x40*s``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - description
   * - 0x000
     - ``ID``
     - RO
     - 0x5246_4501
   * - 0x004
     - ``STATUS``
     - RO
     - bit 0 ``clk`` domain ready (out of reset and table clear done)
   * - 0x100
     - ``STICKY``
     - W1C
     - bits 7:0, sticky copies of the slice's ``sts``
   * - 0x104, 0x108
     - ``RING_BASE_LO``, ``RING_BASE_HI``
     - RW
     - ring base, 4 KB aligned (bits 11:0 read 0)
   * - 0x10C
     - ``RING_SIZE``
     - RW
     - bits 4:0, log2 of the ring size in 32-byte units, 9 to 16. A write
       below 9 sets 9, and a write above 16 sets 16
   * - 0x110
     - ``RING_WR``
     - RO
     - write pointer in 32-byte units
   * - 0x114
     - ``RING_RD``
     - RW
     - read pointer in 32-byte units, advanced by the host
   * - 0x118
     - ``CONN_SEL``
     - RW
     - bits 7:0 connection, bits 9:8 field
   * - 0x11C
     - ``CONN_DATA``
     - RW
     - data for the next ``CONN_CMD``, and read data after a read command
   * - 0x120
     - ``CONN_CMD``
     - RW
     - write 1: write ``CONN_DATA`` to the selected field; write 2: read it into ``CONN_DATA``.
       Read: bit 0 ``BUSY``, 1 while the slice has not completed the last command

A ``CONN_CMD`` write of 1 or 2 is posted. The APB access completes at once, and
the command takes ``CONN_SEL`` and ``CONN_DATA`` as they stand then. ``BUSY``
is 1 from that access until the slice completes the request, and a read
command has loaded ``CONN_DATA`` by the time ``BUSY`` reads 0. A command waits
in the slice behind the segments accepted before it, and these may wait for
ring room, so ``BUSY`` can stay 1 until the host advances ``RING_RD``. Each
slice has its own ``BUSY``.

While ``BUSY`` is 1, writes to the slice's ``CONN_SEL``, ``CONN_DATA`` and
``CONN_CMD`` are ignored, and reads of them return their current values, so
``CONN_DATA`` holds its old value until a read command completes. Each such
access completes at once with OKAY. Software must therefore see ``BUSY`` at 0
before it writes ``CONN_SEL`` or ``CONN_DATA`` for the next command.
