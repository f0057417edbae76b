# ==============================================================================
# eco_fast.tcl
# Hold at FF with one corner loaded, and the router's last violations, on the
# routed top after its ECO
# ==============================================================================

# The ECO (eco.tcl) repairs hold with SS, TT and FF loaded together. There the
# report buffer's registers, behind their clock gate, read hold at FF with
# part of the slow corner's clock latency, as the sign-off command's notes
# warn for a clock behind a gate or a divider: T13's ECO ended at +10.0 ps of
# hold over the three corners, and the same database with FF alone read
# -12.1 ps on 19 endpoints, 14 of them report buffer registers (T12: +5.4 and
# -11.7 ps). This stage reads the routed ECO's extraction (6_final_cuts.spef)
# with FF alone and sign-off's constraints of mode func, repairs hold with
# buffers to TOP_ECO_FAST_HOLD_MARGIN, and routes the new cells' nets.
#
# The ECO's detailed route can also stop with violations that its last rounds
# no longer change: T13's kept 181 (72 shorts, 40 end-of-line keep-outs, 30
# cut spacings, 28 metal spacings) from the 10th to the 24th round, most of
# them between a net of a buffer that the repair added and a net that it did
# not, in the spine. This stage takes up the whole wires of every net that a
# violation names, on both sides, and routes them again with the new nets,
# under the same M6 blockages, so that the router may choose both nets' ways
# afresh.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common read_spef.tcl]
source [file join [file dirname [info script]] eco_route.tcl]

read_db $::env(RESULTS_DIR)/6_1_fill.odb
set block [ord::get_db_block]
sft_plain_names

# The violations of the ECO's route and the nets that they name
set violations [expr {[llength [sft_route_violations]] / 5}]
file copy -force $::env(REPORTS_DIR)/6_eco_drc.rpt $::env(REPORTS_DIR)/6_eco_drc_before_fast.rpt
set handle [open $::env(REPORTS_DIR)/6_eco_drc.rpt]
set text [read $handle]
close $handle
set changed {}
foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $text] {
  foreach source $names {
    if {![regexp {^net:(.+)$} $source -> name]} continue
    set net [$block findNet [string map {{\/} /} $name]]
    if {$net eq "NULL"} { set net [$block findNet $name] }
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $changed} continue
    lappend changed $net
  }
}
utl::info FLW 856 "$violations router violations name [llength $changed] signal nets"

# The whole top routed globally first (eco_route.tcl)
sft_eco_global_route $block $::env(SFT_ECO_BLOCKAGES) $::env(REPORTS_DIR)/congestion_fast_start.rpt

# Timing at FF in sign-off's frame
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sft_read_spef $::env(SFT_ECO_SPEF)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end

global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] 1 }
set_dont_use $::env(DONT_USE_CELLS)
repair_timing -hold -hold_margin $::env(TOP_ECO_FAST_HOLD_MARGIN) -verbose
report_worst_slack -min

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $masters [$inst getName]]} { lappend added $inst }
}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net in $changed} continue
    lappend changed $net
  }
}
utl::info FLW 855 "[llength $added] hold buffers at FF; [llength $changed] nets to route"
if {[llength $added]} { sft_eco_legalize $block $added }

sft_eco_route $block changed $::env(REPORTS_DIR)/congestion_fast.rpt

utl::info FLW 854 "router violations [expr {[llength [sft_route_violations]] / 5}], [expr {$violations}] before"
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
