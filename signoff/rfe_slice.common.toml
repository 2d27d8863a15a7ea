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

# constant outputs and unread inputs
[[allow]]
what = "constant_output"
names = ["evt_data[3]", "evt_data[4]", "evt_data[5]", "evt_data[111]", "evt_data[112]", "evt_data[113]",
         "evt_data[114]", "evt_data[115]", "evt_data[116]", "evt_data[117]", "evt_data[118]", "evt_data[123]",
         "evt_data[124]", "evt_data[125]", "evt_data[126]", "evt_data[127]"]
reason = "the event word shares the notification format: event kinds stop at 4, so kind bit 3 is 0, the slice leaves the slice index at 0 for the top to fill, the run count takes only the low 8 bits of the ring offset field, and the reserved bits are 0"

[[allow]]
what = "unread_input"
names = ["ing_tuser[17]", "ing_tuser[18]", "ing_tuser[19]", "ing_tuser[20]", "ing_tuser[21]", "ing_tuser[22]",
         "ing_tuser[23]", "ing_tuser[24]", "ing_tuser[25]", "ing_tuser[26]", "ing_tuser[27]", "ing_tuser[28]",
         "ing_tuser[29]", "ing_tuser[30]", "ing_tuser[31]", "ing_tuser[32]", "ing_tuser[33]", "ing_tuser[34]",
         "ing_tuser[35]", "ing_tuser[36]", "ing_tuser[37]", "ing_tuser[38]", "ing_tuser[39]", "ing_tuser[40]",
         "ing_tuser[41]", "ing_tuser[42]", "ing_tuser[43]", "ing_tuser[44]", "ing_tuser[45]", "ing_tuser[46]",
         "ing_tuser[47]", "ing_tuser[48]", "ing_tuser[49]", "ing_tuser[50]", "ing_tuser[51]", "ing_tuser[52]",
         "ing_tuser[53]"]
reason = "markers fall every 512 bytes of sequence space, so only the sequence number modulo 512 is read, and a segment ends at tlast, so its length field is not needed"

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
