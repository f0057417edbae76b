# ============================================================================
# abstract_m6.tcl
# Partition abstract with the partition's own M6 tracks closed
# ============================================================================

# Usage: tclsh abstract_m6.tcl BLOATED.lef OUTPUT.lef
#
# write_abstract_lef -bloat_occupied_layers covers each occupied layer whole,
# the top's M6 bands included. M1 to M5 stay covered. On M6 the partition's
# own 32 tracks of every band of 48 are closed over the whole width, and the
# top's 16 stay open, as the specification divides them (floorplan, M6
# ownership). The supply stripes, the partition's M6 pins, stay open with
# the wide-metal spacing around them, for the top's vias onto them.
#
# The abstract therefore follows from the outline, the bands and the power
# grid alone, not from where the partition's router put its wires, and a
# timing ECO that routes the partition again leaves it as it was. With the
# real M6 shapes (P10 to P15) every new partition route changed the
# abstract, and the top routed on an earlier one failed sign-off's
# comparison of the two (S9).

lassign $argv bloated target

proc obstructions {path} {
  set input [open $path]
  set lines [split [read $input] "\n"]
  close $input
  set start [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$start < 0} {
    puts stderr "abstract_m6: no OBS section in $path"
    exit 1
  }
  set end [expr {$start + [lsearch -regexp [lrange $lines $start end] {^\s*END\s*$}]}]
  return [list $lines $start $end]
}

proc layer_rects {lines first last layer_name} {
  set rects {}
  set layer ""
  foreach line [lrange $lines $first $last] {
    regexp {^\s*LAYER\s+(\S+)} $line -> layer
    if {$layer eq $layer_name && [regexp {^\s*RECT\s} $line]} { lappend rects $line }
  }
  return $rects
}

# A wide obstruction takes a wider spacing than the narrow wires that it
# stands for, so the M6 obstructions carry the minimum width as their design
# rule width. The covered M6 is cut back to the partition's own tracks:
# tracks 16 to 31 of every band of 48 (0.064 um pitch, first track at
# 0.016 um) and the space up to the edges of wires on tracks 15 and 32 stay
# open.
proc cut_bands {line} {
  if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
    return [list $line]
  }
  set period 3.072
  set open_low  [expr {0.016 + 15 * 0.064 + 0.016}]
  set open_high [expr {0.016 + 32 * 0.064 - 0.016}]
  set pieces {}
  set low $y0
  for {set band [expr {int(floor($y0 / $period))}]} {$band * $period + $open_low < $y1} {incr band} {
    set gap_low  [expr {$band * $period + $open_low}]
    set gap_high [expr {$band * $period + $open_high}]
    if {$gap_high <= $low} continue
    if {$gap_low > $low} {
      lappend pieces [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x0 $low $x1 $gap_low]
    }
    set low [expr {max($low, $gap_high)}]
  }
  if {$low < $y1} {
    lappend pieces [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x0 $low $x1 $y1]
  }
  return $pieces
}

# Supply stripes of the partition's M6 pins, from the PIN sections
proc supply_rects {lines} {
  set rects {}
  set in_pin 0
  set supply 0
  set layer ""
  foreach line $lines {
    if {[regexp {^\s*PIN\s+(\S+)} $line]} { set in_pin 1; set supply 0; set layer ""; continue }
    if {$in_pin && [regexp {^\s*USE\s+(POWER|GROUND)} $line]} { set supply 1 }
    if {$in_pin && [regexp {^\s*END\s+\S+} $line]} { set in_pin 0; continue }
    if {$in_pin} { regexp {^\s*LAYER\s+([^ ;]+)} $line -> layer }
    if {$in_pin && $supply && $layer eq "M6" &&
        [regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x0 y0 x1 y1]} {
      lappend rects [list $x0 $y0 $x1 $y1]
    }
  }
  return $rects
}

# The parts of rectangle a outside rectangle b, as up to four rectangles
proc subtract {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} { return [list $a] }
  set parts {}
  if {$by0 > $ay0} { lappend parts [list $ax0 $ay0 $ax1 $by0] }
  if {$by1 < $ay1} { lappend parts [list $ax0 $by1 $ax1 $ay1] }
  set y0 [expr {max($ay0, $by0)}]
  set y1 [expr {min($ay1, $by1)}]
  if {$bx0 > $ax0} { lappend parts [list $ax0 $y0 $bx0 $y1] }
  if {$bx1 < $ax1} { lappend parts [list $bx1 $y0 $ax1 $y1] }
  return $parts
}

lassign [obstructions $bloated] bloated_lines bloated_start bloated_end
set covered [layer_rects $bloated_lines $bloated_start $bloated_end M6]
if {![llength $covered]} {
  puts stderr "abstract_m6: $bloated has no M6 obstruction to replace"
  exit 1
}
set stripes [supply_rects $bloated_lines]
if {![llength $stripes]} {
  puts stderr "abstract_m6: $bloated has no M6 supply pin"
  exit 1
}

# Wide-metal spacing of M6 (technology LEF, widths above 0.033 um)
set gap 0.072
set pieces {}
foreach line $covered {
  foreach cut [cut_bands $line] {
    regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $cut -> x0 y0 x1 y1
    lappend pieces [list $x0 $y0 $x1 $y1]
  }
}
foreach stripe $stripes {
  lassign $stripe x0 y0 x1 y1
  set keepout [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
  set next {}
  foreach piece $pieces { lappend next {*}[subtract $piece $keepout] }
  set pieces $next
}
set own_m6 {}
foreach piece [lsort -real -index 1 $pieces] {
  lassign $piece x0 y0 x1 y1
  if {$x1 - $x0 < 0.001 || $y1 - $y0 < 0.001} continue
  lappend own_m6 [format "        RECT %.4f %.4f %.4f %.4f ;" $x0 $y0 $x1 $y1]
}

# Rebuild the OBS section with the bloated layers other than M6
set output [open $target w]
puts -nonewline $output [join [lrange $bloated_lines 0 $bloated_start] "\n"]
puts $output ""
set layer ""
foreach line [lrange $bloated_lines [expr {$bloated_start + 1}] [expr {$bloated_end - 1}]] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer ne "M6"} { puts $output $line }
    continue
  }
  if {$layer ne "M6"} { puts $output $line }
}
puts $output "      LAYER M6 DESIGNRULEWIDTH 0.032 ;"
puts $output [join $own_m6 "\n"]
puts -nonewline $output [join [lrange $bloated_lines $bloated_end end] "\n"]
close $output
puts "abstract_m6: [llength $own_m6] M6 obstructions over the partition's own tracks, [llength $stripes] supply stripes open, in $target"
