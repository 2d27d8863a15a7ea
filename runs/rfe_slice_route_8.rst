Slice route 8: global routing timed with the built tree
=======================================================

Runs s20 and s20b take the tree of run s17 (commit e80927c's RTL, the
flow of commit 1da56ab up to the tree) through the flow's global route
stage with the hook of commit 9d8ca6c, which reads the slice constraints
again with the built tree, propagates the clocks and estimates placement
parasitics before the router runs. s20b was then routed and finished.

Global routing
--------------

Both runs routed the same way (1,063,511 um, no overflow, M5 at 8.8%), and
their routes read -82.7 ps at SS before any repair, as the session outside
the flow that ran pin access first had read (run s17's record), against
-729.2 ps in s18 and s19. The placement estimate in the hook does not
survive pin access, so the -54.0 ps of the session that routed without pin
access was not reached.

Run s20 then stopped in the design rule repair:

::

   [ERROR GRT-0183] Net u_fpdu_align/_03254_: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

The repair had buffered 5 nets by then, and the router fails in its
incremental reroute of them. Run s20b left the design rule repair out
(``RFE_GRT_REPAIR_DESIGN = 0``, now the slice's setting), and its repair
after global routing went as follows:

.. list-table::
   :header-rows: 1

   * - s20b at global routing, SS
     - setup WNS (ps)
     - endpoints
     - hold WNS (ps)
   * - routes, before repair
     - -82.7
     - 942 within the 25 ps margin
     - not read
   * - after setup repair (161 buffers, 1,050 cells resized)
     - +25.1 (the margin met)
     - 0
     - 3,364 endpoints within the 13 ps margin
   * - after hold repair (104 buffers, RSZ-0064)
     - not read
     -
     - -2.0 against the margin

The repair took 50 minutes, pin access 13 and the router 19.

Detailed routing
----------------

With 8 threads the detailed router took 40 to 42 GB (44.5 GB at its peak)
and 6,790 s, against 44.7 GB with 10 threads in run s13, so nothing else of
size can run beside it on this machine. It ended with no violation
(48,023 after its first pass, as s13's 49,958).

The hold round on the routed database then read, with extracted
parasitics at SS and FF:

::

   worst slack min -44.34
   worst slack max -439.99
   u_crc32c/c_end_term[20]$_DFF_P_/D   1241.09  1681.08  -439.99 (VIOLATED)
   u_marker_strip/marker_mismatch_pulse$_SDFF_PN0_/D   -249.07
   u_ingress/ig_count[2]$_DFF_P_/D   -217.81

A timing session of its own on the routed database and the round's
parasitics showed where the 440 ps go: the scan flop
``u_crc32c/tp_data[187]`` (SDFHx1) drives six loads on 67.4 fF with 879 ps
of slew, 328 ps in the flop and 212 ps on the wire, over a slew limit of
320 ps. That is the design rule repair's work, which s20b left out. The
setup repair at global routing did not see it: with the global routes it
read +25.1 ps.

The round chained 829 buffers on 321 load pins under 6 ps of hold slack and
put a buffer at the driver of each of 180 nets over the slew limit, this
one among them, and routed them again. That route passed its first pass
with 16,956 violations and was at 13 after about 20 passes when it was
stopped, so that no run was left in flight when the session ended. The
routed database before the round (``5_2_route_drt.odb``) is kept, and the
round can resume from it. No final database, GDS, timing view or sign-off
part of s20b exists.

Next
----

The design rule repair must stay in the flow without the router's
incremental reroute that fails. It can run with placement parasitics in the
global route hook, before the router, so that the router routes its buffers
with everything else.

Not run: the slice's final stage, sign-off, views and B0 on s20b.
