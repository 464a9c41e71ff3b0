# Clock tree

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

set ::clock_tree_built 0
open_corner_checkpoint $::env(FLOW_IN)

# Open the pin channels to the trees and the repairs
# The channels' partial blockages keep the logic out of them through placement. The legalizer
# takes them for full blockages, so that, left in place, they also kept every clock and hold
# buffer of the memories out of the channels: in R74 the clock reached u_residual0 at 388.5 ps
# at SS, 52 ps after every register, and the hand-off views missed output hold budgets at FF
# by up to 30.5 ps. Opened here (R80), the latest arrival was 336.4 ps and the views passed.
set channel_blockages {}
foreach blockage [[ord::get_db_block] getBlockages] {
  if {abs([$blockage getMaxDensity] - $channel_max_density) < 0.01} {
    lappend channel_blockages $blockage
  }
}
foreach blockage $channel_blockages {
  odb::dbBlockage_destroy $blockage
}
puts "clock tree: [llength $channel_blockages] pin channels opened"

# Build the trees
# The memories stay sinks of the tree builder. Taken off before the tree and hung on the
# register tree after it, they cost 6,600 to 14,900 hold buffers against 4,700, because no
# ungated leaf lies within 40 um of them and the long clock wires made them late.
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_max_skew

# Time with the tree
# Sourcing the constraints again moves the port budgets onto the tree's mean arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
report_worst_slack -max > $out/tree_slack.txt
report_worst_slack -min >> $out/tree_slack.txt
puts "clock tree: before repair [read [open $out/tree_slack.txt]]"

# Repair setup, then hold at the fast corner
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]
# Hold into the memories is repaired on the extracted routes (see memory_input_pins)
set_false_path -hold -to [memory_input_pins]
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
set hold_buffers 0
foreach inst [$block getInsts] {
  if {[string match hold* [$inst getName]]} {
    incr hold_buffers
  }
}

# Legalize and check
join_bank_region
detailed_placement
check_placement -verbose

# Report the clocks and timing
estimate_parasitics -placement
report_clock_skew -setup -corner slow > $out/skew.txt
report_clock_skew -hold -corner fast >> $out/skew.txt
report_clock_latency -corner slow > $out/latency.txt
report_clock_latency -corner fast >> $out/latency.txt
report_worst_slack -max > $out/slack.txt
report_tns -max >> $out/slack.txt
report_worst_slack -min >> $out/slack.txt
report_tns -min >> $out/slack.txt
report_design_area >> $out/slack.txt
puts "hold buffers: $hold_buffers, cells from $cells_before to [llength [$block getInsts]]"
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} > $out/setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {fanout capacitance slew} > $out/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $out/electrical.txt
puts [read [open $out/skew.txt]]
puts [read [open $out/slack.txt]]

write_db $out/clock_tree.odb
write_def $out/clock_tree.def
write_verilog $out/$design.v
puts "clock tree: wrote $out/clock_tree.odb"
