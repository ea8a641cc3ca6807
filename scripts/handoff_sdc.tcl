# Hand-off SDC of one level, mode and corner

source flow/lib/asap7.tcl

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "handoff_sdc: FAIL $name is not set"
    exit 1
  }
  return $::env($name)
}

proc fail {text} {
  puts "handoff_sdc: FAIL $::level $::mode $::corner $text"
  exit 1
}

set level [setting HANDOFF_LEVEL]
set mode [setting HANDOFF_MODE]
set corner [setting HANDOFF_CORNER]
set views [setting HANDOFF_VIEWS]
set output [setting HANDOFF_SDC]
set source_sdc flow/$level/$mode.sdc
set netlist $views/$level.v
set spef $views/$level.spef
set block_lefs {}
set block_libs {}
if {$level eq "bluegill_rob"} {
  set slice_views [setting HANDOFF_SLICE_VIEWS]
  lappend block_lefs $slice_views/rob_slice.lef
  lappend block_libs $slice_views/rob_slice_$corner.lib
}

# Check the inputs
if {$corner ni {SS TT FF}} {
  fail "corner is not one of SS TT FF"
}
foreach file [concat [list $source_sdc flow/$level/func.sdc $netlist $spef] $block_lefs $block_libs] {
  if {![file readable $file]} {
    fail "$file missing"
  }
}

# Load the final netlist with its abstracts, views and parasitics. The
# arrival is measured in OpenROAD because the sign-off procedure leaves out
# the clock pins of every block master of the database (SRAMs and slices),
# which a session without a database would count as registers.
puts "handoff_sdc: $level $mode $corner reading $netlist and $spef"
suppress_message STA 1212
read_lef $tech_lef
foreach vt {LVT RVT SLVT} {
  read_lef [asap7_cell_lef $vt]
}
foreach macro {fakeram7_64x256 fakeram7_64x21} {
  read_lef [asap7_macro_lef $macro]
}
foreach lef $block_lefs {
  read_lef $lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [asap7_cell_libs $vt $corner] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x21} {
  read_liberty [asap7_macro_lib $macro]
}
foreach lib $block_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design $level
read_spef $spef

# Measure under the functional constraints in every mode, since the tree is
# the same in both. With SE held at 1 the kit's ICG views make OpenSTA turn
# off the gate's unconditional CLK to GCLK arc (its conditional arc, which
# carries the falling edge only, is then true), so a shift session would
# leave every register behind a clock gate out of the mean.
set measure_sdc flow/$level/func.sdc
puts "handoff_sdc: $level $mode $corner reading $measure_sdc for the arrival"
set ::clock_tree_built 1
source $measure_sdc

# Read the mode's SDC and find its arrival variables and numbers
set stream [open $source_sdc]
set lines [split [string trimright [read $stream] \n] \n]
close $stream

set arrival_clock [dict create]
set numbers [dict create]
foreach line $lines {
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$} $line -> name clock]} {
    dict set arrival_clock $name $clock
  } elseif {[regexp {^\s*set\s+(\w+)\s+(-?[0-9.]+)\s*$} $line -> name value]} {
    dict set numbers $name $value
  }
}
if {![dict size $arrival_clock]} {
  fail "$source_sdc places no port budget at the mean clock arrival"
}

# Measure the mean arrival of every clock that a budget counts from
set means [dict create]
foreach clock [lsort -unique [dict values $arrival_clock]] {
  if {[catch {mean_clock_arrival $clock} mean]} {
    fail "no mean arrival of $clock: $mean"
  }
  if {$mean == 0} {
    fail "$clock reaches no register through a built tree"
  }
  dict set means $clock $mean
  puts [format "handoff_sdc: %s %s %s mean arrival of %s %.3f ps" $level $mode $corner $clock $mean]
}

# Write the port delays with the arrival added to inputs and taken from
# outputs, so that each one counts from the clock edge at the port
set delay_pattern {^(\s*)(set_(input|output)_delay)\s+\{\*\}\$(\w+)((?:\s+-(?:max|min|rise|fall|clock_fall|add_delay))*)\s+(\S+)\s+(.*)$}
set body {}
set used_numbers {}
foreach line [lrange $lines 1 end] {
  if {[regexp {^\s*source\s+\S*sdc\.tcl\s*$} $line]} {
    set summary {}
    dict for {clock mean} $means {
      lappend summary [format "%s %.3f ps" $clock $mean]
    }
    if {[string match "#*" [lindex $body end]]} {
      lappend body "#"
    }
    lappend body "# Mean clock arrival at the registers at $corner: [join $summary {, }]."
    lappend body "# Each input delay below is its budget plus that arrival, and each output"
    lappend body "# delay its budget less it."
    continue
  }
  if {[regexp {^\s*set\s+(\w+)\s+\[at_mean_arrival} $line]} {
    continue
  }
  if {[regexp $delay_pattern $line -> indent command direction variable options value rest]} {
    if {![dict exists $arrival_clock $variable]} {
      fail "unknown arrival variable \$$variable in '$line'"
    }
    if {[regexp {^\$(\w+)$} $value -> name]} {
      if {![dict exists $numbers $name]} {
        fail "no number for \$$name in '$line'"
      }
      lappend used_numbers $name
      set value [dict get $numbers $name]
    } elseif {![string is double -strict $value]} {
      fail "unparsed delay '$value' in '$line'"
    }
    set clock [dict get $arrival_clock $variable]
    set mean [dict get $means $clock]
    set delay [expr {$direction eq "input" ? $value + $mean : $value - $mean}]
    lappend body [format "%s%s -clock %s%s %.3f %s" $indent $command $clock $options $delay $rest]
    continue
  }
  if {[regexp {at_mean_arrival|mean_clock_arrival|signoff|^\s*source\s} $line]} {
    fail "unhandled line '$line'"
  }
  lappend body $line
}

# Drop the numbers that were written into the delays, and place the
# propagated clocks after the last clock command
set kept {}
set last_clock 0
foreach line $body {
  if {[regexp {^\s*set\s+(\w+)\s+-?[0-9.]+\s*$} $line -> name] && $name in $used_numbers} {
    continue
  }
  foreach name [dict keys $arrival_clock] {
    if {[string match "*\$$name*" $line]} {
      fail "\$$name left in '$line'"
    }
  }
  lappend kept $line
  if {[regexp {^\s*(create_clock|set_clock_uncertainty)\s} $line]} {
    set last_clock [llength $kept]
  }
}
set kept [linsert $kept $last_clock \
  "" \
  "# Propagate the built tree, from which the port budgets count" \
  "set_propagated_clock \[all_clocks\]"]

# Write the SDC
set title [string trimleft [lindex $lines 0] "# "]
file mkdir [file dirname $output]
set stream [open $output.part w]
puts $stream "# $title at $corner, for the hand-off"
puts $stream "# Generated by scripts/handoff_sdc.tcl from $source_sdc and the final netlist and SPEF; do not edit"
foreach line $kept {
  puts $stream $line
}
close $stream
file rename -force $output.part $output
puts "handoff_sdc: $level $mode $corner wrote $output"
