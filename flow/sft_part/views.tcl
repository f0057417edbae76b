# ============================================================================
# views.tcl
# Abstract and timing view of one corner
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set corner $::env(CORNERS)
set source $::env(RESULTS_DIR)/$::env(SFT_VIEW_SOURCE)
set target $::env(SFT_VIEW_DIR)

read_db $source.odb
read_sdc $::env(SFT_VIEW_SDC)

# Parasitics
if {[file exists $source.spef]} {
  read_spef $source.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# Timing view
# The clock is propagated through the partition's own tree, whose latency the
# view carries to the top. The source latency stays outside.
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $target/sft_part_$corner.lib

# The view's constraints are scalars, taken at the sharp edge of this session,
# so a slow edge at the top would go unseen: at the top of S9 the control
# input u_part4/ctl_slot[2] had a 0.895 ns edge at SS, whose input buffer
# then lost 60 ps of setup in flat timing (X2). Each data
# input therefore carries the limit of the cells behind it, the kit's 320 ps,
# so that the top repairs and judges the slew at the partition's pins.
set max_transition 320
set handle [open $target/sft_part_$corner.lib]
set lines [split [read $handle] "\n"]
close $handle
set group ""
set limited 0
set written {}
foreach line $lines next [lrange $lines 1 end] {
  lappend written $line
  regexp {^\s*(pin|bus)\(} $line -> group
  if {$group eq "pin" && [regexp {^(\s*)direction : input;} $line -> indent] &&
      ![regexp {clock : true;} $next]} {
    lappend written "${indent}max_transition : $max_transition;"
    incr limited
  }
}
set handle [open $target/sft_part_$corner.lib w]
puts -nonewline $handle [join $written "\n"]
close $handle
utl::info FLW 993 "$limited data inputs limited to $max_transition ps in the $corner view"

# Abstract
# Every occupied layer is covered, and abstract_m6.tcl opens the top's M6
# tracks in it.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $target/sft_part_bloated.lef
}
