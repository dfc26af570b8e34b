source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $place_db
read_sdc $func_sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage_start [clock seconds]
set stage_times {}

proc stage_done {name} {
  global stage_start stage_times
  set now [clock seconds]
  lappend stage_times [list $name [expr {$now - $stage_start}]]
  set stage_start $now
}

set_routing_layers -signal M2-M7 -clock M4-M7

# SRAM CLOCK PINS
# The SRAM clock pins come off the clock net, so that the tree builder balances the registers alone. They are
# tapped from the tree below, earlier than the registers, to cut hold buffering on the SRAM inputs.
set clock_net [$block findNet clk]
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    if {[$pin getNet] ne "NULL"} {
      lappend sram_pins $pin
      $pin disconnect
    }
  }
}
if {[llength $sram_pins] != 22} {
  error "found [llength $sram_pins] SRAM clock pins, expected 22"
}

# REGISTER TREE
# Leaf clusters are kept to 16 sinks within 30 um, because larger clusters give the wide payload ranks long leaf
# nets, whose slow leaf buffers break hold on the scan paths next to them.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -buf_list $clock_buffers -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 30 -apply_ndr none
stage_done register_tree

# CLOCK PORT BUFFER
# The root buffer sits at the centre of the registers, about 150 um from the west edge pin, and on run R18 the
# port's own driver gave 361 ps of slew at SS over that wire against 320 ps. A buffer next to the pin takes every
# branch of the port net, and it delays the registers and the SRAM taps alike.
set clock_port [$block findBTerm clk]
set port_box [$clock_port getBBox]
set port_loads [get_pins -of_objects [get_nets clk] -filter "direction == input"]
insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $port_loads \
  -location [list [expr {[$port_box xMax] / double($dbu) + 2.0}] [expr {[$port_box yMin] / double($dbu)}]] \
  -buffer_name clock_port_buffer -net_name clock_port_net
set port_buffer [[[[sta::sta_to_db_pin [lindex $port_loads 0]] getNet] getFirstOutput] getInst]
if {[[[$port_buffer findITerm A] getNet] getName] ne "clk"} {
  error "cts: clock port buffer not inserted"
}
[[$port_buffer findITerm Y] getNet] setSigType CLOCK
puts "clock port buffer [$port_buffer getName] drives [[[$port_buffer findITerm Y] getNet] getName]"
stage_done port_buffer

# SRAM CLOCK TAPS
# Each SRAM clock pin gets a buffer of its own in the central channel next to its pin channel, driven from the
# ungated part of the register tree at the level whose arrival gives the planned advance over the register mean
# at FF. The SRAM nets are mostly wire, whose delay scales less than the buffers' between the corners, so the taps
# are chosen on FF arrivals, and chosen again once with each tap's own delay as measured.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set sram_advance_ff 65.0

sta::worst_slack -max
set register_sum 0.0
set register_count 0
foreach pin [all_registers -clock_pins] {
  set ref_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $ref_name] && ![string match ICG* $ref_name]} {
    set register_sum [expr {$register_sum + [clock_arrival [get_full_name $pin] FF]}]
    incr register_count
  }
}
set register_mean [expr {$register_sum / $register_count}]
set sram_target [expr {$register_mean - $sram_advance_ff}]
puts "SRAM clock target [format %.1f $sram_target] ps at FF, register mean [format %.1f $register_mean]"

# Tree buffers that reach the clock port through buffers alone, so no clock gate lies above a tap.
proc ungated {inst} {
  global ungated_memo
  if {[info exists ungated_memo($inst)]} {
    return $ungated_memo($inst)
  }
  set result 0
  set net [[$inst findITerm A] getNet]
  if {[llength [$net getBTerms]] > 0} {
    set result 1
  } else {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set result [ungated [$iterm getInst]]
      }
    }
  }
  set ungated_memo($inst) $result
  return $result
}

set candidates {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} {
    continue
  }
  set output [$inst findITerm Y]
  set input [$inst findITerm A]
  if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} {
    continue
  }
  if {[ungated $inst]} {
    lassign [$inst getLocation] x y
    lappend candidates [list $inst $x $y [clock_arrival [$inst getName]/Y FF]]
  }
}
puts "SRAM clock taps: [llength $candidates] ungated tree buffers to choose from"

# The tap sits in the central channel, 8 um from the band that holds its SRAM.
set core [$block getCoreArea]
set middle_y [expr {([$core yMin] + [$core yMax]) / 2}]
set tap_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set reach [expr {80 * $dbu}]
set taps {}
foreach pin $sram_pins {
  set box [$pin getBBox]
  set x [$box xMin]
  set y [expr {[$box yMin] > $middle_y ? $middle_y + 8 * $dbu : $middle_y - 8 * $dbu}]
  set index [llength $taps]
  set buffer [odb::dbInst_create $block $tap_master sram_clock_tap_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lappend taps [list $buffer $x $y $pin]
}

proc choose_source {x y wanted} {
  global candidates reach
  set best {}
  set best_error 1e9
  foreach candidate $candidates {
    lassign $candidate inst cx cy arrival
    if {abs($cx - $x) + abs($cy - $y) > $reach} {
      continue
    }
    set error [expr {abs($arrival - $wanted)}]
    if {$error < $best_error} {
      set best $inst
      set best_error $error
    }
  }
  if {$best eq {}} {
    error "no ungated tree buffer within reach of the SRAM tap at $x $y"
  }
  return $best
}

# A first guess of 25 ps for the tap's buffer and wire, then the measured figure.
foreach pass {1 2} {
  set results {}
  foreach tap $taps {
    lassign $tap buffer x y pin
    set input [$buffer findITerm A]
    if {$pass == 1} {
      set tap_delay 25.0
    } else {
      set source_name [[[[$input getNet] getFirstOutput] getInst] getName]
      set tap_delay [expr {[clock_arrival [[$pin getInst] getName]/clk FF] - [clock_arrival $source_name/Y FF]}]
      $input disconnect
    }
    set source [choose_source $x $y [expr {$sram_target - $tap_delay}]]
    $input connect [[$source findITerm Y] getNet]
    lappend results "[$buffer getName] from [$source getName], tap delay [format %.1f $tap_delay]"
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  puts "SRAM clock taps, pass $pass:\n  [join $results "\n  "]"
}
foreach tap $taps {
  set pin [lindex $tap 3]
  set name [[$pin getInst] getName]
  puts [format "SRAM clock advance at FF %6.1f ps  %s" [expr {$register_mean - [clock_arrival $name/clk FF]}] $name]
}
stage_done sram_taps

# PORT REGISTER BRANCHES
# Registers on port paths must lie within 30 ps of the register mean, since the port budgets count from it. The
# branch that feeds them from the ungated tree (a leaf buffer, or the clock gate of a gated rank) is driven instead
# from the tree net whose arrival cancels its port registers' mean offset, when that is more than 12 ps at FF. The
# offsets are measured again for a second pass.
set data_inputs [get_ports {req_in_valid req_in_data[*] status_ready credit_in[*] retire_in[*]}]
set data_outputs [get_ports {req_out_valid req_out_data[*] status_valid status_data[*] credit_out[*]}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_registers [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
# Sorted by name, because database handles sort by address, which changes from run to run, and the order of the
# branch moves below sets the order of the pins on the tree's nets.
set port_registers [lsort -unique -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $port_registers]

# The input pin of the branch that a clock pin hangs from: the first leaf buffer or clock gate whose own input
# comes from the ungated tree.
proc branch_input {clock_pin} {
  while {1} {
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return {}
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$inst findITerm A]
    } elseif {[string match ICG* $master]} {
      set input [$inst findITerm CLK]
    } else {
      return {}
    }
    set above [[$input getNet] getFirstOutput]
    if {[llength [[$input getNet] getBTerms]] > 0} {
      return {}
    }
    if {[string match BUF* [[[$above getInst] getMaster] getName]] && [ungated [$above getInst]]} {
      return $input
    }
    set clock_pin $input
  }
}

# A branch must never be driven from below itself, which would close a loop in the tree.
proc below {inst branch} {
  while {$inst ne $branch} {
    set master [[$inst getMaster] getName]
    set input [expr {[string match ICG* $master] ? [$inst findITerm CLK] : [$inst findITerm A]}]
    set driver [[$input getNet] getFirstOutput]
    if {$driver eq "NULL" || $driver eq ""} {
      return 0
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match ICG* $master]} {
      return 0
    }
  }
  return 1
}

set branch_reach [expr {60 * $dbu}]
foreach pass {1 2} {
  set branch_offsets {}
  foreach inst $port_registers {
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set input [branch_input $clock_pin]
    if {$input ne {}} {
      dict lappend branch_offsets $input [expr {[clock_arrival [$inst getName]/CLK FF] - $register_mean}]
    }
  }
  set moves {}
  dict for {input offsets} $branch_offsets {
    set offset [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}]
    if {abs($offset) <= 12.0} {
      continue
    }
    set branch [$input getInst]
    set wanted [expr {[clock_arrival [$branch getName]/[[$input getMTerm] getName] FF] - $offset}]
    lassign [$branch getLocation] x y
    set best {}
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate inst cx cy arrival
      if {abs($cx - $x) + abs($cy - $y) > $branch_reach || [below $inst $branch]} {
        continue
      }
      set error [expr {abs($arrival - $wanted)}]
      if {$error < $best_error} {
        set best $inst
        set best_error $error
      }
    }
    if {$best eq {} || [[$best findITerm Y] getNet] eq [$input getNet]} {
      continue
    }
    $input disconnect
    $input connect [[$best findITerm Y] getNet]
    lappend moves "[$branch getName] ([llength $offsets] port registers, [format %+.1f $offset] ps) from [$best getName]"
  }
  estimate_parasitics -placement
  sta::worst_slack -max
  puts "Port register branches, pass $pass:\n  [join $moves "\n  "]"
}
stage_done port_branches

# SDC AFTER THE TREE
# The port budgets follow the mean clock arrival at the registers once the clock is propagated.
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set displacement {60 60}
detailed_placement -max_displacement $displacement
stage_done legalize_tree

# SETUP REPAIR
repair_timing -setup -setup_margin 20
stage_done repair_setup

# HOLD REPAIR
# scan_en is left free, so that the shift paths between neighbouring scan flops are repaired in the same pass.
# The slim delay cells (HB*xp67) hold more delay per site than buffers.
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
set_dont_use $delay_cells
stage_done repair_hold

detailed_placement -max_displacement $displacement
check_placement -verbose
global_connect
stage_done legalize

# REPORTS
estimate_parasitics -placement
set report [open $reports_dir/cts.txt w]
puts $report "setup_wns_ss_ps   [format %.1f [sta::worst_slack -max -corner SS]]"
puts $report "setup_tns_ss_ps   [format %.1f [sta::total_negative_slack -max -corner SS]]"
puts $report "hold_wns_ss_ps    [format %.1f [sta::worst_slack -min -corner SS]]"
puts $report "hold_wns_ff_ps    [format %.1f [sta::worst_slack -min -corner FF]]"
puts $report "hold_tns_ff_ps    [format %.1f [sta::total_negative_slack -min -corner FF]]"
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
report_checks -path_delay max -corner SS -format full_clock_expanded -fields {slew cap fanout} \
  > $reports_dir/cts_setup_ss.txt
report_checks -path_delay min -corner FF -format full_clock_expanded > $reports_dir/cts_hold_ff.txt
report_clock_skew > $reports_dir/cts_skew.txt

write_db $cts_db
