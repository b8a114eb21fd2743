# HELD WIRES
# The router may move any routed wire to make way for a new one. To keep the released wiring, each
# released net's wire is taken off its net and kept aside, and the net carries the same shapes as
# fixed special wiring while the changed nets are routed. Afterwards the shapes go and the kept
# wire is attached to its net again, so that the database holds the released wire unchanged.
# A net that is let go gets its own wire back at once, and the next route may move it.

# Shapes on the layers that reach the cells' pins are kept in buckets of one micron, by net.
set held_index_layers {M1 M2}
proc index_shape {name x1 y1 x2 y2} {
  set step [ord::microns_to_dbu 1]
  for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
    for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
      dict lappend ::held_index $gx,$gy [list $name $x1 $y1 $x2 $y2]
    }
  }
}

# The held nets with a shape on those layers within a box.
proc held_near {x1 y1 x2 y2} {
  set step [ord::microns_to_dbu 1]
  set names [dict create]
  for {set gx [expr {$x1 / $step}]} {$gx <= $x2 / $step} {incr gx} {
    for {set gy [expr {$y1 / $step}]} {$gy <= $y2 / $step} {incr gy} {
      if {![dict exists $::held_index $gx,$gy]} {
        continue
      }
      foreach entry [dict get $::held_index $gx,$gy] {
        lassign $entry name a b c d
        if {$a <= $x2 && $c >= $x1 && $b <= $y2 && $d >= $y1 && [dict exists $::held_wires $name]} {
          dict set names $name 1
        }
      }
    }
  }
  return [dict keys $names]
}

# Lets go the held nets over a pin, its box grown by a margin in microns.
proc release_near_pin {iterm margin} {
  set box [$iterm getBBox]
  set m [ord::microns_to_dbu $margin]
  set names [held_near [expr {[$box xMin] - $m}] [expr {[$box yMin] - $m}] [expr {[$box xMax] + $m}] [expr {[$box yMax] + $m}]]
  foreach name $names {
    release_wire $name
  }
  return [llength $names]
}

# Takes every routed signal net that is not to be routed (dict keys of names) into the held set.
proc hold_wires {routed} {
  set ::held_wires [dict create]
  set ::held_index [dict create]
  set shape [odb::dbShape]
  set shapes [odb::dbWireShapeItr]
  set boxes 0
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        set x [expr {[$shape xMin] - [$box xMin]}]
        set y [expr {[$shape yMin] - [$box yMin]}]
        odb::dbSBox_create $swire $via $x $y NONE
        set low [[$via getBottomLayer] getName]
      } else {
        set low [[$shape getTechLayer] getName]
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      if {$low in $::held_index_layers} {
        index_shape [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
      incr boxes
    }
    $wire detach
    $net setSpecial
    dict set ::held_wires [$net getName] $wire
  }
  return "[dict size $::held_wires] nets held as $boxes fixed shapes"
}

# Gives a held net its own wire back.
proc release_wire {name} {
  set net [$::block findNet $name]
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
  [dict get $::held_wires $name] attach $net
  dict unset ::held_wires $name
}

proc release_all_wires {} {
  set count [dict size $::held_wires]
  foreach name [dict keys $::held_wires] {
    release_wire $name
  }
  return $count
}

# The held nets that a violation report names.
proc held_in_report {report} {
  set names [dict create]
  if {![file exists $report]} {
    return {}
  }
  set in [open $report]
  while {[gets $in line] >= 0} {
    foreach {- name} [regexp -all -inline {net:([^\s,]+)} $line] {
      if {[dict exists $::held_wires $name]} {
        dict set names $name 1
      }
    }
  }
  close $in
  return [dict keys $names]
}
