# ==============================================================================
# remaster.tcl
# The routed top on the partition's current abstract
# ==============================================================================

# The top keeps the abstract of the views that it was placed and routed on,
# and sign-off holds it to the views that it is signed off with. This step
# reads the routed top's DEF with the current views' abstract, so that the
# ECO's router works the top's wires against it. The pins must be the same;
# where only the obstructions differ, the ECO's detailed route repairs what
# they now block.

source $::env(SCRIPTS_DIR)/util.tcl

set source $::env(SFT_ECO_SOURCE)

# The abstract that the routed top holds, from its database
set routed [odb::dbDatabase_create]
odb::read_db $routed $source.odb

proc master_shapes {master} {
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    lappend obstructions [list [expr {$layer eq "NULL" ? "" : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return [list [$master getWidth] [$master getHeight] [lsort $pins] [lsort $obstructions]]
}

set old [$routed findMaster sft_part]
if {$old eq "NULL"} { utl::error FLW 995 "$source.odb holds no sft_part" }
lassign [master_shapes $old] old_width old_height old_pins old_obstructions

# The routed top's DEF on the current libraries
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $source.def

# The DEF holds no route guides, and without them the ECO's router could not
# move the wires of nets that it had not been given (the first ECO on this
# database stopped at 104 violations). The routed top's guides are read back.
set guides [file join [file dirname $source] route.guide]
if {![file exists $guides]} { utl::error FLW 986 "no route guides at $guides" }
read_guides $guides
set guided 0
foreach net [[ord::get_db_block] getNets] {
  if {[llength [$net getGuides]]} { incr guided }
}
utl::info FLW 987 "route guides of $guided nets read from $guides"

set new [[ord::get_db] findMaster sft_part]
lassign [master_shapes $new] new_width new_height new_pins new_obstructions
if {$old_width != $new_width || $old_height != $new_height} {
  utl::error FLW 996 "the partition's outline changed: [expr {$old_width / 1000.0}] x [expr {$old_height / 1000.0}] um routed, [expr {$new_width / 1000.0}] x [expr {$new_height / 1000.0}] um now"
}
if {$old_pins ne $new_pins} {
  utl::error FLW 997 "the partition's pins changed since the top was routed"
}
set kept [llength [lmap box $new_obstructions { if {$box in $old_obstructions} { set box } else continue }]]
utl::info FLW 998 "partition abstract: [llength $old_obstructions] obstructions routed on, [llength $new_obstructions] now, $kept of them the same"

set block [ord::get_db_block]
utl::info FLW 999 "[llength [$block getInsts]] instances and [llength [$block getNets]] nets read from $source.def"
orfs_write_db $::env(RESULTS_DIR)/6_0_remaster.odb
