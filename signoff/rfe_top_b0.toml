include = "signoff/rfe_top.limits.toml"
design = "designs/rfe_top_b0.json"
patience = 3

# the top's B0 database is the ECO of the routed A0 top, routed again, and it
# holds the B0 slice
[vars]
top = "build/rfe_top/results/asap7/rfe_top/b0"
slice = "build/rfe_slice/results/asap7/rfe_slice/b0"

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# metal-only change
[frozen]
start = "build/rfe_top/results/asap7/rfe_top/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V0", "M1"]
reason = "B0 rewires four spare AO22 gates on V1 and above, so every cell and everything on M1 and beneath it stays as in A0"

# outline, fixed at RTL freeze (1,046.304 x 296.730 um)
[[goal]]
figure = "die_area_um2"
min = 310468.8
max = 310470.8

[[mode]]
name = "func"
sdc = ["constraints/rfe_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rfe_top.sdc"]

# ports
# The specification budgets the functional ports in func and the scan ports in
# shift. In shift the functional ports keep their func budgets against the
# 10 ns clock, and in func the idle scan ports keep the ingress budget.
[[timing.port]]
name = ["ing*"]
modes = ["shift"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

[[timing.port]]
name = ["dma*"]
modes = ["shift"]
input_ns = [0.0, 0.612]
output_ns = [0.0, 0.612]

[[timing.port]]
name = ["upd_*", "ntf_*"]
modes = ["shift"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.425]

# macros
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "rfe_slice"
lef = "$slice/rfe_slice.lef"
gds = "$slice/6_final.gds"
lib = { slow = "$slice/rfe_slice_slow.lib", typical = "$slice/rfe_slice_typical.lib", fast = "$slice/rfe_slice_fast.lib" }

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flops are swapped for scan flops at the floorplan and stitched after global placement, and the slices' chains are joined to the scan ports then"

# apb bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.req", "u_regs.ack", "u_regs.clk_ready"]
reason = "four-phase request and acknowledge, and the clk-ready level, each through a two-stage rfe_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.req_addr", "u_apb_bridge.req_write", "u_apb_bridge.req_wdata", "u_regs.ack_rdata"]
reason = "request words are loaded only while the request is low and change no earlier than one pclk cycle after it falls, and rfe_regs reads them only in the cycle in which it takes a request that it sees high through its synchronizer; the read word is held from before the acknowledge rises until the request falls"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "each reset is asserted asynchronously into its rfe_reset_sync and leaves it synchronously"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode hands each reset straight past its synchronizer to the registers, so that the tester controls it during scan"
