# ============================================================================
# read_spef.tcl
# Reads a SPEF file with the hierarchy divider that its header names
# ============================================================================
#
# flow/common/extract.tcl writes '|' for a flat top, whose instance names hold
# '/'. The timer's divider is set to the file's for the read and back to '/'
# after it.

proc sft_read_spef {path args} {
  set handle [open $path]
  set divider ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match {\*D_NET*} $line]} break
  }
  close $handle
  if {$divider eq ""} { utl::error FLW 886 "$path names no *DIVIDER" }
  sta::set_path_divider $divider
  set failed [catch {read_spef {*}$args $path} message]
  sta::set_path_divider /
  if {$failed} { utl::error FLW 887 "read_spef $path: $message" }
}

# A flat top holds two forms of a '/' in its names: the netlist's hierarchy,
# plain (u_xbar/_09632_), and the clock tree builder's names after a net of a
# module, escaped (clknet_leaf_30_u_report\/buffer_clk). The reader finds the
# escaped ones under no name (STA-1650: over a thousand lines of the report
# buffer's gated tree at the top), so those nets had no wire in the session.
# Sign-off renames the escaped ones to the plain form before it reads the
# layout; this does the same in the session's database, where the block's
# names are flat.
proc sft_plain_names {} {
  set block [ord::get_db_block]
  set named [concat [$block getInsts] [$block getNets]]
  set flat 0
  foreach one $named {
    if {[regexp {[^\\]/} [$one getName]]} { set flat 1; break }
  }
  if {!$flat} { return 0 }
  set renamed 0
  foreach one $named {
    if {[regsub -all {\\/} [$one getName] / plain]} { $one rename $plain; incr renamed }
  }
  utl::info FLW 877 "$renamed escaped names made plain"
  return $renamed
}
