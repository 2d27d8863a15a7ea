Top route 4: the top on the routed s13 slice
============================================

Run t29 built the top from commit 65133aa's flow (RTL of commit 685b514,
whose top units are unchanged since) on the final views of slice run s13:
its abstract, its timing views written one corner a session without the
input driver, and its GDS. It is the first top built on a routed slice
since run t26, and the first with the denser M7 to M9 grid taken to
routing.

Bank fences
-----------

The fences of run t28 now end before the tree: the pre-tree hook removes
them, after global and detailed placement have put each bank's E3 to E7
logic beside its SRAM.

::

   rfe: 0 placement regions left

With the fences kept, the tree's clock gate copies, buffers and hold
buffers, which join no group, had been legalized outside them and hold
repair had stopped at its buffer limit (RSZ-0060, 21,404 buffers). Without
them the tree's hold repair ran to its end.

Clock tree
----------

The register leaves were fed from the gate tree as in the slice (slice
route 6):

::

   clock leaf merge: 291 of 305 register leaves fed from 197 gate leaves, 14 beyond reach, 71 buffers removed
   rfe: top registers at 630.3 ps, slice insertion 326.6 ps, slice pins wanted at 303.7 ps

After the tree and its repair (setup margin 10 ps, hold margin 15 ps):

::

   final |  46 | 1896 | 328 | 29 | 63 | +0.0% | -71.442 | -31273.2 | ... | u_write_port0.dma_awaddr\[10\]$_DFFE_PP_/D
   final | 128 |    0 |   0 | +0.3% | -107.979 | -14291.355 | u_table_update.wr_entry[100]$_DFF_P_/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The hold misses are the tree's spread. At FF with placement parasitics
the input ports are timed from the mean register arrival, which the
constraints take from a write port register clocked at 470 ps, while the
update port's entry register is clocked at 566 ps, so ``upd_data[100]``
needs 74 ps of delay and the scan input ahead of it 96 ps. The scan hops
of write port 3 miss by up to 158 ps. The tree's root chain alone has five
buffers in a row (``clkbuf_1_0_0`` to ``clkbuf_1_0_4``) on the way along
the 1 mm strip, and leaf nets such as ``clkbuf_leaf_15_clk`` take 122 ps.

Global and detailed routing
---------------------------

The repair after global routing started at -137.6 ps (3,679 endpoints)
and was stopped after 510 moves, because at its pace it would not have
left time for detailed routing in this session. The global route was run
again without repair (as in t26), and the hold round on the routed
database was left out for the same reason:

::

   M2   31.36%  935
   M4   27.65%  1418
   M6   15.87%  2175
   M7    0.42%  0
   Total overflow 4545, wirelength 2,024,027 um

M6 overflows while M7 is almost empty.

Detailed routing on eight threads peaked at 25.9 GB and took 2 h 37 min.
The violations fell from 39,226 after the first pass to 158 after the
fourth and 10 after the fourteenth, then slowly: 6 after the twenty-second,
3 after the thirty-first and 2 after the forty-second, all at x = 356.9 um,
y = 80 to 84 um (shorts and metal spacing on M2, M4 and M6), and none after
the forty-fourth. The final stage wrote the database, parasitics and
netlist.

Checks of the routed top
------------------------

Run on t29's final database in the last minutes before work stopped:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - signoff placement, macros, grid
     - pass
   * - signoff corners
     - pass
   * - signoff slack
     - fail: setup -325.7 ps at SS (4,388 endpoints, 388 ns), worst from
       ``u_write_port2.head_lane[0]`` to ``dma_wdata[222]``; -47.8 ps at
       TT; hold -107.0 ps at SS and -79.5 ps at FF (896 to 2,468
       endpoints), worst from ``scan_in[0]`` to
       ``u_table_update.wr_entry[100]``; ``upd_ready`` 73.9 ps late
   * - signoff electrical
     - open: 2,453 to 3,793 pins over the slew limit, worst 819 ps on the
       test enables of bank 3's E2 gate copies; one pin at 25.0 fF
   * - spares (project script)
     - pass, 2.15% (177 clusters, 1.56 times as dense beside the banks)
   * - SLVT share (project script)
     - pass, 8.2% of 105,328 cells
   * - utilization (project script)
     - 21.1% of the top's own region against 56%, as in t6
   * - clock insertion and boundary skew (project script)
     - fail: the top's registers are clocked at 638 to 878 ps at SS
       (mean 741) and 383 to 592 ps at FF; registers across the slice
       boundaries lie 94 to 153 ps apart at SS and 91 to 136 ps at FF,
       against 30 ps

Not run: the hold round on the routed database, signoff's routing,
antenna, power, IR, DRC, LVS, logic and clocks checks, flat timing and the
scan shift simulation.

.. image:: rfe_top_route_4.png
   :width: 700 The next top run needs the tree's
spread reduced first, since port and scan hold at the top follow from it,
and a layer adjustment that moves global routes from M6 to M7.
