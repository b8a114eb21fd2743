source flow/common/kit.tcl
read_kit_lef
read_lef $::env(SLICE_VIEWS)/ldpc_slice.lef
read_def $::env(DEF)

# Cells and macros only, because the supply mesh on M7 to M9 covers the whole strip.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 1400 {*}$options -display_option {Misc/Instances/Names false} $::env(IMAGE)
