# ==============================================================================
# sft_top.shift.sdc
# Scan shift mode constraints of the top level
# ==============================================================================

source /opt/signoff/sdc.tcl

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------
set shift_period 10000

# Both clock ports carry the tester's shift clock, edges aligned
create_clock -name core_clk -period $shift_period [get_ports core_clk]
create_clock -name axi_aclk -period $shift_period [get_ports axi_aclk]

set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------
# Every scan flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
# Test mode holds the reset synchronizer outputs released during shift
set_case_analysis 1 [get_ports test_mode]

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
# Ports
# ------------------------------------------------------------------------------
set core_edge [at_mean_arrival core_clk]
set axi_edge  [at_mean_arrival axi_aclk]

set core_inputs  [get_ports -filter "direction == input"  {grid_in_* src_in_* rpt_out_* res_out_* scan_*}]
set core_outputs [get_ports -filter "direction == output" {grid_in_* src_in_* rpt_out_* res_out_* scan_*}]

# Scan chains
set_input_delay  {*}$core_edge -max 2000 [concat $core_inputs [get_ports {test_mode core_rst_n}]]
set_input_delay  {*}$core_edge -min 0    [concat $core_inputs [get_ports {test_mode core_rst_n}]]
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# Register interface
set_input_delay  {*}$axi_edge -max 2000 [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set_input_delay  {*}$axi_edge -min 0    [get_ports -filter "direction == input" {s_axi_* axi_aresetn}]
set_output_delay {*}$axi_edge -max 2000 [get_ports -filter "direction == output" s_axi_*]
set_output_delay {*}$axi_edge -min 0    [get_ports -filter "direction == output" s_axi_*]

# ------------------------------------------------------------------------------
# Resets
# ------------------------------------------------------------------------------
# The resets still clear their synchronizers asynchronously in this mode. Each
# is bounded to one shift period, pin to clear.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $shift_period
# No hold check on the asynchronous assertion
set_false_path -hold -from [get_ports core_rst_n]

# The register reset is bounded alike
set_max_delay -ignore_clock_latency -from [get_ports axi_aresetn] $shift_period
# No hold check on the asynchronous assertion
set_false_path -hold -from [get_ports axi_aresetn]
