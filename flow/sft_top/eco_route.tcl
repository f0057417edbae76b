# ==============================================================================
# eco_route.tcl
# Routing steps of the top's ECO stages (eco.tcl, eco_drc.tcl)
# ==============================================================================

# The main route ran under blockages over the partitions' own M6 tracks
# (pdn.tcl), which post_drt.tcl removed from the routed database. Without
# them the route of T12's ECO put 32 top M6 shapes over partitions outside
# the top's bands. An ECO takes the same blockages from the main route's
# global route database, and post_drt.tcl removes them again once it has
# routed.
proc sft_eco_blockages {block path} {
  set blockage_db [odb::dbDatabase_create]
  odb::read_db $blockage_db $path
  set m6 [[ord::get_db_tech] findLayer M6]
  set blockages 0
  foreach obstruction [[[$blockage_db getChip] getBlock] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne "M6"} continue
    set made [odb::dbObstruction_create $block $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$obstruction hasEffectiveWidth]} { $made setEffectiveWidth [$obstruction getEffectiveWidth] }
    incr blockages
  }
  odb::dbDatabase_destroy $blockage_db
  if {!$blockages} { utl::error FLW 872 "$path holds no M6 blockage" }
  utl::info FLW 873 "$blockages M6 blockages over the partitions from $path"
}

# The whole top routed globally under the M6 blockages, with the layers,
# adjustments and overflow allowance of the main route. An incremental route
# from the database alone sees none of the wires already there, so the whole
# top is routed globally before an ECO starts its incremental route.
proc sft_eco_global_route {block blockages report} {
  sft_eco_blockages $block $blockages
  remove_fillers
  source [file join $::sft_eco_dir fastroute.tcl]
  set_routing_layers -clock M4-M8
  global_route -allow_congestion -congestion_iterations 15 -congestion_report_file $report
}
set ::sft_eco_dir [file dirname [info script]]

# Legalization of the cells that an ECO added, resized or moved. Every other
# cell is locked, and the moved cells keep a site free on either side.
# Without that room the first route of T12's ECO stopped in its second round
# with DRT-1231 (no access point) on the scan input of a crossbar register
# beside new cells.
proc sft_eco_legalize {block moved} {
  set locked {}
  set moving [dict create]
  foreach inst $moved { dict set moving $inst 1 }
  foreach inst [$block getInsts] {
    if {[dict exists $moving $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  set cells [lmap inst $moved { get_cells [string map {[ \\[ ] \\]} [$inst getName]] }]
  set_placement_padding -instances $cells -left 1 -right 1
  detailed_placement
  set_placement_padding -instances $cells -left 0 -right 0
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# The pins that the router's log names in DRT-1231 (no access point)
proc sft_pins_without_access {} {
  set pins {}
  set stem [expr {[info exists ::env(RUN_LOG_NAME_STEM)] ? $::env(RUN_LOG_NAME_STEM) : "6_eco"}]
  set log [file join $::env(LOG_DIR) $stem.log]
  if {![file exists $log]} { utl::error FLW 888 "no log $log to read DRT-1231 from" }
  set handle [open $log]
  foreach {line pin} [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]] {
    lappend pins [string map {\\[ [ \\] ]} $pin]
  }
  close $handle
  return [lsort -unique $pins]
}

# Detailed route. Where the router still finds a pin without an access point
# (DRT-1231), the wires of that pin's net are taken up as well and the route
# runs again, at most twice; the net joins the list in changed_name.
proc sft_eco_detailed_route {block changed_name} {
  upvar 1 $changed_name changed
  set reroutes 0
  set cleared {}
  while {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
      -droute_end_iter $::env(TOP_ECO_ROUTE_ITERATIONS) -verbose 1} message]} {
    set pins [lsearch -all -inline -not -exact [sft_pins_without_access] {}]
    set fresh {}
    foreach pin $pins { if {$pin ni $cleared} { lappend fresh $pin } }
    if {$reroutes >= 2 || ![string match *DRT-1231* $message] || ![llength $fresh]} {
      utl::error FLW 889 "detailed_route: $message"
    }
    foreach pin $fresh {
      set cut [string last / $pin]
      set name [string range $pin 0 [expr {$cut - 1}]]
      set inst [$block findInst $name]
      # A bus register's name keeps its brackets escaped in the database
      if {$inst eq "NULL"} { set inst [$block findInst [string map {[ \\[ ] \\]} $name]] }
      if {$inst eq "NULL"} { utl::error FLW 879 "DRT-1231 names $pin, which is on no instance" }
      set net [[$inst findITerm [string range $pin [expr {$cut + 1}] end]] getNet]
      if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
      if {$net ni $changed} { lappend changed $net }
      lappend cleared $pin
      utl::info FLW 878 "DRT-1231 on $pin: the wires of [$net getName] taken up"
    }
    incr reroutes
  }
}

# The violations that the last detailed route left, from its report
proc sft_route_violations {} {
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
  if {![file exists $report]} { utl::error FLW 859 "no router report $report" }
  set handle [open $report]
  set text [read $handle]
  close $handle
  return [regexp -all -inline {violation type: [^\n]*\n\s*srcs:[^\n]*\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
}

# The route of an ECO's changed nets: their wires taken up, the incremental
# global route ended, the detailed route, the M6 blockages removed again
# (post_drt.tcl), fillers and supply connections
proc sft_eco_route {block changed_name report} {
  upvar 1 $changed_name changed
  foreach net $changed {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $report
  sft_eco_detailed_route $block changed
  source [file join $::sft_eco_dir post_drt.tcl]
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}
