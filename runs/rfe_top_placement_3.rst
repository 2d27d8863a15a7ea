Top placement 3
===============

Runs t8 to t10 and t12 to t19 placed the top again after the RTL changes
that its placed timing called for (see top placement 2). Each ran the top's
flow through detailed placement on four threads, and its timing was read at
SS with placement parasitics and ideal clocks. t8 to t10 used slice views
written from the placed slice of run s4, t12 to t19 the views of run s7's
clock tree stage (outline 261.36 x 198.72 um), so the figures at the slice
pins are estimates.

Notification handshake
----------------------

The worst path of t6 (-416 ps) was a one-cycle loop across the strip.
``rfe_notify`` decided ``done_hold`` for each slice, the write port used it
to hold its run completion, and ``run_done`` came back into the
``completed`` counter of ``rfe_notify``, 520 um each way for slice 3. t8 to
t10 kept each slice's event queue and handshake apart from the wide event
data, with a four-entry buffer and registered pointers to the west-end
output. That removed most other misses but not the loop, because the placer
pulled slice 3's handshake cells to x = 300 to 350 um, next to the output,
since 484 wires from each buffer to the output outweighed the 113 event wires
from the slice pins:

::

   u_notify slice 3, rd_ptr to completed     -416.5 ps   (t10)

t12 removed ``done_hold``. Run completions and starts now enter
``rfe_notify`` through a register, and a write error goes to the oldest
waiting event whose runs are not all complete, so no write port waits on the
notification path and the loop no longer exists wherever the cells are
placed. The later runs moved the remaining misses to the last gate of their
paths or behind a register:

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS (ps)
     - TNS (ns)
   * - t6
     - before this work
     - -416.5
     - -84.7
   * - t8
     - two-entry handshake buffer, relayed ring copies, table data register,
       registered fence compare, banded scan order
     - -292.9
     - -13.2
   * - t9
     - four entries, queue bookkeeping apart from the data, chains end on
       their own flop
     - -446.7
     - -6.3
   * - t10
     - data side takes each pop a cycle later
     - -416.5
     - -12.7
   * - t12
     - ``done_hold`` removed
     - -173.1
     - -4.07
   * - t13
     - crossbar head registers, register for the room to the page end
     - -84.2
     - -18.4
   * - t14
     - stamp written one cycle after the push, ``dma_bready`` at the last gate
     - -109.4
     - -1.34
   * - t15
     - per-bank copies of the table write data, rotator lane register
     - -120.9
     - -8.18
   * - t16
     - registered completion outputs, ``upd_ready`` at the last gate
     - -52.6
     - -5.38
   * - t17
     - late notification inputs at the last gate, zero select per copy
     - -50.3
     - -4.23
   * - t18
     - stopped in global placement, replaced by t19
     -
     -
   * - t19
     - ``upd_ready`` one cycle after an update ends, zero flag per bank
     - -37.1
     - -0.32

t19 (commit f396cba) is within the goal of -47 ps. Its worst paths:

::

   u_xbar.head_at_bank[14] to [15]        -37.1 ps   grant and next head, 143 um each way
   dma3_wdata, dma2_wdata, dma1_wdata     -27, -23, -10 ps   weak inverter 30 um from the pin
   dma1_bvalid to dma_bready              -16 ps
   u_bank2, u_bank3 E2 registers          -9, -7 ps

Misses that swung from run to run (``upd_valid`` to ``upd_ready``,
``u_bank0`` E2, ``gen_addr``, ``lkq_ready``, ``read_seen``, -24 to -109 ps)
do not appear in t19, which one run does not prove gone.

Not checked
-----------

The placements of this record were not taken further. The clock tree, hold
and routing of the top ran on the RTL of commit ca8c9f2 (t10's) in run t11.
The bench run tags fails on t19's RTL, in the slice's FPDU align stage
(listed).
