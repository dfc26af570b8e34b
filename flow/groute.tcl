source [file join [file dirname [info script]] setup.tcl]

# Global routing of the placed design, as a congestion check of the floorplan and grid before the clock tree.
read_checkpoint $place_db
read_sdc $func_sdc

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
# Without -allow_congestion the router stops with an error when overflow remains, so the stage fails on it.
global_route -congestion_report_file $reports_dir/groute_congestion.rpt

estimate_parasitics -global_routing
set report [open $reports_dir/groute.txt w]
puts $report "overflow          0"
puts $report "setup_wns_ss_ps   [format %.1f [sta::worst_slack -max -corner SS]]"
puts $report "setup_tns_ss_ps   [format %.1f [sta::total_negative_slack -max -corner SS]]"
puts $report "hold_wns_ff_ps    [format %.1f [sta::worst_slack -min -corner FF]]"
puts $report ""
puts $report "setup at SS"
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 20 -sort_by_slack] {
  puts $report [format "  %9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} \
  > $reports_dir/groute_setup_ss.txt
