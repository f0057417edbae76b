# ==============================================================================
# place_pins.tcl
# Top pins by interface and die edge
# ==============================================================================

set block [ord::get_db_block]
set units [$block getDefUnits]
set side  [expr {double([[$block getDieArea] xMax]) / $units}]

proc bbox_um {inst} {
  set box   [$inst getBBox]
  set units [[ord::get_db_block] getDefUnits]
  return [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
               [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
}

# Port bits of one or more name patterns, buses in bit order
proc port_bits {patterns} {
  set found {}
  foreach pattern $patterns {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      set name [$bterm getName]
      if {![string match $pattern $name]} continue
      if {[lsearch -exact $found $name] >= 0} continue
      set index 0
      regexp {\[([0-9]+)\]$} $name -> index
      lappend bits [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
    }
    foreach bit [lsort -index 1 -integer [lsort -index 0 $bits]] {
      lappend found [lindex $bit 2]
    }
  }
  return $found
}

# Pins in a row along one edge, centred on a point of that edge, on tracks of
# the edge's layer (M4 at 0.048 um from 0.012 on the sides, M5 likewise on the
# top and bottom)
proc edge_pins {names edge centre pitch} {
  upvar side side
  set span  [expr {$pitch * ([llength $names] - 1)}]
  set first [expr {round(($centre - $span / 2.0 - 0.012) / 0.048) * 0.048 + 0.012}]
  set step  0
  foreach name $names {
    set along [expr {$first + $step * $pitch}]
    switch $edge {
      west  { place_pin -pin_name $name -layer M4 -location [list 0.15 $along] -pin_size {0.3 0.024} }
      east  { place_pin -pin_name $name -layer M4 -location [list [expr {$side - 0.15}] $along] -pin_size {0.3 0.024} }
      south { place_pin -pin_name $name -layer M5 -location [list $along 0.15] -pin_size {0.024 0.3} }
      north { place_pin -pin_name $name -layer M5 -location [list $along [expr {$side - 0.15}]] -pin_size {0.024 0.3} }
    }
    incr step
  }
}

# ------------------------------------------------------------------------------
# Landmarks
# ------------------------------------------------------------------------------
set upper_y0 $side
set lower_y1 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sft_part"} continue
  lassign [bbox_um $inst] x0 y0 x1 y1
  set part_centre([$inst getName]) [expr {($x0 + $x1) / 2.0}]
  set upper_y0 [expr {min($upper_y0, $y0)}]
  set lower_y1 [expr {max($lower_y1, $y1)}]
}
set spine_centre [expr {($upper_y0 + $lower_y1) / 2.0}]

# AXI comes in through the channel between u_part5 and u_part6
set channel_centre [expr {([lindex [bbox_um [$block findInst u_part5]] 2] + \
                           [lindex [bbox_um [$block findInst u_part6]] 0]) / 2.0}]

# ------------------------------------------------------------------------------
# West: grid ingest and source load, from the FFT and the decoder
# ------------------------------------------------------------------------------
edge_pins [port_bits {grid_in_* src_in_*}] west $spine_centre 0.192

# ------------------------------------------------------------------------------
# East: report and residual, to the searcher
# ------------------------------------------------------------------------------
edge_pins [port_bits {rpt_out_* res_out_*}] east $spine_centre 0.192

# ------------------------------------------------------------------------------
# South: AXI4-Lite, clocks and resets
# ------------------------------------------------------------------------------
# The clocks sit in the middle of the group, at the foot of the channel
set axi [port_bits {s_axi_aw* s_axi_w* s_axi_b*}]
set axi_tail [port_bits {s_axi_ar* s_axi_r*}]
set south [concat $axi [port_bits {core_rst_n core_clk axi_aclk axi_aresetn}] $axi_tail]
edge_pins $south south $channel_centre 0.096

# ------------------------------------------------------------------------------
# North: scan
# ------------------------------------------------------------------------------
# A partition's chains sit above its column, the top's own chains and the
# scan controls above the centre channel.
set top_scan [concat [port_bits {scan_en test_mode}] \
  [lrange [port_bits scan_in*] 0 7] [lrange [port_bits scan_out*] 0 7]]
edge_pins $top_scan north $channel_centre 0.192

set scan_in  [port_bits scan_in*]
set scan_out [port_bits scan_out*]
foreach column {0 1 2 3} {
  set names {}
  foreach part [list $column [expr {$column + 4}]] {
    set first [expr {8 + 16 * $part}]
    set last  [expr {$first + 15}]
    lappend names {*}[lrange $scan_in $first $last] {*}[lrange $scan_out $first $last]
  }
  edge_pins $names north $part_centre(u_part$column) 0.192
}
