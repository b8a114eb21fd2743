# Holds a placed DEF and the level's settings to the floorplan and scan targets; exits 1 on any violation.
# Reads LEF and DEF only, so it runs in OpenROAD as well. DEF defaults to the placement stage.
source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/common/scan_swap.tcl
source flow/$::env(LEVEL)/settings.tcl

read_kit_lef
set def [expr {[info exists ::env(DEF)] ? $::env(DEF) : "$::env(BUILD_DIR)/place/place.def"}]
read_def $def
set block [ord::get_db_block]
set violations 0
proc violation {text} {
  global violations
  puts "VIOLATION $text"
  incr violations
}

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[micron [$core dx]] * [micron [$core dy]]}]
set cell_area 0.0
set sram_count 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [micron [$master getWidth]] * [micron [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%%" $utilization]
if {$utilization < $utilization_min || $utilization > $utilization_max} {
  violation [format "utilization %.1f%% is outside %.1f to %.1f%%" $utilization $utilization_min $utilization_max]
}

# MACROS
# Every SRAM is R0 or MY with its pin edge facing its group's column, on the M4 pin grid,
# and the band between the rows holds no macro.
set core_low [micron [$core yMin]]
set core_high [micron [$core yMax]]
set core_west [micron [$core xMin]]
set core_east [micron [$core xMax]]
set band_low [expr {$core_low + $sram_height}]
set band_high [expr {$core_high - $sram_height}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set x [micron [$box xMin]]
  set y [micron [$box yMin]]
  set orientation [$inst getOrient]
  if {[[$inst getMaster] getName] ne $sram_master} {
    violation "$name is an unexpected macro"
    continue
  }
  incr sram_count
  if {$orientation ni {R0 MY}} {
    violation "$name is $orientation, not R0 or MY"
  }
  if {[$box yMax] > [$core yMax] || [$box yMin] < [$core yMin] || [$box xMin] < [$core xMin] || [$box xMax] > [$core xMax]} {
    violation "$name lies outside the core"
  }
  set top [micron [$box yMax]]
  if {$top > $band_low + 0.5 && $y < $band_high - 0.5} {
    violation [format "%s reaches into the band (y %.3f to %.3f)" $name $y $top]
  }
  if {abs($y / $sram_y_grid - round($y / $sram_y_grid)) > 1e-3} {
    violation [format "%s at y %.3f is off the M4 pin grid" $name $y]
  }
  if {![regexp {u_group(\d+)\.u_bank(\d+)} $name -> group bank]} {
    violation "$name is in no lane group"
    continue
  }
  lassign [dict get $group_places $group] row side
  set in_row [expr {$row eq "north" ? $y > $band_high - 0.5 : $top < $band_low + 0.5}]
  if {!$in_row} {
    violation "$name of group $group is not in the $row row"
  }
  set wanted [expr {$bank == 0 ? "MY" : "R0"}]
  if {$orientation ne $wanted} {
    violation "$name should be $wanted to face its column"
  }
  set half [expr {($core_west + $core_east) / 2}]
  set in_half [expr {$side eq "west" ? $x < $half : $x >= $half}]
  if {!$in_half} {
    violation "$name of group $group is not on the $side side"
  }
}
if {$sram_count != 8} {
  violation "$sram_count SRAMs, expected 8"
}

# KEEP-OUTS
# No standard cell within the pin-side halo of an SRAM.
foreach inst $macros {
  set box [$inst getBBox]
  set pin_side [expr {[$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]}]
  set halo [expr {round($sram_pin_halo * [$block getDbUnitsPerMicron])}]
  set low [expr {$pin_side - $halo}]
  set high [expr {$pin_side + $halo}]
  foreach cell [$block getInsts] {
    if {[[$cell getMaster] isBlock]} {
      continue
    }
    set cell_box [$cell getBBox]
    if {[$cell_box xMax] > $low && [$cell_box xMin] < $high && [$cell_box yMax] > [$box yMin] && [$cell_box yMin] < [$box yMax]} {
      violation "[$cell getName] sits in the pin halo of [$inst getName]"
    }
  }
}

# PINS
set die [$block getDieArea]
set edge_of_port {
  core_clk north rst_n south scan_en south scan_in south scan_out south
  par_in east flip_out east ctl_ east init_ east dec_ east thru_ctl_in east thru_init_in east thru_dec_out east
  par_out west flip_in west thru_ctl_out west thru_init_out west thru_dec_in west
}
set pin_y {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set base [regsub {\[\d+\]$} $name ""]
  set wanted ""
  dict for {prefix edge} $edge_of_port {
    if {$base eq $prefix || ([string index $prefix end] eq "_" && [string match ${prefix}* $base])} {
      set wanted $edge
      break
    }
  }
  set pins [$bterm getBPins]
  if {$wanted eq "" || [llength $pins] == 0} {
    violation "port $name has no pin or no planned edge"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set found [expr {[$box xMin] <= [$die xMin] ? "west" : [$box xMax] >= [$die xMax] ? "east" :
                   [$box yMax] >= [$die yMax] ? "north" : [$box yMin] <= [$die yMin] ? "south" : "inside"}]
  if {$found ne $wanted} {
    violation "port $name is on the $found edge, planned $wanted"
  }
  if {$wanted in {east west}} {
    set y [micron [expr {([$box yMin] + [$box yMax]) / 2}]]
    dict set pin_y $name [list $y $layer]
    set over_sram [expr {$y < $band_low || $y > $band_high}]
    set allowed [expr {$over_sram ? $pin_layers_sram_rows : $pin_layers_band}]
    if {$layer ni $allowed} {
      violation [format "port %s on %s at y %.3f, allowed %s" $name $layer $y $allowed]
    }
  } elseif {$layer ne $pin_layer_vertical} {
    violation "port $name on $layer, planned $pin_layer_vertical"
  }
}
set clock_box [lindex [[lindex [[$block findBTerm core_clk] getBPins] 0] getBoxes] 0]
set clock_x [micron [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
if {abs($clock_x - [micron [$die dx]] / 2) > 5.0} {
  violation [format "core_clk at x %.3f is not at mid north" $clock_x]
}

# Partner bits at the same y and layer on both edges.
foreach {inner outer} {par_in par_out flip_out flip_in thru_ctl_in thru_ctl_out thru_init_in thru_init_out thru_dec_out thru_dec_in} {
  set bit 0
  while {[dict exists $pin_y "$inner\[$bit\]"]} {
    if {![dict exists $pin_y "$outer\[$bit\]"]} {
      violation "$outer\[$bit\] is missing"
    } elseif {[dict get $pin_y "$inner\[$bit\]"] ne [dict get $pin_y "$outer\[$bit\]"]} {
      violation "$inner\[$bit\] and $outer\[$bit\] are not on one row"
    }
    incr bit
  }
}

# ROUTING LAYERS
set top_index [[[ord::get_db_tech] findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [$box getTechLayer]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_index} {
        violation "supply wire of [$net getName] on [$layer getName], above $top_supply_layer"
      }
    }
  }
}
lassign [split $signal_layers -] low_layer high_layer
set signal_top [[[ord::get_db_tech] findLayer $high_layer] getRoutingLevel]
if {$signal_top > [[[ord::get_db_tech] findLayer $top_signal_layer] getRoutingLevel]} {
  violation "signal layers $signal_layers reach above $top_signal_layer"
}

# SCAN
lassign [scan_flop_share] scan_flops flops
set share [expr {$flops ? 100.0 * $scan_flops / $flops : 0.0}]
puts [format "scan flops %d of %d (%.1f%%)" $scan_flops $flops $share]
if {$share < $scan_share_min} {
  violation [format "scan flop share %.1f%% under %.1f%%" $share $scan_share_min]
}

if {$violations} {
  puts "check_floorplan: $violations violations in $def"
  exit 1
}
puts "check_floorplan: $def meets the floorplan"
