source flow/common/kit.tcl
set_thread_count $::env(THREADS)
set corner $::env(CORNER)

read_kit_lef
read_corner_liberty $corner
if {[info exists ::env(BLOCK_LEF)]} {
  read_lef $::env(BLOCK_LEF)
  read_liberty $::env(BLOCK_LIB)
}
read_db $::env(BUILD_DIR)/final/$::env(LEVEL).odb
read_spef $::env(SPEF)

# CONSTRAINTS
# Read as sign-off reads them for this mode and corner, after the clock tree, so that every
# port delay refers to the register nearest the mean clock arrival.
set ::env(SIGNOFF_MODE) $::env(MODE)
set ::env(SIGNOFF_ROLE) [dict get {SS slow TT typical FF fast} $corner]
set ::clock_tree_built 1
read_sdc $::env(SDC)

write_sdc -digits 4 $::env(OUT)
