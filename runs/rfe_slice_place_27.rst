Slice placement 27
==================

Run p27 placed the slice from RTL that has the fixes of the parser (the
QN of each untagged opcode, invalidation at the last FPDU of a Send with
Invalidate), the align stage (FPDUs shorter than a DDP header), the
configuration path (a posted ``CONN_CMD``) and the ring size (9 to 16),
and eight context cache entries instead of four. The notification path
and the run builder of ``rfe_place`` were still being changed, so the run
is a probe of area and timing at placement, and was not taken further.

The eight entries add 558 um2 to the context cache after synthesis
(892.7 to 1,450.3 um2), 2.8% of the slice's synthesized area. Placement
reported:

::

    Design area 22673 um^2 45% utilization.
    worst slack max 1.8
    tns max 0.0

.. list-table::
   :header-rows: 1

   * - at placement, SS, ideal clocks
     - s24 (RTL of e80927c)
     - p27
   * - design area, utilization
     - 44%
     - 22,673 um2, 45%
   * - setup WNS, TNS
     - -24.4 ps, -307.7 ns before the tree
     - +1.8 ps, 0

The worst path runs from the align stage's start queue
(``u_fpdu_align/sq_head``) into ``u_place/end_mem``, 882 ps of 884. A
rough check of the new configuration path outside the flow had read
-126 ps on ``ing_tready``, through a decode net of 554 loads; in the
flow's placement, after its buffering, that path does not appear among the
worst. The slice's routed utilization will rise above the 48.7% of run s13
by about the cache's growth.

Not run: the tree, routing and everything after, on this RTL or on the
RTL with the remaining fixes.
