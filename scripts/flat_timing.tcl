# Flat timing of bluegill_rob

source flow/lib/asap7.tcl

# Inputs, corner and output folder
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting FLAT_CORNER SS]
set out_dir [setting FLAT_OUT build/flat_timing]/$corner
set slice_netlist [setting FLAT_SLICE_NETLIST build/rob_slice/8_final.v]
set slice_spef [setting FLAT_SLICE_SPEF build/rob_slice/8_final.spef]
set top_netlist [setting FLAT_TOP_NETLIST build/bluegill_rob/8_final.v]
set top_spef [setting FLAT_TOP_SPEF build/bluegill_rob/8_final.spef]
set view_latency_file [setting FLAT_VIEW_LATENCY build/rob_slice_views/rob_slice_$corner.latency]
file mkdir $out_dir

# Verdict lines
set failures 0

proc verdict {item passed figure} {
  puts "flat_timing: [expr {$passed ? "PASS" : "FAIL"}] $::corner $item $figure"
  if {!$passed} {
    incr ::failures
  }
}

proc note {item figure} {
  puts "flat_timing: INFO $::corner $item $figure"
}

proc figure {item value} {
  puts "flat_timing: FIGURE $::corner $item $value"
}

proc progress {text} {
  puts "flat_timing: $::corner [clock format [clock seconds] -format %T] $text"
}

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

# Check the inputs
if {$corner ni {SS TT FF}} {
  verdict corner 0 "$corner is not one of SS TT FF"
  exit 1
}
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $view_latency_file] {
  if {![file readable $file]} {
    verdict input 0 "$file missing"
  }
}
if {$failures} {
  exit 1
}

# Read the slice's mean register latency that its view records
set view_file [open $view_latency_file]
set view_latency [string trim [read $view_file]]
close $view_file
if {![string is double -strict $view_latency]} {
  verdict view_latency_file 0 "'$view_latency' in $view_latency_file is no latency"
  exit 1
}

# Read the cell and macro views of the corner
progress "reading Liberty"
suppress_msg 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [asap7_cell_libs $vt $corner] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x21} {
  read_liberty [asap7_macro_lib $macro]
}

# Latency of the rising edge at a pin, midway between early and late so
# that the OCV derates do not widen it. The clock edge is placed at the clk
# port, whose driving cell sets only its slew, so this counts from the pin.
proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    return ""
  }
  return [expr {[sta::time_sta_ui [expr {([$early arrival] + [$late arrival]) / 2}]]}]
}

# Registers clocked on the rising edge and SRAM clock pins
proc clock_sinks {} {
  set sinks [all_registers -clock_pins -rise_clock clk]
  set memories [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]
  foreach pin [get_pins -of_objects $memories] {
    if {[get_property $pin is_clock]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# Time the slice alone as its views were written, and stop. Its first
# clocked cell stands in for the slice pin in context, since OpenSTA keeps
# no arrival at a hierarchical pin, so the slice's latency is compared from
# that cell at both levels.
set alone_file $out_dir/slice_alone.txt
if {[setting FLAT_SLICE_ALONE 0]} {
  progress "reading $slice_netlist alone"
  read_verilog $slice_netlist
  link_design rob_slice
  read_spef $slice_spef
  set ::clock_tree_built 1
  read_sdc flow/bluegill_rob/slice_views.sdc
  set_propagated_clock [all_clocks]
  source /opt/signoff/sdc.tcl
  set_input_transition [dict get {SS 15 TT 12 FF 10} $corner] [get_ports clk]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  sta::find_timing
  set first ""
  set connected [[sta::find_pin clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {![$load is_load]} continue
    set time [arrival $load]
    if {$time ne "" && ($first eq "" || $time < $first)} {
      set first $time
    }
  }
  $connected finish
  set times [lmap pin [clock_sinks] {
    set time [arrival $pin]
    expr {$time eq "" ? [continue] : $time}
  }]
  if {$first eq "" || ![llength $times]} {
    verdict slice_alone 0 "no clocked cell on the slice's clk net"
    exit 1
  }
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set stream [open $alone_file w]
  puts $stream [format "%.3f %.3f %.3f" $first $mean [mean_clock_arrival clk]]
  close $stream
  note slice_alone [format "first clocked cell %.1f ps, mean sink %.1f ps, mean register latency %.1f ps" $first $mean [mean_clock_arrival clk]]
  progress "done, $failures failed"
  exit [expr {$failures ? 1 : 0}]
}

# Link both levels
progress "reading $slice_netlist and $top_netlist"
read_verilog $slice_netlist
read_verilog $top_netlist
link_design bluegill_rob

# Physical-only cells (taps, fill) have no Liberty view and become empty
# black boxes. A black box with a connection is a missing timing view.
set unviewed {}
foreach cell [get_cells -hierarchical *] {
  if {![$cell is_leaf] || [$cell liberty_cell] ne "NULL"} continue
  if {[llength [get_pins -quiet -of_objects $cell]]} {
    lappend unviewed [get_full_name $cell]
  }
}
verdict cells_without_timing_view [expr {![llength $unviewed]}] [string trim "[llength $unviewed] [lrange $unviewed 0 4]"]

# Find the slices in index order
set slices [lsort -dictionary [lmap cell [get_cells -filter "ref_name == rob_slice" *] {get_full_name $cell}]]
verdict slice_instances [expr {[llength $slices] == 8}] [llength $slices]

# Annotate the top, then every slice copy. A top SPEF read after the slices
# leaves the nets that cross into a slice partly annotated.
progress "reading $top_spef"
read_spef $top_spef
foreach slice $slices {
  progress "reading $slice_spef into $slice"
  read_spef -path $slice $slice_spef
}

# Read the constraints with the port budgets counted from the built tree
progress "reading flow/bluegill_rob/func.sdc"
set ::clock_tree_built 1
read_sdc flow/bluegill_rob/func.sdc
set_propagated_clock [all_clocks]

# The slice's own SDC is not read, so its wider derate on the SRAMs, which
# have a typical view only, is applied here
foreach macro {fakeram7_64x256 fakeram7_64x21} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Count nets that have loads but no parasitics. Drivers without loads
# (spare outputs, unused inputs) are listed by OpenSTA too and are skipped.
progress "checking the parasitic annotation"
set annotation_report $out_dir/annotation.rpt
report_parasitic_annotation -report_unannotated > $annotation_report
set stream [open $annotation_report]
set section ""
set unannotated {}
while {[gets $stream line] >= 0} {
  if {[regexp {^Found \d+ unannotated} $line]} {
    set section full
  } elseif {[regexp {^Found \d+ partially unannotated} $line]} {
    set section partial
  } elseif {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partial"} {
      lappend unannotated $name
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      lappend unannotated $name
      continue
    }
    set loads 0
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {$other ne $pin && [$other is_load]} {
        incr loads
      }
    }
    $connected finish
    if {$loads} {
      lappend unannotated $name
    }
  } elseif {![regexp {^  \S+$} $line] && $line ne ""} {
    verdict annotation_report 0 "unparsed line '$line'"
  }
}
close $stream
if {$section ne "partial"} {
  verdict annotation_report 0 "no summary in $annotation_report"
}
verdict unannotated_nets [expr {![llength $unannotated]}] [string trim "[llength $unannotated] [lrange $unannotated 0 4]"]

# Judge setup at SS and hold at SS and FF
proc judge_slack {check min_max report} {
  progress "timing $check"
  set worst [sta::worst_slack_cmd $min_max]
  # OpenSTA gives 1e30 s where no path is constrained
  if {$worst > 1.0} {
    verdict ${check}_wns 0 "no constrained path"
    return
  }
  set tns [sta::total_negative_slack_cmd $min_max]
  set failing [sta::endpoint_violation_count $min_max]
  verdict ${check}_wns [expr {$worst >= 0}] "[ps $worst] ps"
  verdict ${check}_tns [expr {$tns >= 0}] "[ps $tns] ps"
  verdict ${check}_failing_endpoints [expr {$failing == 0}] $failing
  report_checks -path_delay $min_max -group_path_count 10 -sort_by_slack \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $report
  puts "flat_timing: $::corner worst paths in $report"
}

if {$corner eq "SS"} {
  judge_slack setup max $out_dir/setup.rpt
}
if {$corner in {SS FF}} {
  judge_slack hold min $out_dir/hold.rpt
}

# Collect the clock sinks of both levels
progress "measuring the clk tree"
sta::find_timing
set falling [all_registers -clock_pins -fall_clock clk]
verdict falling_edge_sinks [expr {![llength $falling]}] [llength $falling]
set sinks [clock_sinks]
note sinks "[llength $sinks] ([llength [get_cells -hierarchical -filter "ref_name =~ fakeram7_*"]] SRAM macros)"

set latency_file $out_dir/latency.txt
set stream [open $latency_file w]
set unclocked 0
array set slice_times {}
set times {}
foreach pin $sinks {
  set time [arrival $pin]
  if {$time eq ""} {
    incr unclocked
    continue
  }
  set name [get_full_name $pin]
  puts $stream [format "%.1f %s" $time $name]
  lappend times $time
  set slice [lindex [split $name /] 0]
  if {$slice in $slices} {
    lappend slice_times($slice) $time
  }
}
close $stream
verdict unclocked_sinks [expr {$unclocked == 0 && [llength $times]}] $unclocked

# Judge insertion and skew over every sink against the specification's
# limits in ps, less the 15 ps that the frozen tree of revision A1 keeps
set insertion_limit 580
set skew_limit 85
if {[llength $times]} {
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  note insertion_min [format "%.1f ps" $earliest]
  note insertion_mean [format "%.1f ps" $mean]
  verdict insertion_max [expr {$latest <= $insertion_limit}] [format "%.1f ps (limit %d)" $latest $insertion_limit]
  verdict skew [expr {$latest - $earliest <= $skew_limit}] [format "%.1f ps (limit %d)" [expr {$latest - $earliest}] $skew_limit]
  puts "flat_timing: $::corner latency of every sink in $latency_file"
}

# Take the top's mean clock arrival, from which the SDC counts the port
# budgets. The band is balanced to the mean slice pin plus the view's
# latency, so a pin's offset is its arrival plus that latency less the mean.
progress "measuring the mean clock arrival"
set top_mean [mean_clock_arrival clk]
verdict top_mean_clock [expr {$top_mean > 0}] [format "%.1f ps" $top_mean]
set offsets_measured [expr {$corner in {SS FF} && $top_mean > 0}]

# Place each slice pin at its first clocked cell less that cell's arrival
# in the slice alone, since OpenSTA keeps no arrival at a hierarchical pin.
# The pin spread and the tree spread add up to the skew over every sink and
# share its limit, so both are figures and not limits of their own.
set view_latency_limit 5

# Read the timing of the slice alone, which must agree with its view
set alone_values {}
if {[file readable $alone_file]} {
  set stream [open $alone_file]
  set alone_values [regexp -all -inline {\S+} [read $stream]]
  close $stream
}
set numbers [lmap value $alone_values {expr {[string is double -strict $value] ? $value : [continue]}}]
if {[llength $alone_values] == 3 && [llength $numbers] == 3} {
  lassign $alone_values alone_first alone_mean alone_latency
  verdict slice_alone_matches_view [expr {abs($alone_latency - $view_latency) <= 0.5}] \
    [format "mean register latency %.1f ps alone against %.1f ps in the view (limit 0.5)" $alone_latency $view_latency]
} else {
  verdict slice_alone 0 "no timing of the slice alone in $alone_file"
}
set pin_times {}
set tree_spreads {}
foreach slice $slices {
  set first ""
  set connected [[sta::find_pin $slice/clk] connected_pin_iterator]
  while {[$connected has_next]} {
    set load [$connected next]
    if {![$load is_load] || ![string match $slice/* [get_full_name $load]]} continue
    set time [arrival $load]
    if {$time ne "" && ($first eq "" || $time < $first)} {
      set first $time
    }
  }
  $connected finish
  if {$first eq ""} {
    verdict ${slice}_clk_pin 0 "no clocked load inside the slice"
    continue
  }
  lappend pin_times $first
  note ${slice}_clk_pin [format "%.1f ps" $first]
  if {$offsets_measured && [info exists alone_first]} {
    set pin [expr {$first - $alone_first}]
    figure ${slice}_pin_offset [format "%+.1f ps (pin %.1f ps, view latency %.1f ps, top mean %.1f ps)" \
      [expr {$pin + $view_latency - $top_mean}] $pin $view_latency $top_mean]
  }

  if {![info exists slice_times($slice)]} {
    verdict ${slice}_tree_spread 0 "no sinks"
    continue
  }
  # Compare the slice's mean latency in context with its latency alone
  if {[info exists alone_first]} {
    set in_context [expr {[tcl::mathop::+ {*}$slice_times($slice)] / [llength $slice_times($slice)] - $first}]
    set alone [expr {$alone_mean - $alone_first}]
    set difference [expr {$in_context - $alone}]
    verdict ${slice}_view_latency [expr {abs($difference) <= $view_latency_limit}] \
      [format "%.1f ps in context against %.1f ps alone from the first clocked cell, %+.1f ps (limit %d)" $in_context $alone $difference $view_latency_limit]
  }

  set tree [expr {[tcl::mathfunc::max {*}$slice_times($slice)] - [tcl::mathfunc::min {*}$slice_times($slice)]}]
  lappend tree_spreads $tree
  figure ${slice}_tree_spread [format "%.1f ps" $tree]
}
if {[llength $pin_times] == [llength $slices] && [llength $pin_times]} {
  set spread [expr {[tcl::mathfunc::max {*}$pin_times] - [tcl::mathfunc::min {*}$pin_times]}]
  figure slice_pin_spread [format "%.1f ps" $spread]
}
if {[llength $tree_spreads] == [llength $slices] && [llength $tree_spreads]} {
  figure slice_tree_spread [format "%.1f ps" [tcl::mathfunc::max {*}$tree_spreads]]
}

progress "done, $failures failed"
exit [expr {$failures ? 1 : 0}]
