Slice route 9: the hold and slew round of run s20b, from disk
==============================================================

Run s20b's routed database before its hold and slew round
(``5_2_route_drt.odb``, slice route 8) was loaded in a session of its own
and the round of ``flow/common/eco_hold.tcl`` run on it, then the flow's
final stage. The round found the same work as before: chains of 829 delay
buffers on 321 load pins under 6 ps of hold slack, and a BUFx12f at the
driver of each of 180 nets over the slew limit.

Memory
------

The first attempt ran on seven threads beside a whole sign-off run of the
top. The detailed router took 37 GB by a fifth of its first pass and was
stopped by the kernel at 42.6 GB:

::

   Out of memory: Killed process 23566 (openroad.bin) total-vm:43299584kB, anon-rss:42647060kB

The sign-off run of the top was stopped, and every later attempt ran on
eight threads with nothing else of size beside it (peak 44.8 GB).

Pins without an access point
----------------------------

Every attempt from disk stopped in the router's first pass on the same two
pins, on nets that the round had not touched:

::

   [ERROR DRT-1231] Pin u_place/dsc_mem\[106\]$_DFF_P_/SE does not have access point
   [ERROR DRT-1231] Pin u_crc32c/tp_data\[192\]$_DFF_P_/SE does not have access point

The router's Tcl error carries only the code, so the round's retry, which
looked for the pin's name in it, never ran. Keeping a clear site beside
each new cell and running pin access afresh before the router did not
change the stop (pin access reported no pin without an access point). The
retry, rewritten to read the names from the router's report, routed both
nets again and the router then passed them, but in the same session: the
second route began at 54,557 violations against 16,956 in the round of
slice route 8, and ended after its 64 passes at 3,459.

::

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl            0      0      0      0     59      0     34      0
   EOL                  0     49      0     39      0     26      0      6
   Metal Spacing        7     82      0     85      0     31      0      5
   Short                0    577     24    798      2    366      4    183
   eolKeepOut           0    417      0    354      0    223      0     87

Half of them lie between x = 120 and 200 um, in the CRC channel between
the staging SRAM pairs, many on nets of the round.

Routed timing
-------------

The final stage wrote a database, parasitics and a GDS. A timing session of
its own for each corner on ``6_final.odb`` and ``6_final.spef`` read:

.. list-table::
   :header-rows: 1

   * - s20b, final, extracted
     - SS
     - FF
   * - setup WNS (ps)
     - -689.4 (238 endpoints, 88.0 ns)
     - -305.1 (156 endpoints)
   * - hold WNS (ps)
     - -4.5 (1 endpoint)
     - -29.9 (1 endpoint)
   * - pins over the slew limit
     - 802
     - 871

Hold is nearly met, but setup is worse than before the round (-440.0 ps).
The worst path runs through one of the round's slew buffers, which drives
84.3 fF on ten loads; its output slew is 18 ps, but its far load sees
1,815 ps, and the NAND2 there takes 941 ps:

::

   10   84.3   18.3   26.9  651.8 v eco_slew_4230777/Y (BUFx12f_ASAP7_75t_L)
    2    2.2  388.6  940.7 1592.6 ^ u_crc32c/_43982_/Y (NAND2x1_ASAP7_75t_R)

A buffer at the driver mends a weak driver, not a long wire. These nets
need the design rule repair, which splits them along their route, and
which s20b left out at global routing (slice route 8).

The nets are long because they were routed long. A timing session on the
routed database before the round compared the placement estimate with the
extracted wire of the nets on the worst paths:

.. list-table::
   :header-rows: 1

   * - net
     - pins
     - half perimeter (um)
     - wire capacitance, placement estimate (fF)
     - wire capacitance, extracted (fF)
   * - ``u_crc32c/_01621_`` (``tp_data[187]``)
     - 7
     - 49.5
     - 9.0
     - 62.9
   * - ``net10583`` (``place10584``)
     - 11
     - 65.3
     - 14.7
     - 35.0

Both lie in the CRC channel (x = 156 to 179 um), where most of the
round's routing violations are too, so the routes there detour several
times their length. Buffering alone will not bring these back; the
channel's routing demand has to fall as well.

Fixes and trials
----------------

- The hold and slew round routes every net on an SE pin again together
  with the nets that it changed, since each DRT-1231 seen so far (runs s13
  and s20b, and the B0 trial on s13) was on a scan enable pin of an
  untouched net. A stop of the router now ends the round with the pins'
  names, instead of a second route in the same session. The B0 change's
  route (``eco/run_eco.tcl``) does the same, and its hand-named pin of run
  s13 is gone. Neither has been run yet in this form.
- The design rule repair at global routing was tried again on s17's tree.
  Run s21 ran it in the global route hook before the router, on placement
  parasitics with the placement stage's margins; it found only 6 nets to
  mend (12 buffers), since the placement estimate does not see the
  detours, and was stopped. Run s21b ran it on the global routes, as the
  flow does, meaning to route the whole design again afterwards rather than
  incrementally, but the repair itself reroutes incrementally as it goes,
  and it stopped at once on the net of run s20:

  ::

     Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
             0 |     +0.0% |       0 |       0 |             0 |    123397
     [ERROR GRT-0183] Net u_fpdu_align/_03254_: heap underflow during 3D maze routing.

  That net's AOI22 stands just west of the staging SRAM
  ``g_bank[0].u_low`` (x = 70.2 to 86.9 um, y = 57.3 to 141.3 um) at
  y = 99.9 um and drives three cells 20 um east of it, so its route must
  go round the 84 um tall macro. Run s21c marked that net and its five
  cells don't-touch; its repair then passed the point where s20 had
  stopped, and ended on another net:

  ::

     [ERROR RSZ-3006] Failed to insert buffer before loads for net net5610

  The three variants were tried as code in the global route hook and taken
  out again after they failed; the hook keeps ``RFE_GRT_REPAIR_DESIGN = 0``
  with their findings in its comment.

In the final stage's congestion map (``final_congestion`` among the run's
reports, 3.4 MB, not committed) the cells fill
the middle of the slice, between the SRAM pairs and north and south of
them, at the placement density of 0.56, while strips along the east and
west edges stay almost empty; the routing violations sit in the filled
part. A lower placement density, or a partial placement blockage over the
channel, would spread that logic into the empty strips, and is the next
placement change to try.

s20b is not used further: its final database has 3,459 routing violations
and misses setup by 689.4 ps. Its timing views were written (one corner a
session) and serve only to aim the top's taps in run t35, since its tree is
s17's, as s21's is.

Not run on s20b: sign-off, B0.
