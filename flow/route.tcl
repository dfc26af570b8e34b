source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $groute_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set stage_start [clock seconds]
set stage_times {}

proc stage_done {name} {
  global stage_start stage_times
  set now [clock seconds]
  lappend stage_times [list $name [expr {$now - $stage_start}]]
  set stage_start $now
}

if {![grt::have_routes]} {
  error "the checkpoint carries no global routes"
}

# DETAILED ROUTE
# The router takes its layers from the same setting as the global router, M2 to M7 for signals.
set_routing_layers -signal M2-M7 -clock M4-M7
set route_args [list -output_drc $reports_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
detailed_route {*}$route_args
stage_done detailed_route

# ANTENNAS
# A net that still breaks an antenna rule after routing gets a diode and is routed again, up to three rounds. The
# kit's LEF states no antenna rules, so none is expected.
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $reports_dir/route_antennas.txt
stage_done antennas

# The routed database is also saved before fill, under a name of its own, so that a failure from here on costs
# no routing (make deletes the stage's own output when the stage fails).
write_db $build_dir/8_route_unfilled.odb

# FILL
# Each flavor's rows take its own fillers, since the SLVT cells from timing repair sit on their own implant.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
stage_done fill

# REPORTS
set drc_count 0
if {[file exists $reports_dir/route_drc.rpt]} {
  set drc_file [open $reports_dir/route_drc.rpt]
  while {[gets $drc_file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $drc_file
}
set report [open $reports_dir/route.txt w]
puts $report "drc_violations    $drc_count"
puts $report "antenna_rounds    $rounds"
puts $report ""
puts $report "stage times (s)"
foreach entry $stage_times {
  puts $report [format "  %-20s %6d" {*}$entry]
}
close $report

write_db $route_db
