source flow/common/kit.tcl
source flow/common/pins.tcl
source flow/$::env(LEVEL)/settings.tcl
source tools/hooks/layout.tcl
set_thread_count $::env(THREADS)

read_kit_lef

# CORNERS
# Setup is repaired at SS and hold at FF. The SDC is read once, for the slow role, so hold at FF
# is repaired with a late clock derate of 1.11 rather than sign-off's 1.09, which errs on the safe side.
set corners {SS FF}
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

read_db [stage_database scan]
read_sdc $::env(SDC)
# The scan_en to scan_out path through the output gates exists only while scan_en is free, as in
# the flow. Sign-off's func mode holds scan_en at 0 and shift runs at 100 MHz, so it is left out here.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M4


# CLOCK TREE
# LVT buffers throughout: the slice's 345 ps share of the insertion closes at SS only with these.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
build_clock_tree $clock_buffers BUFx12f_ASAP7_75t_L 40 $clock_slew_aim

# CLOCK NETWORK
# Traced from the port through buffers, inverters and clock gates. A leaf net drives register or
# SRAM clock pins.
proc clock_network {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  set leaves {}
  set upper {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|HB|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $net
    } else {
      lappend upper $net
    }
  }
  return [list $leaves $upper]
}

# UPPER CLOCK NETS
# Every clock net above the last buffer level is held to M5 and M6. Leaf nets are free.
set upper {}
foreach net [lindex [clock_network core_clk] 1] {
  lappend upper [$net getName]
}
hold_nets_to_layers M5-M6 [get_nets $upper]
puts "[llength $upper] upper clock nets on M5-M6"
set listing [open $::env(BUILD_DIR)/cts/upper_clock_nets.txt w]
puts $listing [join $upper \n]
close $listing

# TIMING REPAIR
# Port budgets count from the mean register arrival once the tree stands, so the SDC is read again.
set ::clock_tree_built 1
read_sdc $::env(SDC)
# The scan_en to scan_out path through the output gates exists only while scan_en is free, as in
# the flow. Sign-off's func mode holds scan_en at 0 and shift runs at 100 MHz, so it is left out here.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]
estimate_parasitics -placement
report_clock_latency
report_clock_skew
report_worst_slack -max
report_worst_slack -min

# The feedthrough ends miss far more than the rest, and the repair would stop at them. Ends within
# reach, such as ctl_ inputs into the SRAM enables, are closed on their own.
repair_reachable_ends
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# REPORTS
set reports $::env(BUILD_DIR)/cts
report_clock_latency
report_clock_skew
report_clock_skew -hold
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_checks -through [get_pins -hierarchical */clk] -path_delay min -format full_clock -digits 1 \
  > $reports/sram_clock.rpt
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -corner FF -digits 1 > $reports/hold_paths.rpt
report_cell_usage > $reports/cells.rpt
report_design_area

save_stage cts
