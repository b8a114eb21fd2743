source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan_swap.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_corner_liberty $::env(SLOW_CORNER)
read_verilog $::env(BUILD_DIR)/synth/netlist.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# DIE AND CORE
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
set core_low $core_margin
set core_east [expr {$core_margin + $core_width}]
set core_north [expr {$core_margin + $core_height}]
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_low $core_low $core_east $core_north]
kit_tracks

# SRAM ROWS
# Each lane group's pair faces its logic column: the western SRAM is mirrored (MY) so that
# both pin edges face the column. Rows sit flush with the core edge, on the M4 pin grid.
set column_width [expr {($core_width - 4 * $sram_width) / 2}]
set pair_width [expr {2 * $sram_width + $column_width}]
set south_y [expr {ceil($core_low / $sram_y_grid - 1e-6) * $sram_y_grid}]
set north_y [expr {floor(($core_north - $sram_height) / $sram_y_grid + 1e-6) * $sram_y_grid}]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_group(\d+)\.u_bank(\d+)} $name -> group bank]} {
    error "SRAM $name is in no lane group"
  }
  lassign [dict get $group_places $group] row side
  set pair_x [expr {$side eq "west" ? $core_low : $core_east - $pair_width}]
  set y [expr {$row eq "north" ? $north_y : $south_y}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $pair_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list [expr {$pair_x + $sram_width + $column_width}] $y] \
      -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 8} {
  error "found $placed SRAMs, expected 8"
}
puts [format "SRAM rows at y %.3f and %.3f, logic columns %.3f um wide" $south_y $north_y $column_width]

# SCAN FLOPS
set swapped [swap_scan_flops $scan_pairs scan_en $scan_exclude]
lassign [scan_flop_share] scan_flops flops
puts "scan flops: $swapped swapped, $scan_flops of $flops flops"

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_pin_halo -halo_width_y $sram_row_halo

# PINS
# Partner bits share a row: par and flip of check k side by side, then each neighbour bundle bit
# beside the own bundle bit that the neighbour's copy of it feeds.
set rows {}
proc pair_rows {east west width {first 0}} {
  set rows {}
  for {set bit $first} {$bit < $first + $width} {incr bit} {
    lappend rows [list "$east\[$bit\]" "$west\[$bit\]"]
  }
  return $rows
}
proc parity_rows {first count} {
  set rows {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend rows [list "par_in\[$bit\]" "par_out\[$bit\]"] [list "flip_out\[$bit\]" "flip_in\[$bit\]"]
  }
  return $rows
}
set ctl_bundle {ctl_iter ctl_init ctl_drain ctl_bank}
for {set bit 0} {$bit < 6} {incr bit} { lappend ctl_bundle "ctl_addr\[$bit\]" }
for {set bit 0} {$bit < 42} {incr bit} { lappend ctl_bundle "ctl_shift\[$bit\]" }
set init_bundle {}
for {set bit 0} {$bit < 128} {incr bit} { lappend init_bundle "init_data\[$bit\]" }
lappend init_bundle init_valid init_first
set dec_bundle {}
for {set bit 0} {$bit < 128} {incr bit} { lappend dec_bundle "dec_data\[$bit\]" }
lappend dec_bundle dec_valid

set rows [parity_rows 0 384]
foreach {east west own} [list thru_ctl_in thru_ctl_out $ctl_bundle thru_init_in thru_init_out $init_bundle \
                              thru_dec_out thru_dec_in $dec_bundle] {
  for {set bit 0} {$bit < [llength $own]} {incr bit} {
    lappend rows [list "$east\[$bit\]" "$west\[$bit\]"] [list [lindex $own $bit] ""]
  }
}
lappend rows {*}[parity_rows 384 384]

set m6_keepouts [strap_keepouts $core_low $m6_strap_offset $m6_strap_width $m6_strap_spacing \
  $m6_strap_pitch $core_north $strap_pin_keepout]
set band_low [expr {$south_y + $sram_height + $sram_row_halo}]
set band_high [expr {$north_y - $sram_row_halo}]
set slots [pin_slots M6 0.5 [expr {$die_height - 0.5}] $pin_track_step $m6_keepouts]
lappend slots {*}[pin_slots M4 $band_low $band_high $pin_track_step {}]
place_pin_rows $rows $slots $pin_length
puts "edge pins: [llength $rows] rows in [llength $slots] slots"

set m5_keepouts [strap_keepouts $core_low $m5_strap_offset $m5_strap_width $m5_strap_spacing \
  $m5_strap_pitch $core_east $strap_pin_keepout]
set middle [expr {$die_width / 2}]
place_pin_group core_clk north $pin_layer_vertical $middle 0 $pin_length $m5_keepouts
set south_pins {rst_n scan_en}
for {set chain 0} {$chain < 4} {incr chain} {
  lappend south_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_pin_group $south_pins south $pin_layer_vertical $middle $pin_spacing_south $pin_length $m5_keepouts

save_stage floorplan
