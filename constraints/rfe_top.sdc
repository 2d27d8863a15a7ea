source /opt/signoff/sdc.tcl

set mode func
if {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "rfe_top.sdc: unknown mode $mode"
}

# clocks
if {$mode eq "func"} {
  set clk_period 941
} else {
  set clk_period 10000
}
set pclk_period 10000

create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# test controls
# the flow leaves both free, because the resizer skips nets under case
# analysis and their buffer trees kept the slews of placement once routed
set free_test_controls [expr {[info exists ::env(RFE_FREE_TEST_CONTROLS)] && $::env(RFE_FREE_TEST_CONTROLS) eq "1"}]
if {$mode eq "func" && !$free_test_controls} {
  # func holds scan shift and the clock gate test enables off
  set_case_analysis 0 [get_ports {test_mode scan_en}]
} elseif {$mode eq "shift"} {
  # shift holds every scan mux on its scan input and every clock gate open
  set_case_analysis 1 [get_ports {test_mode scan_en}]
}

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# the table banks have a typical view only, so they get 10% in place of 5%
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x128]

# ingress stream
set clk_outside [at_mean_arrival clk]

set ingress_in [get_ports {ing*_tvalid ing*_tdata[*] ing*_tkeep[*] ing*_tlast ing*_tuser[*]}]
set ingress_out [get_ports ing*_tready]
set_input_delay {*}$clk_outside -max 425 $ingress_in
set_input_delay {*}$clk_outside -min 0 $ingress_in
set_output_delay {*}$clk_outside -max 425 $ingress_out
set_output_delay {*}$clk_outside -min 0 $ingress_out

# host write ports
set dma_in [get_ports {dma*_awready dma*_wready dma*_bvalid dma*_bresp[*]}]
set dma_out [get_ports {dma*_awvalid dma*_awaddr[*] dma*_awlen[*] dma*_awsize[*] dma*_awburst[*]
  dma*_wvalid dma*_wdata[*] dma*_wstrb[*] dma*_wlast dma*_bready}]
set_input_delay {*}$clk_outside -max 612 $dma_in
set_input_delay {*}$clk_outside -min 0 $dma_in
set_output_delay {*}$clk_outside -max 612 $dma_out
set_output_delay {*}$clk_outside -min 0 $dma_out

# update and notification ports
set table_in [get_ports {upd_valid upd_data[*] ntf_ready}]
set table_out [get_ports {upd_ready ntf_valid ntf_data[*]}]
set_input_delay {*}$clk_outside -max 375 $table_in
set_input_delay {*}$clk_outside -min 0 $table_in
set_output_delay {*}$clk_outside -max 375 $table_out
set_output_delay {*}$clk_outside -min 0 $table_out

# apb
set pclk_outside [at_mean_arrival pclk]

set apb_in [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_out [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$pclk_outside -max 4000 $apb_in
set_input_delay {*}$pclk_outside -min 0 $apb_in
set_output_delay {*}$pclk_outside -max 4000 $apb_out
set_output_delay {*}$pclk_outside -min 0 $apb_out

# scan
# top chain 7 holds the pclk registers and every other chain is on clk, so
# that no chain changes clock. in func the scan ports only idle, and they keep
# the ingress budget, since the slice chains pass the top as the ingress does
set pclk_chain 7
set scan_clk_in {}
set scan_clk_out {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[$pclk_chain\]"} {
    lappend scan_clk_in $port
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[$pclk_chain\]"} {
    lappend scan_clk_out $port
  }
}
set scan_pclk_in [get_ports "scan_in\[$pclk_chain\]"]
set scan_pclk_out [get_ports "scan_out\[$pclk_chain\]"]
if {$mode eq "shift"} {
  set scan_budget 4000
} else {
  set scan_budget 425
}
set_input_delay {*}$clk_outside -max $scan_budget $scan_clk_in
set_input_delay {*}$clk_outside -min 0 $scan_clk_in
set_output_delay {*}$clk_outside -max $scan_budget $scan_clk_out
set_output_delay {*}$clk_outside -min 0 $scan_clk_out
set_input_delay {*}$pclk_outside -max $scan_budget $scan_pclk_in
set_input_delay {*}$pclk_outside -min 0 $scan_pclk_in
set_output_delay {*}$pclk_outside -max $scan_budget $scan_pclk_out
set_output_delay {*}$pclk_outside -min 0 $scan_pclk_out

# the tester drives and samples the chains only in shift. in func the scan
# ports carry values that nobody samples, and a slice chain crosses up to
# 1,000 um of die to its west edge port, so their setup is not timed there.
# hold stays timed in both modes
if {$mode eq "func"} {
  set_false_path -setup -from [get_ports {scan_in[*]}]
  set_false_path -setup -to [get_ports {scan_out[*]}]
}

# resets
# rst_n and presetn are asserted asynchronously into their reset
# synchronizers. each is bounded to one period of its own clock from the pin,
# and has no hold check because the synchronizer takes any arrival
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# clk and pclk crossings
# the apb bridge holds its request words before the four-phase request rises,
# and rfe_regs holds the read word before the acknowledge rises. each level then
# passes two synchronizer stages, so every crossing path is bounded to one clk
# period, the shorter of the two, and has no hold check between the
# asynchronous clocks
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
