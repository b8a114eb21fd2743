source flow/common/kit.tcl

# LAYOUT
read_kit_lef
if {[info exists ::env(EXTRA_LEF)]} {
  foreach lef $::env(EXTRA_LEF) {
    read_lef $lef
  }
}
read_def $::env(DEF)

# NETLIST
# Physical cells have no function, so taps and fill are left out to keep the simulation small.
file mkdir [file dirname $::env(NETLIST)]
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "wrote $::env(NETLIST)"
