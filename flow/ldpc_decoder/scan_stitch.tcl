source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_lef $::env(SLICE_VIEWS)/$slice_master.lef
read_corner_liberty $::env(SLOW_CORNER)
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$::env(SLOW_CORNER).lib
read_db [stage_database place]
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer M4
source flow/ldpc_decoder/regions.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set and_master [$db findMaster $scan_gate_master]
set enable_net [[$block findBTerm scan_en] getNet]
foreach iterm [$enable_net getITerms] {
  if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]] && [llength [$enable_net getITerms]] == 1} {
    set enable_net [[[$iterm getInst] findITerm Y] getNet]    ;# past the port buffer
  }
}

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Net of a port, made if the port has none.
proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_port_[string map {[ _ ] {}} $name]"]
    $bterm connect $net
  }
  return $net
}

# An AND of a chain signal with scan_en, so that the functional mode (scan_en at 0) has no timed
# path through it. Returns the gate, placed at x y (dbu) for the legalizer to settle.
proc scan_gate {name input output x y} {
  global block and_master enable_net
  set gate [odb::dbInst_create $block $and_master $name]
  [$gate findITerm A] connect $input
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $output
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  return $gate
}

# The port is driven by the gate alone. Its old drivers (tie cells and their buffers) are swept below.
proc drive_port {name gate_name input x y} {
  set net [port_net $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  return [scan_gate $gate_name $input $net $x $y]
}

proc pin_location {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flops in bands of y, alternating in x, north-going or south-going.
proc serpentine {flops band_height north} {
  set bands {}
  foreach flop $flops {
    lassign [center $flop] x y
    dict lappend bands [expr {int(floor($y / $band_height))}] [list $x $flop]
  }
  set keys [lsort -integer [dict keys $bands]]
  if {!$north} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 0 [dict get $bands $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# A strip of flops runs north through its west half and back south through its east half, so both
# ends lie at the south. A synchronizer's first stage may not end a chain, so it trades places
# with the last flop that is none.
proc chain_order {flops band_height} {
  set sorted {}
  foreach flop $flops {
    lappend sorted [list [lindex [center $flop] 0] $flop]
  }
  set sorted [lsort -integer -index 0 $sorted]
  set half [expr {[llength $sorted] / 2}]
  set west {}
  set east {}
  foreach entry [lrange $sorted 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 1]
  }
  foreach entry [lrange $sorted $half end] {
    lappend east [lindex $entry 1]
  }
  set order [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
  global first_stage_pattern
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![string match $first_stage_pattern [[lindex $order $index] getName]]} {
      break
    }
  }
  set last [lindex $order $index]
  set order [lreplace $order $index $index]
  lappend order $last
  return $order
}

# SCAN FLOPS BY CLOCK
set apb_flops {}
foreach cell [all_registers -clock apb_clk -cells] {
  set inst [sta::sta_to_db_inst $cell]
  if {[string match SDF* [[$inst getMaster] getName]]} {
    dict set apb_flops [$inst getName] 1
  }
}
set core_flops {}
set apb_chain {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  if {[dict exists $apb_flops [$inst getName]]} {
    lappend apb_chain $inst
  } else {
    lappend core_flops $inst
  }
}
puts "scan flops: [llength $core_flops] on core_clk, [llength $apb_chain] on apb_clk"

# CHAIN ORDER
# The core_clk flops are cut into strips of equal count, west to east in port order.
set band [expr {round($band_height * [$block getDbUnitsPerMicron])}]
set sorted {}
foreach flop $core_flops {
  lappend sorted [list [lindex [center $flop] 0] $flop]
}
set sorted [lsort -integer -index 0 $sorted]
set count [llength $sorted]
set chains {}
for {set chain 0} {$chain < $core_chain_count} {incr chain} {
  set strip {}
  foreach entry [lrange $sorted [expr {($chain * $count) / $core_chain_count}] \
                   [expr {(($chain + 1) * $count) / $core_chain_count - 1}]] {
    lappend strip [lindex $entry 1]
  }
  dict set chains [expr {$core_chain_base + $chain}] [chain_order $strip $band]
}
dict set chains $apb_chain_port [chain_order $apb_chain $band]

# WEST END GATES
# Every chain input passes an AND at the west end, beside its scan_in pin, before the long wire
# to its first flop or slice pin.
set west_x [expr {round(($die_margin + 1.0) * [$block getDbUnitsPerMicron])}]
proc west_gate {port} {
  global west_x
  set bit [string map {scan_in {} [ {} ] {}} $port]
  set in_net [port_net $port]
  set out_net [odb::dbNet_create [ord::get_db_block] "scan_in_gated_$bit"]
  lassign [pin_location $port] x y
  scan_gate "scan_in_gate_$bit" $in_net $out_net $west_x $y
  return $out_net
}

# STITCH
set record [open $::env(BUILD_DIR)/scan/chains.txt w]
puts $record "# chain position instance parity"
dict for {port_bit order} $chains {
  set previous [west_gate "scan_in\[$port_bit\]"]
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    puts $record "$port_bit $position [$flop getName] [expr {$position % 2}]"
    set previous [$flop findITerm QN]
    set previous [net_of $previous]
    if {$previous eq ""} {
      set previous [odb::dbNet_create $block "scan_[$flop getName]_QN"]
      [$flop findITerm QN] connect $previous
    }
    incr position
  }
  # The last flop reaches scan_out through an AND beside it.
  set last [lindex $order end]
  drive_port "scan_out\[$port_bit\]" "scan_out_gate_$port_bit" $previous [[$last getBBox] xMin] [[$last getBBox] yMin]
  puts $record "$port_bit out scan_out\[$port_bit\] [expr {$position % 2}]"
  puts "chain $port_bit: $position flops, last [$last getName]"
}
close $record

# SLICE INPUT GATES
# The RTL gates each slice's scan_in with scan_en. Those gates are found from the slice pins and
# moved to the west end beside their scan_in pin, so that the long wire to the slice carries 0 in
# the functional mode. Placement repair left buffers on both sides of each gate.
proc is_buffer {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [regexp {^(BUF|HB)} [$master getName]]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Removes the buffers between a gate's output and its one load.
proc collapse_buffers {gate} {
  global block
  set net [[$gate findITerm Y] getNet]
  while {1} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![is_buffer [[lindex $loads 0] getInst]]} {
      return
    }
    set buffer [[lindex $loads 0] getInst]
    set after ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        set after [$iterm getNet]
      }
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    foreach iterm [$after getITerms] {
      $iterm disconnect
      $iterm connect $net
    }
    odb::dbNet_destroy $after
  }
}

foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  set index [string index $slice end]
  for {set chain 0} {$chain < 4} {incr chain} {
    set port_bit [expr {4 * $index + $chain}]
    set gate [driver_of [[$inst findITerm "scan_in\[$chain\]"] getNet]]
    while {$gate ne "" && [is_buffer $gate]} {
      set gate [driver_of [input_net $gate]]
    }
    if {$gate eq "" || ![string match AND2* [[$gate getMaster] getName]]} {
      error "$slice/scan_in\[$chain\] is not driven by an AND gate"
    }
    lassign [pin_location "scan_in\[$port_bit\]"] x y
    $gate setLocation $west_x $y
    $gate setPlacementStatus PLACED
    set ahead [driver_of [[$gate findITerm A] getNet]]
    while {$ahead ne "" && [is_buffer $ahead]} {
      $ahead setLocation $west_x $y
      set ahead [driver_of [input_net $ahead]]
    }
    collapse_buffers $gate
    puts "$slice/scan_in\[$chain\]: [$gate getName] moved to the west end"
  }
}

# SLICE OUTPUT GATES
# Slice s takes scan_in and scan_out [4s+3:4s]. Each of its outputs passes an AND placed beside the
# slice's pin.
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  set inst [$block findInst $slice]
  set index [string index $slice end]
  for {set chain 0} {$chain < 4} {incr chain} {
    set port_bit [expr {4 * $index + $chain}]
    set pin_out [$inst findITerm "scan_out\[$chain\]"]
    $pin_out disconnect
    set out_net [odb::dbNet_create $block "${slice}_scan_out_$chain"]
    $pin_out connect $out_net
    set pin_box [$pin_out getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set y [expr {[[$inst getBBox] yMin] - 2 * round($row_height * [$block getDbUnitsPerMicron])}]
    drive_port "scan_out\[$port_bit\]" "scan_out_gate_$port_bit" $out_net $x $y
  }
}

# DEAD DRIVERS
# The tie cells that drove scan_out in the netlist, and buffers of the old port nets, are left without loads.
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(TIE|HB|BUF|INV)} $master]} {
      continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [net_of $iterm]
      if {$net ne "" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0)} {
        set used 1
      }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [net_of $iterm]
        $iterm disconnect
        if {$net ne "" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && ![$net isSpecial]} {
          odb::dbNet_destroy $net
        }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }
}

# PORT BUFFERS
# The gates made here sit on the scan ports themselves, so each port gets a buffer of its own. A
# repair buffer on a port does not count, because later repairs may remove it. The port buffers
# are kept from removal.
set port_buffer_index 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_* $name] || [set net [$bterm getNet]] eq "NULL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [regexp {^(input|output)[0-9]+$} [[[lindex $iterms 0] getInst] getName]]} {
    [[lindex $iterms 0] getInst] setDoNotTouch 1
    continue
  }
  lassign [pin_location $name] x y
  set micron [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell $port_buffer_master -net [get_nets [$net getName]] \
    -location [list [expr {$x / double($micron)}] [expr {$y / double($micron)}]] \
    -buffer_name scan_port_buffer_$port_buffer_index -net_name scan_port_net_$port_buffer_index
  foreach iterm [[$bterm getNet] getITerms] {
    [$iterm getInst] setDoNotTouch 1
  }
  incr port_buffer_index
}
puts "$port_buffer_index scan ports buffered"

# SCAN_EN TREE AND LONG SCAN WIRES
estimate_parasitics -placement
repair_design_with_scan_mode
regroup_by_location
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(BUILD_DIR)/scan
report_worst_slack -max
report_worst_slack -min
report_tns
report_net scan_en
report_checks -path_delay max -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -through [get_pins scan_in_gate_*/Y] -digits 1 >> $reports/setup_paths.rpt
report_cell_usage > $reports/cells.rpt

save_stage scan
