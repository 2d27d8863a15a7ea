Top route, run t11
==================

Run t11 took the top of commit ca8c9f2 (the RTL of placement t10) from
synthesis through detailed routing on the views of run s7's slice (outline
261.36 x 198.72 um, die 1,046.304 x 296.730 um). It is the top's first
detailed route. Two settings differed from run t7: the slice views of the
grown outline, and a placement density of 0.40 instead of 0.60, given on the
command line and since written into the flow (commit 1a82964). The detailed
route ran on eight threads, where the flow pins four, after a first start on
four threads had reached only half of its first pass in 45 minutes.

Global route
------------

At 0.60, run t7 had gathered the crossbar in the middle of the strip and
overflowed there by 12,626 gcells. At 0.40 the placer spread the strip's
logic, and the global router ended after ten extra passes with 1,882 gcells
of overflow, most of them on M6 and M4:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             2617193        773923           29.57%             2 /  0 / 91
   M4             2617428        708869           27.08%             2 /  0 / 684
   M6             3209890        481206           14.99%             3 /  0 / 1096
   Total         19517016       2924931           14.99%             8 /  4 / 1882

Detailed route
--------------

The detailed router resolved that overflow and ended clean after 17 passes,
in 73.5 minutes and 23.4 GB at its peak:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
   * - 0
     - 35,737
     - 25.2
   * - 1
     - 4,267
     - 24.2
   * - 2
     - 2,665
     - 9.2
   * - 3 to 16
     - falling to 0
     - about 15

Timing
------

The clock tree left the top far from its goal, although the same RTL placed
at -416 ps and the frozen RTL at -37.1 ps (top placement 3):

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - after the tree, setup WNS (ps)
     - setup TNS (ns)
     - hold buffers
   * - t11
     - ca8c9f2
     - -439.6 (980 endpoints)
     - -35.4
     - 7,899
   * - t20
     - f396cba (frozen)
     - -370.7 (110 endpoints)
     - -6.7
     - 10,732

The worst endpoints of both are clock gate enables, such as
``u_table_update.u_entry_gate.u_icg_split7/ENA`` in t20. The top's registers
arrive at 620 to 638 ps on average at SS, and each gate is clocked well ahead
of the registers that launch its enable, so the enable loses most of that
insertion. Run t20 stopped after its tree, for the next session.

Sign-off of the routed top
--------------------------

``rfe_top_route_2.png`` shows the final layout, drawn from its DEF with the
slice's abstract. ``signoff run signoff/rfe_top.toml`` judged the GDS with
``--only timing,placement,macros,grid,routing,power,ir,equiv,structure,crossings``
from a checkout of ca8c9f2, DRC and LVS left out:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - placement, grid, routing, equiv, parasitics, corners
     - pass
   * - structure, crossings
     - failed on unlisted constant outputs, unread inputs and the slices'
       tied outputs; listed with reasons since, and both pass on this
       netlist
   * - slack
     - setup -536.7 ps at SS (5,155 endpoints) on ``u_notify.g_slice[3]``,
       the loop that the frozen RTL removes; hold -171 ps at SS and -130 ps
       at FF from ``u_slice1/plc_data`` into ``u_write_port1.in_spare``
   * - electrical
     - 992 to 1,457 pins over the slew limit, worst 2.3 ns on the SE pins of
       split clock gates, as in the slice
   * - macros, power, sdc, exceptions
     - pass
   * - ir
     - 4.33% on VDD and 4.61% on VSS against 2.5%, worst inside ``u_slice3``
   * - clocks
     - port register skew up to 109 ps against 47 ps, at the update port
       registers; 25 clock pins at up to 174 ps of slew at TT against 60 ps
   * - constrained
     - 8 registers of ``rfe_notify`` untimed: they take a slice output that
       the slice ties low, which its timing view gives no arc

The project's flat timing of the same top with its four routed slices read
setup -536.7 ps and hold -187.8 ps at SS in func, and hold -56.7 to
-75.3 ps in shift.

Not checked
-----------

DRC and LVS of the top were not run. The run ended SIGNOFF FAIL with 10
checks passed. The top's
slice views came from run s7's clock tree stage, not from its routed slice.
