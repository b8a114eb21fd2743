source flow/common/kit.tcl
source flow/$::env(LEVEL)/settings.tcl
set_thread_count $::env(THREADS)

# One corner a session, because a view written with several corners loaded takes the slow
# corner's clock-to-output. VIEW_STAGE=place gives early views from the placed slice.
set corner $::env(CORNER)
set stage [expr {[info exists ::env(VIEW_STAGE)] ? $::env(VIEW_STAGE) : "finish"}]
set final $::env(BUILD_DIR)/final
file mkdir $final

read_kit_lef
read_corner_liberty $corner
read_db [stage_database $stage]

# The driving cell on the clock port would be counted into every arc of the view, so the
# constraints are read without set_driving_cell. Derates follow the corner's role.
set no_driving_cells 1
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "finish"} {
  read_spef $final/$::env(LEVEL).spef
} else {
  set_wire_rc -clock -layer M5
  set_wire_rc -signal -layer M4
  estimate_parasitics -placement
}

# VIEWS
write_timing_model -library_name ldpc_slice_$corner $final/ldpc_slice_$corner.lib
if {$corner eq $::env(SLOW_CORNER)} {
  write_abstract_lef -bloat_occupied_layers $final/ldpc_slice.lef
}
