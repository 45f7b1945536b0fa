# Parasitics of a routed DEF at the slow, typical and fast corners, extracted as sign-off does
#
# Sign-off extracts the final DEF with the kit's extraction rules, with every via at the
# technology LEF's resistance, and takes the capacitance 12% up at the slow corner and 12% down
# at the fast one. The router's own extractor reads the pad cells' pins as metal, and a platform
# script sets the vias to a tenth of the LEF's resistance, so the stages that repair or report
# timing on routed wires read these files instead.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
set def_file $::env(EXTRACT_DEF)
set spef_stem $::env(EXTRACT_SPEF)

foreach lef $lef_files {
  read_lef $lef
}
read_def $def_file

# via resistance from the technology LEF
set channel [open [lindex $lef_files 0]]
set layer_name ""
set cut_ohms [dict create]
foreach line [split [read $channel] "\n"] {
  regsub {#.*$} $line {} line
  if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
    set layer_name $name
  } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer_name} {
    set layer_name ""
  } elseif {$layer_name ne "" && ![dict exists $cut_ohms $layer_name] && \
      [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
    dict set cut_ohms $layer_name $ohms
  }
}
close $channel
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "CUT"} {
    continue
  }
  if {![dict exists $cut_ohms [$layer getName]]} {
    error "extract: no resistance for [$layer getName] in the technology LEF"
  }
  $layer setResistance [dict get $cut_ohms [$layer getName]]
  puts "extract: [$layer getName] [dict get $cut_ohms [$layer getName]] ohm a cut"
}

define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_stem.nominal.spef

# corner copies, scaled by the unit of capacitance
set channel [open $spef_stem.nominal.spef]
set text [read $channel]
close $channel
if {[string first "*C_UNIT 1 PF" $text] < 0} {
  error "extract: $spef_stem.nominal.spef has no *C_UNIT 1 PF line"
}
foreach {corner scale} {slow 1.12 typ 1 fast 0.88} {
  set channel [open $spef_stem.$corner.spef w]
  puts -nonewline $channel [regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF"]
  close $channel
}
file delete $spef_stem.nominal.spef
puts "extract: wrote $spef_stem.{slow,typ,fast}.spef"
