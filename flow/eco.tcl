# ECO stage on the routed database: timing repair on extracted wires, then a local reroute
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set_run_paths
set_thread_count $backend_threads

read_db $results_dir/5_route.odb
set ::clock_tree_built 1
read_timing_views $results_dir/5_route
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
write_timing_report $reports_dir/eco_before.rpt

# the router's own options for the hold repair, where it has any
set eco_hold_args {}
if {[info exists ::env(BACKEND_HOOKS)]} {
  source $::env(BACKEND_HOOKS)
}

# Cells and their masters before the edit, to find what the repair touched
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}
set before [cell_masters]

# The parasitics are sign-off's, so the repairs keep only the margin of the clock-tree stage, and
# a little setup for the wires that the ECO routes anew.
set eco_setup_margin 0.05
set eco_slew_margin $slew_margin
set eco_cap_margin $cap_margin

remove_fillers
global_route -start_incremental

# clk balance
# The tree is balanced on estimated wires, and on extracted ones the arrivals at the clk registers
# spread wider. The window of clock_balance_window is put where it holds the most registers (the
# latest such place on a tie), so that a late tail of a few branches does not pull the others
# after it. A clock gate or leaf buffer with registers before the window gets a delay cell on its
# clock input, as long as its latest register stays inside the window. Registers after the window
# are left to the timing repair.
proc clk_origin {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$inst getName]
    }
  }
  return ""
}

# arrivals at the clk registers, with the gate or leaf buffer that drives each, and the leaf
# buffer in front of each gate
set arrival [dict create]
set registers_of [dict create]
set leaf_of_gate [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $clock_gate_cell} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [clk_origin [$clock_pin getNet]] ne $clock_pad_pattern} {
    continue
  }
  set edge [expr {[falling_edge $inst] ? "fall" : "rise"}]
  set time [get_property [get_pins [$inst getName]/CLK] arrival_max_$edge]
  if {$time eq "" || $time > 1e20} {
    error "eco: no arrival at [$inst getName]/CLK"
  }
  dict set arrival [$inst getName] $time
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  dict lappend registers_of [$driver getName] [$inst getName]
  if {[[$driver getMaster] getName] eq $clock_gate_cell} {
    set leaf [[[[$driver findITerm CLK] getNet] getFirstOutput] getInst]
    dict lappend registers_of [$leaf getName] [$inst getName]
  }
}
set sorted [lsort -real [dict values $arrival]]
set count [llength $sorted]
set best_held 0
set first 0
for {set last 0} {$last < $count} {incr last} {
  while {[lindex $sorted $last] - [lindex $sorted $first] > $clock_balance_window} {
    incr first
  }
  if {$last - $first + 1 >= $best_held} {
    set best_held [expr {$last - $first + 1}]
    set latest [lindex $sorted $last]
  }
}
set window_start [expr {$latest - $clock_balance_window}]

# gates first, then leaf buffers with what the gates' delays left early
set delayed 0
foreach kind {gate leaf} {
  dict for {name registers} $registers_of {
    set driver [$block findInst $name]
    set is_gate [expr {[[$driver getMaster] getName] eq $clock_gate_cell}]
    if {$is_gate != ($kind eq "gate")} {
      continue
    }
    set times [lmap register $registers {dict get $arrival $register}]
    set earliest [tcl::mathfunc::min {*}$times]
    set room [expr {$latest - [tcl::mathfunc::max {*}$times]}]
    if {$earliest >= $window_start} {
      continue
    }
    # the shortest delay that reaches the window, else the longest that fits
    set chosen ""
    foreach {cell delay} $clock_delay_cells {
      if {$delay > $room} {
        continue
      }
      if {$chosen eq "" || ($chosen_delay < $window_start - $earliest && $delay > $chosen_delay)} {
        set chosen $cell
        set chosen_delay $delay
      }
    }
    if {$chosen eq ""} {
      continue
    }
    set box [$driver getBBox]
    set dbu [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $chosen -load_pins [get_pins $name/[expr {$is_gate ? "CLK" : "A"}]] \
      -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
      -buffer_name clk_balance$delayed -net_name clk_balance_net$delayed
    foreach register $registers {
      dict set arrival $register [expr {[dict get $arrival $register] + $chosen_delay}]
    }
    incr delayed
  }
}
puts [format "eco: clk window %.3f to %.3f ns holds %d of %d registers, %d after it; %d clock inputs delayed" \
  $window_start $latest $best_held $count [llength [lmap t $sorted {if {$t > $latest} {set t} else continue}]] $delayed]

# gate copies over the slew limit
# Repairs after the tree move some registers apart, so a few gate copies drive more than the tree
# stage allowed. A gate whose edge is over the limit at the slow corner on extracted wires is split
# again, its copies driven from the same clock net.
# A copy that clocks one register far away cannot be split, so it moves next to that register and
# its clock input takes the long wire, which a leaf buffer drives.
set split_nets {}
set split_copies 0
set moved_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && \
      [get_property [get_pins [$inst getName]/GCLK] slew_max] > $gate_slew_limit} {
    lappend split_nets [[$inst findITerm GCLK] getNet]
    set added [split_clock_gate $inst split 0 1]
    incr split_copies $added
    set sinks {}
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend sinks $iterm
      }
    }
    if {$added == 0 && [llength $sinks] == 1} {
      place_at_centre $inst $sinks
      lappend moved_gates [$inst getName]
    }
  }
}
puts "eco: [llength $split_nets] clock gates over the slew limit, $split_copies copies added,\
  [llength $moved_gates] moved to their one register"
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin {*}$eco_hold_args
# Timing repair leaves new buffers behind, some on long scan-enable branches.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]
      || $name in $moved_gates} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $changed] cells new or resized"

# Wires of every net on a changed cell are torn up and routed again.
set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
foreach net $split_nets {
  dict set nets [$net getName] $net
}
foreach net [dict values $nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $nets] nets rerouted"
global_route -end_incremental

repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
filler_placement $fill_masters
global_connect
check_placement -verbose
detailed_route -output_drc $reports_dir/eco_drc.rpt -verbose 1
check_antennas -report_file $reports_dir/eco_antenna.rpt
write_db $results_dir/5_eco.odb
write_def $results_dir/5_eco.def
report_design_area > $reports_dir/eco_area.rpt
