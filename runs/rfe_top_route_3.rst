Top route 3: the frozen RTL on the routed slice of run s11
==========================================================

Run t26 built the top from the frozen RTL with its two later fixes (the
count gate of ``rfe_place`` and the kind bit of ``rfe_notify``) on the final
views of slice run s11, with the port placement of top placement 4, the
balanced tree and the wider M8 and M9 mesh. Its global routing was not
followed by repair, because the top's configuration still skipped it
(fixed since in commit e1a4588), so the run shows what the tree and the
placement give on their own.

The flow rebuilt the floorplan once the final slice views replaced the
tree-stage views (the flow's floorplan depends on the macro LEFs), so the
run's tree used the final views: slice insertion 326.0 ps, slice pins
wanted at 319.4 ps, and taps estimated 5 to 23 ps from that.

Global routing
--------------

::

   M2             2613810        776739           29.72%             3 /  0 / 313
   M4             2617428        696405           26.61%             3 /  0 / 1302
   M6             3209890        512576           15.97%             2 /  0 / 2176
   Total         19513633       2985507           15.30%             9 /  2 / 3802

Timing after the tree and at global routing, at SS for setup:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - after the tree and its repair
     - -39.3 (93 endpoints)
     - -1.27
     - -14.8 (5,545 hold buffers)
   * - global route, no repair
     - -259.8
     - -88.8
     - -108.0

The worst setup path at global route runs inside ``rfe_notify``, from
``out_rd[7]`` to ``ntf_data[91]``, and its registers are clocked 270 ps
apart (937.6 ps against 667.3 ps): the tree is not balanced there. The worst
hold path runs from slice 1's placement outputs into
``u_write_port1.in_spare``.

Detailed routing and the final database
---------------------------------------

Detailed routing took 93 minutes on eight threads and 24.1 GB, and ended
with no violation after 21 passes (36,375, 4,859, 2,982, 174, 72, then a
tail of 19 to 5). The final report and GDS followed in 10 minutes.

The project's own checks on the routed top:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - SLVT share
     - pass, 6.4% of 98,529 cells
   * - spare cells
     - pass, 2.29% of cell area, 1.58 times as dense beside the table banks
   * - clock tree
     - fail: registers across each slice boundary 99 to 150 ps apart at SS
       against 30 ps; the top's own insertion 581 to 833 ps at SS, port
       registers -75 to +110 ps about their mean
   * - scan shift
     - pass, 40 chains of 88 to 2,542 flops through the slices' final
       netlists
   * - flat timing with the four slices of s11
     - fail: setup -286.9 ps and hold -117.7 ps at SS in func, hold
       -103.7 ps at FF in func, hold -72.1 ps at SS in shift

The tree is where the next run starts: the top's registers spread over
250 ps of insertion, which also sets the slice boundaries apart, and repair
after global routing is back in the top's configuration.

Sign-off subset
---------------

``signoff run --only structure,placement,slack,clocks,electrical,constrained,sdc,exceptions,ir,routing,macros,power,corners``
ran on the final database. These checks had ended when the run was stopped:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, corners, macros, power
     - pass
   * - structure
     - fail: ``ntf_data[3]``, now constant since the kind bit fix, was not
       listed; it is listed now with its reason
   * - slack
     - setup -247.5 ps at SS (1,934 endpoints, 96.6 ns), ``upd_ready``
       7.0 ps late at its port, hold -101.9 ps at SS and -103.7 ps at FF
   * - electrical
     - 721 to 1,331 pins over the slew limit (worst 935 ps on long-wire
       repeaters), one pin at 24.2 fF against 23.04 fF
   * - ir
     - 2.98% on VDD and 2.75% on VSS against 2.5%, from 4.33% and 4.61% in
       run t11, as the trial of the wider mesh predicted (3.0%)

The clocks, constrained, sdc, exceptions and routing checks had not ended,
and DRC, LVS, the bench, coverage, mutants, gate simulation and the rtl and
equivalence checks were not run on this top.
