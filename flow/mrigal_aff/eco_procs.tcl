# Procedures of the link flit counters ECO

# The pins of every net, as sorted names
proc net_pins {} {
  set pins [dict create]
  foreach net [[block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# The nets that are new or whose pins differ from the start's
proc changed_nets {start_nets} {
  set changed {}
  foreach net [[block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set name [$net getName]
    if {![dict exists $start_nets $name]} {
      lappend changed $net
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    if {[lsort $names] ne [dict get $start_nets $name]} {
      lappend changed $net
    }
  }
  return $changed
}

# A netlist name as the database keeps it, brackets escaped, since a register's
# index is part of its name
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc find_inst {name} {
  set inst [[block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "eco: the database has no instance $name"
  }
  return $inst
}

# The database net that an edit list names
proc edit_net {reference} {
  global tie_high tie_low
  if {![regexp {^(\w+):(.*)$} $reference -> kind rest]} {
    error "eco: cannot read the reference $reference"
  }
  switch $kind {
    new {
      set net [[block] findNet $rest]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create [block] $rest]
      }
      return $net
    }
    net {
      set net [[block] findNet $rest]
      if {$net eq "NULL"} {
        error "eco: the database has no net $rest"
      }
      return $net
    }
    reg - part {
      regexp {^(.*):([^:]+)$} $rest -> inst_name pin
      return [pin_net [find_inst $inst_name] $pin]
    }
    port {
      # Take the port's net behind its input buffer, where it has one
      set net [port_net $rest]
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
        return [[[lindex $loads 0] findITerm Y] getNet]
      }
      return $net
    }
    const {
      set cell [expr {$rest eq "1" ? $tie_high : $tie_low}]
      set index [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] eco_tie_*]]
      set inst [odb::dbInst_create [block] [[ord::get_db] findMaster [lindex $cell 0]] eco_tie_$index]
      set net [odb::dbNet_create [block] eco_tie_net_$index]
      [$inst findITerm [lindex $cell 1]] connect $net
      return $net
    }
  }
  error "eco: unknown reference kind $kind"
}

# Apply an edit list: new cells, new registers as scan flops, their
# connections, and changed registers' inputs moved to the new cones
proc apply_edits {path} {
  global scan_twins
  set db [ord::get_db]
  set new_cells {}
  set changed_cells {}
  set new_registers {}
  set clocks [dict create]
  set old_nets {}
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  foreach line $lines {
    lassign $line verb name second third
    switch $verb {
      cell {
        set master [$db findMaster $second]
        if {$master eq "NULL"} {
          error "eco: no master $second"
        }
        odb::dbInst_create [block] $master $name
        lappend new_cells $name
        if {$third eq "changed"} {
          lappend changed_cells $name
        }
      }
      register {
        regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $second -> base suffix
        set twin [$db findMaster [dict get $scan_twins $base]_$suffix]
        odb::dbInst_create [block] $twin [db_name $name]
        lappend new_registers [db_name $name]
      }
      connect {
        [[find_inst $name] findITerm $second] connect [edit_net $third]
      }
      clock {
        dict set clocks [db_name $name] $third
      }
      rewire {
        set iterm [[find_inst $name] findITerm $second]
        lappend old_nets [$iterm getNet]
        $iterm disconnect
        $iterm connect [edit_net $third]
      }
      default {
        error "eco: cannot read the edit $line"
      }
    }
  }
  puts "eco: [llength $new_cells] cells and [llength $new_registers] registers created, [llength $old_nets] inputs moved"
  return [list $new_cells $new_registers $clocks $old_nets $changed_cells]
}

# Remove the gates that drive nothing any more, from the given nets back
proc remove_dead_logic {nets} {
  set removed {}
  set names [lsort -unique [lmap net $nets {$net getName}]]
  while {[llength $names] > 0} {
    set next {}
    foreach name $names {
      set net [[block] findNet $name]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
      set loads 0
      set drivers {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        } else {
          lappend drivers [$iterm getInst]
        }
      }
      if {$loads > 0} continue
      foreach driver $drivers {
        set master [[$driver getMaster] getName]
        if {[is_macro $driver] || [regexp {^(SDF|DFF|DLL|ICG|ASYNC)} $master]} continue
        set outputs 0
        foreach iterm [$driver getITerms] {
          if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
            incr outputs
          }
        }
        if {$outputs > 0} continue
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend next [[$iterm getNet] getName]
          }
        }
        lappend removed [list [$driver getName] $master]
        odb::dbInst_destroy $driver
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set names [lsort -unique $next]
  }
  return $removed
}

proc iterm_center {iterm} {
  set inst [$iterm getInst]
  if {[is_macro $inst]} {
    set box [$iterm getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  return [inst_center $inst]
}

# Place new cells at the mean of what their nets reach, by repeated averaging:
# start cells and ports stay put, and each new cell moves to the weighted mean
# of the other pins of its nets, each net weighted by one over its pins less
# one. A register starts at the centre of the start registers of its block, and
# a gate at the centre of its start pins. The cells of the dictionary kept stay
# inside the window {x_low y_low x_high y_high}, spread evenly over it.
proc spread_cells {names anchors window kept} {
  lassign $window x_low y_low x_high y_high
  set new [dict create]
  foreach name $names {
    dict set new $name 1
  }

  # Centres of the start registers of each block
  set block_sums [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $new $name] || ![is_scan_flop $inst]} continue
    set prefix [lindex [split $name .] 0]
    lassign [inst_center $inst] x y
    if {![dict exists $block_sums $prefix]} {
      dict set block_sums $prefix [list 0.0 0.0 0]
    }
    lassign [dict get $block_sums $prefix] sum_x sum_y count
    dict set block_sums $prefix [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr count]]
  }

  set links [dict create]
  set places [dict create]
  foreach name $names {
    set inst [[block] findInst $name]
    set entries {}
    set fixed_x 0.0
    set fixed_y 0.0
    set fixed_count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      set count [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
      if {$count < 2 || $count > 400} continue
      set sum_x 0.0
      set sum_y 0.0
      set others {}
      foreach other [$net getITerms] {
        set other_name [[$other getInst] getName]
        if {$other_name eq $name} continue
        if {[dict exists $new $other_name]} {
          lappend others $other_name
        } else {
          lassign [iterm_center $other] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
        }
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set sum_x [expr {$sum_x + [microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
        set sum_y [expr {$sum_y + [microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
      }
      set fixed [expr {$count - 1 - [llength $others]}]
      if {$fixed > 0} {
        set fixed_x [expr {$fixed_x + $sum_x}]
        set fixed_y [expr {$fixed_y + $sum_y}]
        incr fixed_count $fixed
      }
      lappend entries [list [expr {1.0 / ($count - 1)}] $sum_x $sum_y $fixed $others]
    }
    dict set links $name $entries

    # Start where the cell's block or its start pins are
    set prefix [lindex [split $name .] 0]
    if {[dict exists $anchors $name]} {
      dict set places $name [dict get $anchors $name]
    } elseif {[dict exists $block_sums $prefix]} {
      lassign [dict get $block_sums $prefix] sum_x sum_y count
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } elseif {$fixed_count > 0} {
      dict set places $name [list [expr {$fixed_x / $fixed_count}] [expr {$fixed_y / $fixed_count}]]
    }
  }

  # Give the rest the centre of the start registers of u_control
  lassign [dict get $block_sums u_control] sum_x sum_y count
  foreach name $names {
    if {![dict exists $places $name]} {
      dict set places $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }

  for {set round 0} {$round < 200} {incr round} {
    set next [dict create]
    foreach name $names {
      if {[dict exists $anchors $name]} {
        dict set next $name [dict get $anchors $name]
        continue
      }
      set weight 0.0
      set x 0.0
      set y 0.0
      foreach entry [dict get $links $name] {
        lassign $entry net_weight sum_x sum_y fixed others
        foreach other $others {
          lassign [dict get $places $other] other_x other_y
          set sum_x [expr {$sum_x + $other_x}]
          set sum_y [expr {$sum_y + $other_y}]
        }
        set x [expr {$x + $net_weight * $sum_x}]
        set y [expr {$y + $net_weight * $sum_y}]
        set weight [expr {$weight + $net_weight * ($fixed + [llength $others])}]
      }
      if {$weight > 0} {
        set x [expr {$x / $weight}]
        set y [expr {$y / $weight}]
      } else {
        lassign [dict get $places $name] x y
      }
      if {[dict exists $kept $name]} {
        set x [expr {min(max($x, $x_low), $x_high)}]
        set y [expr {min(max($y, $y_low), $y_high)}]
      }
      dict set next $name [list $x $y]
    }
    set places $next
  }

  # Spread the cells evenly over the window, keeping their order: columns by x,
  # and each column by y
  set free [lsearch -all -inline -not -exact [lmap name $names {expr {[dict exists $kept $name] ? $name : ""}}] ""]
  set columns [expr {max(1, round(sqrt([llength $free] * ($x_high - $x_low) / ($y_high - $y_low))))}]
  set by_x [lsort -real -index 1 [lmap name $free {list $name [lindex [dict get $places $name] 0]}]]
  set per_column [expr {int(ceil(double([llength $by_x]) / $columns))}]
  for {set column 0} {$column < $columns} {incr column} {
    set members [lrange $by_x [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
    set by_y [lsort -real -index 1 [lmap entry $members {list [lindex $entry 0] [lindex [dict get $places [lindex $entry 0]] 1]}]]
    set x [expr {$x_low + ($column + 0.5) * ($x_high - $x_low) / $columns}]
    set count [llength $by_y]
    for {set i 0} {$i < $count} {incr i} {
      set y [expr {$y_low + ($i + 0.5) * ($y_high - $y_low) / $count}]
      dict set places [lindex $by_y $i 0] [list $x $y]
    }
  }
  return $places
}

# The top's own scan flops of one clock on its chains, with their chain
proc top_chain_flops {clock} {
  global scan_domains
  set flops [dict create]
  foreach domain $scan_domains {
    lassign $domain domain_clock count first
    if {$domain_clock ne $clock} continue
    for {set index $first} {$index < $first + $count} {incr index} {
      foreach element [scan_chain_elements $index] {
        lassign $element kind inst
        if {$kind eq "flop"} {
          dict set flops [$inst getName] $index
        }
      }
    }
  }
  return $flops
}

# Leaf buffers of one clock that drive only the top's rising-edge scan flops,
# one or more of them on the top's chains: no partition clock pin, no
# synchronizer and no falling-edge flop hangs on them
proc leaf_candidates {clock chain_flops {avoid {}}} {
  set leaves {}
  foreach net [[block] getNets] {
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        lappend sinks [$iterm getInst]
      }
    }
    if {$driver eq "" || [llength $sinks] == 0} continue
    if {![regexp {^BUF} [[$driver getMaster] getName]]} continue
    set ok 1
    set on_chain 0
    foreach sink $sinks {
      if {![is_scan_flop $sink] || [is_falling_flop $sink] || [[$sink findITerm CLK] getNet] ne $net} {
        set ok 0
        break
      }
      if {[dict exists $chain_flops [$sink getName]]} {
        incr on_chain
      }
      foreach pattern $avoid {
        if {[string match $pattern [$sink getName]]} {
          set ok 0
        }
      }
    }
    if {!$ok || $on_chain == 0} continue
    if {[clock_source [lindex $sinks 0]] ne $clock} continue
    lappend leaves $driver
  }
  if {[llength $leaves] == 0} {
    error "eco: no leaf buffer of $clock drives only the top's chained flops"
  }
  puts "eco: [llength $leaves] leaf buffers of $clock can take a sibling"
  return $leaves
}

# Split names into groups of at most the given size by halving along the longer side
proc bisect_groups {names places size} {
  if {[llength $names] <= $size} {
    return [list $names]
  }
  set xs [lmap name $names {lindex [dict get $places $name] 0}]
  set ys [lmap name $names {lindex [dict get $places $name] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -command [list compare_axis $places $axis] $names]
  set half [expr {[llength $sorted] / 2}]
  return [concat [bisect_groups [lrange $sorted 0 [expr {$half - 1}]] $places $size] \
                 [bisect_groups [lrange $sorted $half end] $places $size]]
}

proc compare_axis {places axis a b} {
  set first [lindex [dict get $places $a] $axis]
  set second [lindex [dict get $places $b] $axis]
  return [expr {$first < $second ? -1 : ($first > $second ? 1 : [string compare $a $b])}]
}

# The nearest of a list of cells to a point
proc nearest_cell {cells x y} {
  set best ""
  set best_distance 1e9
  foreach cell $cells {
    lassign [inst_center $cell] cx cy
    set distance [expr {abs($cx - $x) + abs($cy - $y)}]
    if {$distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return [list $best $best_distance]
}

# Build a branch of the tree for new flops: copy the clock buffers between the
# buffer named like the root pattern and a leaf buffer, each driving the next,
# so that the start tree gains one buffer input on the root's output net. The
# first copy stands beside its original, but no higher than the ceiling; the
# copies down to the tree's second level stand beside it, and the others at the
# new flops' centre. The given number of extra copies of the first buffer
# follow it. Copies that stood beside their originals all the way down ran
# their nets alongside the originals' and clocked u_station0 6 ps later.
# Returns the copies, the last of which the new leaves share, and notes each
# copy's original in ::eco_copy_of.
proc clone_branch {clock leaf center ceiling root extra} {
  set sink ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [$iterm getInst]
      break
    }
  }
  set ancestors [clock_ancestors $sink]
  set start [lsearch -regexp $ancestors $root]
  if {$start < 0} {
    error "eco: no buffer named like $root above [$leaf getName]"
  }
  set net [[[[block] findInst [lindex $ancestors $start]] findITerm Y] getNet]
  set copies {}
  set names [lrange $ancestors [expr {$start + 1}] end-1]
  for {set i 0} {$i < $extra} {incr i} {
    set names [linsert $names 1 [lindex $names 0]]
  }
  set near [lsearch -regexp $names {^clkbuf_2_}]
  set first_place {}
  foreach name $names {
    set original [[block] findInst $name]
    set copy [odb::dbInst_create [block] [$original getMaster] eco_clock_branch_${clock}_[llength $copies]]
    [$copy findITerm A] connect $net
    set net [odb::dbNet_create [block] eco_clknet_branch_${clock}_[llength $copies]]
    $net setSigType CLOCK
    set rule [[[$original findITerm Y] getNet] getNonDefaultRule]
    if {$rule ne "NULL"} {
      $net setNonDefaultRule $rule
    }
    [$copy findITerm Y] connect $net
    if {[llength $copies] == 0} {
      lassign [$original getLocation] x y
      set first_place [list $x [expr {min($y, [dbu $ceiling])}]]
      $copy setLocation {*}$first_place
    } elseif {[llength $copies] <= $near} {
      $copy setLocation {*}$first_place
    } else {
      $copy setLocation [dbu [lindex $center 0]] [dbu [lindex $center 1]]
    }
    $copy setPlacementStatus PLACED
    dict set ::eco_copy_of [$copy getName] $name
    lappend copies $copy
    puts "eco: $clock branch copies $name"
  }
  return $copies
}

# Clock one group of new flops from a copy of a leaf buffer, placed at the
# group's centre on the branch's last net, so that it drives its flops over
# short wires as the start's leaves do
proc clock_group {clock index group places leaf branch} {
  set sum_x 0.0
  set sum_y 0.0
  foreach name $group {
    lassign [dict get $places $name] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $group]}]
  set center_y [expr {$sum_y / [llength $group]}]
  set name eco_clock_leaf_${clock}_$index
  set buffer [odb::dbInst_create [block] [$leaf getMaster] $name]
  [$buffer findITerm A] connect [[[lindex $branch end] findITerm Y] getNet]
  set net [odb::dbNet_create [block] eco_clknet_${clock}_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach flop $group {
    [[[block] findInst $flop] findITerm CLK] connect $net
  }
  uplevel 1 [list dict set places $name [list $center_x $center_y]]
  uplevel 1 [list lappend new_cells $name]
  puts [format "eco: %d new %s flops on %s at %.1f %.1f" [llength $group] $clock $name $center_x $center_y]
}

# Clock the notice registers from a spine on the given copy of the new branch,
# so that the start tree gains no load for them: a chain of the given number of
# buffers of the given master, at the registers' centre (no higher than the
# ceiling), drives a copy of the nearest leaf buffer beside each register.
# Hung on the start's sixth-level nets, copies of leaf buffers made each of
# those nets 1.9 ps slower, and the stations' flops under them, which capture
# the ports' read data, with it. On the copy of the tree's second level, a
# chain of four clocked the registers 24 ps before their neighbours; each more
# buffer adds about 13 ps.
proc clock_notice_spine {notice places leaves attach master depth ceiling} {
  set sum_x 0.0
  set sum_y 0.0
  foreach flop $notice {
    lassign [dict get $places $flop] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set center_x [expr {$sum_x / [llength $notice]}]
  set center_y [expr {min($sum_y / [llength $notice], $ceiling)}]
  set rule [[[$attach findITerm Y] getNet] getNonDefaultRule]
  set spine_net [[$attach findITerm Y] getNet]
  set names {}
  for {set level 0} {$level < $depth} {incr level} {
    set spine [odb::dbInst_create [block] [[ord::get_db] findMaster $master] eco_clock_spine_clk_$level]
    [$spine findITerm A] connect $spine_net
    set spine_net [odb::dbNet_create [block] eco_clknet_spine_clk_$level]
    $spine_net setSigType CLOCK
    if {$rule ne "NULL"} {
      $spine_net setNonDefaultRule $rule
    }
    [$spine findITerm Y] connect $spine_net
    lappend names [$spine getName]
    uplevel 1 [list dict set places [$spine getName] [list $center_x $center_y]]
  }
  set index 0
  foreach flop $notice {
    lassign [dict get $places $flop] x y
    set leaf [lindex [nearest_cell $leaves $x $y] 0]
    set buffer [odb::dbInst_create [block] [$leaf getMaster] eco_clock_notice_$index]
    [$buffer findITerm A] connect $spine_net
    set net [odb::dbNet_create [block] eco_clknet_notice_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    [[[block] findInst $flop] findITerm CLK] connect $net
    uplevel 1 [list dict set places [$buffer getName] [list $x $y]]
    lappend names [$buffer getName]
    puts "eco: $flop on [$buffer getName], a copy of [$leaf getName] on the spine"
    incr index
  }
  return $names
}

# Keep new cells off the start's clock wires on the low layers: placement
# blockages over each M1 or M2 shape of a start clock net, grown by the margin
# in database units, row by row over the free sites alone (the placer counts a
# start cell under a blockage as out of its row), so that no clock net needs
# routing again over a new cell. Clock nets routed again over new cells
# made four sixth-level nets 1 to 3 ps slower. Returns the blockages.
proc block_clock_wires {start_cells low_layers margin} {
  # Rows by their lower edge, and the start cells' spans in each
  set rows [dict create]
  foreach row [[block] getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [list [$box yMax] [$box xMin] [$box xMax]]
  }
  set row_edges [lsort -integer [dict keys $rows]]
  set taken [dict create]
  foreach inst [[block] getInsts] {
    if {![dict exists $start_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    foreach y $row_edges {
      if {$y >= [$box yMax]} break
      if {[lindex [dict get $rows $y] 0] > [$box yMin]} {
        dict lappend taken $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set blockages {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $low_layers} {
        continue
      }
      set box [$shape getBox]
      set x1 [expr {[$box xMin] - $margin}]
      set y1 [expr {[$box yMin] - $margin}]
      set x2 [expr {[$box xMax] + $margin}]
      set y2 [expr {[$box yMax] + $margin}]
      foreach y $row_edges {
        lassign [dict get $rows $y] top left right
        if {$y >= $y2} break
        if {$top <= $y1} continue
        set spans [list [list [expr {max($x1, $left)}] [expr {min($x2, $right)}]]]
        if {[dict exists $taken $y]} {
          foreach cell [dict get $taken $y] {
            lassign $cell cx1 cx2
            set kept {}
            foreach span $spans {
              lassign $span sx1 sx2
              if {$cx2 <= $sx1 || $cx1 >= $sx2} {
                lappend kept $span
                continue
              }
              if {$cx1 > $sx1} {
                lappend kept [list $sx1 $cx1]
              }
              if {$cx2 < $sx2} {
                lappend kept [list $cx2 $sx2]
              }
            }
            set spans $kept
          }
        }
        foreach span $spans {
          lassign $span sx1 sx2
          if {$sx2 > $sx1} {
            lappend blockages [odb::dbBlockage_create [block] $sx1 $y $sx2 $top]
          }
        }
      }
    }
  }
  return $blockages
}

# Order flops along a nearest-neighbour path that ends beside the given cell
proc path_to {names target} {
  set order {}
  set current $target
  set left [lmap name $names {[block] findInst $name}]
  while {[llength $left] > 0} {
    lassign [inst_center $current] cx cy
    lassign [nearest_cell $left $cx $cy] current distance
    set order [linsert $order 0 $current]
    set position [lsearch -exact $left $current]
    set left [lreplace $left $position $position]
  }
  return $order
}

# Splice flops into a chain ahead of a chained flop of the given leaf: the
# chained flop's scan input net feeds the first, and the last feeds the chained
# flop. Their scan enables come from that flop's enable net through buffers
# of their own, one for every 16 flops.
proc splice_chain {order leaf chain_flops} {
  set target ""
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    set sink [$iterm getInst]
    if {[$iterm isInputSignal] && [dict exists $chain_flops [$sink getName]]} {
      set target $sink
      break
    }
  }
  if {$target eq ""} {
    error "eco: no chained flop on [$leaf getName]"
  }
  set scan_in [$target findITerm SI]
  set net [$scan_in getNet]
  $scan_in disconnect
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }
  $scan_in connect $net

  set source [[$target findITerm SE] getNet]
  for {set first 0} {$first < [llength $order]} {incr first 16} {
    set members [lrange $order $first [expr {$first + 15}]]
    set index [llength [lsearch -all -glob [lmap inst [[block] getInsts] {$inst getName}] eco_scan_enable_buffer_*]]
    set buffer [odb::dbInst_create [block] [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] eco_scan_enable_buffer_$index]
    [$buffer findITerm A] connect $source
    set enable [odb::dbNet_create [block] eco_scan_enable_$index]
    [$buffer findITerm Y] connect $enable
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
      [$inst findITerm SE] connect $enable
      lassign [inst_center $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation [dbu [expr {$sum_x / [llength $members]}]] [dbu [expr {$sum_y / [llength $members]}]]
    $buffer setPlacementStatus PLACED
  }
  puts "eco: [llength $order] flops spliced into chain [dict get $chain_flops [$target getName]] ahead of [$target getName]"
}

# Lock or free the start cells around legalization
proc lock_start_cells {start_cells} {
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_start_cells {start_cells} {
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus [lindex [dict get $start_cells $name] 2]
    }
  }
}

# Keep repair off the start cells
proc mark_start_cells {start_cells value} {
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      $inst setDoNotTouch $value
    }
  }
}

# Put back each start fill cell whose sites are free
proc restore_fill {fill} {
  set db [ord::get_db]
  set taken {}
  foreach inst [[block] getInsts] {
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # Index the taken boxes by row
  set rows [dict create]
  foreach box $taken {
    dict lappend rows [lindex $box 1] $box
  }
  set restored 0
  foreach entry $fill {
    lassign $entry name master_name location orient
    set master [$db findMaster $master_name]
    lassign $location x y
    set x2 [expr {$x + [$master getWidth]}]
    set free 1
    if {[dict exists $rows $y]} {
      foreach box [dict get $rows $y] {
        if {[lindex $box 0] < $x2 && [lindex $box 2] > $x} {
          set free 0
          break
        }
      }
    }
    if {!$free} continue
    set inst [odb::dbInst_create [block] $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
  return $restored
}

# Count cells added, removed, moved and resized against the start
proc cell_changes {start_cells} {
  set added 0
  set moved 0
  set resized 0
  set present [dict create]
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $start_cells $name]} {
      incr added
      continue
    }
    lassign [dict get $start_cells $name] master location
    if {[$inst getLocation] ne $location} {
      incr moved
      puts "eco: moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
      incr resized
    }
  }
  set removed 0
  foreach name [dict keys $start_cells] {
    if {![dict exists $present $name]} {
      incr removed
    }
  }
  return [list $added $removed $moved $resized]
}

# Put each new flop's scan enable on the enable net of the nearest start scan
# flop, so that no enable buffer takes many new loads
proc connect_scan_enables {names start_cells} {
  set starts {}
  foreach inst [[block] getInsts] {
    if {[is_scan_flop $inst] && [dict exists $start_cells [$inst getName]]} {
      lappend starts [list $inst {*}[inst_center $inst]]
    }
  }
  foreach name $names {
    set inst [[block] findInst $name]
    lassign [inst_center $inst] x y
    set best ""
    set best_distance 1e9
    foreach entry $starts {
      lassign $entry start sx sy
      set distance [expr {abs($sx - $x) + abs($sy - $y)}]
      if {$distance < $best_distance} {
        set best $start
        set best_distance $distance
      }
    }
    [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  }
}

# Name the start cells that a step moved
proc report_moved {start_cells step} {
  set moved {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] && [$inst getLocation] ne [lindex [dict get $start_cells $name] 1]} {
      lappend moved $name
    }
  }
  puts "eco: [llength $moved] start cells moved after $step: [lrange $moved 0 9]"
}

# The start nets, other than those given, with a wire or via on the given low
# layers over a new cell, its box grown by the margin in database units. These
# are routed again with the changed nets: held, the start's M2 wires over the
# new flops shorted their M2 shapes and blocked their pins (350 shorts in a
# trial with every other net held).
proc nets_over_new_cells {touched start_cells low_layers margin} {
  set skip [dict create]
  foreach net $touched {
    dict set skip [$net getName] 1
  }
  # New cells' boxes in bins of 2 um
  set bin 2000
  set bins [dict create]
  foreach inst [[block] getInsts] {
    if {[dict exists $start_cells [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set rect [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    lassign $rect x1 y1 x2 y2
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
      for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
        dict lappend bins "$i,$j" $rect
      }
    }
  }
  set over {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set found 0
    $itr begin $wire
    while {!$found && [$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni $low_layers} {
        continue
      }
      set box [$shape getBox]
      set x1 [$box xMin]
      set y1 [$box yMin]
      set x2 [$box xMax]
      set y2 [$box yMax]
      for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin && !$found} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin && !$found} {incr j} {
          if {![dict exists $bins "$i,$j"]} {
            continue
          }
          foreach cell [dict get $bins "$i,$j"] {
            lassign $cell cx1 cy1 cx2 cy2
            if {$x1 < $cx2 && $x2 > $cx1 && $y1 < $cy2 && $y2 > $cy1} {
              set found 1
              break
            }
          }
        }
      }
    }
    if {$found} {
      lappend over $net
    }
  }
  return $over
}

# Hold the start's wires while the changed nets are routed. Each net that
# still has a wire, other than those given, becomes a special net whose shapes
# are those of its wire, so that the router routes the changed nets around
# them and moves none of them; the wire itself is set aside, unchanged, and
# put back by release_start_wires. Routed as regular nets, the start's wires
# beside the changed ones moved, a segment of the clock trunk among them.
proc hold_start_wires {free} {
  set skip [dict create]
  foreach net $free {
    dict set skip [$net getName] 1
  }
  set held {}
  set shape [odb::dbShape]
  set itr [odb::dbWireShapeItr]
  foreach net [[block] getNets] {
    if {[$net isSpecial] || [dict exists $skip [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $itr begin $wire
    while {[$itr next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
    }
    $wire detach
    $net setSpecial
    lappend held [list $net $wire $swire]
  }
  return $held
}

# Give each held net its own wire back, as a regular net
proc release_start_wires {held} {
  foreach entry $held {
    lassign $entry net wire swire
    odb::dbSWire_destroy $swire
    $net clearSpecial
    $wire attach $net
  }
}
