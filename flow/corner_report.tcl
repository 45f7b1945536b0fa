# Timing of one corner in a session of its own, as sign-off times it: slack of each mode, and the
# clock latency at the registers of each clock, gated and ungated apart
#
# The timer's skew report pairs registers by paths and adds uncertainty, so it can read far more
# than the spread of the arrivals. This report gives the arrivals themselves: the late arrival of
# the active edge at every register clock pin, in the first mode with propagated clocks.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set corner $::env(CORNER)
set report_file $::env(CORNER_REPORT)

read_db $::env(CORNER_DB)
set corner_libs [dict create slow $slow_lib_files fast $fast_lib_files typ $typ_lib_files]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_mode_constraints
set first_mode [lindex [dict keys $mode_sdc_files] 0]
define_scene $first_mode -mode $first_mode -liberty [dict get $corner_libs $corner]
# A scene defined later gets no parasitics of its own, so they are read again for each.
proc load_parasitics {} {
  if {[info exists ::env(CORNER_SPEF)] && $::env(CORNER_SPEF) ne ""} {
    read_spef $::env(CORNER_SPEF)
    return "extracted ($::env(CORNER_SPEF))"
  }
  source $::platform_dir/setRC.tcl
  estimate_parasitics -placement
  return "estimated from placement"
}
set parasitics [load_parasitics]
set block [ord::get_db_block]

# Walks up from a clock pin's net through the tree's buffers and inverters to the root, and
# tells the clock domain (the pad or mux that drives the root) and whether a gate lies on the way.
proc clock_origin {net} {
  set gated 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list unknown $gated]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      set gated 1
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match *clock_mux* [$inst getName]]} {
      return [list [$inst getName] $gated]
    } elseif {[string match sg13g2_IOPad* $master]} {
      return [list [$inst getName] $gated]
    } else {
      return [list "[$inst getName] ($master)" $gated]
    }
  }
  return [list unknown $gated]
}

# late arrivals by domain and kind
set arrivals [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getName] eq $clock_gate_cell} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  lassign [clock_origin [$clock_pin getNet]] origin gated
  set edge [expr {[falling_edge $inst] ? "fall" : "rise"}]
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_$edge]
  if {$arrival eq "" || $arrival > 1e20} {
    error "clock report: no arrival at [$inst getName]/CLK"
  }
  dict lappend arrivals $origin [list [expr {$gated ? "gated" : "ungated"}] $arrival [$inst getName]]
}

# every arrival, with the cell that drives the clock pin, for a closer look
if {[info exists ::env(CORNER_ARRIVALS)]} {
  set channel [open $::env(CORNER_ARRIVALS) w]
  dict for {origin entries} $arrivals {
    foreach entry $entries {
      lassign $entry kind arrival name
      set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
      set driver_inst [$driver getInst]
      set box [[$block findInst $name] getBBox]
      puts $channel [format "%s %s %.4f %s %s %s %d %d %d" $origin $kind $arrival $name [$driver_inst getName] \
        [[$driver_inst getMaster] getName] [llength [[$driver getNet] getITerms]] [$box xMin] [$box yMin]]
    }
  }
  close $channel
}

# The other modes join once the arrivals of the first are taken.
foreach mode [lrange [dict keys $mode_sdc_files] 1 end] {
  define_scene $mode -mode $mode -liberty [dict get $corner_libs $corner]
}
load_parasitics

set channel [open $report_file w]
puts $channel "corner $corner, parasitics $parasitics"
dict for {mode file} $mode_sdc_files {
  puts $channel [format "%-6s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $mode \
    [worst_slack -max -scene $mode] [total_negative_slack -max -scene $mode] \
    [worst_slack -min -scene $mode] [total_negative_slack -min -scene $mode]]
}
puts $channel "\nclock latency at the registers, mode $first_mode"
puts $channel [format "%-34s %-8s %7s %8s %8s %8s %8s" domain kind count min mean max spread]
dict for {origin entries} $arrivals {
  foreach kind {ungated gated all} {
    set values {}
    foreach entry $entries {
      if {$kind eq "all" || [lindex $entry 0] eq $kind} {
        lappend values [lindex $entry 1]
      }
    }
    if {![llength $values]} {
      continue
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $channel [format "%-34s %-8s %7d %8.3f %8.3f %8.3f %8.3f" $origin $kind [llength $values] \
      $low $mean $high [expr {$high - $low}]]
  }
  set sorted [lsort -real -index 1 $entries]
  puts $channel "  earliest [lindex $sorted 0 2] [format %.3f [lindex $sorted 0 1]],\
    latest [lindex $sorted end 2] [format %.3f [lindex $sorted end 1]]"
}
close $channel
dict for {mode file} $mode_sdc_files {
  report_checks -scenes $mode -path_delay max -group_path_count 3 -format end >> $report_file
  report_checks -scenes $mode -path_delay min -group_path_count 3 -format end >> $report_file
}
puts "corner report: wrote $report_file"
