source flow/common/kit.tcl
# The same script runs in OpenSTA, which has no thread setting.
if {[llength [info commands set_thread_count]]} {
  set_thread_count $::env(THREADS)
}
set corner $::env(CORNER)

read_corner_liberty $corner
if {[info exists ::env(BLOCK_LIB)]} {
  read_liberty $::env(BLOCK_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)

# PARASITICS
# Every corner's file is read against the netlist. The last one, of the constraints' corner, is timed.
foreach spef $::env(SPEF_FILES) {
  read_spef $spef
}

read_sdc $::env(SDC)

# SLACK
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
puts "read back $::env(MODE) $corner: setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
