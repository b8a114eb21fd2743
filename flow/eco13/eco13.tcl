source flow/common/kit.tcl
source flow/ldpc_decoder/settings.tcl
set_thread_count $::env(THREADS)

read_kit_lef
read_lef $::env(SLICE_VIEWS)/$slice_master.lef

# CORNERS
# Each corner reads its own copy of the SRAM view, which names the same library at every corner.
set corners {SS TT FF}
define_corners {*}$corners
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
  read_liberty -corner $corner $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
}

# The 1.2 top, routed and filled, with its parasitics.
read_db $::env(ECO_START).odb
set ::clock_tree_built 1
proc read_constraints {} {
  read_sdc $::env(SDC)
  source flow/ldpc_decoder/flow_exceptions.tcl
}
read_constraints
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set reports $::env(BUILD_DIR)/eco13
set final $::env(BUILD_DIR)/final
file mkdir $reports $final
set block [ord::get_db_block]

# TIMING BEFORE AND AFTER
# Worst setup at SS and hold at FF of the whole top, each corner with its own role's derates, the
# patch's endpoints, the chain 20 hold path that 1.2 left at +11.8 ps and the clock slew of its leaf.
proc measure {label} {
  set out [open $::reports/measure_$label.txt w]
  foreach {corner role delay} {SS slow max FF fast min SS slow min FF fast max} {
    unset_timing_derate
    set ::env(SIGNOFF_ROLE) $role
    read_constraints
    set slack none
    foreach path [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
      set value [expr {[$path slack] * 1e12}]
      if {$slack eq "none" || $value < $slack} {
        set slack $value
      }
    }
    if {$slack ne "none"} {
      set slack [format %.1f $slack]
    }
    puts $out "[expr {$delay eq "max" ? "setup" : "hold"}] $corner $slack ps"
    set pins {}
    set listing [open $::env(ECO_ENDPOINTS)]
    foreach name [split [string trim [read $listing]] \n] {
      lappend pins [get_pins [string map {[ \\[ ] \\]} $name]]
    }
    close $listing
    report_checks -scenes $corner -path_delay $delay -to $pins -group_path_count 10 -digits 1 \
      > $::reports/patch_${label}_${corner}_$delay.rpt
  }
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) fast
  read_constraints
  report_checks -scenes FF -path_delay min -to [get_pins {u_apb_regs.prdata\[30\]$_DFFE_PP_/SI}] -digits 1 \
    > $::reports/chain20_${label}_FF.rpt
  report_check_types -max_slew -violators > $::reports/slew_${label}.rpt
  report_slews -corner SS [get_pins {u_apb_regs.prdata\[30\]$_DFFE_PP_/CLK}] >> $::reports/chain20_${label}_FF.rpt
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) slow
  read_constraints
  close $out
  set in [open $::reports/measure_$label.txt]
  puts "eco13: $label [string map {\n {; }} [string trim [read $in]]]"
  close $in
}
read_spef $::env(ECO_START).spef
measure before

# EDITS
# Pins are cut from their nets and joined to others; no cell is added, moved or resized. Each net
# whose pins change loses its wires and is routed again. The spares are dont_touch, which the
# database also holds against pin edits, so it is lifted for each edit and set again.
proc eco13_cut {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco13: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco13: $instance/$pin is not connected"
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $kept
}
proc eco13_join {instance pin net_name} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} {
    error "eco13: no instance $instance"
  }
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    error "eco13: $instance/$pin is still on [[$iterm getNet] getName]"
  }
  set net [$::block findNet $net_name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $net_name]
  }
  set kept [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm connect $net
  $inst setDoNotTouch $kept
}

set_routing_layers -signal $signal_layers -clock $signal_layers
global_route -start_incremental
source $::env(ECO_EDITS)
set rerouted 0
foreach net_name $eco13_touched_nets {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "eco13: no net $net_name"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco13: [llength $eco13_touched_nets] nets edited, $rerouted lose their wires"
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter 64 -or_seed 0 -droute_time_limit 3600 -verbose 1

# FINAL DATABASE
# Written before extraction, which drops the router's patches.
write_db $final/ldpc_decoder.odb
write_def $final/ldpc_decoder.def
write_verilog -remove_cells {FILLER* TAPCELL*} $final/ldpc_decoder.v

# PARASITICS AND TIMING AFTER
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final/ldpc_decoder.spef
read_spef $final/ldpc_decoder.spef
measure after
foreach {corner role} {SS slow FF fast} {
  unset_timing_derate
  set ::env(SIGNOFF_ROLE) $role
  read_constraints
  set delay [expr {$role eq "slow" ? "max" : "min"}]
  report_checks -scenes $corner -path_delay $delay -group_path_count 20 -digits 1 > $reports/paths_$corner.rpt
  report_clock_skew -corner $corner > $reports/clock_skew_$corner.rpt
}
unset_timing_derate
report_check_types -max_slew -max_capacitance -violators > $reports/limits.rpt
