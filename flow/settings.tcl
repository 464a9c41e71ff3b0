# Guava-PRACH layout settings

set design guava_prach
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set threads 4

# Tool hooks, where the make include names a file of them
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Libraries
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_cells {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {LVT RVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro $macro_cells {
  lappend slow_libs $lib_dir/$macro.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* ICG* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL \
  DHL*_ASAP7_75t_R DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_R DLL*_ASAP7_75t_SL}

# Open a stage's checkpoint for timing
proc open_checkpoint {file} {
  read_db $file
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::threads
}

# Floorplan: outline
# The core is sized from the netlist until the RTL is frozen, then fixed here as rows and sites.
# The RTL was frozen at commit 678f1f7, whose netlist gave these at 56%.
set core_utilization 0.56
set core_aspect 1.6
set core_rows_sites {616 4913}
set core_margin 2.16
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054

# Floorplan: macros along the north edge, west to east
# Each entry is instance, orientation and the gap in um to its west neighbour.
# R0 has the pins on the west side and MY on the east side. Each pair of residual banks faces
# one pin channel. u_residual3 faced the bay until R41, since its loads lay there and its wires
# crossed it on M6 with its pins to the west (R16); with its loads held under the banks (see
# bank_region_members), its read data crossed it back westwards on M6 instead (R45).
set macro_channel 10.0
set macro_row {
  u_residual0.u_ram       MY 0
  u_residual1.u_ram       R0 channel
  u_residual2.u_ram       MY 0
  u_residual3.u_ram       R0 channel
  u_roots.u_ram           MY bay
  u_ifft.u_delay512.u_ram R0 channel
  u_ifft.u_delay256.u_ram MY 0
  u_ifft.u_delay128.u_ram R0 channel
  u_ifft.u_delay64.u_ram  MY 0
  u_profile.u_ram         R0 channel
}
set macro_halo 1.0
set channel_max_density 50
set bay_min_width 14.0
set residual_band_height 40.0
set residual_band_max_density 30
set residual_strip_width 12.0
# The band under the residual banks in which global placement holds the bank select and the
# canceller's stored-word registers, from the banks' lower edge down. In R41 the placer put
# them in the bay, and 470 of the 676 nets that crossed u_residual3 on M6, the only horizontal
# layer free over a memory, ran from the banks' pins to them.
set bank_region_height 28.0
set bank_region_members {u_bank_select.* u_canceller.stage7_stored*}

# Floorplan: pins by edge
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pins_west {s_axis_tone_*}
set pins_east {m_axis_detection_*}
set pins_south {cfg_* core_clk cfg_clk core_rst_n cfg_rst_n scan_en scan_in* scan_out*}
set pins_south_centre {core_clk cfg_clk core_rst_n cfg_rst_n}

# Floorplan: taps
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Floorplan: supply mesh on M8 and M9 over M1 and M2 rails
set rail_width 0.018
set mesh_width 2.0
# A pitch under 9.8 um leaves no gap between straps of one net that a
# two-port macro (8.36 um wide) can fall into.
set mesh_pitch 7.5
set mesh_offset 2.5
# M8 straps lie on every third rail of their net (1.62 um), VSS on the row edges and VDD one row
# up, 0.36 um wide so that 0.05 um stays to the other net's stack pads on the rails beside them.
set strap_width 0.36
set strap_pitch 1.62
set strap_offset 0.0
set strap_spacing 0.45
set stack_cut_pitch 0.078
# The stacks' pads on M7 may be 0.64 um wide at most (rule M7.W.2), and 8 cuts at 0.078 um
# make 0.60 um; full-width stacks under the 1.6 um straps broke it 4,870 times (S4).
set stack_columns 8
# The rails' stacks to M9 carry the M8 mesh's current as well, since the mesh's own vias are
# taken out over them, and the memories' lines reach M9 through them. With three cuts a row
# (R70 to R87) the global route overflowed least (R87: 1 track), but sign-off's drop check, run
# on a scratch copy of the limits, read 3.24% on VDD at u_ifft.u_delay64 in R87, over the 3% of
# the specification; with eight it read 2.38% on VDD and 2.52% on VSS (R94). The stacks' pads on
# M3 and M5 close those layers over a stack's width at every rail, and their pads on M4 and M6
# take horizontal tracks, so R94's global route left 85 tracks of overflow, none short of
# physical tracks, which the detailed router closed.
set rail_stack_columns 8

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7
set supply_layers {M1 M2 M8 M9}

# Scan
set scan_chains 8
set scan_swap {
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_port scan_en
set scan_lockup_cell DLLx1_ASAP7_75t_L
set scan_out_buffer BUFx2_ASAP7_75t_L
set scan_sync_first {\.stage0(\$|$)}

# Placement
set place_density 0.62
set place_target_slack -47

# Repair
set repair_setup_margin 0
set repair_slew_margin 10
set repair_cap_margin 10

# Clock tree
set clock_tree_threads 8
set fast_libs {}
foreach vt {LVT RVT SLVT} {
  lappend fast_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_FF_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_FF_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_FF_nldm_220123.lib
}
# The memories have one view, so the fast corner reads it too and the SDC derates it.
foreach macro $macro_cells {
  lappend fast_libs $lib_dir/$macro.lib
}
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
# The platform estimates clock wires at 51 ohm/um, and M5, where the trunks run, has 19.
set clock_wire_layer M5
set clock_max_skew 30
set hold_margin 10

# The memories' data, address and control inputs, whose hold the tree and global-route stages
# leave to the repair on the extracted routes. Before routing, the estimates put the memories'
# clock 37 ps later at FF than the extraction does (R41, u_residual3), so the repairs there
# padded the memory inputs for skew that the routed tree does not have, and their hold buffers
# crowded the pin channels and spilled into the bay (R48). The stages set a hold false path to
# these pins ahead of every repair, since the setup repair also inserts hold buffers; it is no
# exception of the constraints, and the repair on the routes and sign-off time these paths.
proc memory_input_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] ne "clk"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [get_pins $pins]
}

# Take the cells that stand in the bank region into its group
# The legalizer moves every cell that is no member out of a region, to the nearest free rows.
# In R80 that took the 333 other cells that global placement had put into the region, and the
# repairs' buffers there, into the piles at the strip's corner beside u_residual3 and below the
# region. Each legalization therefore first adds the cells whose centre lies in the region to it.
proc join_bank_region {} {
  set block [ord::get_db_block]
  set region [$block findRegion bank_side]
  if {$region eq "NULL"} {
    return
  }
  set group [$block findGroup bank_side]
  set joined 0
  foreach box [$region getBoundaries] {
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] getType] ne "CORE"} {
        continue
      }
      set bbox [$inst getBBox]
      set x [expr {([$bbox xMin] + [$bbox xMax]) / 2}]
      set y [expr {([$bbox yMin] + [$bbox yMax]) / 2}]
      if {$x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax]} {
        $group addInst $inst
        incr joined
      }
    }
  }
  puts "bank region: $joined cells joined, [llength [$group getInsts]] in all"
}

# Open a checkpoint at the slow and fast corners
proc open_corner_checkpoint {file} {
  read_db $file
  define_corners slow fast
  foreach lib $::slow_libs {
    read_liberty -corner slow $lib
  }
  foreach lib $::fast_libs {
    read_liberty -corner fast $lib
  }
  read_sdc $::env(FLOW_SDC)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_thread_count $::clock_tree_threads
}

# Global route
# M1 holds the rails and the cell pins, so signals route from M2 up, as in the platform.
# M2 and M3 also carry the rails' vias and pin access. With 0.5 and 0.3 kept back there, R16
# overflowed by at most three tracks an edge, all with free tracks, so they keep the platform's 0.25.
set route_layer_adjustments {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.2 M7 0.2}
set route_overflow_iterations 100
# Setup slack kept in hand at global route, for the detailed routes to come
set route_setup_margin 10

# Detailed route
set route_threads 8

# Fill
# Fill takes each gap's threshold voltage from its neighbours, so every flavour is offered.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}

# Repair on the routes
set route_setup_margin_final 5
set hold_margin_final 5

# Leakage recovery on the routes
# Cells move up a threshold-voltage flavour where every path through them keeps 100 ps of
# setup slack at the slow corner, inside the stage-slack window of 0 to 250 ps; the guards
# take the widest margins first, so that few swaps are taken back. With a floor of 150 ps,
# SLVT cells that the sine and cosine selects share with the fold paths at 150 to 160 ps
# stayed, and the selects ended at 255 to 289 ps (R100, R101).
set recover_floor 100
set recover_guards {300 150 60 20 0}
