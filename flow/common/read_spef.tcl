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
