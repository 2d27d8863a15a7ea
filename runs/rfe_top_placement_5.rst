Top placement 5: clock gates grouped like registers
===================================================

Run t27 rebuilt the top from commit e599c8f on the final views of slice run
s11, to global routing, to judge three changes against run t26: clock gates
grouped by the tree builder as registers are, repair after global routing,
and test controls left free in the flow's constraints. It was not routed
further, because its remaining misses need RTL and floorplan changes first.

Diagnosis of run t26
--------------------

Timing of the routed t26 with its extracted parasitics put the worst setup
path inside ``rfe_notify``, from ``out_rd[7]`` (clocked at 882.7 ps) to
``ntf_data[91]`` (633.4 ps). Their clock paths part at the root: the tree
builder treats clock gates as macros and builds them a tree of their own,
and its log shows how it grouped them:

::

   [INFO CTS-0011]  Clock net "clk" for macros has 1852 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 2396 sinks.
   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 522.7 um.

Gates up to 523 um apart shared a leaf, so the gated registers of one unit
spread over 200 ps (``rfe_notify`` 677 to 885 ps, the top's registers 617 to
888 ps at SS). The slice had the same grouping, over up to 168 um.

Change and result
-----------------

Both levels now give the builder ``-macro_clustering_size 10
-macro_clustering_max_diameter 40``:

::

   [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 10 and with maximum cluster diameter of 40.0 um.
   [INFO CTS-0019]  Total number of sinks after clustering: 195.

Clock arrival at SS after the tree, with placement parasitics:

.. list-table::
   :header-rows: 1

   * - registers
     - t26 (routed)
     - t27 (after the tree)
   * - behind clock gates
     - 617 to 888 ps
     - mean 714.0 ps, 658.8 to 809.4 ps (15,399)
   * - on free leaves
     - not read apart
     - mean 713.3 ps (2,398)
   * - slice clock pins
     - 367 to 395 ps
     - 391.7 to 405.2 ps, so the slices' registers lie about 10 ps after
       the top's mean

The gated and free registers are balanced on average, but single gates
still lie up to 120 ps ahead of their neighbours. Timing after the tree and
its repair (setup margin 10 ps, hold margin 15 ps):

::

   final | ... |  -92.563 |   -27139.5 | ... | u_write_port2.u_w_out_gate.u_icg_split26/ENA
   [INFO RSZ-0032] Inserted 13120 hold buffers.

Every setup miss left after the tree starts at a write port's AXI
handshake, which arrives 612 ps after the mean register clock, or ends at a
clock gate's enable:

.. list-table::
   :header-rows: 1

   * - worst (ps)
     - endpoints
     - path
   * - -86.7
     - 32
     - ``dma2_wready`` to the enables of the W output registers' gate
   * - -76.2
     - 8
     - ``dma0_awready`` to the AW output registers' gate
   * - -71.3
     - 2
     - ``dma1_bvalid`` to ``b_count``
   * - -46.6
     - 1
     - ``u_table_update.inv_check`` to the enable of its target gate

A gate is clocked ahead of its registers by its own delay and leaf, and
the W gate is split into about 30 copies along the 256-bit register row, so
the 300 ps that the plan leaves for the ``wready`` enable tree shrinks to
about 60 ps at a gate. The plan asks for register enables there, and the
write port's RTL used clock gates: the skid stage's output registers are to
take plain register enables, and the B channel's handshake is to meet only
the last gate of its next-state logic.

Global routing overflowed by 3,731 gcells (M2 491, M4 1,264, M6 1,965,
against 3,802 in t26), all between x = 300 and 400 um, where the
placer gathered ``rfe_notify``, ``rfe_regs`` and the crossbar. It also put
each bank's check logic between x = 450 and 600 um, 200 to 300 um from its
table SRAM (bank 3's SRAM stands at 863 um), although the plan places that
logic beside the bank. Repair after global routing stopped improving at
-186.9 ps on the table update's target gate, and the run was stopped there.

Not done: detailed routing and sign-off of t27, the denser top grid (commit
d338214, later than this run), and placement regions that hold each bank's
logic beside its SRAM.
