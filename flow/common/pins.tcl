proc micron {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc layer_width {layer} {
  return [micron [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

# Track positions of a layer across its direction, in um, from the track grids of the block.
proc track_positions {layer} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set direction [[[ord::get_db_tech] findLayer $layer] getDirection]
  set positions {}
  foreach position [expr {$direction eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}] {
    lappend positions [micron $position]
  }
  return [lsort -real -unique $positions]
}

proc inside_any {position intervals} {
  foreach interval $intervals {
    lassign $interval low high
    if {$position >= $low && $position <= $high} {
      return 1
    }
  }
  return 0
}

# Every step-th track of a layer between low and high, skipping the keep-out intervals; returns {position layer} pairs.
proc pin_slots {layer low high step keepouts} {
  set slots {}
  set index 0
  foreach position [track_positions $layer] {
    if {$position < $low || $position > $high || [inside_any $position $keepouts]} {
      continue
    }
    if {$index % $step == 0} {
      lappend slots [list $position $layer]
    }
    incr index
  }
  return $slots
}

# Places pin rows across the block: each row is {east_pin west_pin}, either may be empty, and both
# pins of a row get the same y and layer so that the partner bits of neighbouring blocks line up.
# Rows are spread evenly over the slots, which are sorted by y.
proc place_pin_rows {rows slots length} {
  set slots [lsort -real -index 0 $slots]
  set row_count [llength $rows]
  set slot_count [llength $slots]
  if {$row_count > $slot_count} {
    error "$row_count pin rows for $slot_count slots"
  }
  set die [[ord::get_db_block] getDieArea]
  set west [micron [$die xMin]]
  set east [micron [$die xMax]]
  for {set index 0} {$index < $row_count} {incr index} {
    lassign [lindex $slots [expr {($index * $slot_count) / $row_count}]] y layer
    lassign [lindex $rows $index] east_pin west_pin
    set size [list $length [layer_width $layer]]
    if {$east_pin ne ""} {
      place_pin -pin_name $east_pin -layer $layer -location [list [expr {$east - $length / 2}] $y] \
        -pin_size $size
    }
    if {$west_pin ne ""} {
      place_pin -pin_name $west_pin -layer $layer -location [list [expr {$west + $length / 2}] $y] \
        -pin_size $size
    }
  }
}

# Places pins on the north or south edge on the vertical layer, centred on x, one slot apart.
proc place_pin_group {pins edge layer center spacing length keepouts} {
  set die [[ord::get_db_block] getDieArea]
  set y [expr {$edge eq "north" ? [micron [$die yMax]] - $length / 2 : [micron [$die yMin]] + $length / 2}]
  set tracks {}
  foreach x [track_positions $layer] {
    if {![inside_any $x $keepouts]} {
      lappend tracks $x
    }
  }
  set wanted [expr {$center - ([llength $pins] - 1) * $spacing / 2.0}]
  foreach pin $pins {
    set best ""
    foreach x $tracks {
      if {$best eq "" || abs($x - $wanted) < abs($best - $wanted)} {
        set best $x
      }
    }
    set tracks [lsearch -all -inline -not -exact $tracks $best]
    place_pin -pin_name $pin -layer $layer -location [list $best $y] \
      -pin_size [list [layer_width $layer] $length]
    set wanted [expr {$wanted + $spacing}]
  }
}

# Intervals taken by VDD and VSS strap pairs of a grid, widened by a keep-out, in um.
proc strap_keepouts {origin offset width spacing pitch end keepout} {
  set intervals {}
  for {set start [expr {$origin + $offset}]} {$start < $end} {set start [expr {$start + $pitch}]} {
    lappend intervals [list [expr {$start - $keepout}] [expr {$start + 2 * $width + $spacing + $keepout}]]
  }
  return $intervals
}
