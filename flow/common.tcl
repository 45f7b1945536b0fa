# Procedures shared by the stages

proc set_run_paths {} {
  set ::netlist_file [expr {[info exists ::env(NETLIST)] ? $::env(NETLIST) : ""}]
  set ::sdc_file [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : ""}]
  set ::results_dir $::env(RESULTS_DIR)
  set ::reports_dir $::env(REPORTS_DIR)
  file mkdir $::results_dir $::reports_dir
}

proc pad_output_net {pad_name} {
  set pad [[ord::get_db_block] findInst $pad_name]
  if {$pad eq "NULL"} {
    error "scan: no pad $pad_name"
  }
  set net [[$pad findITerm p2c] getNet]
  if {$net eq "NULL"} {
    error "scan: $pad_name/p2c drives no net"
  }
  return $net
}

proc read_kit_lefs {} {
  foreach lef $::lef_files {
    read_lef $lef
  }
}

proc read_kit_liberty {} {
  foreach lib $::slow_lib_files {
    read_liberty $lib
  }
}

# True where a flop's clock reaches it through an odd number of inverters. Results are kept by
# clock net, as every flop of a net has the same answer.
proc falling_edge {inst} {
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set key [$net getName]
  if {[info exists ::clock_polarity($key)]} {
    return $::clock_polarity($key)
  }
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_inv_* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match sg13g2_buf_* $master]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set ::clock_polarity($key) $inverted
  return $inverted
}

# Clock gate copies
# A gate's registers are split into clusters within the fanout limit and the load limit, or at least
# in two where asked. The gate keeps the first, moved to its centre where asked, and a copy at the
# centre of each other cluster drives it. Returns the copies made.
proc pin_centre {pin} {
  set box [[$pin getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc halve_cluster {pins} {
  set xs [lmap pin $pins {lindex [pin_centre $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_centre $pin] 1}]
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$along_x ? $x : $y}] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] {lindex $item 1}]
  set half [expr {[llength $sorted] / 2}]
  return [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]]
}

proc split_cluster {pins} {
  set xs [lmap pin $pins {lindex [pin_centre $pin] 0}]
  set ys [lmap pin $pins {lindex [pin_centre $pin] 1}]
  set span [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set load [expr {[llength $pins] * $::clock_pin_load + $span * $::gate_wire_load}]
  if {[llength $pins] <= $::gate_cluster_size && $load <= $::gate_load_limit} {
    return [list $pins]
  }
  lassign [halve_cluster $pins] first second
  return [concat [split_cluster $first] [split_cluster $second]]
}

proc place_at_centre {inst pins} {
  set sum_x 0
  set sum_y 0
  foreach pin $pins {
    set box [[$pin getInst] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
  $inst setPlacementStatus PLACED
}

proc split_clock_gate {inst suffix move {at_least_two 0}} {
  set block [ord::get_db_block]
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend sinks $iterm
    }
  }
  set clusters [split_cluster $sinks]
  if {$at_least_two && [llength $clusters] == 1 && [llength $sinks] > 1} {
    set clusters [halve_cluster $sinks]
  }
  if {$move} {
    place_at_centre $inst [lindex $clusters 0]
  }
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    set clock_net [[$inst findITerm CLK] getNet]
    if {!$move} {
      set clock_net [clock_net_with_room $clock_net]
      if {$clock_net eq ""} {
        puts "[$inst getName]: no clock net at its depth has room for a copy"
        break
      }
    }
    incr index
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$suffix$index]
    foreach pin {GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    [$copy findITerm CLK] connect $clock_net
    set copy_net [odb::dbNet_create $block [$gated_net getName]_$suffix$index]
    $copy_net setSigType [$gated_net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach iterm $cluster {
      $iterm disconnect
      $iterm connect $copy_net
    }
    place_at_centre $copy $cluster
  }
  return $index
}

# A clock net that can take one more load at the same depth: the given one, else the nearest
# sibling net below the same parent, since a built tree's leaves are full. Empty if there is none.
proc clock_net_with_room {net} {
  if {[llength [$net getITerms]] <= $::cts_cluster_size} {
    return $net
  }
  set driver [[$net getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set box [$driver getBBox]
  set best ""
  foreach iterm [$parent getITerms] {
    set sibling [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match sg13g2_buf_* [[$sibling getMaster] getName]]} {
      continue
    }
    set candidate [[$sibling findITerm X] getNet]
    if {[llength [$candidate getITerms]] > $::cts_cluster_size} {
      continue
    }
    set other [$sibling getBBox]
    set distance [expr {abs([$other xMin] - [$box xMin]) + abs([$other yMin] - [$box yMin])}]
    if {$best eq "" || $distance < $best_distance} {
      set best $candidate
      set best_distance $distance
    }
  }
  return $best
}

