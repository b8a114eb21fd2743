# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set die_margin 1.08                 ;# 20 sites, 4 rows
set south_channel 11.52             ;# die edge to the slices, APB, reset and scan
set north_channel 11.52             ;# clock trunk, at least this and under 12 um
set slice_gap 10.8                  ;# between u_slice0 and u_slice1, u_slice2 and u_slice3
set core_width 195.0                ;# between the inner slices
set end_channel 6.0                 ;# west of u_slice0 and east of u_slice3, for the ties of their outer pins
set macro_x_grid 0.048              ;# M5 pitch, keeps the slices' north and south pins on track
set macro_y_grid 0.192              ;# M4 and M6 pitches together, for the east and west pins

# SLICES
# West to east. The eastern pair is mirrored so that every inner edge faces the core region.
set slice_master ldpc_slice
set slice_order {
  u_slice0 R0
  u_slice1 R0
  core {}
  u_slice2 MY
  u_slice3 MY
}

# SRAM ROWS
set sram_master fakeram7_64x256
set sram_width 33.25
set sram_height 46.8
set sram_y_grid 0.048               ;# M4 pitch, puts the SRAM pins on track
set sram_pin_halo 1.512
set sram_row_halo 0.54
set column_width 27.0               ;# leaves 24 um rows between the pin halos
set llr_row_gap 0.192               ;# between the LLR rows, since the lowest pin of an SRAM touches its bottom edge
# Each LLR pair is {row side}: the outer slices' pairs in the row at the north edge, the inner
# slices' pairs in the row under it, slices 0 and 1 on the west side.
set llr_places {
  0 {0 west}
  1 {1 west}
  2 {1 east}
  3 {0 east}
}
set llr_pattern {u_llr_stager.g_slice\[(\d)\].g_buffer\[(\d)\].u_sram.u_macro}
set decision_pattern {u_output_packer.g_buffer\[(\d)\].u_sram.u_macro}

# PLACEMENT REGIONS
set store_pattern {u_parity_store.*}
set store_width 80.0                ;# column at the middle of the core region, across the band
set counter_patterns {u_counters.*}

# OUTPUT GATES
set anchored_outputs {llr_ready pay_valid}
set anchor_reach 60.0               ;# search for a free site this far from the pin

# PINS
set pin_length 0.24
set pin_layer_vertical M5
set pin_layers_west {M4 M6}
set pin_track_step 2
set pin_spacing_north 0.672         ;# 14 M5 tracks, 260 pins over the core region
set pin_spacing_south 1.008
set clock_pin_keepout 2.0

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING LAYERS
set signal_layers M2-M7
set clock_layers M6-M7
set top_supply_layer M9

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 8.64
set m6_strap_offset 4.0
set m7_strap_width 0.544
set m7_strap_spacing 0.544
set m7_strap_pitch 10.8
set m7_strap_offset 2.0
set m8_strap_width 2.0                ;# the layer's largest width
set m8_strap_spacing 1.125
set m8_strap_pitch 6.25                ;# three straps of each rail under every 16 um bump
set m8_strap_offset 4.0
set m9_strap_width 2.0
set m9_strap_spacing 1.125
set m9_strap_pitch 6.25
set m9_strap_offset 4.0
set strap_pin_keepout 0.1

# SCAN
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude {u_core_reset_sync.* u_apb_reset_sync.*}
set scan_gate_master AND2x2_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R
set core_chain_count 4
set core_chain_base 16              ;# scan_in and scan_out [19:16]
set apb_chain_port 20
set band_height 5.4                 ;# 20 rows a serpentine band
set first_stage_pattern {*.meta*}   ;# synchronizer first stages, which may not end a chain

# CLOCK TREE
set clock_buffers {BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_max_skew 40               ;# spread of the slice pins and top sinks, 100 less the slices' 60
set clock_max_slew 40
set clock_max_sink_slew 50          ;# the specification's clock-pin limit, aimed at 4/5 of it
set clock_cluster_size 12
set clock_cluster_diameter 25
set clock_balance_share 0.25        ;# of the slice's clock path spread, for the tree builder
set clock_wire_layers {M6 M7}
# On the routes (flow/common/clock_slew.tcl): a clock net with a load over the aim on OpenRCX's
# parasitics at SS gets clock_upsize as its driver, or a repeater for the loads whose wire adds at
# least routed_clock_wire_ps to the driver's slew.
set routed_clock_slew_aim 47.0      ;# ps, three under the specification's 50
set routed_clock_wire_ps 5.0
set clock_upsize BUFx16f_ASAP7_75t_L
set clock_repeater BUFx12f_ASAP7_75t_L
set clock_repeater_layers M6-M7
set hold_margin 15                  ;# routed metal took up to 12 ps of hold in the slice
set eco_setup_margin 5
set eco_hold_margin 5
set eco_slew_margin 10
set eco_wide_slew 85.0             ;# nets above this after the repair get wide wires

# PLACEMENT
set place_density 0.55
set dont_use_cells {DFFHQx4_* DFFLQ* SDF* ICG* HB* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}
set setup_margin 0.0
set area_per_period 20             ;# the core region has room to spare
