# the detailed router's own result, from which the hold and slew round starts
# in a session of its own: the router's process keeps about 44 GB after its
# last pass, so a second route in it runs out of memory (run s30)
orfs_write_db $::env(RESULTS_DIR)/5_2_route_drt.odb
file delete -force $::env(RESULTS_DIR)/eco_hold
