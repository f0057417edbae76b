# ==============================================================================
# report_place.tcl
# Placed timing at SS and FF, and spine congestion
# ==============================================================================

set out $::env(TOP_REPORT_DIR)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

read_db $::env(TOP_ODB)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl

# ------------------------------------------------------------------------------
# Corners
# ------------------------------------------------------------------------------
define_corners slow fast
foreach {corner tag part} [list slow SS $::env(PART_LIB_SLOW) fast FF $::env(PART_LIB_FAST)] {
  foreach vt {RVT LVT} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  }
  read_liberty -corner $corner $part
}

read_sdc constraints/sft_top.func.sdc
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Summary
# ------------------------------------------------------------------------------
set summary [open $out/summary.txt w]
foreach corner {slow fast} {
  puts $summary [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner \
    [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
    [worst_slack -corner $corner -min]]
}

# ------------------------------------------------------------------------------
# Crossbar crossings by partition
# ------------------------------------------------------------------------------
# Worst setup slack at SS of each leg of the round trip, for every partition
puts $summary "\npartition  lane_req->xbar  xbar->bank_req  bank_rsp->xbar  xbar->lane_rsp"
foreach index {0 1 2 3 4 5 6 7} {
  set part u_part$index
  set legs {}
  foreach {through to} [list \
      [get_pins $part/lane_req_*] {} \
      {} [get_pins $part/bank_req_*] \
      [get_pins $part/bank_rsp_data*] {} \
      {} [get_pins $part/lane_rsp_data*]] {
    set args {}
    if {$through ne ""} { lappend args -through $through }
    if {$to ne ""}      { lappend args -to $to }
    set path [lindex [find_timing_paths {*}$args -path_delay max -corner slow] 0]
    lappend legs [expr {$path eq "" ? "none" : [format "%.1f" [sta::time_sta_ui [$path slack]]]}]
  }
  puts $summary [format "%-9s  %14s  %14s  %14s  %14s" $part {*}$legs]
}
close $summary

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------
report_checks -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -format full_clock_expanded -digits 1 > $out/setup_ss.rpt
report_checks -path_delay min -corner fast -group_path_count 30 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $out/hold_ff.rpt
report_checks -path_delay max -corner slow -through [get_pins u_part*/lane_req_*] \
  -group_path_count 8 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {slew cap fanout input_pin} -digits 1 > $out/xbar_forward_ss.rpt
report_checks -path_delay max -corner slow -through [get_pins u_part*/bank_rsp_data*] \
  -group_path_count 8 -endpoint_path_count 1 \
  -fields {slew cap fanout input_pin} -digits 1 > $out/xbar_return_ss.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MAX_ROUTING_LAYER)     M7
set ::env(MIN_CLK_ROUTING_LAYER) M4
source $::env(FLOW_HOME)/platforms/asap7/fastroute.tcl
global_route -allow_congestion -congestion_iterations 10 \
  -congestion_report_file $out/congestion.rpt -guide_file $out/route.guide -verbose

# ------------------------------------------------------------------------------
# Spine crossings
# ------------------------------------------------------------------------------
# Nets that cross a vertical cut through the middle of each inner column, by
# horizontal layer, against the tracks that the cut offers there. Over a
# partition only the top's M6 bands (16 of 48 tracks) are open.
set block [ord::get_db_block]
set units [$block getDefUnits]
set side  [expr {double([[$block getDieArea] yMax]) / $units}]
set cuts  {}
foreach name {u_part1 u_part2} {
  set box [[$block findInst $name] getBBox]
  lappend cuts [expr {([$box xMin] + [$box xMax]) / 2}]
}

set guide [open $out/route.guide]
set crossing [dict create]
while {[gets $guide line] >= 0} {
  if {[regexp {^(\S+)$} $line -> word] && $word ni {( )}} { set net $word; continue }
  if {![regexp {^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (M\d)$} $line -> x0 y0 x1 y1 layer]} continue
  foreach cut $cuts {
    if {$x0 < $cut && $x1 > $cut} { dict set crossing $cut $layer $net 1 }
  }
}
close $guide

set covered 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sft_part"} continue
  set box [$inst getBBox]
  if {[$box xMin] < [lindex $cuts 0] && [$box xMax] > [lindex $cuts 0]} {
    set covered [expr {$covered + double([$box getDY]) / $units}]
  }
}

set spine [open $out/spine.txt w]
puts $spine "cut_x_um  layer  nets  tracks"
foreach cut $cuts {
  foreach {layer pitch} {M2 0.036 M4 0.048 M6 0.064} {
    set free [expr {$side - $covered}]
    if {$layer eq "M6"} { set free [expr {$free + $covered / 3.0}] }
    set nets 0
    if {[dict exists $crossing $cut $layer]} { set nets [dict size [dict get $crossing $cut $layer]] }
    puts $spine [format "%8.1f  %-5s  %4d  %6d" [expr {double($cut) / $units}] $layer $nets [expr {int($free / $pitch)}]]
  }
}
close $spine

# ------------------------------------------------------------------------------
# Overflow by area
# ------------------------------------------------------------------------------
# Global route overflow summed over the spine, the channels and the area over
# the partitions, from the congestion report's tiles.
set upper_y0 [expr {double([[[$block findInst u_part0] getBBox] yMin]) / $units}]
set lower_y1 [expr {double([[[$block findInst u_part4] getBBox] yMax]) / $units}]
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sft_part"} { lappend parts [$inst getBBox] }
}

set areas [dict create spine 0 partitions 0 channels 0]
set report [open $out/congestion.rpt]
while {[gets $report line] >= 0} {
  regexp {overflow:(\d+)} $line -> overflow
  if {![regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} continue
  set x [expr {($x0 + $x1) / 2.0 * $units}]
  set y [expr {($y0 + $y1) / 2.0}]
  set area channels
  if {$y > $lower_y1 && $y < $upper_y0} {
    set area spine
  } else {
    foreach box $parts {
      if {$x > [$box xMin] && $x < [$box xMax] && $y * $units > [$box yMin] && $y * $units < [$box yMax]} {
        set area partitions
        break
      }
    }
  }
  dict incr areas $area $overflow
}
close $report

set spine [open $out/spine.txt a]
puts $spine "\narea        overflow"
dict for {area overflow} $areas {
  puts $spine [format "%-10s  %8d" $area $overflow]
}
close $spine
