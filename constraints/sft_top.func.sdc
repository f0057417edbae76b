# ==============================================================================
# sft_top.func.sdc
# Functional mode constraints of the top level
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set core_period 888.89
set axi_period  1777.78

# axi_aclk is core_clk divided by two outside the block, with rising edges
# aligned at the ports, so both clocks start at 0 and are timed together.
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name axi_aclk -period $axi_period  [get_ports axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Scan shift and test mode are off in functional operation
set_case_analysis 0 [get_ports scan_en]
# Test mode only holds the reset synchronizers released for scan
set_case_analysis 0 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Variation
# ------------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ------------------------------------------------------------------------------
# core_clk interfaces
# ------------------------------------------------------------------------------
set core_edge [at_mean_arrival core_clk]

# Grid ingest
set_input_delay  {*}$core_edge -max 400 [get_ports -filter "direction == input"  grid_in_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input"  grid_in_*]
set_output_delay {*}$core_edge -max 400 [get_ports -filter "direction == output" grid_in_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" grid_in_*]

# Source load
set_input_delay  {*}$core_edge -max 445 [get_ports -filter "direction == input"  src_in_*]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input"  src_in_*]
set_output_delay {*}$core_edge -max 445 [get_ports -filter "direction == output" src_in_*]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" src_in_*]

# Report and residual
set_input_delay  {*}$core_edge -max 355 [get_ports -filter "direction == input"  {rpt_out_* res_out_*}]
set_input_delay  {*}$core_edge -min 0   [get_ports -filter "direction == input"  {rpt_out_* res_out_*}]
set_output_delay {*}$core_edge -max 355 [get_ports -filter "direction == output" {rpt_out_* res_out_*}]
set_output_delay {*}$core_edge -min 0   [get_ports -filter "direction == output" {rpt_out_* res_out_*}]

# Scan ports, idle in this mode. Chain 7 holds the top's axi_aclk flops,
# since the scan script numbers the clock domains largest first, and its two
# ports are timed in the axi_aclk section, so that no chain spans two clocks.
set core_scan_in  {}
set core_scan_out {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  set name [get_full_name $port]
  if {$name eq "scan_in\[7\]" || $name eq "scan_out\[7\]"} continue
  if {[string match scan_in* $name]} { lappend core_scan_in $port } else { lappend core_scan_out $port }
}
set_input_delay  {*}$core_edge -max [expr {0.5 * $core_period}] [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay  {*}$core_edge -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_output_delay {*}$core_edge -max [expr {0.5 * $core_period}] $core_scan_out
set_output_delay {*}$core_edge -min 0 $core_scan_out

# Chain paths are not functional. scan_en is held low here, so no scan flop
# takes its scan input, but the partition's timing model keeps the scan pins'
# arcs without that condition. The chains are timed in mode shift.
set_false_path -from [get_ports scan_in[*]]
# The chain ends are alike
set_false_path -to [get_ports scan_out[*]]

# ------------------------------------------------------------------------------
# axi_aclk interface
# ------------------------------------------------------------------------------
set axi_edge [at_mean_arrival axi_aclk]

set_input_delay  {*}$axi_edge -max 890 [get_ports -filter "direction == input"  s_axi_*]
set_input_delay  {*}$axi_edge -min 0   [get_ports -filter "direction == input"  s_axi_*]
set_output_delay {*}$axi_edge -max 890 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -min 0   [get_ports -filter "direction == output" s_axi_*]

# Scan chain 7, idle in this mode
set_input_delay  {*}$axi_edge -max [expr {0.5 * $core_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$axi_edge -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$axi_edge -max [expr {0.5 * $core_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$axi_edge -min 0 [get_ports {scan_out[7]}]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
set_input_delay {*}$core_edge -max [expr {0.5 * $core_period}] [get_ports core_rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports core_rst_n]
set_input_delay {*}$axi_edge  -max [expr {0.5 * $axi_period}]  [get_ports axi_aresetn]
set_input_delay {*}$axi_edge  -min 0 [get_ports axi_aresetn]

# Each reset is asserted asynchronously into its synchronizer's clears, and the
# synchronizer output drops the domain's ready and valid outputs at once. The
# AXI write readies take the core reset from core_clk registers at axi_aclk
# edges instead, so no path leads from core_rst_n to an AXI output.
# Release is retimed by the synchronizer, so a bound of two periods of the
# reset's own clock is kept, pin to clear and pin to output.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] [expr {2 * $core_period}]
# No hold check on the asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]

# The register reset is bounded alike, in periods of axi_aclk
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] [expr {2 * $axi_period}]
# No hold check on the asynchronous assertion
set_false_path -hold -from [get_ports axi_aresetn]
