# Pin shapes of a partition's abstract
#
# write_abstract_lef lists every shape of the outer band as obstruction, the
# pins' own shapes and the wire stubs behind them included. A router or a rule
# check at the top then reads the end of each pin as a line end that faces an
# obstruction of another object, and reports end-of-line keep-out markers
# where the top's wire lands on the pin, although the flat layout has one
# piece of metal there. This moves each obstruction rectangle of the outer band
# that touches or overlaps the shapes of exactly one pin, on the same layer,
# into that pin's port: drawn metal that touches a pin is that pin's net, or
# the partition would hold a short. A rectangle that touches two pins is an
# error, since only a grown (bloated) abstract can give one.
#
# Supply pins are left alone here; supply_pins_on_layer below trims them.

proc abstract_rect {text} {
  return [lrange [string map {";" ""} $text] 1 4]
}

proc abstract_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# Fold the obstruction shapes that belong to a pin into the pin, in place.
# band: depth of the outer band in microns. Returns the count moved.
proc fold_pin_shapes {lef_file band} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file

  # The macro's size, and the pins' rectangles by layer, each with its line
  set width 0
  set height 0
  set pin ""
  set layer ""
  set in_obs 0
  set bins [dict create]
  set supplies [dict create]
  set index 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      SIZE { set width [lindex $words 1]; set height [lindex $words 3] }
      PIN { set pin [lindex $words 1] }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
          dict set supplies $pin 1
        }
      }
      OBS { set in_obs 1; set pin "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne "" && !$in_obs} {
          set rect [abstract_rect $line]
          lassign $rect x0 y0 x1 y1
          for {set bx [expr {int(floor($x0))}]} {$bx <= int(floor($x1))} {incr bx} {
            for {set by [expr {int(floor($y0))}]} {$by <= int(floor($y1))} {incr by} {
              dict lappend bins "$layer $bx $by" [list $pin $index $rect]
            }
          }
        }
      }
    }
    incr index
  }
  if {$width == 0 || $height == 0} {
    error "fold_pin_shapes: no SIZE in $lef_file"
  }

  # Obstruction rectangles of the band that touch one pin
  set layer ""
  set in_obs 0
  set moved [dict create]
  set dropped [dict create]
  set index 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      OBS { set in_obs 1 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$in_obs} {
          set rect [abstract_rect $line]
          lassign $rect x0 y0 x1 y1
          if {$x1 <= $band || $x0 >= $width - $band || $y1 <= $band || $y0 >= $height - $band} {
            set hits [dict create]
            for {set bx [expr {int(floor($x0))}]} {$bx <= int(floor($x1))} {incr bx} {
              for {set by [expr {int(floor($y0))}]} {$by <= int(floor($y1))} {incr by} {
                if {![dict exists $bins "$layer $bx $by"]} {
                  continue
                }
                foreach entry [dict get $bins "$layer $bx $by"] {
                  lassign $entry name pin_index pin_rect
                  if {[abstract_touch $rect $pin_rect] && ![dict exists $hits $name]} {
                    dict set hits $name $pin_index
                  }
                }
              }
            }
            if {[dict size $hits] > 1} {
              error "fold_pin_shapes: $layer [string trim $line] touches the pins [dict keys $hits]"
            }
            if {[dict size $hits] == 1 && ![dict exists $supplies [lindex [dict keys $hits] 0]]} {
              set pin_index [lindex [dict values $hits] 0]
              dict lappend moved $pin_index "        RECT  [join $rect { }] ;"
              dict set dropped $index 1
            }
          }
        }
      }
    }
    incr index
  }

  set result {}
  set index 0
  foreach line $lines {
    if {![dict exists $dropped $index]} {
      lappend result $line
    }
    if {[dict exists $moved $index]} {
      lappend result {*}[dict get $moved $index]
    }
    incr index
  }
  set file [open $lef_file w]
  puts -nonewline $file [join $result "\n"]
  close $file
  return [dict size $dropped]
}

# Keep a partition's supply pins on the layer where the top joins them, in
# place. write_abstract_lef also lists the ends of the M1 rails and M2 straps in
# the outer micron as VDD and VSS pin shapes. The top never joins those, and the
# static drop analysis of the top draws a partition's whole current from the
# lowest layer of its supply pin: from those slivers of M1 the release's
# 33.8 mW read 2.37% of drop at its centre in the top's run of 00:38, against
# the 1.95% share. Each supply pin rectangle on another layer becomes an
# obstruction, so the top's router still keeps clear of it. Returns the count
# moved.
proc supply_pins_on_layer {lef_file keep_layer} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file

  set pin ""
  set supply 0
  set layer ""
  set moved {}
  set result {}
  set obs_index -1
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set supply 0 }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
          set supply 1
        }
      }
      LAYER { set layer [lindex $words 1] }
      OBS { set pin ""; set supply 0; set obs_index [llength $result] }
    }
    if {$supply && [lindex $words 0] eq "RECT" && $layer ne $keep_layer} {
      lappend moved $layer [lrange $words 1 4]
      continue
    }
    lappend result $line
  }
  if {$obs_index < 0} {
    error "supply_pins_on_layer: no OBS in $lef_file"
  }
  # Drop the LAYER lines of ports that lost every rectangle
  set cleaned {}
  set count [llength $result]
  set insert_at -1
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $result $i]
    set next [string trim [lindex $result [expr {$i + 1}]]]
    if {$i < $obs_index && [regexp {^\s*LAYER } $line] && ![string match "RECT*" $next]} {
      continue
    }
    lappend cleaned $line
    if {$i == $obs_index} {
      set insert_at [llength $cleaned]
    }
  }
  set extra {}
  foreach {layer rect} $moved {
    lappend extra "    LAYER $layer ;" "     RECT  [join $rect { }] ;"
  }
  set cleaned [linsert $cleaned $insert_at {*}$extra]
  set file [open $lef_file w]
  puts -nonewline $file [join $cleaned "\n"]
  close $file
  return [expr {[llength $moved] / 2}]
}

# Cut shapes of a partition's outer band
#
# write_abstract_lef writes routing layers only. A top via that lands on an
# edge pin then sits beside the partition's own via on the stub behind that
# pin, and the rule deck reads a cut spacing error (V4.S and V5.S in the top's
# run of make signoff of 01:25, all within 1.5 um of the release's edges), which
# the top's router could not see. This lists each via cut of the routed
# database, signal and supply wires alike, that lies within band microns of the
# die's edge, as {layer x0 y0 x1 y1} in microns from the die's origin. It
# needs the routed database loaded.
proc band_cut_shapes {band} {
  set block [ord::get_db_block]
  set per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]
  set x1 [$die xMax]
  set y1 [$die yMax]
  set reach [expr {round($band * $per_micron)}]
  set shapes [dict create]

  # One via at (x, y): its cut boxes that reach into the band
  set add_via {{boxes x y} {
    upvar 1 shapes shapes x0 x0 y0 y0 x1 x1 y1 y1 reach reach per_micron per_micron
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer eq "NULL" || [$layer getType] ne "CUT"} {
        continue
      }
      set bx0 [expr {$x + [$box xMin]}]
      set by0 [expr {$y + [$box yMin]}]
      set bx1 [expr {$x + [$box xMax]}]
      set by1 [expr {$y + [$box yMax]}]
      if {$bx0 < $x0 + $reach || $bx1 > $x1 - $reach || $by0 < $y0 + $reach || $by1 > $y1 - $reach} {
        set rect [lmap value [list [expr {$bx0 - $x0}] [expr {$by0 - $y0}] [expr {$bx1 - $x0}] [expr {$by1 - $y0}]] {
          format %.3f [expr {double($value) / $per_micron}]
        }]
        dict set shapes [list [$layer getName] {*}$rect] 1
      }
    }
  }}

  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator next $shape]} {
        if {![$shape isVia]} {
          continue
        }
        lassign [$shape getViaXY] x y
        if {[$shape getTechVia] ne "NULL"} {
          set boxes [[$shape getTechVia] getBoxes]
        } else {
          set boxes [[$shape getVia] getBoxes]
        }
        apply $add_via $boxes $x $y
      }
    }
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia]} {
          continue
        }
        lassign [$sbox getViaXY] x y
        if {[$sbox getTechVia] ne "NULL"} {
          set boxes [[$sbox getTechVia] getBoxes]
        } else {
          set boxes [[$sbox getBlockVia] getBoxes]
        }
        apply $add_via $boxes $x $y
      }
    }
  }
  return [dict keys $shapes]
}

# Add cut shapes, as from band_cut_shapes, to the obstructions of an abstract,
# in place. Returns the count added.
proc add_cut_obstructions {lef_file shapes} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set obs_index [lsearch -regexp $lines {^\s*OBS\s*$}]
  if {$obs_index < 0} {
    error "add_cut_obstructions: no OBS in $lef_file"
  }
  set extra {}
  set last ""
  foreach shape [lsort -dictionary $shapes] {
    lassign $shape layer x0 y0 x1 y1
    if {!($x0 < $x1 && $y0 < $y1)} {
      error "add_cut_obstructions: empty rectangle $shape"
    }
    if {$layer ne $last} {
      lappend extra "    LAYER $layer ;"
      set last $layer
    }
    lappend extra "     RECT  $x0 $y0 $x1 $y1 ;"
  }
  set lines [linsert $lines [expr {$obs_index + 1}] {*}$extra]
  set file [open $lef_file w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  return [llength $shapes]
}
