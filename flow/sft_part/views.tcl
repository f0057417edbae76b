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

# The view's arcs are indexed by load only, and the insertion delay in them
# is taken at the clock port's edge. Without SFT_VIEW_CLOCK_SLEW that edge is
# ideal. With it, in ps, the port gets that slew, the one that the top's tree
# gives the partition's clock pins, and the view is written as
# sft_part_<corner>_clkslew.lib: at S26's top the pins' mean slew was 55.4 ps
# at SS, and the ideal edge put every output 13.3 ps early and every input's
# hold constraint as much short against flat timing.
set view sft_part_$corner
if {[info exists ::env(SFT_VIEW_CLOCK_SLEW)] && $::env(SFT_VIEW_CLOCK_SLEW) ne ""} {
  set_input_transition $::env(SFT_VIEW_CLOCK_SLEW) [get_ports core_clk]
  set view sft_part_${corner}_clkslew
}
write_timing_model -scene $corner $target/$view.lib

# The view's constraints are scalars, taken at the sharp edge of this session,
# so a slow edge at the top would go unseen: at the top of S9 the control
# input u_part4/ctl_slot[2] had a 0.895 ns edge at SS, whose input buffer
# then lost 60 ps of setup in flat timing (X2). Each data
# input therefore carries the limit of the cells behind it, the kit's 320 ps,
# so that the top repairs and judges the slew at the partition's pins.
set max_transition 320
set handle [open $target/$view.lib]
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
set handle [open $target/$view.lib w]
puts -nonewline $handle [join $written "\n"]
close $handle
utl::info FLW 993 "$limited data inputs limited to $max_transition ps in $view"

# Abstract
# Every occupied layer is covered, and abstract_m6.tcl opens the top's M6
# tracks in it.
if {$view eq "sft_part_slow"} {
  write_abstract_lef -bloat_occupied_layers $target/sft_part_bloated.lef
}
