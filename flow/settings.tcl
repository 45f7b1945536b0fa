# Layout settings of feg_chip, used by every stage

# kit
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set sram_masters {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

set lef_files [list \
  $platform_dir/lef/sg13g2_tech.lef \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef]
set slow_lib_files [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach master $sram_masters {
  lappend lef_files $sram_dir/lef/$master.lef
  lappend slow_lib_files $sram_dir/lib/${master}_slow_1p08V_125C.lib
}

set site_name CoreSite
set thread_count 4

# pad ring
set io_bondpad_master bondpad_70x70
set io_bondpad_size 70.0
set io_sealring_offset 70.0
set io_offset [expr {$io_bondpad_size + $io_sealring_offset}]
set io_length 180.0
set io_pad_pitch 80.0
set io_corner_master sg13g2_Corner
# The 1 um filler breaks the latch-up rules LU.d and LU.d1, so every gap is a multiple of 2 um.
set io_filler_masters {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler400}
set io_supply_gap 2.0
set io_pad_pattern u_pad_*
set io_supply_masters {sg13g2_IOPadIOVdd sg13g2_IOPadIOVss sg13g2_IOPadVdd sg13g2_IOPadVss}

# pads by side, west to east and south to north
set io_south_pads {
  u_pad_in_data0 u_pad_in_data1 u_pad_in_data2 u_pad_in_data3
  u_pad_in_data4 u_pad_in_data5 u_pad_in_data6 u_pad_in_data7
  u_pad_in_valid u_pad_in_ready u_pad_in_clk
  u_pad_out_data0 u_pad_out_data1 u_pad_out_data2 u_pad_out_data3
  u_pad_out_data4 u_pad_out_data5 u_pad_out_data6 u_pad_out_data7
  u_pad_out_data8 u_pad_out_data9 u_pad_out_data10 u_pad_out_data11
  u_pad_out_data12 u_pad_out_data13 u_pad_out_data14 u_pad_out_data15
  u_pad_out_valid u_pad_out_credit u_pad_out_clk u_pad_out_board_clk
  u_pad_south_iovdd0 u_pad_south_iovss0 u_pad_south_iovdd1 u_pad_south_iovss1
}
set io_west_pads {
  u_pad_west_iovdd u_pad_west_iovss u_pad_rst_n u_pad_test_mode u_pad_scan_en
  u_pad_west_vdd0 u_pad_west_vss0 u_pad_west_vdd1 u_pad_west_vss1
}
set io_north_pads {
  u_pad_north_vdd0 u_pad_north_vss0 u_pad_clk u_pad_north_vdd1 u_pad_north_vss1
}
set io_east_pads {
  u_pad_east_iovdd u_pad_east_iovss u_pad_spi_sclk u_pad_spi_cs_n u_pad_spi_mosi
  u_pad_spi_miso u_pad_irq u_pad_east_vdd0 u_pad_east_vss0 u_pad_east_vdd1 u_pad_east_vss1
}

# core
# The ring band between the core and the pads holds the core supply ring and the pad connections.
set core_ring_band 75.0
# The die height, the utilization bound and the placement density belong to the outline, one
# file each: standard unless OUTLINE names another.
set outline_name [expr {[info exists ::env(OUTLINE)] && $::env(OUTLINE) ne "" ? $::env(OUTLINE) : "standard"}]
set outline_file [file join [file dirname [file normalize [info script]]] outline_$outline_name.tcl]
if {![file exists $outline_file]} {
  error "settings: no outline $outline_name ($outline_file)"
}
source $outline_file

# macro rows, in um from the core edges
set macro_halo 10.0
set north_row {u_level_bank0 u_hash_bank0 u_hash_bank1 u_level_bank1}
set north_row_gaps {30.0 50.0 30.0}
set south_row {u_edge_list0 u_level_bank2 u_level_bank3 u_edge_list1}
set south_row_centre_gap 40.0
set south_row_least_side_gap 100.0
set spine_least_height 480.0
set row_least_width 40.0
set pin_strip_depth 30.0
set pin_strip_density 50
set port_gap_density 30

# power grid
# The VDD and VSS loops of the ring are 10 um wide and run the core's full length side by side, so
# they stand 5.0 um apart, the least space that the kit's rule TM2.bR gives beside a TopMetal2 line
# wider than 5.0 um over a parallel run of more than 50 um.
set grid_ring_width 10.0
set grid_ring_spacing 5.0
set grid_ring_core_offset 6.0
set grid_rail_width 0.44
set grid_tm1_width 6.0
set grid_tm1_pitch 75.6
set grid_tm1_offset 18.9
set grid_tm2_width 10.0
set grid_tm2_pitch 100.0
set grid_tm2_offset 25.0
set grid_macro_m5_width 2.0
set grid_macro_m5_pitch 15.0
set grid_macro_m5_offset 5.0

# scan
set scan_chain_count 4
set scan_band_rows 4
set scan_flop_twins {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_mux_pattern u_scan_mux%d*u_cell
set scan_in_pad_pattern u_pad_in_data%d
set scan_enable_pad u_pad_scan_en
set clock_gate_cell sg13g2_slgcp_1
# No chain ends on a synchronizer register, and every synchronizer instance is named *_sync.
set scan_no_end_patterns {*_sync.* *_sync/* *stage*}

# placement and routing
set signal_layers Metal1-Metal5
# Crowding Metal2 slows the detailed router most, so global routing leaves it more room.
set route_adjust_metal2 0.65
set route_adjust_metal3 0.5
set route_adjust_upper 0.15
set dont_use_cells {
  sg13g2_IOPad*
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2
}
