Slice route 6: gated and free registers on one clock tree
========================================================

Run s13 missed setup by 92.0 ps at sign-off. This record reads why, and
follows run s14, which built the slice from commit e80927c with three
changes, to global routing.

Diagnosis of s13
----------------

Timing of the routed s13 with the sign-off parasitics at SS, one corner
loaded, classed each of the 236 failing endpoints by the clock of its two
registers:

.. list-table::
   :header-rows: 1

   * - launch to capture
     - endpoints
   * - gated to gated
     - 98
   * - free to gated
     - 66
   * - gated to free
     - 57
   * - port to gated
     - 9
   * - free to free
     - 6

159 of them lie in ``rfe_crc32c``, 67 in ``rfe_place`` and 9 are the
ingress keep count. The tree builder takes the clock gates for macros and
builds them a tree of their own, apart from the tree of the 2,527 free
registers, from the clock pin down:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 2071 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2527 sinks.

The worst path launches behind a gate and captures on a free register. Its
two clock paths share only the clock pin, so the 5% derate falls on each
whole insertion and no reconvergence credit comes back:

::

   0.3972 ^ u_crc32c/u_q_gate/u_icg_split9/GCLK (ICGx4_ASAP7_75t_R)   launch, late
   1.2966 ^ clkbuf_leaf_133_clk_regs/Y (BUFx12_ASAP7_75t_L)           capture, early
   0.0000   clock reconvergence pessimism

With about 380 ps of insertion at SS that costs about 38 ps on every path
between a gated and a free register, 123 of the 236. At SS the gated
registers are clocked at 348 to 464 ps (mean 408.8) and the free ones at
355 to 467 ps (mean 386.1), and at FF at 191 to 283 ps (233.8) and 203 to
295 ps (225.0).

The same path read -53.3 ps at global routing: its clock skew was the same
42 ps there, and the rest of the loss came with the routed wires. Global
routing had ended at -64.9 ps (110 endpoints, 1.69 ns) after its hold
repair, not at the -17.0 ps that its setup repair reported before the hold
repair.

Changes
-------

- ``flow/common/clock_leaf_merge.tcl`` feeds each leaf buffer of the
  register tree from the nearest leaf net of the gate tree, within 40 um
  and at most three leaves a net, and removes the register tree's buffers
  that are left without loads. The leaf buffer's own delay stands in for a
  gate's, so a free register is clocked about when its gated neighbours
  are, and the two share the tree down to the gate leaf.
- ``rfe_crc32c`` registers the drop terms of a segment's first pass with
  the beat and keeps the error state beside ``t_fstate``, so the drop
  decision is two gates deep (commit e80927c).
- The spares are placed at 3% of cell area (2.5% in s13, which came to
  1.95% once routed).
- The hold round on the routed database also puts a strong buffer at the
  driver of each net over the slew limit. On s13's routed database (with
  routing left out) it found 55 such nets and 24 hold pins and placed
  their cells.

Results
-------

In s14, 300 of the 312 register leaves moved (12 lay more than 40 um from
a gate leaf) and 16 buffers went. The CRC path from ``q_fstate`` to
``t_remain`` now gets 26.9 ps of reconvergence credit after the tree.

.. list-table::
   :header-rows: 1

   * - step
     - s13
     - s14
   * - setup after the tree and its repair
     - +25.4 ps
     - -17.4 ps (42 endpoints, worst at a clock gate's enable in
       ``rfe_place``)
   * - hold after the tree and its repair
     - -57.7 ps, 8,409 buffers
     - -28.9 ps, 9,639 buffers
   * - overflow at global routing
     - 0
     - 0, 1,054,808 um of wire
   * - setup at global routing, before repair
     - -143.5 ps
     - -221.0 ps
   * - setup at global routing, after its setup repair
     - -17.0 ps (474 endpoints)
     - -50.7 ps (278 endpoints)
   * - hold at global routing, before repair
     - -77.8 ps (4,023 endpoints)
     - -119.0 ps (3,739 endpoints)
   * - hold at global routing, after repair
     - +5.6 ps, with setup at -64.9 ps (110 endpoints, 1.69 ns)
     - not finished: -95.9 ps and 12.0 ns after 2,360 passes and about
       two hours, worst at the scan input of ``u_staging/wdata_q[111]``
   * - spares
     - 1.95% routed
     - 2.67% after the tree

The worst setup paths of s14 after the tree end at clock gate enables. The
enable of ``u_place/u_item_gate`` reaches every copy of the gate through a
chain of eleven slew buffers (about 160 ps), so the merged tree, which
moves the free registers about 10 ps later, did not cause it, but it did
not help it either. The merge gives the CRC loop its credit, and hold after the tree was
29 ps better, but s14 reads worse than s13 at global routing on both setup
and hold, and its hold repair there converged so slowly that it had not
ended when work stopped. Three changes went into one run, so the cause is
not yet separated: the next run should rebuild s13's netlist with the merge
alone and compare the two at global routing, path by path.

Not done: detailed routing, the routed hold and slew round, and sign-off of
s14. The slice's detailed routing needs about 45 GB and cannot run beside
the top's (about 26 GB), so only one of them could be routed in this
period, and the top was chosen.
