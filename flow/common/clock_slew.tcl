# CLOCK SLEW ON ROUTED WIRES
# The specification holds every pin of a clock net to 50 ps of slew (plan of record, section
# Clocking), tree buffers' inputs included. The tree builder judges slew on estimated wires, and
# on the routed trees a few buffer inputs at the far end of a long clock wire came out over the
# limit at SS: 64 ps at the top and 55 and 51 ps in the slice. These procedures read the routed
# clock nets on parasitics from OpenRCX with the platform's via resistances (flow/common/rcx.tcl),
# since the layout tool's own extraction reads such pins up to 9 ps lower, and mend each net with
# a load over the aim. A buffer that drives it is first made a larger clock buffer, which moves
# its whole subtree by the change in its own delay; where that is not enough and the wire is the
# cause, the far loads get a repeater on the way, which adds a buffer's delay to them alone.
#
# A level sets routed_clock_slew_aim (ps at SS), routed_clock_wire_ps (how far a load's slew must
# lie above its driver's for the wire to be the cause), clock_upsize (the larger clock buffer),
# clock_repeater (the repeater's master) and clock_repeater_layers (the layers of a repeater's
# nets, those of the tree's upper nets). A repeater goes where the path from the driver to its
# loads is split no worse than clock_slew_split either side of the middle, in a bin of
# clock_slew_bin um with at least clock_slew_room of its area free.
set clock_slew_bin 5.0
set clock_slew_room 0.3
set clock_slew_split 0.25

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
# bin that no cell, block or SRAM covers.
proc clock_slew_free_bins {} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set bin [expr {int($::clock_slew_bin * $scale)}]
  set used [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    for {set i [expr {$x0 / $bin}]} {$i * $bin < $x1} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j * $bin < $y1} {incr j} {
        set w [expr {min($x1, ($i + 1) * $bin) - max($x0, $i * $bin)}]
        set h [expr {min($y1, ($j + 1) * $bin) - max($y0, $j * $bin)}]
        dict incr used "$i $j" [expr {wide($w) * $h}]
      }
    }
  }
  set core [$block getCoreArea]
  set free [dict create]
  set whole [expr {double($bin) * $bin}]
  for {set i [expr {[$core xMin] / $bin}]} {$i * $bin < [$core xMax]} {incr i} {
    for {set j [expr {[$core yMin] / $bin}]} {$j * $bin < [$core yMax]} {incr j} {
      set taken [expr {[dict exists $used "$i $j"] ? [dict get $used "$i $j"] : 0}]
      dict set free "$i $j" [expr {max(0.0, 1.0 - $taken / $whole)}]
    }
  }
  return $free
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

# Mends each net in MISSES: its driver, if a buffer, is made clock_upsize, and kept so if every
# listed load then lies within the aim on the same parasitics; otherwise the loads whose wire adds
# routed_clock_wire_ps or more to the driver's slew get one repeater on the way. Call inside an
# incremental global route. Returns the new nets.
proc clock_slew_repair {misses} {
  set block [ord::get_db_block]
  set scale [$block getDbUnitsPerMicron]
  set new_nets {}
  set index 0
  set free {}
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
  return $new_nets
}
