# Each Liberty view is written in a session of its own corner, because with both corners loaded the fast view
# takes the slow clock-to-output and hides hold at the top.
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

# PARTITION DATABASE
set cell_libs [dict get {slow WC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($cell_libs) $::env(ADDITIONAL_LIBS)] {
  read_liberty $lib
}
read_db $::env(PARTITION_DB)
read_spef $::env(PARTITION_SPEF)

# CONSTRAINTS
# The tree is built, so the port budgets count from its mean arrival. write_timing_model adds an input's
# driving cell to every arc from it, the clock pin's too, so the partition constraints are read without their
# set_driving_cell.
set ::clock_tree_built 1
set ::abstract_view 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $::env(PARTITION_SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# The top derates the view's arcs itself, so the partition's own derates are left out of them.
unset_timing_derate

# VIEWS
# The clock pin's min and max clock tree path carry the partition's inner latency, which the top tree balances.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name isu_subcore_$corner -cell_name isu_subcore $view_dir/isu_subcore_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/isu_subcore.lef
}
utl::info FLW 970 "Wrote the $corner view of isu_subcore from its routed database."
