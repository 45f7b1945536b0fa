# Liberty model of the final layout at one corner, with only that corner's libraries loaded
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
set corner $::env(VIEWS_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
file mkdir $work_dir

set corner_libs [dict create slow $slow_lib_files typ $typ_lib_files fast $fast_lib_files]
set libs [dict get $corner_libs $corner]
foreach lib $libs {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]

# functional constraints without the board drivers
# A driving cell on the clock ports goes into every arc of the model, and the board that takes the
# chip has drivers of its own, so the model is written without set_driving_cell.
set channel [open [dict get $mode_sdc_files func]]
set lines [split [read $channel] "\n"]
close $channel
set kept {}
set dropped 0
set continued 0
foreach line $lines {
  if {$continued || [regexp {^\s*set_driving_cell\M} $line]} {
    set continued [string match {*\\} $line]
    incr dropped
    continue
  }
  lappend kept $line
}
set sdc_file $work_dir/${top}_func_$corner.sdc
set channel [open $sdc_file w]
puts $channel [join $kept "\n"]
close $channel
puts "views: $corner: left out $dropped set_driving_cell lines"

set ::clock_tree_built 1
read_sdc -mode func $sdc_file
set_mode func
set_propagated_clock [all_clocks]
read_spef -name $corner $::env(VIEWS_SPEF)
define_scene func -mode func -liberty $libs -spef $corner

puts [format "views: %s: func setup wns %.3f ns, hold wns %.3f ns" $corner \
  [worst_slack -max -scene func] [worst_slack -min -scene func]]
write_timing_model -scene func -library_name ${top}_$corner -cell_name $top $views_dir/${top}_$corner.lib
puts "views: wrote $views_dir/${top}_$corner.lib"
