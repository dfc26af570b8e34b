source [file join [file dirname [info script]] setup.tcl]

read_checkpoint $floorplan_db

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# STANDARD CELL GRID
set m5_pitch 5.4
set m8_width 1.6
set m8_pitch 10.8
set m9_width 1.6
set m9_pitch 21.6
set stack_rows 8

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing [expr {$m8_pitch / 2.0 - $m8_width}] \
  -pitch $m8_pitch -offset 2.7
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# Every M5 to M8 stack lands a pad on M6, and a pad as tall as the M8 strap would block 27 M6 tracks over the
# macro bands, where M6 is the only east-west layer. Eight cuts in y keep each pad near 0.6 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $stack_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The SRAM supply pins are M4 stripes over the whole macro, so the M5 straps of the core grid cross them.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x64 fakeram7_128x64 fakeram7_256x32} \
  -orient {R0 MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# SUPPLY CHECK
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FREE M6 OVER THE MACRO BANDS
# A long east-west route over a band is lost on any M6 track that a via pad crosses, so a track counts as blocked
# when a supply shape on M6 comes within spacing of it anywhere over the band. Pads are wider than 0.033 um, for
# which the spacing table asks 0.072 um.
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set m6 [[ord::get_db_tech] findLayer M6]
set m6_reach [expr {round((0.072 + [$m6 getWidth] / 2.0 / $dbu) * $dbu)}]
set m6_tracks [[$block findTrackGrid $m6] getGridY]

set core [$block getCoreArea]
set bands {}
foreach side {north south} {
  set lx {}
  set ux {}
  set ly {}
  set uy {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set above [expr {[$box yMin] + [$box yMax] > [$core yMin] + [$core yMax]}]
    if {$above == ($side eq "north")} {
      lappend lx [$box xMin]
      lappend ux [$box xMax]
      lappend ly [$box yMin]
      lappend uy [$box yMax]
    }
  }
  dict set bands $side [list [tcl::mathfunc::min {*}$lx] [tcl::mathfunc::min {*}$ly] \
    [tcl::mathfunc::max {*}$ux] [tcl::mathfunc::max {*}$uy]]
}

set pads {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
        if {[[$via getBottomLayer] getName] ne "M6" && [[$via getTopLayer] getName] ne "M6"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}

set m6_report {}
dict for {side band} $bands {
  lassign $band band_lx band_ly band_ux band_uy
  set total 0
  set blocked 0
  foreach track $m6_tracks {
    if {$track < $band_ly || $track > $band_uy} {
      continue
    }
    incr total
    foreach pad $pads {
      lassign $pad lx ly ux uy
      if {$ux > $band_lx && $lx < $band_ux && $track + $m6_reach > $ly && $track - $m6_reach < $uy} {
        incr blocked
        break
      }
    }
  }
  lappend m6_report [format "%-6s band %8.3f %8.3f %8.3f %8.3f  tracks %4d  blocked %4d  free %.3f" $side \
    [um $band_lx] [um $band_ly] [um $band_ux] [um $band_uy] $total $blocked [expr {double($total - $blocked) / $total}]]
}

# REPORT
set report [open $reports_dir/pdn.txt w]
puts $report "m5 straps        width 0.12 pitch $m5_pitch"
puts $report "m8 straps        width $m8_width pitch $m8_pitch"
puts $report "m5_m8_stack_rows $stack_rows"
puts $report "m9 straps        width $m9_width pitch $m9_pitch"
puts $report ""
puts $report [join $m6_report "\n"]
close $report

write_db $pdn_db
