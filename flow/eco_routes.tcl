# ECO ROUTING
# A post-route edit is routed again only where it changed a net, or where a new or resized cell moved the access
# points of a kept cell in its row, because a kept wire whose via then lands on none of them stops the incremental
# route (DRT-1231). Once pin_access has run, the incremental global route deletes the routed wire of every net, so
# the wires are held off their nets from each pin_access until the global route is done.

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

proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [net_signature $net]
    }
  }
  return $signatures
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc hold_wires {} {
  set wires [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $wire detach
      dict set wires [$net getName] $wire
    }
  }
  return $wires
}

proc restore_wires {wires} {
  set block [ord::get_db_block]
  dict for {name wire} $wires {
    $wire attach [$block findNet $name]
  }
}

proc access_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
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

# Before the edits: access points found with every wire held, and the incremental global route opened.
proc open_eco_routes {} {
  set held_wires [hold_wires]
  pin_access
  restore_wires $held_wires
  set access_before [access_signatures]
  global_route -start_incremental
  return $access_before
}

# The router can stop on a kept net whose wire meets one of its pins in a routing window that holds none of that
# pin's access points (DRT-1231). The net named in the message then loses its wire and is routed from its guide in
# the next attempt. Returns the nets treated so.
proc route_detailed {drc_report} {
  set block [ord::get_db_block]
  set rerouted {}
  while {1} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1} message]
    set output [utl::teeStringEnd]
    if {!$failed} {
      return $rerouted
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin] || [llength $rerouted] == 4} {
      error "route_detailed: $message"
    }
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
    if {[lsearch -exact $rerouted [$net getName]] >= 0 || [$net getWire] eq "NULL"} {
      error "route_detailed: $pin stops the router again"
    }
    odb::dbWire_destroy [$net getWire]
    lappend rerouted [$net getName]
    puts "route_detailed: $pin has no access point in its routing window, [$net getName] is routed again"
  }
}

# After the edits: new and resized cells are legalized with every other cell locked, and the changed nets and
# those whose access points moved lose their wires and are routed again. Returns the number of such nets and the
# nets that the detailed route had to take up again.
proc route_eco_changes {signatures masters access_before congestion_report drc_report} {
  set block [ord::get_db_block]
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

  set held_wires [hold_wires]
  pin_access
  set access_after [access_signatures]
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
  global_route -end_incremental -allow_congestion -congestion_report_file $congestion_report
  restore_wires $held_wires
  set rerouted [route_detailed $drc_report]

  filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL \
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
  check_placement -verbose
  global_connect
  return [list $changed_nets $rerouted]
}
