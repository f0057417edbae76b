# ============================================================================
# trim.tcl
# Setup trim of the routed partition in sign-off's frame, one corner a session
# ============================================================================
#
# The ECO repairs with all three corners loaded, and at_mean_arrival then
# picks one reference register for all of them, while sign-off picks the
# register nearest the mean of each corner alone. On E6 the two frames
# differed by 13.7 ps of setup at SS: the ECO left the grid inputs at +2.6 ps
# and sign-off read -11.1 ps (S10), where the same endpoints kept 17 to 19 ps
# of hold at FF. This stage reads the extracted database of the ECO with one
# corner and the sign-off constraints of mode func, as sign-off does, and
# swaps buffers on the setup paths to SLVT. The three flavors share every pin
# shape, so no wire changes. Mode shift gives the same inputs the same
# minimum delays and clocks, so its hold is that of mode func.
#
# Steps, each an ORFS run of this script (make part-eco):
#   SFT_TRIM_STEP=setup CORNERS=slow     proposes swaps until setup meets
#   SFT_TRIM_STEP=hold  CORNERS=fast     drops swaps that break hold, then
#                       CORNERS=typical  at TT and SS
#                       CORNERS=slow
#   SFT_TRIM_STEP=apply                  swaps the kept cells in 6_1_fill.odb

source $::env(SCRIPTS_DIR)/util.tcl

set step   $::env(SFT_TRIM_STEP)
set swaps  $::env(RESULTS_DIR)/trim_swaps.txt
# Slack that each check must keep, in ps
set setup_margin 3
set hold_margin  3

proc trim_fail {message} {
  utl::error FLW 972 $message
}

proc read_swaps {path} {
  set list {}
  if {[file exists $path]} {
    set handle [open $path]
    foreach line [split [read $handle] "\n"] {
      if {[llength $line] == 3} { lappend list $line }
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
  utl::info FLW 973 "$count cells swapped to SLVT"
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  exit 0
}

# ----------------------------------------------------------------------------
# Timing sessions on the extracted ECO database
# ----------------------------------------------------------------------------
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(SFT_FUNC_SDC)
set_propagated_clock [all_clocks]

# The SLVT twin of a cell on a data path, as {instance master twin}, or ""
# where the cell is a register, latch or clock gate, is already SLVT, or
# drives more than one pin
proc twin {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property $cell ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base]} { return "" }
  if {[regexp {^(DFF|SDF|ICG|DHL|DLL|ASYNC)} $master]} { return "" }
  if {[llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]] != 1} { return "" }
  set new ${base}_ASAP7_75t_SL
  if {![llength [get_lib_cells -quiet */$new]]} { return "" }
  return [list [get_full_name $cell] $master $new]
}

# A pin's slack in ps, the session's time unit; a pin on no timed path has
# none and is taken as met
proc slack_ps {value} {
  if {![string is double -strict $value]} { return 1e9 }
  return $value
}

if {$step eq "setup"} {
  if {$corner ne "slow"} { trim_fail "the setup step runs at the slow corner, not $corner" }
  report_worst_slack -max
  set chosen [dict create]
  # Each round swaps one cell on each failing path, RVT before LVT and the
  # first from the path's start, for at most eight rounds.
  for {set round 0} {$round < 8} {incr round} {
    set proposed 0
    set failing 0
    foreach end [find_timing_paths -path_delay max -slack_max $setup_margin \
                   -group_path_count 100000 -endpoint_path_count 1] {
      incr failing
      set best ""
      foreach pin [[$end path] pins] {
        if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} continue
        set swap [twin $pin]
        if {$swap eq "" || [dict exists $chosen [lindex $swap 0]]} continue
        if {$best eq "" || ([string match *_R [lindex $swap 1]] && ![string match *_R [lindex $best 1]])} {
          set best $swap
        }
      }
      if {$best eq "" || [dict exists $chosen [lindex $best 0]]} continue
      dict set chosen [lindex $best 0] $best
      replace_cell [lindex $best 0] [lindex $best 2]
      incr proposed
    }
    utl::info FLW 974 "setup round $round: $failing endpoints under $setup_margin ps, $proposed swaps"
    if {!$proposed} break
  }
  report_worst_slack -max
  write_swaps $swaps [dict values $chosen]
  utl::info FLW 975 "[dict size $chosen] swaps proposed"
  exit 0
}

if {$step eq "hold"} {
  set list [read_swaps $swaps]
  foreach entry $list { replace_cell [lindex $entry 0] [lindex $entry 2] }
  report_worst_slack -min
  # A swap stays while the hold slack through its output meets the margin.
  # The worst one goes back first, and the rest are read again.
  set dropped 0
  while {1} {
    set worst ""
    set worst_slack 1e9
    foreach entry $list {
      set slack [slack_ps [get_property [get_pins -of_objects [get_cells [lindex $entry 0]] -filter "direction == output"] slack_min]]
      if {$slack < $hold_margin && $slack < $worst_slack} { set worst $entry; set worst_slack $slack }
    }
    if {$worst eq ""} break
    replace_cell [lindex $worst 0] [lindex $worst 1]
    set list [lsearch -all -inline -not -exact $list $worst]
    incr dropped
  }
  report_worst_slack -min
  write_swaps $swaps $list
  utl::info FLW 976 "hold at $corner: $dropped swaps dropped, [llength $list] kept"
  exit 0
}

trim_fail "SFT_TRIM_STEP is $step, not setup, hold or apply"
