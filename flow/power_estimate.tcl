# Quick power estimate of a layout at the typical corner, from the workload's switching activity
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set_thread_count $backend_threads

# The open timer takes the layout as DEF, the router as its own database.
if {[info exists ::env(ESTIMATE_DEF)] && $::env(ESTIMATE_DEF) ne ""} {
  read_kit_lefs
  read_def $::env(ESTIMATE_DEF)
} else {
  read_db $::env(ESTIMATE_DB)
}
foreach lib $typ_lib_files {
  read_liberty $lib
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF) ne ""} {
  read_spef $::env(ESTIMATE_SPEF)
  set parasitics "extracted ($::env(ESTIMATE_SPEF))"
} else {
  source $platform_dir/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# activity
read_saif -scope $::env(ESTIMATE_SCOPE) $::env(ESTIMATE_SAIF)
set block [ord::get_db_block]

# clock gate copies
# The clock tree stage copies clock gates (name_copyN) and the ECO splits them again (name_splitN,
# also behind a copy's name), and the simulated netlist has none of these. Each copy's gated
# clock, at the gate and at the registers it clocks, takes the activity that the simulation gave
# its synthesized gate, because the timer would otherwise derive it from the enable alone.
set copy_suffix {(_(copy|split)\d+)+$}
set copy_nets [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell && [regexp "^(.+?)$copy_suffix" [$inst getName] -> original]} {
    dict set copy_nets [[[$inst findITerm GCLK] getNet] getName] $original
  }
}
# Every activity is read before any is set, as each setting has the timer propagate anew.
set original_activity [dict create]
foreach original [lsort -unique [dict values $copy_nets]] {
  lassign [get_property [get_pins $original/GCLK] activity] density duty origin
  if {$origin ne "saif"} {
    error "power estimate: $original/GCLK has no simulated activity ($origin)"
  }
  dict set original_activity $original [list $density $duty]
}
set copy_pins 0
dict for {net original} $copy_nets {
  lassign [dict get $original_activity $original] density duty
  set pins [get_pins -of_objects [get_nets $net]]
  # The timer gives transitions per second, and the command takes them per ns.
  set_power_activity -pins $pins -density [expr {$density * 1e-9}] -duty $duty
  incr copy_pins [llength $pins]
}

# tie cells
# The layout splits the synthesized tie cells, and an output that the simulation never saw would
# otherwise toggle at the timer's default input rate.
set tie_pins 0
foreach {master pin duty} {sg13g2_tielo L_LO 0 sg13g2_tiehi L_HI 1} {
  set pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *] -filter "lib_pin_name == $pin"]
  if {[llength $pins]} {
    set_power_activity -pins $pins -density 0 -duty $duty
    incr tie_pins [llength $pins]
  }
}

# annotation
set origins [dict create saif 0 user 0 propagated 0 clock 0 constant 0]
set pins [get_pins *]
foreach pin $pins {
  dict incr origins [lindex [get_property $pin activity] 2]
}
set pin_count [llength $pins]
set simulated [dict get $origins saif]
set unannotated [expr {$pin_count - $simulated - [dict get $origins user]}]
set annotation [format "%d pins: %d from the simulation, %d set (%d on %d clock gate copies, %d tie outputs), %d unannotated (" \
  $pin_count $simulated [dict get $origins user] $copy_pins [dict size $copy_nets] $tie_pins $unannotated]
set others {}
dict for {origin count} $origins {
  if {$origin ni {saif user}} {
    lappend others "$count $origin"
  }
}
append annotation "[join $others {, }])"
puts "power estimate: $annotation"
set least_share $::env(ESTIMATE_LEAST_SHARE)
if {$simulated < $least_share * $pin_count} {
  error [format "power estimate: the simulation annotates %.1f %% of the pins, under %.0f %%" \
    [expr {100.0 * $simulated / $pin_count}] [expr {100.0 * $least_share}]]
}

# copies read back
dict for {net original} $copy_nets {
  set driver [get_pins -of_objects [get_nets $net] -filter "direction == output"]
  set copy_density [lindex [get_property $driver activity] 0]
  set density [lindex [dict get $original_activity $original] 0]
  if {abs($copy_density - $density) > 0.01 * $density + 1.0} {
    error "power estimate: the gated clock $net toggles $copy_density times a second, its original $density"
  }
}

# clock network
# From each clock's source port through pads, buffers, inverters and muxes to the clock pins of
# registers, gates and memories. The cells passed on the way are the tree's, and a register that
# a clock gate drives, directly or through tree cells, is gated.
# The database escapes brackets in names, and the timer's names do not.
proc strip_escapes {name} {
  return [string map {\\ ""} $name]
}

set tree_cells [dict create]
set gated_registers [dict create]
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] 0]
    }
  }
}
set visited [dict create]
for {set next 0} {$next < [llength $queue]} {incr next} {
  lassign [lindex $queue $next] net gated
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach iterm [$net getITerms] {
    # Only outputs are passed over, as a pad's pad pin is bidirectional.
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output ""
    set gated_below $gated
    if {$master eq $clock_gate_cell} {
      set output GCLK
      set gated_below 1
    } elseif {[string match sg13g2_IOPad* $master]} {
      set output p2c
    } elseif {[regexp {^sg13g2_(buf|inv|mux2)_} $master]} {
      dict set tree_cells [strip_escapes [$inst getName]] 1
      set output [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]
    } elseif {$gated && [[$iterm getMTerm] getName] eq "CLK"} {
      dict set gated_registers [strip_escapes [$inst getName]] 1
    }
    if {$output ne ""} {
      set output_iterm [$inst findITerm $output]
      if {$output_iterm ne "NULL" && [$output_iterm getNet] ne "NULL"} {
        lappend queue [list [$output_iterm getNet] $gated_below]
      }
    }
  }
}

# groups
set groups {
  pads "pads and bond pads"
  srams "SRAMs"
  tree "clock tree buffers, inverters and muxes"
  gates "clock gates, synthesized"
  gate_copies "clock gates, copies"
  gated "registers behind a clock gate"
  ungated "registers on an ungated clock"
  hold "hold and delay buffers"
  buffers "other buffers"
  logic "other logic"
  physical "fill, decap and antenna cells"
}
proc cell_group {name master} {
  if {[regexp {^(sg13g2_IOPad|sg13g2_Corner|sg13g2_Filler|bondpad)} $master]} {
    return pads
  } elseif {[string match RM_* $master]} {
    return srams
  } elseif {[dict exists $::tree_cells $name]} {
    return tree
  } elseif {$master eq $::clock_gate_cell} {
    return [expr {[regexp $::copy_suffix $name] ? "gate_copies" : "gates"}]
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $master]} {
    return [expr {[dict exists $::gated_registers $name] ? "gated" : "ungated"}]
  } elseif {[string match sg13g2_dlygate* $master]} {
    return hold
  } elseif {[string match sg13g2_buf_* $master]} {
    return buffers
  } elseif {[regexp {^sg13g2_(fill|decap|antenna)} $master]} {
    return physical
  }
  return logic
}

set scene [expr {[llength [info commands sta::cmd_scene]] ? [sta::cmd_scene] : [sta::cmd_corner]}]
set sums [dict create]
foreach group [dict keys $groups] {
  dict set sums $group {0 0.0 0.0 0.0 0.0}
}
set table [open $::env(ESTIMATE_INSTANCES) w]
puts $table "instance\tcell\tgroup\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  set master [get_property $cell ref_name]
  set group [cell_group $name $master]
  set power [sta::instance_power $cell $scene]
  set sum [dict get $sums $group]
  dict set sums $group [concat [expr {[lindex $sum 0] + 1}] [lmap value [lrange $sum 1 end] part $power {expr {$value + $part}}]]
  puts $table "$name\t$master\t$group\t[join $power \t]"
}
close $table

# report
set design_total [tcl::mathop::+ {*}[lmap {group sum} $sums {lindex $sum 4}]]
set report [open $::env(ESTIMATE_REPORT) w]
puts $report "power estimate of $::env(ESTIMATE_DB)"
puts $report "typical corner: [join [lmap lib $typ_lib_files {file tail $lib}] {, }]"
puts $report "parasitics $parasitics"
puts $report "activity $::env(ESTIMATE_SAIF)"
puts $report "annotation $annotation"
puts $report ""
puts $report [format "%-40s %7s %10s %10s %10s %10s %6s" group cells internal switching leakage total share]
puts $report [format "%-40s %7s %10s %10s %10s %10s %6s" "" "" mW mW mW mW %]
dict for {group sum} $sums {
  lassign $sum count internal switching leakage total
  puts $report [format "%-40s %7d %10.3f %10.3f %10.4f %10.3f %6.1f" [dict get $groups $group] $count \
    [expr {1e3 * $internal}] [expr {1e3 * $switching}] [expr {1e3 * $leakage}] [expr {1e3 * $total}] \
    [expr {100.0 * $total / $design_total}]]
}
puts $report [format "%-40s %7d %10s %10s %10s %10.3f" total [llength [get_cells *]] "" "" "" [expr {1e3 * $design_total}]]
close $report
report_power
puts [format "power estimate: %.2f mW, written to %s" [expr {1e3 * $design_total}] $::env(ESTIMATE_REPORT)]
