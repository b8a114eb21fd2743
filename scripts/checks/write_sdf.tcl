source flow/common/kit.tcl
set_thread_count $::env(THREADS)

# DELAYS OF A ROUTED TOP
# One corner, with the slices timed by their own view of it and the routed parasitics.
set corner $::env(CORNER)
read_kit_lef
read_lef $::env(SLICE_VIEWS)/ldpc_slice.lef
read_corner_liberty $corner
read_liberty $::env(SLICE_VIEWS)/ldpc_slice_$corner.lib
read_db $::env(DATABASE)
read_spef $::env(SPEF)
write_sdf -divider . $::env(SDF)
