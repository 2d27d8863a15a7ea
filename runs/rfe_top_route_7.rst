Top route 7: the rest of t29's sign-off, and the tree of t35
===========================================================

Sign-off of run t29
-------------------

Run t29 (top route 4) is the only routed top, on the final views of slice
run s13. A whole ``signoff run`` of it was started and stopped after its
first checks, since it and slice run s20b's hold round did not fit in
memory together (slice route 9). The checks that it had not yet passed in
any run were then run in parts, each with its own output folder:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, placement, structure, design, equivalence, grid
     - pass (the whole run, before it was stopped)
   * - size
     - open: 73,217 cells against 45,000, listed
   * - crossings
     - failed on an entry whose target matched nothing (the slice's tied
       event bit reaches only the ring pointers); passes once the target is
       dropped
   * - routing, parasitics, corners, sdc, exceptions
     - pass
   * - power
     - pass, 51.9 mW from the bench's activity, an estimate, since the
       SRAMs and slices count only as their Liberty and the configured
       macro power state
   * - ir
     - 0.50% on VDD and 0.64% on VSS against the top's 2.5% share, with
       the M7 to M9 grid and the bump model; it failed only because the
       pending row of run t26's 2.98% no longer matches a miss, and the row
       is removed
   * - gatesim
     - pass, 24 of 24 items
   * - slack
     - open: setup -325.7 ps at SS (4,388 of 39,792 endpoints), hold
       -107.0 ps at SS and -79.5 ps at FF, as in top route 4
   * - electrical
     - open: 2,453 to 3,793 pins over the slew limit, one over its
       capacitance limit, as in top route 4
   * - clocks
     - open: port registers up to 96.7 ps from their mean at SS against
       47 ps (673 of 1,750), and 77 register clock pins with up to 166.9 ps
       of slew at TT against 60 ps
   * - constrained
     - failed only because the pending row for the unconstrained notify
       registers of run t11 no longer matches a miss; the row is removed
   * - lvs
     - fails on wells: 2,712 n-wells reach no tap, the first at x = 902 to
       925 um, y = 200 to 249 um, inside ``u_slice3``'s footprint, where
       the slice's own sign-off of s13 found every well tapped (see below).
       The other 6 items pass
   * - drc
     - pass, 3 of 3 items, on 630 of the die's 3,150 windows that the deck
       draws; 1,032,427 markers in 19 rules that stock blocks break too are
       not judged
   * - levels
     - fails: no run of the slice's own has passed on s13's GDS
   * - goals
     - not measured in a part without the bench

Wells inside the slices
-----------------------

The flagged wells lie in the slices, whose GDS is s13's own (the same
SHA-256 as in its sign-off). Their n-well shapes in the top's GDS equal the
slice's own, shape for shape, in a 40 x 60 um box round the first point.
The difference is the tap master: the slice's first flavour is LVT, so
its 5,614 taps are ``TAPCELL_ASAP7_75t_L``, while the top's platform
default follows its first flavour, RVT, and places ``TAPCELL_ASAP7_75t_R``.
The well check counts as taps only the masters that the top's own
database places, so no tap inside a slice was seen.

Run t29w is a copy of t29 whose 9,812 top taps were swapped to the LVT
master (same outline, no signal pin) and whose GDS was streamed again. Its
LVS, run alone (``--only lvs``), read:

::

   FAIL  lvs          7 of 8 items passed, 1056 s
           fail pending/wells: nothing fails under the pending row rfe_top:lvs:wells: remove the row

so every well item passes there. The top's flow now sets
``TAP_CELL_NAME`` to the LVT tap. t29 itself is kept as the flow built it,
and its row stays open until a routed top with the LVT tap exists.

Project checks on t29 and s13
-----------------------------

The project's flat timing (``make check-flat``, one session for each
corner and mode, the top's and the slice's final netlists and extracted
parasitics, all four slices) and scan shift simulation (``make
checks-scan`` on the final databases) were run on t29 with s13:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - flat timing, SS, func
     - setup -325.7 ps, hold -101.5 ps
   * - flat timing, SS, shift
     - setup met, hold -54.1 ps
   * - flat timing, FF, func
     - setup -11.0 ps, hold -79.2 ps
   * - flat timing, FF, shift
     - setup met, hold -59.5 ps
   * - scan shift, slice
     - pass: 8 chains of 2,382 to 2,383 flops shift their length exactly
   * - scan shift, top
     - pass: 40 chains, 8 of the top and 8 through each slice's final
       netlist, 94,118 flops

Flat setup at SS equals the top's own figure, so the worst path lies in the
top's logic; flat hold is 5.5 ps better than the top's -107.0 ps.

Tree of run t35
---------------

Run t35 builds the top's tree again from t33's placement, on the views of
slice run s20b, whose tree is s17's, and routes globally with 30 rounds
of rip-up instead of 10 (t33 ended on 4,666 gcells of overflow, one to five
tracks each). The slice's insertion in its view is 370.3 ps (326.6 ps in
s13's).

::

   rfe: top registers at 605.9 ps, slice insertion 370.3 ps
   rfe: top registers at 636.5 ps with the taps in place
   rfe: u_slice0 clock pin at 291.4 ps, wanted at 266.2 ps
   rfe: u_slice1 clock pin at 273.7 ps, wanted at 266.2 ps
   rfe: u_slice2 clock pin at 271.4 ps, wanted at 266.2 ps
   rfe: u_slice3 clock pin at 291.4 ps, wanted at 266.2 ps

The first taps of ``u_slice0`` and ``u_slice3`` were already estimated
54 ps after their aim, so the trim, which only delays, leaves them 25 ps
late. After the tree and its repair, setup reads -65.0 ps (1,676
endpoints) and hold -42.5 ps, again at the scan input of
``u_table_update.wr_entry[100]``.

Global routing with thirty rounds ended on 1,237 gcells of overflow
against t33's 4,666, after 79 minutes against 14:

::

   M2   31.05%     9
   M4   27.12%   163
   M6   17.09%  1043
   M7    3.87%     4
   Total overflow 1237, wirelength 2,124,692 um

t35 was stopped there, before the design rule and timing repair, so that
no run was in flight when work ended. No global routing database was
written.
