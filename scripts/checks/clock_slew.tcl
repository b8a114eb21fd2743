# Clock slew at every pin of the clock network of one level, at one corner in one mode, against
# the specification's 50 ps limit on clock nets (plan of record, section Libraries and limits). The
# network is traced from each clock's port through buffers, inverters and clock gates; every
# driver and load pin on its nets is judged, so tree buffers' inputs count as well as the clock
# pins of registers, SRAMs and hardened blocks. One corner a session.
#
# Inputs in the environment: LIB_DIR, CORNER, MODE (func or shift), NETLIST, TOP, SPEF, SDC,
# EXTRA_LIB (views of hardened blocks, may be empty), LIMIT_PS, OUT (report file).
# Prints one PASS or FAIL line and exits 1 on a miss, on a missing input and on a pin without a slew.

proc fail {message} {
  puts "FAIL clock slew: $message"
  exit 1
}

proc need {path} {
  if {![file exists $path]} {
    fail "missing $path"
  }
  return $path
}

foreach name {LIB_DIR CORNER MODE NETLIST TOP SPEF SDC LIMIT_PS OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set corner $::env(CORNER)
set mode $::env(MODE)
set limit $::env(LIMIT_PS)
if {$mode ni {func shift}} {
  fail "unknown mode $mode"
}

# LIBERTY
# Kit cells first, then the SRAM view, then the hardened blocks' views of this corner.
set views [lsort [glob -nocomplain -directory $::env(LIB_DIR)/$corner *.lib]]
if {[llength $views] == 0} {
  fail "no Liberty in $::env(LIB_DIR)/$corner"
}
foreach view [concat [lsearch -all -inline -not $views *fakeram*] [lsearch -all -inline $views *fakeram*]] {
  read_liberty $view
}
if {[info exists ::env(EXTRA_LIB)]} {
  foreach view $::env(EXTRA_LIB) {
    read_liberty [need $view]
  }
}

# DESIGN, PARASITICS AND CONSTRAINTS
read_verilog [need $::env(NETLIST)]
link_design $::env(TOP)
read_spef [need $::env(SPEF)]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) [expr {$corner eq "FF" ? "fast" : "slow"}]
set ::clock_tree_built 1
read_sdc [need $::env(SDC)]
set_propagated_clock [all_clocks]

# CLOCK NETWORK
# A load on a buffer, an inverter, a hold buffer or a clock gate carries the clock on to its
# output; any other load is a sink.
proc passes_clock {pin} {
  set cell [get_cells -of_objects $pin]
  set master [get_property [get_lib_cells -of_objects $cell] name]
  return [regexp {^(BUF|INV|HB|ICG)} $master]
}

set nets {}
set seen [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach net [get_nets -quiet -of_objects $source] {
      lappend nets $net
    }
  }
}
if {[llength $nets] == 0} {
  fail "no clock source nets"
}
set pins {}
set ports {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach port [get_ports -quiet -of_objects $net] {
    lappend ports $port
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    lappend pins $pin
    if {[get_property $pin direction] ne "input" || ![passes_clock $pin]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      foreach next [get_nets -quiet -of_objects $output] {
        lappend nets $next
      }
    }
  }
}

# SLEWS
set report [open $::env(OUT) w]
puts $report "# clock slew, corner $corner, mode $mode, limit $limit ps"
puts $report "# pin cell slew_ps"
set over {}
set missing {}
set worst_pin ""
set worst 0.0
set count 0
set objects {}
foreach port $ports {
  lappend objects $port port
}
foreach pin $pins {
  lappend objects $pin [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
}
foreach {object cell} $objects {
  set slew [get_property $object slew_max]
  set name [get_full_name $object]
  if {$slew eq "" || ![string is double $slew] || $slew <= 0.0} {
    lappend missing $name
    puts $report "$name $cell none"
    continue
  }
  incr count
  puts $report [format "%s %s %.2f" $name $cell $slew]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
  }
  if {$slew > $limit} {
    lappend over [format "%s %.2f" $name $slew]
  }
}
close $report

set summary [format "%s %s: %d clock pins on %d nets, worst %s %.2f ps (at most %s)" \
  $corner $mode $count [dict size $seen] $worst_pin $worst $limit]
if {[llength $missing] > 0} {
  fail "$summary; [llength $missing] pins have no slew, first [lindex $missing 0]"
}
if {[llength $over] > 0} {
  fail "$summary; [llength $over] over: [join [lrange $over 0 9] {, }]"
}
puts "PASS clock slew $summary"
