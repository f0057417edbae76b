# ============================================================================
# report_place.tcl
# Placed timing and congestion at one corner
# ============================================================================

set corner  $::env(SFT_REPORT_CORNER)
set reports $::env(REPORTS_DIR)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner a session, as at sign-off, with the functional constraints.
source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
read_sdc $::env(SFT_FUNC_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------
set summary [open $reports/place_$corner.summary w]
puts $summary [format "corner          %s" $corner]
puts $summary [format "setup_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps     %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $summary [format "hold_tns_ps     %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]

set cells 0
set area  0.0
set slvt  0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1.0e6}]
  if {[string match *_SL [$master getName]]} { incr slvt }
}
puts $summary [format "std_cells       %d" $cells]
puts $summary [format "std_area_um2    %.1f" $area]
puts $summary [format "slvt_pct        %.1f" [expr {100.0 * $slvt / $cells}]]

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
# Each line gives slack, logic depth, start and end of the worst path to one
# endpoint, for the RTL owners.
puts $summary "\nworst setup endpoints: slack_ps depth startpoint endpoint"
foreach path_end [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set depth 0
  foreach point [get_property $path_end points] {
    if {[get_property [get_property $point pin] direction] eq "output"} { incr depth }
  }
  set start [get_full_name [get_property $path_end startpoint]]
  if {![llength [get_ports -quiet $start]]} { incr depth -1 }
  puts $summary [format "  %8.1f %3d  %s  %s" [get_property $path_end slack] $depth \
    $start [get_full_name [get_property $path_end endpoint]]]
}
close $summary

report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1 > $reports/place_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_${corner}_hold.rpt

# ----------------------------------------------------------------------------
# Congestion and picture
# ----------------------------------------------------------------------------
# A global route of the unlegalised placement gives the congestion picture.
# Its table of usage by layer goes to the log, and the report file is
# written only where a layer overflows.
if {$corner eq "slow"} {
  save_image -width 600 $reports/place.png
  source $::env(FASTROUTE_TCL)
  global_route -allow_congestion -congestion_report_file $reports/place_congestion.rpt -verbose
}
