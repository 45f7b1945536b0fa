# Floorplan stage: die and core, pad ring, macro rows, scan swap, power grid
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/common.tcl
set_run_paths
set_thread_count $thread_count

# design
read_kit_lefs
read_kit_liberty
read_verilog $netlist_file
link_design feg_chip

# area by class
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set scan_twin $scan_flop_twins
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isPad] || [$master isCover]} {
    continue
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    continue
  }
  # Flip-flops are counted at their scan twin's size, since the swap follows the floorplan.
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [$db findMaster $scan_twin($name)]
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

# die width from the south pad row
set io_inner [expr {$io_offset + $io_length}]
proc pad_is_supply {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  return [expr {[lsearch -exact $::io_supply_masters [$master getName]] >= 0}]
}
set south_offsets {}
set position $io_inner
set previous_supply 0
foreach pad $io_south_pads {
  set supply [pad_is_supply $pad]
  if {$supply && !$previous_supply} {
    set position [expr {$position + $io_supply_gap}]
  }
  lappend south_offsets $position
  set position [expr {$position + $io_pad_pitch}]
  if {$supply} {
    set position [expr {$position + $io_supply_gap}]
  }
  set previous_supply $supply
}
set die_width [expr {$position + $io_inner}]
set core_left [expr {$io_inner + $core_ring_band}]

# core height from the frozen die height
foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set core_right [expr {$die_width - $core_left}]
set core_left [format %.3f [expr {ceil($core_left / $site_width - 1e-6) * $site_width}]]
set core_bottom [format %.3f [expr {ceil(($io_inner + $core_ring_band) / $row_height - 1e-6) * $row_height}]]
set core_width [format %.3f [expr {floor(($core_right - $core_left) / $site_width + 1e-6) * $site_width}]]
set hash_height 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set hash_height [expr {max($hash_height, double([[$inst getMaster] getHeight]) / $dbu)}]
  }
}
set macro_least_height [expr {$south_row_pin_edge + $spine_least_height + $hash_height}]
set die_height $outline_die_height
set core_height [expr {$die_height - $core_bottom - $io_inner - $core_ring_band}]
set core_height [format %.3f [expr {floor($core_height / $row_height + 1e-6) * $row_height}]]
if {$core_height < $macro_least_height} {
  error "floorplan: core of $core_height um under the $macro_least_height um that the macro rows need"
}

initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom [expr {$core_left + $core_width}] [expr {$core_bottom + $core_height}]]

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set floorplan_utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

set report [open $reports_dir/floorplan_size.rpt w]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "macro_area_um2 %.1f" $macro_area]
puts $report [format "macro_least_height_um %.2f" $macro_least_height]
puts $report [format "die_um %.2f %.2f" $die_width $die_height]
puts $report [format "core_um %.2f %.2f %.2f %.2f" $core_left $core_bottom $core_right $core_top]
puts $report [format "core_size_um %.2f %.2f" $core_width $core_height]
puts $report [format "utilization %.4f" $floorplan_utilization]
close $report
puts [format "Floorplan: die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f %%" \
  $die_width $die_height $core_width $core_height [expr {100 * $floorplan_utilization}]]

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers

source $flow_dir/pads.tcl
write_db $results_dir/1_1_pads.odb

source $flow_dir/macros.tcl
write_db $results_dir/1_2_macros.odb

source $flow_dir/scan_swap.tcl
write_db $results_dir/1_3_scan_swap.odb

source $flow_dir/pdn.tcl
write_db $results_dir/1_floorplan.odb
write_def $results_dir/1_floorplan.def
