Slice sign-off, run s7
======================

The first whole ``signoff run signoff/rfe_slice.toml`` judged the GDS of run
s7 (see slice route 2), from a checkout of commit fb2adb1, whose RTL predates
the fixes of the bench runs drops and tags. It took 53 minutes and ended:

::

   SIGNOFF FAIL rfe_slice (not signed off): 16 passed; failed: gatesim, rtl, structure, ir, slack, clocks, electrical, record; open: bench, coverage, mutants, size

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure or cause
   * - design, equiv, crossings, sdc, constrained, exceptions
     - pass
     -
   * - placement, macros, grid, routing, drc, lvs, power, corners, parasitics
     - pass
     - 47.4% utilization, 118,781 placed cells, 822 mm of wire, 69.7 mW
       (32.6 mW in the SRAMs)
   * - bench, coverage, mutants, gatesim
     - open, fail
     - drops and tags fail on this RTL (fixed since, commits ddd3be3 and
       404b89f), so coverage and mutants could not run
   * - size
     - open
     - 93,680 logic cells against 78,000
   * - structure
     - fail
     - 25 constant outputs and 37 unread inputs not listed; now listed with
       their reasons and passing on the same netlist
   * - rtl
     - fail
     - ``cfg_ready`` and 1,715 registers of ``rfe_place`` differ from the RTL,
       4,092 registers unmatched by name; cause not found
   * - ir
     - fail
     - 0.71% on VSS, 0.66% on VDD against 0.5%, at a clock buffer in the
       middle of the slice
   * - slack
     - fail
     - setup -190 ps (948 endpoints), hold -50 ps at SS and -73 ps at FF on
       scan inputs of the CRC
   * - clocks
     - fail
     - port register skew 118 to 124 ps against 47 ps; 35 clock pins at up
       to 118 ps of slew at TT against 60 ps
   * - electrical
     - fail
     - 2,007 to 2,248 pins over the slew limit, worst 9.3 ns on the SE pins of
       the split clock gates, which one ``test_mode`` buffer drove
   * - record
     - error
     - ``runs/signoff.csv`` has no row, since the run was not recorded

Three causes were fixed in the flow and constraints at once. The structure
check now lists the event word's constant fields (kind bit 3, slice index and
ring offset, which the top fills, and the reserved bits), ``sts[7]`` (tied low
in A0) and the unread ``ing_tuser`` bits (the sequence number above bit 8 and
the length), and passes on this netlist. ``test_mode`` is repaired after the
clock gates are split (commit 5f6532a). Repair after global routing is back
in the flow (commit 46f02cd).

The match of the netlist to the RTL is not understood. Every differing
register lies in ``rfe_place``, 1,596 of them in the rotator buffer
``g_rb``, while the same netlist passes the bench in gate simulation on
every run that passes on the RTL, and the final netlist is proved equal to
the synthesized one. The next step is to read the check's counterexample for
one ``g_rb`` bit.

The IR drop peaks at ``clkbuf_6_57_0_clk`` (145.8, 111.2 um), between the
staging pairs, where only the M5 straps feed the rails. The slice's share is
0.5% of the 3% limit.

The project's own checks on the same database: spare cells 2.03% of cell
area, 2.01 times as dense beside the CRC; SLVT 12.0% of cells; clock
insertion 272.4, 370.5 and 501.4 ps at SS with the extracted
wires, port registers from -58.6 to +124.2 ps about the mean; scan shift
through all 8 chains of 2,383 to 2,384 flops passes.
