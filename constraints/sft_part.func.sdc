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
# Every crossing counts from the mean clock arrival at the partition's
# registers, which the top's tree matches at each corner, so each delay is the
# top's data path with the spread of the top's clock about that arrival.
# Counted from the clock pin instead, one SDC would carry the slow corner's
# insertion (340 ps) into the fast corner's (201 ps), and P9 then missed hold
# by 165.6 ps at SS on every input.
set outside [at_mean_arrival core_clk]

# Crossbar
set_input_delay  {*}$outside -max 560 [get_ports bank_req_*]
set_input_delay  {*}$outside -min 5   [get_ports bank_req_*]
set_input_delay  {*}$outside -max 535 [get_ports lane_rsp_*]
set_input_delay  {*}$outside -min 0   [get_ports lane_rsp_*]
set_output_delay {*}$outside -max 625 [get_ports bank_rsp_*]
set_output_delay {*}$outside -min -5  [get_ports bank_rsp_*]
set_output_delay {*}$outside -max 665 [get_ports lane_req_*]
set_output_delay {*}$outside -min -15 [get_ports lane_req_*]

# Grid fill and drain. The inputs' maximum is the top's need measured on T9
# (653.0 ps after the mean arrival at SS) and 20 ps for the top's ECO; the
# 715 ps of the first budgets left the partition too little setup at SS to
# buy the hold that FF needs (S8: +52.4 and -24.3 ps on the same input).
set_input_delay  {*}$outside -max 675 [get_ports {grid_wr_* grid_rd_en grid_rd_macro grid_rd_addr*}]
set_input_delay  {*}$outside -min 5   [get_ports {grid_wr_* grid_rd_en grid_rd_macro grid_rd_addr*}]
set_output_delay {*}$outside -max 725 [get_ports grid_rd_data*]
set_output_delay {*}$outside -min -5  [get_ports grid_rd_data*]

# Source load
set_input_delay  {*}$outside -max 635 [get_ports src_*]
set_input_delay  {*}$outside -min 15  [get_ports src_*]

# Control and status
set_input_delay  {*}$outside -max 630 [get_ports ctl_*]
set_input_delay  {*}$outside -min 65  [get_ports ctl_*]
set_output_delay {*}$outside -max 425 [get_ports sts_*]
set_output_delay {*}$outside -min -55 [get_ports sts_*]

# Scan. The top times the chains in mode shift only, so here the scan ports
# take the loosest budget of each direction.
set_input_delay  {*}$outside -max 535 [get_ports {scan_en test_mode scan_in*}]
set_input_delay  {*}$outside -min 65  [get_ports {scan_en test_mode scan_in*}]
set_output_delay {*}$outside -max 425 [get_ports scan_out*]
set_output_delay {*}$outside -min -5  [get_ports scan_out*]
