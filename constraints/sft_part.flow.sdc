# ============================================================================
# sft_part.flow.sdc
# Implementation constraints, functional with scan controls free
# ============================================================================

source $::env(SFT_FUNC_SDC)

# ----------------------------------------------------------------------------
# Scan controls
# ----------------------------------------------------------------------------
# Lifting the case analysis times the SI paths against the core clock as
# well, so placement and repair see the shift paths in the same run.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Both controls are constant in every signed-off mode. They are not timed
# against the core clock here, to avoid a buffer tree sized for 267 ps.
set_false_path -from [get_ports {scan_en test_mode}]
