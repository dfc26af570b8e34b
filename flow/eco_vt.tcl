source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]

# VT STEP
# What the last round's routing leaves is repaired here by Vt twins alone. A twin has the same size and pins, so
# no cell or wire moves and the extracted parasitics read here stay exact.
# The step runs twice, on the last ECO round and on the sign-off ECO, which VT_INPUT and VT_OUTPUT name.
set vt_input 9_eco_4
set vt_output 9_eco
set vt_report eco_vt
if {[info exists ::env(VT_INPUT)]} {
  set vt_input $::env(VT_INPUT)
  set vt_output $::env(VT_OUTPUT)
  set vt_report $::env(VT_OUTPUT)
}
read_checkpoint $build_dir/$vt_input.odb
if {[[ord::get_db] findMaster BUFx4_ASAP7_75t_R] eq "NULL"} {
  read_lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef
}
read_parasitics $build_dir/$vt_input.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set slew_limit 320.0
set slew_aim [expr {0.95 * $slew_limit}]

# Timing figures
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
      error "eco_vt: slew report line not read: $line"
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
# The driver of each load over 95% of the slew limit takes its SLVT twin. The margin covers the sign-off
# command's own extraction.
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

# SETUP
# Each path under the setup aim gives its slowest LVT cell its SLVT twin, one at a time. A faster cell also speeds
# the hold paths through it, so a swap that takes the worst hold slack at FF below both its value before and the
# hold aim is undone.
# Both aims leave room for the sign-off command's own extraction.
set setup_aim 5.0
set hold_aim 3.0

# Twin of another Vt
proc vt_twin {inst flavor} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> base own_flavor] || $own_flavor eq $flavor} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$flavor]
}

proc worst_path {path_delay corner aim skipped} {
  foreach path [find_timing_paths -path_delay $path_delay -corner $corner -group_path_count 100 \
    -endpoint_path_count 1 -sort_by_slack -slack_max $aim] {
    if {[get_full_name [get_property $path endpoint]] ni $skipped} {
      return $path
    }
  }
  return ""
}

set setup_swaps {}
set setup_left {}
set undone {}
while {[set path [worst_path max SS $setup_aim [lsearch -all -inline -index 0 -subindices $setup_left *]]] ne ""} {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set candidates {}
  set previous_arrival {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival ne {} && ![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
      set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
      if {$inst ni $undone && [vt_twin $inst SL] ne "NULL"} {
        lappend candidates [list $inst [expr {$arrival - $previous_arrival}]]
      }
    }
    set previous_arrival $arrival
  }
  if {$candidates eq {}} {
    lappend setup_left [list $endpoint [format %.1f $slack]]
    continue
  }

  set inst [lindex [lsort -real -decreasing -index 1 $candidates] 0 0]
  set master [$inst getMaster]
  set hold_before [sta::worst_slack -min -corner FF]
  $inst swapMaster [vt_twin $inst SL]
  if {[sta::worst_slack -min -corner FF] < min($hold_before, $hold_aim)} {
    $inst swapMaster $master
    lappend undone $inst
  } else {
    lappend setup_swaps [list [$inst getName] [$master getName] $endpoint [format %.1f $slack]]
  }
}

# HOLD
# A short hold path gets an earlier capture clock, since a slower data path would need new cells and wires. The
# register's leaf buffer and then the leaf's parent try their SLVT twin. Higher buffers are left alone, because a
# swap there moves a whole gated tree and the clock mean with it.
proc endpoint_hold_slack {endpoint} {
  set path [lindex [find_timing_paths -path_delay min -corner FF -to $endpoint] 0]
  return [get_property $path slack]
}

set hold_swaps {}
set hold_left {}
while {[set path [worst_path min FF $hold_aim [lsearch -all -inline -index 0 -subindices $hold_left *]]] ne ""} {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  set clock_pin [get_property $path endpoint_clock_pin]
  set taken 0
  if {$clock_pin ne "" && $clock_pin ne "NULL"} {
    set driver [[[sta::sta_to_db_pin $clock_pin] getNet] getFirstOutput]
    set level 0
    while {!$taken && $level < 2 && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      incr level
      set inst [$driver getInst]
      set twin [vt_twin $inst SL]
      if {$twin ne "NULL"} {
        set master [$inst getMaster]
        set hold_before [sta::worst_slack -min -corner FF]
        set setup_before [sta::worst_slack -max -corner SS]
        set slew_before [sta::max_slew_violation_count]
        $inst swapMaster $twin
        if {[endpoint_hold_slack $endpoint] > $slack + 0.1
          && [sta::worst_slack -min -corner FF] >= min($hold_before, $hold_aim)
          && [sta::worst_slack -max -corner SS] >= min($setup_before, $setup_aim)
          && [sta::max_slew_violation_count] <= $slew_before} {
          lappend hold_swaps [list [$inst getName] [$master getName] $endpoint [format %.1f $slack] \
            [format %.1f [endpoint_hold_slack $endpoint]]]
          set taken 1
        } else {
          $inst swapMaster $master
        }
      }
      set driver [[[$inst findITerm A] getNet] getFirstOutput]
    }
  }
  if {!$taken} {
    lappend hold_left [list $endpoint [format %.1f $slack]]
  }
}

# CLOCK WINDOWS
# The last routing moves the clock arrivals too, and a clock buffer's Vt twin moves its sinks by a few picoseconds
# without a wire change. An SRAM outside its aim gives its tap the faster or slower twin, and a port register its
# leaf buffer and then the leaf's parent.
# Both aims are 5 ps inside their windows.
set port_register_aim 25.0
set sram_advance_aim {50.0 85.0}

sta::worst_slack -max
set register_clock_pins [dict create]
set sram_clock_pins {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set ref_name [get_property $cell ref_name]
  if {[string match fakeram* $ref_name]} {
    lappend sram_clock_pins $pin
  } elseif {![string match ICG* $ref_name]} {
    dict set register_clock_pins [get_full_name $cell] $pin
  }
}
if {[llength $sram_clock_pins] != 22} {
  error "eco_vt: [llength $sram_clock_pins] SRAM clock pins found"
}

# A swap moves a few registers of some 13,000, so the means are taken once.
set register_mean [dict create]
foreach corner {SS FF} {
  set sum 0.0
  foreach pin [dict values $register_clock_pins] {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  dict set register_mean $corner [expr {$sum / [dict size $register_clock_pins]}]
}

# Port register clock pins
set data_inputs [get_ports {req_in_valid req_in_data[*] status_ready credit_in[*] retire_in[*]}]
set data_outputs [get_ports {req_out_valid req_out_data[*] status_valid status_data[*] credit_out[*]}]
set port_names {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_names [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_names [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_clock_pins {}
foreach name [lsort -unique $port_names] {
  if {[dict exists $register_clock_pins $name]} {
    lappend port_clock_pins [dict get $register_clock_pins $name]
  }
}

# Each sink's distance outside its aim (negative inside it) and its offset: from the register mean at SS and FF
# for a port register, the advance at FF for an SRAM.
proc window_state {} {
  global port_clock_pins sram_clock_pins register_mean port_register_aim sram_advance_aim
  sta::worst_slack -max
  set state [dict create]
  foreach pin $port_clock_pins {
    set offsets {}
    set excess -1e9
    foreach corner {SS FF} {
      set offset [expr {[clock_arrival $pin $corner] - [dict get $register_mean $corner]}]
      lappend offsets $offset
      set excess [expr {max($excess, abs($offset) - $port_register_aim)}]
    }
    dict set state [get_full_name $pin] [list $excess {*}$offsets]
  }
  lassign $sram_advance_aim advance_floor advance_ceiling
  foreach pin $sram_clock_pins {
    set advance [expr {[dict get $register_mean FF] - [clock_arrival $pin FF]}]
    set excess [expr {max($advance_floor - $advance, $advance - $advance_ceiling)}]
    dict set state [get_full_name $pin] [list $excess $advance]
  }
  return $state
}

proc state_outside {state} {
  set outside {}
  dict for {name entry} $state {
    if {[lindex $entry 0] > 0.0} {
      lappend outside [list $name [lindex $entry 0]]
    }
  }
  return [lsort -real -decreasing -index 1 $outside]
}

# A later arrival needs a slower twin: SLVT to LVT, LVT to RVT.
proc vt_step_twin {inst later} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|SL|R)$} $master -> base flavor]} {
    return NULL
  }
  set next [dict get [expr {$later ? {SL L L R R {}} : {R L L SL SL {}}}] $flavor]
  if {$next eq {}} {
    return NULL
  }
  return [[ord::get_db] findMaster $base$next]
}

set sink_pins [dict create]
foreach pin [concat $port_clock_pins $sram_clock_pins] {
  dict set sink_pins [get_full_name $pin] $pin
}

set window_state_before [window_state]
set state $window_state_before
set window_swaps {}
set window_left {}
foreach entry [state_outside $state] {
  set name [lindex $entry 0]
  if {[lindex [dict get $state $name] 0] <= 0.0} {
    continue
  }
  set pin [dict get $sink_pins $name]
  set is_sram [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]
  if {$is_sram} {
    set later [expr {[lindex [dict get $state $name] 1] > [lindex $sram_advance_aim 1]}]
    set levels 1
  } else {
    lassign [dict get $state $name] excess offset_ss offset_ff
    set worst_offset [expr {abs($offset_ss) > abs($offset_ff) ? $offset_ss : $offset_ff}]
    set later [expr {$worst_offset < 0.0}]
    set levels 2
  }

  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set level 0
  while {[lindex [dict get $state $name] 0] > 0.0 && $level < $levels && $driver ne "NULL"
    && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    incr level
    set inst [$driver getInst]
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    set twin [vt_step_twin $inst $later]
    if {$twin eq "NULL"} {
      continue
    }
    set master [$inst getMaster]
    set hold_before [sta::worst_slack -min -corner FF]
    set setup_before [sta::worst_slack -max -corner SS]
    set slew_before [sta::max_slew_violation_count]
    $inst swapMaster $twin
    set new_state [window_state]
    set kept [expr {[lindex [dict get $new_state $name] 0] < [lindex [dict get $state $name] 0] - 0.1
      && [sta::worst_slack -min -corner FF] >= min($hold_before, $hold_aim)
      && [sta::worst_slack -max -corner SS] >= min($setup_before, $setup_aim)
      && [sta::max_slew_violation_count] <= $slew_before}]
    if {$kept} {
      dict for {other other_entry} $new_state {
        if {$other ne $name && [lindex $other_entry 0] > max([lindex [dict get $state $other] 0], 0.0) + 0.1} {
          set kept 0
          break
        }
      }
    }
    if {$kept} {
      lappend window_swaps [list [$inst getName] [$master getName] [$twin getName] $name \
        [format %.1f [lindex [dict get $state $name] 0]] [format %.1f [lindex [dict get $new_state $name] 0]]]
      set state $new_state
    } else {
      $inst swapMaster $master
    }
  }
  if {[lindex [dict get $state $name] 0] > 0.0} {
    lappend window_left [list $name [format %.1f [lindex [dict get $state $name] 0]]]
  }
}
set window_outside_before [llength [state_outside $window_state_before]]
set window_outside_after [llength [state_outside [window_state]]]

set summary_after [timing_summary]

write_db $build_dir/$vt_output.odb
file copy -force $build_dir/$vt_input.spef $build_dir/$vt_output.spef

# REPORT
proc report_entries {report heading entries line_format} {
  puts $report [format "%-17s %s" [lindex $heading 0] [lindex $heading 1]]
  foreach entry $entries {
    puts $report [format "  $line_format" {*}$entry]
  }
}

set report [open $reports_dir/$vt_report.txt w]
puts $report [format "%-22s %12s %12s" figure before after]
foreach label {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps hold_tns_ff_ps max_slew_pins max_cap_pins} \
  before $summary_before after $summary_after {
  puts $report [format "%-22s %12s %12s" $label $before $after]
}
puts $report ""
puts $report "loads over [format %.0f $slew_aim] ps  [llength $loads_before] before, [llength $loads_after] after"
report_entries $report [list swapped_drivers [llength $swapped]] $swapped "%-28s %-14s %-24s to %-24s load at %s ps"
report_entries $report [list left [llength $left]] $left "%-28s %8s ps  %s"
report_entries $report [list after_swaps "[llength $loads_after] loads"] $loads_after "%-28s %8s ps"
puts $report ""
report_entries $report [list setup_swaps "[llength $setup_swaps] to SLVT, [llength $undone] undone for hold"] \
  $setup_swaps "%-16s %-24s for %-52s at %7s ps"
report_entries $report [list setup_left [llength $setup_left]] $setup_left "%-60s %7s ps"
report_entries $report [list hold_swaps "[llength $hold_swaps] clock buffers to SLVT"] $hold_swaps \
  "%-36s %-20s for %-32s %7s to %7s ps"
report_entries $report [list hold_left [llength $hold_left]] $hold_left "%-60s %7s ps"
puts $report ""
puts $report [format "register mean at SS %.1f ps, at FF %.1f ps" [dict get $register_mean SS] [dict get $register_mean FF]]
puts $report "sinks outside the clock aims  $window_outside_before before, $window_outside_after after"
report_entries $report [list window_swaps "[llength $window_swaps] clock buffers"] $window_swaps \
  "%-28s %-20s to %-20s for %-44s %6s to %6s ps outside"
report_entries $report [list window_left [llength $window_left]] $window_left "%-60s %7s ps outside"
close $report
