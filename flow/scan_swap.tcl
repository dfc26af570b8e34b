source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $pdn_db

set db [ord::get_db]
set block [ord::get_db_block]
set scan_master [$db findMaster SDFHx1_ASAP7_75t_L]
set inverter_master [$db findMaster INVx2_ASAP7_75t_L]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# FLOP CLASSES
set swapped {}
set inverted {}
set left_out {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} $master_name]} {
    continue
  }
  if {[regexp {^DFFHQNx[0-9]+_} $master_name]} {
    lappend swapped $inst
  } elseif {[regexp {^DFFHQx[0-9]+_} $master_name]} {
    lappend inverted $inst
  } elseif {![regexp {^(SDF|ICG)} $master_name]} {
    lappend left_out [list [$inst getName] $master_name]
  }
}

# SWAP
# SDFHx1 has QN only. A DFFHQN keeps its polarity, and a DFFHQ gets an inverter on its output. Until the chains are
# stitched after placement, SI takes the flop's own output so that no input floats.
proc swap_to_scan {inst output_pin} {
  global block scan_master inverter_master scan_enable
  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm $output_pin] getNet]
  odb::dbInst_destroy $inst

  set flop [odb::dbInst_create $block $scan_master $name]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm D] connect $data
  [$flop findITerm SE] connect $scan_enable
  if {$output_pin eq "QN"} {
    set inverted_output $output
  } else {
    set inverted_output [odb::dbNet_create $block "${name}_qn"]
    set inverter [odb::dbInst_create $block $inverter_master "${name}_q_inverter"]
    [$inverter findITerm A] connect $inverted_output
    [$inverter findITerm Y] connect $output
  }
  [$flop findITerm QN] connect $inverted_output
  [$flop findITerm SI] connect $inverted_output
}

foreach inst $swapped {
  swap_to_scan $inst QN
}
foreach inst $inverted {
  swap_to_scan $inst Q
}
global_connect

# REPORT
set report [open $reports_dir/scan_swap.txt w]
puts $report "swapped_to_SDFHx1  [expr {[llength $swapped] + [llength $inverted]}]"
puts $report "with_q_inverter    [llength $inverted]"
puts $report "left_out           [llength $left_out]"
foreach entry [lsort -index 0 $left_out] {
  puts $report [format "  %-60s %s" {*}$entry]
}
close $report

write_db $scan_db
