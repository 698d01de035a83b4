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
# obstruction, so the top's router still keeps clear of it. keep_layers lists
# the layers where the supply pins stay (M6 for a partition, M8 and M9 for the
# top). Returns the count moved.
proc supply_pins_on_layer {lef_file keep_layers} {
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
    if {$supply && [lindex $words 0] eq "RECT" && $layer ni $keep_layers} {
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

# Supply straps and closed layers of the top's abstract
#
# The chip routes over the top on M8 and M9, where the top has nothing but its
# VDD and VSS straps. Those straps become the top's supply pins, and every
# layer below is closed inside the outer band.

# Write a micron value as the abstract writer does, without trailing zeros
proc lef_number {value} {
  set text [format %.3f $value]
  regsub {0+$} $text "" text
  regsub {\.$} $text "" text
  if {$text eq "-0"} {
    set text 0
  }
  return $text
}

# List the supply straps of the routed database on the given layers, as
# {net layer x0 y0 x1 y1} in microns from the die's origin. A signal wire or
# a cell shape on those layers is an error, since the abstract leaves them
# open to the chip.
proc supply_strap_shapes {layers} {
  set block [ord::get_db_block]
  set per_micron [[[ord::get_db] getTech] getDbUnitsPerMicron]
  set die [$block getDieArea]
  set x0 [$die xMin]
  set y0 [$die yMin]

  # Cells and partitions stay below these layers
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  dict for {name master} $masters {
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
      }
    }
    foreach box $boxes {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getName] in $layers} {
        error "supply_strap_shapes: $name has a shape on [$layer getName]"
      }
    }
  }

  set straps {}
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ni $layers} {
            continue
          }
          set rect [lmap value [list [expr {[$box xMin] - $x0}] [expr {[$box yMin] - $y0}] \
                                     [expr {[$box xMax] - $x0}] [expr {[$box yMax] - $y0}]] {
            lef_number [expr {double($value) / $per_micron}]
          }]
          lappend straps [list [$net getName] [[$box getTechLayer] getName] {*}$rect]
        }
      }
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] in $layers} {
          error "supply_strap_shapes: signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
        set layer [[$via getTopLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer in $layers} {
        error "supply_strap_shapes: signal net [$net getName] has a wire on $layer"
      }
    }
  }
  if {[llength $straps] == 0} {
    error "supply_strap_shapes: no supply strap on $layers"
  }
  return [lsort -unique -dictionary $straps]
}

# Drop the LAYER lines that no RECT follows
proc drop_empty_layers {lines} {
  set result {}
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set line [lindex $lines $i]
    set next [string trim [lindex $lines [expr {$i + 1}]]]
    if {[regexp {^\s*LAYER } $line] && ![string match "RECT*" $next]} {
      continue
    }
    lappend result $line
  }
  return $result
}

# Make the straps, as from supply_strap_shapes, the only supply pin shapes on
# their layers and open those layers, in place: every obstruction and every
# other supply pin rectangle there is dropped. Returns the count of strap
# rectangles written.
proc supply_pins_from_straps {lef_file layers straps} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file

  # Strap rectangles of each supply net and layer
  set port_lines [dict create]
  foreach strap $straps {
    lassign $strap net layer
    dict lappend port_lines "$net $layer" "        RECT  [join [lrange $strap 2 5] { }] ;"
  }

  set result {}
  set pin ""
  set supply 0
  set in_obs 0
  set layer ""
  set written {}
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN { set pin [lindex $words 1]; set supply 0 }
      USE {
        if {$pin ne "" && [lindex $words 1] in {POWER GROUND}} {
          set supply 1
        }
      }
      OBS { set in_obs 1; set pin ""; set supply 0 }
      LAYER { set layer [lindex $words 1] }
    }
    if {[lindex $words 0] eq "RECT" && ($in_obs || $supply) && $layer in $layers} {
      continue
    }
    lappend result $line
    if {[lindex $words 0] eq "PORT" && $supply && $pin ni $written} {
      foreach strap_layer $layers {
        if {[dict exists $port_lines "$pin $strap_layer"]} {
          lappend result "      LAYER $strap_layer ;" {*}[dict get $port_lines "$pin $strap_layer"]
        }
      }
      lappend written $pin
    }
  }
  foreach strap $straps {
    if {[lindex $strap 0] ni $written} {
      error "supply_pins_from_straps: no supply pin [lindex $strap 0] in $lef_file"
    }
  }

  set file [open $lef_file w]
  puts -nonewline $file [join [drop_empty_layers $result] "\n"]
  close $file
  return [llength $straps]
}

# Close each given layer inside the outer band with one obstruction, in place,
# and drop the obstruction rectangles that lie wholly inside it. The band keeps
# its shapes as drawn, so that the pins stay reachable. Returns the count
# dropped.
proc close_layers {lef_file layers band} {
  set file [open $lef_file]
  set lines [split [read $file] "\n"]
  close $file
  set size [lsearch -inline -regexp $lines {^\s*SIZE }]
  if {$size eq ""} {
    error "close_layers: no SIZE in $lef_file"
  }
  if {[lsearch -regexp $lines {^\s*OBS\s*$}] < 0} {
    error "close_layers: no OBS in $lef_file"
  }
  set width [lindex $size 1]
  set height [lindex $size 3]
  set inside [list $band $band [expr {$width - $band}] [expr {$height - $band}]]
  lassign $inside ix0 iy0 ix1 iy1

  set result {}
  set in_obs 0
  set layer ""
  set dropped 0
  foreach line $lines {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      PIN { set in_obs 0 }
      OBS { set in_obs 1 }
      LAYER { set layer [lindex $words 1] }
      RECT {
        lassign [lrange $words 1 4] x0 y0 x1 y1
        if {$in_obs && $layer in $layers && $x0 >= $ix0 && $y0 >= $iy0 && $x1 <= $ix1 && $y1 <= $iy1} {
          incr dropped
          continue
        }
      }
    }
    lappend result $line
    if {[lindex $words 0] eq "OBS"} {
      set rect [join [lmap value $inside {lef_number $value}] " "]
      foreach closed $layers {
        lappend result "    LAYER $closed ;" "     RECT  $rect ;"
      }
    }
  }

  set file [open $lef_file w]
  puts -nonewline $file [join [drop_empty_layers $result] "\n"]
  close $file
  return $dropped
}

# Hold the pins of an abstract to the DEF that it was written from: the same
# pins with the same directions, every DEF shape within a LEF shape of the
# pin on its layer, no signal pin on another layer, and every signal pin on
# an edge. Supply pins are compared on supply_layers alone, and have no shape
# elsewhere. Returns the signal pins counted by edge and layer, and the supply
# pins' rectangles by net and layer, as a dict.
proc compare_pins_with_def {lef_file def_file supply_layers} {
  # LEF pins: direction, use and rectangles in nanometres
  set lef [dict create]
  set width ""
  set height ""
  set pin ""
  set layer ""
  set file [open $lef_file]
  foreach line [split [read $file] "\n"] {
    set words [string map {";" ""} [string trim $line]]
    switch -- [lindex $words 0] {
      SIZE { set width [lindex $words 1]; set height [lindex $words 3] }
      PIN { set pin [lindex $words 1]; dict set lef $pin {direction INOUT use SIGNAL rects {}} }
      DIRECTION { if {$pin ne ""} { dict set lef $pin direction [lindex $words 1] } }
      USE { if {$pin ne ""} { dict set lef $pin use [lindex $words 1] } }
      OBS { set pin "" }
      LAYER { set layer [lindex $words 1] }
      RECT {
        if {$pin ne ""} {
          set rect [lmap value [lrange $words 1 4] {expr {round($value * 1000)}}]
          dict set lef $pin rects [linsert [dict get $lef $pin rects] end [list $layer {*}$rect]]
        }
      }
    }
  }
  close $file
  if {$width eq ""} {
    error "compare_pins_with_def: no SIZE in $lef_file"
  }

  # DEF pins, placed with orientation N
  set def [dict create]
  set units ""
  set in_pins 0
  set pending {}
  set number {(-?\d+)}
  set file [open $def_file]
  while {[gets $file line] >= 0} {
    if {!$in_pins} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      regexp "^DIEAREA \\( $number $number \\) \\( $number $number \\)" $line -> dx0 dy0 dx1 dy1
      if {[regexp {^PINS \d+ ;} $line]} {
        set in_pins 1
      }
      continue
    }
    if {[regexp {^END PINS} $line]} {
      break
    }
    set text [string trim $line]
    if {[regexp {^- (\S+)(.*)$} $text -> pin text]} {
      dict set def $pin {direction INOUT use SIGNAL rects {}}
      set pending {}
    }
    if {[regexp "^\\+ LAYER (\\S+) \\( $number $number \\) \\( $number $number \\)\$" $text -> layer x0 y0 x1 y1]} {
      lappend pending [list $layer $x0 $y0 $x1 $y1]
    } elseif {[regexp "^\\+ (FIXED|PLACED|COVER) \\( $number $number \\) (\\S+) ;\$" $text -> status x y orient]} {
      if {$orient ne "N"} {
        error "compare_pins_with_def: pin $pin is placed with orientation $orient"
      }
      foreach rect $pending {
        lassign $rect layer x0 y0 x1 y1
        set placed [list $layer [expr {$x0 + $x}] [expr {$y0 + $y}] [expr {$x1 + $x}] [expr {$y1 + $y}]]
        dict set def $pin rects [linsert [dict get $def $pin rects] end $placed]
      }
      set pending {}
    } elseif {[regexp {^(\s*\+ (NET \S+|SPECIAL|DIRECTION \S+|USE \S+))*\s*$} $text] || $text eq "+ PORT"} {
      foreach {match key value} [regexp -all -inline {\+ (DIRECTION|USE) (\S+)} $text] {
        dict set def $pin [string tolower $key] $value
      }
    } else {
      error "compare_pins_with_def: unparsed line in the PINS of $def_file: $line"
    }
  }
  close $file
  if {!$in_pins} {
    error "compare_pins_with_def: no PINS in $def_file"
  }
  if {$units ne "1000" || ![info exists dx1]} {
    error "compare_pins_with_def: $def_file needs 1000 units a micron and a DIEAREA"
  }
  if {$dx1 - $dx0 != round($width * 1000) || $dy1 - $dy0 != round($height * 1000)} {
    error "compare_pins_with_def: the abstract is $width by $height, the DEF's die [expr {($dx1 - $dx0) / 1000.0}] by [expr {($dy1 - $dy0) / 1000.0}]"
  }

  # Compare pin by pin
  set problems {}
  foreach pin [dict keys $lef] {
    if {![dict exists $def $pin]} {
      lappend problems "$pin is not in the DEF"
    }
  }
  set summary [dict create]
  dict for {pin entry} $def {
    if {![dict exists $lef $pin]} {
      lappend problems "$pin is not in the abstract"
      continue
    }
    set lef_entry [dict get $lef $pin]
    foreach key {direction use} {
      if {[dict get $entry $key] ne [dict get $lef_entry $key]} {
        lappend problems "$pin: $key [dict get $lef_entry $key] in the abstract, [dict get $entry $key] in the DEF"
      }
    }
    if {[llength [dict get $entry rects]] == 0} {
      lappend problems "$pin has no shape in the DEF"
    }
    set supply [expr {[dict get $entry use] in {POWER GROUND}}]
    set def_layers {}
    foreach rect [dict get $entry rects] {
      lassign $rect layer x0 y0 x1 y1
      if {$supply && $layer ni $supply_layers} {
        continue
      }
      lappend def_layers $layer
      set inside 0
      foreach shape [dict get $lef_entry rects] {
        lassign $shape shape_layer sx0 sy0 sx1 sy1
        if {$shape_layer eq $layer && $sx0 <= $x0 - $dx0 && $sy0 <= $y0 - $dy0 && $sx1 >= $x1 - $dx0 && $sy1 >= $y1 - $dy0} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend problems "$pin: DEF shape $rect has no abstract shape around it"
      }
    }
    foreach shape [dict get $lef_entry rects] {
      set layer [lindex $shape 0]
      if {$supply && $layer ni $supply_layers} {
        lappend problems "$pin has an abstract shape on $layer, off the supply layers"
      } elseif {!$supply && $layer ni $def_layers} {
        lappend problems "$pin has an abstract shape on $layer, where the DEF has none"
      }
    }
    if {$supply} {
      foreach shape [dict get $lef_entry rects] {
        dict incr summary [list supply $pin [lindex $shape 0]]
      }
      continue
    }
    lassign [lindex [dict get $entry rects] 0] layer x0 y0 x1 y1
    set edge [expr {$x0 <= $dx0 ? "west" : $x1 >= $dx1 ? "east" : $y0 <= $dy0 ? "south" : $y1 >= $dy1 ? "north" : ""}]
    if {$edge eq ""} {
      lappend problems "$pin is on no edge"
      continue
    }
    dict incr summary [list signal $edge $layer]
  }
  if {[llength $problems] > 0} {
    error "compare_pins_with_def: [llength $problems] problems, among them: [join [lrange $problems 0 9] {; }]"
  }
  return $summary
}
