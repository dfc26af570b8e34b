source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]

read_checkpoint $build_dir/9_eco_sram_clean.odb

set block [ord::get_db_block]

# OUTPUTS
# The database and the DEF are written ahead of extraction, which takes the router's patches off the wires.
write_db $final_db
write_verilog $build_dir/final.v
write_def $build_dir/final.def

# EXTRACTION
# The kit has one set of extraction rules, used at every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
read_parasitics $build_dir/final.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# REPORTS
set report [open $reports_dir/final.txt w]
puts $report "setup_wns_ss_ps   [format %.1f [sta::worst_slack -max -corner SS]]"
puts $report "setup_tns_ss_ps   [format %.1f [sta::total_negative_slack -max -corner SS]]"
puts $report "hold_wns_ss_ps    [format %.1f [sta::worst_slack -min -corner SS]]"
puts $report "hold_wns_ff_ps    [format %.1f [sta::worst_slack -min -corner FF]]"
puts $report "hold_tns_ff_ps    [format %.1f [sta::total_negative_slack -min -corner FF]]"
puts $report ""
puts $report "setup at SS"
foreach path [find_timing_paths -path_delay max -corner SS -group_path_count 20 -sort_by_slack] {
  puts $report [format "  %9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $report ""
puts $report "hold at FF"
foreach path [find_timing_paths -path_delay min -corner FF -group_path_count 20 -sort_by_slack] {
  puts $report [format "  %9.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} \
  > $reports_dir/final_setup_ss.txt
report_checks -path_delay min -corner FF -format full_clock_expanded > $reports_dir/final_hold_ff.txt
