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
