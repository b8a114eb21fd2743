proc read_kit_lef {} {
  set platform $::env(PLATFORM_DIR)
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_64x256.lef
}

# Reads every Liberty file of one corner from the derived set, the SRAM view last.
proc read_corner_liberty {corner} {
  set folder $::env(LIB_DIR)/$corner
  set views [lsort [glob -directory $folder *.lib*]]
  if {[llength $views] == 0} {
    error "no Liberty in $folder"
  }
  foreach view $views {
    if {![string match *fakeram* $view]} {
      read_liberty $view
    }
  }
  foreach view $views {
    if {[string match *fakeram* $view]} {
      read_liberty $view
    }
  }
}

proc stage_database {stage} {
  return $::env(BUILD_DIR)/$stage/$stage.odb
}

proc save_stage {stage} {
  write_db $::env(BUILD_DIR)/$stage/$stage.odb
  write_def $::env(BUILD_DIR)/$stage/$stage.def
}

proc kit_tracks {} {
  make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  # M2 has seven tracks in each 0.27 um row, not a single pitch.
  foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
  }
  make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
  make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
  make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
  make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
}
