source flow/common/kit.tcl
set_thread_count $::env(THREADS)

read_kit_lef
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
}
read_db $::env(BUILD_DIR)/final/$::env(LEVEL).odb

# LOGICAL NETLIST
# Scan flops and their chains stay. Taps, fill and decaps have no function and are left out.
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(LOGICAL_NETLIST)

# PHYSICAL NETLIST
write_verilog -include_pwr_gnd $::env(PHYSICAL_NETLIST)
