# ==============================================================================
# port_budgets.tcl
# Top side of every partition port crossing
# ==============================================================================

# Usage, from the project root, one mode and one corner a session:
#   PORT_MODE=func PORT_CORNER=SS sta -threads 2 -no_init -exit scripts/port_budgets.tcl

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "PORT FAIL: $message"
  exit 1
}

proc need_file {path what} {
  if {![file isfile $path]} {
    fail "no $what at $path"
  }
  return $path
}

# ------------------------------------------------------------------------------
# Session
# ------------------------------------------------------------------------------
set mode      [setting PORT_MODE func]
set corner    [setting PORT_CORNER SS]
set top_out   [setting PORT_TOP_OUT build/signoff/sft_top]
set views_dir [setting PORT_VIEWS build/sft_part/views]
set port_dir  [setting PORT_DIR build/port_budgets]
set out_dir   [file join $port_dir ${mode}_$corner]

# The clock slew at which the partition's clkslew view of this corner was
# written (PART_CLOCK_SLEW_SLOW or _FAST), and how far the mean slew of the
# eight clock pins may stand from it. The views' arcs move by about 0.26 ps
# for each ps of clock slew (14.4 ps at 55 ps), so 5 ps keeps the error of the
# views' arcs near 1.3 ps, against 4.3 ps of setup in flat timing X12.
set view_slew [setting PORT_VIEW_SLEW ""]
set slew_tolerance [setting PORT_SLEW_TOLERANCE 5]

if {$mode ni {func shift}}           { fail "PORT_MODE is $mode, not func or shift" }
if {$corner ni {SS FF}}              { fail "PORT_CORNER is $corner, not SS or FF" }
if {![info exists ::env(FLOW_HOME)]} { fail "FLOW_HOME is not set" }
if {![string is double -strict $view_slew]} {
  fail "PORT_VIEW_SLEW is '$view_slew', not the clock slew in ps at which the partition's view was written"
}
if {![string is double -strict $slew_tolerance]} { fail "PORT_SLEW_TOLERANCE is '$slew_tolerance', not a number" }
file mkdir $out_dir

# Setup is judged at the slow corner and hold at the fast one
set side [expr {$corner eq "SS" ? "max" : "min"}]

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------
set lib_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
suppress_msg 1212

foreach flavour {LVT RVT SLVT} {
  foreach {group date} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty [need_file [file join $lib_dir asap7sc7p5t_${group}_${flavour}_${corner}_nldm_$date] "Liberty"]
  }
}

# The partition comes in as the timing view that the top's sign-off reads,
# written at the clock slew that the top gives the partition's clock pins
set view [dict get {SS slow FF fast} $corner]
read_liberty [need_file [file join $views_dir sft_part_${view}_clkslew.lib] "partition view"]

# ------------------------------------------------------------------------------
# Netlist and parasitics
# ------------------------------------------------------------------------------
read_verilog [need_file [file join $top_out layout final.v] "top netlist"]
link_design -no_black_boxes sft_top
if {![sta::network_is_linked]} {
  fail "sft_top does not link; the warnings above name the missing cells"
}

set partitions [lsort -dictionary [lmap inst [get_cells -filter "ref_name == sft_part" *] { get_full_name $inst }]]
if {[llength $partitions] == 0} {
  fail "sft_top holds no instance of sft_part"
}

# The extraction writes '|' as its divider, since the flat names hold
# slashes, while the netlist keeps those names escaped. A copy with the name
# map's slashes escaped and '/' as divider is read instead.
set spef [need_file [file join $top_out parasitics $corner.spef] "top SPEF"]
set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
if {$divider ne "/"} {
  set copy [file join $port_dir spef sft_top_$corner.spef]
  file mkdir [file dirname $copy]
  set source [open $spef]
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
  set spef $copy
}
read_spef $spef

report_parasitic_annotation -report_unannotated > [file join $out_dir annotation.rpt]
set handle [open [file join $out_dir annotation.rpt]]
set annotation [read $handle]
close $handle
puts "parasitics: [join [regexp -all -inline {Found \d+ [a-z ]+ drivers} $annotation] {, }]"

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
set ::clock_tree_built 1
source [need_file constraints/sft_top.$mode.sdc "constraints of mode $mode"]
set_propagated_clock [all_clocks]

# The budgets leave out uncertainty, because the partition's own
# constraints apply it once on every crossing.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold  0 [all_clocks]

sta::worst_slack_cmd $side

# ------------------------------------------------------------------------------
# Clock at the partition pins
# ------------------------------------------------------------------------------
# Latest or earliest rising arrival of core_clk at a clock pin, in ps
proc clock_arrival {pin side} {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    lappend times [expr {[[$paths next] arrival] * 1e12}]
  }
  $paths finish
  if {![llength $times]} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$times]
}

foreach instance $partitions {
  foreach late {min max} {
    set clock_at($instance,$late) [clock_arrival [get_pins $instance/core_clk] $late]
    if {$clock_at($instance,$late) eq ""} {
      fail "core_clk reaches no clock pin of $instance"
    }
  }
}

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
# Each pin's worst top path is split into the top's clock offset from the
# partition's clock pin and a data part. An input's data part is clock to
# output, wire and logic from the launching register, and an output's is wire
# and logic to the capturing register with its setup or hold time. The delay
# is the input or output delay that the partition sees against its clock pin.
# At the slow corner a late top clock is compared with an early partition
# clock, at the fast corner the other way round. Common path pessimism is
# not credited.
set opposite [expr {$side eq "max" ? "min" : "max"}]
set interfaces {
  bank_req bank_req_*
  bank_rsp bank_rsp_*
  lane_req lane_req_*
  lane_rsp lane_rsp_*
  grid     grid_*
  src      src_*
  ctl      ctl_*
  sts      sts_*
  scan     {scan_* test_mode}
}

set pin_count {}
set untimed {}
set handle [open [file join $out_dir pins.txt] w]
puts $handle [format "%-36s %-6s %9s %9s %9s" pin way delay_ps clock_ps data_ps]
foreach instance $partitions {
  foreach pin [get_pins $instance/*] {
    set name [get_property $pin lib_pin_name]
    set way [get_property $pin direction]

    # The view lists the supplies as plain inputs
    if {$name in {core_clk VDD VSS} || $way ni {input output}} continue

    set interface ""
    foreach {label patterns} $interfaces {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set interface $label
          break
        }
      }
      if {$interface ne ""} break
    }
    if {$interface eq ""} {
      fail "[get_full_name $pin] belongs to no interface"
    }
    set key $interface,$way
    dict incr pin_count $key

    # A constant pin, or one behind a false path, has no finite slack
    set ends [find_timing_paths [expr {$way eq "input" ? "-to" : "-through"}] $pin \
      -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    set end [lindex $ends 0]
    if {$end eq "" || abs([$end slack]) > 1e-6} {
      dict incr untimed $key
      continue
    }

    if {$way eq "input"} {
      set arrival [expr {[$end data_arrival_time] * 1e12}]
      set launch 0.0
      set start [[lindex [get_property $end points] 0] pin]
      if {![$start is_top_level_port]} {
        foreach other [get_pins -of_objects [$start instance]] {
          if {[get_property $other is_register_clock]} {
            set launch [clock_arrival $other $side]
          }
        }
      }
      set clock [expr {$launch - $clock_at($instance,$opposite)}]
      set data [expr {$arrival - $launch}]
      set budget [expr {$clock + $data}]
    } else {
      foreach point [get_property $end points] {
        if {[$point pin] eq $pin} {
          set at_pin [expr {[$point arrival] * 1e12}]
        }
      }
      set check [expr {[$end margin] * 1e12 * ($side eq "max" ? 1 : -1)}]
      set data [expr {[$end data_arrival_time] * 1e12 - $at_pin + $check}]
      set capture 0.0
      if {[$end target_clk_path] ne "NULL"} {
        set capture [expr {[[$end target_clk_path] arrival] * 1e12}]
      }
      set clock [expr {$capture - $clock_at($instance,$side)}]
      set budget [expr {$data - $clock}]
    }
    puts $handle [format "%-36s %-6s %9.1f %9.1f %9.1f" [get_full_name $pin] $way $budget $clock $data]

    # The largest delay at the slow corner, the smallest at the fast one
    set row [list $budget $clock $data [get_full_name $pin] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    if {![info exists worst($key)] ||
        ($side eq "max" && $budget > [lindex $worst($key) 0]) ||
        ($side eq "min" && $budget < [lindex $worst($key) 0])} {
      set worst($key) $row
    }
    if {![info exists worst_data($key)] ||
        ($side eq "max" && $data > $worst_data($key)) ||
        ($side eq "min" && $data < $worst_data($key))} {
      set worst_data($key) $data
    }
    lappend clocks($key) $clock
  }
}
close $handle

# ------------------------------------------------------------------------------
# Table
# ------------------------------------------------------------------------------
set columns "%-9s %-6s %5s %7s %8s %8s %8s %8s %17s   %-32s %s"
set lines [list "Partition crossings at the top, mode $mode, corner $corner, [expr {$side eq "max" ? "setup" : "hold"}], ps against the partition's clock pin" ""]
lappend lines [format $columns interface way pins untimed delay clock data "worst data" "clock range" "worst pin" "top path"]
foreach {interface patterns} $interfaces {
  foreach way {input output} {
    set key $interface,$way
    if {![dict exists $pin_count $key]} continue
    set count [dict get $pin_count $key]
    set missing [expr {[dict exists $untimed $key] ? [dict get $untimed $key] : 0}]
    if {![info exists worst($key)]} {
      lappend lines [format $columns $interface $way $count $missing - - - - - - "no timed path"]
      continue
    }
    lassign $worst($key) budget clock data pin start_name end_name
    set range [format "%.1f to %.1f" [tcl::mathfunc::min {*}$clocks($key)] [tcl::mathfunc::max {*}$clocks($key)]]
    lappend lines [format $columns $interface $way $count $missing [format %.1f $budget] [format %.1f $clock] \
      [format %.1f $data] [format %.1f $worst_data($key)] $range $pin "$start_name -> $end_name"]
  }
}
lappend lines ""
set slews {}
foreach instance $partitions {
  set slew [expr {[get_property [get_pins $instance/core_clk] slew_max_rise]}]
  lappend slews $slew
  lappend lines [format "clock pin %-8s early %6.1f ps, late %6.1f ps, slew %5.1f ps" $instance $clock_at($instance,min) $clock_at($instance,max) $slew]
}
if {[llength $slews] != 8} {
  fail "[llength $slews] partition clock pins were read, not 8"
}
set slew_mean [expr {[tcl::mathop::+ {*}$slews] / 8.0}]
set slew_error [expr {$slew_mean - $view_slew}]
set slew_verdict [expr {abs($slew_error) <= $slew_tolerance ? "meets" : "fails"}]
lappend lines [format "clock pin slew mean %.1f ps, view written at %.1f ps, difference %+.1f ps, limit %.1f ps: %s" \
  $slew_mean $view_slew $slew_error $slew_tolerance $slew_verdict]

set handle [open [file join $out_dir budgets.txt] w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]

if {$slew_verdict ne "meets"} {
  fail [format "the partition clock pins' mean slew is %.1f ps, %+.1f ps from the %.1f ps of the partition's view" \
    $slew_mean $slew_error $view_slew]
}
