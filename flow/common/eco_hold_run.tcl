# session of the hold and slew round, started by make on the detailed router's
# result, which it writes back as the route stage's database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# router arguments of the flow's detailed route stage
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1 -drc_report_iter_step 5"
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_2_eco_hold_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_hold_maze.log] \
  $additional_args]

source [file join [file dirname [info script]] eco_hold.tcl]

if {![design_is_routed]} {
  error "eco_hold: the design has unrouted nets"
}
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
close [open $::env(RESULTS_DIR)/eco_hold/routed w]
