# ==============================================================================
# flat_timing.tcl
# Flat timing of sft_top with every partition's netlist
# ==============================================================================

# Usage, from the project root, one mode and one corner a session:
#   FLAT_MODE=func FLAT_CORNER=SS sta -threads 2 -no_init -exit scripts/flat_timing.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "no $what at $path"
  }
  return $path
}

proc picoseconds {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
set start_time [clock milliseconds]
set mode     [setting FLAT_MODE func]
set corner   [setting FLAT_CORNER SS]
set spef     [setting FLAT_SPEF extracted]
set clocks   [setting FLAT_CLOCKS propagated]
set flat_dir [setting FLAT_DIR build/flat]
set out_dir  [file join $flat_dir ${mode}_$corner]
set part_out [setting FLAT_PART_OUT build/signoff/sft_part]
set top_out  [setting FLAT_TOP_OUT build/signoff/sft_top]

if {$mode ni {func shift}}           { fail "FLAT_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}}              { fail "FLAT_CORNER is $corner, not SS or FF" }
if {$spef ni {extracted none}}       { fail "FLAT_SPEF is $spef, not extracted or none" }
if {$clocks ni {propagated ideal}}   { fail "FLAT_CLOCKS is $clocks, not propagated or ideal" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
file mkdir $out_dir

# ------------------------------------------------------------------------------
# Sign-off reports of the levels
# ------------------------------------------------------------------------------
# Read first, so that a report that is not understood stops the run early.
package require json

set reports {}
set level_notes {}
foreach {level folder} [list sft_part $part_out sft_top $top_out] {
  set path [file join $folder report.json]
  if {![file exists $path]} {
    lappend level_notes "$level: no sign-off report at $path"
    continue
  }
  set handle [open $path]
  if {[catch {json::json2dict [read $handle]} report]} {
    close $handle
    fail "the sign-off report $path was not understood: $report"
  }
  close $handle
  if {![dict exists $report verdict] || ![dict exists $report figures]} {
    fail "the sign-off report $path has no verdict or figures"
  }
  dict set reports $level [dict get $report figures]
  set early [expr {[dict exists $report early] ? " (early run)" : ""}]
  set slack_text ""
  foreach figure {setup_slack_ns hold_slack_ns} {
    if {[dict exists $report figures $figure]} {
      append slack_text [format ", %s %.1f ps" [lindex [split $figure _] 0] [expr {[dict get $report figures $figure] * 1000}]]
    }
  }
  lappend level_notes "$level: SIGNOFF [dict get $report verdict]$early$slack_text, from $path"
}

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
# The platform's WC and BC lists, in every threshold flavour, and the SRAMs,
# whose views are typical only.
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# The kit's timing groups from output ports are harmless
suppress_msg 1212

set liberty_dir [file join $flat_dir liberty $corner]
file mkdir $liberty_dir

# An ICG with SE held at 1 passes no rising edge in OpenSTA, because the
# condition on its falling arc disables the default arc. The SEQ views are
# read from copies without that condition, so that the registers behind clock
# gates stay timed in mode shift.
foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    set lib [need_file [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date] "Liberty"]
    if {$group eq "SEQ"} {
      set handle [open $lib]
      set text [read $handle]
      close $handle
      set mended [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$mended == 0} {
        fail "$lib has no ICG arc to mend; the platform's views have changed"
      }
      set lib [file join $liberty_dir [file tail $lib]]
      set handle [open $lib w]
      puts -nonewline $handle $text
      close $handle
    }
    read_liberty $lib
  }
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_liberty [need_file [file join $lib_dir $macro.lib] "Liberty"]
}

# ------------------------------------------------------------------------------
# Netlists
# ------------------------------------------------------------------------------
read_verilog [need_file [file join $part_out layout final.v] "partition netlist"]
read_verilog [need_file [file join $top_out layout final.v] "top netlist"]
link_design -no_black_boxes sft_top
if {![sta::network_is_linked]} {
  fail "sft_top does not link; the warnings above name the missing cells or modules"
}

# The partition must come in as its netlist. A cell left without a Liberty
# view, or a module other than the partition, would be a black box with no
# arcs, and its paths would drop out.
if {[get_lib_cells -quiet */sft_part] ne ""} {
  fail "a Liberty view of sft_part is loaded, so the partition is not flat"
}
set partitions [lsort -dictionary [lmap inst [get_cells -filter "ref_name == sft_part" *] { get_full_name $inst }]]
if {[llength $partitions] == 0} {
  fail "sft_top holds no instance of sft_part"
}
set leaf_count 0
set unlinked {}
foreach inst [get_cells -hierarchical *] {
  if {[get_property $inst is_hierarchical]} {
    if {[get_property $inst ref_name] ne "sft_part"} {
      lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
    }
    continue
  }
  incr leaf_count
  if {[get_property $inst liberty_cell] eq ""} {
    lappend unlinked "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] instances are neither library cells nor partitions, such as [lrange $unlinked 0 4]"
}
puts "linked sft_top: [llength $partitions] partitions by netlist ([join $partitions { }]), $leaf_count leaf cells"

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# The sign-off extraction reads the layout flat and writes '|' as its divider
# when the flat names hold a slash. The netlists keep those names escaped, so
# such a file is copied once with the slashes of its name map escaped and
# '/' as divider, and the copy is read.
proc read_parasitics {path args} {
  global flat_dir
  set handle [open $path]
  set divider /
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match "\*D_NET*" $line]} break
  }
  close $handle
  if {$divider ne "/"} {
    set copy [file join $flat_dir spef [file tail [file dirname [file dirname $path]]]_[file tail $path]]
    if {![file exists $copy]} {
      file mkdir [file dirname $copy]
      set source [open $path]
      set target [open $copy.part w]
      set section ""
      while {[gets $source line] >= 0} {
        if {[string match "\*DIVIDER*" $line]} {
          set line "*DIVIDER /"
        } elseif {[string match "\*NAME_MAP*" $line] || [string match "\*PORTS*" $line] || [string match "\*D_NET*" $line]} {
          set section [lindex $line 0]
        } elseif {$section eq "*NAME_MAP" && [regexp {^(\*\d+)\s+(\S+)$} $line -> index name]} {
          set line "$index [string map {/ \\/} $name]"
        }
        puts $target $line
      }
      close $source
      close $target
      file rename -force $copy.part $copy
    }
    set path $copy
  }
  read_spef {*}$args $path
}

# Every loaded net must carry parasitics. FLAT_UNANNOTATED allows a stated
# number of exceptions, none by default.
set unannotated_limit [setting FLAT_UNANNOTATED 0]
if {$spef eq "none"} {
  puts "note: no parasitics (FLAT_SPEF=none). Wires are ideal, so these figures are not flat sign-off timing."
} else {
  read_parasitics [need_file [file join $top_out parasitics $corner.spef] "top SPEF"]
  foreach instance $partitions {
    read_parasitics [need_file [file join $part_out parasitics $corner.spef] "partition SPEF"] -path $instance
  }

  report_parasitic_annotation -report_unannotated > [file join $out_dir annotation.rpt]
  set handle [open [file join $out_dir annotation.rpt]]
  set annotation [read $handle]
  close $handle
  set counts {}
  set section ""
  set drivers {unannotated {} {partially unannotated} {}}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count section]} {
      dict set counts $section $count
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      dict lappend drivers $section $name
    } elseif {[regexp {^  \S+$} $line] && $section eq "partially unannotated"} {
      # a load pin of the driver above
    } elseif {[string trim $line] ne ""} {
      fail "the annotation report has a line that was not understood: $line"
    }
  }
  if {[dict size $counts] != 2} {
    fail "the annotation report [file join $out_dir annotation.rpt] was not understood"
  }

  # A port or pin that drives nothing has no net in the SPEF, and no delay
  # to annotate, so only loaded drivers count.
  set loaded {}
  set unloaded 0
  dict for {section names} $drivers {
    if {[llength $names] != [dict get $counts $section]} {
      fail "the annotation report lists [llength $names] $section drivers and counts [dict get $counts $section]"
    }
    foreach name $names {
      set object [get_ports -quiet $name]
      set net [get_nets -quiet $name]
      if {$object eq ""} {
        set object [get_pins -quiet $name]
        set net [get_nets -quiet -of_objects $object]
      }
      set loads 0
      if {$net ne ""} {
        foreach pin [get_pins -quiet -of_objects $net] {
          incr loads [expr {[get_property $pin direction] ne "output"}]
        }
        foreach port [get_ports -quiet -of_objects $net] {
          incr loads [expr {[get_property $port direction] ne "input"}]
        }
      }
      if {$object ne "" && $net ne "" && $loads == 0} {
        incr unloaded
      } else {
        lappend loaded $name
      }
    }
  }
  puts "parasitics: [llength $loaded] loaded drivers lack parasitics (at most $unannotated_limit), $unloaded unloaded ones need none"
  if {[llength $loaded] > $unannotated_limit} {
    fail "[llength $loaded] loaded drivers lack parasitics, such as [lrange $loaded 0 4]; see [file join $out_dir annotation.rpt]"
  }
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# The port budgets count from the clock arrival once the tree is built.
set ::clock_tree_built [expr {$clocks eq "propagated"}]
source [need_file constraints/sft_top.$mode.sdc "constraints of mode $mode"]

if {$clocks eq "propagated"} {
  set_propagated_clock [all_clocks]

  # The port budgets count from a register near the mean arrival over every
  # register of the flat design, where the top's own run takes only the top's
  # registers. The offset between the two is printed, so that port paths can
  # be compared with the top's run.
  dict for {clock pins} [::clock_arrival::latencies] {
    set flat_times {}
    set top_times {}
    dict for {pin corners} $pins {
      set time [lindex [dict values $corners] 0]
      lappend flat_times $time
      if {[lindex [split [get_full_name $pin] /] 0] ni $partitions} {
        lappend top_times $time
      }
    }
    set flat_mean [expr {[tcl::mathop::+ {*}$flat_times] / [llength $flat_times]}]
    if {[llength $top_times]} {
      set top_mean [expr {[tcl::mathop::+ {*}$top_times] / [llength $top_times]}]
      puts [format "note: %s arrives at %.1f ps on average over %d registers, and at %.1f ps over the top's %d" \
        $clock [expr {$flat_mean * 1e12}] [llength $flat_times] [expr {$top_mean * 1e12}] [llength $top_times]]
    }
  }
} else {
  puts "note: ideal clocks (FLAT_CLOCKS=ideal). Skew and latency are left out."
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The partition's SRAMs have a typical view only, so they take twice the
# derate, as in the partition's own constraints.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram*]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram*]

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------
set path_count [setting FLAT_PATHS 20]

check_setup -verbose > [file join $out_dir check_setup.rpt]
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir setup.rpt]
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 \
  -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} -digits 1 > [file join $out_dir hold.rpt]

set setup_wns   [picoseconds [sta::worst_slack_cmd max]]
set setup_tns   [picoseconds [sta::total_negative_slack_cmd max]]
set setup_fails [sta::endpoint_violation_count max]
set hold_wns    [picoseconds [sta::worst_slack_cmd min]]
set hold_tns    [picoseconds [sta::total_negative_slack_cmd min]]
set hold_fails  [sta::endpoint_violation_count min]

# Worst slack and misses of each level
set level_names [concat sft_top $partitions]
set slacks [dict create]
foreach pin [sta::endpoints] {
  set name [get_full_name $pin]
  set level sft_top
  foreach instance $partitions {
    if {[string first $instance/ $name] == 0} {
      set level $instance
      break
    }
  }
  foreach side {max min} {
    set slack [get_property $pin slack_$side]
    if {[string is double -strict $slack]} {
      dict lappend slacks $level,$side $slack
    }
  }
}

set handle [open [file join $out_dir levels.txt] w]
puts $handle [format "%-10s %10s %8s %10s %8s" level setup_ps misses hold_ps misses]
foreach level $level_names {
  set row [list $level]
  foreach side {max min} {
    if {[dict exists $slacks $level,$side]} {
      set values [dict get $slacks $level,$side]
      set misses 0
      foreach value $values { incr misses [expr {$value < 0}] }
      lappend row [format %.1f [tcl::mathfunc::min {*}$values]] $misses
    } else {
      lappend row - -
    }
  }
  puts $handle [format "%-10s %10s %8s %10s %8s" {*}$row]
}
close $handle

# Worst path through each partition interface, for the budgets table of the
# integration notes. Pins are taken on every partition, by the patterns of
# port_budgets.tcl.
set interfaces {
  bank_req {bank_req_*} bank_rsp {bank_rsp_*} lane_req {lane_req_*} lane_rsp {lane_rsp_*}
  grid_in {grid_wr_* grid_rd_en grid_rd_macro grid_rd_addr*} grid_out {grid_rd_data*}
  src {src_*} ctl {ctl_*} sts {sts_*}
}
set handle [open [file join $out_dir crossings.txt] w]
puts $handle [format "%-9s %10s %10s   %s" interface setup_ps hold_ps "worst setup path"]
foreach {interface patterns} $interfaces {
  set pins {}
  foreach instance $partitions {
    foreach pattern $patterns {
      lappend pins {*}[get_pins -quiet $instance/$pattern]
    }
  }
  if {![llength $pins]} {
    fail "no partition pin of the interface $interface"
  }
  set row [list $interface]
  set worst_path -
  foreach side {max min} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      lappend row -
      continue
    }
    set end [lindex $ends 0]
    lappend row [format %.1f [picoseconds [$end slack]]]
    if {$side eq "max"} {
      set worst_path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
  }
  puts $handle [format "%-9s %10s %10s   %s" {*}$row $worst_path]
}
close $handle

# Run time and peak memory of this session
set seconds [expr {round(([clock milliseconds] - $start_time) / 1000.0)}]
set peak_gb ?
if {![catch {open /proc/self/status} handle]} {
  foreach line [split [read $handle] \n] {
    if {[regexp {^VmHWM:\s+(\d+) kB} $line -> kilobytes]} {
      set peak_gb [format %.1f [expr {$kilobytes / 1048576.0}]]
    }
  }
  close $handle
}

set handle [open [file join $out_dir result.txt] w]
foreach name {mode corner spef clocks setup_wns setup_tns setup_fails hold_wns hold_tns hold_fails seconds peak_gb} {
  puts $handle [list $name [set $name]]
}
close $handle
puts "flat $mode $corner: setup WNS $setup_wns ps TNS $setup_tns ps ($setup_fails endpoints),\
hold WNS $hold_wns ps TNS $hold_tns ps ($hold_fails endpoints), $seconds s, $peak_gb GB"

# ------------------------------------------------------------------------------
# Summary of every session so far
# ------------------------------------------------------------------------------
set summary [file join $flat_dir summary.txt]
set columns "%-6s %-6s %-10s %-11s %9s %11s %7s %9s %11s %7s %6s %6s   %10s %10s %10s %10s"
set lines [list [format $columns mode corner parasitics clocks \
  setup_ps tns_ps fails hold_ps tns_ps fails s GB part_setup part_hold top_setup top_hold]]

set verdict PASS
set reasons {}
foreach row_mode {func shift} {
  foreach row_corner {SS FF} {
    set path [file join $flat_dir ${row_mode}_$row_corner result.txt]
    set row [list $row_mode $row_corner]
    if {![file exists $path]} {
      lappend lines [format "%-6s %-6s %s" $row_mode $row_corner "not run"]
      set verdict FAIL
      lappend reasons "$row_mode $row_corner was not run"
      continue
    }
    set handle [open $path]
    set result [read $handle]
    close $handle
    foreach name {spef clocks setup_wns setup_tns setup_fails hold_wns hold_tns hold_fails seconds peak_gb} {
      lappend row [dict get $result $name]
    }
    foreach level {sft_part sft_top} {
      foreach side {setup hold} {
        set figure ${side}_slack_${row_mode}_${row_corner}_ns
        if {[dict exists $reports $level $figure]} {
          lappend row [format %.1f [expr {[dict get $reports $level $figure] * 1000}]]
        } else {
          lappend row -
        }
      }
    }
    lappend lines [format $columns {*}$row]

    if {[dict get $result spef] ne "extracted"} {
      set verdict FAIL
      lappend reasons "$row_mode $row_corner has no parasitics"
    }
    if {[dict get $result clocks] ne "propagated"} {
      set verdict FAIL
      lappend reasons "$row_mode $row_corner has ideal clocks"
    }
    if {[dict get $result setup_fails] > 0 || [dict get $result hold_fails] > 0} {
      set verdict FAIL
      lappend reasons "$row_mode $row_corner misses timing"
    }
  }
}

set handle [open $summary w]
puts $handle "Flat timing of sft_top with [llength $partitions] partitions by netlist, slack in ps\n"
puts $handle [join $lines \n]
puts $handle ""
puts $handle [join $level_notes \n]
puts $handle ""
puts $handle "verdict $verdict[expr {[llength $reasons] ? ": [join $reasons {, }]" : ""}]"
close $handle
puts "summary written to $summary"

if {$spef eq "none" || $clocks eq "ideal"} {
  fail "this session ran without parasitics or with ideal clocks, so it signs off nothing"
}
if {$setup_fails > 0 || $hold_fails > 0} {
  fail "$mode $corner misses timing at $setup_fails setup and $hold_fails hold endpoints"
}
