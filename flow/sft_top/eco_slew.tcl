# ==============================================================================
# eco_slew.tcl
# Pins near the slew limit at SS on the routed top after its trim, for the
# fast stage (eco_fast.tcl)
# ==============================================================================

# The ECO repairs slew on its own reading of the nets that it did not change,
# the main route's extraction. Its route and the fast stage's can still move
# such a net: T14F's trim read u_axi_regs/_442_/B2 at 327.7 ps at SS against
# the Liberty's 320 ps, at the end of about 110 um of wire from a BUFx2 that
# the placement's repair had put there (net13144, 28.1 fF; 23.9 fF and
# 275 ps in T13F), and the trim's threshold voltage swap had no SLVT cell to
# offer, since the top uses RVT and LVT only. This session reads the trimmed
# database with SS alone, sign-off's constraints of mode func and the
# extraction of flow/common/extract.tcl, and writes every pin whose slew is
# within TOP_ECO_FAST_SLEW_MARGIN of the limit, with its net's driver, to
# eco_slew_pins.txt, which the fast stage reads.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] .. common read_spef.tcl]

read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]
sft_plain_names
# The setup repair below swaps cells, and the router's callbacks on a swap
# need a global route: without one the session stopped with signal 11 in
# GlobalRouter::addDirtyNet (a probe on T15). The whole top is routed
# globally under the main route's M6 blockages (eco_route.tcl), and the
# placement estimate stands only for a net that the extraction does not name,
# as in the fast stage.
source [file join [file dirname [info script]] eco_route.tcl]
sft_eco_global_route $block $::env(SFT_ECO_BLOCKAGES) $::env(REPORTS_DIR)/congestion_slew_start.rpt
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement
sft_read_spef $::env(SFT_ECO_SPEF)
set ::clock_tree_built 1
source $::env(TOP_FUNC_SDC)
set_propagated_clock [all_clocks]

# The Liberty's limit, 320 ps at SS for every ASAP7 cell, lowered by the
# margin for this report only
set limit 320
set_max_transition [expr {$limit - $::env(TOP_ECO_FAST_SLEW_MARGIN)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]

set path $::env(RESULTS_DIR)/eco_slew_pins.txt
set handle [open $path.part w]
puts $handle "# pin slew_ps driver (eco_slew.tcl, SS, within $::env(TOP_ECO_FAST_SLEW_MARGIN) ps of $limit ps)"
set pins 0
foreach line [split $report "\n"] {
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} continue
  lassign $line name - slew
  # A port of the top prints without an instance
  set object [get_pins -quiet $name]
  if {$object ne ""} {
    set net [get_nets -quiet -of_objects $object]
  } elseif {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    utl::error FLW 845 "$name, over the slew margin, is no pin or port"
  }
  if {$net eq ""} { utl::error FLW 851 "$name is over the slew margin on no net" }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $drivers] != 1} {
    utl::warn FLW 852 "$name ([format %.1f $slew] ps): its net has no single cell driver, left as it is"
    continue
  }
  set driver [get_full_name [get_cells -of_objects [lindex $drivers 0]]]
  puts $handle "$name [format %.1f $slew] $driver"
  utl::info FLW 853 "$name: [format %.1f $slew] ps at SS, driver $driver"
  incr pins
}
close $handle
file rename -force $path.part $path
utl::info FLW 850 "$pins pins within $::env(TOP_ECO_FAST_SLEW_MARGIN) ps of the slew limit at SS"

# ------------------------------------------------------------------------------
# Setup at SS
# ------------------------------------------------------------------------------
# The ECO repairs setup on its own reading of the nets that it adds, the
# placement estimate, and the routed wire can be slower: on T15's routed top
# sign-off's frame read -10.5 ps at SS from u_report/remaining[4] to
# u_report/rpt_out_data[19], through an ECO long-wire buffer (eco_wire_86426,
# 133 ps on its routed wire), where the ECO had ended at +39.9 ps over its
# three corners. Here setup is repaired at SS alone on the routed extraction,
# with the stream inputs in flat timing's frame (flat_frame.tcl), by cell
# swaps only, RVT to LVT and larger drives, which leave every net's wire as it
# is. The swaps are written to eco_setup_swaps.txt as instance, old and new
# master; the fast stage makes them, legalizes the cells that grew and routes
# their nets, before it repairs hold at FF.
source [file join [file dirname [info script]] flat_frame.tcl]
sft_flat_frame $::env(TOP_FUNC_SDC) $::env(TOP_ECO_FLAT_SHIFT)
set_dont_use $::env(DONT_USE_CELLS)
global_route -start_incremental
set masters [dict create]
foreach inst [$block getInsts] { dict set masters [$inst getName] [[$inst getMaster] getName] }
report_worst_slack -max
repair_timing -setup -setup_margin $::env(TOP_ECO_SETUP_MARGIN) -sequence "vt_swap,sizeup" -verbose
report_worst_slack -max
sft_stream_input_slack $::env(TOP_FUNC_SDC) "flat timing's frame after the swaps"

set path $::env(RESULTS_DIR)/eco_setup_swaps.txt
set handle [open $path.part w]
puts $handle "# instance old_master new_master (eco_slew.tcl, setup at SS with margin $::env(TOP_ECO_SETUP_MARGIN) ps)"
set swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} { utl::error FLW 844 "the setup repair added $name; it may only swap cells" }
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $masters $name]} continue
  puts $handle [list $name [dict get $masters $name] $master]
  incr swaps
}
if {[llength [$block getInsts]] != [dict size $masters]} { utl::error FLW 843 "the setup repair removed cells; it may only swap cells" }
close $handle
file rename -force $path.part $path
utl::info FLW 842 "$swaps cells swapped for setup at SS"

# ------------------------------------------------------------------------------
# Setup room on the stream inputs' branches
# ------------------------------------------------------------------------------
# The fast stage may buffer a stream input's own branch for hold at FF, with
# FF alone loaded, where it reads no setup. Here, with SS alone, in flat
# timing's frame and after the swaps above, every cell input on the stream
# inputs' fanout is written with its worst setup slack to
# eco_stream_setup.txt, and the fast stage buffers only a branch with room
# for the buffer. In a probe on T16 (T16B) a buffer on src_in_first's own
# branch, which held 3.3 ps of setup in this frame, took setup to -23.6 ps;
# src_in_data[57]'s branch held 83.2 ps.
set stream_inputs [get_ports -filter "direction == input" {grid_in_* src_in_* rpt_out_* res_out_*}]
set path $::env(RESULTS_DIR)/eco_stream_setup.txt
set handle [open $path.part w]
puts $handle "# pin setup_slack_ps (eco_slew.tcl, SS, flat timing's frame, after the setup swaps)"
set branch_pins 0
foreach pin [get_fanout -from $stream_inputs -flat] {
  if {[$pin is_top_level_port] || [get_property $pin direction] ne "input"} continue
  set slack [get_property $pin slack_max]
  if {![string is double -strict $slack]} continue
  puts $handle [list [get_full_name $pin] [format %.1f $slack]]
  incr branch_pins
}
close $handle
file rename -force $path.part $path
utl::info FLW 835 "$branch_pins pins on the stream inputs' fanout written with their setup at SS"
