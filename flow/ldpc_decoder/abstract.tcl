source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

# One corner a session, because a view written with several corners loaded takes the slow
# corner's clock-to-output. The slices are timed by their own view of the same corner.
set corner $::env(CORNER)
set final $::env(BUILD_DIR)/final

read_kit_lef
read_lef $::env(SLICE_VIEWS)/$slice_master.lef
read_corner_liberty $corner
read_liberty $::env(SLICE_VIEWS)/${slice_master}_$corner.lib
read_db $final/$::env(LEVEL).odb
read_spef $final/$::env(LEVEL).spef

# CONSTRAINTS
# The top's constraints set the port drivers unconditionally, and write_timing_model would count
# the clock port's driver into every arc. The command is stubbed while they are read.
set no_driving_cells 1
rename set_driving_cell set_driving_cell_kept
proc set_driving_cell {args} {}
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC)
rename set_driving_cell {}
rename set_driving_cell_kept set_driving_cell

# VIEWS
write_timing_model -library_name $::env(LEVEL)_$corner $final/$::env(LEVEL)_$corner.lib
if {$corner eq $::env(SLOW_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $final/$::env(LEVEL).lef
}
