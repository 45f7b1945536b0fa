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
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
# Timing repair leaves new buffers behind, some on long scan-enable branches.
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

# Only new and resized cells may move.
set changed {}
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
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
