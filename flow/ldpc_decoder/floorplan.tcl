source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan_swap.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

set slice_views $::env(SLICE_VIEWS)
read_kit_lef
read_lef $slice_views/$slice_master.lef
read_corner_liberty $::env(SLOW_CORNER)
read_liberty $slice_views/${slice_master}_$::env(SLOW_CORNER).lib
read_verilog $::env(BUILD_DIR)/synth/netlist.v
link_design $::env(LEVEL)
read_sdc $::env(SDC)

# Positions are kept in whole nanometres so that the grids below stay exact.
proc nm {um} {
  return [expr {round($um * 1000)}]
}

proc um {nm} {
  return [expr {$nm / 1000.0}]
}

proc snap_up {value grid {offset 0}} {
  return [expr {$offset + (($value - $offset + $grid - 1) / $grid) * $grid}]
}

# STRIP
# A mirrored slice keeps its M5 pins on the top's tracks only at x = 2 * offset - width
# (modulo the pitch), so the eastern pair gets its own grid offset.
set master [[ord::get_db] findMaster $slice_master]
set slice_width [$master getWidth]
set slice_height [$master getHeight]
set grid [nm $macro_x_grid]
set track_offset 12
set mirrored_offset [expr {((2 * $track_offset - $slice_width) % $grid + $grid) % $grid}]
set gap [nm $slice_gap]

set slice_x(u_slice0) [snap_up [nm [expr {$die_margin + $end_channel}]] $grid]
set slice_x(u_slice1) [snap_up [expr {$slice_x(u_slice0) + $slice_width + $gap}] $grid]
set core_west [expr {$slice_x(u_slice1) + $slice_width}]
set slice_x(u_slice2) [snap_up [expr {$core_west + [nm $core_width]}] $grid $mirrored_offset]
set core_east $slice_x(u_slice2)
set slice_x(u_slice3) [snap_up [expr {$slice_x(u_slice2) + $slice_width + $gap}] $grid $mirrored_offset]

set margin [nm $die_margin]
set site_nm [nm $site_width]
set core_sites [expr {($slice_x(u_slice3) + $slice_width + $slice_x(u_slice0) - 2 * $margin + $site_nm - 1) / $site_nm}]
set die_width [expr {$core_sites * $site_nm + 2 * $margin}]
set slice_y [snap_up [nm $south_channel] [nm $macro_y_grid]]
set row_nm [nm $row_height]
set core_rows [expr {($slice_y + $slice_height + [nm $north_channel] - 2 * $margin + $row_nm - 1) / $row_nm}]
set die_height [expr {$core_rows * $row_nm + 2 * $margin}]
initialize_floorplan -site $site -die_area [list 0 0 [um $die_width] [um $die_height]] \
  -core_area [list [um $margin] [um $margin] [um [expr {$die_width - $margin}]] [um [expr {$die_height - $margin}]]]
kit_tracks
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064

puts [format "die %.3f x %.3f um, core region %.3f to %.3f um (%.3f wide)" [um $die_width] [um $die_height] \
  [um $core_west] [um $core_east] [um [expr {$core_east - $core_west}]]]
puts [format "channels: south %.3f, north %.3f, between slices %.3f and %.3f um" [um $slice_y] \
  [um [expr {$die_height - $slice_y - $slice_height}]] \
  [um [expr {$slice_x(u_slice1) - $slice_x(u_slice0) - $slice_width}]] \
  [um [expr {$slice_x(u_slice3) - $slice_x(u_slice2) - $slice_width}]]]

# SLICES
foreach {name orientation} $slice_order {
  if {$name eq "core"} {
    continue
  }
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no slice $name"
  }
  place_macro -macro_name $name -location [list [um $slice_x($name)] [um $slice_y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# SRAM ROWS
# The LLR buffers stand in two rows of two facing pairs under the north edge, and the two
# decision buffers face each other across the middle of the south edge. The rows sit flush with
# the core edge, on the M4 pin grid. They are centred in the core region, which leaves a few um
# beside each inner slice for the vias up from its M4 pins that face the lower LLR row.
set sram_w [nm $sram_width]
set column [nm $column_width]
set pair_width [expr {2 * $sram_w + $column}]
set sram_grid [nm $sram_y_grid]
set row_y(0) [expr {(($die_height - $margin - [nm $sram_height]) / $sram_grid) * $sram_grid}]
set row_y(1) [expr {$row_y(0) - [nm $sram_height] - [nm $llr_row_gap]}]
set south_y [snap_up $margin $sram_grid]
set row_west [expr {$core_west + ($core_east - $core_west - 2 * $pair_width) / 2}]
set middle [expr {($core_west + $core_east) / 2}]
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  set name [$inst getName]
  set plain [string map {\\ ""} $name]
  if {[regexp $llr_pattern $plain -> slice buffer]} {
    lassign [dict get $llr_places $slice] row side
    set x [expr {$row_west + ($side eq "east" ? $pair_width : 0) + $buffer * ($sram_w + $column)}]
    set y $row_y($row)
  } elseif {[regexp $decision_pattern $plain -> buffer]} {
    set x [expr {$buffer == 0 ? $middle - $column / 2 - $sram_w : $middle + $column / 2}]
    set y $south_y
  } else {
    error "SRAM $name belongs to no row"
  }
  set orientation [expr {$buffer == 0 ? "MY" : "R0"}]
  place_macro -macro_name $name -location [list [um $x] [um $y]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 10} {
  error "found $placed SRAMs, expected 10"
}
puts [format "SRAM rows: LLR at y %.3f and %.3f, decision at y %.3f, LLR rows from x %.3f to %.3f" \
  [um $row_y(0)] [um $row_y(1)] [um $south_y] [um $row_west] [um [expr {$row_west + 2 * $pair_width}]]]

# SCAN FLOPS
set swapped [swap_scan_flops $scan_pairs scan_en $scan_exclude]
lassign [scan_flop_share] scan_flops flops
puts "scan flops: $swapped swapped, $scan_flops of $flops flops"

# PLACEMENT REGIONS
# The parity store takes a column at the middle of the band, so that the flip buses from u_slice1
# and u_slice2 are equally long. The counters are held beside the west decision buffer, so that
# they do not drift to the APB pins at the west end. The legalizer keeps every other cell out of
# a region, and the repair buffers of the slice buses join no group, so no other region may lie
# across the band.
proc placement_region {name boxes} {
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  $region setRegionType INCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}$box
  }
  return [odb::dbGroup_create $region $name]
}

proc group_members {group patterns} {
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        $group addInst $inst
        break
      }
    }
  }
}

set store_west [expr {$middle - [nm $store_width] / 2}]
set store_east [expr {$middle + [nm $store_width] / 2}]
set band_low [expr {$south_y + [nm $sram_height] + [nm $sram_row_halo]}]
set band_high [expr {$row_y(1) - [nm $sram_row_halo]}]
set store_group [placement_region parity_store [list [list $store_west $band_low $store_east $band_high]]]
set decision_west [expr {$middle - $column / 2 - $sram_w - [nm $sram_pin_halo]}]
set counter_group [placement_region counters [list [list $core_west $margin $decision_west $band_low]]]
group_members $store_group [list $store_pattern]
group_members $counter_group $counter_patterns

# The store's merge gates lost their module names in synthesis, so they are found as the
# combinational fan-in of the store's registers.
set pending [$store_group getInsts]
while {[llength $pending]} {
  set inst [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach driver [$net getITerms] {
      set source [$driver getInst]
      set master [$source getMaster]
      if {![$driver isOutputSignal] || [$source getGroup] ne "NULL" || [$master isBlock] || [$master isSequential]} {
        continue
      }
      $store_group addInst $source
      lappend pending $source
    }
  }
}
puts "placement regions: [llength [$store_group getInsts]] store cells, [llength [$counter_group getInsts]] counter cells"

# TAPS
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
  -halo_width_x $sram_pin_halo -halo_width_y $sram_row_halo

# PINS
# LLRs come down from the north edge and the payload leaves by the south edge, both over the
# core region. The west end pins share the south channel with the slices' scan and reset.
set core_low $die_margin
set die_x [um $die_width]
set die_y [um $die_height]
set m5_keepouts [strap_keepouts $core_low $m5_strap_offset $m5_strap_width $m5_strap_spacing \
  $m5_strap_pitch $die_x $strap_pin_keepout]
set center [um $middle]
place_pin_group core_clk north $pin_layer_vertical $center 0 $pin_length $m5_keepouts

# llr_ready and pay_valid lead their groups at the west end, nearest the reset pins, because the
# core reset reaches them within 550 ps.
set llr_pins {llr_ready}
for {set bit 0} {$bit < 256} {incr bit} {
  lappend llr_pins "llr_data\[$bit\]"
}
lappend llr_pins llr_first llr_valid
set clock_keepout [list [expr {$center - $clock_pin_keepout}] [expr {$center + $clock_pin_keepout}]]
place_pin_group $llr_pins north $pin_layer_vertical $center $pin_spacing_north $pin_length \
  [linsert $m5_keepouts 0 $clock_keepout]

set pay_pins {pay_valid}
for {set bit 0} {$bit < 64} {incr bit} {
  lappend pay_pins "pay_data\[$bit\]"
}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend pay_pins "pay_status\[$bit\]"
}
lappend pay_pins pay_first pay_last pay_ready
place_pin_group $pay_pins south $pin_layer_vertical $center $pin_spacing_south $pin_length $m5_keepouts

set west_pins {apb_clk rst_apb_n rst_core_n scan_mode scan_en apb_psel apb_penable apb_pwrite apb_pready apb_pslverr}
foreach {port width} {apb_paddr 12 apb_pwdata 32 apb_prdata 32 scan_in 21 scan_out 21} {
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend west_pins "$port\[$bit\]"
  }
}
set rows {}
foreach pin $west_pins {
  lappend rows [list "" $pin]
}
set m6_keepouts [strap_keepouts $core_low $m6_strap_offset $m6_strap_width $m6_strap_spacing \
  $m6_strap_pitch $die_y $strap_pin_keepout]
set channel_top [expr {[um $slice_y] - 0.5}]
set slots [pin_slots M4 0.5 $channel_top $pin_track_step {}]
lappend slots {*}[pin_slots M6 0.5 $channel_top $pin_track_step $m6_keepouts]
place_pin_rows $rows $slots $pin_length
puts "west pins: [llength $rows] in [llength $slots] slots"

save_stage floorplan
