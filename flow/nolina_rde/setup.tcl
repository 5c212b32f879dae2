set design nolina_rde
set level_dir [file dirname [file normalize [info script]]]

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap tag $vt_tags { file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set rc_script $platform/setRC.tcl
set tracks_script $platform/openRoad/make_tracks.tcl
set site asap7sc7p5t

# Liberty of one corner (SS, TT or FF) for every threshold flavour.
proc corner_libs {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach {group stamp suffix} {AO 211120 .gz INVBUF 220122 .gz OA 211120 .gz SIMPLE 211120 .gz SEQ 220123 ""} {
      lappend files [file join $::lib_dir asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib${suffix}]
    }
  }
  return $files
}
set libs_slow [corner_libs SS]
set libs_typical [corner_libs TT]
set libs_fast [corner_libs FF]

# MACROS
# The slice views come from the slice flow, and SLICE_VIEWS can point at others.
set slice_views build/rde_slice/views
if {[info exists ::env(SLICE_VIEWS)]} { set slice_views $::env(SLICE_VIEWS) }
set slice_master rde_slice
set table_master fakeram7_64x256
set macro_lefs [list $platform/lef/fakeram7_64x256.lef $slice_views/rde_slice.lef]
# The exponent tables have a typical view only, which stands in at every corner.
set macro_libs [list $lib_dir/fakeram7_64x256.lib $slice_views/rde_slice_SS.lib]
set macro_libs_typical [list $lib_dir/fakeram7_64x256.lib $slice_views/rde_slice_TT.lib]
set macro_libs_fast [list $lib_dir/fakeram7_64x256.lib $slice_views/rde_slice_FF.lib]

# CONSTRAINTS
set sdc_func constraints/nolina_rde_func.sdc
set sdc_shift constraints/nolina_rde_shift.sdc

# SYNTHESIS
# Flops without a scan twin, latches and scan flops are barred so that every register maps to a
# DFFHQN that the floorplan stage can swap for an SDFH. The root clock gates are instantiated.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set synth_clock_gate ICGx1_ASAP7_75t_R
# Sets under 16 bits keep their multiplexers, so the tree has fewer and larger gated branches.
set synth_clock_gate_min_bits 16
# Registers at the ports stay on the free clock, so that port budgets see no gate's delay.
set synth_ungated {u_ingress*.capture_* u_ring_node.u_link.rx_word* u_ring_node.u_link.tx_valid* u_ring_node.u_link.tx_word*}
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_port_buffer BUFx2_ASAP7_75t_R
set synth_blackboxes {fakeram7_64x256 rde_slice}
set synth_effort medium
# Synthesis times with a late derate 5% over the sign-off one, to leave room for placement.
set synth_late_derate 1.10

# FLOORPLAN
# The outline follows from the slice outline: two slice columns and rows with a channel between
# them, the strip of top logic on the south side, and margins on the other edges.
set core_margin 1.08
set slice_channel 12.0
# The strip holds the top's 10,600 um2 of cells after the clock tree at about 54%. At 54 um it
# held two thirds of them, the rest spread into the channels and margins, and global routing
# overflowed on a third of the die.
set strip_height 100.0
set west_margin 6.0
set east_margin 6.0
set north_margin 6.0
set macro_halo 2.0
set pin_layer_vertical M5
set pin_layer_horizontal M4
set max_outline_ratio 1.5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
# Rails and the M5 and M6 stripes feed the standard cells. M7 crosses the slices' M6 pins, and
# M8 and M9 carry the mesh. Each slice draws about 37 mW through its pins, so M7 to M9 are twice
# as dense as the core alone would need. The cut pitches keep pdngen's via arrays inside the deck's spacing.
set pdn_pin_layer M9
set pdn_rails {M1 M2}
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
# layer, width, spacing, pitch, offset
set pdn_stripes {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
  {M7 0.544 0.256 5.4 2.0}
  {M8 1.6 1.0 10.8 4.0}
  {M9 1.6 1.0 10.8 4.0}
}
set pdn_cut_pitch {M6 0.078 M8 0.114}
set pdn_macro_straps {
  {M5 0.12 0.072 2.7 1.0}
}
# M8 and M9 have no resistance in the platform; these are the extraction rules' values.
set pdn_layer_rc {M8 8.4e-3 M9 8.9e-3}

# SCAN
# Chains 0 to 7 each run through one slice chain and a share of the core flops; chain 8 holds
# the ring domain.
set scan_chains 9
set async_inputs {core_rst_n ring_rst_n}
set scan_ring_chain 8
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer BUFx4_ASAP7_75t_R

# SPARES
# Groups of eleven cells (1.24 um2), 96 at the top or 1.3% of its cell area. Cover groups keep
# each logic cell of the trial placement within 20 um of one, which leaves 5 um of the 25 um
# rule for legalization and placement. The register path with the ring node and the slot
# manager share the rest in proportion to their registers. The rows that hold the nearer half
# of the ingress capture registers stay free for their hold cells.
set spare_groups 96
set spare_cells {
  inv0 INVx1_ASAP7_75t_R inv1 INVx1_ASAP7_75t_R nand0 NAND2x1_ASAP7_75t_R nand1 NAND2x1_ASAP7_75t_R
  nor0 NOR2x1_ASAP7_75t_R nor1 NOR2x1_ASAP7_75t_R aoi22 AOI22x1_ASAP7_75t_R oai22 OAI22x1_ASAP7_75t_R
  xor XOR2x1_ASAP7_75t_R tie TIELOx1_ASAP7_75t_R flop DFFHQNx1_ASAP7_75t_R
}
set spare_rows {{inv0 inv1 nand0 nand1 tie} {nor0 nor1 aoi22 oai22} {xor flop}}
set spare_cover_reach 20.0
set spare_control_pitch 10.0
set spare_reach 20.0
set spare_control {
  register_path {u_regs.* u_ring_node.*}
  slot_manager {u_slots.*}
}
set spare_keep_out_registers {u_ingress*.capture_*}
set spare_keep_out_share 0.5

# PLACEMENT
set place_density 0.55
set place_timing_driven 1
set routing_layers M2-M7
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# PORT BUFFERS
# The ingress budget's minimum delay of 0 counts from the mean clock arrival, so the derate on
# that arrival and the uncertainty ask for about 40 ps at FF between each ingress pin and its
# capture register. A port buffer gave about 20 ps there, so every input took one or two hold
# cells behind it. Its port buffer is the largest delay cell instead, about 41 ps at FF.
set port_delay_inputs {ing*}
set port_delay_cell HB4xp67_ASAP7_75t_R

# REPAIR
set setup_margin 0.0
# The repair counts the slices and tables as used area, so the top's bound sits higher than the
# slice's although the strip and channels are no fuller.
set max_utilization 95

# Buffers from placement repair that the tree's timing no longer needs.
set recover_setup_slack 250
set recover_hold_slack 20

# CLOCK TREE
# The trunk to the slices' root gates and the strip's root is placed by hand, and the tree
# builder works below the strip's root.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set table_clock_pin clk
# Placement estimates read the ingress hold paths up to 20 ps worse than extraction, and a
# margin of 5 ps after the tree padded about 400 inputs that extraction then met. Hold after the
# tree therefore mends only real misses, as at global route.
set hold_margin -0.01
# The delay cells fall under the fractional-drive bar above, but give hold repair the most
# delay for their area.
set hold_cells {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ROUTING
# Clock wires may also take M7, which crosses the slices. The upper layers reach no cell pin and
# keep back less: at 0.2 on M5 to M7 the central channel lacked 4 of its 1,016 tracks for the
# buses to the north slices. M2 and M4 keep back a little less than in the slice, because the
# buses turning into the central channel took 59 tracks of their reserve there.
set clock_routing_layers M5-M7
set route_adjustments {M2 0.4 M3 0.3 M4 0.15 M5 0.1 M6 0.1 M7 0.05}
set antenna_margin 10
set fill_cells [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]

# ECO
set eco_hold_margin 2
# The flow times the slices by their models, and flat timing of the slices' netlists read a path
# into a slice's scan input 8.6 ps worse than the model did (release-r5, final top). Setup
# repair at the ECO therefore keeps 15 ps in hand.
set eco_setup_margin 15
set rcx_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [lmap tag $vt_tags { file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds }]
