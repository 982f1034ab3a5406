source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(LAYER_PARASITICS_FILE)

# SHIFT MODE ALONE
# The shift constraints are read in a session of their own, because their input delays count from clk where
# the functional ones count the AXI4-Lite ports from axi_clk, and a port's referenced delay cannot be replaced.
# scan_en is then freed again: OpenSTA passes no edge through the clock gate while its test enable is held at 1,
# and the AXI4-Lite registers would go untimed. Both paths of every scan mux are then held to the shift delays.
set ::clock_tree_built 1
source $::env(SHIFT_SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_worst_slack -min -digits 1

# HOLD
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
