Slice sign-off, run s11
=======================

``signoff run --record signoff/rfe_slice.toml`` judged the GDS of run s11
(slice route 3), built from the frozen RTL with the count fix of
``rfe_place`` (commit fdad4c2) and the flow of commit 0c5d0b7. It ran beside
the top's detailed routing and took over three hours.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - design, structure, placement, crossings, equiv, grid, macros, power,
       parasitics, corners, sdc, routing, lvs
     - pass
     -
   * - bench, coverage
     - pass
     - all twelve runs, and coverage, at the top with the slice inside
   * - gatesim
     - pass on every run
     - fails only on its pending row, which is removed
   * - size
     - open
     - 93,942 cells against 78,000
   * - slack
     - open
     - setup -55.3 ps at SS (137 endpoints, 1.9 ns in all), from
       ``u_crc32c/t_rep`` to the enables of the CRC's defer gates; hold
       -3.1 ps at FF (9 endpoints) on scan inputs of ``rfe_place``'s
       rotator buffer
   * - electrical
     - open
     - 374 to 474 pins over the 320 ps slew limit, worst 446 ps on split
       gates' SE pins in ``rfe_place``'s event queue
   * - ir
     - open
     - 0.77% on VSS and 0.52% on VDD against 0.5%, at clock tree cells at a
       row end beside an SRAM, 5 um from the nearest M5 strap
   * - rtl
     - open
     - ``cfg_ready`` and 5,840 registers of ``rfe_place`` differ from the RTL

Against run s7 the slack went from -190 and -73 ps to -55 and -3 ps, port
skew passes (the project's clock check reads -20 to +42 ps about the mean
at SS against 47 ps), and the worst slew went from 9.3 ns to 446 ps.

Causes and next steps
---------------------

The defer-gate enables start at ``t_rep`` and cross 819 ps of CRC control
logic. The balanced tree clocks each gate 77 ps ahead of the registers that
launch its enable, since the gate's own delay and leaf come after it, so
gate enables lose that much against a register-to-register path.

The drop sits where a row ends at an SRAM's halo, 5 um from the nearest
strap. The grid now has straps every 2.7 um (commit b612949), which read
0.21% in a trial on the tree of s11 with the sign-off drop script, but no
run has been built with it.

The ``rtl`` check was expected to pass once the layout came from the
frozen RTL, since run s7's layout was older. It did not, while equivalence
with the synthesized netlist and gate simulation of all twelve bench runs
pass, so the difference lies between the RTL as the check reads it and the
RTL as synthesis reads it. The cause is not found.
