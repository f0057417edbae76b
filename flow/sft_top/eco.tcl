# ==============================================================================
# eco.tcl
# Electrical, clock and hold ECO on the routed top
# ==============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(SFT_ECO_SOURCE)
# The database on the partition's current abstract (remaster.tcl), with the
# routed database's parasitics and constraints
read_db $::env(SFT_ECO_ODB)
set block [ord::get_db_block]

# The escaped names of the clock tree builder are made plain, as sign-off
# does (flow/common/read_spef.tcl), before anything is recorded by name. The
# first ECO of T12 read the report buffer's gated tree and the nets behind
# them on the placement estimate, and S13's worst slew pin (wire16106/A,
# 0.365 ns at SS) stayed unseen.
source [file join [file dirname [info script]] .. common read_spef.tcl]
sft_plain_names

# Layer, shape count and length of every wire, so that the nets that the
# router touched outside the ECO can be counted at the end
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} { return {} }
  set shapes {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  set walk  [odb::dbWirePathItr]
  $walk begin $wire
  while {[$walk getNextPath $path]} {
    while {[$walk getNextShape $shape]} {
      set box [$shape cget -shape]
      lappend shapes [list [[$shape cget -layer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

set wires_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set wires_before [$net getName] [wire_shapes $net]
}

proc nets_on {layer} {
  set count 0
  dict for {name shapes} $::wires_before {
    if {[lsearch -index 0 -exact $shapes $layer] >= 0} { incr count }
  }
  return $count
}


# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
# The same layers, adjustments and overflow allowance as the main route. An
# incremental route from the database alone sees none of the wires already
# there, so the whole top is routed globally first.
set masters   [dict create]
set locations [dict create]
foreach inst [$block getInsts] {
  dict set masters   [$inst getName] [[$inst getMaster] getName]
  dict set locations [$inst getName] [$inst getLocation]
}

# The whole top routed globally under the main route's M6 blockages over the
# partitions (eco_route.tcl)
source [file join [file dirname [info script]] eco_route.tcl]
sft_eco_global_route $block $::env(SFT_ECO_BLOCKAGES) $::env(REPORTS_DIR)/congestion_eco_start.rpt

# ------------------------------------------------------------------------------
# Parasitics and constraints
# ------------------------------------------------------------------------------
# The routed nets take the extraction of the remastered database by
# flow/common/extract.tcl, with the platform's via resistances and the
# divider that the top's flat names need, read for each corner by its own
# read_spef -corner as sign-off does (ASAP7 has one extraction rule set). The
# ECO of T11 read the flow's own SPEF instead: there read_spef found no
# instance for over a thousand of the top's names, every via counted as a
# short, and its +4.2 ps of setup at SS was -25.4 ps in S13. The placement
# estimate comes first and stands only for the nets that the repair makes or
# changes, with the clock wires on M5 as in the tree stage; without it the
# ECO of T9 repaired them on wire load models (EST-0027). The global route
# above leaves the routed top's nets as they are and gives no estimate
# (EST-0005).
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  sft_read_spef $::env(SFT_ECO_SPEF) -corner $corner
}

set ::clock_tree_built 1
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_route -start_incremental

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------
# Slew, capacitance and fanout first, then the clock leaves whose wires grew
# long in legalization, then hold at every corner. Setup keeps its slack.
# The slew margin is the ECO's own: S9 read 128 crossbar pins at up to 0.379 ns
# against 0.32 ns at SS after a repair without one.
set ::env(SLEW_MARGIN) $::env(TOP_ECO_SLEW_MARGIN)
set_dont_use $::env(DONT_USE_CELLS)

# ------------------------------------------------------------------------------
# Partition clock pins
# ------------------------------------------------------------------------------
# pre_cts.tcl draws the distribution to the eight partition clock pins as a
# symmetric tree: the centre, a leg buffer for each half, a buffer for each
# column. The tree stage's repair then put two buffers (max_length*, wire*)
# on the centre's net toward the west leg only, and S13 read the west pins
# about 46 ps after the east ones at SS (latest arrival 354.7 to 367.3 ps
# against 307.7 to 311.8 ps), a spread of 52.0 ps against the
# specification's 10 ps. X3 then found the grid and source inputs of u_part3,
# u_part7 and u_part2 short by up to 14.0 ps. The earlier leg gets clock
# buffers after its own, one at a time at its place, while another buffer
# brings the two halves' mean latest arrival closer.
# The timer's load pins of a net, and its pin of a cell's terminal. OpenROAD
# has no call from a database pin to the timer's, so nets and pins are found
# by name, with the brackets of bus names escaped.
proc sta_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}
proc sta_loads {net_name} {
  set net [get_nets -quiet [sta_name $net_name]]
  if {$net eq ""} { utl::error FLW 897 "the timer has no net $net_name" }
  return [get_pins -of_objects $net -filter "direction == input"]
}
# The timer's pins of a net's terminals, matched through the database, since
# a bus bit of a partition pin (u_part7/ctl_slot[2]) is found by no pattern
proc sta_pins {net iterms} {
  set name [$net getName]
  set found {}
  foreach pattern [list [sta_name $name] $name] {
    set found [get_nets -quiet $pattern]
    if {[llength $found] == 1} break
  }
  if {[llength $found] != 1} { utl::error FLW 866 "the timer has no net $name" }
  set pins {}
  foreach pin [get_pins -of_objects $found] {
    if {[sta::sta_to_db_pin $pin] in $iterms} { lappend pins $pin }
  }
  if {[llength $pins] != [llength $iterms]} {
    utl::error FLW 865 "the timer has [llength $pins] of the [llength $iterms] pins asked for on $name"
  }
  return $pins
}
# The net that the buffer from insert_buffer drives. The command appends a
# number to the names that it is given and returns the buffer, as a
# database or a timer instance.
proc buffer_output {made} {
  if {![catch {$made getName} name] && [$made findITerm Y] ne ""} {
    set inst $made
  } elseif {![catch {sta::sta_to_db_inst $made} inst] && $inst ne "NULL"} {
  } else {
    set inst [[ord::get_db_block] findInst $made]
  }
  if {$inst eq "NULL" || $inst eq ""} { utl::error FLW 899 "insert_buffer returned $made, no instance" }
  set ::buffer_made [$inst getName]
  return [[$inst findITerm Y] getNet]
}
proc clock_arrival_ps {iterm side} {
  set times {}
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [get_pins -quiet [sta_name $name]]
  if {$pin eq ""} { utl::error FLW 898 "the timer has no pin $name" }
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} { lappend times [expr {[[$paths next] arrival] * 1e12}] }
  $paths finish
  if {![llength $times]} { utl::error FLW 890 "core_clk reaches no [sta::get_full_name $pin]" }
  return [tcl::mathfunc::$side {*}$times]
}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} { return [$other getInst] }
  }
  utl::error FLW 891 "no driver on [[$iterm getNet] getName]"
}
proc leg_arrivals {} {
  sta::worst_slack_cmd max
  set legs [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set pin [$inst findITerm core_clk]
    set column [driver_of $pin]
    set leg [driver_of [lindex [lmap i [$column getITerms] { if {[$i isInputSignal]} { set i } else continue }] 0]]
    dict lappend legs [$leg getName] [clock_arrival_ps $pin max]
    utl::info FLW 892 "[$inst getName]/core_clk: leg [$leg getName], latest arrival [format %.1f [clock_arrival_ps $pin max]] ps"
  }
  if {[dict size $legs] != 2} { utl::error FLW 893 "the partition clock pins hang on [dict size $legs] legs, not 2" }
  return [dict map {leg times} $legs { expr {[tcl::mathop::+ {*}$times] / double([llength $times])} }]
}
proc leg_gap {legs} {
  lassign [dict values $legs] first second
  return [expr {abs($first - $second)}]
}
set legs [leg_arrivals]
set gap [leg_gap $legs]
set step_ps 0
set leg_buffers 0
while {$leg_buffers < 4 && $gap > [expr {$leg_buffers ? $step_ps / 2.0 : 10.0}]} {
  lassign [lsort -stride 2 -index 1 -real $legs] early
  set early_inst [$block findInst $early]
  set loads [sta_loads [[[$early_inst findITerm Y] getNet] getName]]
  lassign [$early_inst getLocation] x y
  set made [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $loads \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name eco_leg_$leg_buffers -net_name eco_leg_net_$leg_buffers]
  [buffer_output $made] setSigType CLOCK
  set legs [leg_arrivals]
  set before $gap
  set gap [leg_gap $legs]
  if {!$leg_buffers} {
    set step_ps [expr {$before - $gap}]
    if {$step_ps <= 0} { utl::error FLW 896 "a buffer after $early took the legs' gap from [format %.1f $before] to [format %.1f $gap] ps" }
  }
  utl::info FLW 894 "$::buffer_made after $early: the legs' mean latest arrivals [format %.1f $before] ps apart before, [format %.1f $gap] ps after"
  incr leg_buffers
}
utl::info FLW 895 "$leg_buffers clock buffers on the earlier partition leg"
# ------------------------------------------------------------------------------
# Stream port registers
# ------------------------------------------------------------------------------
# Each stream's port registers hang on a branch of their own (pre_cts.tcl),
# which the tree stage delayed to the reference register on the estimate
# (post_cts.tcl). Routed, S14 read the source stream's port registers about
# 40 ps before the mean arrival of core_clk at SS (570.5 ps latest, against
# the reference register's 647.5 ps), and X4, whose reference is the mean
# over the partitions' registers too, missed setup on the source stream's
# input by 17.5 ps. A stream branch whose middle arrival at SS (sign-off's
# measure: midway between early and late) is more than TOP_ECO_STREAM_TOLERANCE
# before the mean of all registers gets a clock buffer ahead of its branch
# buffer, one at a time.
proc branch_registers {root} {
  set found {}
  set nets [list [[$root findITerm Y] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} { lappend found [$inst getName]; continue }
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend nets [$other getNet] }
      }
    }
  }
  return $found
}
proc stream_arrivals {streams} {
  lassign [::clock_arrival::measure core_clk] name pins means
  set found [dict create mean [expr {[dict get $means slow] * 1e12}]]
  set arrival [dict create]
  dict for {pin corners} $pins {
    dict set arrival [[[sta::sta_to_db_pin $pin] getInst] getName] [expr {[dict get $corners slow] * 1e12}]
  }
  dict for {stream members} $streams {
    set times {}
    foreach member $members {
      if {[dict exists $arrival $member]} { lappend times [dict get $arrival $member] }
    }
    if {![llength $times]} { utl::error FLW 864 "no register of stream $stream has a clock arrival" }
    dict set found $stream [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0}]
  }
  return $found
}
set streams [dict create]
foreach stream {grid_in src_in rpt_out res_out} {
  set root [$block findInst clock_$stream]
  if {$root eq "NULL"} { utl::error FLW 863 "no branch buffer clock_$stream" }
  dict set streams $stream [branch_registers $root]
}
set stream_buffers 0
for {set round 0} {$round < 12} {incr round} {
  set arrivals [stream_arrivals $streams]
  set mean [dict get $arrivals mean]
  set early {}
  dict for {stream members} $streams {
    set arrival [dict get $arrivals $stream]
    utl::info FLW 862 "stream $stream: [llength $members] port registers, middle arrival [format %.1f $arrival] ps at SS, mean of core_clk [format %.1f $mean] ps"
    if {$mean - $arrival > $::env(TOP_ECO_STREAM_TOLERANCE)} { lappend early $stream }
  }
  if {![llength $early]} break
  foreach stream $early {
    set root [$block findInst clock_$stream]
    lassign [$root getLocation] x y
    insert_buffer -load_pins [get_pins [$root getName]/A] -buffer_cell BUFx12_ASAP7_75t_L \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] -buffer_name eco_stream_${stream}_$stream_buffers
    incr stream_buffers
  }
}
utl::info FLW 861 "$stream_buffers clock buffers on the stream branches"

repair_design_helper
repair_clock_nets

# Long wires of the repair. repair_design judges a net on the placement
# estimate and lets one buffer drive up to its longest wire (178 um in T12);
# the routed wire is slower. In S14 four scan input nets that T12's repair
# had given a BUFx16f at the port still ran about 167 um to their load, and
# read 0.365 ns at SS (0.32 ns allowed) with almost the same figure at FF,
# since the wire's resistance sets it. Every signal net of a cell that the
# repair added whose loads stand farther than TOP_ECO_WIRE_REACH from the
# driver gets a buffer halfway to them, as often as it takes.
proc pin_centre {object} {
  set box [expr {[catch {$object getInst} inst] ? [$object getBBox] : [$inst getBBox]}]
  return [list [expr {([$box xMin] + [$box xMax]) / 2000.0}] [expr {([$box yMin] + [$box yMax]) / 2000.0}]]
}
proc far_loads {net reach} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend drivers $iterm }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { lappend drivers $bterm }
  }
  if {[llength $drivers] != 1} { return {} }
  lassign [pin_centre [lindex $drivers 0]] dx dy
  set far {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [pin_centre $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > $reach} { lappend far [list $iterm $x $y] }
  }
  return [list $dx $dy $far]
}
set wire_buffers 0
set reach $::env(TOP_ECO_WIRE_REACH)
set pending {}
foreach inst [$block getInsts] {
  if {[dict exists $masters [$inst getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || $net in $pending} continue
    lappend pending $net
  }
}
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lassign [far_loads $net $reach] dx dy far
  if {![llength $far]} continue
  set cx 0.0; set cy 0.0
  foreach load $far {
    set cx [expr {$cx + [lindex $load 1] / [llength $far]}]
    set cy [expr {$cy + [lindex $load 2] / [llength $far]}]
  }
  # Far loads on both sides of the driver have their centre near it, where a
  # buffer would not shorten the wire
  if {abs($cx - $dx) + abs($cy - $dy) <= $reach} {
    utl::warn FLW 867 "[$net getName]: [llength $far] loads farther than $reach um on more than one side of the driver, left as they are"
    continue
  }
  set pins [sta_pins $net [lmap load $far { lindex $load 0 }]]
  set made [insert_buffer -buffer_cell $::env(TOP_ECO_WIRE_BUFFER) -load_pins $pins \
    -location [list [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]] \
    -buffer_name eco_wire_$wire_buffers -net_name eco_wire_net_$wire_buffers]
  set out [buffer_output $made]
  utl::info FLW 868 "[$net getName]: [llength $far] loads [format %.0f [expr {abs($cx - $dx) + abs($cy - $dy)}]] um from the driver, $::buffer_made halfway"
  lappend pending $net $out
  incr wire_buffers
}
utl::info FLW 869 "$wire_buffers buffers on the repair's long wires"

# Clock leaves with slow edges at their far sinks. S9 read up to 167.8 ps at
# TT against 60 ps on 28 register clock pins: four AXI read data registers at
# the die's south edge (two on a leaf whose buffer stands 122 um north of
# them) and fill registers of the ingest. Every register clock pin whose
# slowest edge over the loaded corners is above TOP_ECO_CLOCK_SLEW is
# grouped with its leaf's other slow pins within 20 um, and each group, with
# the leaf's other pins within 10 um of it, gets a leaf buffer of its own at
# its centre: a copy of the leaf's buffer on the same input net, so that its
# registers keep the leaf's number of stages. Where the group holds every pin
# of the leaf, the leaf's buffer itself moves there. T12's ECO put a buffer
# after the leaf instead, and S14 read the grid ingest's port registers
# 88.4 ps from the others' mean (44.4 ps allowed) and hold at FF -11.7 ps at
# the reset synchronizer's second stage, which that buffer clocked later than
# the first. A copy that drives at most TOP_ECO_COPY_HALFWAY clock pins
# stands halfway between its input net's driver and the group's centre, so
# that the long wire splits in two: T13 put every copy at the centre, and the
# stage in front of u_reset_ctrl/core_released, two pins at the end of about
# 98 um of input wire from clkbuf_1_1_0_core_clk_grid_in, took 75.7 ps at SS,
# which left that register 50.9 ps after the mean in S16. A larger group is a
# load of its own and keeps its copy beside it: T14 put every copy halfway,
# and the 16 grid ingest registers behind eco_clock_2 then stood 44.2 ps after
# the mean at SS (37.6 ps with the copy beside them in T13).
proc leaf_groups {pins reach} {
  set groups {}
  foreach pin $pins {
    lassign $pin name x y
    set joined {}
    set merged [list $pin]
    foreach group $groups {
      set near 0
      foreach member $group {
        if {abs([lindex $member 1] - $x) + abs([lindex $member 2] - $y) <= $reach} { set near 1; break }
      }
      if {$near} { lappend merged {*}$group } else { lappend joined $group }
    }
    set groups [linsert $joined end $merged]
  }
  return $groups
}
# The one output and the one input of a net's driving buffer; none where a
# port, a clock gate or more than one cell drives the net
proc buffer_terms {net} {
  set outputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { lappend outputs $iterm }
  }
  if {[llength $outputs] != 1 || [llength [$net getBTerms]]} { return {} }
  set driver [[lindex $outputs 0] getInst]
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal]} { lappend inputs $iterm }
  }
  if {[llength $inputs] != 1} { return {} }
  return [list [lindex $outputs 0] [lindex $inputs 0]]
}
# The centre of a net's driver, a cell or a port, in um
proc input_driver_centre {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [pin_centre $iterm] }
  }
  foreach bterm [$net getBTerms] { return [pin_centre $bterm] }
  utl::error FLW 874 "[$net getName] has no driver"
}
set slow_leaves [dict create]
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew] || $slew <= $::env(TOP_ECO_CLOCK_SLEW)} continue
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} continue
  lassign [[$iterm getInst] getLocation] x y
  dict lappend slow_leaves [[$iterm getNet] getName] [list [get_full_name $pin] [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
# Cells that the ECO moves without changing them; their nets are routed again
set relocated {}
set leaf_buffers 0
set estimated {}
dict for {net_name slow} $slow_leaves {
  set net [$block findNet $net_name]
  set terms [buffer_terms $net]
  lassign $terms output input
  foreach group [leaf_groups $slow 20] {
    set names [lmap member $group { lindex $member 0 }]
    set xs [lmap member $group { lindex $member 1 }]
    set ys [lmap member $group { lindex $member 2 }]
    set x0 [tcl::mathfunc::min {*}$xs]; set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]; set y1 [tcl::mathfunc::max {*}$ys]
    set loads {}
    set sinks 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      incr sinks
      lassign [[$iterm getInst] getLocation] x y
      set x [expr {$x / 1000.0}]; set y [expr {$y / 1000.0}]
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {$name in $names || ($x >= $x0 - 10 && $x <= $x1 + 10 && $y >= $y0 - 10 && $y <= $y1 + 10)} {
        lappend loads $iterm
      }
    }
    set cx [expr {($x0 + $x1) / 2.0}]
    set cy [expr {($y0 + $y1) / 2.0}]
    set site [list [expr {round($cx * 1000)}] [expr {round($cy * 1000)}]]
    if {![llength $terms]} {
      # No buffer to copy: a buffer after the leaf's driver, as in T12
      set made [insert_buffer -buffer_cell BUFx12_ASAP7_75t_L \
        -load_pins [sta_pins $net $loads] \
        -location [list $cx $cy] -buffer_name eco_clock_$leaf_buffers -net_name eco_clock_net_$leaf_buffers]
      [buffer_output $made] setSigType CLOCK
      set made $::buffer_made
      utl::warn FLW 870 "clock leaf $net_name has no single buffer as its driver: $made after it"
    } elseif {[llength $loads] == $sinks} {
      set driver [$output getInst]
      $driver setLocation {*}$site
      $driver setPlacementStatus PLACED
      lappend relocated $driver
      set made [$driver getName]
    } else {
      set driver [$output getInst]
      set made eco_clock_$leaf_buffers
      set copy [odb::dbInst_create $block [$driver getMaster] $made]
      if {[llength $loads] <= $::env(TOP_ECO_COPY_HALFWAY)} {
        lassign [input_driver_centre [$input getNet]] px py
        set cx [expr {($px + $cx) / 2.0}]
        set cy [expr {($py + $cy) / 2.0}]
      }
      $copy setLocation [expr {round($cx * 1000)}] [expr {round($cy * 1000)}]
      $copy setPlacementStatus PLACED
      set copy_net [odb::dbNet_create $block eco_clock_net_$leaf_buffers]
      $copy_net setSigType CLOCK
      [$copy findITerm [[$input getMTerm] getName]] connect [$input getNet]
      [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
      foreach iterm $loads {
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    if {[llength $terms]} { lappend estimated $net_name [[$input getNet] getName] eco_clock_net_$leaf_buffers }
    utl::info FLW 993 "leaf $net_name: [llength $group] slow of [llength $loads] clock pins (of $sinks) behind $made at ([format %.1f $cx], [format %.1f $cy])"
    incr leaf_buffers
  }
}
# The nets that the step changed take the placement estimate, with the
# clock wires on M5 as above
foreach name [lsort -unique $estimated] {
  if {[$block findNet $name] ne "NULL"} { est::estimate_parasitic_net [get_nets [sta_name $name]] }
}
utl::info FLW 994 "$leaf_buffers leaf buffers copied or moved on [dict size $slow_leaves] slow leaves"
# Setup first, since the hold buffers then see the final launch and capture
# cells. T9 left its global route's repair at -38.7 ps on the source load.
# Removing a buffer here stopped the repair (GRT-0703), since the global
# route holds no route for the routed top's nets.
#
# Both repairs see the stream inputs in flat timing's frame
# (flat_frame.tcl): setup is repaired there, and the hold step keeps
# TOP_ECO_SETUP_MARGIN of setup there too, so that its buffers go off a
# stream input's shared wire where that would cost the input its setup. T14's
# hold step kept setup at 0 ps alone, and X7 read hold531, a 29.2 ps BUFx2
# in front of u_srcload's fanout from src_in_first, on the one path that
# missed (-2.2 ps). The minimum delays stay, and the SDC is read again after
# the repairs.
source [file join [file dirname [info script]] flat_frame.tcl]
sft_flat_frame $::env(TOP_FUNC_SDC) $::env(TOP_ECO_FLAT_SHIFT)
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -skip_buffer_removal -verbose
repair_timing -hold -hold_margin $::env(TOP_ECO_HOLD_MARGIN) -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -verbose
sft_stream_input_slack $::env(TOP_FUNC_SDC) "flat timing's frame after the repairs"
source $::env(TOP_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# ------------------------------------------------------------------------------
# Changed cells and nets
# ------------------------------------------------------------------------------
set added   {}
set resized {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    lappend resized $inst
  }
}

set changed {}
foreach inst [concat $added $resized $relocated] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$net ni $changed} { lappend changed $net }
  }
}
foreach name [dict keys $wires_before] {
  if {[$block findNet $name] eq "NULL"} { dict unset wires_before $name }
}
utl::info FLW 990 "[llength $added] cells added, [llength $resized] resized, [llength $relocated] moved, [llength $changed] nets to reroute"

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------
# Only new, resized and moved cells move (eco_route.tcl)
sft_eco_legalize $block [concat $added $resized $relocated]

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------
sft_eco_route $block changed $::env(REPORTS_DIR)/congestion_eco.rpt

# ------------------------------------------------------------------------------
# Wires outside the ECO
# ------------------------------------------------------------------------------
# The router may rework a neighbour near a violation. Those nets are counted,
# and no net may gain a wire on M8, above the top's signal layers.
set m8_before [nets_on M8]
set moved 0
dict for {name shapes} $wires_before {
  set net [$block findNet $name]
  if {$net in $changed} continue
  if {[wire_shapes $net] ne $shapes} { incr moved }
}
set m8_after 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[lsearch -index 0 -exact [wire_shapes $net] M8] >= 0} { incr m8_after }
}
utl::info FLW 991 "$moved nets outside the ECO rerouted, nets on M8 $m8_before before and $m8_after after"
if {$m8_after > $m8_before} {
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
  utl::error FLW 992 "the ECO put [expr {$m8_after - $m8_before}] more nets on M8"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
