source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

read_kit_lef

# CORNERS
set corners {SS TT FF}
define_corners {*}$corners
# Every corner's SRAM view names the same library, which a session with several corners takes
# only once, so each corner reads a copy of it named after the corner.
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
}

read_db [stage_database route]
source $::env(PLATFORM_DIR)/setRC.tcl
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
file delete $reports/timing.txt
foreach {corner role} {SS slow TT typical FF fast} {
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) $role
  read_sdc $::env(SDC)
  # The scan_en to scan_out path through the output gates exists only while scan_en is free, as
  # in the flow. Sign-off's func mode holds scan_en at 0 and shift runs at 100 MHz.
  set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
  puts "$corner ($role role)"
  report_tns
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
  report_checks -scenes $corner -path_delay max -format end -group_path_count 1000 -digits 1 \
    > $reports/setup_end_$corner.rpt
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 \
    > $reports/setup_$corner.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 1 > $reports/hold_$corner.rpt
  report_clock_latency -corner $corner > $reports/clock_latency_$corner.rpt
  report_clock_skew -corner $corner > $reports/clock_skew_$corner.rpt
  report_clock_skew -hold -corner $corner >> $reports/clock_skew_$corner.rpt
}
# Insertion and skew of the tree itself, without derates.
unset_timing_derate
report_clock_latency -corner SS > $reports/clock_latency_underated_SS.rpt
report_clock_skew -corner SS >> $reports/clock_latency_underated_SS.rpt
report_cell_usage > $reports/cells.rpt
report_design_area
