Slice route 14
==============

The build folder of runs s30 and s30e did not survive the move to a new
machine, and the slice's hold and slew round had been run from a session
script outside the repository. So the round became a make step of its own,
the round's search was brought in line with the way sign-off reads a corner,
and the slice was built again from the committed files (run s31, RTL of
33123a3, flow of cc8aadc). The top was probed beside it on s31's tree-stage
views (run t40).

Round as a make step
--------------------

The detailed router's process keeps about 44 GB after its last pass, so the
round cannot route in it. The route stage now only saves the router's
result (``5_2_route_drt.odb``), and ``make rfe_slice-route`` starts the
round in a new session on it (``eco_hold_run.tcl``), with the router's own
arguments. A try that stops on a pin without an access point (DRT-1231) is
started again with that pin's net routed too, up to three tries. The round
routes only the nets it changes (``RFE_ECO_REROUTE_NEAR`` = 0), as s30e did.

Search by corner
----------------

s30's sign-off read -9.7 ps of hold at FF at the lookup response inputs
(``lkr_addr[60]`` to ``lkr_addr_q[60]``), which the round's own search had
passed. The input delays count from the register nearest the mean clock
arrival, chosen when the constraints are read. The round's search read them
before extraction, with the slow and fast corners loaded together, and so
timed the inputs from another register than sign-off's. Its sessions now
load one corner each and read the extracted parasitics before the
constraints: hold at FF and TT (sign-off also failed 7 endpoints at TT), slew
at all three corners (s30 had 481 pins over at SS, 341 at TT and 410 at FF),
and setup at SS. Clock nets over the slew limit are reported and left, since
a buffer there would move every register on the net.

s28's last setup misses lay on all-SLVT tracker paths whose delay was in
stages driving large routed loads, which threshold swaps cannot mend. The
round now gives each combinational cell on a path under 5 ps of setup at SS
whose output edge is slower than 45 ps the next drive of its family and
flavour, legalizes it with the new cells and routes its nets again. The
threshold swaps before the final report, which used all eight of their
rounds on s30 and stopped 7.1 ps short, may now take twenty.

The search and the edits were tried on s31's placed database with stand-in
parasitics, for the code only: the three sessions wrote their lists, and
the edits inserted, resized and legalized the cells. On the routed slice the
round had not yet run when these figures were taken.

Design rules on the second global routes
----------------------------------------

The global route stage routes every net again after its repair
(``global_route_again.tcl``), and then repaired timing only. s30's routed
database came out with 481 pins over the slew limit. The stage now repairs
the design rules on the new routes as well:

::

    global routes routed again
    worst slack max -138.7
    global routes routed again: 141 pins over the slew limit
    Took 114 seconds: repair_design -verbose -max_wire_length 150
    global routes repaired again
    worst slack max -2.8
    tns max -25.0
    worst slack min 10.8
    global routes repaired again: 0 pins over the slew limit

.. list-table::
   :header-rows: 1

   * - global routes after both repairs, SS
     - s30
     - s31
   * - setup WNS
     - -2.7 ps
     - -2.8 ps (``t_remain[9]``)
   * - hold WNS
     - +10.6 ps
     - +10.8 ps
   * - pins over the slew limit
     - not read
     - 0 (141 before the second design rule repair)
   * - overflow
     - 0
     - 0
   * - wirelength
     - 1,162,448 um
     - 1,172,574 um
   * - stage time
     - 1 h 8 min
     - 2 h 25 min

The stage took twice as long as s30's, its pin access 17 minutes and its
two timing repairs 73 and 24 minutes, with the top's placement and tree
running beside it on six threads.

Detailed routing of s31
-----------------------

The router ran on 8 threads, alone on the machine once the top's tree had
finished during its pin access. The pin access took 19 minutes and the
first pass 54 minutes, against about 107 minutes for the whole of s30's
route, and the second pass was slower still:

::

    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0267] cpu time = 02:27:01, elapsed time = 00:19:21, memory = 2090.99 (MB), peak = 2234.87 (MB)
        Completing 100% with 42200 violations.
        elapsed time = 00:53:43, memory = 43444.16 (MB).
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 30% with 44945 violations.
        elapsed time = 00:19:22, memory = 45524.37 (MB).
        Completing 60% with 34312 violations.
        elapsed time = 00:38:59, memory = 46201.10 (MB).
        Completing 70% with 34312 violations.
        elapsed time = 00:46:38, memory = 46360.58 (MB).

The route was still in its second pass, at 46.4 GB of the machine's 47 GB,
when the session's time ran out, so s31 has no routed database, and the
round, the final stages and sign-off were not run on it. The slice's global
routes (``5_1_grt.odb``) are the stage from which the next run starts.

Top probe t40
-------------

t40 built the top of the current RTL from synthesis on s31's tree-stage
views, with the sparser M6 grid of commit 8d38bfe, through the tree and its
repair. The taps put every slice pin within 8 ps of its aim and every bank
within 12 ps:

::

    rfe: top registers at 695.1 ps with the taps in place
    rfe: u_slice0 clock pin at 314.2 ps, wanted at 313.2 ps
    rfe: u_slice1 clock pin at 305.8 ps, wanted at 313.2 ps
    rfe: u_bank0.u_table.u_ram clock pin at 666.5 ps, wanted at 655.1 ps

The repair after the tree then ended far from t38's -56.4 ps:

::

    final | 9 | 4151 | 216 | 10 | 120 | +0.0% | -429.150 | -232108.0 | -782890.9 | 6225 | u_write_port3.dma_wdata\[120\]$_DFFE_PP_/D
    [WARNING RSZ-0062] Unable to repair all setup violations.
    final | 0 | 13576 | 0 | +0.4% | -62.511 | -220.730 | u_apb_bridge.apb_pslverr$_SDFF_PN0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A timing session on its tree database (placement parasitics, SS) shows the
top's own ``clk`` registers clocked from about 680 to 870 ps, later towards
the west end (mean 838 ps in the westmost 40 um, 726 to 743 ps east of
x = 560 um). The worst path is 1,220 ps of logic inside write port 3, from
``head[267]`` through about thirty stages and eight long-wire buffers to
``dma_wdata[159]``, launched at 756 ps and captured at 610 ps with the early
derate. The write ports' RTL is the same as in t38, so the loss lies in the
placement of write port 3 or in its repair, which this probe did not
separate. t40 was not taken to global routing, since the slice's detailed
router needed the machine's memory, so the M6 grid is still not judged.
