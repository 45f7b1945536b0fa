# Finishing stage: fill check, final DEF and netlist, GDS with seal ring, metal and front-end fill
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set_run_paths
set_thread_count $backend_threads

read_db $::env(ROUTED_DB)
set block [ord::get_db_block]
set top [$block getName]

# Fill cells went in before detailed routing, so every row gap is closed by now.
check_placement -verbose
set fill_count 0
foreach inst [$block getInsts] {
  if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
    incr fill_count
  }
}
if {$fill_count == 0} {
  error "finish: no fill cells in the routed database"
}

# DEF and the flat routed netlist; fill cells carry no logic and stay out of the netlist.
write_def $results_dir/6_final.def
write_verilog -remove_cells $fill_masters $results_dir/6_final.v
write_db $results_dir/6_final.odb

# Nets that the fill keeps away from
# Every clock net, and every net of a func setup path with less than the margin at the slow
# corner, timed on the routed stage's own extracted parasitics. The clock pads' core-side nets
# and the trunk behind them are not marked as clock nets, so the timer's clock network is
# taken as well.
set routed_spef [file rootname $::env(ROUTED_DB)].slow.spef
if {![file exists $routed_spef]} {
  error "finish: no parasitics $routed_spef"
}
foreach lib $slow_lib_files {
  read_liberty $lib
}
set ::clock_tree_built 1
read_mode_constraints
define_scene func_slow -mode func -liberty $slow_lib_files
read_spef $routed_spef

set keepaway_nets $results_dir/6_keepaway_nets.txt
set clock_count 0
set setup_count 0
set channel [open $keepaway_nets w]
foreach net [$block getNets] {
  # supplies and the pad to bond pad nets
  if {[$net isSpecial]} {
    continue
  }
  set iterm [$net getFirstOutput]
  if {$iterm eq "NULL"} {
    set iterm [lindex [$net getITerms] 0]
  }
  if {$iterm eq ""} {
    continue
  }
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  if {[$net getSigType] eq "CLOCK" || [sta::is_clock $pin]} {
    puts $channel "clock [$net getName]"
    incr clock_count
  } elseif {[get_property $pin slack_max] < $fill_keepaway_margin} {
    puts $channel "setup [$net getName]"
    incr setup_count
  }
}
close $channel
puts [format "finish: %d clock nets and %d nets under %.2f ns of setup slack (func slow, WNS %.3f ns)" \
  $clock_count $setup_count $fill_keepaway_margin [worst_slack -max -scene func_slow]]

# GDS
set lyt $platform_dir/sg13g2.lyt
set gds_merged $results_dir/6_1_merged.gds
set gds_sealed $results_dir/6_2_sealed.gds
set gds_final $results_dir/6_final.gds
set klayout_scripts $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

exec klayout -zz -r $flow_dir/stream_gds.py \
  -rd def_file=$results_dir/6_final.def -rd lef_files=[join $lef_files] \
  -rd gds_files=[join $gds_files] -rd tech_file=$lyt -rd map_file=$platform_dir/sg13g2.map \
  -rd top=$top -rd output_file=$gds_merged >@ stdout 2>@ stderr

# The kit's scripts need its KLayout technology and PDK set. Its seal ring takes the width
# along y and the height along x, so the die's height goes in as the width.
set ::env(PDK) ihp-sg13g2
set ::env(KLAYOUT_PATH) $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
exec klayout -n sg13g2 -zz -r $klayout_scripts/sealring.py \
  -rd width=$die_height -rd height=$die_width -rd input=$gds_merged -rd output=$gds_sealed \
  >@ stdout 2>@ stderr

# Fill keep-out over the SRAMs, pads and bond pads
set gds_keepout $results_dir/6_2_keepout.gds
exec klayout -zz -r $flow_dir/fill_keepout.py -rd input=$gds_sealed -rd output=$gds_keepout \
  -rd top=$top >@ stdout 2>@ stderr

# Fill keep-away along the listed nets
set gds_keepaway $results_dir/6_2_keepaway.gds
exec klayout -zz -r $flow_dir/fill_keepaway.py -rd input=$gds_keepout -rd output=$gds_keepaway \
  -rd top=$top -rd def_file=$results_dir/6_final.def -rd lef_file=[lindex $lef_files 0] -rd nets=$keepaway_nets \
  -rd clock_same_layer=$fill_keepaway_clock_same_layer -rd clock_adjacent_layer=$fill_keepaway_clock_adjacent_layer \
  -rd setup_same_layer=$fill_keepaway_setup_same_layer -rd setup_adjacent_layer=$fill_keepaway_setup_adjacent_layer \
  >@ stdout 2>@ stderr

# Fill
# The kit's filler fills TopMetal1 and TopMetal2 only. Its Activ and poly step takes too long on a
# die this size, and its Metal1 to Metal5 squares leave the routed core below the window density
# minimum, so our own scripts fill those layers.
set gds_top_fill $results_dir/6_3_top_metal_fill.gds
set gds_metal_fill $results_dir/6_4_metal_fill.gds
exec klayout -n sg13g2 -zz -r $klayout_scripts/filler.py -rd output_file=$gds_top_fill -rd no_activ \
  -rd no_metal $gds_keepaway >@ stdout 2>@ stderr
exec klayout -zz -r $flow_dir/fill_metal.py -rd input=$gds_top_fill -rd output=$gds_metal_fill \
  -rd top=$top -rd workers=4 >@ stdout 2>@ stderr
exec klayout -zz -r $flow_dir/fill_frontend.py -rd input=$gds_metal_fill -rd output=$gds_final \
  -rd top=$top >@ stdout 2>@ stderr
puts "finish: wrote $gds_final"
