source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]
source [file join [file dirname [info script]] eco_routes.tcl]

# SRAM CLOCK ECO
# The sign-off ECO's repeaters move the register mean and leave some SRAM clocks far ahead of it. On the routed
# and extracted wires, an SRAM that leads the mean by more than 85 ps at FF gets a twin of its tap beside the tap,
# which takes over the SRAM's clock wire, with delay cells between tap and twin where one buffer is not enough. The
# tap's input net and the register tree keep their routed wires, because routing a tree net again moves the clocks
# of every tap and register on it.
read_checkpoint $build_dir/9_eco_signoff_vt.odb
read_parasitics $build_dir/9_eco_signoff_vt.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set advance_limit 85.0
set advance_aim 70.0
set twin_ff 15.0              ;# tap twin driving the SRAM clock pin
set delay_cell_ff 30.0        ;# HB4xp67 ahead of the twin

proc timing_summary {} {
  return [list \
    [format %.1f [sta::worst_slack -max -corner SS]] \
    [format %.1f [sta::total_negative_slack -max -corner SS]] \
    [format %.1f [sta::worst_slack -min -corner FF]] \
    [format %.1f [sta::total_negative_slack -min -corner FF]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# SRAM advance at FF over the mean of the register clock pins, by SRAM.
proc sram_advances {} {
  sta::worst_slack -max
  set sum 0.0
  set count 0
  set sram_pins {}
  foreach pin [all_registers -clock_pins] {
    set ref_name [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match fakeram* $ref_name]} {
      lappend sram_pins $pin
    } elseif {![string match ICG* $ref_name]} {
      set sum [expr {$sum + [clock_arrival $pin FF]}]
      incr count
    }
  }
  if {[llength $sram_pins] != 22} {
    error "eco_sram: [llength $sram_pins] SRAM clock pins found"
  }
  set mean [expr {$sum / $count}]
  set advances [dict create]
  foreach pin $sram_pins {
    dict set advances [get_full_name [get_cells -of_objects $pin]] [expr {$mean - [clock_arrival $pin FF]}]
  }
  return $advances
}

set summary_before [timing_summary]
set advances_before [sram_advances]

set signatures [net_signatures]
set masters [cell_masters]
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7
set access_before [open_eco_routes]

# DELAY CELLS
# A delay cell takes about 30 ps at FF and 55 ps at SS, and cannot drive the SRAM's clock pin itself. The later
# clock is taken from the setup of the SRAM's read paths and the hold of its inputs, which keep more than 200 ps
# at SS and 120 ps at FF on the SRAMs that lead most.
set delayed {}
dict for {name advance} $advances_before {
  if {$advance <= $advance_limit} {
    continue
  }
  set tap [[[sta::sta_to_db_pin [get_pins $name/clk]] getNet] getFirstOutput]
  if {$tap eq "NULL" || ![string match sram_clock_tap_* [[$tap getInst] getName]]} {
    error "eco_sram: $name is not driven by an SRAM clock tap"
  }
  lassign [[$tap getInst] getLocation] x y
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  set cells [expr {max(0, round(($advance - $advance_aim - $twin_ff) / $delay_cell_ff))}]
  set load [get_pins $name/clk]
  for {set cell 0} {$cell <= $cells} {incr cell} {
    set cell_name eco_sram_delay_[llength $delayed]_$cell
    set master HB4xp67_ASAP7_75t_L
    if {$cell == 0} {
      set master [[[$tap getInst] getMaster] getName]
    }
    insert_buffer -buffer_cell $master -load_pins $load -location $location -buffer_name $cell_name \
      -net_name ${cell_name}_net
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
  }
  lappend delayed [list $name [format %.1f $advance] $cells]
}

# A database that needs no delay cell is passed on as it is.
if {[llength $delayed] == 0} {
  set changed_nets 0
  set rerouted_nets {}
  set drc_report {}
  write_db $build_dir/9_eco_sram.odb
  file copy -force $build_dir/9_eco_signoff_vt.spef $build_dir/9_eco_sram.spef
} else {
  set drc_report $reports_dir/eco_sram_drc.rpt
  lassign [route_eco_changes $signatures $masters $access_before $reports_dir/eco_sram_congestion.rpt \
    $drc_report] changed_nets rerouted_nets
  write_db $build_dir/9_eco_sram.odb

  # Extraction runs after the database is written, because it takes the router's patches off the wires.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/9_eco_sram.spef
  read_parasitics $build_dir/9_eco_sram.spef
}

# REPORTS
set summary_after [timing_summary]
set advances_after [sram_advances]

set drc_count 0
if {$drc_report ne ""} {
  set drc_file [open $drc_report]
  while {[gets $drc_file line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr drc_count
    }
  }
  close $drc_file
}

set report [open $reports_dir/eco_sram.txt w]
puts $report [format "%-22s %12s %12s" figure before after]
foreach label {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps hold_tns_ff_ps max_slew_pins max_cap_pins} \
  before $summary_before after $summary_after {
  puts $report [format "%-22s %12s %12s" $label $before $after]
}
puts $report ""
puts $report "delayed_srams     [llength $delayed] (advance at FF before, delay cells ahead of the tap twin)"
foreach entry $delayed {
  puts $report [format "  %-50s %7s ps  %d" {*}$entry]
}
puts $report "changed_nets      $changed_nets"
puts $report "rerouted_nets     [llength $rerouted_nets] [join $rerouted_nets]"
puts $report "drc_violations    $drc_count"
puts $report ""
puts $report "SRAM advance at FF (ps)  before  after"
dict for {name advance} $advances_before {
  puts $report [format "  %-50s %7.1f %7.1f" $name $advance [dict get $advances_after $name]]
}
close $report
