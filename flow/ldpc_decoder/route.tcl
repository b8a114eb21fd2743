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

read_db [stage_database cts]
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
source flow/ldpc_decoder/regions.tcl
set reports $::env(BUILD_DIR)/route

# ROUTING LAYERS
# M1 carries the cell pins and rails, so routing starts on M2. Leaf clock nets route like signals,
# and the nets above them stay on M6 and M7.
set_routing_layers -signal $signal_layers -clock $signal_layers
set listing [open $::env(BUILD_DIR)/cts/upper_clock_nets.txt]
set upper [split [string trim [read $listing]] \n]
close $listing
hold_nets_to_layers $clock_layers [get_nets $upper]
set_wire_rc -clock -layers $clock_wire_layers
set_wire_rc -signal -layer M4

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -guide_file $reports/route.guide -verbose

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
repair_design_with_scan_mode
repair_timing -setup -setup_margin $setup_margin
unset_timing_derate
set ::env(SIGNOFF_ROLE) fast
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
repair_timing -hold -hold_margin $hold_margin
unset_timing_derate
set ::env(SIGNOFF_ROLE) slow
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
regroup_by_location
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The kit's LEF has no antenna rules and no diode cell, so there is nothing to repair and the
# check is expected to find nothing.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after global route: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1
check_antennas -report_file $reports/antenna_final.rpt
save_stage route

# POST-ROUTE TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -digits 1 > $reports/hold_paths.rpt
