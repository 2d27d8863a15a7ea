Specification
=============

The receive framing engine (RFE) takes in-order TCP payload from the TCP
offload engine, removes MPA markers, frames and checks FPDUs, parses DDP and
RDMAP headers, and passes validated placements to the host DMA engine. It has
four identical slices (``rfe_slice``, a partition placed as ``u_slice0`` to
``u_slice3``) and a top (``rfe_top``) that holds the steering-tag table, the
write ports, the notification path and the APB registers.

Framing rules
-------------

The engine follows Marker PDU Aligned Framing for TCP Specification (RFC 5044),
Direct Data Placement over Reliable Transports (RFC 5041) and A Remote Direct
Memory Access Protocol Specification (RFC 5040), which the rules below cite by
title and section. The CRC32C is the one defined for iSCSI digests.

* An FPDU is the 2-byte ULPDU_Length, the ULPDU (the DDP segment), 0 to 3 pad
  bytes to a 4-byte multiple, and a 4-byte CRC32C (Marker PDU Aligned Framing
  for TCP Specification, section 4.1). ``ULPDU_Length`` counts the ULPDU only.
* Markers are 4 bytes at every 512 octets of TCP sequence space from the
  connection's marker phase: 2 reserved bytes and a 16-bit FPDU pointer, the
  number of stream octets from the FPDU's ULPDU_Length field to the marker
  (Marker PDU Aligned Framing for TCP Specification, sections 4.2 and 4.3). A
  marker that falls right before an FPDU's ULPDU_Length belongs to that FPDU
  and has an FPDU pointer of 0. Bits 1 and 0 of the pointer are sent as 0 and
  are ignored on receipt, so the slice compares bits 15 to 2 only.
* The CRC covers the FPDU from its ULPDU_Length through its pad, with every
  marker inside it, in stream order (Marker PDU Aligned Framing for TCP
  Specification, section 4.4). A marker that belongs to the FPDU because it
  stands right before its ULPDU_Length is covered too, so that FPDU's CRC
  starts with the 4 marker bytes. A marker between the pad and the CRC field
  lies inside the FPDU and is covered. Only a marker among the CRC bytes is
  not covered.
* The CRC is CRC32C with the generator 0x11EDC6F41, the register preset to all
  ones and the result complemented (Internet Small Computer System Interface
  (iSCSI) Protocol (Consolidated) (RFC 7143), section 13.1). In the usual
  reflected form, 32 bytes of 0 give 0x8A9136AA.
* Byte order on the wire is network order: the byte of lowest sequence number
  is the most significant byte of a multi-byte field. The CRC field is the
  exception. Its first byte on the wire is bits 7 to 0 of the reflected CRC
  value, so 0x8A9136AA is sent as aa 36 91 8a.
* Check value for the CRC and its byte order (Marker PDU Aligned Framing for
  TCP Specification, section 4.4, Figure 5): a marker with pointer 0, then an
  untagged Send with ``ULPDU_Length`` 42, control bytes 0x41 and 0x43, MSN 1
  and every other byte 0. The CRC over these 48 stream bytes is 0x83992352,
  sent as 52 23 99 83.
* The tagged header is DDP control, RDMAP control, STag (4 bytes) and TO
  (8 bytes), 14 bytes in all. The untagged header is DDP control, RDMAP
  control, 4 reserved bytes, QN, MSN and MO (4 bytes each), 18 bytes in all
  (Direct Data Placement over Reliable Transports, sections 4.1 to 4.3). DDP
  control holds T (bit 7), L (bit 6) and the DDP version (bits 1:0, must be
  1). RDMAP control holds the RDMAP version (bits 7:6, must be 1) and the
  opcode (bits 3:0) (A Remote Direct Memory Access Protocol Specification,
  section 4.1).
* Opcodes: 0 RDMA Write (tagged), 1 RDMA Read Request (untagged, QN 1),
  2 RDMA Read Response (tagged), 3 Send, 4 Send with Invalidate, 5 Send with
  Solicited Event, 6 Send with Solicited Event and Invalidate (untagged, QN 0),
  7 Terminate (untagged, QN 2) (A Remote Direct Memory Access Protocol
  Specification, section 4). Send with Invalidate carries the STag to
  invalidate in the reserved word of its header (A Remote Direct Memory Access
  Protocol Specification, section 4.1).
* The MSN of each untagged queue is 1 for the queue's first message and grows
  by one with each message, wrapping from 0xFFFFFFFF to 0. Every DDP segment
  of a message carries the message's MSN, and the last one has L = 1 (Direct
  Data Placement over Reliable Transports, section 4.3). The slice checks
  queue 0 only. While the expected MSN is known, an FPDU of queue 0 whose MSN
  differs from it is an MSN error, and one with L = 1 advances it by one. After
  an MSN error the expected MSN is free until field 1 is written. Queues 1
  and 2 are not checked.
* A DDP message may have no payload. It is then exactly one DDP segment with
  L = 1 (Direct Data Placement over Reliable Transports, section 5.2). A tagged
  FPDU of this kind (an RDMA Write with no data) is 20 bytes and an untagged
  one 24 bytes. The lookup and placement rules for it are given under
  Zero-length accesses.
* An FPDU of a tagged opcode with T = 0, or of an untagged opcode with T = 1,
  or with a bad version, an opcode above 7, or ``ULPDU_Length`` above 8,184 or
  below its header length, is a header error. The connection then goes to the
  error state, because its framing can no longer be trusted.
* An untagged FPDU whose QN is not the one of its opcode is a header error in
  the same way.

Slice operation
---------------

Stages, in the order a beat passes them:

1. ``rfe_ingress`` registers the ingress beat behind a skid buffer.
2. ``rfe_ctx_cache`` finds the segment's connection in the context cache at
   its first beat. A miss stalls ingress for two cycles while the entry is
   filled from the context SRAM (and a victim with no segment in flight is
   written back).
3. ``rfe_crc32c`` holds the FPDU tracker and the CRC. The tracker finds marker
   lanes from the sequence number and the phase, and FPDU boundaries from
   ``ULPDU_Length``, counting stream octets. The CRC advances every beat, and a
   beat that ends one FPDU and starts the next computes both parts in that
   cycle. A beat that holds more than one FPDU start is presented twice (one
   extra cycle), so that each pass carries at most one end and one start.
4. ``rfe_marker_strip`` checks each marker's FPDU pointer against the tracker
   and removes the marker bytes. A marker that straddles two segments is
   removed but not checked.
5. ``rfe_fpdu_align`` brings each FPDU header to lane 0 for ``rfe_ddp_parse``,
   and packs the marker-free bytes into full 32-byte rows for staging. A header
   is read from the last two rows written, so its position waits in a
   four-entry queue until the row that holds its last byte is written. FPDUs
   of 20 to 31 bytes can leave three headers waiting on one row. The pass that
   writes that row is then accepted one cycle late, and if it also ends the
   segment it takes one more cycle. An FPDU below 20 bytes cannot hold a
   header, so it is a header error and placement drops the FPDUs behind it in
   its segment. Once a start comes less than 20 bytes after the one before it,
   the later starts of that segment are counted instead of queued and reach
   the parser as cut headers, so that FPDUs of 8 bytes never fill the queue.
6. ``rfe_ddp_parse`` decodes the header, checks the MSN of queue 0 and issues
   the steering-tag lookup of a tagged FPDU as soon as the header is complete.
   A Send with Invalidate invalidates its STag once, at its FPDU with L = 1,
   and its FPDUs with L = 0 are placed as those of a Send. The invalidation is
   issued by ``rfe_place`` when that FPDU is released, after its CRC has
   passed, so that a corrupted header never invalidates a region. After the
   header of that FPDU the parser takes no further header until the
   invalidation has been sent or the FPDU has been dropped, so no FPDU behind
   it sends its lookup ahead of the invalidation. If that FPDU is spilled, it
   is not parsed and invalidates nothing, and the host acts on it.
7. ``rfe_staging`` is a ring of 512 rows of 32 bytes (16 KB) in four
   256x128 SRAMs. Even rows lie in bank 0 and odd rows in bank 1, each bank two
   SRAMs for the low and high 16 bytes. Rows are written in order, at most one
   each cycle. A read that meets a write in its bank goes first and the write
   is held one cycle in a one-row write buffer, so that a drain reading a row a
   cycle keeps pace with ingress writing one. A read of the row being written,
   or of the held row, waits one cycle.
8. ``rfe_place`` reads each FPDU's payload bytes back once its CRC has passed
   and its lookup has answered, packs them from lane 0 and drives ``plc_*``.
   Consecutive FPDUs that continue one tagged placement (same STag, next host
   address) are joined into one run, as given under Host write beats.

Release and spill
-----------------

An FPDU is released, in order, once its CRC has passed (or CRC is off) and, if
tagged, its lookup has answered. Its ring space is then reclaimed as its bytes
are read. A failed FPDU is dropped, and its connection goes to the error state,
where later segments are dropped until the connection is configured again.
Segments of that connection already past the tracker are dropped by
``rfe_place``, which reads ``perr`` when it releases each FPDU. A segment
whose connection is already in error when its first FPDU or piece is released
is dropped whole and gives one kind 4 notification with status 5 at its end,
as a segment dropped at the tracker does. The segment in which the error is
found gives none for the FPDUs that follow the error.

An FPDU that does not end in the segment that starts it is spilled: each piece
of it, marker-free and unparsed (header, payload, pad and CRC as received), is
written to the slice's receive ring as soon as its segment ends, with a kind 3
notification, and the piece that ends it carries the CRC verdict. No unverified
byte reaches a tagged buffer, and no staging space waits for a later segment,
so the ring cannot fill with held data. The host copies a spilled FPDU once its
last piece is good. A spilled FPDU whose CRC fails gives no kind 4
notification. Its last kind 3 notification carries status 1, and its
connection goes to the error state.
Because a spilled header is not parsed, the connection's
expected MSN becomes unknown, and the next parsed untagged FPDU of queue 0 sets
it again without a check.

A segment that holds nothing of a spilled FPDU but marker bytes gives an empty
middle piece. Its kind 3 notification has length 0, and like every zero-length
entry it has no ring run. The later pieces and the connection go on as usual.

Lookup results wait in a 16-entry queue. When the queue is full the next
header stalls ingress; every queued result belongs to an FPDU that is already
in staging, so the queue always drains.

CRC verdicts wait in a 22-entry queue, which has no back-pressure. A verdict
belongs either to an FPDU end in the 16-entry end queue or to one still in the
six pass registers ahead of that queue: the tracker's pass register, the output
and skid registers of ``rfe_marker_strip``, and the two-entry input queue and
stage c of ``rfe_fpdu_align``. Each of them carries at most one FPDU end, and a
full end queue stops them, so no more than 22 verdicts ever wait. A register
added to that path needs one more entry.

Rings and notifications
-----------------------

A ring entry (an untagged FPDU's payload, or a spilled piece) is written from
the start of its entry and occupies ceil(length/32) units. A spilled piece
includes the ULPDU_Length bytes. An entry that reaches the end of the ring
continues at the ring base, and ``ring_offset`` is the offset of the entry's
first byte. A zero-length entry takes no space and has no ring run. The
largest entry is a spilled piece of 8,192 bytes (256 units), so the smallest
ring, 512 units, holds it with the one free unit that the write port keeps.

Kind 1 is sent for the tagged FPDU with L = 1 and carries that FPDU's TO and
payload length. FPDUs with L = 0 give no notification. A segment dropped
because its connection is not enabled or in error gives one kind 4
notification with status 5. A Send with Invalidate whose invalidation is
refused places nothing and gives a kind 4 notification with status 4 and the
lookup code. After a header, MSN or CRC error, the later FPDUs of the same segment are
dropped without notification. A refused lookup is not a connection error: it
drops only its own FPDU, and the connection goes on. An FPDU with several
errors reports the first of CRC, header, MSN and lookup error, in that order.
``sts`` bit 0 is strobed for every CRC verdict that fails, and bits 1 to 3 for
the status that is reported.
Fields that a kind 4 notification does not use are free,
except the reserved bits, which are 0.

A write of the control word clears ``perr`` and leaves the expected MSN and
``msn_known`` alone, and a write of field 1 sets ``msn_known``. Every RW
register resets to 0 on ``rst_n``, except ``RING_SIZE``, which resets to 9, its
smallest legal value. Every W beat carries at least one
strobe, and the strobes of a burst form one contiguous run.

Ingress keeps one beat inside a segment even when the back end takes an extra
cycle to write a segment's last two staging rows: the skid buffer holds a
second beat, so a stall inside a segment is paid back after the segment's last
beat, between segments.

Context
-------

Each connection has 128 bits in the context SRAM and, while cached, in the
context cache. Each stage reads the fields that it owns when a segment's first
beat reaches it and writes them back when the segment's last beat leaves it,
so a segment always sees the result of the previous segment of its connection.
An entry with a segment in flight is never evicted.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - owner
     - description
   * - 0
     - ``enable``
     - configuration
     - connection open
   * - 1
     - ``markers``
     - configuration
     - markers on
   * - 2
     - ``crc``
     - configuration
     - CRC on
   * - 11:3
     - ``phase``
     - configuration
     - marker phase (sequence number mod 512 of a marker)
   * - 27:12
     - ``pd``
     - configuration
     - protection domain
   * - 29:28
     - ``fstate``
     - tracker
     - 0 at an FPDU boundary, 1 one byte of ULPDU_Length seen, 2 in an FPDU body, 3 error
   * - 43:30
     - ``remain``
     - tracker
     - stream octets to the end of the FPDU, markers excluded (state 2), or the held length byte (state 1)
   * - 57:44
     - ``pos``
     - tracker
     - stream octets since the FPDU's first byte, markers included
   * - 89:58
     - ``crc_state``
     - tracker
     - running CRC32C of the open FPDU
   * - 121:90
     - ``msn``
     - parser
     - expected MSN of queue 0
   * - 122
     - ``msn_known``
     - parser
     - 0 after a segment that ends inside an FPDU, spilled or dropped after an error, or that holds a ULPDU_Length above 8,184, until the next queue 0 FPDU is parsed
   * - 123
     - ``perr``
     - parser and placement
     - connection in error, set by a header, MSN or CRC error
   * - 127:124
     - reserved
     -
     - 0

Steering-tag lookup
-------------------

The top answers each lookup seven cycles after it is accepted when no other
slice requests the same bank, and at most eight cycles counts as met. Each
bank grants its requesters round robin, one each cycle, with table writes as a
fifth requester. A lookup granted after a table write to its entry sees the new
entry. Responses return in request order for each slice.

Invalidation (``upd_*`` op 1, or Send with Invalidate) clears the entry at its
bank, and completes (``upd_ready`` returns high, or the invalidation's
``lkr_valid`` is sent) only when every placement authorized by a lookup that
read the entry at its bank before the clear has its B response or has been
dropped. A lookup that read the entry up to four cycles before the clear is
answered after it, so the fence counts reads at the bank, not answers. A
lookup is counted against the fence when the bank grants it, and the counts
are taken in the cycle in which the clear is granted. The invalidation
completes once the runs that retire that many lookups of every slice have
finished, where a run finishes when every earlier run of its slice has
finished.

A slice sends the invalidation of a Send with Invalidate before the lookup of
any FPDU behind the Send, and the crossbar grants none of the slice's later
requests until the invalidation has answered. Every lookup that the fence
counts for the invalidating slice therefore belongs to an FPDU ahead of the
Send, whose placement leaves before the Send is released, so the fence never
waits for a placement held behind its own Send. A tagged FPDU behind the Send
that names the invalidated STag fails with code 1.


Lookup pipeline
~~~~~~~~~~~~~~~

A lookup passes seven registered edges of ``clk``. Edge E1 is the clock edge
at which ``lkq_valid`` and ``lkq_ready`` are both high.

.. list-table::
   :header-rows: 1

   * - edge
     - where
     - work
   * - E1
     - top, under the slice
     - request captured from ``lkq_*``, bank decoded, zero-length flag registered
   * - E2
     - top, at the bank
     - grant, forward crossbar, bank address register
   * - E3
     - bank
     - SRAM samples the address
   * - E4
     - bank
     - read data register
   * - E5
     - bank
     - key, protection domain, rights and bounds results, with the first-byte
       bounds term and the zero-length flag kept as separate registers
   * - E6
     - bank
     - host address and result code
   * - E7
     - top, under the slice
     - return crossbar, response register drives ``lkr_*``

The slice samples ``lkr_valid`` at E8, seven cycles after E1, which leaves one
cycle of the 8-cycle allowance in reserve for the longest wire. Only E2 and E7
cross the die horizontally, up to about 600 um from slice 0 to bank 3.

A lookup meets a bank conflict when another requester of its bank (another
slice or a table write) is granted in a cycle in which the lookup waits for its
grant. Each bank grants round robin among five requesters, so a lookup at the
head of its slice's queue is granted within four cycles. Responses return in
request order for each slice, so a lookup also waits behind the earlier
lookups of its slice, and behind an invalidation of its slice that waits for
its fence. A lookup is sampled at E8 when neither it nor any earlier lookup
of its slice still outstanding met a conflict or a fence. Such a lookup must
be answered within 8 cycles.

Bounds
~~~~~~

The region offset is TO for a zero-based entry and TO minus ``base`` otherwise.
A TO below ``base`` in an entry that is not zero-based is a bounds error. The
sum of offset and ``lkq_len`` is formed with 65 bits, so it never wraps. The
two bounds terms are the last-byte term (offset plus length at most
``length``) and the first-byte term (offset below ``length``). The host
address of the first byte is ``base`` plus TO for a zero-based entry and TO
otherwise.

Zero-length accesses
~~~~~~~~~~~~~~~~~~~~

A tagged FPDU with no payload sends its lookup with ``lkq_len`` 0, and the
response returns the request's zero-length flag on ``lkr_zero``. A0 applies
the first-byte term to it, so a zero-length access whose offset equals
``length`` (a TO at the region's end) fails with code 5 and gives an error
notification. B0 ignores the
first-byte term when the flag is set. Its zero-length access passes once the
entry is valid and the key, protection domain and right match, and it fails
with code 5 only when its offset is above ``length``. A passed zero-length
access places nothing and sends its kind 1 notification with length 0. A Send
with no payload places nothing in the ring and sends its kind 2 notification
with length 0 in both revisions.

.. list-table::
   :header-rows: 1

   * - zero-length tagged access
     - A0
     - B0
   * - offset below ``length``
     - passes
     - passes
   * - offset equal to ``length``
     - code 5
     - passes
   * - offset above ``length``
     - code 5
     - code 5

Invalidation fence
~~~~~~~~~~~~~~~~~~

A lookup that passes authorizes one placement. The authorization ends when the
last B response of that placement arrives, or when its FPDU is dropped without
a placement (CRC error, connection error or reset). A lookup granted at the
bank after the clear fails with code 1. The FPDU with L = 1 of a Send with
Invalidate sends its kind 2 notification only after its invalidation has
completed, so the host sees it after every earlier placement to the same
region is in memory.

Slice internal interfaces
-------------------------

Framed stream, from ``rfe_marker_strip`` to ``rfe_fpdu_align``, one pass each
cycle under ``fr_valid`` and ``fr_ready``:

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - description
   * - ``fr_data``, ``fr_count``
     - 256, 6
     - marker-free bytes packed from lane 0, and their number (0 to 32)
   * - ``fr_repeat``
     - 1
     - the pass repeats the bytes of the previous pass, which staging must not store again
   * - ``fr_first``, ``fr_last``
     - 1, 1
     - first and last pass of a segment
   * - ``fr_conn``, ``fr_entry``
     - 8, 4
     - connection and its context cache entry
   * - ``fr_cont``
     - 1
     - on the first pass: the segment starts inside an FPDU, so its bytes up to the first end continue a spilled FPDU
   * - ``fr_open``
     - 1
     - on the last pass: the segment ends inside an FPDU
   * - ``fr_start_valid``, ``fr_start_lane``
     - 1, 5
     - an FPDU's first byte (the high byte of ULPDU_Length) at this lane
   * - ``fr_end_valid``, ``fr_end_lane``
     - 1, 5
     - an FPDU's last byte (the last CRC byte) at this lane, before any start in the same pass
   * - ``fr_drop``
     - 1
     - a single pass (first and last, no bytes) for a segment dropped because its connection is not enabled or in error
   * - ``fr_abort``
     - 1
     - the tracker lost framing (``ULPDU_Length`` above 8,184): the open FPDU and the rest of the segment are discarded, and the connection is in error

CRC verdicts follow on ``cv_valid`` and ``cv_ok``, one for each FPDU end in
FPDU order, some cycles after the pass that ends the FPDU. ``cv_ok`` is 1 when
the connection's CRC is off.

The context cache offers the back end a read port (``ctx_prs_entry`` to
``ctx_prs_msn``, ``ctx_prs_msn_known``, ``ctx_prs_pd``, ``ctx_prs_perr``), a
write port for the parser's fields (``ctx_prs_we``, ``ctx_prs_wentry``,
``ctx_prs_wmsn``, ``ctx_prs_wmsn_known``), an error port
(``ctx_err_valid``, ``ctx_err_entry``) that sets bit 123 (``perr``, the
connection is in error) and a release port (``ctx_rel_valid``,
``ctx_rel_entry``) that ``rfe_place`` pulses once for every segment when it is
done with it. An entry is pinned from its segment's first beat until that
release. A segment of a connection whose ``enable`` is 0, ``fstate`` is 3 or
``perr`` is 1 is dropped at the tracker.

Throughput
----------

A slice takes one 256-bit beat per cycle, 272 Gb/s at 1.0625 GHz, so the four
slices carry 1,088 Gb/s. That is 36% above the 800 Gb/s of the two 400 GbE
ports, whose TCP payload is lower still once Ethernet, IP and TCP headers are
taken out.

Within a segment whose FPDUs are all 64 bytes or more, a slice accepts a beat
in every cycle. No beat then holds more than one FPDU start, the CRC handles
the one end and one start of a beat in the same cycle, and the lookup queue
and the 512-row ring absorb the latency of the CRC verdicts and the lookups.
Writes and reads of the ring alternate between its two banks. When a write and
a read meet on one bank, the read loses one cycle, after which the two streams
stay on opposite banks until one of them pauses.

Cycles are lost between segments and in a few cases within them:

* a context cache miss, 2 cycles at the segment's first beat
* a beat that holds two FPDU starts (FPDUs below 64 bytes), 1 cycle
* a full lookup result queue, a full ring, or a new connection while every
  cache entry is pinned, until the drain side frees space

The partial last beat of a segment wastes lanes but no cycle. The table gives
the engine's capacity when every segment misses the cache, against the TCP
payload that 800 Gb/s of 1,500-byte-MTU Ethernet can carry (IP and TCP
headers of 40 bytes, Ethernet framing, preamble and gap of 38 bytes). All
figures are derived.

.. list-table::
   :header-rows: 1

   * - segment payload (bytes)
     - TCP payload at 800 Gb/s (Gb/s)
     - slice cycles per segment with a miss
     - engine capacity (Gb/s)
     - capacity over need
   * - 64
     - 361
     - 4
     - 544
     - 1.51
   * - 1,460
     - 759
     - 48
     - 1,034
     - 1.36
   * - 8,192
     - 793
     - 258
     - 1,080
     - 1.36

A single connection is carried by one slice and so is limited to 272 Gb/s.
The same headroom has to absorb an uneven spread of connections over the
slices.

Drain-side limits
-----------------

Two limits on the drain side can bind below the ingress rate. Both are met
with back-pressure (``plc_ready`` and ``evt_ready`` low, then a full ring and
``ing_tready`` low), never with loss.

Host write beats
~~~~~~~~~~~~~~~~

Each slice drains through its own write port, one 32-byte W beat per cycle. A
run of ``n`` bytes to host address ``A`` needs ``ceil(((A mod 32) + n) / 32)``
W beats. Placements that continue one tagged run (same STag, next host
address) are joined into runs of up to 4,096 bytes and 31 FPDUs (the range of
``plc_lookups``), so a long RDMA Write cut into many FPDUs pays the alignment
beat once per run. Separate short tagged messages pay it on each message.

A run ends at the FPDU with L = 1, at a limit, or when the end of its segment
is the next item to be released. FPDUs are released one at a time as their
CRCs pass, so a run that has not ended waits for the next FPDU of its Write,
but only while that FPDU is known to come: its descriptor is the next one to be
released and continues the run, or no descriptor has arrived after the one
that joined last. The wait thus ends with the next FPDU's verdict and lookup
answer, or when the end of the segment reaches placement, and none of these
waits on the run. A held run fills at most 5 KB of the ring, and with the rest
of its segment at most 13 KB of the 16 KB, so the rows that the next FPDU needs
are always free.
The extents of a run are kept as groups of equal extents at a fixed stride
(four entries), and a new group is started only while two entries are free,
so the last group of a held run always has room to leave with it.

.. list-table::
   :header-rows: 1

   * - tagged FPDU (bytes)
     - payload (bytes)
     - ingress beats
     - host offset
     - W beats
   * - 32
     - 12
     - 1
     - 24
     - 2
   * - 64
     - 44
     - 2
     - 0
     - 2
   * - 64
     - 44
     - 2
     - 24
     - 3
   * - 128
     - 108
     - 4
     - 24
     - 5

A slice that receives separate messages of ``s`` ingress beats and ``w`` W
beats each is held to ``1.0625 G / max(s, w)`` messages per second. The limit
binds when ``w`` exceeds ``s``. For 64-byte FPDUs at a host offset of 24 it
is 354 M messages/s per slice, two thirds of the 531 M/s that ingress alone
would allow. Four slices then carry 1.42 G messages/s, 725 Gb/s of FPDUs and
499 Gb/s of payload. An even share of 800 Gb/s of such FPDUs asks 391 M/s of
each slice, so this case binds.

The write port takes no placement beat in the cycle in which it sends the
extra W beat of an unaligned run. ``rfe_place`` holds up to two beats behind
its output register and stops only while both are held, so that cycle is made
up at the next cycle in which its engine forms no beat, such as the one in
which an extent of a joined run ends short of a full beat. Messages of two
240-byte FPDUs (15 ingress beats and 14 or 15 W beats each) thus keep one
ingress beat per cycle.

Notifications
~~~~~~~~~~~~~

``ntf_*`` carries one notification per cycle, 1.0625 G/s, for the whole
engine. Each untagged FPDU placed, each tagged message placed, each spilled
piece and each error gives one notification. 64-byte Sends on four slices
arrive at 0.5 per cycle on each slice, 2 per cycle in all, so they are carried
at half rate, 544 Gb/s. Sends
bind when their rate over the engine passes 1.0625 G/s, which at 800 Gb/s is
the case for Send FPDUs of less than 94 bytes on average. A slice passes at
most four notifications every seven cycles, because its finished
notifications wait in four entries and each entry's hand-over to the output
at the west end takes seven cycles, with a register at each end of the
strip. The full rate therefore needs notifications from at least two slices.
Run completions reach the notification path through a register. Each event
carries the count of runs that its slice had issued up to the event's own last
run, and waits until that many runs have completed. Up to 8 events of a slice
wait, as many as the runs that its write port lets wait for B responses, so
one slice keeps 0.5 notifications per cycle on 64-byte Sends while each B
response arrives within 11 cycles of its ``wlast``. A write error counts
toward the first event whose count reaches the failed run, also when that
event arrives after the run has completed, so a write port never waits on the
notification path.

A write error sets status 6 only in a notification whose status is 0, and
leaves any other status as it is.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - staging bank
     - a row write and a row read in the same cycle
     - as given for ``rfe_staging`` under Slice operation
   * - table bank
     - lookups of two or more slices in one cycle
     - granted round robin, one each cycle, with responses in request order
       for each slice
   * - table entry
     - a table write (``upd_*`` op 0) and a lookup of the same entry
     - the lookup sees the old or the new entry whole, never a mix, in the
       order in which the bank grants the two. When neither meets a conflict
       or a fence, the lookup sees the new entry if its E1 comes 4 or more
       cycles after the ``upd_*`` transfer and the old one if its E1 comes 4
       or more cycles before it. In between the order is free. While
       invalidations wait to be cleared or for their fence, a table write
       waits too. It takes effect only once none is left, and the 4-cycle
       window then counts from the completion of the last one.
   * - table entry
     - an invalidation (``upd_*`` op 1 or Send with Invalidate) and a lookup
       of the same entry in flight
     - a lookup granted before the clear passes with the old entry, and one
       granted after it fails with code 1. At the ports the 4-cycle window of
       a table write applies, counted from the ``upd_*`` transfer or from the
       E1 of the Send with Invalidate. The fence is as given under
       Steering-tag lookup.
   * - table entry
     - an invalidation and a placement authorized by an earlier lookup
     - the invalidation completes only after that placement's authorization
       has ended
   * - table entry
     - a Send with Invalidate and a tagged FPDU behind it in the same stream
     - the FPDU's lookup is sent after the invalidation and granted after it
       has answered, so it fails with code 1 when it names the invalidated
       STag. Its notification follows the Send's.
   * - table entry
     - two invalidations of one entry
     - both clear it and both are fenced. Which one sees the valid entry is
       free, and the other fails with code 1.
   * - context entry
     - a ``CONN_CMD`` command and a segment of the same connection
     - the command is applied after every segment of the connection whose
       first beat was accepted before the ``CONN_CMD`` access started, and
       before every segment whose first beat is accepted after the access
       completed. In between the order is free. At the slice ``ing_tready``
       is low in the cycle of every ``cfg_*`` transfer, so the request is
       applied after every segment of the connection accepted before it and
       before every later one
   * - ``CONN_CMD``
     - a second command, or a write of ``CONN_SEL`` or ``CONN_DATA``, while
       the slice's ``BUSY`` is 1
     - as given in Interface, Registers
   * - context cache
     - a segment of a new connection while every entry is pinned
     - ``ing_tready`` stays low until a segment releases its entry
   * - receive ring
     - a ring run that does not fit between ``RING_WR`` and ``RING_RD``
     - the run waits until the host advances ``RING_RD``
   * - ``ntf_*``
     - events of several slices in one cycle
     - the order between slices is free, and each slice's events keep their
       order
   * - APB
     - an access and ``rst_n``
     - as given under Resets
   * - APB
     - an access and ``presetn``
     - as given under Resets

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - domain
   * - ``clk``
     - middle of the south edge
     - 941 ps (1.0625 GHz)
     - 10 ns
     - slices and the top's datapath
   * - ``pclk``
     - west edge
     - 10 ns
     - 10 ns
     - APB bridge only, asynchronous to ``clk``

``func`` holds ``test_mode`` and ``scan_en`` at 0, and ``shift`` holds both
at 1. Every register is a scan flop. The top has 8 chains, of which chain 7
holds the ``pclk`` registers and the others are on ``clk``, and each slice has
8 chains on ``clk``. No chain changes clock, so none needs a lockup latch. Every
clock gate is an ICG cell behind ``rfe_clock_gate``, which ``test_mode``
forces open. A clock gate is also enabled while its domain is in reset, so
that its registers see the synchronous reset.

Clock trees
~~~~~~~~~~~

The slice's tree starts at its ``clk`` pin in the middle of the south edge.
The clock pins of the five SRAMs are tapped about 40 ps ahead of the
registers that drive their inputs, so that the 50 ps of input hold that the
SRAM view asks at every corner is met by clock arrival rather than by delay
buffers. The top's tree is one trunk along the strip. It taps each slice's
``clk`` pin early by the slice's own insertion delay, read from the slice's
timing view, so that the registers on both sides of a slice boundary are
clocked within 30 ps of each other.

Crossing between clk and pclk
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The APB bridge in ``pclk`` and ``rfe_regs`` in ``clk`` meet through a
four-phase request and acknowledge that both idle at 0, each passed through a
two-flop ``rfe_sync``. The bridge sets up the address, write flag and write
data, then raises the request. ``rfe_regs`` takes an access only on a rising
request seen after its own reset, so after ``rst_n`` it first waits for the
request to be low. It reads the address, write flag and write data only in
the cycle in which it takes the access, because after ``presetn`` the bridge
may set up the next access while ``rfe_regs`` still answers the last one. When
the access is done it raises the acknowledge, and it holds the read data until
it sees the request fall. It lowers the acknowledge
once it sees the request low. The bridge raises no new request until it sees
the acknowledge low. The read data register of ``rfe_regs`` has no reset, so
that a read whose acknowledge the bridge has already seen returns the data
read even when ``rst_n`` comes before the bridge samples it.

A third synchronizer passes a ``clk``-ready level into ``pclk``. The level is
high when the ``clk`` domain is out of reset and the table and context clears
are done. While it is low the bridge answers every access at once with
``PSLVERR``, and it ends an access that waits for its acknowledge with
``PSLVERR`` if the level falls. The bridge itself answers ``ID`` and
``STATUS``, with ``STATUS`` bit 0 taken from this level, so both can be read
while the ``clk`` domain is in reset.

The request bundle and the read data are stable for two synchronizer stages
before the other side samples them. The constraints bound every path between
the two clocks to one ``clk`` period, the shorter of the two, with no hold
check. No other signal crosses between the clocks.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each
is asserted asynchronously into a two-flop reset synchronizer at the top and
leaves it synchronously, two edges of its clock after the pin rises. Every
other register has a synchronous reset, because the ASAP7 scan flops have no
reset pin. ``rst_n`` reaches the logic of a slice through at most two
registers after the synchronizer. In ``test_mode`` the synchronizers pass the
pins straight through for scan capture. Both clocks must run while either
reset is asserted, and both resets are asserted together at power-up.

``rst_n`` is also the reset of the partners on ``ing*``, ``dma*``, ``upd_*``
and ``ntf_*``, because AXI4 and AXI4-Stream have one reset for both ends of an
interface. ``presetn`` is the APB bus reset.

Minimum lengths
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - in ``func``
     - in ``shift``
   * - ``rst_n``
     - ``clk``
     - 4 cycles
     - 3.8 ns
     - 40 ns
   * - ``presetn``
     - ``pclk``
     - 4 cycles
     - 40 ns
     - 40 ns

The length of ``rst_n`` is set by the latest register that must enter reset
on either side of an interface.

.. list-table::
   :header-rows: 1

   * - step
     - cycles of ``clk``
   * - synchronizer at the top, asserted asynchronously
     - 0
   * - two registers to the logic of a slice, and the edge that resets it
     - 3
   * - a partner behind a two-flop synchronizer and one register, at the same
       time as the slice
     - 3 at the same time
   * - one cycle with every register of both ends in reset together
     - 1
   * - total
     - 4

The APB handshake adds nothing to ``rst_n``. Its ``clk`` side is cleared at
the first edge, waits for a low request before it takes a new one, and its
ready level stays low through the 256-cycle clear (241 ns), which is more than
the three ``pclk`` cycles the bridge needs to see it.

The length of ``presetn`` is set by the return of the handshake to idle and by
the ready synchronizer, which has no reset so that the first access after
``presetn`` sees a valid level.

.. list-table::
   :header-rows: 1

   * - step
     - edge of ``pclk`` after the pin falls
   * - bridge request register cleared
     - 1st
   * - ``rfe_regs`` sees the low request within three ``clk`` edges and lowers
       the acknowledge at the fourth (3.8 ns)
     - within the 2nd
   * - ready synchronizer samples two settled values
     - 2nd and 3rd
   * - pin may rise
     - after the 3rd, so 4 cycles
   * - acknowledge synchronizer, held at 0 in reset, samples the low
       acknowledge from the first edge after release
     - after release

Reset of one domain
~~~~~~~~~~~~~~~~~~~

``rst_n`` alone clears the slices and the top's datapath and registers. Every
segment, lookup, placement, burst and notification in flight is abandoned,
and the partners, reset with it, abandon their side. The context SRAMs and the
valid bits of the table are cleared, so every connection is disabled and
every steering tag is invalid until they are configured again. The ``pclk``
domain keeps running. An APB access that waits for its acknowledge ends with
``PSLVERR`` when the ready level falls, and every later access but ``ID`` and
``STATUS`` gets ``PSLVERR`` at once until the level rises. A write cut short
in this way may or may not have been applied, and it is cleared by the reset
in either case.

``presetn`` alone returns the bridge to idle and leaves traffic untouched. An
access that ``rfe_regs`` has already taken is completed there, so a write may
be applied, and its acknowledge is discarded. While the bridge is in reset it
holds ``PREADY`` low. Because ``presetn`` leaves its synchronizer two edges
after the pin rises, the APB master may start an access before the bridge is
out of reset. The bridge then starts the access on ``PSEL`` high whether or
not it saw the setup phase, which is safe because APB holds the address and
data stable through the access phase.

After reset
~~~~~~~~~~~

When ``rst_n`` ends, each slice writes 0 to the 256 rows of its context SRAM
and the top writes 0 to the 256 rows of each table bank, one row per cycle.
No port accepts a transfer while the logic behind it is in reset or clearing.

.. list-table::
   :header-rows: 1

   * - port
     - held
   * - ``ing<s>_tready``
     - low until slice ``s`` has cleared its context SRAM
   * - ``upd_ready``
     - low until the table clear is done
   * - ``dma<p>_bready``
     - low until the table clear is done, with ``dma<p>_awvalid`` and
       ``dma<p>_wvalid`` low
   * - ``ntf_valid``
     - low until the table clear is done
   * - ``apb_pready``
     - low while the bridge is in reset, then ``PSLVERR`` at once while the
       ready level is low
   * - slice ``lkq_ready``, ``plc_ready``, ``evt_ready``
     - low until the table clear is done
   * - slice ``cfg_ready``
     - low until the slice has cleared its context SRAM

Every ready output and the ready level rise no earlier than 256 and no later
than 264 cycles of ``clk`` after ``rst_n`` rises at the pin. A transfer in the
first cycle after that is accepted.

Floorplan
---------

The outline is a rectangle of about 3.5 to 1. The four slices stand in a row
along the north edge under a thin band for the ingress port buffers, and the
top's logic, table banks and write staging lie in a strip along the south
edge. The sizes below are derived from estimates and are to be corrected
from the first synthesis and placement runs.

The fakeram_256x128 is 16.72 x 84.0 um with every signal pin on M4 along its
west long edge in R0. ASAP7 is a FinFET process whose gates run in one
direction only, so a macro may be placed in R0, MY, MX or R180 but never
turned by 90 degrees. The SRAM's view is typical only, so it carries a 10%
derate, and its inputs need 50 ps of hold at every corner.

Slice
~~~~~

The slice is sized for its routed area, not its synthesized one. The plan
estimated about 4,000 um2 of cells. The slice as built synthesizes to
12,985 um2 (synthesis s6 in runs/), over three times that, and its outline
is derived from the built figure.

.. list-table::
   :header-rows: 1

   * - item
     - area (um2)
   * - cells at synthesis (s6)
     - 12,985
   * - scan flops, 1.25 times the area of plain flops
     - 1,290
   * - growth through placement, clock tree and repair, about 10%
     - 1,430
   * - taps
     - 170
   * - five SRAMs of 16.72 x 84.0 um
     - 7,022
   * - total
     - 22,900
   * - core at 48%
     - 47,700

The top's die must stay near 3.5 to 1 with four slices in a row over a south
strip of about 97.5 um, so a slice of width w and height h needs
4w = 3.5(h + 97.5) and wh = 47,700, which gives about 252 x 190 um. The
first outline of 252.72 x 190.08 um was 47.5% full once placed (run s4), and
the clock tree and hold repair then add about 4% of cell area (run s2), which
would end above 48%. The outline is therefore 261.36 x 198.72 um with a core
of 259.20 x 196.56 um (50,948 um2), in which the same cells and SRAMs fill
about 44% when placed. Both sides are multiples of 2.16 um, so that rows,
sites and the M3 to M5 tracks line up in every copy at the top.

The context SRAM stands in the north-west corner in MY, its pins facing east
to the context cache and the ingress logic, next to the ingress pins on the
north edge. The four staging SRAMs stand upright in two facing pairs above a
16.2 um strip at the south edge that holds the placement output registers.
The low halves of both banks face each other across the west channel and the
high halves across the east channel, each channel carrying the
shifters and CRC of its 16 byte lanes. Each pin edge has a 3.24 um band in
which placement is held to 30% density, so that the SRAM input hold buffers
find room beside the pins. The 38.8 um between the context SRAM and the first
staging pair hold the context cache, parser and lookup logic.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - north
     - ``ing_*``, on M3
     - 345
   * - south, west half
     - ``lkq_*``, ``lkr_*``, ``evt_*``, ``cfg_*``, ``sts``, scan chains 0 to 3
     - 422
   * - south, middle
     - ``clk``, ``rst_n``, ``test_mode``, ``scan_en``
     - 4
   * - south, east half
     - ``plc_*``, scan chains 4 to 7
     - 354

Signals use M2 to M5. The grid has M1 and M2 rails on a 0.54 um pitch and M5
straps on a 2.7 um pitch, which are the slice's supply pins. The SRAMs' M4
rails take V4 from the straps that cross them. Most of the slice's drop lies
along the thin rails between straps, so the straps stand twice as close as
the top's. They take 7% of M5 and 5% of M3 from global routing, which left
the slice without overflow and with 2% more wire than straps at 5.4 um
(runs s13 and s13b).

Top
~~~

The top was planned at about 2,900 um2 of cells after growth, and placed at
11,330 um2 (run t1), with 5,617 um2 of SRAM in
four table banks. The banks stand upright (R0, pins facing west) on the south
core edge, each under its slice at 30% of the slice's width, with its check
logic and host address adder to the west and its write port and skid stage
to the east. Each bank's own cells are fenced in a column beside its pin
edge, as tall as the SRAM and sized for them at 30% density (7.45 um). The crossbar runs along the rows above the banks. The APB
bridge, registers, update logic and notification output sit at the west end
by the west pins. Each slice's event queue and its completion handshake sit
beside that slice's write port, so that no signal crosses the strip and comes
back in one cycle.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - strip height: bank (84.0 um) and rows for the crossbar above it
     - 94.77 um
   * - ingress band along the north edge
     - 2.16 um
   * - slice row, abutted
     - 4 x 252.72 x 190.08 um
   * - core
     - 1,010.88 x 287.01 um
   * - die, with margins of 0.432 and 0.54 um
     - 1,011.744 x 288.09 um (3.51 to 1, run t1)
   * - top's own region (core less the slices)
     - 97,985 um2
   * - top's utilization of that region
     - 17.3% (run t1)

The top misses the 56% utilization of its own region. A region of 56% would
be 15,200 um2, a strip of about 19 um, which only banks turned by 90 degrees
would fit. The banks cannot be turned, and a strip tall enough for upright
banks leaves the region near 17%. The miss is listed with this cause.

The slices abut, so there is no channel between partitions. The four
``ing<s>_*`` groups enter on the north edge above their slices (1,380 pins
on 786 um), the four ``dma<p>_*`` groups leave on the south edge east of
their banks (1,496 pins), ``clk`` and ``rst_n`` enter at the middle of the
south edge, and ``apb_*``, ``upd_*``, ``ntf_*``, the scan ports,
``test_mode``, ``pclk`` and ``presetn`` enter on the west edge of the strip
(457 pins on 95 um). Pins use M4 on the west edge and M5 on the north and
south edges.

Top signals use M2 to M7, and only M6 and M7 over the slices. The top's grid
has M1 and M2 rails and M5 straps in the strip, M6 and M7 straps on a 5.4 um
pitch over the whole die, and an M8 and M9 mesh of 2 um straps on 6.0 and
6.25 um pitches whose M9 straps are the supply pins. The slices' M5 pins
take V5 from the M6 straps, and the banks' M4 rails take V4 from the strip's
M5 straps.

Timing budgets
--------------

Setup and hold are checked at SS, 0.63 V and 100 C with 5% OCV, and hold
also at FF, 0.77 V and 0 C, with 28 ps of setup and 8 ps of hold uncertainty.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay (``func``)
     - left inside for setup
   * - ``ing<s>_*``
     - 425 ps
     - 488 ps
   * - ``dma<p>_*``
     - 612 ps
     - 301 ps
   * - ``upd_*``, ``ntf_*``
     - 375 ps
     - 538 ps
   * - ``apb_*``
     - 4 ns
     - 5.97 ns
   * - ``scan_in``, ``scan_out`` (``shift``)
     - 4 ns
     - 5.97 ns

The slice boundary
~~~~~~~~~~~~~~~~~~

Every signal between a slice and the top leaves a flop in one level and enters
a flop in the other, and no output depends on an input combinationally. The
slice takes 40% of the period (376 ps) and the top 60% (565 ps), so the
slice's constraints put 565 ps of external delay on each such pin, leaving
the slice 348 ps after the uncertainty. The top's 60% covers its hop of up to
about 100 um from the slice's south pins to the registers in the strip. The
ingress is a feed-through at the top, with at most 60 ps from port buffer to
slice pin, so the slice sees 485 ps at ``ing_*`` and has 428 ps to its input
registers at the north edge.

The write-ready tree
~~~~~~~~~~~~~~~~~~~~

``dma<p>_wready`` and ``dma<p>_awready`` arrive 612 ps into the cycle, which
leaves 301 ps after the uncertainty. Each may drive only the register enables
of its port's skid stage, through a short buffer tree that sits with those
registers at the south edge. These are register enables, never clock gate
enables, because the balanced tree clocks a gate ahead of its registers by
its own delay and leaf. The load enable combines the ready with the skid's
valid flags in one gate ahead of the tree. The kit has no MUX2, so each
register's input select is an AO22. The split below is an estimate at the
slow corner.

.. list-table::
   :header-rows: 1

   * - step
     - ps
   * - port buffer and wire to the skid registers
     - 45
   * - load enable gate
     - 20
   * - three buffer levels to about 290 register enables
     - 105
   * - AO22 input select
     - 40
   * - register setup
     - 30
   * - 5% OCV on the data path
     - 11
   * - clock arrival spread at the skid registers
     - 55
   * - total, against 301
     - 306

The estimate is 5 ps over, so the skid registers' clock must arrive within
50 ps of each other rather than 55.

Lookup path
~~~~~~~~~~~

The lookup uses 7 of its 8 cycles. The longest stages are the forward and
return crossbars (E2 and E7), up to about 600 um along the strip. At an
estimated 55 ps per 100 um of buffered M6 or M7 wire at the slow corner that
is about 330 ps, leaving more than half of the cycle for the grant and the
multiplexers. The check stage (E5) keeps at least 60 ps of slack in A0 for the
gates of the B0 change. SRAM reads fit the cycle with the 10% derate.

Power grid and IR drop
----------------------

The static IR drop limit of 3% per rail is shared between the levels, because
their drops add: 0.5% in the slice (3.2 mV at 0.63 V) and 2.5% at the top
(15.8 mV). The slice's own drop from its M5 pins to its cells is small, about
0.2% by estimate. The top's drop is estimated at about 2.1%, with about
1.25 W/mm2 over the die (about 32 mW a slice, of which 17.5 mW is its five
SRAMs at 3.5 mW each) and the feeds modeled as bumps on a 50 um pitch for each
rail, each a pad-sized group of source points on the M9 straps. Both figures
are estimates until the sign-off runs give them.

B0 revision
-----------

A0 and B0 are both delivered. B0 belongs to the next stepping and differs from
A0 by two metal-only changes. A0 computes and registers every signal that a B0
change reads, because A0 uses it itself, so each change is a rewiring plus a
few spare gates.

.. list-table::
   :header-rows: 1

   * - level
     - change
     - A0
     - B0
   * - top (``rfe_top_b0``)
     - zero-length tagged access at the region's end
     - the first-byte bounds term applies to every access, so an RDMA Write
       with no data whose TO equals the region's end fails with code 5
     - the first-byte term is masked with the zero-length flag in each bank's
       check stage (E5), one or two gates per bank. The access passes once
       the entry is valid and key, protection domain and rights match, places
       nothing, and passes its notification on.
   * - slice (``rfe_slice_b0``)
     - marker pointer strobe
     - ``sts`` bit 7 is tied low. The last-marker register still records each
       marker's FPDU pointer and a flag set by a registered one-cycle
       disagreement strobe.
     - ``sts`` bit 7 is driven from that strobe, high for one cycle whenever
       a received marker's FPDU pointer (bits 15 to 2) differs from the
       tracker's count of stream octets since the FPDU's first byte. The top
       latches it in ``STICKY`` bit 7 (write one to clear).

Markers that straddle two segments are removed but not checked, so they never
raise the strobe. Each change is a script on the routed A0 database that uses
spare cells only, at most 30 gates, and changes only V1, M2 and the layers
above. The RTL change stands as a patch that is applied to a copy of the A0
RTL, the patched RTL is proved equivalent to the changed netlist, and each
revision is signed off with its own configuration. B0's GDS shows no
difference from A0's on M1 or any layer beneath it.
