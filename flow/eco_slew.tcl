source [file join [file dirname [info script]] setup.tcl]

# SLEW AFTER THE LAST ROUTING
# The final ECO round repairs slew before its routing, and its routing can still lengthen a net (run E21: a 52 um
# hop from AOI22x1 _080703_ reached 324 ps at SS against the 320 ps limit). This step runs on the routed wires and
# their extracted parasitics and gives the driver of each such net its SLVT twin. The twin has the same size and
# pins, so every wire and every cell stays where it is, and the parasitics read here stay exact. Loads within 5%
# of the limit are taken as well, since the sign-off command extracts the wires again.
read_checkpoint $build_dir/9_eco_5.odb
read_spef $build_dir/9_eco_5.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set slew_limit 320.0
set slew_aim [expr {0.95 * $slew_limit}]

proc timing_summary {} {
  return [list \
    [format %.1f [sta::worst_slack -max -corner SS]] \
    [format %.1f [sta::total_negative_slack -max -corner SS]] \
    [format %.1f [sta::worst_slack -min -corner FF]] \
    [format %.1f [sta::total_negative_slack -min -corner FF]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# A limit on the design binds the SRAM pins too, which have no limit in their views, so their pins are left out.
proc slow_loads {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set loads {}
  foreach line [split $slew_report \n] {
    if {![string match *VIOLATED* $line]} {
      continue
    }
    if {![regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name slew]} {
      error "eco_slew: slew report line not read: $line"
    }
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend loads [list $name $slew]
  }
  return $loads
}

set summary_before [timing_summary]

# DRIVERS OF SLOW LOADS
set_max_transition $slew_aim [current_design]
set loads_before [slow_loads]
set swapped {}
set left {}
foreach entry $loads_before {
  lassign $entry name slew
  set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
  if {$driver eq ""} {
    lappend left [list $name $slew "port driver"]
    continue
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {[string match *_ASAP7_75t_SL $master]} {
    if {[lsearch -exact -index 1 $swapped [$inst getName]] < 0} {
      lappend left [list $name $slew "SLVT driver $master"]
    }
    continue
  }
  set twin [[ord::get_db] findMaster [regsub {_ASAP7_75t_[LR]$} $master _ASAP7_75t_SL]]
  if {$twin eq "NULL"} {
    lappend left [list $name $slew "no SLVT twin of $master"]
    continue
  }
  $inst swapMaster $twin
  lappend swapped [list $name [$inst getName] $master [$twin getName] $slew]
}

set loads_after [slow_loads]

# A design limit far above the views' own leaves the views' limits binding again.
set_max_transition 1e6 [current_design]
set summary_after [timing_summary]

write_db $build_dir/9_eco.odb
file copy -force $build_dir/9_eco_5.spef $build_dir/9_eco.spef

# REPORT
set report [open $reports_dir/eco_slew.txt w]
puts $report [format "%-22s %12s %12s" figure before after]
foreach label {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps hold_tns_ff_ps max_slew_pins max_cap_pins} \
  before $summary_before after $summary_after {
  puts $report [format "%-22s %12s %12s" $label $before $after]
}
puts $report ""
puts $report "loads over [format %.0f $slew_aim] ps  [llength $loads_before] before, [llength $loads_after] after"
puts $report "swapped_drivers   [llength $swapped]"
foreach entry $swapped {
  puts $report [format "  %-28s %-14s %-24s to %-24s load at %s ps" {*}$entry]
}
puts $report "left              [llength $left]"
foreach entry $left {
  puts $report [format "  %-28s %8s ps  %s" {*}$entry]
}
foreach entry $loads_after {
  puts $report [format "  after  %-28s %8s ps" {*}$entry]
}
close $report
