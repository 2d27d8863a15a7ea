# Silchar-RFE

Silchar-RFE is the iSER receive framing engine of an 800G RDMA storage NIC, built in ASAP7 at 1.0625 GHz. It takes in-order TCP payload from the NIC's TCP offload engine, removes MPA markers, checks each FPDU's CRC32C, parses the DDP and RDMAP headers, checks steering tags and hands validated placements to the host DMA engine on four AXI4 write ports. Four identical slices (the hardened partition `rfe_slice`, placed four times) each take one 256-bit beat per cycle, and the top `rfe_top` holds the 1,024-entry steering-tag table, the write ports, the notification path and the APB registers. Two revisions are delivered: A0, and B0, a metal-only respin of A0.

![The top of run t11 after routing: four slices under the power mesh along the north edge, the table banks upright in the south strip](runs/rfe_top_route_2.png)

The design is not signed off. RTL freeze is declared at commit 404b89f: every later change to rtl/ must name, in its commit, the report, review finding or failing test that calls for it. All twelve bench runs pass on the frozen RTL at the top, on A0 and on B0, and coverage passes at both levels.

Both levels have a GDS, built from RTL that predates the freeze: the slice in run s7 (commit fb2adb1) with a whole sign-off run, and the top in run t11 (commit ca8c9f2) with sign-off of its timing, layout, logic and crossings, DRC and LVS left out. Both fail on timing, the slice also on clock skew, slew, IR drop and the match of its netlist to the RTL; each miss stands in signoff/pending with its figure. On the frozen RTL the top places at -37.1 ps (run t19), within the goal of -47 ps, and the slice at -89.8 ps (run s9, -46.5 ps after its tree), outside it; runs s9 and t20 took both through their clock trees for the next pass. No B0 layout exists yet.

## Targets

Measured figures name their run (runs/README.rst) and the commit of the RTL that the run built.

| target | limit | measured |
|---|---|---|
| core clock at SS, 5% OCV, 28 ps setup uncertainty | 941 ps | slice: placed -41.6 ps (s4, b43f09f) and -89.8 ps on the frozen RTL (s9, 881268b), routed -189.8 ps without repair after global routing (s7, sign-off); top: placed -37.1 ps (t19, f396cba), routed -536.7 ps on a loop that f396cba removes (t11, ca8c9f2, sign-off), -370.7 ps after the tree on the frozen RTL (t20) |
| hold at SS and FF, 8 ps uncertainty | met | slice -50 ps at SS and -73 ps at FF on CRC scan inputs (s7, sign-off); top -171 ps at SS from the slices' placement outputs (t11, sign-off) |
| APB clock, modes `func` and `shift` | 100 MHz, asynchronous | sign-off passes sdc, constrained, exceptions and crossings on both levels (s7, t11) |
| port budgets: ingress, host write, update and notification, APB and scan | 425, 612, 375 ps, 4 ns | constrained by `at_mean_arrival`; the slice's port registers spread 118 to 124 ps about their mean against 47 ps (s7, listed) |
| clock skew across a slice boundary | 30 ps | 75 to 215 ps (t7, placement parasitics), listed |
| utilization of `rfe_slice` | 48% | 47.4% routed (s7) |
| utilization of the top's own region | 56% | 17.7% (t6); the upright table banks set the strip's height, see doc/design_review.rst |
| channels between slices | at most 12 um | 0 um, abutted |
| SLVT share of cells | at most 25% at each level | 12.0% in the routed slice (s7); 12.2% at the top (t6) |
| static IR drop | 0.5% in the slice, 2.5% at the top | slice 0.71% on VSS and 0.66% on VDD (s7, sign-off); top 4.61% on VSS and 4.33% on VDD (t11, sign-off); both listed |
| routing layers | M1 to M5 in the slice, to M7 at the top | the routed slice uses M2 to M5 (s7), the routed top M2 to M7 (t11) |
| outline | about 3.5 to 1 | slice 261.36 x 198.72 um, die 1,046.304 x 296.730 um, 3.53 to 1 (t11), goals in signoff/ from RTL freeze |
| spare cells | 2 to 3% of cell area at each level | 2.03% in the routed slice, 2.01 times as dense beside the CRC (s7); 2.22% at the top (t6) |
| steering-tag lookup without a bank conflict | at most 8 cycles | 7 cycles, asserted in the RTL and exercised by the bench run table |
| `bench_ingress_beats_per_cycle` | at least 1.0 | 1.0000 in the bench run workload (s7 sign-off); separate 64-byte writes drain at only 0.40 (listed) |
| coverage, lines and branches | at least 90% | slice 99.4% and 98.7%, top 99.4% and 98.7%, on the frozen RTL (881268b) |
| cells, slice and top | about 26,000 and 15,000 planned | 93,680 logic cells in the slice (s7) and 66,494 at the top (t6), over the planned sizes (listed) |
| B0 changes | at most 30 spare gates, V1 and above | 2 gates in the slice and 4 at the top, tried on the placed A0 databases (runs/b0_trial.rst); no B0 layout or layer comparison yet |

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
make ci        # the checks that CI runs, and the project's test command (about an hour with coverage and mutants)
make model     # the Murphi models, outside CI
make place     # both levels through placement (make rfe_slice-views writes the slice's views for the top)
make gds       # both levels to GDS, the top on the views of the routed slice
make signoff   # gds, then signoff on both levels and the project's own checks
```

The project's own checks cover what `signoff` does not measure: `make checks` (scan shift through every chain of both levels, and the four-state reset simulation), `make check-physical` (SLVT share, spare share and spread, clock insertion and skew, flat timing across the slices, and the B0 layer comparison), and `flow/checks/floorplan.tcl`, which CI runs on the placed slice. Each was seen to fail on a bad input.
