source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/$::env(LEVEL)/settings.tcl
source tools/hooks/layout.tcl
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

read_db [stage_database cts]
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The scan_en to scan_out path through the output gates exists only while scan_en is free, as in
# the flow. Sign-off's func mode holds scan_en at 0 and shift runs at 100 MHz, so it is left out here.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set reports $::env(BUILD_DIR)/route

# ROUTING LAYERS
# M1 carries the cell pins and rails, so routing starts on M2. Leaf clock nets route like signals,
# and the nets above them stay on M5 and M6.
set_routing_layers -signal M2-$top_signal_layer -clock M2-$top_signal_layer
set listing [open $::env(BUILD_DIR)/cts/upper_clock_nets.txt]
set upper [split [string trim [read $listing]] \n]
close $listing
hold_nets_to_layers M5-M6 [get_nets $upper]
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4

# GLOBAL ROUTE
global_route -congestion_report_file $reports/congestion.rpt -verbose

# East-west demand at the middle of the slice, against the tracks of each horizontal layer.
set block [ord::get_db_block]
set die [$block getDieArea]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set crossing {}
foreach net [$block getNets] {
  set seen {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box xMin] < $middle && [$box xMax] > $middle && $layer ni $seen} {
      lappend seen $layer
      dict incr crossing $layer
    }
  }
}
set cut [open $reports/middle_cut.txt w]
puts $cut [format "%-6s %8s %8s" layer wires tracks]
foreach layer {M2 M3 M4 M5 M6} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {[$tech_layer getDirection] ne "HORIZONTAL"} {
    continue
  }
  set tracks [llength [[$block findTrackGrid $tech_layer] getGridY]]
  set wires [expr {[dict exists $crossing $layer] ? [dict get $crossing $layer] : 0}]
  puts $cut [format "%-6s %8d %8d" $layer $wires $tracks]
}
close $cut
puts [read [open $reports/middle_cut.txt]]

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
# The feedthrough ends miss far more than the rest, and the repair would stop at them. Ends within
# reach, such as ctl_ inputs into the SRAM enables, are closed on their own.
repair_reachable_ends
repair_design
repair_timing -setup -setup_margin $setup_margin
# Detailed routing took up to 12 ps of hold from the global-route estimate, so hold is repaired
# to 15 ps here.
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# ANTENNAS
# The kit's LEF has no antenna rules, so this is expected to find nothing.
set antennas [check_antennas -report_file $reports/antenna.rpt]
puts "antenna violations after global route: $antennas"

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1

# HOLD AND SLEW ECO
# On routed wires some par_in to P1 ends still missed hold by up to 12 ps, where the clock's early
# and late derates meet at the mean arrival, and a few pins came 4 ps over the 100 ps slew limit.
# They are repaired here on extracted wires and routed again.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_worst_slack -min

# CLOCK SLEW
# Clock nets with a load over the clock slew aim have their far loads moved to a nearer net of the
# same clock, or get a larger driver, or where neither serves a repeater (flow/common/clock_slew.tcl).
# The changes are routed before the repair below, which then sees the latency that they move, on
# the layout tool's extraction again.
source flow/common/clock_slew.tcl
clock_slew_stage $reports ""
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
global_route -start_incremental

# A few clock gates far from their tree buffer came up to 58 ps of clock slew at sign-off, against
# 50 ps, on the wire alone. Each clock gate above the aim gets a buffer of its own beside it.
set mended 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set far {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins [$inst getName]/Y]] -filter "direction == input"] {
    set cell [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
    if {[string match ICG* $cell] && [get_property $pin slew_max] > $clock_slew_fix} {
      lappend far $pin
    }
  }
  foreach pin $far {
    set load [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    lassign [$load getLocation] x y
    set scale [[ord::get_db_block] getDbUnitsPerMicron]
    insert_buffer -buffer_cell $clock_fix_buffer -load_pins $pin -buffer_name clock_fix \
      -location [list [expr {double($x) / $scale}] [expr {double($y) / $scale}]]
    incr mended
  }
}
puts "clock pins given a buffer of their own: $mended"

# The planned crossings are open to this repair alone, for the few that a detour takes over the
# slew limit.
set kept_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    lappend kept_nets $net
    $net setDoNotTouch 0
  }
}
repair_design -slew_margin 10
foreach net $kept_nets {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/drc_eco.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 1800 -verbose 1
check_antennas -report_file $reports/antenna_final.rpt
save_stage route

# POST-ROUTE TIMING
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_clock_latency
report_clock_skew
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -digits 1 > $reports/hold_paths.rpt

# CLOCK SLEW ON THE ROUTES
clock_slew_parasitics $reports after ""
clock_slew_misses $reports after
