source flow/common/kit.tcl
read_kit_lef
read_def $::env(DEF)

# Cells and macros without the supply rails, which would cover every row.
save_image -width 900 \
  -display_option {Layers/M1 false} -display_option {Layers/M2 false} -display_option {Layers/M3 false} \
  -display_option {Layers/M4 false} -display_option {Layers/M5 false} -display_option {Layers/M6 false} \
  -display_option {Layers/V1 false} -display_option {Layers/V2 false} -display_option {Layers/V3 false} \
  -display_option {Layers/V4 false} -display_option {Layers/V5 false} \
  -display_option {Misc/Instances/Names false} \
  $::env(IMAGE)
