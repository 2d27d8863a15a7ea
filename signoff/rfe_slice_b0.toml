include = ["signoff/rfe_slice.limits.toml", "signoff/rfe_slice.common.toml"]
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
