# Global route

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 1
open_corner_checkpoint $::env(FLOW_IN)

# Reserve room on each layer
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route
global_route -congestion_iterations $route_overflow_iterations \
  -congestion_report_file $out/congestion.rpt -verbose
write_guides $out/route.guide

# Report the timing on the routes
estimate_parasitics -global_routing
report_clock_skew -setup -corner slow > $out/skew.txt
report_clock_skew -hold -corner fast >> $out/skew.txt
report_worst_slack -max > $out/slack.txt
report_tns -max >> $out/slack.txt
report_worst_slack -min >> $out/slack.txt
report_tns -min >> $out/slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
puts [read [open $out/skew.txt]]
puts [read [open $out/slack.txt]]

write_db $out/global_route.odb
write_def $out/global_route.def
puts "global route: wrote $out/global_route.odb"
