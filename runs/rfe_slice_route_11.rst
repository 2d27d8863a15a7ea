Slice route 11: routes made after repair, and the layer adjustment
=================================================================

Run s23 read -41.8 ps at SS at the end of its setup repair and -378.7 ps
once routed and extracted (slice route 10). That record put the loss in
the detailed router. It lies earlier, in the global route stage itself.

Where s23 lost its timing
-------------------------

After the resizer ends, the flow legalizes the new cells and routes the
nets that changed, incrementally, around all the others. The stage's own
log then reports the written routes:

::

   final |  0 | 2456 | 705 | 36 | 255 | +0.4% |  -41.815 | ... | u_crc32c/t_defer_remain\[2\]$_DFF_P_/D
   global_route -end_incremental -congestion_report_file .../congestion_post_repair_timing.rpt
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   estimate_parasitics -global_routing
   [INFO FLW-0009] Clock clk slack -381.590

So the routes that s23 wrote already read -381.6 ps, and the detailed
router only followed them. The routed length of each net on s23's final
database, and the extent of its global route guides on its global route
database, were compared with the half perimeter of its pins
(``openroad -python`` on the two databases). The final routes are 1.02
times the half perimeter at the median of two-pin nets, but 94 nets have
guides that reach more than 40 um outside their pins' box, 57 of them in
the CRC's rows and the ingress beneath the north edge, the rest in the
channel between the high staging halves. The worst path's net is one:

::

   net10634  guides 362 um  half perimeter 70 um  pins 112,138 to 166,155  guides reach down to y = 44 um
   routed length 351 um

Its guides leave the CRC's rows on M5, run 100 um south and come back on
M3 and M4. The same holds for clock nets: ``clknet_1_1_0_clk``, a trunk
net of three pins 83 um apart, took 170 um, and leaf nets in the CRC up to
four times their half perimeter, which is where the 128 ps of routed
insertion spread came from.

The detours are horizontal nets that find no free track of M2 or M4 in
the CRC's rows. The stage's first route had resolved every overflow
there by negotiation over 30 rounds, but the incremental routes after
repair may not move other nets, and so go round.

Two trials on s23's repaired netlist
------------------------------------

Both load s23's global route database, route every net again with the
stage's own settings, and time the result at SS with the built tree
(``build`` trial sessions, 8 threads, 5 minutes of routing each):

.. list-table::
   :header-rows: 1

   * - routes of s23's repaired netlist
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
     - wire (um)
   * - as written by the stage
     - -381.6
     - -28.1
     - not read
     - 1,092,381
   * - every net routed again, platform adjustment (0.25 on every layer)
     - -163.4
     - -5.2
     - -13.1
     - 1,090,205
   * - every net routed again, 0.10 on M4 and M5
     - -40.9
     - -2.1
     - +5.7
     - 1,068,878

With a quarter of every layer kept back, 47 nets still reached more than
40 um outside their pins, all in the same rows. With a tenth kept back on
M4 and M5 the router ended without overflow, with M4 at 27.8% and M5 at
5.7%, and the worst path is a wire of repeaters inserted by the repair
(``u_crc32c/c_word[12]``). The router's own warning had pointed the same
way (``GRT-0704 Try reduce the layer adjustment from 25% to 20%``). M2 and
M3, which carry the pin access, keep the platform's quarter.

Changes
-------

- ``RFE_GRT_LAYER_ADJUSTMENT`` (slice: M4 and M5 at 0.10; top: M4 to M7
  at 0.10, since run t35's overflow lay on M6 and M4) is applied by the
  global route hook and by the hold round's incremental routes.
- A hook after the stage's repair (``flow/common/global_route_again.tcl``)
  routes every net again, repairs timing once more on those routes, and
  routes every net a last time, so that the detailed router follows
  routes made all at once. A trial on s23's database showed that a second
  full route after an incremental one runs in the same session (1 minute
  55 seconds, the same 1,068,878 um).

Run s24 at global routing
-------------------------

Run s24 takes s17's placement and tree once more (s23's database after the
tree) through the global route stage with both changes. The first route
was shorter than s23's (1,036,014 um against 1,092,381 um, no overflow,
M4 at 27.0%, M5 at 4.5%), and the design rule repair found 59 slew
violations where s23's found 232:

.. list-table::
   :header-rows: 1

   * - s24 at global routing, SS
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - before setup repair (s23: -276.4)
     - -118.1
     - not read
     - not read
   * - end of the stage's repair (180 buffers, 1,230 cells resized; 2,165
       hold buffers)
     - +0.3
     - 0
     - +13.0 against its 13 ps margin
   * - the stage's routes after repair, incremental
     - -105.5
     - -3.2
     - -1.4
   * - every net routed again
     - -47.7
     - -0.86
     - -9.0
   * - repaired again, incremental routes
     - -83.0
     - -0.92
     - -21.7
   * - every net routed a last time (written, 1,061,200 um)
     - -49.0
     - -0.36
     - +1.8

The stage took 50 minutes, each full route about 2 minutes. The
incremental routes after each repair cost 60 to 100 ps that a full route
gives back, so the stage now ends on a full route. The second repair
gained TNS and hold but no WNS. The worst path left is the CRC tracker's
remainder loop, as in s13, with 53 ps of launch-to-capture clock skew
against it, partly returned by 24.5 ps of reconvergence pessimism:

::

                      478.6  478.6   clock network delay (propagated)
                20.1    0.0  478.6 ^ u_crc32c/t_rep$_SDFFE_PN0P_/CLK (SDFHx1_ASAP7_75t_L)
     1   31.2   16.8   28.0 1152.7 v u_crc32c/place8368/Y (BUFx10_ASAP7_75t_SL)
     3    4.0   40.2  185.4 1338.1 v u_crc32c/_28267_/Y (OA211x2_ASAP7_75t_SL)
                            1380.2   data arrival time
                      425.5 1366.5   clock network delay (propagated)
                             -49.0   slack (VIOLATED)

Top run t36 at global routing
-----------------------------

Run t36 takes run t35's placement and tree, on slice run s20b's views
(s17's tree), with the top's taps swapped to the LVT master, through the
same stage with M4 to M7 at 0.10 and plain layers. Its first route ended
without overflow after 21 minutes (t35: 1,237 gcells after 79 minutes),
on 1,957,554 um against 2,124,692 um. The design rule repair put 519
buffers on 293 nets, and setup repair began at -318.3 ps
(``u_notify.ntf_data[50]``, then the banks' ``e5_bound_ok``). t36 was
stopped there, 20 minutes into the repair, because the slice's detailed
route needs the whole machine's memory.

Run s24 routed
--------------

The detailed router took 64 minutes on 10 threads, peaked at 45.9 GB and
ended without violations (52,749 after its first pass). The hold round was
left out, as in s23, and the flow's final stage wrote the database,
parasitics and GDS. A timing session of its own for each corner on the
final database and parasitics read:

.. list-table::
   :header-rows: 1

   * - final, extracted, no hold round
     - s23 SS
     - s24 SS
     - s24 FF
   * - setup WNS (ps)
     - -378.7
     - -150.8 (166 endpoints)
     - +146.8
   * - hold WNS (ps)
     - +5.0
     - -13.4 (4 endpoints)
     - +2.6
   * - pins over the slew or capacitance limit
     - 386
     - 560
     - 561
   * - register clock insertion, project's clock check (ps)
     - 358.3 to 486.2
     - 363.4 to 453.9
     - 200.3 to 274.9

So the routed slice now loses 102 ps against its last global routes,
where s23 lost 337 ps against the routes it had judged. Of the 166 setup
misses all but 16 lie in the CRC tracker (``u_crc32c/t_remain``,
``t_defer_remain``, ``m_wb_remain``, ``t_posb``, ``c_start_term``,
``c_end_term``), 77 of them from ``u_crc32c/t_rep``. The worst path is the
remainder loop of the global routes, now on extracted wires:

::

                      415.9  415.9   clock network delay (propagated)
    28   52.9   20.9   41.6  804.4 v place8943/Y (BUFx12f_ASAP7_75t_SL)
     1    1.1   30.0  177.2  981.6 v u_crc32c/_28254_/Y (AO221x1_ASAP7_75t_SL)
     1   35.5   17.3   28.5 1162.3 v u_crc32c/place8368/Y (BUFx10_ASAP7_75t_SL)
     3    3.9   42.6  217.4 1379.7 v u_crc32c/_28267_/Y (OA211x2_ASAP7_75t_SL)
                      368.1 1309.1   clock network delay (propagated)
                            -150.8   slack (VIOLATED)

The loop is spread across the north band: ``t_rep`` sits at x = 82 um,
the OR3 chain at x = 184 um, and the OA211 back at x = 75 um at the end of
a 175 um wire. The tracker's 197 registers lie between x = 49 and 184 um.

The four hold misses are the configuration inputs of ``u_ingress``
(``cfg_write`` by 13.4 ps), which the hold round mends. The slew misses
are nearly all on long test-control and enable nets: the ``test_mode``
net to 75 split gate test enables, driven by one BUFx24 over 290 um of
wire (510 ps), and the enable tree net of ``clock_enable_452`` (297 um,
573 ps). The repair after global routing met them on estimates with no
margin (59 nets), and the extracted wires came out slower.

The project's own checks on s24: SLVT 14.9% (pass), spares 2.57% in 243
clusters, 1.99 times as dense beside the CRC (pass), clock insertion and
port registers as above (pass).

Run s25: a fence round the tracker
----------------------------------

Run s25 placed s24's netlist again with the tracker in an exclusive
region until the tree: the 197 ``t_`` and ``m_wb`` registers, the 4,966
cells of their input cone back to registers (nets from ports or with more
than 64 loads left out) and the 1,111 table registers whose every load
lies in that cone, 946 um2 in a fence of 47.3 x 44.5 um in the north band
over the context SRAM's side. The maps show s24 (left) and s25 (right);
the fence is the dense block of CRC cells at the upper left.

.. image:: rfe_slice_route_11_s24.png
   :width: 45%

.. image:: rfe_slice_route_11_s25.png
   :width: 45%

.. list-table::
   :header-rows: 1

   * - SS
     - s24
     - s25
   * - tracker registers placed (x, um)
     - 49.2 to 184.5
     - 49.9 to 85.7
   * - placed setup WNS, TNS (ideal clocks)
     - -24.4 ps, -307.7 ns
     - -29.0 ps, -352.4 ns
   * - remainder loop placed (``t_remain``)
     - -24.4 ps
     - -4.8 ps
   * - after the tree: setup WNS, hold WNS, hold buffers
     - +25.1 ps, -14.3 ps, 9,936
     - +23.5 ps, -18.7 ps, 12,803
   * - first global route: wire, overflow
     - 1,036,014 um, 0
     - 1,444,911 um, 47 gcells (M4 39)

The fence shortened the loop, but the tracker reads 512 data bits from
registers spread across the band and its tables are loaded from the
CRC's earlier stage, so every one of those nets now converges on one
corner: the router needed 39% more wire, M3 rose from 35% to 52% and M5
from 5% to 21%, and overflow remained after 30 rounds. The run was
stopped there, in the design rule repair, and the fence was taken out of
the flow.

Wire length in the design rule repair
-------------------------------------

The repair after global routing now also splits every wire longer than
150 um (``RFE_GRT_MAX_WIRE_LENGTH``), for the slew misses of s24. Run s26
takes s24's tree through the global route stage with it (51 minutes):

.. list-table::
   :header-rows: 1

   * - s26 global routes, SS
     - setup WNS
     - TNS
     - hold WNS
   * - every net routed again after the flow's repair
     - -48.1 ps
     - not read
     - -3.4 ps
   * - repaired again, incremental routes
     - +15.3 ps
     - 0
     - +12.9 ps
   * - every net routed a last time (1,065,851 um)
     - -110.4 ps
     - -3.34 ns
     - -21.1 ps

The last full route lost 125 ps against the repaired routes that it
replaced, so a full route after repair is not reliably better than the
incremental routes, which are timed on their own wires. The routes after
repair now end with the second repair and its incremental routes. s26
was not routed in detail.

The signoff run of s24
----------------------

The whole signoff run of s24 passed lock, structure, placement, design,
crossings, LVS (7 of 7 items), equivalence (6 of 6), parasitics, corners,
grid, bench (15 of 15), exceptions, constrained and sdc, and failed
clocks (port registers up to 59.0 ps from their mean at SS against
47.05 ps, one spare flop's clock pin at 117.9 ps of slew at TT against
60 ps), size (94,200 cells), slew (440 to 561 pins) and setup (-150.8 ps).
The run was stopped before its DRC, IR drop, power, gate-level and goal
items reported, and the machine's build folder was not kept, so they
were not read.

Not run
-------

s24's hold and slew round, the detailed route of s26, the end of t36's
global route stage, B0.
