foreach word $argv {
  lassign [split $word =] key value
  set option($key) $value
}
foreach key {top files libs sdc out threads} {
  if {![info exists option($key)]} {
    puts stderr "synth.tcl: missing $key=..."
    exit 1
  }
}
set top $option(top)
set out $option(out)
set vt_flavors [expr {[info exists option(vt)] ? [split $option(vt) ,] : {R L}}]

set_thread_count $option(threads)

# LIBERTY
# Standard cells first, because the first file sets the time unit, and the SRAM view last.
set vt_names {R RVT L LVT SL SLVT}
foreach flavor $vt_flavors {
  foreach library [lsort [glob -nocomplain -directory $option(libs) *_[dict get $vt_names $flavor]_*.lib*]] {
    if {[string match *FAKE* $library]} {
      continue
    }
    read_liberty $library
  }
}
set macro_libraries [lsort [glob -nocomplain -directory $option(libs) fakeram7_64x256*.lib*]]
if {[llength $macro_libraries] == 0} {
  puts stderr "synth.tcl: no SRAM view in $option(libs)"
  exit 1
}
read_liberty $macro_libraries

# CELL CHOICE
# DFFHQx4 and DFFLQx4 have no scan twin, so every register must map to a DFFHQN that the scan swap can replace.
# Scan flops are left to that swap, and the ASAP7 SRAM-Vt cells are not used in logic.
set_dont_use -quiet {DFFHQx4_* DFFLQx4_* SDF* *_ASAP7_75t_SRAM}
foreach flavor {R L SL} {
  if {[lsearch $vt_flavors $flavor] < 0} {
    set_dont_use -quiet *_ASAP7_75t_$flavor
  }
}

# SOURCES
set list [open $option(files)]
set sources {}
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $line
  }
}
close $list
if {[info exists option(blackbox)]} {
  read_rtl -top $top -blackbox $option(blackbox) {*}$sources
} else {
  read_rtl -top $top {*}$sources
}

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that sign-off's RTL check and the equivalence check can pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# CONSTRAINTS
if {[info exists option(sdc_dir)]} {
  read_sdc -read_dir $option(sdc_dir) $option(sdc)
} else {
  read_sdc $option(sdc)
}

# The inner stages only guide the equivalence checker and leave the netlist as it is.
file mkdir $out
synthesize -stages $out/stages

# RESULTS
write_netlist $out/netlist.v
report_cell_usage -flat > $out/cells.rpt
report_design_area > $out/area.rpt
report_results > $out/results.rpt
