# ============================================================================
# trim.tcl
# Threshold voltage trim of a routed level in sign-off's frame, one corner a
# session
# ============================================================================
#
# Each level's ECO repairs with all three corners loaded, and at_mean_arrival
# then picks one reference register for all of them, while sign-off picks the
# register nearest the mean of each corner alone. On the partition's E6 the
# two frames differed by 13.7 ps of setup at SS: the ECO left the grid inputs
# at +2.6 ps and sign-off read -11.1 ps (S10), where the same endpoints kept
# 17 to 19 ps of hold at FF. This stage reads the extracted database of the
# ECO with one corner and the level's sign-off constraints of mode func, as
# sign-off does, and swaps cells between the kit's three threshold voltage
# flavors, which share every pin shape, so that no wire changes:
#
#   setup       SS   on each path under the setup margin, one cell a round
#                    to SLVT, RVT before LVT, among cells that drive one pin
#   slew        SS   the driver of each pin over the slew limit, to SLVT
#   holdfix     FF   drops faster cells whose hold misses, then gives each
#                    path under the hold margin one slower cell a round,
#                    the launching register first
#   hold        TT   drops faster cells whose hold misses
#               SS
#   setupcheck  SS   drops slower cells whose setup misses
#   apply            swaps the kept cells in 6_1_fill.odb
#
# Mode shift gives every port the minimum delays and the clocks of mode func
# at both levels, so its hold is that of mode func. The swaps are kept in
# trim_swaps.txt as instance, old master, new master and direction.
#
# The timing sessions read the flow's extraction of the level (6_final.spef),
# or SFT_TRIM_SPEF where it is given, with the divider that its header names.
# The top gives the extraction of flow/common/extract.tcl, since in the
# flow's own read_spef finds no instance for over a thousand of the top's
# names and no via has resistance.
#
# SFT_TRIM_SUPPLIES = 1 ties every cell's supply pins in the apply step: the
# top's ECO reads its routed DEF into a new database, which keeps no global
# connection rules, so its fillers and ECO cells are tied here.

source $::env(SCRIPTS_DIR)/util.tcl

set step  $::env(SFT_TRIM_STEP)
set swaps $::env(RESULTS_DIR)/trim_swaps.txt
# Slack that each check keeps, and the slew limit with its margin, in ps
set setup_margin 3
set hold_margin  3
set slew_limit   [expr {[info exists ::env(SFT_TRIM_SLEW_LIMIT)] ? $::env(SFT_TRIM_SLEW_LIMIT) : 320}]
set slew_margin  5

proc trim_fail {message} {
  utl::error FLW 972 $message
}

proc read_swaps {path} {
  set list {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] == 4} { lappend list $line }
    }
    close $handle
  }
  return $list
}

proc write_swaps {path list} {
  set handle [open $path w]
  foreach entry $list { puts $handle $entry }
  close $handle
}

# ----------------------------------------------------------------------------
# Apply: the kept swaps into the ECO's database
# ----------------------------------------------------------------------------
if {$step eq "apply"} {
  read_db $::env(RESULTS_DIR)/6_1_fill.odb
  set block [ord::get_db_block]
  set db    [ord::get_db]
  set count 0
  foreach entry [read_swaps $swaps] {
    lassign $entry name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { trim_fail "no instance $name in 6_1_fill.odb" }
    if {[[$inst getMaster] getName] ne $old} { trim_fail "$name is [[$inst getMaster] getName], not $old" }
    set master [$db findMaster $new]
    if {$master eq "NULL"} { trim_fail "no master $new" }
    $inst swapMaster $master
    incr count
  }
  utl::info FLW 973 "$count cells swapped in threshold voltage"
  if {[info exists ::env(SFT_TRIM_SUPPLIES)] && $::env(SFT_TRIM_SUPPLIES)} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    set loose 0
    foreach inst [$block getInsts] {
      foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr loose }
      }
    }
    if {$loose} { trim_fail "$loose supply pins on no net after global_connect" }
    utl::info FLW 977 "every supply pin tied"
  }
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Timing sessions on the extracted ECO database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
source [file join [file dirname [info script]] read_spef.tcl]
read_db $::env(RESULTS_DIR)/6_final.odb
if {[info exists ::env(SFT_TRIM_SPEF)]} {
  # The escaped names are made plain first, as sign-off does
  # (flow/common/read_spef.tcl): without that, the report buffer's gated
  # clock tree had no wire, and its registers read 50 ps of hold short at FF
  # in T12's first trim. The placement estimate stands for any net that the
  # file still does not name.
  sft_plain_names
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  sft_read_spef $::env(SFT_TRIM_SPEF)
} else {
  sft_read_spef $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
source $::env(SFT_TRIM_SDC)
set_propagated_clock [all_clocks]

# A cell's twin one flavor faster (up) or slower (down), as
# {instance master twin direction}, or "" where there is none, where the cell
# drives a clock net, or, with single set, where it drives more than one pin.
# Registers, latches and clock gates are slowed only, never made faster.
proc twin {pin direction single} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L|SL)$} $master -> base flavor]} { return "" }
  set sequential [regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]
  if {$direction eq "up"} {
    if {$sequential || $flavor eq "SL"} { return "" }
    set new ${base}_ASAP7_75t_SL

    # The top loads no SLVT library, so its RVT cells go to LVT
    if {![llength [get_lib_cells -quiet */$new]] && $flavor eq "R"} {
      set new ${base}_ASAP7_75t_L
    }
  } else {
    if {$flavor eq "R"} { return "" }
    set new ${base}_ASAP7_75t_[dict get {SL L L R} $flavor]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  if {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"} { return "" }
  if {$single && [llength [get_pins -of_objects $net -filter "direction == input"]] != 1} { return "" }
  if {![llength [get_lib_cells -quiet */$new]]} { return "" }
  return [list [get_full_name $cell] $master $new $direction]
}

# A pin's slack in ps, the session's time unit; a pin on no timed path has
# none and is taken as met
proc slack_ps {value} {
  if {![string is double -strict $value]} { return 1e9 }
  return $value
}

proc output_pin {name} {
  return [get_pins -of_objects [get_cells $name] -filter "direction == output"]
}

# Swaps of one direction are taken back, the worst first, while the slack of
# the given side through one of them misses the margin.
proc drop_missing {list direction side margin} {
  set dropped 0
  while {1} {
    set worst ""
    set worst_slack 1e9
    foreach entry $list {
      if {[lindex $entry 3] ne $direction} continue
      set slack [slack_ps [get_property [output_pin [lindex $entry 0]] slack_$side]]
      if {$slack < $margin && $slack < $worst_slack} { set worst $entry; set worst_slack $slack }
    }
    if {$worst eq ""} break
    replace_cell [lindex $worst 0] [lindex $worst 1]
    set list [lsearch -all -inline -not -exact $list $worst]
    incr dropped
  }
  return [list $list $dropped]
}

set list [read_swaps $swaps]
foreach entry $list { replace_cell [lindex $entry 0] [lindex $entry 2] }
set chosen [dict create]
foreach entry $list { dict set chosen [lindex $entry 0] $entry }

# One swap on each failing path of a side, for at most eight rounds
proc trim_paths {side margin direction} {
  global chosen
  for {set round 0} {$round < 8} {incr round} {
    set proposed 0
    set failing 0
    foreach end [find_timing_paths -path_delay $side -slack_max $margin -group_path_count 100000 -endpoint_path_count 1] {
      incr failing
      set best ""
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set swap [twin $pin $direction [expr {$direction eq "up"}]]
        if {$swap eq "" || [dict exists $chosen [lindex $swap 0]]} continue
        # Faster: RVT first, else the first from the path's start. Slower:
        # the first from the path's start, the launching register.
        if {$best eq "" || ($direction eq "up" && [string match *_R [lindex $swap 1]] && ![string match *_R [lindex $best 1]])} {
          set best $swap
        }
      }
      if {$best eq ""} continue
      dict set chosen [lindex $best 0] $best
      replace_cell [lindex $best 0] [lindex $best 2]
      incr proposed
    }
    utl::info FLW 974 "$side round $round: $failing endpoints under $margin ps, $proposed swaps $direction"
    if {!$proposed} break
  }
}

switch $step {
  setup {
    if {$corner ne "slow"} { trim_fail "the setup step runs at the slow corner, not $corner" }
    report_worst_slack -max
    trim_paths max $setup_margin up
    report_worst_slack -max
  }
  slew {
    if {$corner ne "slow"} { trim_fail "the slew step runs at the slow corner, not $corner" }
    # The violators as report_check_types prints them: pin, limit, slew,
    # slack and (VIOLATED)
    for {set round 0} {$round < 3} {incr round} {
      sta::redirect_string_begin
      report_check_types -max_slew -violators
      set report [sta::redirect_string_end]
      set proposed 0
      set over 0
      foreach line [split $report "\n"] {
        if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} continue
        lassign $line name limit slew
        if {$slew <= $slew_limit - $slew_margin} continue
        incr over
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net eq ""} continue
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
          set swap [twin $driver up 0]
          if {$swap eq "" || [dict exists $chosen [lindex $swap 0]]} continue
          dict set chosen [lindex $swap 0] $swap
          replace_cell [lindex $swap 0] [lindex $swap 2]
          incr proposed
        }
      }
      utl::info FLW 978 "slew round $round: $over pins over [expr {$slew_limit - $slew_margin}] ps, $proposed drivers swapped up"
      if {!$proposed} break
    }
  }
  holdfix {
    if {$corner ne "fast"} { trim_fail "the holdfix step runs at the fast corner, not $corner" }
    report_worst_slack -min
    lassign [drop_missing [dict values $chosen] up min $hold_margin] kept dropped
    set chosen [dict create]
    foreach entry $kept { dict set chosen [lindex $entry 0] $entry }
    utl::info FLW 976 "hold at $corner: $dropped faster cells dropped"
    trim_paths min $hold_margin down
    report_worst_slack -min
  }
  hold {
    report_worst_slack -min
    lassign [drop_missing [dict values $chosen] up min $hold_margin] kept dropped
    set chosen [dict create]
    foreach entry $kept { dict set chosen [lindex $entry 0] $entry }
    utl::info FLW 976 "hold at $corner: $dropped faster cells dropped"
    report_worst_slack -min
  }
  setupcheck {
    if {$corner ne "slow"} { trim_fail "the setupcheck step runs at the slow corner, not $corner" }
    lassign [drop_missing [dict values $chosen] down max $setup_margin] kept dropped
    set chosen [dict create]
    foreach entry $kept { dict set chosen [lindex $entry 0] $entry }
    utl::info FLW 979 "setup at $corner: $dropped slower cells dropped"
    report_worst_slack -max
  }
  default {
    trim_fail "SFT_TRIM_STEP is $step, not setup, slew, holdfix, hold, setupcheck or apply"
  }
}

write_swaps $swaps [dict values $chosen]
set up 0
dict for {name entry} $chosen { if {[lindex $entry 3] eq "up"} { incr up } }
utl::info FLW 975 "$step at $corner: [dict size $chosen] swaps kept, $up faster and [expr {[dict size $chosen] - $up}] slower"
exit 0
