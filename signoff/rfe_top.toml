include = ["signoff/rfe_top.limits.toml", "signoff/rfe_top.bumps.toml", "signoff/rfe_top.common.toml"]
design = "designs/rfe_top.json"

[vars]
top = "build/rfe_top/results/asap7/rfe_top/base"
slice = "build/rfe_slice/results/asap7/rfe_slice/base"

# sts[7], which the A0 slice ties low
[[crossing]]
scheme = "static"
from = ["u_slice*.sts"]
to = ["u_regs.sts_in"]
modes = ["func"]
reason = "the A0 slice ties sts[7] low, so it never changes"
