Slice route 5: the strap pitch set side by side, and hold mended on the routed slice
====================================================================================

Runs s13 and s13b rebuilt the slice from one synthesis of commit 9fb2562
(all of the fixes of slice route 4) on a new machine, with the flow's
settings unchanged, 6 threads each, side by side. They differ only in the
pitch of the M5 straps: 2.7 um in s13 (the committed grid) and 5.4 um in
s13b (the grid of run s11), to test whether the denser straps caused the
detours that stopped run s12b.

The strap pitch
---------------

Both runs reached global routing without overflow. The global router's own
report after its repair of slew and capacitance:

.. list-table::
   :header-rows: 1

   * - layer
     - resources s13 (2.7 um)
     - resources s13b (5.4 um)
     - usage s13
     - usage s13b
   * - M2
     - 1,119,171
     - 1,119,310
     - 44.0%
     - 43.1%
   * - M3
     - 1,477,490
     - 1,550,482
     - 36.7%
     - 33.9%
   * - M4
     - 1,160,641
     - 1,190,999
     - 28.4%
     - 28.1%
   * - M5
     - 1,066,499
     - 1,142,195
     - 6.1%
     - 5.1%
   * - wirelength
     - 1,046,384 um
     - 1,026,157 um
     -
     -

The denser straps take 4.7% of M3 and 6.6% of M5 and add 2% of wire, and
neither run overflows, so they did not cause the detours of s12b. Timing
repair after global routing reached -17.0 ps in s13 and stopped at
-100.1 ps in s13b, both on the CRC tracker's remainder loop
(``u_crc32c/m_wb_remain``, ``t_remain``), which differs between the two
placements. s13b was stopped there, and s13, with the straps that meet the
slice's share of IR drop, went on. The one flow change between s12b's
second global route and s13 is that the test controls are held during
global placement (commit 499b3a9): with them free, s12b's placer had built
the scan enable tree itself, with 5,518 buffers against 3,701. That is the
likely cause of its detours, though no run has set the two side by side.

Hold
----

The repair after the tree left 13,032 hold misses at 13 ps of margin,
and stopped with the worst at -57.7 ps:

::

   [INFO RSZ-0046] Found 13032 endpoints with hold violations.
       final |       0 |    8409 |            0 |    +4.2% | -57.686 | -3638.638 | u_crc32c/t_sel_bad$_DFFE_PP_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The worst are scan inputs where a register on a gated leaf feeds one on a
free leaf, or a spare flop on a leaf of its own. At FF with placement
parasitics the gated launch register of ``t_sel_bad`` is clocked at 225 ps
and ``t_sel_bad`` itself at 361 ps: the free registers' tree spans the
whole slice with few sinks, so its last levels are long wires, whose delay
does not shrink at the fast corner as the gates' delay does. The balanced
tree is balanced at SS only. After the repair one BUFx2 (14 ps at FF) stood
on each such scan input, and the resizer's pass never came back to it.

The repair at global routing ran in several passes and met the 13 ps
margin on every endpoint (1,057 further buffers, 68 minutes). The routed
slice is mended by a round of its own after detailed routing
(``flow/common/eco_hold.tcl``, the slice's ``POST_DETAIL_ROUTE_TCL``): it
extracts the routed parasitics for both corners, puts a chain of BUFx2
cells (11 ps each at FF) before every load pin still short of 6 ps of
margin, where the endpoint's setup slack at SS can take it, legalizes only
the new cells and routes the changed nets again.

Detailed routing
----------------

Detailed routing of s13 took 57 minutes on 10 threads and ended with no
violation (49,958 after the first pass, 9,435, 7,194, then 4 and 0), with
a peak of 44.7 GB. With the extracted parasitics of the routed slice:

::

   worst slack min -1.77      (24 endpoints under 6 ps of margin)
   worst slack max -92.04
   tns max -6564.41
   u_crc32c/t_remain[4]$_SDFFE_PN0P_/D   1237.33 1329.37  -92.04 (VIOLATED)
   u_crc32c/q_last_byte[3]$_DFFE_PP_/D   1246.90 1335.21  -88.31 (VIOLATED)
   u_crc32c/t_posb[9]$_SDFFE_PN0P_/D     1246.57 1321.42  -74.85 (VIOLATED)
   u_ingress/spare_count[5]$_DFF_P_/D    1234.39 1304.28  -69.89 (VIOLATED)

Setup came out 75 ps worse than at global routing (-17.0 ps), against 51
ps in s11. The worst path is the CRC tracker's remainder loop, 14 logic
levels and five long-wire buffers from ``q_fstate`` through selects of 31
loads to ``t_remain``, and its launch register sits behind a clock gate
(398 ps at SS) while the capture register is on a free leaf (356 ps): the
tree that balances gated and free registers on average gives this loop 42
ps against it, and the opposite pair at FF (225 against 361 ps) is the hold
side of the same spread. Two causes are left for the next run: the depth of
the tracker loop in the RTL, and the corner-dependent spread between the
gated and free trees, whose free side is a few sinks over the whole slice
on long wires.

The hold round on the routed slice
----------------------------------

The round found the 24 load pins and placed 24 buffers, but did not finish
on s13, and each attempt was mended in the script:

.. list-table::
   :header-rows: 1

   * - attempt
     - stopped on
     - change
   * - inside the route stage
     - ``sta::corners``, which this OpenSTA lacks
     - corners from ``CORNERS``; the stage's routed database is written first, so later attempts start from it
   * - 2 and 3
     - a pin found by name, then a buffer left unlegalized: its name took the SRAM wrapper's hierarchy, so the lock on the old cells caught it
     - pins through ``sta::sta_to_db_pin``, and only cells that existed before the round are locked
   * - 4
     - out of memory at 49 GB: the extracted parasitics of both corners stayed loaded through the detailed route
     - the misses are found in a session of their own (``eco_hold_find.tcl``)
   * - 5
     - a crash in OpenSTA: the path ends were read after another query had freed them
     - the path ends are read first
   * - 6
     - ``DRT-1231`` on ``u_crc32c/q_data[220]/SE``, a pin that the round did not touch
     - that net is routed again, up to three times, as in the B0 round

With 24 pins 1.8 ps under the margin at worst, the slice was finished from
the detailed route's own database, so s13's final layout has no hold round,
and the round's last form has not yet run to its end.

Sign-off
--------

The routed slice (``6_final`` of s13, 17,799 um2 of cells with 7,022 um2
of SRAM in 50,948 um2 of core, 48.7%) was signed off in five parts side by
side, each with ``--only`` and its own folder:

.. list-table::
   :header-rows: 1

   * - checks
     - result
   * - drc, lvs
     - pass
   * - size, equiv, rtl, structure, crossings
     - pass, but for size (94,121 cells against 78,000, listed); rtl now
       passes, with 70 of 58,914 compare points resting on 20,000 random
       cycles
   * - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
     - hold met at every mode and corner (+3.7 ps), clock slew met; setup
       -92.0 ps (236 endpoints, 6.7 ns), signal slew 301 to 480 pins over
       (worst 463 ps at SS on placement buffers in the CRC and ingress)
   * - placement, macros, grid, routing, antenna, power, ir, goals
     - placement, macros, grid and routing pass; antenna is not
       applicable (the kit has no antenna rules); power 68.4 mW on the
       bench's workload (32.6 mW of it the SRAMs' stated power, an
       estimate); IR drop 0.20% (1.41 mV) against the slice's 0.5%; goals
       stopped with an error because the bench's figure that a goal holds
       comes only from a run that includes the bench, which this part left
       out (die_area_um2 passed)
   * - gatesim
     - pass (24 of 24 items, the bench on the synthesized and final
       netlists)

lock, design, bench, coverage and mutants were not part of it: CI runs
them, and the bench passed at the top after the bench's last changes. The
project's own checks on the routed slice:

::

   SLVT PASS rfe_slice: share 13.4% within 25.0% (127603 cells, LVT 30191, RVT 80374, SLVT 17038)
   SPARES FAIL rfe_slice: share 1.95% outside 2.0 to 3.0% (share 1.95%, 183 clusters, 0 empty tiles, ratio 1.94 beside the CRC)
   CLOCK PASS slow: clk 324.8/378.0/439.2 ps, clk port registers -44.5/+41.2 ps
   CLOCK PASS fast: clk 178.7/217.4/277.2 ps, clk port registers -25.1/+37.6 ps
   PASS scan shift rfe_slice: 8 chains, of 2382 to 2383 flops (19059 flops), shift their length exactly, 9644 shift cycles
   utilization 48.72% within the routed band of 46.0 to 50.0%

The floorplan check, which CI runs after global placement, fails its chain
trace on the routed slice (every chain "lost" within 659 flops), because
it follows scan flops only and the routed chains hold hold buffers; the
scan shift simulation above is the check of the routed chains.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - s11 (sign-off)
     - s13 (sign-off)
   * - setup at SS
     - -55.3 ps, 137 endpoints
     - -92.0 ps, 236 endpoints
   * - hold
     - -3.1 ps at FF
     - +3.7 ps
   * - register clock slew at TT
     - 86.8 ps on 14 pins
     - met
   * - signal slew
     - 374 to 474 pins over
     - 301 to 480 pins over
   * - rtl check
     - failed (flop array widened)
     - passes
   * - utilization
     - 47.2%
     - 48.7%
   * - spare share
     - 2.02%
     - 1.95%
   * - static IR drop
     - 0.77% on VSS, 0.52% on VDD
     - 0.20%

The layout picture (``rfe_slice_route_5.png``) is drawn from the final
DEF, fill included: the context SRAM in the north-west and the two facing
pairs of staging SRAMs.
