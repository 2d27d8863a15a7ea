if {[info exists ::rfe_mode]} {
  set mode $::rfe_mode
} elseif {[info exists ::env(SIGNOFF_MODE)] && $::env(SIGNOFF_MODE) ne ""} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "rfe_slice.sdc: unknown mode $mode"
}

# clock
if {$mode eq "func"} {
  set period 941
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the staging and context SRAMs have a typical view only, so they get 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# drivers and loads
# timing views are written without the driver, because write_timing_model
# would fold its delay into every arc of the view
set timing_view 0
if {[info exists ::rfe_timing_view]} {
  set timing_view $::rfe_timing_view
} elseif {[info exists ::env(RFE_TIMING_VIEW)] && $::env(RFE_TIMING_VIEW) ne ""} {
  set timing_view $::env(RFE_TIMING_VIEW)
}
if {!$timing_view} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# test controls
# the flow leaves both free, because the resizer skips nets under case
# analysis and their buffer trees kept the slews of placement once routed
set free_test_controls [expr {[info exists ::env(RFE_FREE_TEST_CONTROLS)] && $::env(RFE_FREE_TEST_CONTROLS) eq "1"}]
if {$mode eq "func" && !$free_test_controls} {
  # func keeps the clock gates live and the scan muxes on their data inputs
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # shift forces every clock gate open, and scan_en stays timed so that
  # shift and capture are both checked at the shift clock
  set_case_analysis 1 [get_ports test_mode]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# ingress stream
# the top feeds it through from its own port, 425 ps plus 60 ps of buffer and
# wire, and in shift it counts as any other boundary signal
if {$mode eq "func"} {
  set ingress_budget 485
} else {
  set ingress_budget [expr {0.6 * $period}]
}
set ingress_inputs [get_ports {ing_tvalid ing_tdata[*] ing_tkeep[*] ing_tlast ing_tuser[*]}]
set_input_delay {*}$outside -max $ingress_budget $ingress_inputs
set_input_delay {*}$outside -min 0 $ingress_inputs
set_output_delay {*}$outside -max $ingress_budget [get_ports ing_tready]
set_output_delay {*}$outside -min 0 [get_ports ing_tready]

# slice to top
# every such signal runs flop to flop across the boundary, and the top's
# side takes 60% of the period
set boundary_budget [expr {0.6 * $period}]
set boundary_inputs [get_ports {rst_n lkq_ready lkr_* plc_ready evt_ready cfg_valid cfg_write cfg_conn[*] cfg_field[*] cfg_wdata[*]}]
set boundary_outputs [get_ports {lkq_valid lkq_op lkq_stag[*] lkq_to[*] lkq_len[*] lkq_pd[*] plc_valid plc_first plc_last plc_kind[*] plc_addr[*] plc_len[*] plc_data[*] plc_bytes[*] plc_lookups[*] evt_valid evt_data[*] cfg_ready cfg_rvalid cfg_rdata[*] sts[*]}]
set_input_delay {*}$outside -max $boundary_budget $boundary_inputs
set_input_delay {*}$outside -min 0 $boundary_inputs
set_output_delay {*}$outside -max $boundary_budget $boundary_outputs
set_output_delay {*}$outside -min 0 $boundary_outputs

# scan
# the chain ends are live flops in func too, so the scan ports keep the
# boundary budget in both modes
if {$mode eq "shift"} {
  set scan_inputs [get_ports {scan_in[*] scan_en}]
} else {
  set scan_inputs [get_ports {scan_in[*]}]
}
set_input_delay {*}$outside -max $boundary_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $boundary_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
