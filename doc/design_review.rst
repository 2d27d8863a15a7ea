Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. They worked concrete
cases through it and reported only faults they could show. A second reading
of the plan later added the cases from "Unverified head" onwards. Each row
gives the failing case, its severity, the fix or the reason for none, and the
test or run that covers it. Where the fix changed the plan, the row says so.

.. list-table::
   :header-rows: 1
   :widths: 12 34 8 30 16

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - Held segments deadlock
     - Connections A and B each end a segment 460 bytes into a 1,000-byte
       FPDU. Both ping-pong banks then wait for later segments, the next
       segment of A cannot enter, and the slice stops for good. One
       connection with a 4,000-byte FPDU over three 1,460-byte segments
       stops it the same way.
     - high
     - No staging space waits for a later segment. The plan's first fix,
       placing the head of a spanning FPDU when its segment is released, was
       replaced by the spill of "Unverified head". The plan is changed.
     - bench run framing (A1, B1, A2, B2 interleave and a three-segment FPDU), Murphi model of the context cache
   * - CRC after marker removal
     - A 1,024-byte FPDU at sequence offset 100 holds the markers at 512 and
       1,024. The MPA CRC covers them, so a CRC over the marker-free bytes
       checked 1,020 bytes against the sender's 1,028 and failed a good FPDU.
     - high
     - The CRC and the FPDU tracker run on the stream as received, markers
       included. The plan is changed.
     - bench run framing (FPDUs holding 0, 1 and 2 markers, a marker across
       two beats and one right before a header)
   * - Ping-pong throughput
     - With per-segment banks on single-port SRAMs, segments of one 64-byte
       FPDU ran at 0.27 beat per cycle and 1,460-byte single-FPDU segments at
       0.96, because a bank drained only after its CRC and the lookup was
       issued after it.
     - high
     - Staging is a 512-row ring over two row-interleaved banks, each FPDU is
       released after its own CRC, and lookups are issued when the header is
       parsed. The plan is changed.
     - bench run workload (``FIGURE ingress_beats_per_cycle``, at least 1.0,
       and the cycles lost between segments)
   * - Marker pointer count and B0 nets
     - The FPDU pointer counts stream octets with markers, so a tracker on the
       marker-free stream reads 920 where the marker carries 924 and B0 would
       flag healthy FPDUs. A 16-bit compare built in B0 needs 31 gates or
       more, over the 30 allowed. The zero-length flag registered at E1 was
       not read at E5, so synthesis would remove it.
     - high
     - The tracker counts stream octets. A0 registers the disagreement strobe
       for its last-marker register and keeps the zero-length flag and the
       first-byte bounds term as separate registers at E5, because A0 uses
       them. Each B0 change is tried on the placed A0 database before RTL
       freeze and its gate count recorded.
     - bench runs framing (right and wrong pointers, ``STICKY`` bit 7 and the
       last-marker register) and table (zero-length tagged accesses at and past
       the region's end); the ECO trial has not been run
   * - Drain-side limits unstated
     - Separate 64-byte tagged FPDUs at a host offset of 24 need 3 W beats for
       2 ingress beats (0.67 beat per cycle), and 64-byte Sends on four
       slices make 2 notifications per cycle against the 1 that ``ntf_*``
       carries.
     - medium
     - None in the design. The specification derives the message rates at
       which each limit binds, and the workload keeps its share of Sends
       below them.
     - specification, Drain-side limits, bench run mixed (short tagged
       messages at offset 24, rate recorded)
   * - Back-to-back context hazard
     - Segment A2 follows A1 of the same connection back to back. A2 read the
       context before A1's CRC, MSN and FPDU state were written back, so an
       MSN of 9 was checked against 7 and A2's first bytes were parsed as a
       header.
     - high
     - Each stage reads and writes back the fields it owns as the segment
       passes it, the entry index travels with the segment, and an entry with
       a segment in flight is never evicted.
     - Murphi model of the context cache, bench run context (back to back,
       with and without a miss and a configuration write between)
   * - Handshake across two resets
     - With a toggle handshake, ``rst_n`` alone while request and acknowledge
       are both 1 replays the last APB write on freshly reset registers,
       ``presetn`` alone issues an access nobody made, and an access during
       the ``clk`` reset holds ``PREADY`` low for 256 cycles.
     - high
     - A four-phase handshake idling at 0, an access taken only on a rising
       request seen after the ``clk`` side's own reset, and a synchronized
       ``clk``-ready level that makes the bridge answer with ``PSLVERR``.
       The plan is changed.
     - bench run resets (each reset alone during an APB access, in each cycle
       of the crossing, and an access in the first cycle after each)
   * - Partners left out of reset
     - ``rst_n`` 50 beats into a 128-beat burst. A DMA engine that is not
       reset takes the first 78 beats of the next burst as the rest of the old
       one, and stale B responses release notifications early.
     - high
     - ``rst_n`` is also the reset of the partners on ``ing*``, ``dma*``,
       ``upd_*`` and ``ntf_*``, as AXI4 has one reset for both ends, and the
       bench resets its partner models with it.
     - bench run resets (``rst_n`` mid-burst and mid-segment, and the first
       transfer after it)
   * - Slice utilization after growth
     - A 150 x 153 um slice is at 48.0% before growth. About five hold buffers
       on each of the 138 inputs of five SRAMs (about 3,450 a slice) and 8 to
       24% of growth from scan to routing give 51 to 54% once the outline is
       frozen.
     - medium
     - The slice is sized for its routed area, with a hold band along each
       SRAM pin edge and the SRAM clock pins tapped about 40 ps early so that
       hold is met by arrival. The plan is changed.
     - placement and routing run records, utilization script
   * - Top region sized from the strip
     - A 620 x 182 um die less four 150 x 153 um slices leaves 21,040 um2, and
       the top's 8,117 um2 fill 38.6% of it, because only the strip was
       sized.
     - medium
     - The region is now sized from the whole core less the slices. With the
       upright banks of "Turned macros" it is about 98,000 um2 and the top
       fills about 17% of it (run t1), a listed miss.
     - utilization script on the placed top, signoff/pending
   * - Bank pins away from the crossbar
     - R90 puts the banks' pin edge to the south, 84 um of macro away from the
       crossbar and the slices.
     - medium
     - The plan's fix, R270 banks in a 22 um strip, fails on "Turned macros"
       and is replaced by upright banks with their pin edge facing their
       check logic along the strip. The plan is changed.
     - floorplan run record, floorplan check script (macro orientation)
   * - IR split
     - About 1.25 W/mm2 on a 50 um bump pitch gives about 2.1% of drop at the
       top, over a 2.0% share, while the slice's own drop is near 0.2%.
     - medium
     - The limit is shared as 0.5% in the slice and 2.5% at the top, with
       each bump modeled as a pad-sized group of source points on the M9
       straps. The plan is changed.
     - signoff ir at both levels
   * - Kit and model details
     - The kit has no MUX2 cell for spares or the skid select, and the kit's
       SRAM model ORs a written word into the old one.
     - low
     - The spare list uses AO22, NAND4 and NOR4, and the project's own
       simulations use an SRAM model that overwrites on a write.
     - spare cell script, scan shift and four-state simulations
   * - Unverified head
     - An RDMA Write FPDU starts in segment 1 and ends in segment 2, and its
       TO is corrupted in a way the TCP checksum misses but still lies in the
       region. Under the plan its head was written to the wrong host address
       before its CRC failed in segment 2, overwriting unrelated host data.
     - high
     - An FPDU that does not end in its segment is spilled. Each piece is
       written raw to the slice's receive ring as its segment ends, the last
       piece carries the CRC verdict, and the host copies the FPDU once it is
       good. No unverified byte reaches a tagged buffer. The plan is changed.
     - bench run framing (corrupted TO in a spanning FPDU, host memory outside
       the ring checked untouched)
   * - Lookup results without storage
     - One 8 KB segment carries 128 FPDUs of 64 bytes to separate addresses.
       Under the plan every result waited for the segment's last CRC, about
       10,000 flops of results, and a smaller queue stopped the pipeline
       before the last beat, whose CRC then never came.
     - high
     - FPDUs are released one by one after their own CRC. Results wait in a
       16-entry queue, and the 17th header stalls ingress only when the 16
       FPDUs before it have ended, so the queue always drains. The plan is
       changed.
     - bench run backpressure (an 8,192-byte segment of 128 separate 64-byte
       RDMA Writes on a connection without markers, once with the host port
       ready and once with ``AWREADY`` and ``WREADY`` low for 3,000 cycles
       from its middle: placements and notifications as the model gives, 128
       kind 1 notifications, and no beat refused for 1,000 cycles while the
       port is free)
   * - Placement after invalidation
     - A lookup for an 8 KB RDMA Write to tag X passes, and during the rest of
       the segment an invalidation of X is accepted and the host reuses the
       memory. The CRC then passes and the slice writes 8 KB to the old
       address. Send with Invalidate has the same gap for another
       connection's earlier lookup.
     - high
     - An invalidation clears the entry first and completes (``upd_ready``
       high again, or the invalidation's response) only when every placement
       that an earlier lookup authorized has its last B response or is
       dropped. The plan is changed.
     - Murphi model of the steering-tag table, with authorized placements
       bench run table
   * - Turned macros
     - The plan's R270 table banks turn the SRAM's gates at right angles to
       those of the standard cells, which a FinFET process cannot make. The
       abstract has no device layers, so DRC and LVS would pass, and the fault
       would appear only with a real SRAM after the outline is frozen.
     - high
     - Every macro is upright (R0, MY, MX or R180). The banks stand on the
       south edge in a strip of 94.77 um, the slices are 252.72 x 190.08 um
       and the die 1,011.744 x 288.09 um (3.51 to 1, run t1). The top's region
       utilization then stays near 17% (run t1) against 56%, listed as a miss with
       this cause. The plan is changed.
     - floorplan run record, floorplan check script (macro orientation)
       signoff/pending
   * - Context too small for a split FPDU
     - A segment ends inside a tagged FPDU and other connections then evict
       its context. The tail carries no header, so the context had to supply
       its host address, 149 bits with CRC, MSN, remainder and marker phase,
       and a cut inside a header needed 152 bits of partial header alone,
       against 128 bits in the SRAM.
     - high
     - A spilled FPDU is placed raw in the ring and keeps no header state, so
       the context holds only framing state, running CRC, expected MSN and
       configuration, 124 bits. The SRAM count and the slice size stand.
     - Murphi model of the context cache, bench run framing (cuts inside a
       header and inside the length field, eviction between the pieces)
   * - Alternating segment lengths
     - Segments of 64 bytes (2 rows) and 8 KB (256 rows) alternate with the
       DMA always ready. Under the per-segment bank rule the long segment does
       not fit behind the short one, ingress stops about 256 cycles each
       time, and the slice takes 258 beats in at least 512 cycles, 0.50 per
       cycle, while the within-segment figure still reads 1.0.
     - high
     - Segments are written in order into the 512-row ring, which drains FPDU
       by FPDU, so a short segment never blocks a long one. The plan is
       changed.
     - bench run mixed (accepted beats over the whole run, gaps
       included)

The reviewers also checked and found sound: the lookup's use of 7 of its 8
cycles, the crossbar stage of about 460 um in one cycle (about 600 um on the
changed floorplan, recomputed in the specification), SRAM reads with the 10%
derate, 1,024 entries in four banks of 256 rows, the 160-bit update port, the
pin counts per edge, the 40 scan ports, and the 301 ps left for the
``wready`` enable tree with about 15 ps to spare.
