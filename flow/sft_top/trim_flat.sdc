# ==============================================================================
# trim_flat.sdc
# The top's func constraints in flat timing's frame, for the trim's setup steps
# ==============================================================================
#
# The trim (flow/common/trim.tcl) speeds up cells on paths under its setup
# margin at SS and keeps a slower cell only where setup still meets. Judged in
# the top's own frame, T14's trim slowed four cells from src_in_first into
# u_srcload/complete to RVT (input332, u_srcload/_435_, _641_ and _672_),
# on the path that X7 read at -2.2 ps. Its setup steps read these constraints
# instead: the func SDC with the stream inputs' maximum delays raised by
# TOP_ECO_FLAT_SHIFT (flat_frame.tcl). Its hold steps read the func SDC.

source $::env(TOP_FUNC_SDC)
source [file join [file dirname [info script]] flat_frame.tcl]
sft_flat_frame $::env(TOP_FUNC_SDC) $::env(TOP_ECO_FLAT_SHIFT)
