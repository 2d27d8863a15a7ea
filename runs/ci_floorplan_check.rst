CI floorplan check at detailed placement
========================================

CI ran the floorplan check on the slice after global placement
(``3_3_place_gp.odb``), where the grid part always failed, and a pending row
for the whole step passed every other failure with it. The check now runs
after detailed placement, where the cells are legal. These runs decided the
stage. Each flow ran with four cores on the shared machine.

Stage and time
--------------

The slice's CI flow spent these times per step (seconds):

.. list-table::
   :header-rows: 1

   * - steps
     - first run
     - CI steps run
   * - synthesis to ``3_3_place_gp``
     - 639
     - 766
   * - ``3_4_place_resized``
     - 47
     - 49
   * - ``3_5_place_dp``
     - 101
     - 112
   * - whole flow
     - 803
     - 927

Detailed placement adds about two and a half minutes. The CI steps
``slice-place``, ``early-slice`` (109 s) and ``floorplan-slice`` (137 s)
took 1,064 s together, so the step stays within CI's 20 minutes.

Check results
-------------

On the same placement the check read::

   3_3_place_gp   fail: grid of VSS: PSM-0069
                  fail: grid of VDD: PSM-0069
   3_5_place_dp   fail: 10 cell supply pins are not on a supply net

The ten pins belong to five buffers that repair adds at ``3_4_place_resized``
(``u_crc32c/wire13339`` and four more), which the slice joined to the supplies
only in its clock tree hook. The slice now runs ``global_connect`` after
detailed placement, as the top already did, and the check then passes::

   utilization rfe_slice level 44.13%
   utilization 44.13% within the placed band of 38.7 to 44.4%
   chain 0: 2389 flops
   FLOORPLAN PASS rfe_slice

The top, placed to ``3_5_place_dp`` on the views of that slice, was held to
the check for the first time. The check lost all eight of the top's chains,
because repair strings four or more repeaters on the long scan hops and the
tracer gave up after four. With the limit at 32 every chain is found (2,540
or 2,541 flops on chains 0 to 6, 102 on chain 7), and the top fails only on
its region utilization, the listed miss::

   utilization rfe_top region 20.29% of 101334.5 um2 outside 4 partitions
   fail utilization: 20.29% outside the placed band of 45.2 to 51.9%

The channel check reads 0.000 um between each pair of slices on the top's
floorplan.

Not run
-------

No routed database of either level was built here, so the routed band of
the check, which ``make signoff`` applies to the final databases, was seen
only to fail on the placed slice (44.13% outside 46.0 to 50.0%).
