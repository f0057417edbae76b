# ============================================================================
# scan_stitch.tcl
# Scan chains stitched by placed location
# ============================================================================

set block       [ord::get_db_block]
set db          [ord::get_db]
set chain_limit 600
set buffer      [$db findMaster BUFx2_ASAP7_75t_R]

# ----------------------------------------------------------------------------
# Scan flops by location
# ----------------------------------------------------------------------------
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || [$inst findITerm SE] eq "NULL"} continue
  set box [$inst getBBox]
  lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
if {[llength $flops] > $chain_count * $chain_limit} {
  utl::error FLW 940 "[llength $flops] scan flops do not fit $chain_count chains of $chain_limit"
}

# ----------------------------------------------------------------------------
# Chain ends
# ----------------------------------------------------------------------------
# Each chain starts and ends at the free flop nearest to its scan pin. The
# scan ports are timed in every mode, so the wires at the ports stay short
# and the long hops are SI paths, which have the whole period.
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

proc take_nearest {flops_name point} {
  upvar 1 $flops_name flops
  lassign $point x y
  set best 0
  set best_distance -1
  set index 0
  foreach entry $flops {
    set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $flops $best 2]
  set flops [lreplace $flops $best $best]
  return $inst
}

set first_flops {}
set last_flops  {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  lappend first_flops [take_nearest flops [pin_centre [$block findBTerm "scan_in\[$chain\]"]]]
  lappend last_flops  [take_nearest flops [pin_centre [$block findBTerm "scan_out\[$chain\]"]]]
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# The other flops are cut into vertical strips of equal count, one chain a
# strip, west to east like the scan pins. A chain climbs the western half of
# its strip and comes back down the eastern half.
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [lrange $flops [expr {$chain * $total / $chain_count}] [expr {($chain + 1) * $total / $chain_count - 1}]]
  set half  [expr {[llength $strip] / 2}]
  set up    [lsort -integer -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set down  [lsort -integer -decreasing -index 1 [lrange $strip $half end]]
  set order [list [lindex $first_flops $chain]]
  foreach entry [concat $up $down] { lappend order [lindex $entry 2] }
  lappend order [lindex $last_flops $chain]
  lappend chains $order
}

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------
# A scan port keeps the buffer that the flow gave it, or gets one here at its
# pin. The tie cells that held scan_out low are removed.
proc port_buffer {net master name location} {
  foreach iterm [$net getITerms] {
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc pin_location {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [$box xMin] [[[ord::get_db_block] getCoreArea] yMin]]
}

proc remove_ties {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      $iterm disconnect
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} { odb::dbNet_destroy $net }
      odb::dbInst_destroy $inst
      return
    }
  }
}

set hop_count 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in   [$block findBTerm "scan_in\[$chain\]"]
  set in_buffer [port_buffer [$scan_in getNet] $buffer "scan_in_${chain}_buffer" [pin_location $scan_in]]
  [$in_buffer findITerm A] connect [$scan_in getNet]
  set shift_net [[$in_buffer findITerm Y] getNet]
  if {$shift_net eq "NULL"} {
    set shift_net [odb::dbNet_create $block "scan_in_${chain}_buffered"]
    [$in_buffer findITerm Y] connect $shift_net
  }

  # A hop of more than 20 um leaves its flop through a buffer beside it, so
  # the long wire loads no functional QN net.
  set previous ""
  foreach inst [lindex $chains $chain] {
    if {$previous ne ""} {
      set from [$previous getLocation]
      set to   [$inst getLocation]
      if {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1]) > 20000} {
        set hop [odb::dbInst_create $block $buffer "scan_hop_${chain}_[incr hop_count]"]
        $hop setLocation {*}$from
        $hop setPlacementStatus PLACED
        [$hop findITerm A] connect $shift_net
        set shift_net [odb::dbNet_create $block "[$hop getName]_out"]
        [$hop findITerm Y] connect $shift_net
      }
    }
    [$inst findITerm SI] connect $shift_net
    set shift_net [[$inst findITerm QN] getNet]
    set previous $inst
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set out_net  [$scan_out getNet]
  remove_ties $out_net
  set out_buffer [port_buffer $out_net $buffer "scan_out_${chain}_buffer" [pin_location $scan_out]]
  set tie_net [[$out_buffer findITerm A] getNet]
  if {$tie_net ne "NULL"} {
    [$out_buffer findITerm A] disconnect
    remove_ties $tie_net
  }
  [$out_buffer findITerm A] connect $shift_net
  [$out_buffer findITerm Y] connect $out_net
}

set lengths {}
foreach order $chains { lappend lengths [llength $order] }
utl::info FLW 941 "[tcl::mathop::+ {*}$lengths] scan flops in $chain_count chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths], $hop_count hop buffers"
