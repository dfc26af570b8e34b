source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]

# SIGN-OFF ECO
# The misses that the sign-off command finds on the database of the Vt step are repaired here by a few clock
# edits and the timing repair that they need, and only the nets they change are routed again. ECO_ESTIMATE_ONLY=1
# stops after the repair and reports the edits on the placement estimate of the changed nets, to judge them
# before routing.
read_checkpoint $build_dir/9_eco.odb
read_parasitics $build_dir/9_eco.spef
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set estimate_only [expr {[info exists ::env(ECO_ESTIMATE_ONLY)] && $::env(ECO_ESTIMATE_ONLY)}]
set stage_start [clock seconds]
set stage_times {}

proc stage_done {name} {
  global stage_start stage_times
  set now [clock seconds]
  lappend stage_times [list $name [expr {$now - $stage_start}]]
  set stage_start $now
}

# LIMITS
# The sign-off command holds port registers within 50 ps of the register mean at every corner and register clock
# pins to 60 ps of slew at TT. The aims below leave room for the routing that follows.
set port_aim 30.0
set slew_aim_ss 75.0          ;# about 55 ps at TT on these pins
set long_wire_delay 50.0      ;# FF

# FIGURES
proc timing_summary {} {
  return [list \
    [format %.1f [sta::worst_slack -max -corner SS]] \
    [format %.1f [sta::total_negative_slack -max -corner SS]] \
    [format %.1f [sta::worst_slack -min -corner FF]] \
    [format %.1f [sta::total_negative_slack -min -corner FF]] \
    [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}

# The function mode holds scan_en at 0. Its hold check does not depend on the period, so with the case analysis
# lifted the function mode times it as the shift mode does, with the same port budget and uncertainty.
proc scan_enable_paths {corner limit count} {
  unset_case_analysis [get_ports scan_en]
  set paths [find_timing_paths -from [get_ports scan_en] -path_delay min -corner $corner -group_path_count $count \
    -endpoint_path_count 1 -slack_max $limit -sort_by_slack]
  set entries {}
  foreach path $paths {
    lappend entries [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $entries
}

proc scan_enable_worst {} {
  set worst {}
  foreach corner {SS TT FF} {
    set entries [scan_enable_paths $corner 1e9 1]
    lappend worst [format %.1f [lindex [lindex $entries 0] 1]]
  }
  return $worst
}

# Register clock pins, and the registers on port paths as the sign-off command counts them, with the first and
# last register of each scan chain.
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  set ref_name [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match fakeram* $ref_name] && ![string match ICG* $ref_name]} {
    lappend clock_pins $pin
  }
}

set port_cells {}
set inputs [get_ports {req_in_valid req_in_data[*] status_ready credit_in[*] retire_in[*] scan_in[*]}]
set outputs [get_ports {req_out_valid req_out_data[*] status_valid status_data[*] credit_out[*] scan_out[*]}]
foreach pin [get_fanout -from $inputs -endpoints_only -flat] {
  lappend port_cells [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $outputs -startpoints_only -flat] {
  if {![get_property $pin is_port]} {
    lappend port_cells [get_full_name [get_cells -of_objects $pin]]
  }
}
set port_cells [lsort -unique $port_cells]

# Offsets of the port registers from the register mean at each corner.
proc port_offsets {} {
  global clock_pins port_cells
  sta::worst_slack -max
  set offsets [dict create]
  foreach corner {SS TT FF} {
    set sum 0.0
    set arrivals [dict create]
    foreach pin $clock_pins {
      set arrival [clock_arrival $pin $corner]
      set sum [expr {$sum + $arrival}]
      dict set arrivals [get_full_name [get_cells -of_objects $pin]] $arrival
    }
    set mean [expr {$sum / [llength $clock_pins]}]
    foreach name $port_cells {
      if {[dict exists $arrivals $name]} {
        dict lappend offsets $name [expr {[dict get $arrivals $name] - $mean}]
      }
    }
  }
  return $offsets
}

proc worst_offset {offsets} {
  set worst {0.0 none}
  dict for {name values} $offsets {
    foreach value $values {
      if {abs($value) > abs([lindex $worst 0])} {
        set worst [list $value $name]
      }
    }
  }
  return [list [format %.1f [lindex $worst 0]] [lindex $worst 1]]
}

proc slow_clock_pins {limit} {
  global clock_pins
  set pins {}
  foreach pin $clock_pins {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $limit} {
      lappend pins $pin
    }
  }
  return $pins
}

# Register mean at SS and FF, and the least and greatest SRAM clock advance at FF, as the clock report gives them.
proc clock_figures {} {
  global clock_pins
  sta::worst_slack -max
  set means {}
  foreach corner {SS FF} {
    set sum 0.0
    foreach pin $clock_pins {
      set sum [expr {$sum + [clock_arrival $pin $corner]}]
    }
    lappend means [expr {$sum / [llength $clock_pins]}]
  }
  set advances {}
  foreach pin [all_registers -clock_pins] {
    if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend advances [expr {[lindex $means 1] - [clock_arrival $pin FF]}]
    }
  }
  return [list [format %.1f [lindex $means 0]] [format %.1f [lindex $means 1]] \
    [format %.1f [tcl::mathfunc::min {*}$advances]] [format %.1f [tcl::mathfunc::max {*}$advances]]]
}

sta::worst_slack -max
set summary_before [timing_summary]
set clock_before [clock_figures]
set scan_before [scan_enable_worst]
set offsets_before [port_offsets]
set port_before [worst_offset $offsets_before]
set slow_before [llength [slow_clock_pins $slew_aim_ss]]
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
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
set_routing_layers -signal M2-M7 -clock M4-M7

# ACCESS POINTS
# As in the ECO rounds, the routed wires are held off their nets around each pin_access, so that the incremental
# global route keeps every wire but those of changed nets and of nets whose access points moved (DRT-1231).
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
global_route -start_incremental
stage_done pin_access

proc centroid {iterms} {
  global dbu
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] load_x load_y
    set x [expr {$x + $load_x / double([llength $iterms])}]
    set y [expr {$y + $load_y / double([llength $iterms])}]
  }
  return [list [expr {$x / $dbu}] [expr {$y / $dbu}]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# CLOCK REPEATERS
# A late port register is late mostly through one long clock wire above it. A net whose wire to some load takes
# more than 50 ps at FF gets a repeater at the centre of those far loads, so that the driver sees one wire with a
# single small load instead of a star of long wires.
set repeated_nets {}
set late_registers {}
dict for {name values} $offsets_before {
  if {[tcl::mathfunc::max {*}$values] > $port_aim} {
    lappend late_registers $name
  }
}
foreach name $late_registers {
  set net [[sta::sta_to_db_pin [get_pins $name/CLK]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    if {[lsearch -exact $repeated_nets [$net getName]] < 0} {
      set driver_arrival [clock_arrival [sta_pin $driver] FF]
      set far_loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [clock_arrival [sta_pin $iterm] FF] - $driver_arrival > $long_wire_delay} {
          lappend far_loads $iterm
        }
      }
      if {[llength $far_loads] > 0} {
        set pins {}
        foreach iterm $far_loads {
          lappend pins [sta_pin $iterm]
        }
        # A single far load gets its repeater midway, since at the load it would leave the whole wire undriven.
        set location [centroid $far_loads]
        if {[llength $far_loads] == 1} {
          lassign [centroid [list $driver]] driver_x driver_y
          set location [list [expr {([lindex $location 0] + $driver_x) / 2.0}] \
            [expr {([lindex $location 1] + $driver_y) / 2.0}]]
        }
        set index [llength $repeated_nets]
        insert_buffer -buffer_cell BUFx16f_ASAP7_75t_L -load_pins $pins -location $location \
          -buffer_name eco_clock_repeater_$index -net_name eco_clock_repeater_net_$index
        lappend repeated_nets [$net getName]
        sta::worst_slack -max
      }
    }
    set inst [$driver getInst]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
}

# SLOW CLOCK PINS
# A clock net over the slew aim has its loads split in two at the widest gap along the longer side of their
# box, and the half farther from the driver gets a twin of the driver, fed from the driver's own input, so that
# the arrivals stay where they were.
set slow_nets {}
foreach pin [slow_clock_pins $slew_aim_ss] {
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {[lsearch -exact $slow_nets $net] < 0} {
    lappend slow_nets $net
  }
}
set split_nets {}
foreach net $slow_nets {
  set driver [$net getFirstOutput]
  set driver_inst [$driver getInst]
  if {![string match BUF* [[$driver_inst getMaster] getName]]} {
    error "eco_signoff: slow clock net [$net getName] is not driven by a buffer"
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set xs {}
  set ys {}
  foreach iterm $loads {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted {}
  foreach iterm $loads {
    lappend sorted [list [lindex [[$iterm getInst] getLocation] $axis] $iterm]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set gap_index 1
  set gap 0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set this_gap [expr {[lindex $sorted $index 0] - [lindex $sorted [expr {$index - 1}] 0]}]
    if {$this_gap > $gap} {
      set gap $this_gap
      set gap_index $index
    }
  }
  set low {}
  set high {}
  foreach entry [lrange $sorted 0 [expr {$gap_index - 1}]] {
    lappend low [lindex $entry 1]
  }
  foreach entry [lrange $sorted $gap_index end] {
    lappend high [lindex $entry 1]
  }
  set driver_position [lindex [$driver_inst getLocation] $axis]
  set far [expr {abs([lindex [centroid $low] $axis] * $dbu - $driver_position) \
    > abs([lindex [centroid $high] $axis] * $dbu - $driver_position) ? $low : $high}]

  set index [llength $split_nets]
  set twin [odb::dbInst_create $block [$driver_inst getMaster] eco_clock_split_$index]
  set twin_net [odb::dbNet_create $block eco_clock_split_net_$index]
  $twin_net setSigType CLOCK
  lassign [centroid $far] x y
  $twin setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $twin setPlacementStatus PLACED
  [$twin findITerm A] connect [[$driver_inst findITerm A] getNet]
  [$twin findITerm Y] connect $twin_net
  foreach iterm $far {
    $iterm disconnect
    $iterm connect $twin_net
  }
  lappend split_nets [$net getName]
}

stage_done edits

# WIRES OF CHANGED NETS
# As in the ECO rounds, nets changed by the edits are estimated from their Steiner trees and every other net keeps
# its extracted parasitics.
est::estimate_parasitics_cmd detailed_routing ""
est::set_parasitics_src placement
set estimated_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] ne [net_signature $net]} {
    est::estimate_parasitic_net [get_nets $name]
    incr estimated_nets
  }
}

sta::worst_slack -max
set summary_edits [timing_summary]
set scan_edits [scan_enable_worst]
set offsets_edits [port_offsets]
set port_edits [worst_offset $offsets_edits]
set slow_edits [llength [slow_clock_pins $slew_aim_ss]]
set clock_edits [clock_figures]
stage_done estimate

# REPAIR
# The repeaters bring whole branches of the tree forward, which costs hold on paths that they launch and setup on
# paths that they capture. Setup is repaired by Vt and size alone, and hold by delay cells, each with 5 ps margin.
repair_timing -setup -setup_margin 5 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal
set delay_cells [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5
set_dont_use $delay_cells
set summary_repair [timing_summary]
stage_done repair

proc write_report {path} {
  global summary_before summary_edits summary_repair summary_after scan_before scan_edits scan_after
  global port_before port_edits port_after slow_before slow_edits slow_after repeated_nets split_nets
  global estimated_nets clock_before clock_edits clock_after stage_times offsets_edits port_aim changed_nets drc_count
  set report [open $path w]
  puts $report [format "%-22s %12s %12s %12s %12s" figure before edits repair after]
  foreach label {setup_wns_ss_ps setup_tns_ss_ps hold_wns_ff_ps hold_tns_ff_ps max_slew_pins max_cap_pins} \
    before $summary_before edits $summary_edits repair $summary_repair after $summary_after {
    puts $report [format "%-22s %12s %12s %12s %12s" $label $before $edits $repair $after]
  }
  puts $report ""
  puts $report "scan_en hold SS TT FF  before {$scan_before}  edits {$scan_edits}  after {$scan_after}"
  puts $report "port register offset   before {$port_before}  edits {$port_edits}  after {$port_after}"
  puts $report "clock pins over slew aim  before $slow_before  edits $slow_edits  after $slow_after"
  puts $report "register mean SS FF, SRAM advance FF"
  puts $report "  before {$clock_before}  edits {$clock_edits}  after {$clock_after}"
  puts $report ""
  puts $report "repeated_nets     [llength $repeated_nets]  $repeated_nets"
  puts $report "split_nets        [llength $split_nets]  $split_nets"
  puts $report "estimated_nets    $estimated_nets"
  puts $report "changed_nets      $changed_nets"
  puts $report "drc_violations    $drc_count"
  puts $report ""
  puts $report "port registers over $port_aim ps after the edits (SS TT FF)"
  dict for {name values} $offsets_edits {
    if {[tcl::mathfunc::max {*}[lmap value $values {expr {abs($value)}}]] > $port_aim} {
      puts $report [format "  %-50s %s" $name [lmap value $values {format %+.1f $value}]]
    }
  }
  puts $report ""
  puts $report "stage times (s)"
  foreach entry $stage_times {
    puts $report [format "  %-20s %6d" {*}$entry]
  }
  close $report
}

set changed_nets -
set drc_count -
if {$estimate_only} {
  set summary_after {- - - - - -}
  set scan_after {- - -}
  set port_after {- -}
  set slow_after -
  set clock_after {- - - -}
  write_report $reports_dir/eco_signoff_estimate.txt
  exit
}

# LEGALIZATION
# Cells that the edits and repair left alone are locked, so that only new and resized cells move.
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
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $signatures $name] && [dict get $signatures $name] eq [net_signature $net] \
    && [dict get $access_before $name] eq [dict get $access_after $name]} {
    continue
  }
  if {[dict exists $held_wires $name]} {
    set wire [dict get $held_wires $name]
    $wire attach $net
    odb::dbWire_destroy $wire
    dict unset held_wires $name
  }
  incr changed_nets
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports_dir/eco_signoff_congestion.rpt
restore_wires $held_wires
stage_done global_route

detailed_route -output_drc $reports_dir/eco_signoff_drc.rpt -drc_report_iter_step 10 -verbose 1
stage_done detailed_route

# FILL
# The Vt step leaves RVT clock buffers, which need the RVT fillers beside them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
stage_done fill

write_db $build_dir/9_eco_signoff.odb

# REPORTS
# Extraction runs after the database is written, because it takes the router's patches off the wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/9_eco_signoff.spef
read_parasitics $build_dir/9_eco_signoff.spef
sta::worst_slack -max
set summary_after [timing_summary]
set scan_after [scan_enable_worst]
set port_after [worst_offset [port_offsets]]
set slow_after [llength [slow_clock_pins $slew_aim_ss]]
set clock_after [clock_figures]

set drc_count 0
set drc_file [open $reports_dir/eco_signoff_drc.rpt]
while {[gets $drc_file line] >= 0} {
  if {[string match "violation type:*" $line]} {
    incr drc_count
  }
}
close $drc_file
write_report $reports_dir/eco_signoff.txt
