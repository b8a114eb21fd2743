source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source tools/hooks/layout.tcl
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

read_db [stage_database route]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
source flow/ldpc_decoder/regions.tcl
set reports $::env(BUILD_DIR)/eco

set_routing_layers -signal $signal_layers -clock $signal_layers
set listing [open $::env(BUILD_DIR)/cts/upper_clock_nets.txt]
hold_nets_to_layers $clock_layers [get_nets [split [string trim [read $listing]] \n]]
close $listing

# EXTRACTED TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -max
report_worst_slack -min
report_tns

# CLOCK SLEW
# Clock nets with a load over the clock slew aim have their far loads moved to a nearer net of the
# same clock, or get a larger driver, or where neither serves a repeater (flow/common/clock_slew.tcl).
# The changes are routed before the repair below, which then sees the latency that they move, on
# the layout tool's extraction again.
source flow/common/clock_slew.tcl
set slice_lef $::env(SLICE_VIEWS)/$slice_master.lef
clock_slew_stage $reports $slice_lef
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules

# REPAIR
# Setup with the slow role's derates and hold with the fast role's, as after the tree. Slew is
# repaired once, after hold: a slew margin ahead of the setup repair strung buffers on the long
# flip wires into the store, six of them in one spot on some bits.
global_route -start_incremental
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

# Hold buffers drive the long wires they were put on, so slew is repaired after them.
repair_design_with_scan_mode -slew_margin $eco_slew_margin
regroup_by_location
detailed_placement
check_placement -verbose
global_route -end_incremental

# ROUTE THE CHANGES
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1
check_antennas -report_file $reports/antenna.rpt

# REPAIR ON THE ROUTES
# The router's detours leave slews and setup that the global route did not show.
source tools/hooks/routed_repair.tcl
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
routed_repair $eco_setup_margin $eco_hold_margin $::env(PLATFORM_DIR)/rcx_patterns.rules

# PORT BUFFERS
# Repair had taken the buffer off apb_paddr[4], so its pin met logic. Every port whose net
# reaches a cell other than a buffer gets one back.
set mended_ports {}
foreach port [concat [all_inputs] [all_outputs]] {
  if {[get_full_name $port] in {core_clk apb_clk}} {
    continue
  }
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![string match BUF* [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]]} {
      lappend mended_ports [get_full_name $port]
      break
    }
  }
}
puts "ports given a buffer again: $mended_ports"

# WIDE WIRES FOR THE LAST SLEW MISSES
# A few parity wires climb over the LLR SRAM rows to slice pins above them, where no buffer can
# stand, and came out at up to 121 ps of slew at sign-off. Their wires are rebuilt at twice the width
# and spacing on M6 and M7. Three times the width sent two of them on long detours.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
set slow_nets {}
foreach net [get_nets *] {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    if {[get_property $pin slew_max] > $eco_wide_slew} {
      lappend slow_nets [get_full_name $net]
      break
    }
  }
}
puts "nets rebuilt wide: [llength $slow_nets]"
create_ndr -name wide_late -width {M4:M7 *2} -spacing {M4:M7 *2}
global_route -start_incremental
foreach name $mended_ports {
  set port_net [get_nets -of_objects [get_ports $name]]
  insert_buffer -buffer_cell $port_buffer_master -net $port_net -buffer_name port_buffer
  set wire [[[ord::get_db_block] findNet [get_full_name $port_net]] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
if {[llength $slow_nets] > 0} {
  hold_nets_to_layers M6-M7 [get_nets $slow_nets]
  foreach name $slow_nets {
    assign_ndr -ndr wide_late -net $name
    set net [[ord::get_db_block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/drc_wide.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1
check_antennas -report_file $reports/antenna_final.rpt
save_stage eco

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_cell_usage > $reports/cells.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt

# CLOCK SLEW ON THE ROUTES
clock_slew_parasitics $reports after $slice_lef
clock_slew_misses $reports after
