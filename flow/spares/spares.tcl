source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source tools/hooks/layout.tcl
source tools/eco_hooks.tcl
set_thread_count $::env(THREADS)
set level $::env(LEVEL)
set top [expr {$level eq "ldpc_decoder"}]

read_kit_lef
if {$top} {
  read_lef $::env(SLICE_VIEWS)/$slice_master.lef
}

# CORNERS
# Every corner's SRAM view names the same library, which a session with several corners takes only
# once, so each corner reads a copy of it named after the corner.
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set views [lsort [glob -directory $::env(LIB_DIR)/$corner *.lib*]]
  foreach view [lsearch -all -inline -not $views *fakeram*] {
    read_liberty -corner $corner $view
  }
  foreach view [lsearch -all -inline $views *fakeram*] {
    set source [open $view]
    set text [read $source]
    close $source
    set copy $::env(BUILD_DIR)/lib_$corner/[file tail $view]
    file mkdir [file dirname $copy]
    set target [open $copy w]
    puts -nonewline $target [regsub {library\s*\(\s*(\w+)\s*\)} $text "library(\\1_$corner)"]
    close $target
    read_liberty -corner $corner $copy
  }
  if {$top} {
    read_liberty -corner $corner $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
  }
}

# The released database, routed and filled, and its parasitics.
read_db $::env(SPARE_START).odb
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {$::top} {
    source flow/ldpc_decoder/flow_exceptions.tcl
  } else {
    # As in the slice's own flow: the scan_en to scan_out path exists only while scan_en is free.
    set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
  }
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
if {$top} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
}
set reports $::env(BUILD_DIR)/spares
set final $::env(BUILD_DIR)/final
file mkdir $reports $final
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING AND POWER
# The released paths' worst setup at SS and hold at FF, each corner with its own role's derates, and
# the leakage at each corner.
proc measure {label} {
  set out [open $::reports/measure_$label.txt w]
  foreach {corner role delay} {SS slow max TT typical max FF fast min SS slow min FF fast max} {
    unset_timing_derate
    set ::env(SIGNOFF_ROLE) $role
    read_constraints
    set slack none
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set value [expr {[$path slack] * 1e12}]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.1f $slack]
    }
    puts $out "[expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack ps"
  }
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) slow
  read_constraints
  foreach corner {SS TT FF} {
    report_power -corner $corner -digits 6 > $::reports/power_${label}_$corner.rpt
  }
  close $out
  set in [open $::reports/measure_$label.txt]
  puts "spares: $label [string map {\n {; }} [string trim [read $in]]]"
  close $in
}
read_spef $::env(SPARE_START).spef
measure before

# EDIT SESSION
# Fill goes first, then every released cell is locked while the spares are placed.
remove_fillers
follow_layout_edits
set released {}
foreach inst [$block getInsts] {
  lappend released $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}

# The plan's commands.
set spares {}
set groups [dict create]
proc spare_group {group x y} {
  dict set ::groups $group [list [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]]
}
proc new_cell {group name master} {
  set lib_master [$::db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "spares: no master $master"
  }
  if {[$::block findInst $name] ne "NULL"} {
    error "spares: $name exists already"
  }
  set inst [odb::dbInst_create $::block $lib_master $name]
  lassign [dict get $::groups $group] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::spares $inst
  return $inst
}
proc spare_tie {group name master net} {
  set inst [new_cell $group $name $master]
  set tie_net [odb::dbNet_create $::block $net]
  set pins [$inst getITerms]
  foreach iterm $pins {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
}
proc spare_cell {group name master ties clock} {
  set inst [new_cell $group $name $master]
  dict for {pin net} $ties {
    [$inst findITerm $pin] connect [$::block findNet $net]
  }
  if {$clock ne ""} {
    set leaf [$::block findNet $clock]
    if {$leaf eq "NULL"} {
      error "spares: no clock leaf $clock"
    }
    [$inst findITerm CLK] connect $leaf
    dict set ::leaves $clock 1
  }
}
set leaves [dict create]
source $::env(SPARE_PLAN)
global_connect
foreach inst $spares {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      error "spares: [$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}

# PLACE AND ROUTE
# The leaves that gained a spare flop lose their wires and are routed again with the tie nets. At
# the top every other wire is held (flow/spares/held_wires.tcl) but those of the nets over the new
# cells' pins, and of the nets that a violation names after a route, so that the router moves no
# other net. The slice's stage routes as in release 1.2.
set followed [follow_layout_edits]
puts "spares: [llength $spares] cells placed, [dict size $leaves] clock leaves joined; $followed"
foreach {inst status} $released {
  $inst setPlacementStatus $status
}
foreach inst $spares {
  $inst setDoNotTouch 1
}
global_route -end_incremental
check_placement -verbose
proc route_changed {report} {
  detailed_route -output_drc $report -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1
}
if {$top} {
  source flow/spares/held_wires.tcl
  set routed [dict create]
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set routed [$net getName] 1
      }
    }
  }
  puts "spares: [dict size $routed] nets to route, [hold_wires $routed]"
  set over_pins 0
  foreach inst $spares {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $routed [$net getName]]} {
        incr over_pins [release_near_pin $iterm 0]
      }
    }
  }
  puts "spares: $over_pins nets over the new cells' pins let go, [dict size $::held_wires] held"
  route_changed $reports/drc_1.rpt
  for {set round 1} {$round <= 3} {incr round} {
    set names [held_in_report $reports/drc_$round.rpt]
    puts "spares: route $round left violations on [llength $names] held nets"
    if {[llength $names] == 0} {
      break
    }
    foreach name $names {
      release_wire $name
    }
    route_changed $reports/drc_[expr {$round + 1}].rpt
  }
  puts "spares: [release_all_wires] held wires given back"
  # The wires as they are now, given back, are checked once more.
  detailed_route -check_only -output_drc $reports/drc.rpt
  if {[file size $reports/drc.rpt] > 0} {
    error "spares: violations after the held wires were given back, in $reports/drc.rpt"
  }
} else {
  route_changed $reports/drc.rpt
}

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches. The slice's views read the stage
# database by the name of the finished one.
save_stage spares
if {!$top} {
  file mkdir $::env(BUILD_DIR)/finish
  write_db $::env(BUILD_DIR)/finish/finish.odb
}
write_db $final/$level.odb
write_def $final/$level.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$level.v

# PARASITICS AND TIMING AFTER
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$level.spef
read_spef $final/$level.spef
measure after
foreach {corner role} {SS slow FF fast} {
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) $role
  read_constraints
  set delay [expr {$role eq "slow" ? "max" : "min"}]
  report_checks -scenes $corner -path_delay $delay -group_path_count 20 -digits 1 > $reports/paths_$corner.rpt
  report_clock_skew -corner $corner > $reports/clock_skew_$corner.rpt
}
unset_timing_derate
report_cell_usage > $reports/cells.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
