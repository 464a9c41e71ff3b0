# Detailed route

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 1
open_corner_checkpoint $::env(FLOW_IN)
set_thread_count $route_threads

# Route on the global routes' guides
detailed_route -output_drc $out/drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1] \
  -verbose 1

# Save before extraction, which drops the router's patches
write_db $out/routed.odb
puts "detailed route: wrote $out/routed.odb"
