Slice route 15
==============

Run s32 built the slice again from the committed files (RTL of 33123a3,
flow of ee86234), since the build folder of s31 was gone, and ran alone on
the machine through global routing.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage, 8 threads
     - s32 elapsed
   * - synthesis
     - 3 min 37 s
   * - global placement
     - 8 min 10 s
   * - clock tree and its repair
     - 15 min 4 s
   * - global routing and both repairs
     - 1 h 40 min (first timing repair 61 min, second 15 min)

Every figure at global routing equals s31's, so the flow repeats exactly at
a fixed thread count:

::

    global routes routed again
    worst slack max -138.7
    global routes routed again: 141 pins over the slew limit
    global routes repaired again
    worst slack max -2.8
    tns max -25.0
    worst slack min 10.8
    global routes repaired again: 0 pins over the slew limit

After the tree the repair read +25.1 ps of setup against its 25 ps margin
and -15.7 ps of hold against its 13 ps margin at ``lkr_addr_q[52]``, with
11,482 hold buffers.

Detailed routing memory
-----------------------

The router's memory was tried on jemalloc in place of glibc's allocator:
two copies of s32's detailed route, one with ``libjemalloc.so.2`` preloaded,
started side by side on 8 threads each. At the same progress they held the
same memory, 15.0 GB at the first tenth of the first pass on jemalloc and
15.8 GB on glibc, and 26.6 GB (jemalloc, when it was stopped) against
28.5 GB (glibc, at the second tenth). The router's memory at this size is
therefore its own use, not the allocator's. The copy on glibc was kept
(its folder is ``rfe_slice_s32g``, inputs identical to s32's):

::

    Completing 100% with 42200 violations.
    elapsed time = 00:25:11, memory = 43445.73 (MB).
    [INFO DRT-0267] cpu time = 03:00:52, elapsed time = 00:25:18, memory = 43437.64 (MB), peak = 44642.37 (MB)

The first pass took 25 minutes alone on the machine, against 54 minutes
in s31, whose router shared the machine with the top's tree during its
pin access and ran near the memory limit.

The route ended without violations after 1 h 34 min of routing (1 h 44 min
for the stage), with a peak of 47.7 GB for the process:

::

    Completing 100% with 0 violations.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0267] cpu time = 11:07:56, elapsed time = 01:33:42, memory = 41151.86 (MB), peak = 46574.83 (MB)
    Design area 26925 um^2 53% utilization.

.. list-table::
   :header-rows: 1

   * - detailed route, 8 threads
     - s30
     - s31
     - s32
   * - violations after the first pass
     - 58,293
     - 42,200
     - 42,200
   * - after the second pass
     - not kept
     - not finished
     - 11,570
   * - at the end
     - 0
     - not finished
     - 0
   * - routing time
     - 107 min
     - stopped at 1 h 33 min
     - 94 min

Hold and slew round
-------------------

The round (``make rfe_slice-route``, a session of its own on the router's
result) read one corner a session on the extracted routes:

::

    eco_hold_find: fast corner
    eco_hold_find: 14 nets over the slew limit at fast
    eco_hold_find: 267 load pins under 6 ps of hold slack at fast
    eco_hold_find: typical corner
    eco_hold_find: 10 nets over the slew limit at typical
    eco_hold_find: clock pin spare_200_flop/CLK at 79.9 ps of slew
    eco_hold_find: 16 load pins under 6 ps of hold slack at typical
    eco_hold_find: slow corner
    eco_hold_find: 23 nets over the slew limit at slow
    eco_hold_find: 96 cells on paths under 5 ps of setup get a stronger drive
    eco_hold: 26 slew buffers inserted
    eco_hold: 96 cells resized
    eco_hold: 278 buffers inserted on 267 load pins

Its route of the changed nets stopped twice on a pin of a net that the
round had not touched, each time in the router's first pass:

::

    [ERROR DRT-1231] Pin u_crc32c/q_data\[100\]$_DFF_P_/SE does not have access point
    [ERROR DRT-1231] Pin u_place/dsc_mem\[308\]$_DFF_P_/D does not have access point

The make step started the round again each time with those pins' nets
routed too, as it is written to, and each try takes about 20 minutes (its
three corner sessions, the edits, and the router's pin access and first
pass). The round's router reported 45.6 GB at 40% of its first pass in the
second try, so it needs the machine as the full route does.

The third try stopped the same way in the router's second pass, on a
third pin:

::

    [ERROR DRT-1231] Pin u_crc32c/q_data\[68\]$_DFF_P_/SE does not have access point

The make step allows three tries, so it ended there, and s32's route stage
database is still the router's own (``5_2_route.odb``, 0 violations, no
round). Two of the three pins are scan enable inputs of the tracker's data
registers, as in runs s13 and s20b, and the third a D pin in ``u_place``.
The round's option to route every scan enable net and the nets beside new
cells again (``RFE_ECO_REROUTE_NEAR``) came to nearly a full route in run
s30 and ran out of memory, so it was not used. A new start can now name
the three pins at once (``RFE_SLICE_ECO_PINS``, commit bf2c4ef).

The router's result, drawn with ``flow/common/picture.py`` from a DEF of
``5_2_route_drt.odb``, is ``rfe_slice_route_15_s32.png``.

A fourth start with the three pins named was under way when this record
was written, and its outcome is not known here.

Not run on s32: the round to its end, the final stages, the views at the
final stage, and sign-off.
