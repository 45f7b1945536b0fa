# Synthesis of feg_chip at the slow corner; argv: output folder, thread count
set root [file normalize [file join [file dirname [info script]] ..]]
lassign $argv out threads
file mkdir $out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# libraries, macros last
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef

# Pads and latches are instantiated where wanted and never inferred.
set_dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_antennanp}
set_thread_count $threads

# Registers keep their names and polarity, so equivalence and the netlist-against-RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
set sources [split [string trim [read [open [expr {[info exists ::env(FEG_FILES)] ? $::env(FEG_FILES) : "$root/rtl/files.f"}]]]] "\n"]
read_rtl -top feg_chip [lmap source $sources {file join $root $source}]
link_design feg_chip
read_sdc -read_dir /opt/signoff $root/constraints/feg_func.sdc

# Clock gates from register enables
# The library has no flip-flop with an enable, so every held register otherwise costs a multiplexer
# a bit. The gate with a scan enable is used, since every gated register sits in a scan chain and
# the scan stage ties the gate's SCE pin to scan_en.
# The output registers stay ungated, so that they and the forwarded clock hang on the same leaves.
# Enables of one or two bits get a gate too: an idle register's clock pin takes about twice the
# gate's own energy a cycle.
set_clock_gating -cells sg13g2_slgcp_1 -min_bits 1 -except {u_core.u_out_port.out_data*}

synthesize -effort medium -stages $out/stages
write_netlist -flat $out/feg_chip.v
report_results
report_cell_usage
report_checks -path_count 5
