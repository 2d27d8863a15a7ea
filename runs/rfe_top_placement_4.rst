Top placement 4: port logic by its pins
=======================================

Run t20 took the frozen RTL of the top through its clock tree on the s9
views of the slice and read -370.7 ps on the update port. Runs t21 to t24
found the cause in the placement and changed the placement hook step by
step. All four ran to the tree and were judged there.

Cause
-----

The placer had drawn the update, notification and APB port logic towards
the middle of the strip, where the rest of each unit's logic lies. The gate
that enables the update entry registers sat 480 um east of the west pins,
and upd_valid took 741 ps of wire and buffers to reach the clock gates:

::

   1155.4 v input external delay
   65.6 1255.0 v place33432/A (BUFx12f_ASAP7_75t_SL)
   ...
   130.7 1704.5 v wire33752/A (BUFx12f_ASAP7_75t_SL)
   ...
   1901.8   data arrival time
   -370.7   slack (VIOLATED)

Trials
------

.. list-table::
   :header-rows: 1

   * - run
     - placement hook
     - setup after the tree (ps)
     - worst endpoint
   * - t20
     - none
     - -370.7
     - update entry gate enable
   * - t21
     - west port cells moved, at most three levels, buffers counted
     - -392.8
     - the same: the take gate stayed in the middle, three buffers from the
       pin
   * - t22
     - buffers not counted, and the event logic behind each slice's event
       pins moved under the slice
     - -1,276.6 before repair
     - slice 3's notification write pointer, whose handshake loop then
       spanned the die
   * - t23
     - west port cells only
     - -108.1
     - ``upd_held``, moved west, which also takes the sequencer's
       ``held_drop``, formed from the grant of the bank up to 860 um away
   * - t24
     - a register is moved only where the port reaches it through buffers
       alone
     - -806.1 before repair
     - ``upd_held``, which stayed with the sequencer while its input
       multiplexer went west
   * - t25
     - a gate is moved only with a register or clock gate behind it
     - -705.5 before repair
     - ``upd_ready``, an output's register, moved west while its inputs
       stayed with the sequencer: upd_valid went east and back west through
       14 repeaters
   * - t26
     - only input ports pull their logic west (330 cells on the t20
       database)
     - -62.6 (196 endpoints, -3.3 ns)
     - ``u_write_port1.b_count``, a write port's own path; hold -17.6 ps after
       9,658 buffers

The clock taps of t21 to t23 reached slices 0 and 3 by a trunk of 60 um
hops from the root, estimated at 330 ps against the 266 ps wanted, since no
tree net near those pins was early enough. From t24 the top's hops are 100 um
long, on its M5 to M7 clock layers, and the estimate came within 13 ps of
the wanted time at all four slices.

Each step was judged after the tree, where the reports named the path, and
the hook was tried on the placed database of t20 before the next run. The
event logic of the slices was left with the notification queue (t22): its
entry registers take their clock gate's enable from the queue at the west
end, so moving them under a slice would cross the die twice in one cycle.
t26 went on to routing.
