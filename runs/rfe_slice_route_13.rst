Slice route 13
==============

These runs finished the routed slice of run s28 as far as memory and the
router allowed, tried threshold swaps on it, routed the slice of the RTL of
0d9753e (run s29), changed the CRC tracker where s29's routed paths missed,
laid out that change to global routing (run s30), and probed the top with
the notification landing register (run t38) and with a sparser M6 grid
(run t39).

Hold round of s28
-----------------

The flow's hold and slew round after detailed routing (``eco_hold.tcl``) had
been stopped before it finished, so it was run again from the
saved routed database ``5_2_route_drt.odb``, with the stage's own arguments.
Its timing session on the extracted routes read:

::

    worst slack min 1.12
    worst slack max -45.08
    u_crc32c/t_remain[7]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1274.41 1319.48  -45.08 (VIOLATED)

Forty endpoints missed setup, all in the CRC tracker, where the global
routes after repair had read +23.7 ps. The round put 17 hold buffers on load
pins under its 6 ps margin and 46 strong buffers on nets over the slew
limit. Its detailed route was killed for memory twice (44.7 GB at 8 threads
in its first pass, and at 6 threads beside another 5 GB of jobs). Alone on
the machine at 6 threads it peaked at 46.2 GB, reduced the violations to
1,697 after its second pass, and then stopped:

::

    [ERROR DRT-1231] Pin u_ingress/ig_data\[196\]$_DFF_P_/D does not have access point

The pin is a D pin of a net that the round did not touch. The round now
also routes again the signal nets of every cell within 2 um of a new cell;
that change has not yet run. s28 has no final database.

Threshold swaps
---------------

The resizer cannot repair a routed database in place, and a cell of another
threshold flavour has the same footprint and pins, so the final stage of
both levels now swaps the cells of paths that miss setup one flavour faster,
in rounds, with the SLVT share held under 24% and cells near a hold limit
left alone (``eco_vt.tcl``). Tried on s28's routed database with the
extracted parasitics of the round above:

.. list-table::
   :header-rows: 1

   * - s28 routed, SS
     - before
     - after 321 swaps
   * - setup WNS
     - -45.1 ps
     - -14.9 ps
   * - endpoints under 0
     - 40
     - 6
   * - hold WNS
     - +1.1 ps
     - +1.1 ps
   * - SLVT cells
     - 17,524 of 144,430 (12.1%)
     - 17,662 (12.2%)

The figures after the swaps come from a fresh session that applied the
swaps to the database. The six endpoints left are ``t_remain`` and
``m_wb_remain`` of the tracker, on paths whose cells are all SLVT already
and whose delay is in the wires (a 93 ps stage behind a 28 fF load, a 117 ps
slew into ``_28348_``). The first form of the script crashed in OpenSTA
(``PathExpanded::expand``) when it read a path's points after a slack query
had freed the path ends, and now reads every path's pins first.

Routed slice s29
----------------

s29 built the RTL of 0d9753e with the flow of 3bd0042. Global routing ended
with no overflow and -61.3 ps of setup after its repairs. Detailed routing
on 8 threads took 96 minutes, ended with 0 violations and peaked at 46.6 GB.
The hold round's timing session on the extracted routes read:

::

    worst slack max -118.45
    worst slack min 2.87

Forty endpoints missed setup, all in the CRC tracker. The worst path leaves
``t_rep``, selects a first pass in an AO21 that drives 26 fF, and crosses
the tracker twice through a chain of placement and repair buffers:

::

    u_crc32c/_24778_/Y (AO21x2_ASAP7_75t_SL)      46.5  590.6
    u_crc32c/rebuffer15702/A (BUFx6f_ASAP7_75t_SL) 64.6  655.3   wire
    ...
    u_crc32c/place10087/Y (BUFx6f_ASAP7_75t_SL)    24.1 1129.6
    u_crc32c/_28398_/C (OA211x2_ASAP7_75t_SL)      65.0 1194.6   wire
    Endpoint: u_crc32c/m_wb_remain[6]              -118.5 slack

The select sits with ``t_rep`` at x = 107 um, the 32-entry length table
and its index logic beside the ``q_`` registers at x = 181 to 218 um, and
the endpoints back at x = 43 to 129 um. The same path reads 548 ps in the
synthesized netlist (349 ps of slack), so about 400 ps of it is wire and
the buffers that carry it. The round found one hold pin under its margin
and 35 nets over the slew limit (worst 458 ps in ``u_staging`` and
``u_ingress``); its detailed route was stopped before it finished,
so s29 has no final database. Its views were written from
``5_2_route_drt.odb`` with the extracted parasitics, one corner a session,
for the top probe t39.

Tracker change
--------------

Commit 33123a3 looks the length table up at both sources of a pass, the
context's index and the tracker's own, and lets the select pick between
the two results, so that the select no longer drives the table's index (30
bits of 32 entries duplicated). The write-back fields ``m_wb_*`` and
``t_defer_*``, copies of the loop's next state, are gone, and the write-back
stage reads ``t_fstate``, ``t_remain`` and ``t_posb``. The unit bench of
``rfe_crc32c`` passes 9 of 9 runs and the top bench all 12.

Slice s30
---------

s30 built the RTL of 33123a3 with the flow of 8d38bfe, through global
routing. The repairs at global routing read:

.. list-table::
   :header-rows: 1

   * - at global route, SS
     - s29
     - s30
   * - setup before the first repair
     - not kept
     - -215.9 ps
   * - setup after the first repair
     - not kept
     - -2.6 ps
   * - setup once every net is routed again
     - not kept
     - -138.7 ps (``t_remain[8]``)
   * - setup after the second repair
     - -61.3 ps
     - -2.7 ps
   * - hold after the second repair (13 ps margin)
     - not kept
     - +10.6 ps
   * - overflow
     - 0
     - 0
   * - stage time
     - 2 h 44 min
     - 1 h 8 min

The tracker no longer ends the list after repair. The worst path left is
``plc_ready`` into the enable of a placement clock gate, whose clock pin is
119 ps earlier than the port registers that set the input's reference
(402.1 ps against 520.8 ps). Routing every net again still moves the
tracker's ``t_remain`` by over 130 ps, so the tracker stays the part of the
slice whose timing follows its wires.

Top probe t38
-------------

t38 built the top of the RTL of 0d9753e on s28's tree-stage views. After
the tree and its repair:

::

    final | 67 | 2454 | 439 | 66 | 135 | +0.0% | -56.387 | ... | u_write_port0.dma_awaddr[46]$_DFFE_PP_/D
    [INFO RSZ-0046] Found 8359 endpoints with hold violations.
        0 | 0 | 0 | 0 | +0.0% | -124.586 | -70598.148 | u_table_update.wr_entry[100]$_DFF_P_/SI
    final | 30 | 1 | 0 | +0.5% | -51.812 | -2252.112 | u_table_update.wr_entry[100]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold figures include the 15 ps margin. A timing session on t38's tree
(placement parasitics, FF) shows the cause at the update port: the input
reference is the mean of the port registers' clock, 439.4 ps, while
``u_table_update.wr_entry[10]`` is clocked at 606.3 ps, behind a leaf net
whose input sees 216.6 ps of slew and a gate split whose clock pin sees
157.7 ps. Seven delay buffers in front of the register were not enough:

::

    518.8   data arrival time
    619.2   data required time
   -100.4   slack (VIOLATED)

So the west end of the top's tree, where the update and APB logic sit, is
clocked about 170 ps late, and hold repair there fights the tree. Global routing ended with 609
gcells of overflow, 599 of them on M6:

::

    M6             3701407        552458           14.93%             2 /  0 / 599
    Total         21333174       3267493           15.32%             5 /  1 / 609

Every M6 overflow lies above table bank 2 (x = 600 to 620 um, y = 86 to
108 um), one track short in each. Over a bank M6 is the only horizontal
signal layer, since M4 and M5 are the bank's own. The top grid's M6 straps
now stand every 10.8 um instead of 5.4 um (commit 8d38bfe). The drop at the
slices with the denser grid was 0.50% and 0.64% (t29), against 2.5%. t38
was stopped in the design rule repair after global routing.

s30 was then routed on 8 threads. The router's first pass left 58,293
violations and its ninth none, after 107 minutes (s29 took 96), with the
same peak of about 47 GB. A first start
with glibc's arenas capped at four (``MALLOC_ARENA_MAX=4``) kept the same
memory for the same progress and ran at half the speed, so it was stopped
and started again without the cap. The hold round's search on the extracted
routes read:

::

    worst slack min -4.16
    worst slack max -44.21
    u_crc32c/q_last_byte[4]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L) 1286.82 1331.03  -44.21 (VIOLATED)
    u_crc32c/t_remain[6]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L) 1260.11 1297.09  -36.98 (VIOLATED)
    u_crc32c/c_end_term[29]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1245.81 1279.83  -34.02 (VIOLATED)

.. list-table::
   :header-rows: 1

   * - routed and extracted, SS, before the hold round
     - s29
     - s30
   * - setup WNS
     - -118.5 ps
     - -44.2 ps
   * - hold WNS
     - +2.9 ps
     - -4.2 ps
   * - detailed route violations
     - 0
     - 0

The tracker still holds every failing endpoint, but the loss from global
to detailed routing fell from 57 ps to 42 ps and the worst miss by 74 ps.
The round put 27 hold buffers on load pins under its 6 ps margin (all but
one at staging SRAM data inputs, worst ``wd_in[98]`` at -4.2 ps) and 56
strong buffers on nets over the slew limit, and routed again the nets of
4,904 cells within 2 um of a new cell. Its process had to be a new session
on ``5_2_route_drt.odb``: the router's own process kept about 44 GB after
its last pass, so the round's second route could not run beside it. In the
new session the round's route left 33,414 violations after its first pass
and was killed for memory at 47.1 GB in its second, since it routes again
every net on a scan enable pin and the nets of 4,904 neighbouring cells,
nearly a full route. The final stages therefore ran on
``5_2_route_drt.odb`` without the round, so s30's final database keeps the
hold and slew misses that the round would have mended.

Before the final report the threshold swaps (``eco_vt.tcl``) made 535
swaps in eight rounds on the extracted routes, and the flow's own report
after them read -7.1 ps at ``t_remain[6]``. ``signoff run --only timing``
on s30's final database then read:

::

    fail setup/func/SS: -0.007132 ns (at least 0), u_crc32c/t_fstate[0]$_SDFFE_PN0P_/QN to u_crc32c/t_remain[6]$_SDFFE_PN0P_/D; 2 of 45391 endpoints miss, by 0.01196 ns in all
    fail hold/func/FF: -0.009684 ns (at least 0), lkr_addr[60] to lkr_addr_q[60]$_DFF_P_/D; 61 of 45391 endpoints miss, by 0.1623 ns in all
    fail slew/func/SS: 481 pins over; worst u_ddp_parse/_2863_/A2 0.5175 ns (at most 0.32)
    fail slew/func/TT: 81.436 ps (at most 60), spare_200_flop/CLK; 1 of 21332 pins over
    fail pending/port_skew/*: nothing fails under the pending row rfe_slice:clocks:port_skew/*: remove the row

.. list-table::
   :header-rows: 1

   * - sign-off, timing checks
     - s24
     - s30
   * - setup at SS
     - -150.8 ps, 168 endpoints
     - -7.1 ps, 2 endpoints
   * - hold
     - -13.4 ps at SS, 4 endpoints
     - -9.7 ps at FF, 61 endpoints
   * - pins over the slew limit at SS
     - 440 to 561
     - 481
   * - port skew
     - 59.0 ps against 47.05 ps
     - met
   * - clock pin slew at TT
     - 117.9 ps
     - 81.4 ps

Corners, parasitics, sdc, constrained and exceptions pass. The hold misses
lie at the lookup response inputs, which the hold round would have
buffered, and the slew misses are what its 56 strong buffers are for.

The slice's views were written from s30's final database, one corner a
session, for the next top run.

Hold round on s30
-----------------

The round was tried again in a copy of s30 (run s30e) with the reroute of
scan enable nets and neighbouring cells left out (``RFE_ECO_REROUTE_NEAR``
= 0), so that only the 83 changed nets were routed again. The router still
grew to 47 GB, since every pass visits the whole block, and stopped ten
minutes in on a pin of a net that the round had not touched:

::

    [ERROR DRT-1231] Pin u_ingress/spare_data\[78\]$_DFF_P_/SE does not have access point

The round now also routes again the nets of pins named in
``RFE_ECO_REROUTE_PINS``. The second try, with that pin's net, routed
clean (23 violations after its early passes, 0 at the end) in 47 minutes
for the whole round, again at about 47 GB. Its final stages read, in the
flow's own timing, -37.0 ps of setup and -10.5 ps of hold before the
threshold swaps, and -7.4 ps at ``t_remain[9]`` after 506 swaps. The
round's own search had read -4.2 ps of hold before it, so the rerouted
nets moved some hold paths the wrong way; signoff's reading of s30e is
below.

Top probe t39
-------------

t39 was to judge the sparser M6 grid at global routing. On s29's views it
was killed by the kernel in the tree stage when the slice's router took
the whole memory (repair then at -108.9 ps on a bank's E3 clock gate
enable, not finished). Started again on s30's views, it rebuilt the top
from synthesis and was stopped in the tree stage to give the slice's hold
round the memory. The M6 change is therefore not yet judged.

Memory
------

The slice's detailed router takes about 47 GB of the machine's 47.2 GB at
8 threads, whether it routes the whole block or a few nets on a routed
one, and a cap on glibc's arenas does not lower it. Nothing else of size
can run beside it: in these runs the kernel killed the top's tree stage
and the top's coverage and mutant builds, which had been given the
highest out-of-memory score so that the router would be spared.

``signoff run --only timing`` on s30e's final database read setup -7.4 ps
at SS on 2 endpoints (``t_remain[1]`` to ``t_remain[9]``), hold -10.5 ps at
FF on 61 endpoints (worst into ``u_staging/retry_row[6]`` SI) and -2.4 ps at
TT, and 288 pins over the slew limit at SS (481 in s30). The round mended
slew at its 56 drivers, but its search, on the flow's own fast corner, saw
none of signoff's FF hold misses at the lookup response inputs. Its clock
checks had not finished when this record was written.

Not run or not read
-------------------

The rest of signoff on s30 and s30e (structure, equivalence, crossings,
layout checks, drc, lvs, power and ir), the top on s30's views, flat
timing, and B0.
