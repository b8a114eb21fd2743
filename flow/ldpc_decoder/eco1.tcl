source flow/common/kit.tcl
source flow/ldpc_decoder/settings.tcl
source tools/hooks/layout.tcl
source tools/eco_hooks.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_lef $::env(SLICE_VIEWS)/$slice_master.lef

# CORNERS
set corners {SS TT FF}
define_corners {*}$corners
foreach corner $corners {
  set views [lsort [glob -directory $::env(LIB_DIR)/$corner *.lib*]]
  foreach view [concat [lsearch -all -inline -not $views *fakeram*] [lsearch -all -inline $views *fakeram*]] {
    read_liberty -corner $corner $view
  }
  read_liberty -corner $corner $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
}

# The released database, routed and filled.
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_dont_use $dont_use_cells
set reports $::env(BUILD_DIR)/eco1
set final $::env(BUILD_DIR)/final
file mkdir $reports $final

set_routing_layers -signal $signal_layers -clock $signal_layers
set listing [open $::env(ECO_UPPER_CLOCK_NETS)]
hold_nets_to_layers $clock_layers [get_nets [split [string trim [read $listing]] \n]]
close $listing

source $::env(ECO_PATCH)
set db [ord::get_db]
set block [ord::get_db_block]

# Reports on the registers that the change touches, at the slow and the fast corner, each with
# its own role's derates.
proc report_changed {patch label} {
  set pins {}
  set starts {}
  foreach name [concat [dict get $patch changed_registers] [dict get $patch added_registers]] {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      lappend pins [get_pins $name/D]
      lappend starts [get_pins $name/CLK]
    }
  }
  foreach {corner role} {SS slow FF fast} {
    unset_timing_derate
    set ::env(SIGNOFF_ROLE) $role
    read_sdc $::env(SDC)
    source flow/ldpc_decoder/flow_exceptions.tcl
    set delay [expr {$role eq "slow" ? "max" : "min"}]
    report_checks -scenes $corner -path_delay $delay -to $pins -group_path_count 5 -digits 1 \
      > $::env(BUILD_DIR)/eco1/${label}_to_changed_$corner.rpt
    report_checks -scenes $corner -path_delay $delay -from $starts -group_path_count 5 -digits 1 \
      > $::env(BUILD_DIR)/eco1/${label}_from_changed_$corner.rpt
  }
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) slow
  read_sdc $::env(SDC)
  source flow/ldpc_decoder/flow_exceptions.tcl
}

# TIMING BEFORE
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_changed $patch before

# EDIT SESSION
follow_layout_edits
set touched {}
proc net_of {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "eco: no net $name"
  }
  return $net
}
proc attach {inst pin name} {
  upvar touched touched
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco: [$inst getName] has no pin $pin"
  }
  if {[$iterm getNet] ne "NULL"} {
    lappend touched [[$iterm getNet] getName]
    $iterm disconnect
  }
  $iterm connect [net_of $name]
  lappend touched $name
}

# New nets and the copied cones.
foreach name [dict get $patch nets] {
  odb::dbNet_create $block $name
}
dict for {name record} [dict get $patch instances] {
  set inst [odb::dbInst_create $block [$db findMaster [dict get $record master]] $name]
  dict for {pin net} [dict get $record connections] {
    attach $inst $pin $net
  }
}

# Changed registers take their new D input.
foreach rewire [dict get $patch rewires] {
  set inst [$block findInst [dict get $rewire instance]]
  attach $inst D [dict get $rewire new]
}

# Added registers are scan flops. They take the place of the removed register in its scan chain,
# in name order, and its clock leaf and scan enable.
set links [dict get $patch scan_links]
if {[dict size $links] != 1} {
  error "eco: the scan stitch expects one removed register, not [dict size $links]"
}
set link [lindex [dict values $links] 0]
set previous [dict get $link si]
foreach name [lsort -dictionary [dict keys [dict get $patch flops]]] {
  set record [dict get $patch flops $name]
  set inst [odb::dbInst_create $block [$db findMaster [dict get $record master]] $name]
  dict for {pin net} [dict get $record connections] {
    attach $inst $pin $net
  }
  attach $inst CLK [dict get $link clk]
  attach $inst SE [dict get $link se]
  attach $inst SI $previous
  set previous [dict get $record connections QN]
}
foreach next [dict get $link next] {
  lassign $next name pin
  attach [$block findInst $name] $pin $previous
}

# Dead cells, and nets left without pins.
foreach name [dict get $patch removed_instances] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
set emptied 0
foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr emptied
  }
}
global_connect
puts "eco: [dict size [dict get $patch instances]] cells copied, [dict size [dict get $patch flops]] flops added,\
  [llength [dict get $patch removed_instances]] cells removed, $emptied nets removed,\
  [llength [lsort -unique $touched]] nets touched"

# PLACE AND ROUTE THE CHANGE
# Every released cell but the fillers is locked in place while the new cells are legalized, and
# gets its own status back afterwards.
set released {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match eco1_* $name] || [dict exists [dict get $patch flops] $name]} {
    continue
  }
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    continue
  }
  lappend released $inst [$inst getPlacementStatus]
  $inst setPlacementStatus LOCKED
}
set followed [follow_layout_edits]
puts "eco: after the edit $followed"
report_changed $patch placed

# REPAIR
# Synthesis sized the copied cells without wires, so their nets are repaired here. The released
# cells, and every net that the edit did not touch, are held as they are, so repair can only size
# the new cells and buffer the nets of the change.
set held {}
foreach inst [$block getInsts] {
  if {![string match eco1_* [$inst getName]] && ![dict exists [dict get $patch flops] [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend held $inst
  }
}
set changed_nets [dict create]
foreach name $touched {
  dict set changed_nets $name 1
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $changed_nets [$net getName]] && ![string match eco1_* [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
estimate_parasitics -global_routing
repair_design_with_scan_mode -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $eco_setup_margin
unset_timing_derate
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
repair_timing -hold -hold_margin $eco_hold_margin
unset_timing_derate
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
set followed [follow_layout_edits]
puts "eco: after repair $followed"
foreach inst $held {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach {inst status} $released {
  $inst setPlacementStatus $status
}
report_changed $patch repaired
global_route -end_incremental
check_placement -verbose
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1
check_antennas -report_file $reports/antenna.rpt

# FILL
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
save_stage eco1
write_db $final/ldpc_decoder.odb
write_def $final/ldpc_decoder.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/ldpc_decoder.v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/ldpc_decoder.spef
read_spef $final/ldpc_decoder.spef

# TIMING AFTER
report_changed $patch after
foreach {corner role} {SS slow TT typical FF fast} {
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(SDC)
  source flow/ldpc_decoder/flow_exceptions.tcl
  puts "$corner ($role role)"
  report_tns
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
}
report_cell_usage > $reports/cells.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
