Top placement 6: table bank fences
==================================

Run t28 built the top from commit 685b514 (write port register enables of
commit 1cdb62f, bank placement regions, the denser M7 to M9 grid) on the
views of slice run s13, placed with the slice's placed views and built its
tree with the slice's tree views (``4_cts``), since no routed slice of s13
existed yet. The placed views give no clock insertion (the tree hook read
1,830 ps from them and stopped, as it should), so the tree step needs at
least the slice's tree views. It was run three times, each with a different
form of the bank regions, and taken to its tree.

Inclusive regions
-----------------

Each bank's cells (643) had an inclusive region reaching 60 um west and
30 um east of its table SRAM, across the strip. The global placer honours
only exclusive regions, and its log names only the top-level region, so it
placed the bank cells as before, up to 300 um from their SRAM. The detailed
placer then had to bring them into the regions within its 27 um window:

::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   #0  dpl::Opendp::diamondSearch(...)

It was still searching after 35 minutes and was stopped.

Exclusive fences
----------------

Each bank's cells now lie in an exclusive fence beside its SRAM's pin edge,
as tall as the SRAM and sized for the cells at 30% density (7.45 x 84 um),
which the global placer reads as a region of its own, and detailed
placement took 70 s. After the tree the worst path ran from a crossbar
register in the middle of the strip to bank 0's E2 gate at its west end:
the crossbar's grant logic, pulled by all four slices' requests, sat
between the banks, so the forward crossbar cycle crossed the strip twice:

::

   u_xbar.head_at_bank[12]$_SDFF_PN0_/QN   114.6  114.6
   wire33185/Y ... wire33183/Y             115.4  267.6   (to the grant logic)
   _068017_/Y ... _068175_/Y               338.0  605.6
   place22853/Y ... place22851/Y           338.9  944.5   (back to bank 0)
   u_bank0.u_e2_gate.u_icg/ENA                     -83.8 slack, placed, ideal clock

Timing repair after the tree started at -749.3 ps and was at -226.0 ps
after 2,100 moves, when it was stopped to leave memory to the slice's
detailed routing.

E2 outside the fences
---------------------

The E2 stage (its registers and their two gates, 119 cells a bank) is
where the plan has the grant arrive from the crossbar, so it now stays out
of the fence and follows the grant logic, and the fence holds E3 to E7
(524 cells, 6.10 x 84 um). The forward crossbar path then crosses the strip
once, and the E2 registers drive the SRAM's address and data pins over the
long wire instead, with no logic on it. Timing repair after the tree
started at -414.7 ps (bank 0's E3 gate, fed by the E2 valid register) and
ended at -128.6 ps (2,045 endpoints, 35.0 ns), worst at the write port's
``dma_awlen`` register.

Its hold repair then failed the stage:

::

   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 21404 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

with the worst at -199.6 ps on a scan input in bank 0's fence
(``u_bank0.res_addr[15]``), against 13,120 buffers and -52.3 ps in run t27,
which had no regions. The cause was not read before the run ended: the
fenced column puts each bank's registers on leaves of their own at the end
of the strip, and the scan chains, stitched by location, join them to
registers outside it, but neither the leaves' arrivals nor the slice views'
insertion (taken from the slice's tree, 300 to 468 ps at SS with the
platform's clock wire estimate) has been compared with t27's.

Results
-------

.. list-table::
   :header-rows: 1

   * - bank cells
     - detailed placement
     - setup after the tree
     - hold after the tree
   * - no regions (t27, s11 final views)
     - not recorded
     - -92.6 ps
     - -52.3 ps, 13,120 buffers
   * - inclusive regions, 107 um wide
     - stopped after 35 minutes
     - not reached
     - not reached
   * - exclusive fences, whole bank
     - 70 s
     - -226.0 ps, repair stopped
     - not reached
   * - exclusive fences, E2 outside
     - 77 s
     - -128.6 ps (2,045 endpoints)
     - -199.6 ps, stopped at 21,404 buffers (RSZ-0060)

Not done: global and detailed routing, and sign-off of the top. The next
run reads the bank leaves' arrivals and the scan hops into the fences
before it keeps or drops them.
