source [file join [file dirname [info script]] setup.tcl]

# ROUNDS
# Each round repairs on the extracted parasitics of the previous round's routing, because repair sees no wire on
# a net it changes until that net is routed again (EST-0027). The closing round trims and moves clock buffers
# instead of adding them, and the final round repairs once more on the closing round's wires.
set round $::env(ECO_ROUND)
set closing_round 4
set final_round 5
set eco_input [dict get [list 1 $route_db 2 $build_dir/9_eco_1.odb 3 $build_dir/9_eco_2.odb \
  4 $build_dir/9_eco_3.odb 5 $build_dir/9_eco_4.odb] $round]
set eco_db [dict get [list 1 $build_dir/9_eco_1.odb 2 $build_dir/9_eco_2.odb 3 $build_dir/9_eco_3.odb \
  4 $build_dir/9_eco_4.odb 5 $build_dir/9_eco_5.odb] $round]

read_checkpoint $eco_input

set block [ord::get_db_block]
set stage_start [clock seconds]
set stage_times {}

proc stage_done {name} {
  global stage_start stage_times
  set now [clock seconds]
  lappend stage_times [list $name [expr {$now - $stage_start}]]
  set stage_start $now
}

proc timing_summary {} {
  return [list \
    [format %.1f [sta::worst_slack -max -corner SS]] \
    [format %.1f [sta::total_negative_slack -max -corner SS]] \
    [format %.1f [sta::worst_slack -min -corner FF]] \
    [format %.1f [sta::total_negative_slack -min -corner FF]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# PARASITICS OF THE ROUTED WIRES
# The SDC is read after the parasitics, as the sign-off command reads it, because its port budgets count from
# the register nearest the mean clock arrival at the time it is read.
read_parasitics [file rootname $eco_input].spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
set summary_before [timing_summary]
stage_done read_parasitics

# NET SIGNATURES
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation] \
      [$inst getOrient]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set signatures [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  dict set signatures [$net getName] [net_signature $net]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# REPAIR
remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7

# ACCESS POINTS
# A new or resized cell can move the access points of a kept cell in its row, and a kept wire whose via then lands
# on none of them stops the incremental route (DRT-1231). Nets with moved access points are therefore routed again.
# Once pin_access has run, the incremental global route deletes the routed wire of every net, and the router then
# routed the whole block again in each round. The wires are therefore held off their nets from each pin_access until
# the global route is done, and only the changed nets lose theirs.
proc hold_wires {} {
  global block
  set wires [dict create]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set wires [$net getName] $wire
    }
  }
  return $wires
}

proc restore_wires {wires} {
  global block
  dict for {name wire} $wires {
    $wire attach [$block findNet $name]
  }
}

proc access_signatures {} {
  global block
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set points {}
    foreach iterm [$net getITerms] {
      foreach access_point [$iterm getPrefAccessPoints] {
        lappend points [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$access_point getPoint] \
          [[$access_point getLayer] getName]]
      }
    }
    dict set signatures [$net getName] [lsort $points]
  }
  return $signatures
}

set held_wires [hold_wires]
pin_access
restore_wires $held_wires
set access_before [access_signatures]
stage_done pin_access

global_route -start_incremental

# SCAN ENABLE HOLD
# In the shift mode scan_en reaches scan enables whose clocks come up to 110 ps after the register that its budget
# counts from, and its buffered net was about 30 ps short of their hold at SS and FF after the clock tree. Two
# delay cells between the pin and its port buffer add about 70 ps at FF and 125 ps at SS, and its setup has
# 1.8 ns to spare at the shift clock. The function mode holds scan_en at 0, so no repair below sees these cells.
if {$round == 1} {
  set scan_net [[$block findBTerm scan_en] getNet]
  set scan_loads [$scan_net getITerms]
  if {[llength $scan_loads] != 1} {
    error "scan_en drives [llength $scan_loads] pins, not its port buffer alone"
  }
  set port_buffer [[lindex $scan_loads 0] getInst]
  set delay_master [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
  set delay_driver $scan_net
  # The nets are named apart from the cells, since a Verilog netlist keeps nets and instances in one name space.
  foreach index {1 2} {
    set delay_cell [odb::dbInst_create $block $delay_master scan_en_hold_$index]
    $delay_cell setLocation {*}[$port_buffer getLocation]
    $delay_cell setPlacementStatus PLACED
    set delay_net [odb::dbNet_create $block scan_en_delayed_$index]
    [$delay_cell findITerm A] connect $delay_driver
    [$delay_cell findITerm Y] connect $delay_net
    set delay_driver $delay_net
  }
  [lindex $scan_loads 0] disconnect
  [lindex $scan_loads 0] connect $delay_driver
}

# CLOCK SINKS
# Clock pins over 60 ps of slew at SS, and port registers more than 25 ps ahead of the register mean at SS, get a
# buffer at the centre of their group. The 25 ps leaves 5 ps of the 30 ps window for the routing that follows.
proc buffer_clock_sinks {pins prefix} {
  global block dbu
  set by_net [dict create]
  foreach pin $pins {
    dict lappend by_net [get_full_name [get_nets -of_objects $pin]] $pin
  }
  set count 0
  dict for {net loads} $by_net {
    set x 0.0
    set y 0.0
    foreach pin $loads {
      set location [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation]
      set x [expr {$x + [lindex $location 0]}]
      set y [expr {$y + [lindex $location 1]}]
    }
    set x [expr {$x / [llength $loads] / $dbu}]
    set y [expr {$y / [llength $loads] / $dbu}]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}

# Register clock pins
set dbu [$block getDbUnitsPerMicron]
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend clock_pins $pin
  }
}

proc register_arrivals {clock_pins} {
  set arrivals [dict create]
  foreach pin $clock_pins {
    set cell [get_cells -of_objects $pin]
    if {![string match ICG* [get_property $cell ref_name]]} {
      dict set arrivals [get_full_name $cell] [get_property $pin arrival_max_rise]
    }
  }
  return $arrivals
}

# The head of a clock net's chain of buffers: a clock gate, or the clock port's net.
proc clock_root {net} {
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [$net getName]
}

proc clock_buffer_insts {} {
  global block
  set buffers {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL" \
      && [[$output getNet] getSigType] eq "CLOCK"} {
      lappend buffers $inst
    }
  }
  return $buffers
}

# Port registers
set data_inputs [get_ports {req_in_valid req_in_data[*] status_ready credit_in[*] retire_in[*]}]
set data_outputs [get_ports {req_out_valid req_out_data[*] status_valid status_data[*] credit_out[*]}]
set port_cells {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_cells [lsort -unique $port_cells]

set slow_sinks {}
set early_pins {}
set slow_sink_buffers 0
set early_port_buffers 0
set late_pins {}
set removed_buffers 0
set resized_buffers 0
set moved_leaves {}
set moved_taps {}

if {$round < $closing_round} {
  # Slow and early sinks
  foreach pin $clock_pins {
    if {[get_property $pin slew_max_rise] > 60.0} {
      lappend slow_sinks $pin
    }
  }
  set slow_sink_buffers [buffer_clock_sinks $slow_sinks eco_clock_slew]

  # The latest arrival over the corners is the one at SS.
  set arrivals [register_arrivals $clock_pins]
  set register_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  foreach name $port_cells {
    if {[dict exists $arrivals $name] && [dict get $arrivals $name] < $register_mean - 25.0} {
      set pin [get_pins $name/CLK]
      if {[lsearch -exact $slow_sinks $pin] < 0} {
        lappend early_pins $pin
      }
    }
  }
  set early_port_buffers [buffer_clock_sinks $early_pins eco_clock_port]
} elseif {$round == $closing_round} {
  # LATE PORT REGISTERS
  # The clock buffers of successive rounds can stack in series. On the clock path of a port register more than
  # 25 ps late, an ECO clock buffer whose only load is another one is taken out, and the rest are sized up.
  set arrivals [register_arrivals $clock_pins]
  set register_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  set late_buffers {}
  set late_leaves {}
  foreach name $port_cells {
    if {![dict exists $arrivals $name] || [dict get $arrivals $name] <= $register_mean + 25.0} {
      continue
    }
    lappend late_pins $name
    set net [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
    set buffered 0
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![string match eco_clock_* [$inst getName]]} {
        break
      }
      set buffered 1
      if {[lsearch -exact $late_buffers $inst] < 0} {
        lappend late_buffers $inst
      }
      set net [[$inst findITerm A] getNet]
    }
    if {!$buffered && $driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      if {[lsearch -exact $late_leaves [$driver getInst]] < 0} {
        lappend late_leaves [$driver getInst]
      }
    }
  }

  # Stacked ECO buffers
  set strong_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  foreach inst $late_buffers {
    set output_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 1 && [string match eco_clock_* [[[lindex $loads 0] getInst] getName]]} {
      set input_net [[$inst findITerm A] getNet]
      set load [lindex $loads 0]
      $load disconnect
      $load connect $input_net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $output_net
      incr removed_buffers
    } else {
      $inst swapMaster $strong_buffer
      incr resized_buffers
    }
  }

  # LATE LEAVES OF THE TREE
  # A late port register with no ECO buffer above it hangs from a late leaf buffer, which is driven instead from
  # the clock net within 20 um whose arrival makes up its sinks' lateness. The new parent must have the same clock
  # gate (or none) at the head of its chain, so that every sink keeps its gated clock.
  set clock_buffers [clock_buffer_insts]
  foreach leaf $late_leaves {
    set leaf_input [$leaf findITerm A]
    set input_arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    set sink_arrivals {}
    foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
      set name [string map {\\ {}} [[$iterm getInst] getName]]
      if {[$iterm isInputSignal] && [dict exists $arrivals $name]} {
        lappend sink_arrivals [dict get $arrivals $name]
      }
    }
    set lateness [expr {[tcl::mathop::+ {*}$sink_arrivals] / double([llength $sink_arrivals]) - $register_mean}]
    set target [expr {$input_arrival - $lateness}]
    set root [clock_root [$leaf_input getNet]]
    lassign [$leaf getLocation] x y
    set best NULL
    set best_error 0.0
    foreach inst $clock_buffers {
      lassign [$inst getLocation] parent_x parent_y
      if {abs($parent_x - $x) + abs($parent_y - $y) > 20.0 * $dbu || $inst eq $leaf} {
        continue
      }
      set arrival [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
      if {$arrival > $input_arrival - 10.0 || [clock_root [[$inst findITerm Y] getNet]] ne $root} {
        continue
      }
      set error [expr {abs($arrival - $target)}]
      if {$best eq "NULL" || $error < $best_error} {
        set best $inst
        set best_error $error
      }
    }
    # A parent more than 15 ps off the aim is not taken, since it would carry the sinks past the mean.
    if {$best ne "NULL" && $best_error <= 15.0} {
      lappend moved_leaves [list [$leaf getName] [$best getName] [format %.1f $lateness] [format %.1f $best_error]]
      $leaf_input disconnect
      $leaf_input connect [[$best findITerm Y] getNet]
    }
  }

}

# The closing round leaves the taps alone, because on run R18 its tap moves loaded trunk buffers, moved the
# register clocks about 20 ps each way and cost the transition judge 41 ps of setup.
if {$round == $final_round} {
  # SRAM CLOCK TAPS
  # Routing and the ECO clock buffers move the SRAM advance off the 65 ps at FF that the tree stage aimed at. A tap
  # more than 15 ps off is driven instead from an ungated tree buffer within 80 um whose arrival gives the aim, in
  # one pass before any estimate, since a net edited under the estimator stops the next repair (EST-0104).
  set clock_buffers [clock_buffer_insts]

  sta::worst_slack -max
  set register_sum 0.0
  set register_count 0
  foreach pin $clock_pins {
    if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set register_sum [expr {$register_sum + [clock_arrival $pin FF]}]
      incr register_count
    }
  }
  set register_mean_ff [expr {$register_sum / $register_count}]

  # SRAM clock pins and tap sources
  set sram_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sram_clock_pins $pin
    }
  }
  if {[llength $sram_clock_pins] != 22} {
    error "eco: [llength $sram_clock_pins] SRAM clock pins found"
  }

  set clock_port_net [[[$block findBTerm clk] getNet] getName]
  set tap_sources {}
  foreach inst $clock_buffers {
    set name [$inst getName]
    if {[string match sram_clock_tap_* $name] || [string match eco_clock_* $name]} {
      continue
    }
    if {[clock_root [[$inst findITerm Y] getNet]] eq $clock_port_net} {
      lappend tap_sources $inst
    }
  }

  # The taps farthest off their aim choose first, and a source takes one moved tap a round, because every tap it
  # adds slows the others on it.
  set sram_advance_aim 65.0
  set taken_sources {}
  set source_arrivals [dict create]
  foreach inst $tap_sources {
    dict set source_arrivals $inst [clock_arrival [get_pins [$inst getName]/Y] FF]
  }
  set tap_errors {}
  foreach pin $sram_clock_pins {
    lappend tap_errors [list $pin [expr {abs($register_mean_ff - [clock_arrival $pin FF] - $sram_advance_aim)}]]
  }
  foreach entry [lsort -real -decreasing -index 1 $tap_errors] {
    set pin [lindex $entry 0]
    set advance [expr {$register_mean_ff - [clock_arrival $pin FF]}]
    if {abs($advance - $sram_advance_aim) <= 15.0} {
      continue
    }
    set tap [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
    if {$tap eq "NULL" || ![string match sram_clock_tap_* [[$tap getInst] getName]]} {
      error "eco: [get_full_name $pin] is not driven by an SRAM clock tap"
    }
    set tap [$tap getInst]
    set tap_input [$tap findITerm A]
    set source [[[$tap_input getNet] getFirstOutput] getInst]
    set tap_input_arrival [clock_arrival [get_pins [$tap getName]/A] FF]
    set tap_delay [expr {[clock_arrival $pin FF] - $tap_input_arrival}]
    lassign [$tap getLocation] x y
    lassign [$source getLocation] source_x source_y
    # The input wire's delay is scaled by the distance to each candidate, so it is not counted as the tap's own.
    set source_distance [expr {max(abs($source_x - $x) + abs($source_y - $y), 5.0 * $dbu)}]
    set wire_delay [expr {max($tap_input_arrival - [dict get $source_arrivals $source], 0.0) / $source_distance}]
    set best NULL
    set best_error 1e9
    set best_distance 0
    foreach inst $tap_sources {
      if {$inst in $taken_sources && $inst ne $source} {
        continue
      }
      lassign [$inst getLocation] source_x source_y
      set distance [expr {abs($source_x - $x) + abs($source_y - $y)}]
      if {$distance > 80.0 * $dbu} {
        continue
      }
      set wanted [expr {$register_mean_ff - $sram_advance_aim - $tap_delay - $wire_delay * $distance}]
      set error [expr {abs([dict get $source_arrivals $inst] - $wanted)}]
      # Within 5 ps of the aim, the nearest candidate wins, to keep the new wire short.
      set close [expr {$error <= 5.0}]
      set best_close [expr {$best_error <= 5.0}]
      if {$best eq "NULL" || ($close && !$best_close) || ($close && $best_close && $distance < $best_distance) \
        || (!$close && !$best_close && $error < $best_error)} {
        set best $inst
        set best_error $error
        set best_distance $distance
      }
    }
    # A move needs a source within 10 ps of the aim and 10 ps nearer than the present one, because moved taps
    # still drift once routed. The final round aims them again on the closing round's wires.
    set tap_error [expr {abs($advance - $sram_advance_aim)}]
    if {$best ne "NULL" && $best ne $source && $best_error <= 10.0 && $best_error <= $tap_error - 10.0} {
      lappend moved_taps [list [$tap getName] [$best getName] [format %.1f $advance] [format %.1f $best_error]]
      lappend taken_sources $best
      $tap_input disconnect
      $tap_input connect [[$best findITerm Y] getNet]
    }
  }
}

# EARLY PORT REGISTERS AT FF
# A port register whose clock path is mostly trunk buffers is further ahead of the mean at FF than at SS, where
# the earlier rounds judge it. Such a register gets one more clock buffer, about 19 ps at FF and 29 ps at SS, when
# that leaves it within 25 ps of the mean at SS.
set early_pins_ff {}
set early_port_buffers_ff 0
if {$round == $final_round} {
  sta::worst_slack -max
  set arrivals [register_arrivals $clock_pins]
  set register_mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / double([dict size $arrivals])}]
  foreach name $port_cells {
    if {![dict exists $arrivals $name]} {
      continue
    }
    set pin [get_pins $name/CLK]
    set offset_ff [expr {[clock_arrival $pin FF] - $register_mean_ff}]
    set offset_ss [expr {[dict get $arrivals $name] - $register_mean}]
    if {$offset_ff < -25.0 && $offset_ss + 29.0 <= 25.0} {
      lappend early_pins_ff $pin
    }
  }
  set early_port_buffers_ff [buffer_clock_sinks $early_pins_ff eco_clock_port_ff]
}

# WIRES OF CHANGED NETS
# Nets changed by repair or by this round's clock edits are estimated from their Steiner trees, and every other
# net keeps its extracted parasitics. The source is set after the clock edits, because a net changed under a set
# source and not estimated again stops repair (EST-0104).
# The detailed routing call attaches the block to the estimator and leaves the extracted parasitics as they are.
# The closing round changes nets by database edits alone, and without it the first estimate crashes the tool.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement
set estimated_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    set sta_net [get_nets -quiet $name]
    if {$sta_net eq ""} {
      error "eco: net $name not found for its estimate"
    }
    est::estimate_parasitic_net $sta_net
    incr estimated_nets
  }
}

# SLEW MARGIN
# The final round repairs slew with a 10% margin, so that long hops are buffered before its routing pushes them
# over the limit. A design limit from set_max_transition is avoided, because it would also bind the SRAM pins,
# which have no limit of their own.
if {$round == $final_round} {
  repair_design -slew_margin 10
} else {
  repair_design
}

# SLEW PINS LEFT BY REPAIR
# repair_design sees no wire on a routed net that it takes up (EST-0027), so a slew made by the wire stays. From
# the closing round on, such slow loads get a buffer, after design repair and again after setup repair.
proc buffer_slew_loads {midway} {
  global dbu slew_loads slew_nets
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set slew_report [sta::redirect_string_end]
  set slew_pins {}
  foreach line [split $slew_report \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> name]} {
      lappend slew_pins $name
    }
  }
  if {[sta::max_slew_violation_count] > 0 && [llength $slew_pins] == 0} {
    error "eco: [sta::max_slew_violation_count] slew violations, none read from the report"
  }

  set loads_by_net [dict create]
  foreach name $slew_pins {
    set pin [get_pins $name]
    if {[get_property $pin direction] eq "input"} {
      dict lappend loads_by_net [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  # One buffer at the centre of a net's slow loads drives them all, since a buffer at each would only add to the
  # driver's load. A net is taken once a round, because a buffered net keeps its old parasitics until it is routed.
  dict for {net_name pins} $loads_by_net {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [lindex $pins 0]] -filter "direction == output"]
    if {$driver eq "" || $net_name in $slew_nets} {
      continue
    }
    set x 0.0
    set y 0.0
    foreach pin $pins {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] load_x load_y
      set x [expr {$x + $load_x / double([llength $pins])}]
      set y [expr {$y + $load_y / double([llength $pins])}]
    }
    set buffer_cell BUFx4_ASAP7_75t_L
    if {[llength $pins] > 8} {
      set buffer_cell BUFx8_ASAP7_75t_L
    }
    # The final round places a single load's buffer midway, since a buffer at the driver of a long hop still
    # drives the whole wire.
    if {[llength $pins] == 1} {
      lassign [[sta::sta_to_db_inst [get_cells -of_objects $driver]] getLocation] driver_x driver_y
      if {$midway} {
        set x [expr {($x + $driver_x) / 2}]
        set y [expr {($y + $driver_y) / 2}]
      } else {
        set x $driver_x
        set y $driver_y
      }
    }
    set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $location \
      -buffer_name eco_load_slew_buffer_[llength $slew_loads] -net_name eco_load_slew_net_[llength $slew_loads]
    foreach pin $pins {
      lappend slew_loads [get_full_name $pin]
    }
    lappend slew_nets $net_name
  }
}

set slew_loads {}
set slew_nets {}
if {$round >= $closing_round} {
  buffer_slew_loads [expr {$round == $final_round}]
}

# SETUP REPAIR
# The final round repairs setup by Vt and size alone, with 10 ps of margin, because a pin swap or a new buffer
# has no wire until it is routed and no later round repairs what its routing loses. No round removes a buffer,
# since merging the global routes of its two nets can stop the tool (GRT-0703). From the closing round on no
# net is rebuffered either, because rebuffering walks the net's global route, which an ECO session takes from
# the guides of earlier stages, and a guide that reaches only one of a net's two pins stops the tool (RSZ-0074).
set setup_margin 5
set setup_options {-skip_buffer_removal}
if {$round == $closing_round} {
  set setup_options {-skip_buffering -skip_buffer_removal}
} elseif {$round == $final_round} {
  set setup_margin 10
  set setup_options {-skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal}
}
repair_timing -setup -setup_margin $setup_margin {*}$setup_options

if {$round >= $closing_round} {
  buffer_slew_loads [expr {$round == $final_round}]
}

# HOLD REPAIR
# The final round keeps 10 ps of hold margin, because its routing can take more than 5 ps and the Vt step cannot
# bring forward the clock of the registers that the port budgets count from.
set hold_margin 5
if {$round == $final_round} {
  set hold_margin 10
}
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin $hold_margin
set_dont_use $delay_cells
stage_done repair

# LEGALIZATION
# Cells that repair left alone are locked, so that only new and resized cells move.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
stage_done legalization

set held_wires [hold_wires]
pin_access
set access_after [access_signatures]
stage_done pin_access

# ROUTES OF CHANGED NETS
set changed_nets 0
set access_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net]} {
    if {[dict get $access_before $name] eq [dict get $access_after $name]} {
      continue
    }
    lappend access_nets $name
  }
  if {[dict exists $held_wires $name]} {
    set wire [dict get $held_wires $name]
    $wire attach $net
    odb::dbWire_destroy $wire
    dict unset held_wires $name
  }
  incr changed_nets
}
# The closing round's clock edits can leave a little overflow in the incremental route (GRT-0116). The detailed
# router clears it, and its marker count in the round's report shows whether it did.
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/eco_${round}_congestion.rpt
restore_wires $held_wires
stage_done global_route

# Detailed route
detailed_route -output_drc $reports_dir/eco_${round}_drc.rpt -drc_report_iter_step 10 -verbose 1
stage_done detailed_route

# FILL
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement -verbose
global_connect
stage_done fill

write_db $eco_db

# REPORTS
# Extraction runs after the database is written, because it takes the router's patches off the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef [file rootname $eco_db].spef
read_parasitics [file rootname $eco_db].spef
set summary_after [timing_summary]

# Router markers
set drc_count 0
set drc_file [open $reports_dir/eco_${round}_drc.rpt]
while {[gets $drc_file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $drc_file

set report [open $reports_dir/eco_$round.txt w]
puts $report [format "%-22s %12s %12s" figure before after]
foreach label {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps hold_tns_ff_ps max_slew_pins max_cap_pins} \
  before $summary_before after $summary_after {
  puts $report [format "%-22s %12s %12s" $label $before $after]
}
puts $report ""
puts $report "clock_slew_sinks  [llength $slow_sinks] on $slow_sink_buffers buffers"
puts $report "early_port_regs   [llength $early_pins] on $early_port_buffers buffers"
puts $report "early_port_regs_ff [llength $early_pins_ff] on $early_port_buffers_ff buffers"
puts $report "late_port_regs    [llength $late_pins], $removed_buffers clock buffers out, $resized_buffers sized up"
puts $report "late_leaves       [llength $moved_leaves] driven from an earlier clock net"
foreach entry $moved_leaves {
  puts $report [format "  %-36s from %-36s late %6s ps, off target %5s ps" {*}$entry]
}
puts $report "sram_taps         [llength $moved_taps] driven from another tree buffer"
foreach entry $moved_taps {
  puts $report [format "  %-20s from %-24s advance %6s ps, off target %5s ps" {*}$entry]
}
puts $report "estimated_nets    $estimated_nets changed before repair"
puts $report "slew_load_pins    [llength $slew_loads] on [llength $slew_nets] buffers"
puts $report "changed_nets      $changed_nets"
puts $report "of these, access  [llength $access_nets]"
puts $report "drc_violations    $drc_count"
puts $report ""
puts $report "stage times (s)"
foreach entry $stage_times {
  puts $report [format "  %-20s %6d" {*}$entry]
}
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

set access_report [open $reports_dir/eco_${round}_access_nets.txt w]
puts $access_report [join $access_nets \n]
close $access_report
