# Sourced by place.tcl after global placement, with the block open.

set block [ord::get_db_block]
set chain_count 8
set turns_per_chain 4           ;# even, so every chain comes back to the west edge

# SCAN FLOPS BY LOCATION
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
if {[llength $flops] < $chain_count} {
  error "only [llength $flops] scan flops to stitch"
}

# Equal shares of the flops sorted by y, so lengths differ by one at most.
proc share {items count index} {
  set total [llength $items]
  set first [expr {$index * $total / $count}]
  set last [expr {($index + 1) * $total / $count - 1}]
  return [lrange $items $first $last]
}

# CHAIN ORDER
# Chain k takes the k-th band from the south and runs through it in strips, east on the first and west on the
# next, so that it starts and ends next to its own pins on the west edge.
set chains {}
set by_y [lsort -integer -index 2 $flops]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set band [share $by_y $chain_count $chain]
  set order {}
  for {set turn 0} {$turn < $turns_per_chain} {incr turn} {
    set strip [share $band $turns_per_chain $turn]
    set direction [expr {$turn % 2 ? "-decreasing" : "-increasing"}]
    lappend order {*}[lmap entry [lsort -integer -index 1 $direction $strip] {lindex $entry 0}]
  }
  lappend chains $order
}

# SCAN OUT PORTS
# The ports were tied low in the netlist. Each is taken off its tie net, and a tie or buffer left without a load
# is removed with its net.
proc release_port {port} {
  global block
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads} {
      break
    }
    set driver_net "NULL"
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          set driver_net [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $driver_net
  }
}

# STITCH
set report [open $reports_dir/scan_chains.txt w]
puts $report [format "%-5s %6s %6s  %-48s %-48s" chain length parity first last]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]

  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }

  set previous $in_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  set out_port [$block findBTerm "scan_out\[$chain\]"]
  release_port $out_port
  $out_port connect $previous

  # Every SDFH flop inverts, so scan_out shows scan_in inverted when the length is odd.
  set length [llength $order]
  puts $report [format "%-5d %6d %6d  %-48s %-48s" $chain $length [expr {$length % 2}] \
    [string map {\\ {}} [[lindex $order 0] getName]] [string map {\\ {}} [[lindex $order end] getName]]]
}
close $report
