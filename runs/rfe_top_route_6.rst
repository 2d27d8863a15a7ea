Top route 6: clock pin buffer and trimmed taps
==============================================

Runs t31, t33 and t34 build the top again from the placed database of run
t29, on the final views of slice run s13, with the clock pin buffer that
top route 5 called for. Figures are at SS with placement parasitics after
the tree. t32 was stopped in its tree stage, since its taps were replaced
by those of t33 before it reached global routing.

Clock pin buffer
----------------

The clock port now drives one BUFx24 at the pin (``clk_pin_buffer``), and
the tree, the balance and the taps hang on its output. In t31 the taps
moved the mean register arrival from 605.9 to 631.7 ps, against 165 ps of
drift in t30, but the slice pins still came 251.1 to 302.5 ps against the
305 ps that the new mean wants, and the banks 606.5 to 634.8 ps against
the 591.7 ps wanted. A tap's pin came 40 to 69 ps after its estimate, and
``u_slice1``'s 9 ps before it.

Trimmed taps
------------

Building every tap a second time, each aimed at its wanted time less the
error of its first tap (t32), left the slice pins from 283.0 to 343.9 ps,
because the second pass chose other nets to hang on. In t33 every tap aims
60 ps early, and delay buffers (BUFx2) are then put in front of each tap
until its pin is within 10 ps of its wanted time, with the mean register
arrival measured again once the taps are in:

.. list-table::
   :header-rows: 1

   * - clock pin, SS
     - t31 (pin ps)
     - t31 wanted
     - t33 (pin ps)
     - t33 wanted
   * - ``u_slice0`` to ``u_slice3``
     - 251.1 to 302.5
     - 305.1
     - 310.2 to 314.9
     - 316.0
   * - banks 1 to 3
     - 606.5 to 634.8
     - 591.7
     - 605.5 to 608.7
     - 602.6
   * - bank 0
     - 608.2
     - 591.7
     - 641.4
     - 602.6

Bank 0 is late because its first tap already came 39 ps after its wanted
time, and the trim only delays.

.. list-table::
   :header-rows: 1

   * - after the tree
     - t30
     - t31
     - t33
   * - setup WNS (ps), repair's own figure
     - -84.0
     - -64.4 (1,425 endpoints)
     - -71.4 (1,727 endpoints)
   * - hold WNS (ps)
     - -36.8
     - -36.6 (8 buffers)
     - -39.8 (15 buffers)

Hold repair again stops with RSZ-0064 after a few buffers, at the scan
input of ``u_table_update.wr_entry[100]``.

Port paths and the depth of the tree
------------------------------------

A timing session of its own on t33's tree (SS, the platform's clock wire
estimate) read -125.7 ps. The input ports are timed from the register that
``at_mean_arrival`` picks, with the late derate on its clock path, against
the early derate on the capturing register's path, and the two share no
clock pin for pessimism removal, so at 650 to 750 ps of insertion the 5%
derate costs about 70 ps on every port path:

::

   764.4  u_bank0.e5_addr_low[10]$_DFF_P_/CLK    reference, late
   1376.4 dma0_wready  input external delay 612
   1592.8 u_write_port0.dma_wdata[91]$_DFFE_PP_/CLK  capture, early
   -102.8 slack

The tree is 10 to 12 buffers deep, five BUFx8 in a row on the way to each
half of the strip. Run t34 gave the builder ``-distance_between_buffers
100``: the tree came 5 to 6 buffers deep and the registers' median fell from
607.7 to 498.2 ps. With the registers at 497.6 ps the slices' pins are
wanted at 111 ps, which no trunk across up to 350 um reaches, so the taps
hung all four slices on the pin buffer's net with unbuffered wires, and the
registers moved to 626.3 ps and the slice pins to 319.5 to 386.8 ps. t34
was stopped after its taps. A shallower tree needs the registers' target
raised to the slice insertion delay plus the trunk, and was not tried.

Global routing
--------------

t33's global routes ended on 4,666 gcells of overflow (M2 1,107, M4 1,124,
M6 2,413), close to t30's 4,562. The design rule repair at global routing
inserted 780 buffers on 473 nets without the router error of slice run s20,
and setup repair began at -377.6 ps (2,934 endpoints, worst at
``u_slice0/cfg_wdata[17]``) and stood at -218.8 ps after 70 iterations. t33
was stopped there, because slice run s20b's detailed route had taken 40 GB
and the machine had none left. No global routing database was written.

Not run: t33's detailed route, any figure with routed parasitics, hold
after global routing.
