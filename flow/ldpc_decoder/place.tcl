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
