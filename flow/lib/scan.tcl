# Scan flop swap and chain stitching

# Return the scan twin of a plain flop master (DFFHQNx2_ASAP7_75t_L gives SDFHx2_ASAP7_75t_L)
proc scan_twin {master_name} {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    return ""
  }
  if {$drive eq "x1" || $drive eq "x2" || $drive eq "x3"} {
    return SDFH${drive}_$suffix
  }
  return SDFHx4_$suffix
}

# Replace every DFFHQN flop by its SDFH twin under the same name, with the
# scan enable on scan_en and the scan input left for stitching
proc swap_scan_flops {enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set master [$db findMaster $twin]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    [$flop findITerm SE] connect $enable_net
    incr swapped
  }
  puts "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# Order the scan flops along a serpentine over horizontal bands and cut the
# order into one chain per scan_in bit, from scan_in[k] to scan_out[k]
proc stitch_scan_chains {in_port out_port chains band} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($band * $dbu))}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {lindex $entry 3}]
  set total [llength $ordered]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set in_term [$block findBTerm "$in_port\[$chain\]"]
    set out_term [$block findBTerm "$out_port\[$chain\]"]
    set in_net [$in_term getNet]
    if {$in_net eq "NULL"} {
      set in_net [odb::dbNet_create $block "$in_port\[$chain\]"]
      $in_term connect $in_net
    }

    # Chain the flops, each scan input on the previous output
    set previous $in_net
    for {set index $first} {$index <= $last} {incr index} {
      set flop [lindex $ordered $index]
      set scan_in [$flop findITerm SI]
      if {[$scan_in getNet] ne "NULL"} {
        $scan_in disconnect
      }
      $scan_in connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_chain${chain}_$index"]
        $output connect $previous
      }
    }

    # Move the scan output from its tie onto the last flop
    set old_net [$out_term getNet]
    $out_term disconnect
    $out_term connect $previous
    remove_undriven_tie $old_net
    puts "scan: chain $chain holds [expr {$last - $first + 1}] flops"
  }
}

# Remove the tie cell, and any buffer after it, that drove a net which has
# lost its last load. A dead net that kept the port's name would short the
# port in the written netlist.
proc remove_undriven_tie {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver [$term getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} return
    set master_name [[$driver getMaster] getName]
    if {[string match TIE* $master_name]} {
      set next "NULL"
    } elseif {[string match BUF* $master_name]} {
      set next [[$driver findITerm A] getNet]
    } else {
      return
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}
