# Silchar-RFE

Silchar-RFE is the iSER receive framing engine of an 800G RDMA storage NIC, built in ASAP7 at 1.0625 GHz. It takes in-order TCP payload from the NIC's TCP offload engine, removes MPA markers, checks each FPDU's CRC32C, parses the DDP and RDMAP headers, checks steering tags and hands validated placements to the host DMA engine on four AXI4 write ports. Four identical slices (the hardened partition `rfe_slice`, placed four times) each take one 256-bit beat per cycle, and the top `rfe_top` holds the 1,024-entry steering-tag table, the write ports, the notification path and the APB registers. Two revisions are delivered: A0, and B0, a metal-only respin of A0.

![The top of run t26 after routing: four slices under the power mesh along the north edge, the table banks upright in the south strip](runs/rfe_top_route_3.png)

The design is not signed off. RTL freeze is declared at commit 404b89f, and every later change to rtl/ names in its commit the report or failing test that calls for it. The bench runs stalls, status, rates and apb hold cases of functional faults found at the top ports, and every case passes from commit 68ee90e. On the RTL of commit 33123a3, signoff's coverage reads 99.3% of lines and 98.3% of branches in the slice and 99.2% and 98.3% at the top, and its mutants catch 26 of 30 drawn at each level, and 18 of 20 in control logic in the slice and 19 of 20 at the top (run cov17).

No layout of the current RTL has finished. The last finished layouts are the slice of run s24 (RTL of commit e80927c) and the top of run t29 (RTL of commit e80927c, on the slice of run s13, RTL of commit 9fb2562). Both were built before the RTL mends that the bench's runs stalls, status, rates and apb hold, so those layouts still carry the defects that the mends removed: a ring run whose notification never comes and deadlocks the slice, a write error reported on another message's notification, a ring entry larger than the ring that stops the slice, a connection command that holds APB while its slice waits for ring room, an APB read never answered after `presetn` alone, a slice stopped by a segment of six 8-byte FPDUs, a connection lost after a segment holding only marker bytes, CRC verdicts crossing between connections, an untagged FPDU with the wrong queue number placed with status 0, a Send with Invalidate that invalidates its STag at its first FPDU, and the lower notification, short-write and long-write rates and the cost of a context cache miss with four entries. s24 misses setup by 150.8 ps at SS, slew on 440 to 561 pins and port skew (runs/rfe_slice_route_11.rst), and t29 misses setup by 325.7 ps and hold by 107.0 ps (runs/rfe_top_route_7.rst).

The current RTL (commit 33123a3) is being laid out. Its slice (run s32) reads -2.8 ps of setup and +10.8 ps of hold after its repairs at global routing, with no overflow and no pin over the slew limit, and ends detailed routing with 0 violations; its hold and slew round stopped on a pin without an access point in each of its three tries, so it has no final database and sign-off has not read it (runs/rfe_slice_route_15.rst). Its top, on s32's tree-stage views with each write port's pins under its slice's placement pins (run t42), reads -69.9 ps of setup and -40.8 ps of hold against a 15 ps margin after the tree, and global routing ends with no overflow (runs/rfe_top_placement_7.rst); it has not been routed. No B0 layout exists (runs/b0_trial.rst).

## Targets

Measured figures name their run (runs/README.rst) and the commit of the RTL that the run built.

| target | limit | measured |
|---|---|---|
| core clock at SS, 5% OCV, 28 ps setup uncertainty | 941 ps | slice: -92.0 ps at sign-off (s13, 9fb2562), -150.8 ps at sign-off (s24, e80927c); -118.5 ps routed and extracted in the flow (s29, 0d9753e); -2.7 ps after repair at global route, -44.2 ps routed before threshold swaps and -7.1 ps at sign-off after them (s30, 33123a3, signoff --only timing); -2.8 ps after repair at global route (s32, 33123a3); top: -71.4 ps after the tree (t33, e80927c), -325.7 ps routed (t29, sign-off), -56.4 ps after the tree on s28's tree-stage views (t38, 0d9753e), -69.9 ps after the tree on s32's tree-stage views (t42, 33123a3) |
| hold at SS and FF, 8 ps uncertainty | met | slice met, +3.7 ps (s13, sign-off); -9.7 ps at FF without the hold round (s30, signoff --only timing); top -107.0 ps routed (t29, sign-off), -36.8 ps after the tree (t30), -36.8 ps beyond the 15 ps margin after the tree (t38); slice +10.8 ps after repair at global route (s32); top -25.8 ps beyond the 15 ps margin after the tree (t42) |
| APB clock, modes `func` and `shift` | 100 MHz, asynchronous | sign-off passes sdc, constrained, exceptions and crossings on both levels (s7, t11) |
| port budgets: ingress, host write, update and notification, APB and scan | 425, 612, 375 ps, 4 ns | constrained by `at_mean_arrival`; the slice's port registers lie within 47 ps of their mean (s11 and s30, sign-off) |
| clock skew across a slice boundary | 30 ps | 75 to 215 ps (t7, placement parasitics), listed |
| utilization of `rfe_slice` | 48% | 48.7%: 17,799 um2 of cells and 7,022 um2 of SRAM in 50,948 um2 of core (s13, floorplan check run by hand on the routed slice); 47.19% in CI's slice at detailed placement on the current RTL, over its band of 38.7 to 44.4% (eight cache entries and deeper placement queues, listed) |
| utilization of the top's own region | 56% | 17.7% (t6), 20.3% at detailed placement on CI's slice views (commit 31cf9ec); the upright table banks set the strip's height, see doc/design_review.rst (listed) |
| channels between slices | at most 12 um | 0 um, abutted (channel check on the top's floorplan, commit 31cf9ec) |
| SLVT share of cells | at most 25% at each level | 13.4% in the routed slice (s13); 6.4% in the routed top (t26) |
| static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.20% with M5 straps at 2.7 um (s13, sign-off), 0.77% with 5.4 um (s11); top 0.50% on VDD and 0.64% on VSS with the M7 to M9 grid of commit d338214 (t29 on the s13 slice, sign-off), 2.98% and 2.75% with the earlier mesh (t26) |
| routing layers | M1 to M5 in the slice, to M7 at the top | the routed slice uses M2 to M5 (s13), the routed top M2 to M7 (t26) |
| outline | about 3.5 to 1 | slice 261.36 x 198.72 um, die 1,046.304 x 296.730 um, 3.53 to 1 (t11), goals in signoff/ from RTL freeze |
| spare cells | 2 to 3% of cell area at each level | 1.95% in the routed slice, 1.94 times as dense beside the CRC (s13, listed), 2.67% after the tree with 3% placed (s14); 2.29% in the routed top, 1.58 times as dense beside the banks (t26) |
| steering-tag lookup without a bank conflict | at most 8 cycles | 7 cycles, asserted in the RTL and exercised by the bench run table |
| `bench_ingress_beats_per_cycle` | at least 1.0 | 1 in the bench run workload, and in the bench run rates for separate 64-byte RDMA Writes at host offset 0, for long Writes in FPDUs of 88, 146, 240 and 526 bytes and for Writes of two 240-byte FPDUs each (RTL of 33123a3, bench of 36ea3c6, signoff --only lock,design,bench) |
| coverage, lines and branches | at least 90% | slice 99.3% and 98.3%, top 99.2% and 98.3% (RTL of 33123a3, run cov17) |
| mutants caught, all and control logic | 26 of 30 and 14 of 20 | slice 26 and 18, top 26 and 19 (RTL of 33123a3, run cov17, and again with the bench of 36ea3c6, run cov18); survivors listed in signoff/pending |
| cells, slice and top | about 26,000 and 15,000 planned | 94,121 logic cells in the slice (s13) and 69,034 at the top (t11), over the planned sizes (listed) |
| B0 changes | at most 30 spare gates, V1 and above | 2 gates in the slice and 4 at the top, tried on the placed A0 databases (runs/b0_trial.rst); the slice's applied to the routed s11, whose detailed route did not finish; no B0 layout or layer comparison yet |

## Documents

- doc/specification.rst: the plan, with its framing rules, floorplan, clocking, resets, budgets and the B0 revision
- doc/interface.rst: ports, formats and registers
- doc/design_review.rst: the review of the plan
- doc/integration.rst: what chip integration needs

## Tools

The project builds from its own checkout with the installed tools:

- OpenROAD-flow-scripts (in `$FLOW_HOME`), with OpenROAD, OpenSTA and Yosys with its slang front end
- Verilator, for the testbench and the scan shift simulation, and Icarus Verilog, for the four-state reset simulation
- Rumur (Debian package `rumur`) and a C compiler, for the Murphi models under `make model`
- KLayout, for GDS and layout pictures
- the installed `signoff` command, which is the project's sign-off, configured in signoff/ for each level; only SIGNOFF PASS counts as signed off

## Use

```
make ci        # the checks that CI runs, and the project's test command (about 35 minutes with coverage and mutants)
make model     # the Murphi models, outside CI
make place     # both levels through placement (make rfe_slice-views writes the slice's views for the top)
make gds       # both levels to GDS, the top on the views of the routed slice
make signoff   # gds, then signoff on both levels and the project's own checks
```

A work folder kept from an earlier checkout resumes from the first stage whose inputs changed in content, since each level's make steps date the unchanged inputs back before the results (flow/restamp.py).

The project's own checks cover what `signoff` does not measure: `make checks` (scan shift through every chain of both levels, and the four-state reset simulation), and `make check-physical` (the floorplan check of each level, the channels between the slices, SLVT share, spare share and spread, clock insertion and skew, flat timing across the slices, and the B0 layer comparison). The floorplan check (flow/checks/floorplan.tcl) holds utilization, macro orientation and keep-outs, pin sides, supplies and grid, scan chains and routing layers to their targets; `make signoff` runs it on the final databases, and CI on the slice at detailed placement. A CI step of an own check fails on every failed item that signoff/pending does not list under the step's key (`rfe_slice_floorplan/ITEM`), and on a row there that names no failed item. Each check was seen to fail on a bad input.
