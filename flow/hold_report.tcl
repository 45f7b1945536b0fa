# What each hold buffer of a routed database serves, at one corner, in every mode
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set corner $::env(CORNER)
set report_file $::env(HOLD_REPORT)
set detail_file [expr {[info exists ::env(HOLD_DETAIL)] ? $::env(HOLD_DETAIL) : ""}]
set stage_defs [expr {[info exists ::env(HOLD_STAGE_DEFS)] ? $::env(HOLD_STAGE_DEFS) : ""}]

read_db $::env(CORNER_DB)
set corner_libs [dict create slow $slow_lib_files fast $fast_lib_files typ $typ_lib_files]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_mode_constraints
set modes [dict keys $mode_sdc_files]
foreach mode $modes {
  define_scene $mode -mode $mode -liberty [dict get $corner_libs $corner]
}
# Both scenes exist before the parasitics are read, so that each gets them.
read_spef $::env(CORNER_SPEF)
set block [ord::get_db_block]

# names the repair and the clk balance step give their cells
set hold_pattern {hold[0-9]+}
set balance_pattern clk_balance*
set reset_pins {RESET_B SET_B}
set scan_pins {SCD SCE}

# stage of each buffer
# A buffer found in none of the earlier stages' DEF files was added by the stage of this database.
set this_stage [file rootname [file tail $::env(CORNER_DB)]]
set stages {}
set stage_of [dict create]
foreach def $stage_defs {
  set stage [file rootname [file tail $def]]
  lappend stages $stage
  set channel [open $def]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set inside 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      break
    } elseif {$inside && [regexp "^\\s*-\\s+($hold_pattern)\\s" $line -> name] && ![dict exists $stage_of $name]} {
      dict set stage_of $name $stage
    }
  }
  close $channel
  if {!$inside} {
    error "hold report: $def has no COMPONENTS section"
  }
}
lappend stages $this_stage

proc instance_of {pin} {
  return [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}

# Walks up from a clock pin to the pad or mux at the root of its tree, and tells the nearest gate
# on the way and whether a balance cell lies on it.
proc clock_branch {inst} {
  set clock_pin "NULL"
  foreach pin_name {CLK A_CLK} {
    set clock_pin [$inst findITerm $pin_name]
    if {$clock_pin ne "NULL"} {
      break
    }
  }
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    return [list none "" 0]
  }
  set net [$clock_pin getNet]
  set gate ""
  set balanced 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list unknown $gate $balanced]
    }
    set driver_inst [$driver getInst]
    set master [[$driver_inst getMaster] getName]
    if {[string match $::balance_pattern [$driver_inst getName]]} {
      set balanced 1
      set net [[$driver_inst findITerm A] getNet]
    } elseif {$master eq $::clock_gate_cell} {
      if {$gate eq ""} {
        set gate [$driver_inst getName]
      }
      set net [[$driver_inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$driver_inst findITerm A] getNet]
    } else {
      return [list [$driver_inst getName] $gate $balanced]
    }
  }
  return [list unknown $gate $balanced]
}

# A gate's copies share its enable, so they count as one gate.
proc gate_family {gate} {
  regsub {_(copy|split)[0-9]+$} $gate {} family
  return $family
}

proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  if {[get_property $pin is_port]} {
    return "to port"
  }
  set inst [instance_of $pin]
  set pin_name [lindex [split $name /] end]
  if {[lsearch -exact $::sram_masters [[$inst getMaster] getName]] >= 0} {
    return SRAM
  }
  if {[lsearch -exact $::reset_pins $pin_name] >= 0} {
    return "reset removal"
  }
  if {[lsearch -exact $::scan_pins $pin_name] >= 0} {
    return "scan data"
  }
  if {[[$inst getMaster] getName] eq $::clock_gate_cell} {
    return "gate enable"
  }
  return "register data"
}

# Kind of a path, from its ends and the clock branches of the registers at both ends
proc path_kind {path_end} {
  set start [get_property $path_end startpoint]
  set end [get_property $path_end endpoint]
  if {[get_property $start is_port]} {
    return [list "from port" -]
  }
  set kind [endpoint_kind $end]
  if {$kind eq "to port"} {
    return [list $kind -]
  }
  set launch [instance_of $start]
  set capture [instance_of $end]
  lassign [clock_branch $launch] launch_root launch_gate launch_balanced
  lassign [clock_branch $capture] capture_root capture_gate capture_balanced
  if {$launch_root ne $capture_root} {
    set relation "other tree"
  } elseif {$launch_gate eq "" && $capture_gate eq ""} {
    set relation "ungated to ungated"
  } elseif {$capture_gate eq ""} {
    set relation "gated to ungated"
  } elseif {$launch_gate eq ""} {
    set relation "ungated to gated"
  } elseif {[gate_family $launch_gate] eq [gate_family $capture_gate]} {
    set relation "same gate"
  } else {
    set relation "gated to other gate"
  }
  if {$capture_balanced && !$launch_balanced} {
    append relation ", capture delayed"
  } elseif {$launch_balanced && !$capture_balanced} {
    append relation ", launch delayed"
  }
  if {[string match *_sync* [$launch getName]] || [string match *_sync* [$capture getName]]} {
    set kind "synchronizer, $kind"
  } elseif {$launch_root ne $capture_root} {
    set kind "crossing, $kind"
  }
  return [list $kind $relation]
}

# Delay of the hold buffers on a path, all of them and those of one stage
proc buffer_delays {path_end stage} {
  set all 0.0
  set own 0.0
  set previous ""
  foreach point [get_property $path_end points] {
    set name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    if {[regexp "^($::hold_pattern)/(\\w+)$" $name -> inst pin_name] && $previous ne ""} {
      lassign $previous previous_inst previous_arrival
      if {$previous_inst eq $inst} {
        set delay [expr {$arrival - $previous_arrival}]
        set all [expr {$all + $delay}]
        if {[buffer_stage $inst] eq $stage} {
          set own [expr {$own + $delay}]
        }
      }
    }
    set previous [list [lindex [split $name /] 0] $arrival]
  }
  return [list $all $own]
}

proc buffer_stage {name} {
  if {[dict exists $::stage_of $name]} {
    return [dict get $::stage_of $name]
  }
  return $::this_stage
}

# one row a buffer
set rows {}
set endpoint_slack [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp "^$hold_pattern$" $name]} {
    continue
  }
  set stage [buffer_stage $name]
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output [get_pins $name/[[$iterm getMTerm] getName]]
    }
  }
  if {$output eq ""} {
    error "hold report: $name has no output pin"
  }
  set endpoints {}
  foreach pin [get_fanout -from $output -endpoints_only] {
    if {[get_property $pin is_register_clock]} {
      continue
    }
    lappend endpoints [get_full_name $pin]
    if {![dict exists $endpoint_slack [get_full_name $pin]]} {
      set slacks {}
      foreach mode $modes {
        set ends [find_timing_paths -to $pin -path_delay min -scenes $mode -group_path_count 1]
        lappend slacks [expr {[llength $ends] ? [get_property [lindex $ends 0] slack] : "inf"}]
      }
      dict set endpoint_slack [get_full_name $pin] $slacks
    }
  }

  # worst path through the buffer in each mode
  set by_mode [dict create]
  foreach mode $modes {
    set ends [find_timing_paths -through $output -path_delay min -scenes $mode -group_path_count 1]
    if {![llength $ends]} {
      continue
    }
    set path_end [lindex $ends 0]
    set slack [get_property $path_end slack]
    lassign [buffer_delays $path_end $stage] all_delay stage_delay
    dict set by_mode $mode [list $path_end $slack $all_delay $stage_delay]
  }

  # modes that need the stage's buffers on the path, and the closest mode
  set needed {}
  set closest ""
  dict for {mode entry} $by_mode {
    lassign $entry path_end slack all_delay stage_delay
    if {$slack - $stage_delay < $hold_margin} {
      lappend needed $mode
    }
    if {$closest eq "" || $slack < [lindex [dict get $by_mode $closest] 1]} {
      set closest $mode
    }
  }
  if {$closest eq ""} {
    lappend rows [list $name $stage [[$inst getMaster] getName] unconstrained - none - {} {} $endpoints]
    continue
  }
  lassign [dict get $by_mode $closest] path_end
  lassign [path_kind $path_end] kind relation
  set slacks {}
  set without {}
  foreach mode $modes {
    if {[dict exists $by_mode $mode]} {
      lassign [dict get $by_mode $mode] path_end slack all_delay stage_delay
      lappend slacks [format %.3f $slack]
      lappend without [format %.3f [expr {$slack - $stage_delay}]]
    } else {
      lappend slacks -
      lappend without -
    }
  }
  set needed_text [expr {[llength $needed] ? [join $needed +] : "none"}]
  lappend rows [list $name $stage [[$inst getMaster] getName] $kind $relation $needed_text $closest $slacks $without $endpoints \
    [get_full_name [get_property [lindex [dict get $by_mode $closest] 0] startpoint]]]
}

# tables
proc count_rows {rows} {
  set endpoints [dict create]
  foreach row $rows {
    foreach endpoint [lindex $row 9] {
      dict set endpoints $endpoint 1
    }
  }
  return [list [llength $rows] [dict size $endpoints]]
}

set channel [open $report_file w]
puts $channel "hold buffers of [file tail $::env(CORNER_DB)], corner $corner, parasitics $::env(CORNER_SPEF)"
puts $channel [format "hold margin %.3f ns; a buffer is needed in a mode where the worst path through it, without the\
  hold buffers of its own stage, has less slack than the margin" $hold_margin]
puts $channel ""
puts $channel [format "%-10s %8s %10s" stage buffers endpoints]
foreach stage $stages {
  set selected [lsearch -all -inline -index 1 -exact $rows $stage]
  puts $channel [format "%-10s %8d %10d" $stage {*}[count_rows $selected]]
}
puts $channel [format "%-10s %8d %10d" all {*}[count_rows $rows]]

set needed_sets [lsort -unique [lmap row $rows {lindex $row 5}]]
foreach stage $stages {
  set in_stage [lsearch -all -inline -index 1 -exact $rows $stage]
  if {![llength $in_stage]} {
    continue
  }
  puts $channel "\nstage $stage, buffers / endpoints by kind and the modes that need them"
  puts $channel [format "%-36s %-26s %s" kind "clock branches" [join [lmap set $needed_sets {format %12s $set}] ""]]
  set keys [lsort -unique [lmap row $in_stage {list [lindex $row 3] [lindex $row 4]}]]
  foreach key $keys {
    lassign $key kind relation
    set line [format "%-36s %-26s" $kind $relation]
    foreach set $needed_sets {
      set selected {}
      foreach row $in_stage {
        if {[lindex $row 3] eq $kind && [lindex $row 4] eq $relation && [lindex $row 5] eq $set} {
          lappend selected $row
        }
      }
      append line [format %12s [expr {[llength $selected] ? [join [count_rows $selected] " / "] : "."}]]
    }
    puts $channel $line
  }
  puts $channel "closest mode:"
  foreach mode $modes {
    puts $channel [format "  %-8s %s buffers" $mode [llength [lsearch -all -index 6 -exact $in_stage $mode]]]
  }
}

# slack of the endpoints in each mode, as they stand
puts $channel "\nendpoints of the buffers by their worst hold slack (ns)"
puts $channel [format "%-14s %s" slack [join [lmap mode $modes {format %10s $mode}] ""]]
foreach {low high} {-inf 0.0 0.0 0.1 0.1 0.15 0.15 0.2 0.2 0.3 0.3 inf} {
  set line [format "%-14s" "$low to $high"]
  foreach index [lsearch -all $modes *] {
    set count 0
    dict for {endpoint slacks} $endpoint_slack {
      set slack [lindex $slacks $index]
      if {$slack >= $low && $slack < $high} {
        incr count
      }
    }
    append line [format %10d $count]
  }
  puts $channel $line
}
close $channel

if {$detail_file ne ""} {
  set channel [open $detail_file w]
  puts $channel "# buffer stage master kind | branches | needed_in closest | slack_by_mode | slack_without_stage_buffers | startpoint | endpoints (modes: $modes)"
  foreach row $rows {
    lassign $row name stage master kind relation needed closest slacks without endpoints start
    puts $channel [join [list "$name $stage $master" $kind $relation "$needed $closest" [join $slacks " "] [join $without " "] $start [join $endpoints " "]] " | "]
  }
  close $channel
}
puts "hold report: [llength $rows] hold buffers, wrote $report_file"
