# FLOORPLAN
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set core_margin 1.08                ;# 20 sites, 4 rows
set core_rows 728
set core_sites 3574
set utilization_target 46.0         ;# synthesized cells, taps and SRAMs over the core
set utilization_min 40.0
set utilization_max 55.0            ;# repair buffers included

# SRAM ROWS
set sram_master fakeram7_64x256
set sram_width 33.25
set sram_height 46.8
set sram_y_grid 0.048               ;# M4 pitch, puts the SRAM pins on track
set sram_pin_halo 1.512             ;# rows kept clear of the pin edge
set sram_row_halo 0.54
# Lane group g has its pair around logic column g; groups 0 and 1 in the north row.
set group_places {
  0 {north west}
  1 {north east}
  2 {south west}
  3 {south east}
}

# PINS
set pin_length 0.24
set pin_layers_band {M4 M6}
set pin_layers_sram_rows {M6}
set pin_track_step 2                ;# a pin on every second track
set pin_layer_vertical M5
set pin_spacing_south 0.96

# TAPS
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING LAYERS
set signal_layers M1-M6
set top_signal_layer M6
set clock_layers M5-M6
set top_supply_layer M6

# POWER GRID
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_spacing 0.072
set m5_strap_pitch 4.32
set m5_strap_offset 1.0
set m6_strap_width 0.288
set m6_strap_spacing 0.096
set m6_strap_pitch 4.32
set m6_strap_offset 2.0
set strap_pin_keepout 0.1           ;# signal pins stay this far from a strap edge

# SCAN
set scan_pairs {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
set scan_exclude {}
set scan_share_min 100.0

# PLACEMENT
set place_density 0.60
set dont_use_cells {DFFHQx4_* DFFLQ* SDFL* ICG* *_ASAP7_75t_SL *_ASAP7_75t_SRAM}
set setup_margin 25.0
set hold_margin 0.0

# CROSSINGS
set feed_buffer BUFx12f_ASAP7_75t_L
set feed_tap_buffer BUFx2_ASAP7_75t_L

# CLOCK TREE
set clock_slew_aim 45
set clock_slew_fix 40              ;# a clock gate above this gets a buffer of its own
set clock_fix_buffer BUFx6f_ASAP7_75t_L
# On the routes (flow/common/clock_slew.tcl): a clock net with a load over the aim on OpenRCX's
# parasitics at SS gets clock_upsize as its driver, or a repeater for the loads whose wire adds at
# least routed_clock_wire_ps to the driver's slew.
set routed_clock_slew_aim 47.0     ;# ps, three under the specification's 50
set routed_clock_wire_ps 5.0
set clock_upsize BUFx16f_ASAP7_75t_L
set clock_repeater BUFx12f_ASAP7_75t_L
set clock_repeater_layers M5-M6
set feed_local_cells {HB4xp67_ASAP7_75t_R HB1xp67_ASAP7_75t_R}
set feed_gate XNOR2x2_ASAP7_75t_L
set feed_gate_offset 1.0           ;# XNOR west of the east buffer
set feed_span 110.0                ;# a middle buffer on longer spans
set center_ports {ctl_addr[*] ctl_bank ctl_iter ctl_init ctl_drain}
set center_buffer BUFx12f_ASAP7_75t_L
set feed_sram_clearance 2.0        ;# from an SRAM's edge into a logic column
set feed_edge_clearance 2.0        ;# from the core's edge
