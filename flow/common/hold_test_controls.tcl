# test controls
# the timing-driven placer repairs as it goes, and with test_mode and scan_en
# free it gave scan_en a tree of its own (1,817 buffers more than run s11 at
# global placement, run s12b). both are held here, for this stage only, so
# that the placement hooks build their trees first
set_case_analysis 0 [get_ports {test_mode scan_en}]
