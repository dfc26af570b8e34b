source [file join [file dirname [info script]] setup.tcl]

# The extraction takes the router's patches off the wires in memory, so it runs in a session of its own and the
# ECO stage reads only its SPEF.
read_checkpoint $route_db
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/8_route.spef
