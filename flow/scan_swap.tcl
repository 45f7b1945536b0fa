# Scan flip-flops: every flop becomes its scan twin, enabled from the scan_en pad

set scan_enable_net [pad_output_net $scan_enable_pad]
set swapped 0
set plain_left {}
set falling_left {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  # A falling-edge flop in a chain of rising-edge ones would take its bit in the same cycle as
  # its neighbour and shorten the chain by one shift, so it stays a plain flop.
  if {[info exists scan_twin($name)] && [falling_edge $inst]} {
    lappend falling_left [$inst getName]
  } elseif {[info exists scan_twin($name)]} {
    set twin [$db findMaster $scan_twin($name)]
    if {$twin eq "NULL"} {
      error "scan: no master $scan_twin($name)"
    }
    # The twin has two more pins, which swapMaster refuses, so the instance is made anew.
    set inst_name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    foreach {pin net} $connections {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SCE] connect $scan_enable_net
    incr swapped
  } elseif {[[$inst getMaster] isSequential] && ![$inst isBlock] && ![$inst isPad]
      && [[$inst getMaster] getName] ne $clock_gate_cell} {
    lappend plain_left [$inst getName]
  }
}

# clock gates
# Synthesis ties every gate's test enable low. In shift the gates must pass the clock whatever
# their enables, so the test enable moves to scan_en, and a tie cell left with no load goes.
set gates 0
set tie_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_cell} {
    continue
  }
  set test_pin [$inst findITerm SCE]
  set old_net [$test_pin getNet]
  $test_pin disconnect
  $test_pin connect $scan_enable_net
  if {$old_net ne "NULL" && $old_net ne $scan_enable_net} {
    lappend tie_nets $old_net
  }
  incr gates
}
set ties_removed 0
foreach net [lsort -unique $tie_nets] {
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && $driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
    incr ties_removed
  }
}

set report [open $reports_dir/scan_swap.rpt w]
puts $report "swapped $swapped"
puts $report "clock_gates $gates"
puts $report "tie_nets_removed $ties_removed"
puts $report "scan_enable [$scan_enable_net getName]"
puts $report "falling_edge_left [llength $falling_left]"
foreach name $falling_left {
  puts $report "  $name"
}
puts $report "other_sequential_left [llength $plain_left]"
foreach name $plain_left {
  puts $report "  $name"
}
close $report
puts "Scan swap: $gates clock gates on scan_en, $swapped flip-flops, [llength $falling_left] falling-edge flops and\
  [llength $plain_left] other sequential cells left as they are"
