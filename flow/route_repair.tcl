# Timing repair on the routes

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 1
open_corner_checkpoint $::env(FLOW_IN)

# Repair on extracted wires where the tool offers it
if {[llength [info commands flow_repair_routed]]} {
  flow_repair_routed $platform_dir/rcx_patterns.rules $route_setup_margin_final $hold_margin_final $route_threads
} else {
  puts "route repair: no repair on routes in this tool, routes kept as they are"
}

# Save before extraction, which drops the router's patches
write_db $out/repaired.odb
puts "route repair: wrote $out/repaired.odb"
