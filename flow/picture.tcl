source [file join [file dirname [info script]] setup.tcl]

# The picture is taken from the checkpoint named by PICTURE_DB, and written where PICTURE_PNG says.
read_checkpoint $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set ::env(QT_QPA_PLATFORM) offscreen
save_image -area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]] -width 1200 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_PNG)
