include = ["signoff/rfe_top.limits.toml", "signoff/rfe_top.bumps.toml", "signoff/rfe_top.common.toml"]
design = "designs/rfe_top_b0.json"

# the top's B0 database is the ECO of the routed A0 top, routed again, and it
# holds the B0 slice
[vars]
top = "build/rfe_top/results/asap7/rfe_top/b0"
slice = "build/rfe_slice/results/asap7/rfe_slice/b0"

# metal-only change
[frozen]
start = "build/rfe_top/results/asap7/rfe_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1"]
reason = "B0 rewires four spare AO22 gates on V1 and above, so every cell and everything on M1 and beneath it stays as in A0"
