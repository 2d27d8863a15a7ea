include = ["signoff/rfe_slice.limits.toml", "signoff/rfe_slice.common.toml"]
design = "designs/rfe_slice.json"

[files]
synth = "build/rfe_slice/results/asap7/rfe_slice/base/1_2_yosys.v"
odb = "build/rfe_slice/results/asap7/rfe_slice/base/6_final.odb"
gds = "build/rfe_slice/results/asap7/rfe_slice/base/6_final.gds"

# constant outputs of A0
[[allow]]
what = "constant_output"
names = ["sts[7]"]
reason = "A0 ties the marker disagreement bit low, and B0 drives it from the registered disagreement strobe"
