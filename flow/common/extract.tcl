# ============================================================================
# extract.tcl
# Extraction of a routed database with via resistance, for the ECO and trim
# sessions of a level
# ============================================================================
#
# The flow's own extraction (ORFS's final report) reads the cut layers of the
# technology LEF, which carry no resistance, so every via counts as a short.
# At the top that left the ECO of T11 reading +4.2 ps of setup at SS where
# sign-off read -25.4 ps (S13). This session gives each cut layer the via
# resistance of the platform's RC settings (set_layer_rc -via in the
# platform's setRC.tcl, in kilohm there) before extract_parasitics with the
# kit's extraction rules, and writes SFT_EXTRACT_SPEF.
#
# A flat top keeps the hierarchy of its netlist in its instance names
# (u_xbar/...), so a '/' divider would make the reader look for modules. The
# file then says '|', and flow/common/read_spef.tcl reads it with that.

source $::env(SCRIPTS_DIR)/util.tcl

read_db $::env(SFT_EXTRACT_ODB)
set tech  [ord::get_db_tech]
set block [ord::get_db_block]

set handle [open $::env(PLATFORM_DIR)/setRC.tcl]
set settings [read $handle]
close $handle
set cuts 0
foreach {line layer kohm} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $settings] {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL"} { utl::error FLW 880 "setRC.tcl names via layer $layer, which the technology lacks" }
  $cut setResistance [expr {$kohm * 1000.0}]
  utl::info FLW 881 "$layer: [format %.1f [expr {$kohm * 1000.0}]] ohm a cut"
  incr cuts
}
if {!$cuts} { utl::error FLW 882 "no via resistance in $::env(PLATFORM_DIR)/setRC.tcl" }

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set raw $::env(SFT_EXTRACT_SPEF).raw
write_spef $raw

set handle [open $raw]
set text [read $handle]
close $handle
set flat 0
foreach inst [$block getInsts] {
  if {[string first / [$inst getName]] >= 0} { set flat 1; break }
}
if {$flat} {
  if {![regsub {\*DIVIDER /} $text {*DIVIDER |} text]} {
    utl::error FLW 883 "$raw has no '*DIVIDER /' line"
  }
}
if {[string first "*D_NET" $text] < 0} { utl::error FLW 884 "$raw holds no net" }
set handle [open $::env(SFT_EXTRACT_SPEF) w]
puts -nonewline $handle $text
close $handle
file delete $raw
utl::info FLW 885 "parasitics of [llength [$block getNets]] nets in $::env(SFT_EXTRACT_SPEF), divider [expr {$flat ? {|} : {/}}]"
exit 0
