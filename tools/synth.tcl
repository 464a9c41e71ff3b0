# Guava-PRACH synthesis

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set lib_dir $::env(SYNTH_LIB_DIR)
file mkdir $out/reports

set_thread_count $::env(SYNTH_THREADS)

# Read the SS cells in all three flavours, then the macros
foreach vt {LVT RVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64} {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(SYNTH_TECH_LEF)
read_lef $::env(SYNTH_CELL_LEF)

# Bar cells that the layout must not see
# DFFHQx4 has no scan twin, and scan cells come in only with the swap after the floorplan.
# Flops, latches and clock gates stay in LVT, with the clock tree.
set_dont_use [list {*x1p*_ASAP7*} {*xp*_ASAP7*} {DFFHQx4_*} {DFFLQx4_*} {SDF*} {ICG*} \
  {DFF*_ASAP7_75t_R} {DFF*_ASAP7_75t_SL} {DHL*_ASAP7_75t_R} {DHL*_ASAP7_75t_SL} \
  {DLL*_ASAP7_75t_R} {DLL*_ASAP7_75t_SL}]

# Read the RTL
set sources [split [string trim [read [open $::env(SYNTH_SOURCES)]]] \n]
read_rtl -top $top -include [file dirname [lindex $sources 0]] {*}$sources

# Keep the registers as written
# The RTL duplicates registers to bound fanout, and the copies must survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Copy registers above the given fanout, when asked
if {$::env(SYNTH_COPY_FANOUT) > 0} {
  set_register_copies -max_fanout $::env(SYNTH_COPY_FANOUT)
}

# Keep the units apart, so that the layout can name their cells
# Keeping every module instead left constants unfolded at the table borders, with four times
# the cells.
set_keep_hierarchy {guava_ingest guava_rotator guava_ifft guava_power guava_search guava_capture
  guava_canceller guava_sequencer guava_detect guava_registers guava_bridge guava_bank_select}

# Constraints of the functional mode
set ::env(SIGNOFF_MODE) func
read_sdc -read_dir $::env(SYNTH_SDC_DIR) $::env(SYNTH_SDC)

# Keep every instantiated clock gate, the always-enabled ones too
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
puts "synthesis: [llength $gates] clock gates kept"
if {[llength $gates]} {
  set_dont_touch $gates
}

# Price the leakier flavours, which holds the SLVT share down
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

synthesize -effort $::env(SYNTH_EFFORT) -stages $out/stages

# Write the netlist and reports
write_netlist -flat -paths $out/$top.v
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells_by_module.txt
report_cell_usage -flat > $out/reports/cells.txt
report_estimate > $out/reports/estimate.txt
report_checks -path_count 20 > $out/reports/paths.txt
report_memories > $out/reports/memories.txt
report_self_check > $out/reports/self_check.txt
write_register_record -flat $out/reports/registers.tsv

# Count cells and area by unit
set units {}
set area {}
foreach cell [get_cells *] {
  set unit [lindex [split [get_full_name $cell] ./] 0]
  if {![string match u_* $unit]} {
    set unit top
  }
  dict incr units $unit
  set sum [expr {[dict exists $area $unit] ? [dict get $area $unit] : 0.0}]
  dict set area $unit [expr {$sum + [get_property $cell area]}]
}
set report [open $out/reports/cells_by_unit.txt w]
puts $report [format "%-22s %8s %10s" unit cells area_um2]
foreach unit [lsort [dict keys $units]] {
  puts $report [format "%-22s %8d %10.1f" $unit [dict get $units $unit] [dict get $area $unit]]
}
close $report
write_hints $out/hints
puts "synthesis: netlist $out/$top.v"
