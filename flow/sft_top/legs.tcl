# ============================================================================
# legs.tcl
# Partition clock legs of the routed top, in threshold voltage, one corner a
# session
# ============================================================================
#
# The specification bounds the spread of the early core_clk arrivals at the
# eight partition clock pins (10 ps at SS and at FF). The ECO balances the
# legs with buffers at all three corners together; this stage reads the
# extracted database with one corner and the partition views at the top's
# clock slew, and swaps leg buffers between RVT and LVT, which share every
# pin shape, so that no wire changes:
#
#   choose  SS  takes, one a round, the swap that narrows the spread most,
#               among buffers whose clock net reaches partition clock pins
#               and nothing else, while the spread exceeds SFT_LEGS_TARGET,
#               and writes them to leg_swaps.txt
#   apply       swaps them in the database SFT_LEGS_DB: 6_final.odb, which
#               the check and the trim read, and 6_1_fill.odb, from which the
#               final report writes the final database
#   check   FF  fails where the spread of 6_final.odb exceeds SFT_LEGS_LIMIT
#
# Each timing session prints the early arrival at every pin. The swaps are
# kept in trim.tcl's form: instance, old master, new master and direction.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common read_spef.tcl]

set step   $::env(SFT_LEGS_STEP)
set corner $::env(CORNERS)
set swaps  $::env(RESULTS_DIR)/leg_swaps.txt
set target $::env(SFT_LEGS_TARGET)
set limit  $::env(SFT_LEGS_LIMIT)

proc legs_fail {message} {
  utl::error FLW 960 $message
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

if {$step ni {choose apply check}} { legs_fail "SFT_LEGS_STEP is $step, not choose, apply or check" }

# ----------------------------------------------------------------------------
# Apply: the chosen swaps into the database of the final report
# ----------------------------------------------------------------------------
if {$step eq "apply"} {
  if {![file exists $swaps]} { legs_fail "no $swaps: the choose step has not run" }
  set database $::env(RESULTS_DIR)/$::env(SFT_LEGS_DB).odb
  read_db $database
  set block [ord::get_db_block]
  foreach entry [read_swaps $swaps] {
    lassign $entry name old new
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { legs_fail "no instance $name in $database" }
    if {[[$inst getMaster] getName] ne $old} { legs_fail "$name is [[$inst getMaster] getName], not $old" }
    set master [[ord::get_db] findMaster $new]
    if {$master eq "NULL"} { legs_fail "no master $new" }
    $inst swapMaster $master
  }
  utl::info FLW 964 "[llength [read_swaps $swaps]] leg buffers swapped in $database"
  orfs_write_db $database
  exit 0
}

if {$step eq "choose" && $corner ne "slow"} { legs_fail "the choose step runs at the slow corner, not $corner" }
if {$step eq "check"  && $corner ne "fast"} { legs_fail "the check step runs at the fast corner, not $corner" }

read_db $::env(RESULTS_DIR)/6_final.odb
sft_plain_names
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sft_read_spef $::env(SFT_TRIM_SPEF)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

set partitions [lsort -dictionary [lmap inst [get_cells -filter "ref_name == sft_part" *] { get_full_name $inst }]]
if {[llength $partitions] != 8} { legs_fail "[llength $partitions] instances of sft_part, 8 expected" }

# Earliest rising arrival of core_clk at each partition clock pin, in ps,
# and their spread
proc early_arrivals {} {
  global partitions
  sta::worst_slack_cmd min
  set times {}
  foreach instance $partitions {
    set arrivals {}
    set paths [[lindex [[get_pins $instance/core_clk] vertices] 0] path_iterator rise min]
    while {[$paths has_next]} {
      lappend arrivals [sta::time_sta_ui [[$paths next] arrival]]
    }
    $paths finish
    if {![llength $arrivals]} { legs_fail "core_clk reaches no clock pin of $instance" }
    lappend times [tcl::mathfunc::min {*}$arrivals]
  }
  return $times
}

proc spread {times} {
  return [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
}

proc report_arrivals {label times} {
  global partitions
  set text {}
  foreach instance $partitions time $times { lappend text "$instance [format %.1f $time]" }
  utl::info FLW 961 "$label: early arrivals [join $text {, }] ps, spread [format %.1f [spread $times]] ps"
}

# ----------------------------------------------------------------------------
# Check: the database with the chosen swaps at the fast corner
# ----------------------------------------------------------------------------
if {$step eq "check"} {
  set times [early_arrivals]
  report_arrivals "$corner with [llength [read_swaps $swaps]] swaps" $times
  if {[spread $times] > $limit} {
    legs_fail "the partition clock pins spread [format %.1f [spread $times]] ps at $corner, over $limit ps"
  }
  exit 0
}

# ----------------------------------------------------------------------------
# Choose: the leg buffers and their swaps at the slow corner
# ----------------------------------------------------------------------------
if {[file exists $swaps]} { legs_fail "$swaps exists already; the stage starts without it" }

# A buffer is a leg buffer when every load of its output net is a partition
# clock pin or the input of another leg buffer. The drivers from each pin up
# to the clock port are the candidates.
set partition_pins {}
foreach instance $partitions { lappend partition_pins $instance/core_clk }
set chains {}
foreach pin $partition_pins {
  set current [get_pins $pin]
  while {1} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} break
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {$driver eq ""} break
    set cell [get_cells -of_objects $driver]
    if {[lsearch -exact $chains [get_full_name $cell]] < 0} { lappend chains [get_full_name $cell] }
    set current [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]
  }
}

proc is_leg {name} {
  global partition_pins legs
  if {[dict exists $legs $name]} { return [dict get $legs $name] }
  set cell [get_cells $name]
  if {![regexp {^BUF} [get_property $cell ref_name]]} { dict set legs $name 0; return 0 }
  set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
  set leg 1
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set load_name [get_full_name $load]
    if {$load_name in $partition_pins} continue
    if {![is_leg [get_full_name [get_cells -of_objects $load]]]} { set leg 0; break }
  }
  dict set legs $name $leg
  return $leg
}

set legs [dict create]
set candidates {}
foreach name $chains {
  if {![is_leg $name]} continue
  set master [get_property [get_cells $name] ref_name]
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} $master -> base flavor]} continue
  set twin ${base}_ASAP7_75t_[dict get {R L L R} $flavor]
  if {![llength [get_lib_cells -quiet */$twin]]} continue
  lappend candidates [list $name $master $twin [dict get {R up L down} $flavor]]
}
utl::info FLW 962 "[llength $candidates] leg buffers: [join [lmap entry $candidates { lindex $entry 0 }] {, }]"

set times [early_arrivals]
report_arrivals "$corner before" $times
set chosen {}
for {set round 0} {$round < 4 && [spread $times] > $target} {incr round} {
  set best ""
  set best_spread [spread $times]
  foreach entry $candidates {
    if {[lsearch -exact -index 0 $chosen [lindex $entry 0]] >= 0} continue
    replace_cell [lindex $entry 0] [lindex $entry 2]
    set trial [spread [early_arrivals]]
    replace_cell [lindex $entry 0] [lindex $entry 1]
    if {$trial < $best_spread - 0.5} { set best $entry; set best_spread $trial }
  }
  if {$best eq ""} break
  replace_cell [lindex $best 0] [lindex $best 2]
  lappend chosen $best
  set times [early_arrivals]
  utl::info FLW 963 "round $round: [lindex $best 0] from [lindex $best 1] to [lindex $best 2], spread [format %.1f [spread $times]] ps"
}
report_arrivals "$corner with [llength $chosen] swaps" $times
if {[spread $times] > $limit} {
  legs_fail "the partition clock pins spread [format %.1f [spread $times]] ps at $corner, over $limit ps"
}

set handle [open $swaps w]
foreach entry $chosen { puts $handle $entry }
close $handle
exit 0
