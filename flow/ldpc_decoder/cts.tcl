source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
source tools/hooks/layout.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_lef $::env(SLICE_VIEWS)/$slice_master.lef

# CORNERS
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  set views [lsort [glob -directory $::env(LIB_DIR)/$corner *.lib*]]
  foreach view [concat [lsearch -all -inline -not $views *fakeram*] [lsearch -all -inline $views *fakeram*]] {
    read_liberty -corner $corner $view
  }
  # The tree builder balances a slice pin against the slice's longest internal clock path, which
  # put the top's registers 40 ps after the slices' median and 21 ps over the insertion limit.
  # This stage reads a copy of the view whose longest path lies a quarter of the way from the
  # shortest; the mean still left the top's SRAMs 2 ps over.
  set balance_view $::env(BUILD_DIR)/cts/${slice_master}_${corner}_balance.lib
  exec python3 scripts/clock_balance_view.py --view $::env(SLICE_VIEWS)/${slice_master}_$corner.lib \
    --out $balance_view --share $clock_balance_share
  read_liberty -corner $corner $balance_view
}

read_db [stage_database scan]
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layers $clock_wire_layers
set_wire_rc -signal -layer M4
source flow/ldpc_decoder/regions.tcl

# REGIONS
# The legalizer keeps every cell without a group out of a region, so the tree's leaf buffers for
# the parity store were lined up on the store's two edges, 40 um from their registers. The
# regions have done their work once the scan chains are stitched, so they are removed here.
foreach region [[ord::get_db_block] getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# CLOCK TREE
# LVT buffers only, since the top's share of 250 ps to a slice pin closes at SS with these alone.
# The builder balances the slice pins with the insertion that the slice's view gives, so the top's
# own registers and SRAMs come out level with the registers inside the slices. Small leaf clusters
# and no BUFx4 keep the parity store's clock pins under 50 ps, where the first tree gave 63.
build_clock_tree $clock_buffers $clock_root_buffer $clock_max_skew $clock_max_slew \
  $clock_max_sink_slew $clock_cluster_size $clock_cluster_diameter

# CLOCK NETWORK
# Traced from the port through buffers, inverters and clock gates. A leaf net drives register,
# SRAM or slice clock pins.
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
      set master [[$iterm getInst] getMaster]
      if {![$master isBlock] && [regexp {^(BUF|INV|HB|ICG)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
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
# Every core_clk and apb_clk net above the last buffer level is held to M6 and M7.
set upper {}
foreach port {core_clk apb_clk} {
  foreach net [lindex [clock_network $port] 1] {
    lappend upper [$net getName]
  }
}
hold_nets_to_layers $clock_layers [get_nets $upper]
puts "[llength $upper] upper clock nets on $clock_layers"
set listing [open $::env(BUILD_DIR)/cts/upper_clock_nets.txt w]
puts $listing [join $upper \n]
close $listing

# INSERTION
set reports $::env(BUILD_DIR)/cts
set ::clock_tree_built 1
read_sdc $::env(SDC)
source flow/ldpc_decoder/flow_exceptions.tcl
estimate_parasitics -placement
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  puts "$slice/core_clk"
  report_arrival -scene SS -digits 1 [get_pins $slice/core_clk]
}
report_clock_latency -include_internal_latency -digits 1
report_clock_skew -include_internal_latency -digits 1

# SETUP AT SS
# Port budgets count from the mean register arrival once the tree stands, so the SDC is read again.
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin

# HOLD AT FF
# Hold is repaired with the fast role's derates (capture clock cells 1.09 late), as sign-off
# times it, and the slow role's constraints are read back for the reports.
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
check_placement -verbose
estimate_parasitics -placement

# REPORTS
report_clock_latency -include_internal_latency -digits 1 > $reports/clock_latency.rpt
report_clock_skew -include_internal_latency -digits 1 >> $reports/clock_latency.rpt
report_tns
foreach corner $corners {
  report_checks -scenes $corner -path_delay max -format slack_only
  report_checks -scenes $corner -path_delay min -format slack_only
}
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -scenes FF -digits 1 > $reports/hold_paths.rpt
report_cell_usage > $reports/cells.rpt
report_design_area

save_stage cts
