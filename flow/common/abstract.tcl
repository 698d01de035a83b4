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
# Supply pins keep the shapes that write_abstract_lef gives them: a rectangle
# that touches only a supply pin stays obstruction. Folded into VDD, the
# release's edge shapes gave its supply pin M2 and M6 pieces off the grid, and
# the top's static drop read 2.34% at the release's centre, against 0.90%
# with the pins as written (top sign-off runs of started at 23:21, and of 20:02).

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
