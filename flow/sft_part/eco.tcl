# ============================================================================
# eco.tcl
# Timing ECO on the routed partition
# ============================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set source $::env(SFT_ECO_SOURCE)
read_db $source.odb
set block [ord::get_db_block]

# Every M6 shape of the given nets, as "net layer box", counted before and
# after the ECO.
proc m6_shapes {nets} {
  set shapes {}
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set walk [odb::dbWirePathItr]
    $walk begin $wire
    while {[$walk getNextPath $path]} {
      while {[$walk getNextShape $shape]} {
        if {[[$shape cget -layer] getName] ne "M6"} continue
        set box [$shape cget -shape]
        lappend shapes [list [$net getName] [$box isVia] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return [lsort $shapes]
}
set m6_before [m6_shapes [$block getNets]]

# ----------------------------------------------------------------------------
# Global route, parasitics and constraints
# ----------------------------------------------------------------------------
# A global route of the whole partition first, with the flow's blockages and
# adjustments. An incremental route from the database alone sees none of
# the wires already there, and its guides led the new nets into shorts.
remove_fillers
source $::env(SFT_ROOT)/flow/sft_part/pre_grt.tcl
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt

# The routed nets take the final SPEF, each corner by its own read_spef
# -corner as sign-off does (ASAP7 has one extraction rule set). The estimate
# from the global route comes first and stands only for nets that the repair
# makes or changes: without it E3 repaired on wire load models (EST-0027),
# and its hold repair stopped at -17.8 ps (RSZ-0064).
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source.spef
}

# The port budgets count from the mean arrival on the built tree.
set ::clock_tree_built 1
# Here the reference register is the one that sign-off picks on the same
# parasitics, so the port margins of the flow's constraints shrink to 2 ps.
# With 3 ps and a hold margin of 6 ps, E5 asked a grid input for 9 ps of hold
# at FF, which it could buy only with more setup at SS than it had (+36.0 and
# -6.4 ps on grid_rd_addr[1] in P16, at 2.2 ps at SS for each ps at FF).
set ::env(SFT_PORT_HOLD_MARGIN)  2
set ::env(SFT_PORT_SETUP_MARGIN) 2
source $::env(SFT_FLOW_SDC)
set_propagated_clock [all_clocks]

report_worst_slack -max
report_worst_slack -min

# The scan flops stay usable here, so that the port registers can take a
# faster threshold voltage. Their size and pins do not change.
set_dont_use [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) SDF*]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

# Slew first: S8 read one scan input at 0.333 ns against 0.32 ns.
repair_design -slew_margin 5
# Setup by threshold voltage only. The three flavors share every pin shape,
# so no wire moves. The margin covers the 0.4 ps by which sign-off read the
# worst output worse than this session.
repair_timing -setup -sequence vt_swap -skip_last_gasp -setup_margin 8 -verbose

# Hold by delay buffers on the port register inputs, in ps. The buffers are
# SLVT, which gives 10 ps at FF for 17 ps at SS, where RVT gives 13 ps for
# 27 ps, and the resizer's RVT buffers left E5 at -4.5 ps. A pin is buffered
# again only while its setup slack keeps setup_keep, one such buffer at SS
# and 2 ps more.
set hold_margin 2
set setup_keep  20
set hold_cell   BUFx2_ASAP7_75t_SL
repair_timing -hold -hold_margin $hold_margin -verbose

# The repair can leave endpoints short (RSZ-0064). Each is given one buffer
# ahead of its pin in a round, beside the pin, while its setup slack keeps
# the margin, for at most six rounds.
set mended 0
for {set round 0} {$round < 6} {incr round} {
  set short [dict create]
  foreach path [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 100000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[$end is_top_level_port]} continue
    dict set short [get_full_name $end] $end
  }
  if {![dict size $short]} break
  set round_mended 0
  dict for {name end} $short {
    set setup [get_property $end slack_max]
    if {[string is double -strict $setup] && $setup < $setup_keep} continue
    lassign [[[sta::sta_to_db_pin $end] getInst] getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $end \
      -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name eco_hold_${round}_$mended -net_name eco_hold_net_${round}_$mended
    incr mended
    incr round_mended
  }
  utl::info FLW 989 "hold round $round: [dict size $short] endpoints short, $round_mended buffered"
  if {!$round_mended} break
}
utl::info FLW 990 "$mended hold buffers placed by pin"

report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Changed cells and nets
# ----------------------------------------------------------------------------
set added   {}
set swapped 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend added $inst
    continue
  }
  set old [dict get $masters $name]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_ASAP7_75t_(R|L|SL)$} $old {}] ne [regsub {_ASAP7_75t_(R|L|SL)$} $new {}]} {
    incr resized
    lappend added $inst
  } else {
    incr swapped
  }
}

set changed {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {$net ni $changed} { lappend changed $net }
  }
}
utl::info FLW 981 "[expr {[llength $added] - $resized}] cells added, $resized resized, $swapped swapped in threshold voltage"


# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# Unchanged cells are locked, so that only the new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  if {$inst in $added || [$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Every data net is routed again on the guides. In E2 only the 161 nets of
# the ECO were, and new buffers in the port band left their neighbours' wires
# in conflict: 1,250 violations after the first round and 263 after the
# second, where later rounds had stopped on a pin without an access point
# (DRT-1231).
set rerouted 0
# The clock nets keep their wires, so that the tree and with it sign-off's
# reference register stay as they are.
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND CLOCK} || [$net getWire] eq "NULL"} continue
  odb::dbWire_destroy [$net getWire]
  incr rerouted
}
utl::info FLW 988 "$rerouted signal nets to route again"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
detailed_route -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1
source $::env(SFT_ROOT)/flow/sft_part/post_drt.tcl

filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------
# The top reads the partition's real M6 shapes in its abstract, written from
# this database, and both levels route under blockages over each other's M6
# tracks, so M6 may change here; the layout check holds every shape to the
# partition's own tracks.
set m6_after [m6_shapes [$block getNets]]
utl::info FLW 984 "[llength $m6_after] M6 shapes, [llength $m6_before] before"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
