patience = 3

[files]
synth = "$top/1_2_yosys.v"
odb = "$top/6_final.odb"
gds = "$top/6_final.gds"

# outline, fixed at RTL freeze (1,046.304 x 296.730 um)
[[goal]]
figure = "die_area_um2"
min = 310468.8
max = 310470.8

# ingress rate behind a one-beat segment, from the bench run framing
[[goal]]
figure = "bench_segment_after_short_beats_per_cycle"
min = 1.0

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

# constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["dma0_awburst[0]", "dma0_awburst[1]", "dma1_awburst[0]", "dma1_awburst[1]", "dma2_awburst[0]",
         "dma2_awburst[1]", "dma3_awburst[0]", "dma3_awburst[1]", "dma0_awsize[0]",
         "dma0_awsize[1]", "dma0_awsize[2]", "dma1_awsize[0]", "dma1_awsize[1]", "dma1_awsize[2]",
         "dma2_awsize[0]", "dma2_awsize[1]", "dma2_awsize[2]", "dma3_awsize[0]", "dma3_awsize[1]",
         "dma3_awsize[2]"]
reason = "every burst is INCR of 32-byte beats, so AWBURST and AWSIZE are fixed"

[[allow]]
what = "constant_output"
names = ["ntf_data[123]", "ntf_data[124]", "ntf_data[125]", "ntf_data[126]", "ntf_data[127]"]
reason = "the reserved bits of the notification word are 0"

[[allow]]
what = "constant_output"
names = ["ntf_data[3]"]
reason = "notification kinds run from 1 to 4, so the top bit of the kind field is 0"

[[allow]]
what = "unread_input"
names = ["upd_data[140]", "upd_data[141]", "upd_data[142]", "upd_data[143]", "upd_data[144]",
         "upd_data[145]", "upd_data[146]", "upd_data[147]", "upd_data[148]", "upd_data[149]",
         "upd_data[150]", "upd_data[151]", "upd_data[152]", "upd_data[153]", "upd_data[154]",
         "upd_data[155]", "upd_data[156]", "upd_data[157]", "upd_data[158]", "upd_data[159]"]
reason = "bits 159 to 140 of the update word are reserved and ignored"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the bridge takes a transfer in its setup phase and holds it until PREADY, so the access phase needs no PENABLE"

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

# slice boundary
# the slice's tied outputs have no clock in its timing view, so they read as
# asynchronous at the top
[[crossing]]
scheme = "static"
from = ["u_slice*.evt_data"]
to = ["u_notify.g_slice[*].ring"]
modes = ["func"]
reason = "the slice ties bit 3 of the event word low, which the ring pointers read, so it never changes"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "the scan inputs carry data only in shift; in func scan_en holds every scan flop on its functional input, and their path has a setup false path with its reason in the constraints"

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

# coverage
[[coverage.exclude]]
module = "rfe_table_update"
text = ["default: begin"]
reason = "the state register is loaded only with its four named codes, so no input reaches the default arm"
