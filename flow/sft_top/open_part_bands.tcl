# ==============================================================================
# open_part_bands.tcl
# Opens the top's M6 bands in a partition abstract
# ==============================================================================

# write_abstract_lef -bloat_occupied_layers covers the whole of M6, the top's
# bands included. This cuts the bands out of the M6 obstruction again, so the
# top can route in them while the partition's own abstract is not written yet.
# Tracks 16 to 31 of every 48 (0.064 um pitch, first track at 0.016 um) are the
# top's, and the opening reaches half a pitch beyond the outer two.

lassign $argv source target
set pitch  0.064
set origin 0.016
set period [expr {48 * $pitch}]
set open_low  [expr {$origin + 16 * $pitch - $pitch / 2.0}]
set open_high [expr {$origin + 31 * $pitch + $pitch / 2.0}]

set input  [open $source]
set output [open $target w]
set in_obs 0
set layer ""
set opened 0
while {[gets $input line] >= 0} {
  if {[regexp {^\s*OBS\s*$} $line]} { set in_obs 1 }
  if {$in_obs && [regexp {^\s*END\s*$} $line]} { set in_obs 0 }
  regexp {^\s*LAYER\s+(\S+)} $line -> layer
  if {!$in_obs || $layer ne "M6" || ![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> indent x0 y0 x1 y1]} {
    puts $output $line
    continue
  }

  # Cut every band that the rectangle reaches
  set low $y0
  for {set band 0} {$band * $period + $open_low < $y1} {incr band} {
    set gap_low  [expr {$band * $period + $open_low}]
    set gap_high [expr {$band * $period + $open_high}]
    if {$gap_high <= $low} continue
    if {$gap_low > $low} {
      puts $output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x0 $low $x1 $gap_low]
    }
    set low [expr {max($low, $gap_high)}]
    incr opened
  }
  if {$low < $y1} {
    puts $output [format "%sRECT %.4f %.4f %.4f %.4f ;" $indent $x0 $low $x1 $y1]
  }
}
close $input
close $output

if {$opened == 0} {
  puts stderr "open_part_bands: no M6 obstruction found in $source"
  exit 1
}
puts "open_part_bands: $opened M6 bands opened in $target"
