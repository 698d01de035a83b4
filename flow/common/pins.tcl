# Pin placement

# List the ports that match each pattern, buses in ascending bit order
proc find_ports {patterns} {
  set names {}
  foreach bterm [[block] getBTerms] {
    lappend names [$bterm getName]
  }
  set found {}
  foreach pattern $patterns {
    set matched {}
    foreach name $names {
      if {[string match $pattern $name] && [lsearch -exact $found $name] < 0} {
        lappend matched $name
      }
    }
    lappend found {*}[lsort -command compare_port_names $matched]
  }
  return $found
}

proc compare_port_names {first second} {
  set first_bus $first
  set second_bus $second
  set first_bit 0
  set second_bit 0
  regexp {^(.*)\[(\d+)\]$} $first -> first_bus first_bit
  regexp {^(.*)\[(\d+)\]$} $second -> second_bus second_bit
  set order [string compare $first_bus $second_bus]
  if {$order != 0} {
    return $order
  }
  return [expr {$first_bit - $second_bit}]
}

# Spread ports evenly over a stretch of one edge, on the tracks of a layer.
# On the north and south edges the stretch runs west to east, on the east and
# west edges south to north. With clear set, tracks that a supply strap of the
# layer crosses at the edge are left out, since a pin there would be pushed
# onto a neighbour's track.
proc place_pin_row {ports edge layer from to {clear 0}} {
  set count [llength $ports]
  if {$count == 0} {
    return
  }
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [[block] findTrackGrid $tech_layer]
  set die [[block] getDieArea]
  if {$edge eq "north" || $edge eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }

  # Keep the tracks inside the stretch and take every n-th one
  set blocked {}
  if {$clear} {
    set blocked [supply_spans $tech_layer $edge]
  }
  set usable {}
  foreach track $tracks {
    set position [microns $track]
    if {$position < $from || $position > $to} {
      continue
    }
    set free 1
    foreach span $blocked {
      if {$position >= [lindex $span 0] && $position <= [lindex $span 1]} {
        set free 0
      }
    }
    if {$free} {
      lappend usable $position
    }
  }
  set step [expr {double([llength $usable]) / $count}]
  if {$step < 1.0} {
    error "place_pin_row: $count ports do not fit on $layer between $from and $to um"
  }

  for {set index 0} {$index < $count} {incr index} {
    set position [lindex $usable [expr {int(($index + 0.5) * $step)}]]
    switch $edge {
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position [microns [$die yMin]]]}
      east {set location [list [microns [$die xMax]] $position]}
      west {set location [list [microns [$die xMin]] $position]}
    }
    place_pin -pin_name [lindex $ports $index] -layer $layer -location $location \
      -force_to_die_boundary
  }
}

# Place one port on the track nearest to a position along an edge
proc place_pin_at {port edge layer position} {
  set die [[block] getDieArea]
  switch $edge {
    north {set location [list $position [microns [$die yMax]]]}
    south {set location [list $position [microns [$die yMin]]]}
    east {set location [list [microns [$die xMax]] $position]}
    west {set location [list [microns [$die xMin]] $position]}
  }
  place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
}

# Put a pin in line with the pin of an instance that it feeds, on one edge
proc place_pin_over {top_port inst block_pin edge layer} {
  set mterm [[$inst getMaster] findMTerm $block_pin]
  set shape [$mterm getBBox]
  lassign [$inst getLocation] x_origin y_origin
  switch $edge {
    north - south {
      set position [microns [expr {$x_origin + ([$shape xMin] + [$shape xMax]) / 2}]]
    }
    east - west {
      set position [microns [expr {$y_origin + ([$shape yMin] + [$shape yMax]) / 2}]]
    }
  }
  place_pin_at $top_port $edge $layer $position
}

# Stop when a port has no pin yet
proc check_pins_placed {} {
  set missing {}
  foreach bterm [[block] getBTerms] {
    set placed 0
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        set placed 1
      }
    }
    if {!$placed} {
      lappend missing [$bterm getName]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] ports have no pin, such as [lrange $missing 0 4]"
  }
}

# Keep each port's own buffer through repair, which would otherwise remove
# some and leave the port on logic. Only nets that join a port to exactly one
# cell are held, so the clocks and the scan enable's tree stay free.
proc keep_port_buffers {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set held 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
      continue
    }
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 1} {
      $net setDoNotTouch 1
      incr held
    }
  }
  puts "keep_port_buffers: $held port nets held"
}

# Move the buffer of every held port net beside its pin, a little inside the
# die, for detailed placement to legalize. The top's timing views and the flat
# timing then count the long wire inside the partition from the buffer on,
# rather than as part of the net that crosses the partition's edge.
proc place_port_buffers {inset} {
  set die [[block] getDieArea]
  set moved 0
  foreach bterm [[block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || ![$net isDoNotTouch] || [llength [$net getITerms]] != 1} {
      continue
    }
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
      continue
    }
    set pin [$bterm getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {min(max($x - $width / 2, [$die xMin] + [dbu $inset]), [$die xMax] - [dbu $inset] - $width)}]
    set y [expr {min(max($y - $height / 2, [$die yMin] + [dbu $inset]), [$die yMax] - [dbu $inset] - $height)}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr moved
  }
  puts "place_port_buffers: $moved buffers moved to their pins"
}

# Spread ports over a stretch of one edge on several layers in turn, so that
# neighbours on one layer stand twice as far apart
proc place_pin_rows {ports edge layers from to} {
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set share {}
    for {set port $index} {$port < [llength $ports]} {incr port $count} {
      lappend share [lindex $ports $port]
    }
    place_pin_row $share $edge [lindex $layers $index] $from $to 1
  }
}

# List the spans along an edge that the supply straps of a layer cover where
# they reach that edge, widened by the layer's spacing and a pin's half width
proc supply_spans {tech_layer edge} {
  set die [[block] getDieArea]
  set margin [expr {[$tech_layer getSpacing] + [$tech_layer getWidth] / 2}]
  set spans {}
  foreach net [[block] getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne $tech_layer} {
          continue
        }
        switch $edge {
          north {set touches [expr {[$box yMax] >= [$die yMax]}]}
          south {set touches [expr {[$box yMin] <= [$die yMin]}]}
          east {set touches [expr {[$box xMax] >= [$die xMax]}]}
          west {set touches [expr {[$box xMin] <= [$die xMin]}]}
        }
        if {!$touches} {
          continue
        }
        if {$edge eq "north" || $edge eq "south"} {
          lappend spans [list [microns [expr {[$box xMin] - $margin}]] [microns [expr {[$box xMax] + $margin}]]]
        } else {
          lappend spans [list [microns [expr {[$box yMin] - $margin}]] [microns [expr {[$box yMax] + $margin}]]]
        }
      }
    }
  }
  return $spans
}
