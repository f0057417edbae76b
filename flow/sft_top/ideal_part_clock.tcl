# ==============================================================================
# ideal_part_clock.tcl
# Removes the clock tree arcs from an early partition view
# ==============================================================================

# A view written from the partition's placed database, before its clock tree,
# gives the unbuffered clock net (9.3 ns at SS) as its clock tree path, and the
# timer moves every clock-to-output arrival back by that much. The min and max
# clock tree path groups are dropped, so the partition's clock is ideal at the
# top as it is inside the partition. Views from a database with a clock tree
# are used as written.

lassign $argv source target
set input  [open $source]
set output [open $target w]
set removed 0
set skipping 0
set depth 0
set held {}
while {[gets $input line] >= 0} {
  if {!$skipping && [regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
    set held [list $line]
    set skipping 1
    set depth 1
    continue
  }
  if {$skipping} {
    lappend held $line
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$depth == 0} {
      set skipping 0
      if {[regexp {timing_type\s*:\s*(min|max)_clock_tree_path} [join $held \n]]} {
        incr removed
      } else {
        puts $output [join $held \n]
      }
    }
    continue
  }
  puts $output $line
}
close $input
close $output
puts "ideal_part_clock: $removed clock tree path groups removed from $target"
