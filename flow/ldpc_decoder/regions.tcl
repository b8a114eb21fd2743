# New buffers join the group of their driver, and the legalizer would pull a buffer that repair
# put in a channel back into that region, 300 um from the slice pin that it drives. So every cell
# is given the group of the region in which it stands, or none, before each legalization.
proc regroup_by_location {} {
  set regions [[ord::get_db_block] getRegions]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    set wanted NULL
    foreach region $regions {
      foreach box [$region getBoundaries] {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          set wanted [lindex [$region getGroups] 0]
        }
      }
    }
    set group [$inst getGroup]
    if {$group ne $wanted && $group ne "NULL"} {
      $group removeInst $inst
    }
    if {$group ne $wanted && $wanted ne "NULL"} {
      $wanted addInst $inst
    }
  }
}
