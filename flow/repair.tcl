# Timing repair

source [file join [file dirname [info script]] settings.tcl]
set out $::env(FLOW_OUT)
file mkdir $out

open_checkpoint $::env(FLOW_IN)
estimate_parasitics -placement

# Put a buffer on every port
buffer_ports -inputs -outputs

# Buffer the long nets, scan enable among them
# The layout constraints leave scan_en free, so its net gets a buffer tree here.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin

# Legalize, then repair setup in the functional mode on the legal wires
# Repair on the global placement lost its gains when legalization moved cells by tens of um.
join_bank_region
detailed_placement
repair_timing -setup -setup_margin $repair_setup_margin

estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area

write_db $out/repaired.odb
puts "repair: wrote $out/repaired.odb"
