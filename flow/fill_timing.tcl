# Slack of one corner in both modes on one SPEF file, with the worst setup and hold endpoints
#
# Where FILL_ENDPOINTS names an earlier report of this script, the slack at each of its endpoints
# is written too, so that two runs can be compared endpoint by endpoint.
set flow_dir [file dirname [info script]]
source $flow_dir/settings.tcl
source $flow_dir/backend_settings.tcl
source $flow_dir/common.tcl
set corner $::env(CORNER)
set spef_file $::env(CORNER_SPEF)
set report_file $::env(FILL_REPORT)
set endpoint_count 20

read_db $::env(CORNER_DB)
set corner_libs [dict create slow $slow_lib_files fast $fast_lib_files typ $typ_lib_files]
foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_mode_constraints
set modes [dict keys $mode_sdc_files]
foreach mode $modes {
  define_scene $mode -mode $mode -liberty [dict get $corner_libs $corner]
}
# Both scenes exist before the parasitics are read, so that each gets them.
read_spef $spef_file

sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated] || \
    ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  error "fill timing: no parasitic annotation summary"
}

proc endpoint_name {path_end} {
  return [get_full_name [get_property $path_end endpoint]]
}

proc endpoint_object {name} {
  set pins [get_pins -quiet $name]
  if {[llength $pins]} {
    return $pins
  }
  set ports [get_ports -quiet $name]
  if {![llength $ports]} {
    error "fill timing: no pin or port $name"
  }
  return $ports
}

# endpoints of the earlier run
set earlier {}
if {[info exists ::env(FILL_ENDPOINTS)] && $::env(FILL_ENDPOINTS) ne ""} {
  set channel [open $::env(FILL_ENDPOINTS)]
  foreach line [split [read $channel] "\n"] {
    if {[regexp {^endpoint\s+(\S+)\s+(\S+)\s+\S+\s+\S+\s+(\S+)$} $line -> mode check name]} {
      lappend earlier [list $mode $check $name]
    }
  }
  close $channel
  if {![llength $earlier]} {
    error "fill timing: no endpoint lines in $::env(FILL_ENDPOINTS)"
  }
}

set channel [open $report_file w]
puts $channel "corner $corner"
puts $channel "parasitics $spef_file"
puts $channel "unannotated $unannotated $partial"
puts $channel [format "%-8s %-6s %-5s %10s %12s" kind mode check wns tns]
foreach mode $modes {
  foreach {check delay} {setup max hold min} {
    puts $channel [format "%-8s %-6s %-5s %10.4f %12.4f" summary $mode $check \
      [worst_slack -$delay -scene $mode] [total_negative_slack -$delay -scene $mode]]
  }
}

# worst endpoints
# Each group gives its own worst paths, so more are asked for than kept, and an endpoint
# that two groups share is kept once.
puts $channel [format "%-8s %-6s %-5s %4s %10s  %s" kind mode check rank slack endpoint]
foreach mode $modes {
  foreach {check delay} {setup max hold min} {
    set path_ends [find_timing_paths -scenes $mode -path_delay $delay -group_path_count [expr {2 * $endpoint_count}] \
      -endpoint_path_count 1 -sort_by_slack]
    set seen [dict create]
    set rank 0
    foreach path_end $path_ends {
      set name [endpoint_name $path_end]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      incr rank
      puts $channel [format "%-8s %-6s %-5s %4d %10.4f  %s" endpoint $mode $check $rank \
        [get_property $path_end slack] $name]
      if {$rank == $endpoint_count} {
        break
      }
    }
    if {$rank < $endpoint_count} {
      error "fill timing: only $rank $check endpoints in $mode"
    }
  }
}

# the earlier run's endpoints in this run
foreach entry $earlier {
  lassign $entry mode check name
  set delay [dict get {setup max hold min} $check]
  set path_ends [find_timing_paths -to [endpoint_object $name] -scenes $mode -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    error "fill timing: no $check path to $name in $mode"
  }
  puts $channel [format "%-8s %-6s %-5s %4s %10.4f  %s" earlier $mode $check - \
    [get_property [lindex $path_ends 0] slack] $name]
}
puts $channel "end"
close $channel
puts "fill timing: wrote $report_file"
