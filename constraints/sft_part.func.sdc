# ============================================================================
# sft_part.func.sdc
# Functional mode constraints of the partition
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
set period 888.89

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold   8 [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -cell_delay -early 0.95
set_timing_derate -cell_delay -late  1.05
set_timing_derate -net_delay  -early 0.95
set_timing_derate -net_delay  -late  1.05

# The SRAMs have a typical view only, so they take twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# The top owns 70% of the period on every crossing, counted from the mean
# clock arrival at the partition's registers. Minimum delays are zero, so
# hold at a port is checked against a launch with no delay at that arrival.
set outside [at_mean_arrival core_clk]
set budget  [expr {0.7 * $period}]

# Crossbar
set_input_delay  {*}$outside -max $budget [get_ports {lane_rsp_* bank_req_*}]
set_input_delay  {*}$outside -min 0       [get_ports {lane_rsp_* bank_req_*}]
set_output_delay {*}$outside -max $budget [get_ports {lane_req_* bank_rsp_*}]
set_output_delay {*}$outside -min 0       [get_ports {lane_req_* bank_rsp_*}]

# Grid fill and drain, source load
set_input_delay  {*}$outside -max $budget [get_ports {grid_wr_* grid_rd_en grid_rd_macro grid_rd_addr* src_*}]
set_input_delay  {*}$outside -min 0       [get_ports {grid_wr_* grid_rd_en grid_rd_macro grid_rd_addr* src_*}]
set_output_delay {*}$outside -max $budget [get_ports grid_rd_data*]
set_output_delay {*}$outside -min 0       [get_ports grid_rd_data*]

# Control and status
set_input_delay  {*}$outside -max $budget [get_ports ctl_*]
set_input_delay  {*}$outside -min 0       [get_ports ctl_*]
set_output_delay {*}$outside -max $budget [get_ports sts_*]
set_output_delay {*}$outside -min 0       [get_ports sts_*]

# Scan
set_input_delay  {*}$outside -max $budget [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 0       [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max $budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0       [get_ports scan_out*]
