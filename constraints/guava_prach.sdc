# Guava-PRACH timing constraints

# Times are in ps and loads in fF, as in the kit's Liberty.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
} else {
  set mode func
}

source /opt/signoff/sdc.tcl

# core clock
if {$mode eq "shift"} {
  set core_period 10000
  set cfg_period 10000
  set cfg_setup_uncertainty 30
} else {
  set core_period 941
  set cfg_period 4000
  set cfg_setup_uncertainty 120
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# register clock
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
set_clock_uncertainty -setup $cfg_setup_uncertainty [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

# mode
# The layout flow reads these constraints in mode "layout": the functional clocks with scan_en
# free, so that the shift paths of the scan chains get hold repair along with the functional ones.
if {$mode eq "shift"} {
  # Hold scan_en high, because the chains shift in this mode.
  set_case_analysis 1 [get_ports scan_en]
} elseif {$mode ne "layout"} {
  # Hold scan_en low, because functional paths alone are timed here.
  set_case_analysis 0 [get_ports scan_en]
}

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory macros have a typical view only, so they carry 10% instead of 5%.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram_256x64 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# drivers and loads
set clock_ports [get_ports {core_clk cfg_clk}]
set data_inputs [lsearch -all -inline -not [all_inputs] [get_ports {core_clk cfg_clk}]]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $clock_ports
if {$mode eq "shift"} {
  set_load 5 [get_ports s_axis_tone_tready]
} else {
  set_load 3 [get_ports s_axis_tone_tready]
}
set_load 10 [get_ports m_axis_detection_*]
set_load 5 [get_ports {cfg_ack cfg_rdata* cfg_err cfg_irq scan_out*}]

# port budgets from the mean clock arrival
set core_outside [at_mean_arrival core_clk]
set cfg_outside [at_mean_arrival cfg_clk]

set tone_inputs [get_ports {s_axis_tone_tvalid s_axis_tone_tdata* s_axis_tone_tuser* s_axis_tone_tlast}]
set detection_inputs [get_ports m_axis_detection_tready]
set cfg_inputs [get_ports {cfg_req cfg_we cfg_addr* cfg_wdata*}]
set other_core_inputs [get_ports {core_rst_n scan_en scan_in*}]
set cfg_reset_input [get_ports cfg_rst_n]
set tone_outputs [get_ports s_axis_tone_tready]
set detection_outputs [get_ports {m_axis_detection_tvalid m_axis_detection_tdata* m_axis_detection_tlast}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata* cfg_err cfg_irq}]
set scan_outputs [get_ports scan_out*]

if {$mode eq "shift"} {
  set tone_budget 3000
  set detection_budget 3000
  set cfg_budget 3000
  set other_budget 3000
} else {
  set tone_budget 380
  set detection_budget 470
  set cfg_budget 1800
  set other_budget 470
}

set_input_delay {*}$core_outside -max $tone_budget $tone_inputs
set_input_delay {*}$core_outside -min 0 $tone_inputs
set_output_delay {*}$core_outside -max $tone_budget $tone_outputs
set_output_delay {*}$core_outside -min 0 $tone_outputs

set_input_delay {*}$core_outside -max $detection_budget $detection_inputs
set_input_delay {*}$core_outside -min 0 $detection_inputs
set_output_delay {*}$core_outside -max $detection_budget $detection_outputs
set_output_delay {*}$core_outside -min 0 $detection_outputs

set_input_delay {*}$cfg_outside -max $cfg_budget $cfg_inputs
set_input_delay {*}$cfg_outside -min 0 $cfg_inputs
set_output_delay {*}$cfg_outside -max $cfg_budget $cfg_outputs
set_output_delay {*}$cfg_outside -min 0 $cfg_outputs

set_input_delay {*}$core_outside -max $other_budget $other_core_inputs
set_input_delay {*}$core_outside -min 0 $other_core_inputs
if {$mode eq "layout"} {
  # scan_en is constant in the functional mode and changes only at the shift clock (10 ns), so
  # the layout mode asks its buffer tree to settle within one functional period from the edge.
  set_input_delay {*}$core_outside -max 0 [get_ports scan_en]
}
set_input_delay {*}$cfg_outside -max $other_budget $cfg_reset_input
set_input_delay {*}$cfg_outside -min 0 $cfg_reset_input
set_output_delay {*}$core_outside -max $other_budget $scan_outputs
set_output_delay {*}$core_outside -min 0 $scan_outputs

# crossings between the register and core clocks
# The bridge's request and return toggles pass through two-flop synchronizers, and its held
# address, data, read data and error are stable while the toggles settle, so one core period
# bounds every path between the clocks and hold is not checked across them. In the shift mode
# the bound is the shift period, since chains that end on cfg_clk flops reach scan outputs that
# are timed on core_clk.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks cfg_clk]

# resets
# Both resets assert asynchronously and release through two-flop reset synchronizers in each
# clock domain, so their paths are bounded to one core period without a hold check.
set_max_delay $core_period -ignore_clock_latency -from [get_ports {core_rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n cfg_rst_n}]
