source $::env(PROJECT_HOME)/flow/common/checks.tcl
source $::env(PROJECT_HOME)/flow/common/scan.tcl

# SCAN ENABLE TREE
# Leaves of 32 pins keep the routed SE slew under 200 ps, and four loads a branch keep the long upper nets
# short enough to need no repeaters.
scan_enable_tree scan_en 32 4
detailed_placement

# SUPPLY OF NEW CELLS
global_connect

# PLACED DESIGN CHECKS
check_supply {VDD VSS}
check_timing_setup "placed netlist"
