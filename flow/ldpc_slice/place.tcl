source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_corner_liberty $::env(SLOW_CORNER)
read_db [stage_database pdn]
read_sdc $::env(SDC)
source flow/common/constraints.tcl
require_constrained $::env(BUILD_DIR)/place/check_setup.rpt
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells

# ROUTING LAYERS
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# CROSSINGS
source flow/ldpc_slice/feedthrough.tcl
plan_feedthroughs
plan_sram_controls

# GLOBAL PLACEMENT
global_placement -timing_driven -routability_driven -density $place_density
estimate_parasitics -placement
report_worst_slack -max

# REPAIR
repair_design
repair_timing -setup -setup_margin $setup_margin
report_worst_slack -max

# LEGALIZE AND REPAIR AGAIN
# The first repair stops early on the feedthrough paths while they look out of reach; a second
# pass on the legal placement took them from -224 to -97 ps with the same settings.
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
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
report_design_area
report_cell_usage > $reports/cells.rpt

save_stage place
