# ==============================================================================
# flat_frame.tcl
# The stream inputs in flat timing's frame, for the top's repairs
# ==============================================================================
#
# The top's func SDC times each core_clk stream input from the register
# nearest the mean clock arrival over the top's own registers. Flat timing
# takes the mean over every register, the partitions' included, which X5 read
# 31.9 ps and X7 33.8 ps later at SS (645.7 against 611.9 ps in X7). A path
# from a stream input that the top meets by less than that misses in flat
# timing: X7 read -2.2 ps from src_in_first into u_srcload/complete, through
# a hold buffer of the ECO (hold531, 29.2 ps at SS) and four cells that the
# trim had slowed to RVT, both judged in the top's own frame.
#
# sft_flat_frame raises each stream input's maximum delay of TOP_FUNC_SDC by
# TOP_ECO_FLAT_SHIFT in a session that has read that SDC, so that setup is
# repaired, and slower cells are kept, in the later frame. The minimum delays
# stay. The session reads the SDC again, or ends, before any figure of its own
# frame is reported.

# The three stream input maximum delays of the SDC, as the lines, delays and
# port queries that regexp finds
proc sft_stream_input_delays {sdc} {
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  set found [regexp -all -inline -line \
    {^set_input_delay\s+\{\*\}\$core_edge\s+-max\s+([0-9.]+)\s+(\[get_ports -filter "direction == input"\s+[^\]]+\])\s*$} $text]
  if {[llength $found] != 9} { utl::error FLW 875 "$sdc: [expr {[llength $found] / 3}] stream input maximum delays, 3 expected" }
  return $found
}

# The stream input ports of the SDC
proc sft_stream_inputs {sdc} {
  set ports {}
  foreach {line delay query} [sft_stream_input_delays $sdc] {
    lappend ports {*}[eval [string range $query 1 end-1]]
  }
  return $ports
}

# The worst setup slack in ps of the paths from the stream inputs, logged
# with the frame's name
proc sft_stream_input_slack {sdc frame} {
  set ends [find_timing_paths -from [sft_stream_inputs $sdc] -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} { utl::error FLW 878 "no timed path from the stream inputs" }
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  utl::info FLW 879 "worst setup slack from the stream inputs in $frame: [format %.1f $worst] ps"
  return $worst
}

proc sft_flat_frame {sdc shift} {
  upvar #0 core_edge core_edge
  if {![info exists core_edge]} { utl::error FLW 880 "the session has read no SDC that defines core_edge" }
  set before [sft_stream_input_slack $sdc "the top's own frame"]
  foreach {line delay query} [sft_stream_input_delays $sdc] {
    set delay [expr {$delay + $shift}]
    set_input_delay {*}$core_edge -max $delay [eval [string range $query 1 end-1]]
    utl::info FLW 876 "[string range $query 1 end-1]: maximum input delay $delay ps"
  }
  set after [sft_stream_input_slack $sdc "flat timing's frame"]
  # The raise must show in the timer: T14's log gave no figure for it
  if {$before - $after < $shift / 2.0} {
    utl::error FLW 881 "raising the stream inputs by $shift ps moved their worst slack by [format %.1f [expr {$before - $after}]] ps"
  }
}
