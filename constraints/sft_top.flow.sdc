# ==============================================================================
# sft_top.flow.sdc
# Implementation constraints, functional with scan controls free
# ==============================================================================

source $::env(TOP_FUNC_SDC)

# ------------------------------------------------------------------------------
# Scan controls
# ------------------------------------------------------------------------------
# Under case analysis the two control nets are constant, and repair leaves
# them unbuffered (2 ns of slew at the reset synchronizers and clock gates).
# Free here, they are repaired like any other net.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both controls are constant in every signed-off mode, so they are not timed
# against the core clock here, to avoid a buffer tree sized for the period.
set_false_path -from [get_ports {scan_en test_mode}]
