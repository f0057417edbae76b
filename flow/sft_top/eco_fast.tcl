# ==============================================================================
# eco_fast.tcl
# The setup swaps at SS, hold at FF with one corner loaded, the slew drivers
# and the router's last violations, on the routed top after its ECO
# ==============================================================================

# The ECO (eco.tcl) repairs hold with SS, TT and FF loaded together. There the
# report buffer's registers, behind their clock gate, read hold at FF with
# part of the slow corner's clock latency, as the sign-off command's notes
# warn for a clock behind a gate or a divider: T13's ECO ended at +10.0 ps of
# hold over the three corners, and the same database with FF alone read
# -12.1 ps on 19 endpoints, 14 of them report buffer registers (T12: +5.4 and
# -11.7 ps). This stage reads the routed ECO's extraction (6_final_cuts.spef)
# with FF alone and sign-off's constraints of mode func, repairs hold with
# buffers to TOP_ECO_FAST_HOLD_MARGIN, and routes the new cells' nets.
#
# The ECO's detailed route can also stop with violations that its last rounds
# no longer change: T13's kept 181 (72 shorts, 40 end-of-line keep-outs, 30
# cut spacings, 28 metal spacings) from the 10th to the 24th round, most of
# them between a net of a buffer that the repair added and a net that it did
# not, in the spine. This stage takes up the whole wires of every net that a
# violation names, on both sides, and routes them again with the new nets,
# under the same M6 blockages, so that the router may choose both nets' ways
# afresh.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common read_spef.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
sft_plain_names

# The violations of the ECO's route and the nets that they name
set violations [expr {[llength [sft_route_violations]] / 5}]
file copy -force $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/6_eco_drc_before_fast.rpt
set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set text [read $handle]
close $handle
set changed {}
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source $names {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet [string map {{\/} /} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $changed} continue
    lappend changed $net
  }
}
utl::info FLW 856 "$violations router violations name [llength $changed] signal nets"

# The whole top routed globally first (eco_route.tcl)
sft_eco_global_route $block $::env(SFT_ECO_BLOCKAGES) $::env(REPORTS_DIR)/congestion_fast_start.rpt

# Timing at FF in sign-off's frame
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sft_read_spef $::env(SFT_ECO_SPEF)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end

global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] 1 }
set_dont_use $::env(DONT_USE_CELLS)
# The stream inputs' hold stays as the ECO repaired it, with the three
# corners loaded and their setup seen in flat timing's frame (eco.tcl), and
# as the trim's hold step at FF then slows cells where they miss, keeping
# only what setup allows in that frame: on T15 this repair left the source
# stream's inputs at -4.6 ps of hold at FF, and the trim had read -26.9 ps
# there before and +1.3 ps after its own step. With FF alone this repair has
# no setup at SS to respect, and on T14 it put two BUFx2 on the input wire
# of src_in_first (hold562 at the port, 52.5 ps at SS, and hold531), which X6
# read as 26.2 ps of setup missed at SS in flat timing. Their hold checks
# are set aside for this repair only; sign-off's constraints have no such
# exception.
set stream_inputs [get_ports -filter "direction == input" {grid_in_* src_in_* rpt_out_* res_out_*}]
set_false_path -hold -from $stream_inputs
repair_timing -hold -hold_margin $::env(TOP_ECO_FAST_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -from $stream_inputs
report_worst_slack -min

# The stream inputs' hold at FF, where setup at SS allows it. Where a stream
# input still misses hold at FF by its margin, a BUFx2 goes in front of the
# pin of the path that keeps the most setup at SS in flat timing's frame
# (eco_stream_setup.txt from eco_slew.tcl, the worst over every path through
# that pin), and only where that setup leaves room for the buffer and the
# setup margin. In S20, from the database that this stage wrote without this
# step, sign-off read -5.1 ps of hold at FF on 15 endpoints, src_in_data[57]
# to u_srcload/load_data[57] the worst, through six hold buffers into the AND3
# where src_in_first joins each data bit: that AND3's pin on the data bit held
# 83.2 ps of setup at SS in that frame, and src_in_first's own branch 3.3 ps.
# A buffer on each input's own branch regardless of its setup (T16B) took setup
# to -23.6 ps, and one kept to the own branch left src_in_first's paths to
# load_lane[1] and entry_last at -2.5 ps (T16C). A BUFx2_R took 28 to 31 ps at
# SS on those branches, so each buffer is counted as 35 ps there.
set room_file $::env(RESULTS_DIR)/eco_stream_setup.txt
if {![file exists $room_file]} { utl::error FLW 834 "no $room_file from eco_slew.tcl" }
set handle [open $room_file]
set room [dict create]
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  dict set room [lindex $line 0] [lindex $line 1]
}
close $handle
set buffer_ss 35
set margin $::env(TOP_ECO_FAST_HOLD_MARGIN)
set branch_buffers 0
set units [$block getDbUnitsPerMicron]
for {set round 0} {$round < 4} {incr round} {
  set ends [find_timing_paths -path_delay min -from $stream_inputs -slack_max $margin \
              -group_path_count 10000 -endpoint_path_count 1]
  if {![llength $ends]} break
  set loads {}
  foreach end $ends {
    # The path's pins, from its start
    set pins [[$end path] pins]
    if {[get_full_name [lindex $pins 0]] eq [get_full_name [get_property $end endpoint]]} { set pins [lreverse $pins] }
    set start [get_full_name [lindex $pins 0]]
    set endpoint [get_full_name [lindex $pins end]]
    set load ""
    set best -1e9
    foreach pin [lrange $pins 1 end] {
      if {[get_property $pin direction] ne "input"} continue
      set name [get_full_name $pin]
      if {![dict exists $room $name] || [dict get $room $name] <= $best} continue
      set load $pin
      set best [dict get $room $name]
    }
    if {$load eq ""} {
      utl::warn FLW 833 "$start to $endpoint: no pin of the path has a setup figure from eco_slew.tcl, left to the trim"
      continue
    }
    set name [get_full_name $load]
    if {$best < $buffer_ss + $::env(TOP_ECO_SETUP_MARGIN)} {
      utl::warn FLW 832 "$start to $endpoint: hold [format %.1f [get_property $end slack]] ps at FF, but its pin with the most setup, $name, keeps $best ps at SS, left to the trim"
      continue
    }
    if {$name ni [lmap pin $loads { get_full_name $pin }]} { lappend loads $load }
  }
  if {![llength $loads]} break
  foreach load $loads {
    set name [get_full_name $load]
    dict set room $name [expr {[dict get $room $name] - $buffer_ss}]
    set inst [sta::sta_to_db_inst [$load instance]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $load \
      -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
      -buffer_name eco_stream_hold_$branch_buffers -net_name eco_stream_hold_net_$branch_buffers
    incr branch_buffers
  }
  utl::info FLW 837 "stream hold round $round: [llength $ends] endpoints under $margin ps at FF, [llength $loads] buffers in front of pins with setup room at SS"
}
report_worst_slack -min

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { lappend added $inst }
}

# The swaps for setup at SS that eco_slew.tcl found. They come after the hold
# repair: swapped before it, the repair stopped on EST-0104 (inconsistent
# parasitics state) in a probe on T15. The trim's hold step at FF then slows
# cells where a swap took hold under its margin, keeping what setup allows.
set swap_file $::env(RESULTS_DIR)/eco_setup_swaps.txt
if {![file exists $swap_file]} { utl::error FLW 841 "no $swap_file from eco_slew.tcl" }
set handle [open $swap_file]
set swapped {}
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line name old new
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { utl::error FLW 839 "eco_setup_swaps.txt names $name, which is no instance" }
  if {[[$inst getMaster] getName] ne $old} { utl::error FLW 838 "$name is [[$inst getMaster] getName], not $old" }
  replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $new
  lappend swapped $inst
}
close $handle
utl::info FLW 840 "[llength $swapped] cells swapped for setup at SS"

# Slew at SS: each driver that eco_slew.tcl found within its margin of the
# limit becomes the smallest cell of its kind and flavor with at least twice
# its drive, and its nets are routed again
proc stronger_master {master} {
  if {![regexp {^([A-Z0-9]+)x(\d+)(p\d+)?(f?)_ASAP7_75t_(R|L|SL)$} $master -> kind drive fraction fast flavor]} { return "" }
  set drive [expr {$drive + ($fraction eq "" ? 0 : 0.5)}]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$flavor] {
    set name [get_property $cell name]
    if {![regexp "^${kind}x(\\d+)(p\\d+)?(f?)_ASAP7_75t_$flavor\$" $name -> other other_fraction]} continue
    set excluded 0
    foreach pattern $::env(DONT_USE_CELLS) { if {[string match $pattern $name]} { set excluded 1 } }
    if {$excluded} continue
    set other [expr {$other + ($other_fraction eq "" ? 0 : 0.5)}]
    if {$other >= 2 * $drive && $other < $best_drive} { set best $name; set best_drive $other }
  }
  return $best
}
set slew_file $::env(RESULTS_DIR)/eco_slew_pins.txt
if {![file exists $slew_file]} { utl::error FLW 849 "no $slew_file from eco_slew.tcl" }
set handle [open $slew_file]
set resized $swapped
foreach line [split [read $handle] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign $line pin slew driver
  set inst [$block findInst $driver]
  if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $driver]] }
  if {$inst eq "NULL"} { utl::error FLW 848 "eco_slew_pins.txt names $driver, which is no instance" }
  if {$inst in $resized} continue
  set master [[$inst getMaster] getName]
  set stronger [stronger_master $master]
  if {$stronger eq ""} {
    utl::warn FLW 847 "$pin: $slew ps at SS behind $driver ($master), which has no stronger cell of its kind"
    continue
  }
  replace_cell [get_cells [string map {[ \\[ ] \\]} [$inst getName]]] $stronger
  lappend resized $inst
  utl::info FLW 846 "$pin: $slew ps at SS, $driver from $master to $stronger"
}
close $handle
foreach inst [concat $added $resized] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $changed} continue
    lappend changed $net
  }
}
utl::info FLW 855 "[llength $added] hold buffers at FF, [llength $resized] cells swapped or resized for setup and slew at SS; [llength $changed] nets to route"
if {[llength $added] || [llength $resized]} { sft_eco_legalize $block [concat $added $resized] }

sft_eco_route $block changed $::env(REPORTS_DIR)/congestion_fast.rpt

utl::info FLW 854 "router violations [expr {[llength [sft_route_violations]] / 5}], [expr {$violations}] before"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
