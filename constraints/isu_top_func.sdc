# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk is defined on the gate output, not on the divider flop, because a generated clock on the divider's
# own output stops the tree builder. The gate passes one clk pulse in two, so its edges are clk edges 1, 2 and 5.
create_generated_clock -name axi_clk -source [get_ports clk] -edges {1 2 5} \
  [get_pins {u_axi_clock.u_axi_clock_gate.u_icg/GCLK}]
set_clock_uncertainty -setup 33 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# Functional mode is defined with scan_en low, as in the partition's constraints, and shift mode holds it high.
set_case_analysis 0 [get_ports scan_en]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros inside the partitions have a typical view only, so they take twice the cell derate.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $memory_cells
set_timing_derate -late 1.10 -cell_delay $memory_cells

# PORT ELECTRICAL
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK INTERFACES
source /opt/signoff/sdc.tcl
set core_side [at_mean_arrival clk]

# Fill and launch
set fill_and_launch [get_ports {fill_valid fill_data[*] launch_valid launch_data[*]}]
set_input_delay {*}$core_side -max 450 $fill_and_launch
set_input_delay {*}$core_side -min 0 $fill_and_launch
set_output_delay {*}$core_side -max 450 [get_ports launch_ready]
set_output_delay {*}$core_side -min 0 [get_ports launch_ready]

# Fetch request
set_input_delay {*}$core_side -max 500 [get_ports fetch_req_ready]
set_input_delay {*}$core_side -min 0 [get_ports fetch_req_ready]
set_output_delay {*}$core_side -max 500 [get_ports {fetch_req_valid fetch_req_addr[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {fetch_req_valid fetch_req_addr[*]}]

# Release events
set_input_delay {*}$core_side -max 555 [get_ports {release_event[*]}]
set_input_delay {*}$core_side -min 0 [get_ports {release_event[*]}]

# Core reset, scan and divider phase
set control_inputs [get_ports {rst_n scan_en scan_in[*]}]
set_input_delay {*}$core_side -max 555 $control_inputs
set_input_delay {*}$core_side -min 0 $control_inputs
set_output_delay {*}$core_side -max 555 [get_ports {axi_phase scan_out[*]}]
set_output_delay {*}$core_side -min 0 [get_ports {axi_phase scan_out[*]}]

# Outer edges
set busy_inputs [get_ports {exec_busy0[*] exec_busy1[*] exec_busy2[*] exec_busy3[*]}]
set_input_delay {*}$core_side -max 555 $busy_inputs
set_input_delay {*}$core_side -min 0 $busy_inputs

set issue_outputs [get_ports {issue_op0[*] issue_op1[*] issue_op2[*] issue_op3[*]}]
set_output_delay {*}$core_side -max 445 $issue_outputs
set_output_delay {*}$core_side -min 0 $issue_outputs

# AXI_CLK INTERFACE
set axi_side [at_mean_arrival axi_clk]

set axi_inputs [get_ports {s_axi_aresetn s_axi_awvalid s_axi_awaddr[*] s_axi_awprot[*] s_axi_wvalid s_axi_wdata[*] s_axi_wstrb[*] s_axi_bready s_axi_arvalid s_axi_araddr[*] s_axi_arprot[*] s_axi_rready}]
set_input_delay {*}$axi_side -max 1100 $axi_inputs
set_input_delay {*}$axi_side -min 0 $axi_inputs

set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp[*] s_axi_arready s_axi_rvalid s_axi_rdata[*] s_axi_rresp[*]}]
set_output_delay {*}$axi_side -max 1100 $axi_outputs
set_output_delay {*}$axi_side -min 0 $axi_outputs

# AXI4-Lite reset into the divider
set aresetn_first_stage [get_pins {u_axi_clock.u_aresetn_sync.first_stage*/D}]
set axi_latency 0.0
foreach corner [dict keys [lindex [::clock_arrival::measure axi_clk] 2]] {
  set axi_latency [expr {max($axi_latency, [mean_clock_arrival axi_clk $corner])}]
}
# While the divider is in reset axi_clk runs at the clk rate, so s_axi_aresetn can change 11 ps before a clk
# edge and the divider takes it through a two-flop clk synchronizer. The bound covers the 1.1 ns outside and
# 0.2 ns from the pin to the first stage, which keeps the synchronizer at the west end. The input delay counts
# from the mean axi_clk arrival, which -ignore_clock_latency leaves in the arrival, so the bound adds the latest
# of that mean over the loaded corners (zero before the tree is built).
set_max_delay -ignore_clock_latency [expr {1300 + $axi_latency}] -from [get_ports s_axi_aresetn] -to $aresetn_first_stage
# The synchronizer resolves an arrival at any time, so this path has no hold check.
set_false_path -hold -from [get_ports s_axi_aresetn] -to $aresetn_first_stage
