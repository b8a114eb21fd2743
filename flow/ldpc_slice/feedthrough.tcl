# New cells and nets take names without brackets and never share a name, because a parasitics
# reader took a net named like a cell for that cell's pin and dropped the net.

# Planned repeaters for the parity and flip crossings. Each parity crossing gets a fixed buffer
# near each of its pins (in the logic column where the pin lies over an SRAM row), on the row of
# its pins, so that every bit sees the same straight wire. A flip crossing gets the same, with
# its XNOR fixed beside the east buffer. The nets between these buffers
# and the ports are kept from repair, which had strung five to eleven cells, hold buffers among
# them, on the shared part of the net.

proc micron_to_dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc feed_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "no cell $name"
  }
  return $master
}

# ROW OCCUPANCY
# Intervals taken in each row by taps, SRAMs and buffers placed so far, in DBU.
proc feed_occupancy {} {
  global feed_taken feed_row_orient feed_row_spans
  set block [ord::get_db_block]
  set row_low [micron_to_dbu $::core_margin]
  set row_step [micron_to_dbu $::row_height]
  array unset feed_taken
  array unset feed_row_orient
  array unset feed_row_spans
  foreach row [$block getRows] {
    set index [expr {([lindex [$row getOrigin] 1] - $row_low) / $row_step}]
    set feed_row_orient($index) [$row getOrient]
    set box [$row getBBox]
    lappend feed_row_spans($index) [list [$box xMin] [$box xMax]]
  }
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
      continue
    }
    set box [$inst getBBox]
    set first [expr {max(0, ([$box yMin] - $row_low) / $row_step)}]
    set last [expr {min($::core_rows - 1, ([$box yMax] - $row_low - 1) / $row_step)}]
    for {set index $first} {$index <= $last} {incr index} {
      lappend feed_taken($index) [list [$box xMin] [$box xMax]]
    }
  }
}

# Places an instance on the row that holds y, at the free site nearest to x.
proc feed_place {inst x y} {
  global feed_taken feed_row_orient feed_row_spans
  set row_low [micron_to_dbu $::core_margin]
  set row_step [micron_to_dbu $::row_height]
  set site [micron_to_dbu $::site_width]
  set pin_row [expr {int(([micron_to_dbu $y] - $row_low) / $row_step)}]
  set width [[$inst getMaster] getWidth]
  set base [expr {$row_low + round(([micron_to_dbu $x] - $row_low) / double($site)) * $site}]
  set core_east [expr {$row_low + $::core_sites * $site}]
  # Rows cut at an SRAM's halo send the buffer to the next whole row.
  foreach shift {0 1 -1 2 -2 3 -3} {
  set index [expr {$pin_row + $shift}]
  if {$index < 0 || $index >= $::core_rows} {
    continue
  }
  set taken [expr {[info exists feed_taken($index)] ? $feed_taken($index) : {}}]
  for {set step 0} {$step < 200} {incr step} {
    set offset [expr {(($step + 1) / 2) * ($step % 2 ? 1 : -1) * $site}]
    set low [expr {$base + $offset}]
    set high [expr {$low + $width}]
    if {$low < $row_low || $high > $core_east} {
      continue
    }
    set free 0
    foreach span [expr {[info exists feed_row_spans($index)] ? $feed_row_spans($index) : {}}] {
      lassign $span span_low span_high
      if {$low >= $span_low && $high <= $span_high} {
        set free 1
      }
    }
    foreach interval $taken {
      lassign $interval taken_low taken_high
      if {$low < $taken_high && $high > $taken_low} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend feed_taken($index) [list $low $high]
      $inst setOrient $feed_row_orient($index)
      $inst setLocation $low [expr {$row_low + $index * $row_step}]
      $inst setPlacementStatus FIRM
      return
    }
  }
  }
  error "no free site for [$inst getName] near $x $y"
}

proc feed_buffer {name master input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [feed_master $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# The pin's y, held inside the rows.
proc pin_y {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
  set low [expr {$::core_margin + $::row_height / 2}]
  set high [expr {$::core_margin + ($::core_rows - 0.5) * $::row_height}]
  return [expr {max($low, min($high, $y))}]
}

# COLUMNS
# A pin over an SRAM row gets its buffers in the logic columns, the rest next to their pins.
proc feed_sites {y} {
  set core_east [expr {$::core_margin + $::core_sites * $::site_width}]
  set column_width [expr {($::core_sites * $::site_width - 4 * $::sram_width) / 2}]
  set over_sram 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    set box [$inst getBBox]
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    if {$y > [$box yMin] / double($scale) - $::sram_row_halo && $y < [$box yMax] / double($scale) + $::sram_row_halo} {
      set over_sram 1
      break
    }
  }
  if {$over_sram} {
    set west_column [expr {$::core_margin + $::sram_width}]
    set east_column [expr {$core_east - $::sram_width}]
    return [dict create \
      east [expr {$east_column - $::feed_sram_clearance - 1.0}] \
      middle [expr {$west_column + $column_width - $::feed_sram_clearance - 1.0}] \
      west [expr {$west_column + $::feed_sram_clearance}]]
  }
  return [dict create \
    east [expr {$core_east - $::feed_edge_clearance - 1.0}] \
    middle [expr {($::core_margin + $core_east) / 2}] \
    west [expr {$::core_margin + $::feed_edge_clearance}]]
}

proc plan_feedthroughs {} {
  set block [ord::get_db_block]
  feed_occupancy
  set kept_nets {}
  set kept_cells {}
  set parity_bits [llength [get_ports {par_in[*]}]]

  # PARITY
  # par_in -> east buffer (-> middle buffer) -> west buffer -> par_out, with a buffer next to
  # each pin, because the top buffered again every par_out that a buffer in the middle drove
  # with 100 ps of slew. P1 sits behind a tap buffer next to the east buffer and delay cells of
  # its own, so that neither its wire nor its hold delay loads the crossing. P1's gated clock comes
  # about 50 ps after the mean arrival that par_in counts from, and sign-off, whose reference
  # register differs from the flow's, gave P1 only 7 ps of hold at FF behind one delay cell.
  for {set bit 0} {$bit < $parity_bits} {incr bit} {
    set in_net [[$block findBTerm "par_in\[$bit\]"] getNet]
    set out_net [[$block findBTerm "par_out\[$bit\]"] getNet]
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        odb::dbInst_destroy [$iterm getInst]
        break
      }
    }
    set local_loads [$in_net getITerms]
    set crossing [odb::dbNet_create $block "par_cross_$bit"]
    set local [odb::dbNet_create $block "par_local_net_$bit"]
    foreach iterm $local_loads {
      $iterm disconnect
      $iterm connect $local
    }
    set y [pin_y "par_in\[$bit\]"]
    set sites [feed_sites $y]
    set east [feed_buffer "par_feed_east_$bit" $::feed_buffer $in_net $crossing]
    feed_place $east [dict get $sites east] $y
    set west_in $crossing
    if {[dict get $sites east] - [dict get $sites west] > $::feed_span} {
      set west_in [odb::dbNet_create $block "par_cross_middle_$bit"]
      set middle [feed_buffer "par_feed_middle_$bit" $::feed_buffer $crossing $west_in]
      feed_place $middle [dict get $sites middle] $y
      lappend kept_nets $west_in
      lappend kept_cells $middle
    }
    set west [feed_buffer "par_feed_west_$bit" $::feed_buffer $west_in $out_net]
    feed_place $west [dict get $sites west] $y
    set tap_net [odb::dbNet_create $block "par_tap_net_$bit"]
    set tap [feed_buffer "par_tap_$bit" $::feed_tap_buffer $crossing $tap_net]
    feed_place $tap [dict get $sites east] $y
    lappend kept_cells $tap
    set near_in $tap_net
    set stage 0
    foreach master [lrange $::feed_local_cells 0 end-1] {
      set near_out [odb::dbNet_create $block "par_local_net_${bit}_$stage"]
      lappend kept_cells [feed_buffer "par_local_delay_${bit}_$stage" $master $near_in $near_out]
      set near_in $near_out
      incr stage
    }
    set near [feed_buffer "par_local_delay_${bit}_$stage" [lindex $::feed_local_cells end] $near_in $local]
    lappend kept_nets $in_net $crossing $out_net
    lappend kept_cells $east $west $near
  }

  # FLIPS
  # flip_in -> west buffer (-> middle buffer) -> XNOR with P4 -> east buffer -> flip_out. The
  # XNOR is fixed next to the east buffer, because P4 to flip_out has the tighter bound, and the
  # placer had pulled it back toward the west buffer. The nets from P4 stay free.
  for {set bit 0} {$bit < $parity_bits} {incr bit} {
    set in_net [[$block findBTerm "flip_in\[$bit\]"] getNet]
    set out_net [[$block findBTerm "flip_out\[$bit\]"] getNet]
    set gate ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
      }
    }
    if {$gate eq "" || ![string match XNOR2* [[$gate getMaster] getName]]} {
      error "flip_out\[$bit\] is not driven by an XNOR"
    }
    $gate swapMaster [feed_master $::feed_gate]
    set y [pin_y "flip_in\[$bit\]"]
    set sites [feed_sites $y]
    set crossing [odb::dbNet_create $block "flip_cross_$bit"]
    set west [feed_buffer "flip_feed_west_$bit" $::feed_buffer $in_net $crossing]
    feed_place $west [dict get $sites west] $y
    lappend kept_cells $west
    if {[dict get $sites east] - [dict get $sites west] > $::feed_span} {
      set far [odb::dbNet_create $block "flip_cross_middle_$bit"]
      set middle [feed_buffer "flip_feed_middle_$bit" $::feed_buffer $crossing $far]
      feed_place $middle [dict get $sites middle] $y
      lappend kept_cells $middle
      lappend kept_nets $crossing
      set crossing $far
    }
    foreach iterm [$in_net getITerms] {
      if {[$iterm getInst] eq $gate} {
        $iterm disconnect
        $iterm connect $crossing
      }
    }
    set gate_out [odb::dbNet_create $block "flip_gate_out_$bit"]
    foreach iterm [$out_net getITerms] {
      if {[$iterm getInst] eq $gate} {
        $iterm disconnect
        $iterm connect $gate_out
      }
    }
    set east [feed_buffer "flip_feed_east_$bit" $::feed_buffer $gate_out $out_net]
    feed_place $east [dict get $sites east] $y
    feed_place $gate [expr {[dict get $sites east] - $::feed_gate_offset}] $y
    lappend kept_nets $in_net $crossing $gate_out $out_net
    lappend kept_cells $gate $east
  }

  foreach net $kept_nets {
    $net setDoNotTouch 1
  }
  foreach inst $kept_cells {
    $inst setDoNotTouch 1
  }
  puts "planned crossings: $parity_bits parity and $parity_bits flip bits, [llength $kept_cells] buffers"
}

# SRAM CONTROLS
# The visit controls that reach the SRAM pins without a register go from a buffer at their pin
# to one at the middle of the slice, and fan out from there. The SRAMs next to the pins then
# see about the same wire as the far ones, and need less hold delay, which had cost the near
# SRAMs three times as much at SS as it gave at FF.
proc plan_sram_controls {} {
  set block [ord::get_db_block]
  set core_east [expr {$::core_margin + $::core_sites * $::site_width}]
  set core_north [expr {$::core_margin + $::core_rows * $::row_height}]
  set center_x [expr {($::core_margin + $core_east) / 2}]
  set center_y [expr {($::core_margin + $core_north) / 2}]
  set count 0
  foreach port [get_ports $::center_ports] {
    set name [get_full_name $port]
    set in_net [[$block findBTerm $name] getNet]
    set loads [$in_net getITerms]
    set base [string map {[ _ ] {}} $name]
    set trunk [odb::dbNet_create $block "${base}_trunk"]
    set fanout [odb::dbNet_create $block "${base}_center"]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $fanout
    }
    set y [pin_y $name]
    set pin_buffer [feed_buffer "${base}_pin_buffer" $::feed_buffer $in_net $trunk]
    set center_buffer [feed_buffer "${base}_center_buffer" $::center_buffer $trunk $fanout]
    feed_place $pin_buffer [dict get [feed_sites $y] east] $y
    feed_place $center_buffer $center_x $center_y
    foreach object [list $in_net $trunk $pin_buffer $center_buffer] {
      $object setDoNotTouch 1
    }
    incr count
  }
  puts "SRAM controls from the middle: $count ports"
}
