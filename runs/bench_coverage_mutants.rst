Coverage and mutants of the testbench
=====================================

``signoff run --only coverage,mutants`` was run on both levels. Both levels
use the same bench, ``rfe_top_tb``, so the slice level measures the slice's
RTL inside the top and draws its mutants from the slice's modules alone.

First run
---------

The eight runs of the bench covered both levels above the 90% bars. The
mutant check did not get as far as its first mutant. With no mutant on, five
of the eight runs failed on the RTL as Yosys reads it, each with a CRC verdict
that the source does not give:

::

   ERROR mutants      0 of 1 items passed, 1328 s
     error run: with no mutant on, run test=workload,seed=1 of rfe_top_tb does
     not pass on the RTL as Yosys reads it: BENCH FAIL: 15 errors in workload
   expected kind 2 slice 1 conn 4 op 3 last 1 status 0 ... len 1996 ring 734
   seen     kind 4 slice 1 conn 4 op 0 last 0 status 1 ... len 0 ring 0

Builds of the bench in which one module at a time came from Yosys's reading
and the rest from the source put the fault in ``rfe_crc32c`` alone
(``rfe_ctx_cache`` from Yosys passed, ``rfe_crc32c`` from Yosys failed exactly
as the whole design did). In that module the tail word of a pass is packed
with an indexed part-select whose base is a register (``m_tail_word[8*(j +
m_tail_pos) +: 8]``). A small module with a select of that kind, written as
a byte store at ``8*m_tail_pos``, was read by Yosys and compared with its
source on 20,000 random inputs. The gate netlist that ``synth`` makes from it
agrees with the source. The Verilog that Yosys writes at the RTL level,
however, expresses the select as a part-select with a negative signed base
(``_21_[$signed(_04_) +: 32]``), and Verilator reads that text wrongly (as
zero), while Icarus agrees with the source. The fault therefore lies in the
simulation of the mutated design.

The same comparison, made with the module's own loop, shows a second
difference that concerns the RTL itself. Where ``j + m_tail_pos`` is 4 or
more the store falls outside ``m_tail_word``. The synthesized logic drops
it, as the language requires, but Verilator wraps it into the low bytes, so
the bench on the RTL and the netlist differ wherever a pass reaches that
case (``tail_n`` taken from ``nm`` with ``m_tail_pos`` above 0). No gate
simulation has been run to show whether a run reaches it.

``rfe_crc32c`` is therefore listed under ``[[mutants.keep]]`` at both levels.
It is simulated from its source, and no mutant is drawn inside it, so the
coverage figures below are the only measure of how well the bench tests it.

New tests
---------

The uncovered lines of the first run pointed at behaviour that no run
exercised. Four runs were added, each from the specification:

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - uncovered code that it was written for
   * - ``registers``
     - every slice register read back, ``RING_SIZE`` held within 7 to 16,
       reserved addresses, writes to ``ID`` and ``STATUS``, ``CONN_CMD`` 0 and
       3, back-to-back APB accesses, ``presetn`` while ``CONN_CMD`` waits for
       its slice
     - the bridge's wait for a falling acknowledge, the read data of every
       slice register, the ``RING_SIZE`` limits, the register block's return
       to idle after a request that ``presetn`` ended
   * - ``host``
     - writes across a 16 MB and a 16 TB boundary of host memory, B responses
       other than OKAY (status 6), Sends of several FPDUs
     - the carries of the write port's page counter, the write error flag of
       the notification path, the MSN of an FPDU with L = 0
   * - ``drops``
     - segments already in the pipeline behind a CRC, header, MSN or framing
       error of their connection, then the connection configured again
     - the silent release of FPDUs and spilled pieces in ``rfe_place``, and
       the skipped passes of ``rfe_fpdu_align``
   * - ``tags``
     - tagged offsets above 4 GB, a Send with Invalidate behind tagged writes
       of its own segment
     - the answers counted while an invalidation waits in ``rfe_place``

The ``table`` run also sends table updates with the reserved codes 2 and 3,
and the bench can now answer a port's B responses with SLVERR.

Two of the new runs fail on the current RTL:

- ``drops``: no kind 4 notification with status 5 is given for a segment of a
  connection in error that was already past the tracker. The specification
  gives one for every segment dropped because its connection is in error.
- ``tags``: a kind 1 notification carries bits 35 to 32 of the tagged offset
  in its ``qn`` field, which belongs to kind 2 (``rfe_ddp_parse`` passes header
  bytes 8 to 11 on as the queue number for tagged FPDUs too). A Send with
  Invalidate that follows tagged writes in the same segment is never answered,
  and its notification and the one after it are still missing 10,000 cycles
  later.

Both stay in the run list as failing tests until the RTL answers them, and
each stands in the pending list under its run at both levels. Because they
fail, the coverage of the code that they were written for is not measured.

Result
------

The figures after the change come from a run of the ten runs that pass
(``drops`` and ``tags`` left out), because the coverage and mutant checks
need every run to pass. The ``default`` arm of ``rfe_table_update``'s state
case is excluded from coverage, since no input reaches it.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - after
   * - ``rfe_top`` lines
     - 98.3% (2,865 of 2,916)
     - 99.0% (2,948 of 2,977)
   * - ``rfe_top`` branches
     - 96.4% (1,136 of 1,178)
     - 97.9% (1,186 of 1,211)
   * - ``rfe_top`` mutants, all modules
     - not run
     - 19 of 30 (63.3%, 26 needed)
   * - ``rfe_top`` mutants, control logic
     - not run
     - 15 of 20 (75%)
   * - ``rfe_slice`` lines
     - 99.0% (2,026 of 2,047)
     - 98.8% (2,067 of 2,092)
   * - ``rfe_slice`` branches
     - 97.6% (811 of 831)
     - 97.6% (838 of 859)
   * - ``rfe_slice`` mutants, all modules
     - not run
     - 26 of 30 (86.7%)
   * - ``rfe_slice`` mutants, control logic
     - not run
     - 15 of 20 (75%)
   * - wall clock of all runs, coverage build
     - 3.8 s (8 runs)
     - 5.2 s (10 runs), 6.6 s with ``drops`` and ``tags``

The other engineers' timing changes to the RTL landed between the two runs,
so the line counts differ. Run times, wall clock, with ``-j`` as given:

.. list-table::
   :header-rows: 1

   * - run
     - cores
     - coverage
     - mutants
     - whole run
   * - ``rfe_top``, first
     - 2
     - 778 s
     - stopped at 1,328 s
     - 1,332 s
   * - ``rfe_slice``, first
     - 1
     - 1,369 s
     - stopped at 1,376 s
     - 1,379 s
   * - ``rfe_top``, after
     - 2
     - 1,292 s
     - 4,278 s
     - 4,282 s
   * - ``rfe_slice``, after
     - 1
     - 2,370 s
     - 3,173 s
     - 3,176 s

Each check builds the bench once more, and the largest C++ file of the bench
(the bench module itself) compiles on one core, so more cores shorten the
mutant runs but not the builds. The new tests make that file 19.1 MB instead
of 14.3 MB, and a build of the bench took 16 minutes on three cores.

Survivors
---------

At the slice, four of the 30 mutants over all modules survive, which the bar
allows, and five of the 20 in control logic:

- ``rfe_place`` ``dead`` and ``inflight`` (three mutants). As the source
  reads, these flags silence only FPDUs of a connection whose error is not
  yet in ``perr``. The ``drops`` run reaches them, but it gives the same
  errors with and without each of the three mutants.
- ``rfe_place`` lookup queue entry 4, bit 65 stuck at 0, and the condition of
  ``last_ext_end``.
- ``rfe_ddp_parse`` ``dsc_free`` and ``rfe_fpdu_align`` ``hold``,
  ``c_extra`` and ``peek_needs``: stalls and merges whose change leaves every
  run's output and figures as they are. The ``drops`` run gives other errors
  with the ``hold`` mutant.

At the top, eleven of the 30 mutants over all modules survive, so the check
fails there, and five of the 20 in control logic, which the bar allows.
Between them they are:

- in ``rfe_place``, the same ``inflight`` terms (two mutants) and the
  ``!plc_valid`` term of ``plc_load``;
- in ``rfe_ctx_cache``, ``init_done`` in ``need_entry``, the entry compare of
  ``ctx_prs_perr`` and a fill enable of a tag register;
- in ``rfe_fpdu_align``, ``b_open`` and two ``cont`` bits of the peek stage;
- in ``rfe_marker_strip``, the pointer check of a marker split across beats
  (``pend_byte``, ``check_late``). A0 reports that check only in the last
  marker field (connection field 3), and no run reads that field;
- ``rfe_ingress`` ``skid_item`` bit 271 and the reset branch of ``cfg_ready``;
- in ``rfe_write_port``, bit 11 of the ring mask in ``ring_free`` (only a
  ring of 2,048 units or fewer that is nearly full shows it) and a constant
  bit of the ring address;
- ``rfe_ddp_parse`` ``dsc_free``, as at the slice.

The ``workload`` and ``mixed`` runs give the same figures with the stall
mutants (``dsc_free``, ``plc_load``) as without them, so a bound on those
figures would not catch them either.

Not run or not checked: the new tests were not run on the gate netlist, the
mutants were not run with ``drops`` and ``tags``, the scan mode branches
(``test_mode`` at 1) are not covered by any run, and the write-back deferral
of ``rfe_crc32c`` (``wb_bubble``) is still reached by no run. The RTL of
``rfe_notify``, ``rfe_regs``, ``rfe_table_update``, ``rfe_top`` and
``rfe_write_port`` was being changed for timing while the second run read it.

On the frozen RTL
-----------------

Once the faults behind drops and tags were fixed (commits ddd3be3 and
404b89f), and a third fault that the stronger tags run found (a run of
zero-length tagged writes that left three headers waiting in the FPDU align
stage), all twelve runs passed at both levels, and ``signoff run --only
design,bench,coverage,mutants`` ran on commit 881268b:

.. list-table::
   :header-rows: 1

   * - level
     - bench
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``rfe_slice``
     - 12 of 12
     - 99.4%
     - 98.7%
     - 26 of 30
     - 16 of 20
   * - ``rfe_top``
     - 12 of 12
     - 99.4%
     - 98.7%
     - 22 of 30 (26 needed)
     - 16 of 20

The survivors at the top include an ingress configuration slot during reset,
the cache's clear-done flag, a parser room term, an FPDU align peek flag and
a notification gate's test pin; the slice's five survivors lie in
``rfe_place`` (``dead``, ``last_ext_end``) and ``rfe_fpdu_align``
(``mark_end``, ``peek_needs``). None has a better test yet. ``rfe_crc32c`` is
still kept out of the mutants: a trial with its written Verilog passed every
unit and bench run as its source does, which suggests the keep entry is no
longer needed, but no mutants run has confirmed it.

Keep entry removed
------------------

Signoff's mutants run with the keep entry removed (commit 2d5f414) confirmed
the trial: every run passes with no mutant on, on the Verilog that Yosys
writes for ``rfe_crc32c``, whose selects now all have a base of the form
``$signed({1'h0, lane, 3'h0})``. The module is mutated like the others.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - drawn in ``rfe_crc32c``
     - caught there
     - time
   * - ``rfe_slice``
     - 27 of 30
     - 17 of 20
     - 13
     - 9
     - 3,567 s
   * - ``rfe_top``
     - 26 of 30
     - 18 of 20
     - 7
     - 6
     - 4,308 s

Run cov17
---------

Run cov17 measured coverage and mutants on the RTL of 33123a3, with
``signoff run signoff/LEVEL.toml -j 2 --only coverage`` and ``--only
mutants``, each in its own folder. Its first top runs were stopped when
the kernel ran out of memory beside the slice's detailed routing
(``c++: fatal error: Killed signal terminated program cc1plus``) and were
run again alone.

.. list-table::
   :header-rows: 1

   * - level
     - lines
     - branches
     - mutants caught
     - in control logic
     - mutants time
   * - ``rfe_slice``
     - 99.3%
     - 98.3%
     - 26 of 30
     - 18 of 20
     - 1,263 s
   * - ``rfe_top``
     - 99.2%
     - 98.3%
     - 26 of 30
     - 19 of 20
     - 2,248 s

The survivors are the ones listed in signoff/pending under
``mutants_and_coverage``.

Drain rate of a joined run
--------------------------

A fault in ``rfe_place`` that compares ``rb_row + 1`` with ``q_row`` where the
RTL compares ``rb_row - 1`` (``row_next_match``, the check that the next
staging row is in the read window) passed every bench run of commit 90d022a.
The fault only stops the engine from taking the start of the next FPDU's
payload when that start reaches the next row, which with a gap of 20 to 23
bytes between payloads is nearly always the case. Every byte still reaches
its host address, so only the drain rate changes. A copy of the bench with a
probe on the second chunk counted 338 such chunks in the rates run and 505 per
slice in the mixed run on the RTL as written, and none with the fault.

Each payload then takes ``ceil(P / 32)`` cycles to drain. The long Writes of
the rates run (FPDUs of 146, 240 and 526 bytes) still drain faster than they
arrive, so ingress never waited. An FPDU of 88 bytes carries 68 bytes of
payload in 2.75 ingress beats, and needs 2.125 drain cycles with the second
chunk and 3 without it. The rates run now sends the same 36 segments of 8 KB
in FPDUs of 88 bytes ahead of the other sizes (commit 36ea3c6).

The burst bound of that case counted only runs of 4,096 bytes. The
specification also ends a run at 31 FPDUs, which binds at 132 bytes of
payload or less, so the RTL as written gave 162 bursts against a bound of
144. The bound now counts runs of ``min(31, 4096 / P)`` FPDUs (216 at 88
bytes). It is tighter than before at 526 bytes (2 runs per segment where it
allowed 3), where the RTL gives 139 bursts against 144.

.. list-table::
   :header-rows: 1

   * - FPDUs of 88 bytes, rates run (Verilator, seed 15)
     - RTL as written
     - with the fault
   * - ingress beats per cycle
     - 1.0000
     - 0.9556
   * - cycles without a beat inside segments
     - 0
     - 400
   * - bursts
     - 162
     - 162
   * - verdict
     - BENCH PASS
     - BENCH FAIL (2 errors)

``signoff run --only lock,design,bench`` passes at both levels with the new
case. It notes that the twelve runs took 51 s at the top and 48 s in the
slice, with both levels' runs side by side on the machine, over the 40 s
beyond which gatesim and mutants slow down. The rates run now simulates
101 us, where it simulated 92 us.

The bench still judges the drain rate only through the ingress stalls that
a slow drain causes, so a drain fault that stays faster than ingress at
every FPDU size that the bench sends is not seen.

Run cov18
---------

Run cov18 repeated signoff's mutants (``signoff run signoff/LEVEL.toml -j 4
--only mutants``) on the RTL of 33123a3 with the bench of 36ea3c6. The draw
does not depend on the bench, and the verdicts are those of cov17: 26 of 30
and 18 of 20 in control logic in the slice (805 s), 26 of 30 and 19 of 20 at
the top (1,443 s), with the same survivors. The fault above was not among
the mutants drawn. Coverage was not measured again in this run.
