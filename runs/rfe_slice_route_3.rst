Slice route 3: clock wires, gate balance and the frozen RTL
============================================================

Run s9 took the frozen RTL (881268b) through its clock tree at -46.5 ps, and
repair after global routing then stalled in hold repair at -192.9 ps on the
data inputs of a staging SRAM. Run s10 added the finished-run count fix to
``rfe_place`` and moved clock wires to M4 and M5, and run s11 changed the
tree builder's settings. s11 met setup and hold at global route.

Cause at the SRAMs
------------------

The global-route parasitics of s9, read again in a scratch session, put
191.8 ps on the unbuffered wire between a tree buffer and the SRAM's own
clock tap buffer. The placement estimate, which uses M5 for clock nets, had
given it about 15 ps, and the router had put it on M2 and M3:

::

   180.8 ^ clkbuf_4_4_0_clk/Y (BUFx8_ASAP7_75t_L)
   191.8  372.5 ^ u_staging/g_bank[0].u_high/u_ram_clock_tap/A (BUFx12f_ASAP7_75t_L)
   ...
   -157.2   slack (VIOLATED)

Clock nets are now routed on M4 and M5 in the slice and M5 to M7 at the top
(``set_routing_layers -clock`` before global routing), and a tap wire or a
trunk hop is at most 60 um long.

Cause of the hold repair's leftovers
------------------------------------

With those fixes s10 met setup after the tree (+0.06 ps), but hold repair
after the tree stopped at -74.6 ps after 11,456 buffers, on scan inputs in the
CRC. The neighbours on a chain were clocked 137 ps apart at FF: a free spare
flop at 201.9 ps and a gated CRC register at 338.5 ps, behind a 67.6 ps tree
wire and the gate's own 24 ps. The tree builder had run with
``-no_insertion_delay``, so it balanced each gate's clock pin, not the
registers behind it. The same cause gave run s7 its 124 ps of port skew.

s11 drops that flag and adds ``-balance_levels``. The SRAM clock pins stay off
the clock net while the tree is built, so their large view latencies do not
enter the balance.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup after tree (ps)
     - hold buffers after tree
     - hold after tree (ps)
     - setup at global route (ps)
     - hold at global route (ps)
     - overflow
   * - s9
     - -46.5
     - 11,114
     - +3.7
     - -97.1, repair stalled
     - -212.5 before repair, -192.9 when stopped
     - 0
   * - s10
     - +0.06
     - 11,456
     - -74.6
     - not run
     - not run
     - not run
   * - s11
     - +0.02
     - 586
     - -18.2
     - -4.2 (one endpoint)
     - +10.0 (1,868 buffers)
     - 0

Repair at global route took 25 minutes in s11. M5 carries only 4.2% of the
routing demand there, which leaves room for denser supply straps.
