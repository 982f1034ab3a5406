# CLOCK
# The AXI4-Lite gate passes every edge in shift mode, so clk is the only clock.
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Shift mode holds scan_en high for the whole test, so only the chain paths are live.
set_case_analysis 1 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they take twice the cell derate.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORTS
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set inputs [all_inputs -no_clocks]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs

set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# AXI4-Lite reset into the divider
# s_axi_aresetn is asynchronous to clk in every mode and reaches the divider through its two-flop synchronizer.
# The bound keeps the pin-to-first-stage wire as in the functional mode, counted after the shift input delay.
set aresetn_first_stage [get_pins {u_axi_clock.u_aresetn_sync.first_stage*/D}]
set clk_latency 0.0
foreach corner [dict keys [lindex [::clock_arrival::measure clk] 2]] {
  set clk_latency [expr {max($clk_latency, [mean_clock_arrival clk $corner])}]
}
set_max_delay -ignore_clock_latency [expr {4200 + $clk_latency}] -from [get_ports s_axi_aresetn] -to $aresetn_first_stage
# The synchronizer resolves an arrival at any time, so this path has no hold check.
set_false_path -hold -from [get_ports s_axi_aresetn] -to $aresetn_first_stage
