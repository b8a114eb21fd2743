# NETLIST UPDATE OF RELEASE 1.3
# Only read: the layout tool's netlist update takes the 1.3 synthesis onto a copy of the 1.2 top's
# final database, and the netlist that it leaves is compared with the released one to find the
# functional patch. Nothing of this session is saved as a layout.
source flow/common/kit.tcl
set_thread_count $::env(THREADS)
read_kit_lef
read_lef $::env(SLICE_VIEWS)/ldpc_slice.lef
read_corner_liberty $::env(SLOW_CORNER)
read_liberty $::env(SLICE_VIEWS)/ldpc_slice_$::env(SLOW_CORNER).lib
read_db $::env(ECO_START)

set changed [update_netlist $::env(NEW_NETLIST)]
puts "update: $changed nets with other pins"
write_verilog -remove_cells {FILLER* TAPCELL*} $::env(UPDATED_NETLIST)
