# Settings of the clock tree, routing and finishing stages of feg_chip

# modes and corners
set corner_names {slow fast}
set mode_sdc_files [dict create func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)]
set fast_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib]
set typ_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib]
foreach master $sram_masters {
  lappend fast_lib_files $sram_dir/lib/${master}_fast_1p32V_m55C.lib
  lappend typ_lib_files $sram_dir/lib/${master}_typ_1p20V_25C.lib
}
set backend_threads 8

# clock trees
# The kit's Liberty allows a fanout of 8 on every pin, clock pins included.
set cts_cluster_size 8
# Leaves of up to the fanout limit at the relaxed slew aim of the tree stage need a little more room.
set cts_cluster_diameter 80
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_trunk_buffer sg13g2_buf_16
set cts_max_skew 0.06
# A copy of a clock gate drives at most the fanout limit. Its load, register clock pins and wire
# over the cluster's half perimeter, stays under 30 fF: the gate's rising edge at typical grows by
# 4.3 ps a fF, and the sign-off limit on clock pins is 150 ps there. Release 1.0's copies of four
# registers within 120 um came to 31.5 fF on this estimate at most, and 125 ps at sign-off.
set gate_cluster_size 8
set gate_load_limit 0.030
set clock_pin_load 0.003
set gate_wire_load 0.00019
# Repairs after the tree can move a copy's registers apart. The ECO splits a copy again where its
# edge at the slow corner passes 210 ps on extracted wires, about 130 ps at typical.
set gate_slew_limit 0.21
set clock_pad_pattern u_pad_clk
set out_clock_pad u_pad_out_clk
set out_port_registers {u_core.u_out_port.out_data* u_core.u_out_port.out_valid*}
set spi_miso_register {u_core.u_spi.spi_miso$_DFF_NP0_}

# After routing, the clk registers are brought within this window below the latest arrival, at
# the slow corner on extracted wires, by delay cells of about these delays there (driving one
# clock pin) on the inputs of the gates and leaf buffers that come early.
set clock_balance_window 0.26
set clock_delay_cells {sg13g2_buf_1 0.13 sg13g2_dlygate4sd1_1 0.24 sg13g2_dlygate4sd2_1 0.32}
# Branches below the clk root whose mean arrivals lie closer than this are left alone (flow/cts.tcl,
# where the outline asks for the balance).
set clock_branch_tolerance 0.04

# timing repair
set setup_margin 0.0
set hold_margin 0.1
# Sign-off's extraction reads some nets a few percent heavier than the router's, so the repairs
# keep a fifth of every slew and capacitance limit in hand.
set slew_margin 20
set cap_margin 20

# routing
# worst setup slack between registers on global routes that detailed routing starts from,
# a tenth of the clk period
set route_setup_floor -0.87
set diode_master sg13g2_antennanp
set antenna_ratio_margin 30
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# finishing
set gds_files [list \
  $platform_dir/gds/sg13g2_stdcell.gds \
  $platform_dir/gds/sg13g2_io.gds \
  $platform_dir/gds/bondpad_70x70.gds]
foreach master $sram_masters {
  lappend gds_files $sram_dir/gds/$master.gds
}

# Fill keeps away from the clock nets and from the nets of func setup paths with less slack than
# this at the slow corner, as fill took up to 0.171 ns from such a path on the compact outline.
set fill_keepaway_margin 0.25
# No-fill markers grow the listed wires by these distances in um, on their own layer and on the
# layers just above and below, and the fill keeps its own 0.42 um from the markers. Extraction adds
# 94% to a wire flanked by fill 0.42 um away, 14% at 1.42 um and under 1% at 2.42 um, and counts fill on
# the next layer only where it crosses the wire. The clock nets grow by 1.0 um on their own layer,
# so fill beside them sits 1.42 um away, except on Metal2, where any growth takes the compact
# outline below its global density target (37.53% at 0.3 um). Metals not named get no growth.
set fill_keepaway_clock_same_layer {Metal1 1.0 Metal2 0 Metal3 1.0 Metal4 1.0 Metal5 1.0}
set fill_keepaway_clock_adjacent_layer 0
set fill_keepaway_setup_same_layer 2.0
set fill_keepaway_setup_adjacent_layer 0.5

# common steps

# Both modes at both corners, each mode from its own SDC. Behind a built tree the clocks are
# propagated and the port budgets follow the tree.
# On routed wires each corner takes the parasitics that sign-off's extraction gives it, read
# from one SPEF file a corner (spef_stem.slow.spef and so on).
proc read_timing_views {{spef_stem ""}} {
  foreach lib [concat $::slow_lib_files $::fast_lib_files] {
    read_liberty $lib
  }
  read_mode_constraints
  set spef_args [dict create slow {} fast {}]
  if {$spef_stem ne ""} {
    foreach corner {slow fast} {
      read_spef -name rc_$corner $spef_stem.$corner.spef
      dict set spef_args $corner [list -spef rc_$corner]
    }
  }
  foreach mode [dict keys $::mode_sdc_files] {
    define_scene ${mode}_slow -mode $mode -liberty $::slow_lib_files {*}[dict get $spef_args slow]
    define_scene ${mode}_fast -mode $mode -liberty $::fast_lib_files {*}[dict get $spef_args fast]
  }
}

proc read_mode_constraints {} {
  dict for {mode file} $::mode_sdc_files {
    read_sdc -mode $mode $file
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex [dict keys $::mode_sdc_files] 0]
}

# Setup and hold in each scene, then the worst path of every group and the clock latencies.
proc write_timing_report {file} {
  set report [open $file w]
  foreach mode [dict keys $::mode_sdc_files] {
    foreach corner $::corner_names {
      set scene ${mode}_$corner
      puts $report [format "%-11s setup wns %8.3f tns %10.3f   hold wns %8.3f tns %10.3f" $scene \
        [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene] \
        [worst_slack -min -scene $scene] [total_negative_slack -min -scene $scene]]
    }
  }
  close $report
  foreach mode [dict keys $::mode_sdc_files] {
    foreach corner $::corner_names {
      set scene ${mode}_$corner
      set channel [open $file a]
      puts $channel "\n==== $scene"
      close $channel
      report_checks -scenes $scene -path_delay max -group_path_count 1 -format end >> $file
      report_checks -scenes $scene -path_delay min -group_path_count 1 -format end >> $file
      if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        report_clock_latency -scenes $scene -digits 3 >> $file
      }
    }
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# Every SCE pin is reached from the scan_en pad through buffers, none of which drives more than
# the fanout limit.
proc check_scan_enable_tree {} {
  set nets [list [pad_output_net $::scan_enable_pad]]
  set reached 0
  set widest 0
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCE"} {
        incr reached
      } elseif {[string match sg13g2_buf_* [[$inst getMaster] getName]] || [string match sg13g2_inv_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm [expr {[string match sg13g2_buf_* [[$inst getMaster] getName]] ? "X" : "Y"}]] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts [format "scan_en tree: %d SCE pins, largest fanout %d" $reached $widest]
  if {$widest > $::cts_cluster_size} {
    error "scan_en tree: a net drives $widest pins"
  }
}
