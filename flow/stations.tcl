# Sourced by place.tcl after the first global placement, with the block open.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc to_um {value} {
  return [expr {double($value) / $::dbu}]
}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

# SECTION EDGES
# Macros that overlap in x stand in one column. The ways, the two tables and the slot pairs give the edges.
proc columns_of {boxes} {
  set columns {}
  foreach box [lsort -real -index 0 $boxes] {
    lassign $box lx ux
    if {[llength $columns] > 0 && $lx < [lindex $columns end 1]} {
      lset columns end 1 [expr {max([lindex $columns end 1], $ux)}]
    } else {
      lappend columns [list $lx $ux]
    }
  }
  return $columns
}

set way_boxes {}
set table_boxes {}
set slot_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set span [list [to_um [$box xMin]] [to_um [$box xMax]]]
  switch -- [$master getName] {
    fakeram_256x64 {
      lappend way_boxes $span
    }
    fakeram7_256x32 {
      lappend table_boxes $span
    }
    default {
      if {[regexp -nocase {context|ctx} [$inst getName]]} {
        lappend table_boxes $span
      } else {
        lappend slot_boxes $span
      }
    }
  }
}
set way_columns [columns_of $way_boxes]
set table_columns [columns_of $table_boxes]
set slot_columns [columns_of $slot_boxes]
if {[llength $way_columns] != 2 || [llength $table_columns] != 2 || [llength $slot_columns] != 4} {
  error "stations: expected 2 way, 2 table and 4 slot columns, found\
    [llength $way_columns], [llength $table_columns] and [llength $slot_columns]"
}

proc channel_centre {columns first} {
  return [expr {([lindex $columns $first 1] + [lindex $columns [expr {$first + 1}] 0]) / 2.0}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_lx [to_um [$core xMin]]
set core_ux [to_um [$core xMax]]
set ways_west [lindex $way_columns 0 0]
set slots_west [lindex $slot_columns 0 0]
set gap_west [lindex $slot_columns 1 1]
set gap_east [lindex $slot_columns 2 0]
set slots_east [lindex $slot_columns 3 1]
set way_channel [channel_centre $way_columns 0]
set table_channel [channel_centre $table_columns 0]

# The port budgets hold the first rank of an input and the last rank of an output within 10 um of the pins.
set west_strip [expr {[to_um [$die xMin]] + 10.0}]
set east_strip [expr {[to_um [$die xMax]] - 10.0}]
set east_half [expr {($slots_east + $east_strip) / 2.0}]

# STATUS QUEUE
set queue_range [list $core_lx $slots_west]

# STATION RANGES
# Payload ranks take consecutive parts of their bus plan regions, so that every bit runs west to east. Rank 5
# keeps out of the west slot pair, whose central channel overflowed in global routing with it there (placements
# P11a and P11b). The other stations keep their bus plan regions.
set rank_ranges [list \
  [list $core_lx $west_strip] \
  [list $west_strip $way_channel] \
  [list $way_channel $table_channel] \
  [list $table_channel $gap_west] \
  [list $gap_west $gap_east] \
  [list $gap_east $slots_east] \
  [list $slots_east $east_half] \
  [list $east_half $east_strip] \
  [list $east_strip $core_ux]]
set rank_gates [list ingress.gate.gate station_2.gate.gate station_3.gate.gate station_4.gate.gate \
  station_5.gate.gate station_6.gate.gate station_7.gate.gate station_8.gate.gate egress.gate.gate]

set west_pair_slots {([0-3]|[89]|1[01])}
set east_pair_slots {([4-7]|1[2-5])}
set named_stations [list \
  [list {range\.gen_slot\[WEST\]\.(hit|denied)} $slots_west $gap_east] \
  [list {range\.gen_slot\[EAST\]\.(hit|denied)} $gap_west $slots_east] \
  [list {(decision\.)?(range_fail_6|translate_ok_6|enable_5|translate_5|bound_match_5|stream_ok_5)} \
    $slots_west $slots_east] \
  [list {drain\.(blocked\[\d+\]|state\[\d+\]\[\d\])} $slots_east $core_ux] \
  [list {a_valid|a_response|a_data\[\d+\]} $slots_east $core_ux] \
  [list {(drain\.)?(rec_valid|rec_retire|rec_interface\[\d\]|rec_state\[\d\])|completion\[([0-6]|3[23])\]} \
    $slots_east $core_ux] \
  [list {status_queue\..*|status_data\[\d+\]|status_valid} {*}$queue_range] \
  [list {(drain\.|status_queue\.)?grant} {*}$queue_range] \
  [list {credit\.(credit_captured\[\d\]|own_captured)} $east_strip $core_ux] \
  [list {credit\.(station_credit\[\d\]|carry\[\d\])} $slots_west $gap_east] \
  [list {credit_out\[\d\]} $core_lx $west_strip]]
set gated_stations [list \
  [list range.north_gate.gate $slots_west $slots_east] \
  [list range.south_gate.gate $slots_west $slots_east]]

# REGISTERS
proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm D] ne "NULL"}]
}

# Flops behind a clock gate, across any clock buffers.
proc gated_flops {gate_name} {
  set gate [$::block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "stations: no clock gate $gate_name"
  }
  set flops {}
  set nets [list [[$gate findITerm GCLK] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "CLK" && [is_flop $inst]} {
        lappend flops $inst
      } elseif {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return $flops
}

# Each entry is a register with its range and whether the rank is spread over that range.
set moves {}
set taken [dict create]
foreach gate $rank_gates range $rank_ranges {
  foreach inst [gated_flops $gate] {
    lappend moves [list $inst {*}$range 1]
    dict set taken [$inst getId] 1
  }
}
foreach entry $gated_stations {
  lassign $entry gate lo hi
  foreach inst [gated_flops $gate] {
    lappend moves [list $inst $lo $hi 0]
    dict set taken [$inst getId] 1
  }
}
set patterns {}
foreach entry $named_stations {
  lassign $entry pattern lo hi
  set pattern [string map [list WEST $west_pair_slots EAST $east_pair_slots] $pattern]
  lappend patterns [list "^(?:$pattern)\$" $lo $hi]
}
foreach inst [$block getInsts] {
  if {[dict exists $taken [$inst getId]] || ![is_flop $inst]} {
    continue
  }
  set name [lindex [split [string map {\\ {}} [$inst getName]] {$}] 0]
  foreach entry $patterns {
    lassign $entry pattern lo hi
    if {[regexp $pattern $name]} {
      lappend moves [list $inst $lo $hi 0]
      break
    }
  }
}

# SITES
# Registers go on a grid of slots at a pitch that keeps them to a share of each row, so that the logic that
# feeds them still finds room beside them.
set register_width 0
foreach move $moves {
  set register_width [expr {max($register_width, [[[lindex $move 0] getMaster] getWidth])}]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pitch [expr {int(ceil($register_width / $register_share / $site_width)) * $site_width}]

set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set box [$inst getBBox]
    dict lappend taps [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

set row_slots [dict create]
set row_orient [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_lx [$box xMin]
  set y [$box yMin]
  dict set row_orient $y [$row getOrient]
  set blocked {}
  if {[dict exists $taps $y]} {
    set blocked [lsort -integer -index 0 [dict get $taps $y]]
  }
  set x $row_lx
  set slots {}
  while {$x + $register_width <= [$box xMax]} {
    set next_free $x
    foreach span $blocked {
      lassign $span tap_lx tap_ux
      if {$x < $tap_ux && $x + $register_width > $tap_lx} {
        set next_free [expr {$row_lx + (($tap_ux - $row_lx + $site_width - 1) / $site_width) * $site_width}]
      }
    }
    if {$next_free == $x} {
      lappend slots $x
      set x [expr {$x + $pitch}]
    } else {
      set x $next_free
    }
  }
  if {[llength $slots] > 0} {
    dict lappend row_slots $y {*}$slots
  }
}
set row_ys [lsort -integer [dict keys $row_slots]]
foreach y $row_ys {
  dict set row_slots $y [lsort -integer [dict get $row_slots $y]]
}

# TARGETS
# A payload rank is spread over its range in the order of its first placement. Any other register is drawn to
# the nearest point of its range.
set targets {}
set ranks {}
foreach move $moves {
  lassign $move inst lo hi spread
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$spread} {
    dict lappend ranks [list $lo $hi] [list $inst $x $y]
    continue
  }
  set target_x [expr {min(max($x, [to_dbu $lo]), [to_dbu $hi])}]
  lappend targets [list $inst $target_x $y [to_dbu $lo] [to_dbu $hi] [expr {abs($target_x - $x)}]]
}
# The spread follows the free sites, not x alone, or the part of a range that lies in a pin channel would pile
# its registers against the channel's edge (run P10c, global-route overflow at the edge of the west slot channel).
dict for {range members} $ranks {
  lassign $range lo hi
  set lo_dbu [to_dbu $lo]
  set hi_dbu [to_dbu $hi]
  set free_x {}
  foreach y $row_ys {
    foreach x [dict get $row_slots $y] {
      if {$x >= $lo_dbu && $x + $register_width <= $hi_dbu} {
        lappend free_x [expr {$x + $register_width / 2}]
      }
    }
  }
  set free_x [lsort -integer $free_x]
  set members [lsort -integer -index 1 $members]
  set count [llength $members]
  if {[llength $free_x] < $count} {
    error "stations: [llength $free_x] sites for $count registers between $lo and $hi um"
  }
  set index 0
  foreach member $members {
    lassign $member inst x y
    set target_x [lindex $free_x [expr {int(($index + 0.5) * [llength $free_x] / $count)}]]
    lappend targets [list $inst $target_x $y $lo_dbu $hi_dbu 0]
    incr index
  }
}

# Registers that are already in place choose first.
set targets [lsort -integer -index 5 $targets]

# ASSIGNMENT
# Nearest free slot by Manhattan distance whose register lies wholly inside the range. Rows are searched outward
# from the target until they lie farther away than the best slot found.
set used [dict create]
set moved 0
set worst 0
foreach target $targets {
  lassign $target inst target_x target_y lo hi
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  set best {}
  set best_distance {}
  set centre_row [lsearch -integer -sorted -bisect $row_ys [expr {$target_y - $height / 2}]]
  set below $centre_row
  set above [expr {$centre_row + 1}]
  while {$below >= 0 || $above < [llength $row_ys]} {
    set candidates {}
    if {$below >= 0} {
      lappend candidates [lindex $row_ys $below]
    }
    if {$above < [llength $row_ys]} {
      lappend candidates [lindex $row_ys $above]
    }
    set nearest_dy {}
    foreach y $candidates {
      set dy [expr {abs($y + $height / 2 - $target_y)}]
      if {$nearest_dy eq "" || $dy < $nearest_dy} {
        set nearest_dy $dy
      }
    }
    if {$best_distance ne "" && $nearest_dy >= $best_distance} {
      break
    }
    foreach y $candidates {
      set dy [expr {abs($y + $height / 2 - $target_y)}]
      set slots [dict get $row_slots $y]
      set start [lsearch -integer -sorted -bisect $slots [expr {$target_x - $width / 2}]]
      foreach step {-1 1} {
        set k [expr {$step < 0 ? $start : $start + 1}]
        while {$k >= 0 && $k < [llength $slots]} {
          set x [lindex $slots $k]
          set dx [expr {abs($x + $width / 2 - $target_x)}]
          if {$best_distance ne "" && $dx + $dy >= $best_distance} {
            break
          }
          if {$x >= $lo && $x + $width <= $hi && ![dict exists $used $y,$k]} {
            set best [list $y $k $x]
            set best_distance [expr {$dx + $dy}]
            break
          }
          incr k $step
        }
      }
    }
    incr below -1
    incr above
  }
  if {$best eq ""} {
    error "stations: no free slot for [$inst getName] between [to_um $lo] and [to_um $hi] um"
  }
  lassign $best y k x
  dict set used $y,$k 1
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr moved
  set worst [expr {max($worst, $best_distance)}]
}
set station_registers [lmap target $targets {lindex $target 0}]
puts [format "stations: %d registers fixed in their ranges, pitch %.3f um, farthest %.1f um from its target" \
  $moved [to_um $pitch] [to_um $worst]]
