include = "signoff/rfe_slice.limits.toml"
design = "designs/rfe_slice_b0.json"

# the B0 netlist is synthesized from the patched RTL in build/b0/rtl, and the
# database is the ECO of the routed A0 slice, routed again
[files]
synth = "build/rfe_slice/results/asap7/rfe_slice/b0/1_2_yosys.v"
odb = "build/rfe_slice/results/asap7/rfe_slice/b0/6_final.odb"
gds = "build/rfe_slice/results/asap7/rfe_slice/b0/6_final.gds"

# metal-only change
[frozen]
start = "build/rfe_slice/results/asap7/rfe_slice/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1"]
reason = "B0 rewires two spare cells, an inverter and a buffer, on V1 and above, so every cell and everything on M1 and beneath it stays as in A0"

# outline, fixed at RTL freeze (261.36 x 198.72 um)
[[goal]]
figure = "die_area_um2"
min = 51936.5
max = 51938.5

[[mode]]
name = "func"
sdc = ["constraints/rfe_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_slice.sdc"]

[[macro]]
name = "fakeram_256x128"

# ports
# every slice port is driven and loaded at the top as at a top port, the
# ingress arrives 485 ps into the cycle, and every other boundary signal
# leaves the slice by 40% of the period
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["ing_*"]
modes = ["func"]
input_ns = [0.0, 0.485]
output_ns = [0.0, 0.485]

[[timing.port]]
name = ["rst_n", "scan_in*", "scan_out*", "lkq_*", "lkr_*", "plc_*", "evt_*", "cfg_*", "sts*"]
modes = ["func"]
input_ns = [0.0, 0.5646]
output_ns = [0.0, 0.5646]

[[timing.port]]
name = ["ing_*", "rst_n", "scan_en", "scan_in*", "scan_out*", "lkq_*", "lkr_*", "plc_*", "evt_*", "cfg_*", "sts*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops at the floorplan and stitched after global placement"
