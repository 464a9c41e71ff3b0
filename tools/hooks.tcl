# Place-and-route hooks

# Repair timing on the extracted routes
# The tool's own command repairs, routes again and extracts in rounds, and takes back a round
# that made timing worse. Its first round also gives spare setup slack back for area and
# leakage, which took the SLVT share from 9.3% to 4.1% on R21's database.
proc flow_repair_routed {rules setup_margin hold_margin route_threads} {
  set_thread_count $route_threads
  repair_routed_timing -rounds 3 -recover -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules]
}

# Extract the routes for the timer
# The place-and-route tool hands an extraction to its timer only when asked; without that, the
# timing after routing read wires from no estimate at all (R37: 55.1 ps there, 33.9 ps with it).
proc flow_extract {rules} {
  extract_parasitics -for_timing -ext_model_file $rules
}
