source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]
source [file join [file dirname [info script]] eco_routes.tcl]

# MARKER CLEAN-UP
# An ECO route keeps the wires of every net it did not change, and the router leaves a marker where a new wire
# has no room beside a kept one. Both nets of every marker lose their wires here and are routed again together.
set input $::env(CLEAN_INPUT)
set output $::env(CLEAN_OUTPUT)
set markers_in $reports_dir/$::env(CLEAN_MARKERS)
read_checkpoint $build_dir/$input.odb

proc marker_nets {path} {
  set nets {}
  set count 0
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr count
    } elseif {[string match "*srcs:*" $line]} {
      # Names are taken as written, with their escapes, which is how the database holds them.
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
  }
  close $file
  return [list $count [lsort -unique $nets]]
}

lassign [marker_nets $markers_in] markers_before nets
set block [ord::get_db_block]
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_clean: marker net $name not found"
  }
}

if {$markers_before == 0} {
  set changed_nets 0
  set rerouted_nets {}
  set markers_after 0
  write_db $build_dir/$output.odb
  file copy -force $build_dir/$input.spef $build_dir/$output.spef
} else {
  # The marker nets get a signature that no net has, so the routing procs take them as changed.
  set signatures [net_signatures]
  foreach name $nets {
    dict set signatures $name marker
  }
  set masters [cell_masters]
  remove_fillers
  set_routing_layers -signal M2-M7 -clock M4-M7
  set access_before [open_eco_routes]

  set drc_report $reports_dir/${output}_drc.rpt
  lassign [route_eco_changes $signatures $masters $access_before $reports_dir/${output}_congestion.rpt $drc_report] \
    changed_nets rerouted_nets
  write_db $build_dir/$output.odb
  set markers_after [lindex [marker_nets $drc_report] 0]

  # Extraction runs after the database is written, because it takes the router's patches off the wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$output.spef
}

set report [open $reports_dir/$output.txt w]
puts $report "markers_before    $markers_before"
puts $report "marker_nets       [llength $nets] [join $nets]"
puts $report "changed_nets      $changed_nets"
puts $report "rerouted_nets     [llength $rerouted_nets] [join $rerouted_nets]"
puts $report "markers_after     $markers_after"
close $report
if {$markers_after > 0} {
  error "eco_clean: $markers_after markers remain on $output"
}
