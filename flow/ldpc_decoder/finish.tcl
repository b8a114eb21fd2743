source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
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

read_db [stage_database eco]
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set reports $::env(BUILD_DIR)/finish
set final $::env(BUILD_DIR)/final
file mkdir $final

# FILL
# Plain fillers only: decap cells put after routing can come too close to the wires.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
save_stage finish
write_db $final/$::env(LEVEL).odb
write_def $final/$::env(LEVEL).def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/$::env(LEVEL).v

# PARASITICS
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/$::env(LEVEL).spef
read_spef $final/$::env(LEVEL).spef

# TIMING BY CORNER
# Each corner is timed with the derates of its own role, as sign-off does.
set ::clock_tree_built 1
foreach {corner role} {SS slow TT typical FF fast} {
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(SDC)
  source flow/ldpc_decoder/flow_exceptions.tcl
  puts "$corner ($role role)"
  report_tns
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1000 -digits 1 \
    > $reports/setup_end_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
  report_clock_latency -include_internal_latency -corner $corner -digits 1 > $reports/clock_latency_$corner.rpt
  report_clock_skew -include_internal_latency -corner $corner -digits 1 > $reports/clock_skew_$corner.rpt
}
report_cell_usage > $reports/cells.rpt
report_design_area
