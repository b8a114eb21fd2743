# CLOCK SLEW ON ROUTED WIRES
# The specification holds every pin of a clock net to 50 ps of slew, tree buffers' inputs
# included, and bounds the clock's insertion (plan of record, section Clocking). The tree builder
# judges slew on estimated wires, so a buffer input at the far end of a long routed clock wire can
# come out over the limit. These procedures read the routed clock nets on OpenRCX parasitics with
# the platform's via resistances (flow/common/rcx.tcl), the extraction that sign-off uses, and
# mend each net with a load over the aim with the first of these remedies that serves, so that a
# buffer's delay is added to a clock path only where nothing else serves:
#
# 1. A far load moves to a nearer net of the same tree that carries the same clock (no clock gate
#    or inverter between them that the old net does not have) and whose driver switches no later
#    than the load does now, so that the load's own arrival does not move later.
# 2. The net's driver, if a buffer, becomes a larger clock buffer, which moves its subtree by the
#    change in its own delay.
# 3. A single far load that is itself a buffer moves along the way to its own loads, where that
#    shortens both of its wires and not the whole way.
# 4. The far loads get a repeater on the way, which adds a buffer's delay to them.
#
# A level sets routed_clock_slew_aim (ps at SS), routed_clock_wire_ps (how far a load's slew must
# lie above its driver's for the wire to be the cause), clock_upsize (the larger clock buffer),
# clock_repeater (the repeater's master) and clock_repeater_layers (the layers of a repeater's
# nets, those of the tree's upper nets). In remedy 1 the new driver lies within clock_move_reach
# um of the load and at most clock_move_share of the old driver's distance, and its output switches
# between clock_move_early ps before and clock_move_late ps after the load's present arrival at
# SS. In remedy 3 neither of the buffer's wires may exceed clock_relocate_share of its input wire
# now. A moved buffer or a repeater goes where the way from the driver to its loads is split no
# worse than clock_slew_split either side of the middle, in a bin of clock_slew_bin um with at
# least clock_slew_room of its area on rows and free.
set clock_slew_bin 5.0
set clock_slew_room 0.3
set clock_slew_split 0.25
set clock_move_reach 40.0
set clock_move_share 0.6
set clock_move_early 20.0
set clock_move_late 2.0
set clock_relocate_share 0.7

# The clock network, traced from each clock's port through buffers, inverters, hold buffers and
# clock gates, as net names.
proc clock_slew_nets {} {
  set nets {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      foreach net [get_nets -quiet -of_objects $source] {
        lappend nets $net
      }
    }
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set master [get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] name]
      if {![regexp {^(BUF|INV|HB|ICG)} $master]} {
        continue
      }
      foreach output [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
        foreach next [get_nets -quiet -of_objects $output] {
          lappend nets $next
        }
      }
    }
  }
  return [dict keys $seen]
}

# Writes the database as DEF to FOLDER, extracts it with OpenRCX and reads the parasitics back.
# EXTRA_LEF names the LEFs of hardened blocks.
proc clock_slew_parasitics {folder label extra_lef} {
  set def $folder/clock_slew_$label.def
  set spef $folder/clock_slew_$label.spef
  write_def $def
  exec env DEF=$def SPEF=$spef EXTRA_LEF=$extra_lef PLATFORM_DIR=$::env(PLATFORM_DIR) \
    openroad -threads $::env(THREADS) -exit flow/common/rcx.tcl > $folder/clock_slew_rcx_$label.log 2>@1
  read_spef $spef
  file delete $def $spef
}

# Every clock pin's slew at the corner now timed, into FOLDER/clock_slew_LABEL.txt; returns the
# load pins over the aim as a dict from net name to pin names.
proc clock_slew_misses {folder label} {
  set out [open $folder/clock_slew_$label.txt w]
  puts $out "# pin slew_ps driver_slew_ps net"
  set misses [dict create]
  set worst 0.0
  set worst_pin ""
  set over 0
  foreach name [clock_slew_nets] {
    set net [get_nets $name]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    set driver_slew 0.0
    if {[llength $drivers] == 1} {
      set driver_slew [get_property $drivers slew_max]
    }
    foreach pin [get_pins -quiet -of_objects $net] {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$slew <= $::routed_clock_slew_aim} {
        continue
      }
      incr over
      puts $out [format "%s %.2f %.2f %s" [get_full_name $pin] $slew $driver_slew $name]
      if {[get_property $pin direction] eq "input" && [llength $drivers] == 1} {
        dict lappend misses $name [get_full_name $pin]
      }
    }
  }
  close $out
  puts [format "clock slew: %s: worst %s %.2f ps, %d pins over %.1f ps, %d nets with a load over it" \
    $label $worst_pin $worst $over $::routed_clock_slew_aim [dict size $misses]]
  return $misses
}

# Free area in bins of clock_slew_bin um over the core, as a dict from "i j" to the share of the
# bin that is row area with no cell on it. Halos, channels without rows and blocks count as taken.
proc clock_slew_free_bins {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set bin [expr {int($::clock_slew_bin * $scale)}]
  set rows [dict create]
  set used [dict create]
  foreach row [$block getRows] {
    clock_slew_add_area rows $bin [$row getBBox]
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      clock_slew_add_area used $bin [$inst getBBox]
    }
  }
  set free [dict create]
  set whole [expr {double($bin) * $bin}]
  dict for {key area} $rows {
    set taken [expr {[dict exists $used $key] ? [dict get $used $key] : 0}]
    dict set free $key [expr {max(0.0, double($area - $taken) / $whole)}]
  }
  return $free
}

# Adds the area of BOX to the bins of the dict named AREAS, bins of BIN database units.
proc clock_slew_add_area {areas bin box} {
  upvar $areas sums
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  for {set i [expr {$x0 / $bin}]} {$i * $bin < $x1} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j * $bin < $y1} {incr j} {
      set w [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
      set h [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
      dict incr sums "$i $j" [expr {wide($w) * $h}]
    }
  }
}

# The point on either L-shaped path from the driver (dx, dy) to the loads' centre (lx, ly), in um,
# that splits the path most evenly and lies in a bin with at least clock_slew_room of its area
# free, within clock_slew_split of the middle; an empty list if there is none.
proc clock_slew_place {free dx dy lx ly} {
  set length [expr {abs($lx - $dx) + abs($ly - $dy)}]
  set best {}
  set best_off 1.0
  set steps [expr {max(1, int($length))}]
  foreach corner [list [list $lx $dy] [list $dx $ly]] {
    lassign $corner cx cy
    for {set k 0} {$k <= $steps} {incr k} {
      set along [expr {$length * $k / $steps}]
      set first [expr {abs($cx - $dx) + abs($cy - $dy)}]
      if {$along <= $first} {
        set t [expr {$first > 0 ? $along / $first : 0.0}]
        set x [expr {$dx + ($cx - $dx) * $t}]
        set y [expr {$dy + ($cy - $dy) * $t}]
      } else {
        set rest [expr {$length - $first}]
        set t [expr {$rest > 0 ? ($along - $first) / $rest : 0.0}]
        set x [expr {$cx + ($lx - $cx) * $t}]
        set y [expr {$cy + ($ly - $cy) * $t}]
      }
      set off [expr {abs($along / $length - 0.5)}]
      if {$off > $::clock_slew_split || $off >= $best_off} {
        continue
      }
      set key "[expr {int($x / $::clock_slew_bin)}] [expr {int($y / $::clock_slew_bin)}]"
      if {[dict exists $free $key] && [dict get $free $key] >= $::clock_slew_room} {
        set best [list $x $y]
        set best_off $off
      }
    }
  }
  return $best
}

# The clock that a clock net carries, as the name of the port or clock gate that its chain of
# buffers starts from; an empty string where an inverter or other cell lies on the way.
proc clock_slew_source {name} {
  if {[dict exists $::clock_slew_sources $name]} {
    return [dict get $::clock_slew_sources $name]
  }
  set net [get_nets $name]
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  set source ""
  if {[llength $drivers] == 0} {
    set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $ports] == 1} {
      set source "port [get_full_name $ports]"
    }
  } elseif {[llength $drivers] == 1} {
    set cell [get_cells -of_objects $drivers]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match ICG* $master]} {
      set source "gate [get_full_name $cell]"
    } elseif {[string match BUF* $master]} {
      set inputs [get_pins -of_objects $cell -filter "direction == input"]
      set source [clock_slew_source [get_full_name [get_nets -of_objects $inputs]]]
    }
  }
  dict set ::clock_slew_sources $name $source
  return $source
}

# The latest arrival at a pin, in ps, over both edges.
proc clock_slew_arrival {pin} {
  return [expr {max([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

# Centre of an instance in um.
proc clock_slew_centre {inst} {
  set box [$inst getBBox]
  set scale [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Moves the far loads of the nets in MISSES to a nearer net of the same clock (see the head of
# this file). Returns MISSES without the loads that were moved; the nets that gained or lost a
# load are routed again by the incremental route around the call.
proc clock_slew_move {misses} {
  set block [ord::get_db_block]
  set ::clock_slew_moved 0
  set ::clock_slew_sources [dict create]
  # Every buffer that drives a clock net without a miss, with its net, place and arrival.
  set drivers {}
  foreach name [clock_slew_nets] {
    if {[dict exists $misses $name]} {
      continue
    }
    set pins [get_pins -quiet -of_objects [get_nets $name] -filter "direction == output"]
    if {[llength $pins] != 1} {
      continue
    }
    set cell [get_cells -of_objects $pins]
    if {![string match BUF* [get_property [get_lib_cells -of_objects $cell] name]]} {
      continue
    }
    lappend drivers [list $name [clock_slew_source $name] \
      [clock_slew_centre [$block findInst [get_full_name $cell]]] [clock_slew_arrival $pins] [get_full_name $cell]]
  }
  set left [dict create]
  dict for {name pins} $misses {
    set source [clock_slew_source $name]
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set driver_cell [get_cells -of_objects $driver]
    lassign [clock_slew_centre [$block findInst [get_full_name $driver_cell]]] dx dy
    set driver_slew [get_property $driver slew_max]
    foreach pin $pins {
      set load [get_cells -of_objects [get_pins $pin]]
      lassign [clock_slew_centre [$block findInst [get_full_name $load]]] lx ly
      set arrival [clock_slew_arrival [get_pins $pin]]
      set reach [expr {min($::clock_move_reach, $::clock_move_share * (abs($lx - $dx) + abs($ly - $dy)))}]
      set best {}
      set best_distance $reach
      if {$source ne "" && [get_property [get_pins $pin] slew_max] - $driver_slew >= $::routed_clock_wire_ps} {
        foreach candidate $drivers {
          lassign $candidate other other_source place other_arrival other_cell
          lassign $place cx cy
          set distance [expr {abs($lx - $cx) + abs($ly - $cy)}]
          if {$other_source ne $source || $other_cell eq [get_full_name $load] || $distance > $best_distance} {
            continue
          }
          if {$other_arrival > $arrival + $::clock_move_late || $other_arrival < $arrival - $::clock_move_early} {
            continue
          }
          set best [list $other $other_cell $other_arrival]
          set best_distance $distance
        }
      }
      if {[llength $best] == 0} {
        dict lappend left $name $pin
        continue
      }
      lassign $best other other_cell other_arrival
      disconnect_pin $name [get_pins $pin]
      connect_pin $other [get_pins $pin]
      incr ::clock_slew_moved
      puts [format "clock slew: %s moved from %s to %s (driver %s, %.1f um away, arrival %.1f ps against %.1f)" \
        $pin $name $other $other_cell $best_distance $other_arrival $arrival]
    }
  }
  return $left
}

# Moves a far load that is itself a buffer to the point that splits the way from the driver to
# the buffer's own loads most evenly (clock_slew_place), where that makes both wires no longer
# than clock_relocate_share of the far load's wire now and the whole way no longer than now, so
# that the buffer's subtree arrives no later. Returns 1 if it moved the buffer.
proc clock_slew_relocate {free driver_cell pin} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set load [get_cells -of_objects [get_pins $pin]]
  if {![string match BUF* [get_property [get_lib_cells -of_objects $load] name]]} {
    return 0
  }
  lassign [clock_slew_centre [$block findInst [get_full_name $driver_cell]]] dx dy
  set load_inst [$block findInst [get_full_name $load]]
  lassign [clock_slew_centre $load_inst] lx ly
  set output [get_pins -of_objects $load -filter "direction == output"]
  set places {}
  foreach sink [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
    lappend places [clock_slew_centre [$block findInst [get_full_name [get_cells -of_objects $sink]]]]
  }
  if {[llength $places] == 0} {
    return 0
  }
  set sx 0.0
  set sy 0.0
  set reach 0.0
  foreach place $places {
    lassign $place px py
    set sx [expr {$sx + $px}]
    set sy [expr {$sy + $py}]
    set reach [expr {max($reach, abs($px - $lx) + abs($py - $ly))}]
  }
  set wire [expr {abs($lx - $dx) + abs($ly - $dy)}]
  set target [clock_slew_place $free $dx $dy [expr {$sx / [llength $places]}] [expr {$sy / [llength $places]}]]
  if {[llength $target] == 0} {
    return 0
  }
  lassign $target nx ny
  set new_wire [expr {abs($nx - $dx) + abs($ny - $dy)}]
  set new_reach 0.0
  foreach place $places {
    lassign $place px py
    set new_reach [expr {max($new_reach, abs($px - $nx) + abs($py - $ny))}]
  }
  if {max($new_wire, $new_reach) > $::clock_relocate_share * $wire || $new_wire + $new_reach > $wire + $reach} {
    puts [format "clock slew: moving %s to (%.1f, %.1f) would give wires of %.1f and %.1f um for %.1f and %.1f, not taken" \
      [get_full_name $load] $nx $ny $new_wire $new_reach $wire $reach]
    return 0
  }
  set box [$load_inst getBBox]
  set x [expr {round($nx * $scale - ([$box xMax] - [$box xMin]) / 2.0)}]
  set y [expr {round($ny * $scale - ([$box yMax] - [$box yMin]) / 2.0)}]
  $load_inst setLocation $x $y
  $load_inst setPlacementStatus PLACED
  puts [format "clock slew: %s moved to (%.1f, %.1f): wires of %.1f and %.1f um, %.1f and %.1f before" \
    [get_full_name $load] $nx $ny $new_wire $new_reach $wire $reach]
  return 1
}

# Mends each net in MISSES: its far loads are first moved to a nearer net of the same clock where
# one serves (clock_slew_move). For the loads that are left, its driver, if a buffer, is made
# clock_upsize, and kept so if every such load then lies within the aim on the same parasitics;
# otherwise a single far load that is a buffer is moved where clock_slew_relocate allows, and
# failing that the loads whose wire adds routed_clock_wire_ps or more to the driver's slew get one
# repeater on the way. ROUND numbers the repeaters of a second call. Call inside an incremental
# global route. Returns the number of changes.
proc clock_slew_repair {misses {round 0}} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set new_nets {}
  set index [expr {100 * $round}]
  set free {}
  set misses [clock_slew_move $misses]
  set changes $::clock_slew_moved
  dict for {name pins} $misses {
    set driver [get_pins -of_objects [get_nets $name] -filter "direction == output"]
    set cell [get_cells -of_objects $driver]
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if {[string match BUF* $master] && $master ne $::clock_upsize} {
      replace_cell $cell $::clock_upsize
      set worst 0.0
      foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
      }
      if {$worst <= $::routed_clock_slew_aim} {
        puts [format "clock slew: %s made %s for %s, now %.2f ps" [get_full_name $cell] $::clock_upsize \
          [join $pins {, }] $worst]
        incr changes
        continue
      }
      replace_cell $cell $master
    }
    set driver_slew [get_property $driver slew_max]
    set far {}
    foreach pin $pins {
      if {[get_property [get_pins $pin] slew_max] - $driver_slew >= $::routed_clock_wire_ps} {
        lappend far $pin
      }
    }
    if {[llength $far] == 0} {
      puts "clock slew: $name is bound by its driver [get_full_name $cell] ($master), left as it is"
      continue
    }
    if {[llength $free] == 0} {
      set free [clock_slew_free_bins]
    }
    if {[llength $far] == 1 && [clock_slew_relocate $free $cell [lindex $far 0]]} {
      incr changes
      continue
    }
    set driver_inst [$block findInst [get_full_name $cell]]
    lassign [$driver_inst getLocation] dx dy
    set sx 0.0
    set sy 0.0
    foreach pin $far {
      set load [$block findInst [get_full_name [get_cells -of_objects [get_pins $pin]]]]
      lassign [$load getLocation] lx ly
      set sx [expr {$sx + $lx}]
      set sy [expr {$sy + $ly}]
    }
    set place [clock_slew_place $free [expr {double($dx) / $scale}] [expr {double($dy) / $scale}] \
      [expr {$sx / [llength $far] / $scale}] [expr {$sy / [llength $far] / $scale}]]
    if {[llength $place] == 0} {
      puts "clock slew: no room for a repeater on $name, left as it is"
      continue
    }
    lassign $place x y
    insert_buffer -buffer_cell $::clock_repeater -load_pins [get_pins $far] -location [list $x $y] \
      -buffer_name clock_repeater_$index -net_name clock_repeater_net_$index
    # The command appends a number to the names given, so the new net is found from a load.
    set new_net [get_nets -of_objects [get_pins [lindex $far 0]]]
    set new_buffer [get_cells -of_objects [get_pins -of_objects $new_net -filter "direction == output"]]
    puts [format "clock slew: %s at (%.1f, %.1f) drives %s from %s" [get_full_name $new_buffer] $x $y \
      [join $far {, }] $name]
    lappend new_nets [get_full_name $new_net]
    incr index
  }
  if {[llength $new_nets] > 0} {
    hold_nets_to_layers $::clock_repeater_layers [get_nets $new_nets]
  }
  return [expr {$changes + [llength $new_nets]}]
}

# The stage's repair: up to clock_slew_rounds rounds, each on OpenRCX parasitics of the routes,
# mending the nets with a load over the aim and routing the changes, until a round changes nothing
# or no load is over. Reports go to REPORTS (clock_slew_before.txt, clock_slew_repaired.txt and
# clock_slew_repaired_N.txt for later rounds); EXTRA_LEF names hardened blocks' LEFs.
set clock_slew_rounds 2
proc clock_slew_stage {reports extra_lef} {
  clock_slew_parasitics $reports before $extra_lef
  set over [clock_slew_misses $reports before]
  for {set round 0} {$round < $::clock_slew_rounds && [dict size $over] > 0} {incr round} {
    set suffix [expr {$round == 0 ? "" : "_$round"}]
    global_route -start_incremental
    set changes [clock_slew_repair $over $round]
    detailed_placement
    global_route -end_incremental
    if {$changes == 0} {
      puts "clock slew: round $round changed nothing"
      break
    }
    detailed_route -output_drc $reports/drc_clock$suffix.rpt -droute_end_iter 64 -or_seed 0 \
      -droute_time_limit 1800 -verbose 1
    clock_slew_parasitics $reports repaired$suffix $extra_lef
    set over [clock_slew_misses $reports repaired$suffix]
  }
}
