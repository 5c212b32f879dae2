set design rde_slice
set level_dir [file dirname [file normalize [info script]]]

# KIT
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set vt_tags {R L SL}
set cell_lefs [lmap tag $vt_tags { file join $platform lef asap7sc7p5t_28_${tag}_1x_220121a.lef }]
set macro_lefs [list $platform/lef/fakeregfile_128x64.lef]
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
# The register file has a typical view only, which stands in at every corner.
set macro_libs [list $lib_dir/fakeregfile_128x64.lib]

# CONSTRAINTS
set sdc_func constraints/rde_slice_func.sdc
set sdc_shift constraints/rde_slice_shift.sdc

# SYNTHESIS
# Flops without a scan twin (DFFHQx4, low-active and set/reset flops), latches and scan flops are
# barred so that every register maps to a DFFHQN that the floorplan stage can swap for an SDFH.
set synth_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDF*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set synth_clock_gate ICGx1_ASAP7_75t_R
# Sets under 16 bits keep their multiplexers: fewer, larger gated branches keep the tree balanced.
set synth_clock_gate_min_bits 16
set synth_tie_high {TIEHIx1_ASAP7_75t_R H}
set synth_tie_low {TIELOx1_ASAP7_75t_R L}
set synth_port_buffer BUFx2_ASAP7_75t_R
set synth_blackboxes {fakeregfile_128x64}
set synth_effort medium
# Synthesis times with a late derate 5% over the sign-off one, to leave room for placement.
set synth_late_derate 1.10

# FLOORPLAN
# The outline holds 51% after clock tree synthesis and repair (standard cells, taps and the six
# register files over the core area); the derivation is in the level's README. Both sides are
# whole multiples of the site and M5 pitches, so a mirrored slice keeps its pins on the top's
# tracks, and the height is a whole number of rows.
set die_width 104.112
set die_height 114.48
set utilization_bound {50 52}
set core_margin 1.08
set macro_master fakeregfile_128x64
set macro_pin_layer M4
set macro_halo 2.0
set pin_layer_vertical M5
set pin_layer_horizontal M4

# SCAN
set scan_chains 2
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_buffer BUFx4_ASAP7_75t_R

# SPARES
# Groups of eleven cells (1.24 um2), 42 in the slice or 1.3% of its cell area. Cover groups keep
# each logic cell of the trial placement within 20 um of one, which leaves 5 um of the 25 um
# rule for legalization and placement. The register path and the normalizer's control share
# the rest in proportion to their registers.
set spare_groups 42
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
  register_path {u_regs.*}
  normalizer_control {
    u_norm.block_* u_norm.land_* u_norm.fits* u_norm.beat* u_norm.rounding* u_norm.landed*
    u_norm.half_next* u_norm.g_spacing*
  }
}
set spare_keep_out_registers {}
set spare_keep_out_share 0.5

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# POWER GRID
set pdn_pin_layer M6
set pdn_rails {M1 M2}
set pdn_rail_width 0.018
set pdn_rail_pitch 0.54
# layer, width, spacing, pitch, offset
set pdn_stripes {
  {M5 0.12 0.072 5.4 0.300}
  {M6 0.288 0.096 5.4 0.513}
}
set pdn_macro_straps {
  {M5 0.12 0.072 2.7 1.0}
}

# PLACEMENT
set place_density 0.62
set place_timing_driven 1
set routing_layers M2-M6
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx*}

# REPAIR
set setup_margin 0.0
set max_utilization 70

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set macro_clock_pins {rclk wclk}
# Flat timing at the top read hold inside a block 4 to 6 ps worse than the block alone, so the
# tree's hold repair keeps 5 ps. The ECO stage mends what routing takes beyond that.
set hold_margin 5
# The delay cells fall under the fractional-drive bar above, but give hold repair the most
# delay for their area.
set hold_cells {HB2xp67_ASAP7* HB3xp67_ASAP7* HB4xp67_ASAP7*}

# ROUTING
# Clock trunks go on M5 and M6, whose resistance the tree was built with. Global routing keeps
# back part of every layer for the detailed router, most on M2, where the cell pins are reached.
set clock_routing_layers M5-M6
set route_adjustments {M2 0.45 M3 0.3 M4 0.2 M5 0.2 M6 0.2}
set antenna_margin 10
# Every flavour's rows need fill of their own implant.
set fill_cells [concat {*}[lmap tag $vt_tags { list FILLER_ASAP7_75t_$tag FILLERxp5_ASAP7_75t_$tag }]]

# ECO
# The last hold misses are mended on extracted wires with a little margin, since sign-off
# extracts afresh with its own rules.
set eco_hold_margin 2
set rcx_rules $platform/rcx_patterns.rules
set klayout_tech $platform/KLayout/asap7.lyt
set cell_gds [lmap tag $vt_tags { file join $platform gds asap7sc7p5t_28_${tag}_220121a.gds }]
