Slice route 10: lower placement density, and the design rule repair without layers by resistance
================================================================================================

Run s20b routed the slice with no design rule repair after global routing
and ended far from timing, on CRC nets routed several times their
estimated length (slice route 9). Run s22 tried the two changes that its
record named: a lower placement density, and the repair after global
routing. Neither served, and run s23 takes the second one alone back to
s17's placement and tree.

Placement at 0.46
-----------------

Run s22 starts from s17's floorplan (commit e80927c's RTL) and places at a
density of 0.46 instead of 0.56, near the 38% that the cells fill of the
core beside the SRAMs. The maps show each 0.5 um bin in the colour of the
unit with the most cell area in it (``flow/common/module_map.py``; CRC
green, FPDU align blue, marker strip purple, placement red, context cache
yellow, ingress cyan, SRAMs dark). At 0.56 (s17, left) the CRC fills the
north strip and the east channel between the high staging halves stays
nearly empty; at 0.46 (s22, right) the CRC reaches further east and the
placement logic fills the lower half of the east channel.

.. image:: rfe_slice_route_10_s17.png
   :width: 45%

.. image:: rfe_slice_route_10_s22.png
   :width: 45%

The placer's own routing estimate hardly moved (weighted congestion 1.14
against 1.13), and the tree needed more hold buffers:

.. list-table::
   :header-rows: 1

   * - after the tree, SS
     - s17 (0.56)
     - s22 (0.46)
   * - setup WNS (ps)
     - +25.1
     - +13.9
   * - hold WNS (ps), hold buffers
     - -14.3, 9,936
     - -18.3, 13,306

Global routing, three ways
--------------------------

With layers by resistance, as s20b, the routes grew from 1,063,511 um to
1,283,063 um (4 gcells of overflow, M5 at 18.6% against 8.8%). The hook
cleared the router's resistance setting before the design rule repair,
since the router's issue report "GRT: Fix edges being skipped from
rerouting during maze route 3D" ties such failures to the edges that
layers by resistance split. The repair still stopped, 39,000 nets in:

::

   [ERROR GRT-0183] Net net5381: heap underflow during 3D maze routing.

So the failure follows the routes made by resistance, not the setting
during the repair. The second try left layers by resistance out and
reserved more of the lower layers (0.45 on M2, 0.35 on M3, 0.15 on M5) to
send long nets up. The router kept its overflow through 30 rounds, took
the non-default rule off the clock root and began 30 more, then off the
next clock net; it was stopped after 55 minutes.

The third try kept the platform's 0.25 on every layer. It routed 1,282,530
um with 5 gcells of overflow, and the design rule repair ran through:

::

   [INFO RSZ-0034] Found 602 slew violations.
   [INFO RSZ-0036] Found 23 capacitance violations.
   [INFO RSZ-0038] Inserted 1339 buffers in 603 nets.

but the routes then read -844.4 ps at SS, and setup repair had not moved
past -458.3 ps after 2,000 iterations (endpoint TNS from -128.6 to -75.1 ns), in
the CRC's replicated state (``u_crc32c/t_rep_hi[0]``) and the FPDU align
rotator. The run was stopped there. The lower density cost a fifth more
wire on the paths that were already the longest, so the slice places at
0.56 again.

Run s23
-------

Run s23 takes s17's placement and tree (the database of s20b before global
routing) through the global route stage with plain layers and the design
rule repair (``ENABLE_RESISTANCE_AWARE = 0``, ``RFE_GRT_REPAIR_DESIGN =
1``), which is the slice's setting now.

Its routes came out as s20b's did before layers by resistance were set
(1,092,381 um, no overflow, M5 at 7.5%), and the stage ran through:

.. list-table::
   :header-rows: 1

   * - s23 at global routing, SS
     - setup WNS (ps)
     - hold WNS (ps)
   * - routes, before repair
     - not read
     - not read
   * - after the design rule repair (232 slew and no capacitance
       violations, 436 buffers on 232 nets, 56 cells resized)
     - -276.4 (1,060 endpoints within the 25 ps margin)
     - not read
   * - after setup repair (705 buffers, 2,456 cells resized, 36 cloned)
     - -41.8 (61 endpoints within the margin), worst
       ``u_crc32c/t_defer_remain[2]``
     - 3,105 endpoints within the 13 ps margin
   * - after hold repair (RSZ-0064)
     - not read
     - -15.2 against the margin, at ``u_crc32c/p_shift[36]``

The stage took 66 minutes: pin access 5, the router 12, the design rule
repair 2, setup and hold repair most of the rest. Against s20b, whose
routes by resistance read +25.1 ps after setup repair with no design rule
repair, s23 stands 67 ps worse on setup but leaves no net over the slew
limit on the global routes. Its detailed route was started on 12 threads
with the hold round of the route stage left out
(``POST_DETAIL_ROUTE_TCL`` empty on the command line), so that the routed
database is written before the round.

Detailed routing and the final database
---------------------------------------

On 12 threads the detailed router took 49 minutes and peaked at 46.8 GB,
within 0.2 GB of the machine, so the slice's route stays on 8 to 10
threads. It began with 53,042 violations after its first pass (s20b:
48,023) and ended with none. The flow's final stage then wrote the
database, parasitics and GDS, without the hold round. A timing session of
its own for each corner on ``6_final.odb`` and ``6_final.spef`` read:

.. list-table::
   :header-rows: 1

   * - s23, final, extracted, no hold round
     - SS
     - FF
   * - setup WNS (ps)
     - -378.7 (439 endpoints, TNS -39.4 ns)
     - -22.9 (12 endpoints)
   * - hold WNS (ps)
     - +5.0
     - -6.5 (106 endpoints)
   * - pins over the slew or capacitance limit
     - 386
     - 326

So the routed slice loses 337 ps against its global routes, where s13 lost
75 ps. The worst path shows both causes:

::

                      468.8  468.8   clock network delay (propagated)
     7   16.4  212.1  150.1  618.9 ^ u_crc32c/tp_data[144]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    12   75.5  132.0   56.8  705.4 v place10635/Y (BUFx3_ASAP7_75t_L)
     2    2.0   57.2  607.4 1312.9 v u_crc32c/_44655_/Y (AND2x2_ASAP7_75t_R)
    ...
                      351.4 1292.4   clock network delay (propagated)
                            -378.7   slack (VIOLATED)

A placement buffer drives 75.5 fF on 12 loads, and its wire to one AND2
takes about 550 ps, so the CRC's routes again run far longer than the
global routes that the design rule repair judged. And the launching
register's clock arrives 117 ps after the capturing one's, of which the
5% derate on either side explains about 40 ps, where the tree had
balanced the slice's leaves to 24 ps at SS (run s17): the clock nets,
routed on M4 and M5, came out unequal once routed in detail. The
project's clock check on the final database (``make check-clock-slice``
with s23's parasitics) reads the registers' insertion from 358.3 to
486.2 ps at SS and 198.9 to 300.5 ps at FF, a spread of 128 ps, as s13's
was (324.8 to 439.2 ps), and the port registers within -33.4 and +58.8 ps
of their mean. Neither cause is mended by the hold round that s23 left
out.

Next
----

- Measure the clock arrival of every register on the routed slice against
  the tree's, to find which of s17's leaf balancing buffers the detailed
  routes undo, and route the clock nets ahead of the signals with their
  non-default rule.
- Find where the CRC's routes detour in the detailed route (the
  congestion of the detailed router in the CRC channel), and keep those
  cells apart there, with padding or a partial blockage, rather than with a
  lower density everywhere.

Not run on s23: the hold round, sign-off, the slice's views, B0.

