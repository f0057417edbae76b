# ============================================================================
# footprint.tcl
# M6 band tracks and port edge pins
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# M6 bands
# ----------------------------------------------------------------------------
# M6 runs in bands of 48 tracks from the lower die edge, and tracks 16 to 31
# of each band belong to the top. Only the partition's own tracks are left in
# the grid, so nothing is routed there and the abstract carries no
# obstruction over the top's tracks.
set m6        [[ord::get_db_tech] findLayer M6]
set old_grid  [$block findTrackGrid $m6]
set x_pattern [$old_grid getGridPatternX 0]
lassign [$old_grid getGridPatternY 0] y_origin y_count y_step
odb::dbTrackGrid_destroy $old_grid

set m6_grid [odb::dbTrackGrid_create $block $m6]
$m6_grid addGridPatternX {*}$x_pattern
set band_count [expr {$y_count / 48}]
for {set band 0} {$band < $band_count} {incr band} {
  set first [expr {$y_origin + 48 * $band * $y_step}]
  $m6_grid addGridPatternY $first 16 $y_step
  $m6_grid addGridPatternY [expr {$first + 32 * $y_step}] 16 $y_step
}
utl::info FLW 901 "M6 keeps 32 of 48 tracks in $band_count bands"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
source [file join [file dirname [info script]] pins.tcl]
