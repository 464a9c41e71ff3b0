# Global route, with timing repair on the routes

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
  -congestion_report_file $out/congestion_first.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max > $out/first_slack.txt
report_tns -max >> $out/first_slack.txt
report_worst_slack -min >> $out/first_slack.txt
report_tns -min >> $out/first_slack.txt
puts "global route: before repair [read [open $out/first_slack.txt]]"

# Repair on the global routes, then route the changed nets again
# Setup on the placement estimate (R13: +16 ps) fell to -169 ps on the routes, most of it on
# long nets into the memories; the repair sees the routed lengths and layers.
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
global_route -start_incremental
# Hold into the memories is repaired on the extracted routes (see memory_input_pins)
set_false_path -hold -to [memory_input_pins]
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
join_bank_region
detailed_placement
global_route -end_incremental -congestion_report_file $out/congestion.rpt
write_guides $out/route.guide
puts "global route: cells from $cells_before to [llength [$block getInsts]]"

# Report the timing on the routes
estimate_parasitics -global_routing
report_clock_skew -setup -corner slow > $out/skew.txt
report_clock_skew -hold -corner fast >> $out/skew.txt
report_worst_slack -max > $out/slack.txt
report_tns -max >> $out/slack.txt
report_worst_slack -min >> $out/slack.txt
report_tns -min >> $out/slack.txt
report_design_area >> $out/slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
puts [read [open $out/skew.txt]]
puts [read [open $out/slack.txt]]

write_db $out/global_route.odb
write_def $out/global_route.def
puts "global route: wrote $out/global_route.odb"
