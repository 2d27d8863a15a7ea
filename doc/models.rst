Protocol models
===============

Two Murphi models check the rules by which a slice keeps its per-connection
context and the top keeps its steering-tag table. They are checked with Rumur
(Debian package ``rumur``, version 2025.02.02), whose generated C is compiled
with GCC 12.4 at ``-O2 -mcx16`` and run on two threads. ``make model`` runs
both, with results in ``build/model/``. It is not part of CI.

Each model is checked at the smallest size at which requests meet: two
connections in two cache entries, and two slices. Idle fields are undefined so
that states which differ only in dead data are not counted twice, and
connections, entries, slices and tags are symmetric types.

Context cache pipeline
----------------------

``models/ctx_cache.m`` holds one slice's context cache, context SRAM and the
stages that own context fields, advanced together by one clock rule. It
contains these tables and stages:

* the cache, each entry with its valid bit, connection, fields and pin count
* the context SRAM, one word per connection
* the lookup stage of ``rfe_ctx_cache``, with its miss sequence and the
  pending configuration write
* the tracker of ``rfe_crc32c``, which owns the framing state (``fstate``,
  ``remain``, ``pos``, ``crc_state``) and reads the configuration
* ``rfe_ddp_parse``, which owns the expected MSN (``msn``, ``msn_known``) and
  reads the protection domain
* ``rfe_place``, which releases each segment's entry (``ctx_rel_valid``) and
  reports CRC errors (``ctx_err_valid``).

``perr`` is set by the parser on a header error and by the error port on a CRC
error, and it is cleared by a control write. A segment is one beat long, so
each stage reads its fields and writes them back in the cycle in which the
segment leaves it. A stage reads the entry as it stood at the start of the
cycle. A miss writes the victim back in the first idle cycle, fills the entry
from the SRAM in the second, and hits in the third. In every cycle the
environment may offer the first beat of a segment of either connection, a
control write or an expected-MSN write to either connection, ``plc_ready``, a
header error at the parser and a CRC error at placement. The victim of a miss
may be any entry without a pin, so every replacement policy is covered.

A field group is represented by whether it holds the last value written to it,
not by the value itself. A write marks the cache copy current and the SRAM copy
stale, a write-back copies the flags, and a fill takes them from the SRAM.
Each event (segment or configuration write) carries its rank in the accepted
order of its connection.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - data
     - every stage reads a current copy of each group it reads, no earlier event
       of the connection still has to write that group, and no later event has
       already overwritten it before an earlier one read it. A segment is
       dropped if and only if an earlier segment of its connection failed after
       the last control write
   * - ownership
     - no entry is evicted while a segment of its connection is past the
       lookup stage, and every stage finds its entry holding its own connection
   * - order
     - segments and configuration writes of a connection leave in the order in
       which they were accepted
   * - no deadlock
     - Rumur's deadlock check, which fails on a state whose every successor is
       the state itself

Because the lookup stage serves one request at a time in accepted order, a
request that can never proceed stops the whole slice, and the deadlock check
then finds it.

Steering-tag table
------------------

``models/stag_table.m`` is a message model of two slices, the table, the
update port and the fence in ``rfe_table_update``. A slice holds up to two
FPDUs that need the table, in stream order, each a tagged lookup or a Send
with Invalidate. It contains these agents and channels:

* the request of each FPDU on ``lkq_*``, granted by the bank in any order
  between slices and the update port, one at a time. A lookup is sent when its
  header is parsed, and the invalidation of a Send with Invalidate when the
  Send is released with a good CRC. No header is parsed while a Send with
  Invalidate of the slice waits for its release.
* the table entry, with its valid bit and a generation that changes at every
  write, which names the region
* the answer on ``lkr_*``, which stays in the return path from the bank read
  until the slice takes it
* the slice's release of each FPDU in order once it is answered, with a good or
  bad CRC, and its placement on ``dma<p>_*`` with the B response in order
* the update port (write of a free entry, or invalidation) and its
  ``upd_ready``
* the fence, which is started by an invalidation that clears a valid entry and
  marks every authorized placement that does not yet have its B response.

A slice that takes an answer it did not wait for, or an answer for another
request than its oldest one waiting, stops the check with an error, as does a
completion on the update port without an invalidation waiting. A lookup answer
is matched against the lookups alone, because ``rfe_place`` counts the answers
ahead of its invalidation's answer.

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - fence
     - when an invalidation completes, no placement authorized for that region
       is without its B response
   * - placement after invalidation
     - no placement is written to a region after its invalidation has
       completed
   * - one answer in order
     - each answer on ``lkr_*`` belongs to the oldest request of its slice
       that is waiting, and every request is answered
   * - the fence never deadlocks
     - from every state a state can be reached in which all requests, answers,
       placements and invalidations are finished (a liveness property), and
       Rumur's deadlock check

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - rules fired
     - time
   * - ``ctx_cache``
     - 2 connections, 2 entries
     - 184,491
     - 5,774,486
     - 32 s
   * - ``ctx_cache_evict``
     - 2 connections, 1 entry
     - 16,215
     - 407,215
     - 2 s
   * - ``stag_table``
     - 2 slices, 1 tag, 2 FPDUs for each slice, with liveness
     - 65,244
     - 284,012
     - 1 s
   * - ``stag_table_banks``
     - 2 slices, 2 tags in 2 banks, 2 FPDUs for each slice, without liveness
     - 4,069,854
     - 19,222,752
     - 27 s

No run found an error. With two connections in two entries no valid entry is
ever evicted, so ``ctx_cache_evict`` repeats the model with one entry to
reach eviction, write-back and a miss that waits for a pinned entry. Three
connections in two entries was stopped after 288 s, with more than 810,000
states explored and no error, so it counts as not checked. ``stag_table_banks`` leaves out the
liveness property because its proof did not finish in 200 s at that size, and
it therefore checks only safety and deadlock across two banks.

``make -C models wrong`` breaks one rule at a time and expects a
counterexample for each. Every wrong rule below gave one.

.. list-table::
   :header-rows: 1

   * - wrong rule
     - result
   * - the pin is a flag that the first release clears
     - order: a control write left ahead of a segment still in flight
   * - a victim is chosen without regard to its pin
     - ownership: entry evicted with a segment in flight
   * - a configuration write is applied without waiting for the segments of
       its connection
     - order: a control write left ahead of an earlier segment
   * - the victim is not written back
     - data: stale framing state after the refill
   * - ``rfe_place`` does not drop a segment whose connection failed
     - data: segment placed after its connection failed
   * - a segment that ends inside an FPDU is released only when the next
       segment of its connection reaches the parser
     - deadlock
   * - the fence covers only lookups already answered
     - fence: invalidation completed while an authorized placement lacks its
       B response
   * - the same, with the fence check removed (run by hand, not by
       ``make -C models wrong``)
     - placement written to a region after its invalidation completed
   * - a slice's requests are granted in any order
     - order: answer for a request that was never granted
   * - a slice releases nothing while one of its invalidations is unanswered
     - deadlock
   * - a lookup is sent while a Send with Invalidate ahead of it waits for its
       release
     - deadlock

What the models leave out
-------------------------

The context model leaves out the field values themselves, segments of more
than one beat, ``rfe_marker_strip``, ``rfe_fpdu_align`` and ``rfe_staging``
(which own no context field and only add cycles between the stages that do),
the repeat pass of the tracker, the ingress skid (merged into the lookup
stage), the lookup result queue, the framing error of ``fr_abort`` (it stays
inside the tracker's own group), the drop of a connection that is not enabled
(it takes the same path as ``perr``), reset and the SRAM clear. A spilled FPDU
is represented only by its framing state, which crosses to the next segment
through the context, and by a CRC failure reported later. The pieces that go to
the ring are not modeled.

The table model leaves out keys, protection domains, rights and bounds (a
lookup passes exactly when the entry is valid), timing and the 8-cycle bound,
the round-robin order (any order is allowed, which covers it), the zero-length
access of B0, runs that join several FPDUs, the 4 KB split, ring placements
and notifications. It assumes that the memory-registration engine writes an
entry only when the entry is not valid and no invalidation of it is waiting.

Decisions
---------

The models need these rules, which the specification must state:

#. ``rfe_place`` drops every segment whose connection has ``perr`` set when the
   segment reaches it, because a segment that passed the tracker before an
   earlier segment of its connection failed its CRC would otherwise be placed.
#. The pin of a cache entry is a count of the segments of its connection in
   flight, and it never saturates.
#. A configuration write waits in the lookup stage until no segment of its
   connection is in flight, and the stage takes no lookup while it waits.
#. ``ing_tready`` is low in the cycle of every ``cfg_*`` transfer, so a
   configuration request is applied after every segment of its connection
   accepted before it and before every later one. The model also offers a
   write and a first beat in one cycle, and applies the write first.
#. A miss with every entry pinned waits for a release. This cannot deadlock,
   because releases never wait for ingress.
#. A value that a stage writes in one cycle is seen by every stage from the
   next cycle, and a stage that reads and writes in one cycle reads the old
   value.
#. A control write clears ``perr`` and resets the framing state. A control
   write to a connection inside a spilled FPDU leaves that FPDU without its
   last piece, and the host discards its pieces (the models do not check this).
#. An invalidation waits for every placement authorized by a lookup that read
   the entry before the clear, including lookups whose answer is still in the
   return path.
#. One invalidation waits for its fence at a time. Another invalidation is not
   granted, and its entry is not cleared, until the first completes.
#. No request of a slice is granted while an invalidation of that slice waits
   for its fence, so answers keep their fixed latency and their order.
#. An FPDU ahead of a Send with Invalidate is released without waiting for the
   invalidation, and only the Send and the FPDUs behind it wait for its answer.
#. No header behind a Send with Invalidate is parsed, so no lookup behind it is
   sent, until the Send's invalidation has been sent or the Send dropped.
   Otherwise the fence counts that lookup, whose placement waits behind the
   Send, and the Send's answer waits for the fence.
#. An authorized FPDU that fails its CRC is dropped (``plc_kind`` 2), and the
   drop ends its authorization, because it will never have a B response.
#. An invalidation of an entry that is not valid completes at once and starts
   no fence.

The first, the eighth and the twelfth rule are now part of the
specification (sections Release and spill, Slice operation and Steering-tag
lookup). Without the first, a segment of a
failed connection already past the tracker was placed. Without the eighth, a
lookup that read the entry up to four cycles before the clear was answered
after it, and its placement was written after the invalidation had completed.
Without the twelfth, a Send with Invalidate behind tagged Writes of its own
segment, with one more Write after it, was never answered.

Test cases
----------

Each counterexample gives a testbench case.

.. list-table::
   :header-rows: 1

   * - case
     - sequence
     - expected outcome
   * - error after the tracker
     - Segments A1 and A2 of one connection back to back. The last FPDU of A1
       fails its CRC while A2 is between the tracker and ``rfe_place``.
     - A2 is dropped (``plc_kind`` 2, no host write), and every later segment
       of A is dropped until a control write.
   * - invalidation during a lookup
     - Slice 1 sends a lookup of tag X. One to four cycles after its grant,
       slice 0 sends a Send with Invalidate of X to the same bank. Repeat with
       ``upd_*`` op 1 in place of the Send.
     - The lookup passes and its placement is written. The invalidation's
       ``lkr_valid`` (or ``upd_ready``) comes only after that placement's B
       response.
   * - write ahead of its own Send with Invalidate
     - Slice 0 receives an RDMA Write to X and then a Send with Invalidate of
       X, while another lookup of X from slice 1 is answered.
     - The Write is placed, both B responses return, then the invalidation is
       answered and the Send's notification follows.
   * - writes behind their own Send with Invalidate
     - Slice 0 receives tagged Writes, a Send with Invalidate of X and more
       tagged Writes in one segment, one of them to X.
     - The Send's notification comes once the Writes ahead of it have their B
       responses. The Writes behind it are placed after it, except the one to
       X, which fails with code 1.
   * - answers in order
     - A slice sends two lookups back to back, the first to a bank that
       another slice keeps busy and the second to a free bank.
     - The answers come in request order.
   * - configuration write behind two segments
     - Segments A1 and A2 back to back, then at once a control write to A.
     - ``cfg_rvalid`` comes after A2 is released, and A2 is framed with the
       old control word.
   * - configuration write during a segment
     - Segment A1, then a control write to A while A1 is at the tracker.
     - A1 completes with the old configuration before the write is applied.
   * - eviction with every entry pinned
     - ``CTX_CACHE_ENTRIES`` segments of different connections with
       ``plc_ready`` low, then a segment or configuration write of one more
       connection.
     - The new request waits for the first release, then fills. The segments
       in flight finish with their own context.
   * - write-back of a victim
     - Segment A1 ends inside an FPDU, then segments of enough other
       connections to evict A, then A2 finishes that FPDU with a good CRC.
     - A2 continues from A1's framing state and CRC, and the spilled FPDU's
       last piece is reported good.
   * - control write inside a spilled FPDU
     - Segment A1 ends inside an FPDU, a control write to A follows, then A2.
     - A1's piece goes to the ring at once, the control write completes, and A2
       is framed from its first byte.
