source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_corner_liberty $::env(SLOW_CORNER)
read_db [stage_database place]
read_sdc $::env(SDC)
# The scan_en to scan_out path through the output gates exists only while scan_en is free, as in
# the flow. Sign-off's func mode holds scan_en at 0 and shift runs at 100 MHz, so it is left out here.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 4
set band_height 5.4                 ;# 20 rows a serpentine band

proc net_of {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  return $net
}

# Output net of an instance pin, made if the pin is open.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [net_of $iterm]
  if {$net eq ""} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [micron [expr {([$box xMin] + [$box xMax]) / 2}]] [micron [expr {([$box yMin] + [$box yMax]) / 2}]]]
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
    set row [lsort -real -index 0 [dict get $bands $key]]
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

# SCAN FLOPS
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [center $inst] 0] $inst]
  }
}
set flops [lsort -real -index 0 $flops]
set flop_count [llength $flops]
if {$flop_count < $chain_count} {
  error "only $flop_count scan flops"
}

# CHAIN ORDER
# Each chain takes a strip of equal flop count, west to east in port order. It runs north through
# the strip's west half and back south through its east half, so both ends lie near the south pins.
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {($chain * $flop_count) / $chain_count}]
  set last [expr {(($chain + 1) * $flop_count) / $chain_count - 1}]
  set strip [lrange $flops $first $last]
  set half [expr {[llength $strip] / 2}]
  set west {}
  foreach entry [lrange $strip 0 [expr {$half - 1}]] {
    lappend west [lindex $entry 1]
  }
  set east {}
  foreach entry [lrange $strip $half end] {
    lappend east [lindex $entry 1]
  }
  lappend chains [concat [serpentine $west $band_height 1] [serpentine $east $band_height 0]]
}

# STITCH
set enable_net [[$block findBTerm scan_en] getNet]
set and_master [$db findMaster AND2x2_ASAP7_75t_R]
set record [open $::env(BUILD_DIR)/scan/chains.txt w]
puts $record "# chain position instance parity"
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_term [$block findBTerm "scan_in\[$chain\]"]
  set previous [$in_term getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in_$chain"]
    $in_term connect $previous
  }
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    $si disconnect
    $si connect $previous
    puts $record "$chain $position [$flop getName] [expr {$position % 2}]"
    set previous [output_net $flop QN]
    incr position
  }

  # The last flop reaches scan_out through an AND with scan_en beside it, so that the functional
  # mode, with scan_en at 0, has no timed path to the port.
  set out_term [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_term getNet]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm disconnect
    }
  }
  set gate [odb::dbInst_create $block $and_master "scan_out_gate_$chain"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $out_net
  set last [lindex $order end]
  $gate setLocation [[$last getBBox] xMin] [[$last getBBox] yMin]
  $gate setPlacementStatus PLACED
  puts $record "$chain out scan_out\[$chain\] [expr {$position % 2}]"
  puts "chain $chain: $position flops"
}
close $record

# DEAD TIES
# The tied scan_out drivers of the netlist are left without loads.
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

# SCAN_EN TREE AND SHIFT WIRES
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(BUILD_DIR)/scan
report_worst_slack -max
report_tns
report_net scan_en
report_checks -path_delay max -digits 1 > $reports/setup_paths.rpt
report_cell_usage > $reports/cells.rpt

save_stage scan
