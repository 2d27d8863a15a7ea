Slice route, run s7
===================

Run s7 took the slice of commit fb2adb1 (RTL as in b43f09f) from synthesis
to GDS on the grown outline of 261.36 x 198.72 um, with each SRAM clock pin
tapped by a buffer of its own. It is the slice's first GDS. Repair after
global routing was still skipped, and the routed database was to be repaired
by a stage of its own, which failed, so the GDS carries the timing of the
detailed route.

Clock tree
----------

The SRAM taps came within 11 ps of the wanted arrival, 40 ps ahead of the
registers on each SRAM's address pins:

::

   rfe: u_ctx_cache/u_ctx_ram/u_ram clocked from clknet_6_28_0_clk, pin estimated at 369.6 ps, wanted at 360.7 ps
   rfe: u_staging/g_bank\[1\].u_high/u_ram clocked from clknet_4_10_0_clk, pin estimated at 329.0 ps, wanted at 340.0 ps

The project's clock check on the tree read 340.5, 442.9 and 596.2 ps of
insertion (minimum, mean, maximum) at SS and 213.5, 276.5 and 419.2 ps at FF,
with the port registers from -61.9 to +147.5 ps about the mean at SS.
Repair after the tree ended at -26.6 ps of setup (9 endpoints) and inserted
12,217 hold buffers (+3.8% of area), leaving -67.6 ps against the 10 ps hold
margin on scan inputs in the CRC.

Routing
-------

The global router ended without overflow after the outline grew (33 gcells
in run s2), with M2 at 43%, M3 at 35%, M4 at 28% and M5 at 4% of its
capacity. The detailed router took 56 minutes on eight threads and 42.7 GB
at its peak, so it must run alone on this machine:

.. list-table::
   :header-rows: 1

   * - pass
     - violations
     - minutes
     - memory (GB)
   * - 0
     - 41,397
     - 16.7
     - 38.8
   * - 1
     - 6,090
     - 16.7
     - 39.8
   * - 2
     - 4,545
     - 9.6
     - 38.9
   * - 3
     - 163
     - 4.4
     - 37.1
   * - 4 to 7
     - 15, 1, 1, 0
     - 0.8
     - 36.3

The first pass had most of its violations on M2 (12,864 end-of-line
keep-outs, 6,830 rechecks and 4,604 shorts), where pin access crowds.
The routed design has 24,154 um2 of cells and SRAMs, 47.4% of the core.
``rfe_slice_route_2.png`` shows the final layout of s7, drawn with
``flow/common/picture.py`` from its DEF: the context SRAM in the north-west,
the two staging pairs and the filled rows around them.

Routed timing
-------------

Extracted with OpenRCX, the routed slice reads much worse than the
estimates that the repair after the tree worked on:

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - after the tree, placement parasitics
     - -26.6
     - -0.13
     - -57.6
   * - routed, extracted
     - -189.8
     - -46.7 (948 endpoints)
     - -73.1

The worst endpoints are clock gate enables in the CRC
(``u_crc32c/u_defer_gate/u_icg_split3/ENA``) and the placement rotator
registers (``u_place/e2_rot``).

Repair of the routed database
-----------------------------

A stage between the detailed route and the fill was to read the extracted
parasitics, run the resizer and route the changed nets again. Every form of
it stopped in the resizer's first moves. With the global routes rebuilt from
the database:

::

   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_place/place13139/Y' and net 'u_place/net13137' at grid (35055, 55005): found route to 1 pins, expected 84

Without global routes, and with the guides cleared from the database, the
resizer's first cell swap crashed in the global router's database callback:

::

   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin
    4# odb::dbInst::swapMaster(odb::dbMaster*) in /usr/local/bin/openroad.bin
    5# rsz::BaseMove::replaceCell(sta::Instance*, sta::LibertyCell const*) in /usr/local/bin/openroad.bin

The stage was dropped, and the repair after global routing is switched on
again for the next run (commit 46f02cd), which takes about 50 minutes but
repairs on the global routes that the detailed router then follows. Run s8
took s7's tree through that repair and read -41.8 ps of setup (26
endpoints) and -24.9 ps of hold against its 10 ps margin on global-route
parasitics; it was stopped before writing its database, to give the machine
to the top's detailed route. Run s9 built the frozen RTL (881268b) to its
tree at -46.5 ps, and its repair at global route read -97.1 ps (368
endpoints) and then stalled in hold repair at -192.9 ps on the data inputs of
a staging SRAM (``u_staging/g_bank[0].u_high/u_ram/wd_in``), whose clock tap
serves the address registers' arrival, not the data registers'. It was
stopped at the end of the session.

Not checked
-----------

No repair reached the routed database, so the GDS of s7 misses setup by
about 190 ps and hold by about 73 ps at the corners named above. The RTL of
s7 predates the fixes of the drops and tags faults.
