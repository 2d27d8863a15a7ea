Slice route 4: the sign-off misses of run s11 fixed at their causes
===================================================================

Run s12b rebuilt the slice from synthesis with fixes for each miss that the
sign-off of run s11 (slice sign-off 2) reported. The causes were read from
the sign-off's own reports and from timing sessions on its database and
parasitics, set up as the sign-off sets them (the constraints sourced before
the parasitics, on-chip variation, gated clock checks).

Causes
------

Setup, -55.3 ps at SS. Static timing of s11 with the sign-off's parasitics
listed 137 endpoints: the four copies of the CRC's defer gate (-55 to
-49 ps), then the tracker loop of ``rfe_crc32c`` (``t_posb``, ``t_remain``,
``m_wb_remain``, ``t_a``, ``t_sl``, -35 to -13 ps) and the context SRAM's
write data (-21 ps). The defer gate's enable was the bubble term of the
write-back, formed deep in the tracker loop, and the gate was clocked 77 ps
ahead of its launch registers. The fields behind the gate are read only in
the cycle after a bubble, in which no pass fires, so they now load on every
pass under the existing pass gate (commit 64349a2). The loop's own paths
read -4 ps at global routing and -35 ps once extracted, so the slice now
repairs with 25 ps of setup margin.

Slew, 374 to 474 pins. Three kinds of net were over:

::

   u_place/g_evq[0].u_gate/u_icg_split1/SE    0.320000    0.445666   -0.125666 (VIOLATED)
   scan_en_tree_2_14/A    ...
   u_place/_62584_/A      (NAND2x1, on a net of 129 loads behind dsc_head[1])

The test_mode tree (``BUFx24`` repeaters of 50 to 133 gate SE pins each),
the top of the scan enable tree, and the descriptor selects of
``rfe_place``. The first two are under case analysis in the flow's
constraints, which the resizer skips, so only placement had repaired them.
The flow's constraints now leave ``test_mode`` and ``scan_en`` free
(``RFE_FREE_TEST_CONTROLS``, which sign-off never sets), and every repair
keeps 20% of slew and capacitance margin.

Clock slew, 86.8 ps at TT on 14 pins. The leaf of one split gate of
``rfe_fpdu_align`` carried 11 registers over 33 um. A split group now also
splits when it spans more than 24 um. The tree builder took the gates for
macros and grouped them four at a time over up to 168 um (``CTS-0029``), so
gates are now grouped as registers are, ten within 40 um.

Hold, -3.1 ps at FF on scan inputs of the rotator buffer, where global
routing had read +10 ps.

The rtl check: synthesis widened ``rfe_place``'s ``inflight`` array (16
entries of 5 bits, each written every cycle) into a memory of two 40-bit
words, so the flop named ``inflight[1][0]`` held entry 8, and the check,
which pairs registers by name, compared it with entry 1. The difference
spread through ``dead`` and ``silent`` to 5,840 registers and to
``cfg_ready``. Arrays are now mapped to flops in the canonicalize step of
synthesis (commit c724237): the check then passed on a resynthesized slice
(515 s, 19,274 registers proved and the rest in random runs) and failed as
before on s11's own synthesized netlist.

IR drop: the grid has M5 straps every 2.7 um (commit b612949).

Runs s12 and s12b
-----------------

Run s12 (the RTL without the synthesis change) was stopped at global
routing once the cause of the rtl check was known, and run s12b rebuilt the
slice from synthesis. Two settings had to be taken back on the way, each
read at the stage where it acted:

- A hold margin of 20 ps put a buffer on nearly every scan hop: 21,614 hold
  buffers after the tree and 49.4% utilization, against 48%. With 13 ps the
  tree's repair inserted 13,702 (+4.2% of area, against +3.6% in s11).
- Slew and capacitance margins of 20% in the repair after global routing
  buffered 561 nets, most in the CRC, and took the slice from +20.6 ps after
  the tree to -566 ps before its timing repair, which stopped at -139 ps:

  ::

        0* | ... | -566.040 |   -94273.1 |   -71986.4 |   1532 | u_crc32c/c_word\[27\]$_DFF_P_/D
     1012* | ... | -139.007 |   -61066.0 |   -46499.9 |   1532 | u_crc32c/c_end_term\[9\]$_DFF_P_/D

  The margins now serve placement and the tree only, and s12b was global
  routed again from its tree.

The tree with gates grouped like registers balances the gated and free
registers on average (242.7 and 243.6 ps at FF after the tree, 239.7 and
239.9 ps in s11), but its repair stopped with spare flops' scan inputs
64 ps short of hold, where the flop that feeds them sits on an early gated
leaf and the spare on a small late leaf at the die edge (86 ps for one leaf
buffer at FF). Moving the spare flops onto their nearest register's leaf
after the tree was tried on the database and made the worst of them -95 ps,
so it was not kept.

With the test controls free, the placer's own repair gave scan_en a tree
before the project's script could (5,518 buffers at global placement against
3,701 in s11), so utilization at global placement read 44.69%. The controls
are now held for global placement only (commit 499b3a9), which s12b does
not have.

Global routing of s12b
----------------------

The second global route of s12b overflowed by 20 gcells (M4 19, M2 1), and
its repair buffered 972 nets for slew, the test control trees among them.
Timing then read far worse than after the tree:

::

   [INFO RSZ-0094] Found 1522 endpoints with setup violations.
          0* | ... | -606.003 |   -88465.8 |   -68428.9 |   1522 | u_crc32c/c_word\[26\]$_DFF_P_/D
       final | ... | -129.162 |   -40062.9 |   -14683.5 |   1110 | u_crc32c/c_end_term\[9\]$_DFF_P_/D
   [INFO RSZ-0046] Found 6054 endpoints with hold violations.
           0 | ... | -336.332 | -183728.844 | spare_158_flop/SI

With placement parasitics the same database meets setup at that endpoint
by 75 ps, on a path through a buffer tree of 25 to 73 loads per stage
behind ``u_crc32c/m_full_lane[19]``. A timing session on s12b's tree database, global routed
as the flow does (this session's figures differ a little from the flow's),
showed where the time went:

::

   clkbuf_leaf_172_clk_regs/Y (BUFx12_ASAP7_75t_L)   fanout 5, 38.9 fF, delay 346.2 ps
   spare_158_flop/CLK                                 slew 332.6 ps, wire 109.0 ps
   u_crc32c/place11502/Y (BUFx2_ASAP7_75t_L)          fanout 1, 65.9 fF, slew 304.4 ps
   u_crc32c/_33905_/Y (AO32x1_ASAP7_75t_R)            delay 535.8 ps
   ...                                                setup slack -1044.2 ps, hold -366.0 ps

Single loads with 66 fF and a five-load clock leaf of 39 fF are wires of
hundreds of micrometres, so global routing detoured these nets, clock nets
among them. Against s11, the global router saw 5% fewer M3 resources, 2.5%
fewer on M4 and 7% fewer on M5, and routed 16% more wire (1,187,090 um
against 1,024,809 um), with M3 demand up 19% and M5 demand up from 48,232 to
115,589. The one change that takes routing resources from M3 to M5 is the
slice's M5 straps every 2.7 um (commit b612949), which doubled the stacked
vias from the M2 rails to M5 as well as the straps, and the clock is held to
M4 and M5. That points at the denser straps, but no run has yet set the
two pitches side by side, so s12b was not routed and had no sign-off; its hold repair was stopped as it was not converging. Its
database after the tree is kept for the next run, which
starts by routing it globally with the straps of s11 and reading the same
nets.

Not done in this run: detailed routing, the final views, sign-off (so the
rtl check, the 2.7 um straps and the slew fixes are not yet seen on a
routed slice), and the slice's B0 change.
