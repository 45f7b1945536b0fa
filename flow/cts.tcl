# Clock tree stage: clk trunk, trees of the four clocks, forwarded clock, timing repair
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set_run_paths
set_thread_count $backend_threads

read_db $results_dir/2_place.odb
read_timing_views
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# trunk of clk
# The clock pad sits at the north centre, and the lanes and the crossbar sit at the core centre.
# The trunk runs down the channel between the hash banks to the centre, and the tree fans out
# from its last buffer. No branch then reaches farther than half the core. A step is a distance
# below the channel's mouth, or 'centre'.
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]
set spine_top [expr {double([$core yMax]) / $dbu}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] > $centre_y * $dbu
      && [$box xMin] < $centre_x * $dbu && [$box xMax] > $centre_x * $dbu - 60 * $dbu} {
    set spine_top [expr {min($spine_top, double([$box yMin]) / $dbu - $macro_halo)}]
  }
}
set trunk_net [pad_output_net $clock_pad_pattern]
set trunk_cells {}
set index 0
foreach step $trunk_steps {
  set y [expr {$step eq "centre" ? $centre_y : max($spine_top - $step, $centre_y)}]
  set cell [insert_buffer -net [get_nets [$trunk_net getName]] -buffer_cell $cts_trunk_buffer \
    -location [list $centre_x $y] -buffer_name clk_trunk$index -net_name clk_trunk$index]
  lappend trunk_cells $cell
  set trunk_net [[[$block findInst [get_full_name $cell]] findITerm X] getNet]
  incr index
}
detailed_placement
set_dont_touch $trunk_cells

# tree roots
# Each port clock passes a test mux, and its tree starts at the mux output.
proc mux_output_net {port} {
  set net [pad_output_net u_pad_$port]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match *clock_mux* [$inst getName]]} {
      return [[$inst findITerm X] getNet]
    }
  }
  error "cts: no clock mux behind u_pad_$port"
}
set root_nets [list [$trunk_net getName]]
foreach port {in_clk out_board_clk spi_sclk} {
  lappend root_nets [[mux_output_net $port] getName]
}
# clock gate clusters
# The registers behind one clock gate share an enable, not a place, and can lie a millimetre
# apart. Each gate is copied so that every copy clocks a leaf cluster of registers close together,
# and sits at their centre. The gates then are sinks of the port's tree, which balances their
# delay against the ungated registers, and need no tree of their own. A cluster is split until it
# keeps to the fanout limit and its estimated load keeps the gate's edge within the clock slew
# limit.
set gate_copies 0
set gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    incr gates
    incr gate_copies [split_clock_gate $inst copy 1]
  }
}
global_connect
detailed_placement
puts "cts: $gates clock gates, $gate_copies copies"

# The router's own options for the tree, where it has any, come from its hook file.
set cts_tool_args {}
if {[info exists ::env(BACKEND_HOOKS)]} {
  source $::env(BACKEND_HOOKS)
}
clock_tree_synthesis -clk_nets $root_nets -buf_list $cts_buffers -root_buf $cts_trunk_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -apply_ndr none {*}$cts_tool_args
report_cts -out_file $reports_dir/cts_cells.rpt
detailed_placement

# Clocks with few registers can be left without a tree, and every register pin needs one.
foreach clock_net [get_nets $root_nets] {
  set net [$block findNet [get_full_name $clock_net]]
  set loads [llength [$net getITerms]]
  if {$loads > $cts_cluster_size + 1} {
    error "cts: [$net getName] still drives $loads pins"
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_cell} {
    set loads [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$loads > $gate_cluster_size} {
      error "cts: [$inst getName] clocks $loads pins"
    }
  }
}

proc inst_distance {inst x y} {
  set box [$inst getBBox]
  return [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
}

# forwarded clock
# The inverter that drives out_clk takes its clock from a copy of the leaf buffer that clocks the
# nearest output register, driven from the same net. The inverter is then clocked at the same
# level as the output registers, and both reach their pads together.
set out_clock_inverter [[[[[$block findInst $out_clock_pad] findITerm c2p] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$out_clock_inverter getMaster] getName]]} {
  error "cts: $out_clock_pad is not driven by an inverter"
}
set box [$out_clock_inverter getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set leaf ""
foreach inst [$block getInsts] {
  set matched 0
  foreach pattern $out_port_registers {
    if {[string match $pattern [$inst getName]]} {
      set matched 1
    }
  }
  set clock_pin [$inst findITerm CLK]
  if {!$matched || $clock_pin eq "NULL"} {
    continue
  }
  set driver [[[$clock_pin getNet] getFirstOutput] getInst]
  set parent [[$driver findITerm A] getNet]
  set distance [inst_distance $driver $x $y]
  if {[llength [$parent getITerms]] <= $cts_cluster_size && ($leaf eq "" || $distance < $leaf_distance)} {
    set leaf $driver
    set leaf_distance $distance
  }
}
if {$leaf eq ""} {
  error "cts: no leaf of the output registers has room for the out_clk inverter"
}
set copy [odb::dbInst_create $block [$leaf getMaster] clk_out_leaf]
set copy_net [odb::dbNet_create $block clk_out_leaf_net]
$copy setLocation [$box xMin] [$box yMin]
$copy setPlacementStatus PLACED
[$copy findITerm A] connect [[$leaf findITerm A] getNet]
[$copy findITerm X] connect $copy_net
set inverter_input [$out_clock_inverter findITerm A]
$inverter_input disconnect
$inverter_input connect $copy_net
global_connect
puts [format "cts: %s clocked beside %s" [$out_clock_inverter getName] [$leaf getName]]

# test clock taps
# In test mode every port domain runs on clk through its mux, and its registers must then meet
# the core registers within the clocks' skew. Each mux's clk input leaves the leaf of the clk
# tree and is taken from the clk tree buffer whose depth, with the mux and the port tree below
# it, equals that of the core registers: of those at that depth, the nearest to the mux.
proc tree_levels {root} {
  set levels {}
  set nets [list $root]
  set depth 0
  while {[llength $nets]} {
    dict set levels $depth $nets
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    set nets $next
    incr depth
  }
  return $levels
}

set clk_levels [tree_levels [$block findNet [lindex $root_nets 0]]]
set clk_depth [expr {[dict size $clk_levels] - 1}]
foreach port {in_clk out_board_clk spi_sclk} {
  set mux_net [mux_output_net $port]
  set mux [[$mux_net getFirstOutput] getInst]
  set port_depth [expr {[dict size [tree_levels $mux_net]] - 1}]
  set tap_depth [expr {max(0, $clk_depth - $port_depth - 1)}]
  set box [$mux getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [dict get $clk_levels $tap_depth] {
    set driver [[$net getFirstOutput] getInst]
    set distance [expr {$tap_depth == 0 ? 0 : [inst_distance $driver $x $y]}]
    if {[llength [$net getITerms]] <= $cts_cluster_size && ($best eq "" || $distance < $best_distance)} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no clk tree net at depth $tap_depth has room for [$mux getName]"
  }
  set a1 [$mux findITerm A1]
  set leaf [$a1 getNet]
  $a1 disconnect
  $a1 connect $best
  # A leaf buffer that drove only the mux is left without loads.
  if {[llength [$leaf getITerms]] == 1} {
    set buffer [[$leaf getFirstOutput] getInst]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $leaf
  }
  puts [format "cts: %s takes clk at depth %d of %d, %.0f um away" [$mux getName] $tap_depth $clk_depth \
    [expr {double($best_distance) / $dbu}]]
}

# SPI read data
# The read data flop launches on the falling edge and drives spi_miso into the board's 8 pF. In
# shift mode, with the SPI domain on clk at 25 MHz, that leaves it less than half a period, so
# its clock inverter moves from its leaf to the first net below the SPI tree's root buffer.
# Nothing in the chip captures from this flop, so only its pad path sees the earlier clock.
set miso_register [$block findInst $spi_miso_register]
if {$miso_register eq "NULL"} {
  error "cts: no instance $spi_miso_register"
}
set miso_inverter [[[[$miso_register findITerm CLK] getNet] getFirstOutput] getInst]
if {![string match sg13g2_inv_* [[$miso_inverter getMaster] getName]]} {
  error "cts: $spi_miso_register is not clocked through an inverter"
}
set spi_first_nets [dict get [tree_levels [mux_output_net spi_sclk]] 1]
set miso_tap [lindex $spi_first_nets 0]
if {[llength $spi_first_nets] != 1 || [llength [$miso_tap getITerms]] > $cts_cluster_size} {
  error "cts: the SPI tree has no single first net with room for the read data inverter"
}
set inverter_input [$miso_inverter findITerm A]
set leaf [$inverter_input getNet]
$inverter_input disconnect
$inverter_input connect $miso_tap
if {[llength [$leaf getITerms]] == 1} {
  set buffer [[$leaf getFirstOutput] getInst]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $leaf
}
puts "cts: [$miso_inverter getName] clocked from [$miso_tap getName]"

# tree buffers that the moves above left without loads, up to the root
set removed_buffers 0
while 1 {
  set unloaded {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_* [$inst getName]] && [llength [[[$inst findITerm X] getNet] getITerms]] == 1} {
      lappend unloaded $inst
    }
  }
  if {![llength $unloaded]} {
    break
  }
  foreach inst $unloaded {
    set net [[$inst findITerm X] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed_buffers
  }
}
puts "cts: $removed_buffers tree buffers without loads removed"
detailed_placement

# port budgets from the built tree
set ::clock_tree_built 1
read_mode_constraints
estimate_parasitics -placement
write_timing_report $reports_dir/cts_tree.rpt

# clk branch balance
# The tree builder can leave a whole branch below the root later than its sibling (0.15 ns
# between the two halves of one compact outline's tree). Top down, to clock_branch_levels
# levels, a branch whose registers arrive early on average gets a delay cell on its input, the
# one whose delay comes nearest the gap to the latest sibling, while that narrows the gap.
proc branch_means {root_net} {
  set sums [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $::clock_gate_cell
        || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" || [falling_edge $inst]} {
      continue
    }
    set time [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    if {$time eq "" || $time > 1e20} {
      continue
    }
    set net [$clock_pin getNet]
    set path {}
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
      lappend path [$net getName]
      if {[$net getName] eq $root_net} {
        break
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set net "NULL"
        break
      }
      set driver_inst [$driver getInst]
      set pin [expr {[[$driver_inst getMaster] getName] eq $::clock_gate_cell ? "CLK" : "A"}]
      set input [$driver_inst findITerm $pin]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    }
    if {$net eq "NULL" || [$net getName] ne $root_net} {
      continue
    }
    foreach name $path {
      dict incr counts $name
      dict set sums $name [expr {[dict exists $sums $name] ? [dict get $sums $name] + $time : $time}]
    }
  }
  set means [dict create]
  dict for {name sum} $sums {
    dict set means $name [expr {$sum / [dict get $counts $name]}]
  }
  return $means
}

set branch_delays 0
if {$clock_branch_levels > 0} {
  set clk_root [lindex $root_nets 0]
  set parents [list $clk_root]
  for {set level 1} {$level <= $clock_branch_levels} {incr level} {
    set children_of [dict create]
    foreach parent $parents {
      foreach iterm [[$block findNet $parent] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match clkbuf_* [$inst getName]]} {
          dict lappend children_of $parent $inst
        }
      }
    }
    # a delay cell's output becomes the branch's input net, so the branch is named by its buffer
    for {set round 0} {$round < 3} {incr round} {
      set means [branch_means $clk_root]
      set inserted 0
      dict for {parent children} $children_of {
        set child_means {}
        foreach child $children {
          set out [[$child findITerm X] getNet]
          if {[dict exists $means [$out getName]]} {
            lappend child_means $child [dict get $means [$out getName]]
          }
        }
        if {[llength $child_means] < 4} {
          continue
        }
        set latest [tcl::mathfunc::max {*}[dict values $child_means]]
        dict for {child mean} $child_means {
          set gap [expr {$latest - $mean}]
          set chosen ""
          foreach {cell delay} $clock_delay_cells {
            if {abs($gap - $delay) < $gap && ($chosen eq "" || abs($gap - $delay) < abs($gap - $chosen_delay))} {
              set chosen $cell
              set chosen_delay $delay
            }
          }
          if {$chosen eq "" || $gap < $clock_branch_tolerance} {
            continue
          }
          set box [$child getBBox]
          insert_buffer -buffer_cell $chosen -load_pins [get_pins [$child getName]/A] \
            -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
            -buffer_name clk_branch$branch_delays -net_name clk_branch_net$branch_delays
          puts [format "cts: branch %s %.3f ns before the latest of its level %d, %s added" \
            [$child getName] $gap $level $chosen]
          incr branch_delays
          incr inserted
        }
      }
      if {!$inserted} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
    }
    set parents {}
    dict for {parent children} $children_of {
      foreach child $children {
        lappend parents [[$child findITerm X] getNet]
      }
    }
    set parents [lmap net $parents {$net getName}]
  }
}
puts "cts: $branch_delays delay cells on clk branches"

# repair
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

check_scan_enable_tree
write_db $results_dir/3_cts.odb
write_def $results_dir/3_cts.def
write_timing_report $reports_dir/cts.rpt
report_clock_skew >> $reports_dir/cts.rpt
