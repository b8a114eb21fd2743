set corner $::env(CORNER)
set out $::env(OUT)
set early [expr {$::env(STAGE) eq "early"}]
file mkdir $out

proc need {path} {
  if {![file exists $path]} {
    puts "FAIL flat timing: missing $path"
    exit 1
  }
  return $path
}

# LIBERTY
set views [lsort [glob -nocomplain -directory $::env(LIB_DIR)/$corner *.lib]]
if {[llength $views] == 0} {
  puts "FAIL flat timing: no Liberty in $::env(LIB_DIR)/$corner"
  exit 1
}
foreach view $views {
  read_liberty $view
}

# NETLISTS
read_verilog [need $::env(SLICE_NETLIST)]
read_verilog [need $::env(TOP_NETLIST)]
link_design ldpc_decoder

# A slice linked as a black box has no nets inside.
set slices {}
foreach name {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {[llength [get_nets -quiet $name/core_clk]] != 1} {
    puts "FAIL flat timing: no slice $name in the linked design"
    exit 1
  }
  lappend slices $name
}

# PARASITICS
# The top's SPEF is read whole and each slice's copy under its instance path.
if {!$early} {
  read_spef [need $::env(TOP_SPEF)]
  foreach name $slices {
    read_spef -path $name [need $::env(SLICE_SPEF)]
  }
}

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : "slow"}]
if {!$early} {
  set ::clock_tree_built 1
}
read_sdc [need $::env(SDC)]
if {!$early} {
  set_propagated_clock [all_clocks]
}

# SLACK
set report [open $out/timing.txt w]
puts $report "stage $::env(STAGE)"
puts $report "corner $corner"
puts $report "setup_wns_ps [worst_slack -max]"
puts $report "hold_wns_ps [worst_slack -min]"
puts $report "setup_tns_ps [total_negative_slack -max]"
close $report
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt

# CLOCK ARRIVALS
# Every register and SRAM clock pin of core_clk is a sink. Clock gates belong to the tree.
set arrivals [open $out/arrivals.txt w]
puts $arrivals "# pin cell late_ps early_ps"
set sinks 0
foreach pin [all_registers -clock core_clk -clock_pins] {
  set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
  if {[string match ICG* $cell]} {
    continue
  }
  puts $arrivals "[get_full_name $pin] $cell [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  incr sinks
}

# SLICE CLOCK PINS
# The arrival at a slice pin is taken at the first cell inputs inside the slice, which adds the
# slice's own wire from its pin to those inputs.
foreach name $slices {
  foreach pin [get_pins -of_objects [get_nets $name/core_clk] -filter "direction == input"] {
    puts $arrivals "slice:$name [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]"
  }
}
close $arrivals
puts [format "flat timing %s (%s): %d core_clk sinks, setup WNS %.1f ps, hold WNS %.1f ps" $corner $::env(STAGE) $sinks [worst_slack -max] [worst_slack -min]]
