source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source tools/hooks/layout.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_lef $::env(SLICE_VIEWS)/$slice_master.lef
read_corner_liberty $::env(SLOW_CORNER)
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$::env(SLOW_CORNER).lib
read_db [stage_database pdn]
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
source flow/common/constraints.tcl
require_constrained $::env(BUILD_DIR)/place/check_setup.rpt
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
repair_area_price $area_per_period
repair_reachable_ends

source flow/ldpc_decoder/regions.tcl

# FIXED CELLS
# Free sites are looked up in a map of the placed cells by row, which each fixed cell updates.
proc site_map {} {
  global site_taken
  array unset site_taken
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isPlaced]} {
      set box [$inst getBBox]
      foreach row [rows_under [$box yMin] [$box yMax]] {
        lappend site_taken($row) [list [$box xMin] [$box xMax]]
      }
    }
  }
}

proc rows_under {low high} {
  global row_boxes
  if {![info exists row_boxes]} {
    foreach row [[ord::get_db_block] getRows] {
      set box [$row getBBox]
      lappend row_boxes([$box yMin]) [list [$box xMin] [$box xMax] [$box yMax] [$row getOrient] [[$row getSite] getWidth] [lindex [$row getOrigin] 0]]
    }
  }
  set found {}
  foreach bottom [array names row_boxes] {
    set top [lindex [lindex $row_boxes($bottom) 0] 2]
    if {$bottom < $high && $top > $low} {
      lappend found $bottom
    }
  }
  return $found
}

# Fixes an instance at the free site nearest to x y (DBU), along both axes, within reach.
proc fix_near {inst x y} {
  global site_taken row_boxes
  set width [[$inst getMaster] getWidth]
  set reach [expr {round($::anchor_reach * 1000)}]
  set best ""
  foreach bottom [array names row_boxes] {
    set dy [expr {abs($bottom - $y)}]
    if {$dy > $reach || ($best ne "" && $dy >= [lindex $best 0])} {
      continue
    }
    set taken [expr {[info exists site_taken($bottom)] ? $site_taken($bottom) : {}}]
    foreach segment $row_boxes($bottom) {
      lassign $segment left right top orient site origin
      if {$x < $left - $reach || $x > $right + $reach} {
        continue
      }
      set start [expr {$origin + (($x - $origin) / $site) * $site}]
      for {set step 0} {$step < 2 * $reach / $site} {incr step} {
        set low [expr {$start + (($step + 1) / 2) * ($step % 2 ? 1 : -1) * $site}]
        set cost [expr {$dy + abs($low - $x)}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          break
        }
        if {$low < $left || $low + $width > $right} {
          continue
        }
        set free 1
        foreach span $taken {
          if {$low < [lindex $span 1] && $low + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $low $bottom $orient]
          break
        }
      }
    }
  }
  if {$best eq ""} {
    error "no free site for [$inst getName]"
  }
  lassign $best cost low bottom orient
  $inst setOrient $orient
  $inst setLocation $low $bottom
  $inst setPlacementStatus FIRM
  lappend site_taken($bottom) [list $low [expr {$low + $width}]]
}

proc pin_center {iterm_or_bterm} {
  set box [$iterm_or_bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

site_map

# OUTPUT GATES AT THEIR PINS
# llr_ready and pay_valid are gated by rst_core_n itself, and the placer drew their gates toward
# the reset synchronizer, 170 um from llr_ready's pin. Their registers are clocked about 150 ps
# after the mean arrival over both levels, which left 2 ps of flat margin, so the gates are fixed
# under their pins and the reset input travels instead.
foreach port $anchored_outputs {
  set bterm [[ord::get_db_block] findBTerm $port]
  set driver ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    error "no driver on $port"
  }
  fix_near $driver {*}[pin_center $bterm]
  puts "[$driver getName] fixed at [lmap value [$driver getLocation] {expr {$value / 1000.0}}] for $port"
}

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M6
set_wire_rc -signal -layer M4

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# REPAIR
unset_case_analysis [get_ports scan_mode]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_master
set_case_analysis 0 [get_ports scan_mode]
repair_design_with_scan_mode
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max

# LEGALIZE
# Repair runs again on the legal placement, since legalizing moves the buffers it sized.
regroup_by_location
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
repair_design_with_scan_mode
repair_timing -setup -setup_margin $setup_margin
regroup_by_location
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(BUILD_DIR)/place
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {fanout cap slew} \
  -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -digits 1 > $reports/hold_paths.rpt

# Check-parity loop spans through u_slice1: the parity broadcast from the store head out to
# u_slice0's P1, and u_slice0's P4 flips back into the store.
set spans $reports/loop_spans.rpt
report_checks -path_delay max -through [get_pins u_slice1/par_out*] -to [get_pins u_slice0/par_in*] \
  -fields {fanout cap slew} -digits 1 > $spans
report_checks -path_delay max -through [get_pins u_slice0/flip_out*] -through [get_pins u_slice1/flip_out*] \
  -fields {fanout cap slew} -digits 1 >> $spans
report_checks -path_delay max -to [get_pins u_slice1/par_in*] -fields {fanout cap slew} -digits 1 >> $spans
report_checks -path_delay max -to [get_pins u_slice2/par_in*] -fields {fanout cap slew} -digits 1 >> $spans
report_checks -path_delay max -through [get_pins u_slice2/flip_out*] -fields {fanout cap slew} -digits 1 >> $spans
report_design_area
report_cell_usage > $reports/cells.rpt

save_stage place
