Top placement 7: write port pins
================================

Runs t41 and t42 built the top of the RTL of 33123a3 on the tree-stage
views (``4_cts``) of slice run s32. t40 had ended the tree's repair at
-429.2 ps in write port 3, and t41, the same flow on the same views, read
the same -406 ps partway through that repair, so it was stopped there and
its placed database was read instead.

Cause
-----

A timing session on t41's placed database (slow corner, placement
parasitics, ideal clocks, before any timing repair) read the write data
endpoints of the four ports as:

.. list-table::
   :header-rows: 1

   * - write data endpoints, placed, SS
     - port 0
     - port 1
     - port 2
     - port 3
   * - t41
     - -191.5 ps
     - -111.5 ps
     - -479.0 ps
     - -849.1 ps
   * - t42
     - -45.2 ps
     - -27.8 ps
     - -53.4 ps
     - -22.4 ps

The worst path of port 3 spent 781 ps distributing the rotator's lane
select before its first gate:

::

    u_write_port3.head_lane[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)   115.1  115.1
    place27950/Y (BUFx6f_ASAP7_75t_L)                             50.9  166.0
    load_slew35144/Y (BUFx16f_ASAP7_75t_R)                        46.4  212.4
    load_slew35143/Y (BUFx16f_ASAP7_75t_R)                       113.6  326.0
    ...
    load_slew34357/Y (BUFx16f_ASAP7_75t_R)                        37.3  781.7
    _086467_/Y (AOI21x1_ASAP7_75t_R)                             131.9  913.6
    ...
    u_write_port3.dma_wdata[36]$_DFFE_PP_/D                             1699.0

Each port's pins could stand anywhere in the 158 um east of its bank, and
the pin placer put them at different ends in different slices. The slices'
placement pins (``plc_*``) span 132 to 259 um from each slice's west edge:

.. list-table::
   :header-rows: 1

   * - t41
     - ``dma<p>_*`` pins from the slice's west edge
     - write port registers, 10th to 90th percentile in x
   * - port 0
     - 219 to 255 um
     - 183 to 265 um
   * - port 1
     - 219 to 255 um
     - 441 to 514 um (slice at 262 um)
   * - port 2
     - 97 to 133 um
     - 627 to 731 um (slice at 523 um)
   * - port 3
     - 97 to 133 um
     - 891 to 1,035 um (slice at 785 um)

So ports 2 and 3 stretched between pins at the west end and the placement
inputs 100 um further east. Since the rotator joins every placement byte
to every host byte, each port's pins now stand in a 48 um window under the
middle of its slice's placement pins (commit 005caf1). Port 3's registers
then lie between 911 and 996 um.

After the tree
--------------

.. list-table::
   :header-rows: 1

   * - after the tree and its repair (flow's report)
     - t40
     - t42
   * - setup WNS
     - -429.2 ps (``u_write_port3``)
     - -69.9 ps (``u_write_port3.dma_wdata[92]``)
   * - setup TNS
     - -232.1 ns
     - -31.7 ns
   * - hold WNS with its 15 ps margin
     - -62.5 ps (``u_apb_bridge.apb_pslverr``)
     - -40.8 ps (``u_table_update.wr_entry[100]`` scan input)
   * - overflow at global route
     - not routed
     - 0 (t38 had 609, 599 on M6)

::

    rfe: top registers at 670.3 ps with the taps in place
    rfe: u_slice0 clock pin at 294.3 ps, wanted at 288.4 ps
    rfe: u_slice3 clock pin at 293.1 ps, wanted at 288.4 ps
    rfe: u_bank3.u_table.u_ram clock pin at 639.0 ps, wanted at 630.3 ps

With the ports compact the crossbar leads the placed list (-230.1 ps at
``u_xbar.head_at_bank[15]`` before repair). A timing session on the tree
database with the platform's wire estimate, not the flow's clock layer
setting, read the top's register clock arrivals by 50 um column from 761 to
817 ps, the latest in the westmost 100 um, where the update and APB logic
sit; t40 had spread from 726 to 838 ps.

Global routing of t42 ended without overflow:

::

    M6             4052434        553641           13.66%             0 /  0 /  0
    Total         21684304       3113914           14.36%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2027205 um

The repair after global routing was stopped before it reported, since the
slice's detailed router needed the machine's memory. So t42 has no timing
after global routing, and the top's detailed route, its hold round and
sign-off have not run.
