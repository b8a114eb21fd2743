# Parasitics of a routed DEF by OpenRCX, with each cut layer given the platform's via resistance
# (setRC.tcl, in kilohms), which the technology LEF lacks. The layout tool's own extraction reads
# without those, and put clock slews at the tree's far pins up to 9 ps lower than this one.
#
# Inputs in the environment: PLATFORM_DIR, DEF, EXTRA_LEF (may be empty), SPEF (output).

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_64x256.lef
foreach lef $::env(EXTRA_LEF) {
  read_lef $lef
}
read_def $::env(DEF)

set source [open $platform/setRC.tcl]
set text [read $source]
close $source
set cuts 0
foreach {line layer kilohms} [regexp -all -inline -line {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $text] {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  if {$tech_layer eq "NULL"} {
    error "rcx: no cut layer $layer in the technology"
  }
  $tech_layer setResistance [expr {$kilohms * 1000.0}]
  incr cuts
}
if {$cuts == 0} {
  error "rcx: no via resistance in $platform/setRC.tcl"
}
puts "rcx: $cuts cut layers given the platform's via resistance"

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
