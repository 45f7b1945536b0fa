# Routing stage: global route, antenna repair, fill cells, detailed route
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set_run_paths
set_thread_count $backend_threads

read_db $results_dir/3_cts.odb
set ::clock_tree_built 1
read_timing_views
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# global route
# Metal2 and Metal3 get most of their capacity held back for pin access and the detailed router.
# Overflow stops the stage here, ahead of detailed routing.
set_routing_layers -signal $signal_layers
set_global_routing_layer_adjustment Metal2 $route_adjust_metal2
set_global_routing_layer_adjustment Metal3 $route_adjust_metal3
set_global_routing_layer_adjustment Metal4-Metal5 $route_adjust_upper
global_route -congestion_report_file $reports_dir/route_congestion.rpt -verbose

estimate_parasitics -global_routing
write_timing_report $reports_dir/global_route.rpt

# repair on global routes
# Every net is routed again after the repairs. An incremental update sent the output of a lane
# register round an SRAM (380 fF, -1.15 ns), where a new global route of the same netlist
# gave the path +0.15 ns.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -congestion_report_file $reports_dir/route_congestion_repaired.rpt
estimate_parasitics -global_routing
write_timing_report $reports_dir/global_route_repaired.rpt

# Detailed routing only starts when the paths between registers nearly meet timing on the
# global routes. Port paths are left out, since their budgets belong to the constraints.
set paths [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 1 -sort_by_slack -scenes func_slow]
set worst [get_property [lindex $paths 0] slack]
puts [format "route: worst setup slack between registers on global routes %.3f ns" $worst]
if {$worst < $route_setup_floor} {
  error [format "route: setup slack %.3f ns on global routes, below %.3f ns" $worst $route_setup_floor]
}

# antennas
global_route -start_incremental
repair_antennas $diode_master -ratio_margin $antenna_ratio_margin
detailed_placement
global_route -end_incremental
check_placement -verbose
check_antennas -report_file $reports_dir/antenna_global.rpt
write_db $results_dir/4_global_route.odb

# Fill cells go in ahead of detailed routing. Decap cells are left out, since they break the
# kit's Metal1 spacing rule M1.b.
filler_placement $fill_masters
global_connect
check_placement -verbose

# detailed route
detailed_route -output_drc $reports_dir/route_drc.rpt -verbose 1
write_db $results_dir/5_route.odb
write_def $results_dir/5_route.def

check_antennas -report_file $reports_dir/antenna.rpt
report_design_area > $reports_dir/route_area.rpt
