source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] rvt_buffers.tcl]

# One corner a session (FLOW_CORNERS). With several corners loaded the model takes its arcs across them, so the
# fast view would get the slow clock-to-output times and lose its hold checks.
set corner [lindex $corners 0]
if {[llength $corners] != 1} {
  error "views: name exactly one corner in FLOW_CORNERS"
}

set views_db $final_db
if {[info exists ::env(VIEWS_DB)]} {
  set views_db $::env(VIEWS_DB)
}
set views_spef $build_dir/final.spef
if {[info exists ::env(VIEWS_SPEF)]} {
  set views_spef $::env(VIEWS_SPEF)
}
set views_dir $build_dir/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
file mkdir $views_dir

read_checkpoint $views_db

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $views_dir/tdi_lock.lef

# PARASITICS
# The kit has one set of extraction rules, so the one SPEF serves every corner.
read_spef $views_spef

# CONSTRAINTS
# The model is made from undriven inputs. write_timing_model adds the clock port's driving cell to every arc and an
# input's own to its setup and hold, and set_driving_cell has no undo, so the SDC is read with it switched off.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
read_sdc $func_sdc
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# TIMING MODEL
set liberty_file $views_dir/tdi_lock_$corner.lib
write_timing_model -library_name tdi_lock_$corner -cell_name tdi_lock $liberty_file

# LIBERTY FIXES
# write_timing_model gives the summed area of the instances and writes the supply ports as plain inputs. The area
# is set to the outline, which the block takes at the top, and VDD and VSS become supply pins at the corner voltage.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline_area [format %.3f [expr {double([$die dx]) * [$die dy] / ($dbu * $dbu)}]]

set stream [open $liberty_file r]
set liberty [read $stream]
close $stream

set fixes 0
incr fixes [regsub {area : [0-9.]+} $liberty "area : $outline_area" liberty]
incr fixes [regsub {(nom_voltage +: ([0-9.]+);\n)} $liberty "\\1  voltage_map (VDD, \\2);\n  voltage_map (VSS, 0.0);\n" liberty]
foreach {supply type} {VDD primary_power VSS primary_ground} {
  set pattern [format {pin\("%s"\) \{[^\}]*\}} $supply]
  set supply_pin [format "pg_pin(\"%s\") {\n      voltage_name : %s;\n      pg_type : %s;\n    }" $supply $supply $type]
  incr fixes [regsub $pattern $liberty $supply_pin liberty]
}
if {$fixes != 4} {
  error "views: $liberty_file does not have the expected area, voltage and supply entries"
}

set stream [open $liberty_file w]
puts -nonewline $stream $liberty
close $stream
