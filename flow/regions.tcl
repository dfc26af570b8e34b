set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SECTIONS OF THE CORE
# The section edges are the faces of the macro columns, so the regions move with the floorplan.
set ways_x {}
set tables_x {}
set slot_columns {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[$master getName] eq "fakeram_256x64"} {
    lappend ways_x [$box xMin]
  } elseif {[string match *slot* [$inst getName]]} {
    lappend slot_columns [list [$box xMin] [$box xMax]]
  } else {
    lappend tables_x [$box xMin]
  }
}
set slot_columns [lsort -unique -integer -index 0 $slot_columns]
if {[llength $ways_x] == 0 || [llength $tables_x] == 0 || [llength $slot_columns] < 2} {
  error "macro columns not found"
}

# The slot gap is the widest space between two slot columns.
set gap {0 0}
foreach west [lrange $slot_columns 0 end-1] east [lrange $slot_columns 1 end] {
  if {[lindex $east 0] - [lindex $west 1] > [lindex $gap 1] - [lindex $gap 0]} {
    set gap [list [lindex $west 1] [lindex $east 0]]
  }
}

# The port budgets hold the first and last payload ranks within 10 um of the pins.
set core [$block getCoreArea]
set die [$block getDieArea]
set pin_reach [expr {round(10.0 * $dbu)}]
set west_edge_x [expr {[$die xMin] + $pin_reach}]
set east_edge_x [expr {[$die xMax] - $pin_reach}]
set ways_lx [tcl::mathfunc::min {*}$ways_x]
set tables_lx [tcl::mathfunc::min {*}$tables_x]
set slots_lx [lindex $slot_columns 0 0]
set slots_ux [tcl::mathfunc::max {*}[lmap column $slot_columns {lindex $column 1}]]
set east_middle_x [expr {($slots_ux + $east_edge_x) / 2}]

set sections [dict create \
  west_edge [list [$core xMin] $west_edge_x] \
  west_zone [list $west_edge_x $ways_lx] \
  ways [list $ways_lx $tables_lx] \
  tables [list $tables_lx $slots_lx] \
  west_pair [list $slots_lx [lindex $gap 0]] \
  gap $gap \
  east_pair [list [lindex $gap 1] $slots_ux] \
  east_zone [list $slots_ux $east_edge_x] \
  east_zone_west [list $slots_ux $east_middle_x] \
  east_zone_east [list $east_middle_x $east_edge_x] \
  east_edge [list $east_edge_x [$core xMax]]]

# REGIONS
# Both placers keep every other cell out of a region, whatever its type, so a region is a comb of single rows
# across its section. Row r belongs to it when r modulo 12 is one of its lanes. The rows between the lanes stay
# free for the logic, the repair buffers and the clock tree.
#
# Global placement holds the registers of a region to the bounding box of its rows and ignores any macro inside
# that box, so a region never spans a macro column. The payload ranks follow each other from west to east, one
# section each, which also keeps every bit moving east from rank to rank.
set period 12
set regions {
  port_in  {west_edge {0 2 3 5 7 8 10}}
  status   {west_zone {0 2 4 7 9}}
  rank_2   {ways {0 2 4 6 8 10}}
  rank_3   {tables {1 5 9}}
  rank_4   {west_pair {0 2 4 6 8 10}}
  rank_5   {gap {1 5 9}}
  rank_6   {east_pair {0 2 4 6 8 10}}
  rank_7   {east_zone_west {2 8}}
  rank_8   {east_zone_east {2 8}}
  drain    {east_zone {5}}
  port_out {east_edge {0 2 3 5 7 8 10}}
}

set stations {
  port_in  {gate ingress.gate.gate names {credit_out\[\d\]}}
  status   {names {status_queue\..*|status_data\[\d+\]|status_valid|(drain\.|status_queue\.)?grant}}
  rank_2   {gate station_2.gate.gate}
  rank_3   {gate station_3.gate.gate}
  rank_4   {gate station_4.gate.gate}
  rank_5   {gate station_5.gate.gate gate range.north_gate.gate gate range.south_gate.gate
            names {range\.gen_slot\[([0-3]|[89]|1[01])\]\.(hit|denied)}
            names {(decision\.)?(range_fail_6|translate_ok_6|enable_5|translate_5|bound_match_5|stream_ok_5)}
            names {credit\.(station_credit\[\d\]|carry\[\d\])}}
  rank_6   {gate station_6.gate.gate names {range\.gen_slot\[([4-7]|1[2-5])\]\.(hit|denied)}}
  rank_7   {gate station_7.gate.gate}
  rank_8   {gate station_8.gate.gate}
  drain    {names {a_valid|a_response|a_data\[\d+\]}
            names {(drain\.)?(rec_valid|rec_retire|rec_interface\[\d\]|rec_state\[\d\])|completion\[([0-6]|3[23])\]}
            names {drain\.(blocked\[\d+\]|state\[\d+\]\[\d\])}}
  port_out {gate egress.gate.gate names {credit\.(credit_captured\[\d\]|own_captured)}}
}

# COMBS
set min_width [expr {round(1.0 * $dbu)}]
foreach {name lanes} $regions {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  set boxes 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
    set lane [expr {(([$row_box yMin] - [$core yMin]) / $row_height) % $period}]
    foreach {section section_lanes} $lanes {
      if {$lane ni $section_lanes} {
        continue
      }
      lassign [dict get $sections $section] section_lx section_ux
      set origin [$row_box xMin]
      set lx [expr {max($origin, $origin + ($section_lx - $origin + $site_width - 1) / $site_width * $site_width)}]
      set ux [expr {min([$row_box xMax], $origin + ($section_ux - $origin) / $site_width * $site_width)}]
      if {$ux - $lx >= $min_width} {
        odb::dbBox_create $region $lx [$row_box yMin] $ux [$row_box yMax]
        incr boxes
      }
    }
  }
  if {$boxes == 0} {
    error "region $name has no rows"
  }
}

# MEMBERS
# Only registers join a region. Synthesis names a flop after a net that it drives, so a name is matched without
# its escapes and its cell suffix.
proc gated_flops {block gate_name} {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "clock gate $gate_name not found"
  }
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] isSequential]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $flops
}

set flop_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    lappend flop_names [list [lindex [split [string map {\\ {}} [$inst getName]] \$] 0] $inst]
  }
}

set region_report {}
foreach {name selectors} $stations {
  set group [odb::dbGroup_create [$block findRegion $name] $name]
  set flops {}
  foreach {kind key} $selectors {
    if {$kind eq "gate"} {
      lappend flops {*}[gated_flops $block $key]
    } else {
      foreach entry $flop_names {
        if {[regexp "^($key)\$" [lindex $entry 0]]} {
          lappend flops [lindex $entry 1]
        }
      }
    }
  }
  if {[llength $flops] == 0} {
    error "region $name has no registers"
  }

  set area 0
  foreach inst [lsort -unique $flops] {
    if {[$inst getGroup] ne "NULL"} {
      error "[$inst getName] is claimed by regions [[$inst getGroup] getName] and $name"
    }
    $group addInst $inst
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  set region_area 0
  set region_lx [$core xMax]
  set region_ux [$core xMin]
  foreach box [[$block findRegion $name] getBoundaries] {
    set region_area [expr {$region_area + double([$box getDX]) * [$box getDY]}]
    set region_lx [expr {min($region_lx, [$box xMin])}]
    set region_ux [expr {max($region_ux, [$box xMax])}]
  }
  lappend region_report [format "  %-9s x %6.2f to %6.2f  %5d registers %6.1f um2 in %6.1f um2 of rows (%.2f)" \
    $name [expr {double($region_lx) / $dbu}] [expr {double($region_ux) / $dbu}] [llength [$group getInsts]] \
    [expr {$area / $dbu / $dbu}] [expr {$region_area / $dbu / $dbu}] [expr {$area / $region_area}]]
}
puts "regions\n[join $region_report \n]"
