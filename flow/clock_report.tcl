source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]

# One corner a session (FLOW_CORNERS), so that every arrival below belongs to that corner alone.
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "clock report: name exactly one corner in FLOW_CORNERS"
}
set report_db $::env(CLOCK_DB)
set report_file $::env(CLOCK_REPORT)

read_checkpoint $report_db
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# LIMITS
set sram_advance_window {45.0 90.0}   ;# FF; the SS figure is reported only
set port_register_window 30.0
set insertion_ceiling [dict get {SS 480.0 FF 300.0 TT 400.0} $corner]

# ARRIVALS
# The arrival of a clock pin is taken midway between its early and late figure.
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$early eq "" || $late eq ""} {
    error "clock report: no clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2.0}]
}

set register_arrivals {}
set sram_arrivals {}
# Clock gates are not sinks of the tree and are left out.
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set name [get_full_name $cell]
  if {[string match ICG* [get_property $cell ref_name]]} {
    continue
  } elseif {[string match fakeram* [get_property $cell ref_name]]} {
    dict set sram_arrivals $name [arrival $pin]
  } else {
    dict set register_arrivals $name [arrival $pin]
  }
}
set register_count [dict size $register_arrivals]
set sram_count [dict size $sram_arrivals]
if {$register_count == 0 || $sram_count != 22} {
  error "clock report: $register_count registers and $sram_count SRAMs found"
}

set values [dict values $register_arrivals]
set register_mean [expr {[tcl::mathop::+ {*}$values] / double($register_count)}]
set register_min [tcl::mathfunc::min {*}$values]
set register_max [tcl::mathfunc::max {*}$values]

# PORT REGISTERS
# Registers that take a functional input port or drive an output port. Clock, reset and scan ports are left out.
set data_inputs [get_ports {req_in_valid req_in_data[*] status_ready credit_in[*] retire_in[*]}]
set data_outputs [get_ports {req_out_valid req_out_data[*] status_valid status_data[*] credit_out[*]}]
set port_registers {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_property $pin is_port]} {
    continue
  }
  lappend port_registers [get_full_name [get_cells -of_objects $pin]]
}
set port_registers [lsort -unique $port_registers]
set port_offsets {}
foreach name $port_registers {
  if {[dict exists $register_arrivals $name]} {
    lappend port_offsets [list $name [expr {[dict get $register_arrivals $name] - $register_mean}]]
  }
}
set port_offsets [lmap entry $port_offsets {
  list {*}$entry [expr {abs([lindex $entry 1])}]
}]
set port_offsets [lsort -real -decreasing -index 2 $port_offsets]
lassign [lindex $port_offsets 0] port_worst_name port_worst
set port_outside 0
foreach entry $port_offsets {
  if {[lindex $entry 2] > $port_register_window} {
    incr port_outside
  }
}

# SRAM ADVANCE
set advance_min 1e9
set advance_max -1e9
set sram_lines {}
foreach name [lsort [dict keys $sram_arrivals]] {
  set advance [expr {$register_mean - [dict get $sram_arrivals $name]}]
  set advance_min [expr {min($advance_min, $advance)}]
  set advance_max [expr {max($advance_max, $advance)}]
  lappend sram_lines [format "  %7.1f  %7.1f  %s" [dict get $sram_arrivals $name] $advance $name]
}

# REPORT
set failures {}
if {abs($port_worst) > $port_register_window} {
  lappend failures "port register $port_worst_name is [format %.1f $port_worst] ps from the mean"
}
lassign $sram_advance_window advance_floor advance_ceiling
if {$corner eq "FF" && ($advance_min < $advance_floor || $advance_max > $advance_ceiling)} {
  lappend failures "SRAM advance [format %.1f $advance_min] to [format %.1f $advance_max] ps at FF, outside $advance_floor to $advance_ceiling ps"
}
if {$register_mean > $insertion_ceiling} {
  lappend failures "mean insertion [format %.1f $register_mean] ps above $insertion_ceiling ps"
}

set output [open $report_file w]
puts $output "corner                $corner"
puts $output "registers             $register_count"
puts $output "insertion_mean_ps     [format %.1f $register_mean]"
puts $output "insertion_min_ps      [format %.1f $register_min]"
puts $output "insertion_max_ps      [format %.1f $register_max]"
puts $output "register_skew_ps      [format %.1f [expr {$register_max - $register_min}]]"
puts $output "port_registers        [llength $port_registers]"
puts $output "port_offset_worst_ps  [format %.1f $port_worst]  $port_worst_name"
puts $output "port_outside_window   $port_outside"
puts $output "sram_advance_min_ps   [format %.1f $advance_min]"
puts $output "sram_advance_max_ps   [format %.1f $advance_max]"
puts $output ""
puts $output "Port registers farthest from the mean (ps)"
foreach entry [lrange $port_offsets 0 9] {
  puts $output [format "  %7.1f  %s" [lindex $entry 1] [lindex $entry 0]]
}
puts $output ""
puts $output "SRAM arrival and advance (ps)"
puts $output [join $sram_lines "\n"]
puts $output ""
if {[llength $failures] == 0} {
  puts $output "result                pass"
} else {
  foreach failure $failures {
    puts $output "fail                  $failure"
  }
  puts $output "result                fail"
}
close $output

if {[llength $failures] > 0} {
  puts "clock report: [join $failures {; }]"
  exit 1
}
