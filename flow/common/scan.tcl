# Scan flops and chains

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

# Swap every flop for its scan twin under the same name, keeping its nets and
# place, with the scan enable on scan_en. The scan input stays open until the
# chains are stitched.
proc scan_swap {} {
  global scan_twins
  set db [ord::get_db]
  set enable [port_net scan_en]
  set flops {}
  foreach inst [[block] getInsts] {
    if {[regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base suffix]
        && [dict exists $scan_twins $base]} {
      lappend flops [list $inst [dict get $scan_twins $base]_$suffix]
    }
  }

  foreach entry $flops {
    lassign $entry inst twin_name
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create [block] $twin $name]
    foreach pin {D CLK QN} {
      if {[dict get $nets $pin] ne "NULL"} {
        [$scan findITerm $pin] connect [dict get $nets $pin]
      }
    }
    [$scan findITerm SE] connect $enable
  }
  puts "scan_swap: [llength $flops] flops swapped for scan flops"
  return [llength $flops]
}

proc is_scan_flop {inst} {
  return [regexp {^SDF[HL]x} [[$inst getMaster] getName]]
}

proc is_falling_flop {inst} {
  return [regexp {^SDFLx} [[$inst getMaster] getName]]
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return ""
}

# Order flops along a path that suits a chain: cut the set into vertical strips
# of equal count, and run each strip in bands across, north (1) or south (-1)
# by the list of directions, repeated over the strips
proc strip_order {flops strips directions} {
  set points {}
  foreach inst $flops {
    lassign [inst_center $inst] x y
    lappend points [list $inst $x $y]
  }
  set points [lsort -real -index 1 $points]
  set count [llength $points]
  set result {}
  for {set strip 0} {$strip < $strips} {incr strip} {
    set first [expr {$strip * $count / $strips}]
    set last [expr {($strip + 1) * $count / $strips - 1}]
    set members [lrange $points $first $last]
    if {[llength $members] == 0} {
      lappend result {}
      continue
    }

    # Size the bands so that steps across and along the strip are alike
    set x_min [lindex $members 0 1]
    set x_max [lindex $members end 1]
    set y_values [lsort -real [lmap point $members {lindex $point 2}]]
    set height [expr {[lindex $y_values end] - [lindex $y_values 0] + 1.0}]
    set width [expr {$x_max - $x_min + 1.0}]
    set density [expr {[llength $members] / ($width * $height)}]
    set band [expr {max(1.0, sqrt(3.0 / $density))}]

    set bands [dict create]
    foreach point $members {
      dict lappend bands [expr {int(floor([lindex $point 2] / $band))}] $point
    }
    set keys [lsort -integer [dict keys $bands]]
    if {[lindex $directions [expr {$strip % [llength $directions]}]] < 0} {
      set keys [lreverse $keys]
    }
    set ordered {}
    set across 1
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$across < 0} {
        set row [lreverse $row]
      }
      set across [expr {-$across}]
      foreach point $row {
        lappend ordered [lindex $point 0]
      }
    }
    lappend result $ordered
  }
  return $result
}

# Give a pin's net, creating one for an output that drives nothing
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "[$inst getName]_scan_$pin"]
    $iterm connect $net
  }
  return $net
}

# Join one chain: scan_in, the first rising flops, a lockup latch, the falling
# flops, the last rising flops, scan_out. The latch opens while the clock is low,
# so the first falling flop takes the value that the rising flop before it held
# a cycle earlier. A falling flop hands over to a rising one without a latch, and
# a rising flop drives scan_out, so that the port keeps a full-cycle budget.
proc connect_chain {index first_rising falling last_rising} {
  global lockup_master
  set db [ord::get_db]
  set net [port_net "scan_in\[$index\]"]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_in_$index"]
    [[block] findBTerm "scan_in\[$index\]"] connect $net
  }

  foreach inst $first_rising {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }
  if {[llength $falling] > 0} {
    set latch [odb::dbInst_create [block] [$db findMaster $lockup_master] "scan_lockup_$index"]
    [$latch findITerm D] connect $net
    [$latch findITerm CLK] connect [[[lindex $falling 0] findITerm CLK] getNet]
    lassign [inst_center [lindex $falling 0]] x y
    $latch setLocation [dbu $x] [dbu $y]
    $latch setPlacementStatus PLACED
    set net [pin_net $latch Q]
    foreach inst $falling {
      [$inst findITerm SI] connect $net
      set net [pin_net $inst QN]
    }
  }
  foreach inst $last_rising {
    [$inst findITerm SI] connect $net
    set net [pin_net $inst QN]
  }

  # Drive scan_out from the chain's last output, by a buffer where that net
  # already leaves by a port
  set bterm [[block] findBTerm "scan_out\[$index\]"]
  set constant [$bterm getNet]
  $bterm disconnect
  if {[llength [$net getBTerms]] > 0} {
    set buffer [odb::dbInst_create [block] [$db findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create [block] "scan_out_$index"]
    [$buffer findITerm Y] connect $net
  }
  $bterm connect $net
  if {$constant ne "NULL"} {
    remove_constant_net $constant
  }
}

# Remove a net that only a tie cell drove, with the tie cell
proc remove_constant_net {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# Stitch the chains of one clock domain by location. Each chain runs north in
# one strip of rising flops, south through its share of the falling flops, and
# south again in a second strip of rising flops, to end near the south edge. A
# flop that matches a pattern of avoid_last never ends a chain.
proc scan_stitch {domain first_index chain_count max_length avoid_last} {
  set rising {}
  set falling {}
  foreach inst [[block] getInsts] {
    if {![is_scan_flop $inst] || [clock_source $inst] ne $domain} {
      continue
    }
    if {[is_falling_flop $inst]} {
      lappend falling $inst
    } else {
      lappend rising $inst
    }
  }
  set total [expr {[llength $rising] + [llength $falling]}]
  if {$total > $chain_count * $max_length} {
    error "scan_stitch: $total flops on $domain do not fit $chain_count chains of $max_length"
  }

  set rising_strips [strip_order $rising [expr {2 * $chain_count}] {1 -1}]
  set falling_strips [strip_order $falling $chain_count {-1}]
  set lengths {}
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set first_rising [lindex $rising_strips [expr {2 * $chain}]]
    set falling_part [lindex $falling_strips $chain]
    set last_rising [avoid_last_flop [lindex $rising_strips [expr {2 * $chain + 1}]] $avoid_last]
    set index [expr {$first_index + $chain}]
    connect_chain $index $first_rising $falling_part $last_rising
    set length [expr {[llength $first_rising] + [llength $falling_part] + [llength $last_rising]}]
    lappend lengths $length
    puts [format "scan_stitch: chain %d on %s, %d rising, %d falling behind a latch, %d rising" \
      $index $domain [llength $first_rising] [llength $falling_part] [llength $last_rising]]
  }
  return $lengths
}

proc avoid_last_flop {flops patterns} {
  set count [llength $flops]
  if {$count == 0} {
    return $flops
  }
  for {set position [expr {$count - 1}]} {$position >= 0} {incr position -1} {
    set name [[lindex $flops $position] getName]
    set matched 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
      }
    }
    if {!$matched} {
      set chosen [lindex $flops $position]
      return [concat [lreplace $flops $position $position] [list $chosen]]
    }
  }
  error "avoid_last_flop: every flop matches $patterns"
}

# Move scan enables that setup repair left on the scan_en port net behind the
# port's buffer again, so that every flop's enable comes through the buffer tree
proc rehome_scan_enables {} {
  set port [port_net scan_en]
  set buffered NULL
  foreach iterm [$port getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SE"} {
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set buffered [$output getNet]
      }
    }
  }
  if {$buffered eq "NULL"} {
    error "rehome_scan_enables: no buffer on the scan_en port net"
  }
  set moved 0
  foreach iterm [$port getITerms] {
    if {[[$iterm getMTerm] getName] eq "SE"} {
      $iterm disconnect
      $iterm connect $buffered
      incr moved
    }
  }
  puts "rehome_scan_enables: $moved enables moved behind [$buffered getName]"
}


# Reorder the chains by clock branch once the tree is built
#
# The chains are stitched by location before the tree exists, so neighbouring
# flops of a chain often hang on different leaf buffers, and on different
# branches from high up the tree. Each such link is then a hold path whose
# launch and capture clocks differ by the branches' skew and by the derates on
# every buffer that the two do not share, and hold repair pads it: on release
# 1.1's first layouts, 894 of the release's 987 hold cells sat on scan inputs.
#
# Each run of flops on one clock edge, with no latch inside, is cut along the
# location path into pieces of at most piece_length flops. In each piece the
# first and last flop stay where they are, so that the scan ports, the lockup
# latches, the chain's last flop and the pieces keep their links, and the flops
# between them are ordered branch by branch: the subtrees of each clock buffer
# in the order in which the location path first met them, and the flops of one
# leaf in their order along that path. A piece spans a small stretch of the
# path, so that no new link runs further than the piece. Each chain keeps its
# flops, so its length is unchanged; a link whose two flops were already
# neighbours keeps its wiring and any buffers that repair put on it.

# The scan flops, lockup latches and scan_out port that a net reaches through
# buffers and inverters only, with the number of inverters on the way
proc scan_loads {net depth} {
  set found {}
  if {$depth > 16} {
    error "scan_loads: [$net getName] passes more than 16 buffers"
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] 0]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[is_scan_flop $inst] && $pin eq "SI"} {
      lappend found [list flop $inst 0]
    } elseif {[regexp {^DLLx} $master] && $pin eq "D"} {
      # A lockup latch, at any drive strength that repair gave it
      lappend found [list latch $inst 0]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set inverts [regexp {^(INV|CKINV)} $master]
      set output [$inst findITerm Y]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      foreach entry [scan_loads [$output getNet] [expr {$depth + 1}]] {
        lassign $entry kind object count
        lappend found [list $kind $object [expr {$count + $inverts}]]
      }
    }
  }
  return $found
}

# The one chain element that an output net leads to
proc scan_next {net from} {
  set loads [scan_loads $net 0]
  if {[llength $loads] != 1} {
    error "scan_next: $from leads to [llength $loads] chain elements"
  }
  lassign [lindex $loads 0] kind object inverts
  if {$inverts % 2} {
    error "scan_next: $from reaches its next chain element through an odd number of inverters"
  }
  return [list $kind $object]
}

# The chain from scan_in[index], as a list of {kind object}
proc scan_chain_elements {index} {
  set bterm [[block] findBTerm "scan_in\[$index\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_chain_elements: no net on scan_in\[$index\]"
  }
  set elements {}
  set next [scan_next [$bterm getNet] "scan_in\[$index\]"]
  while {[lindex $next 0] ne "port"} {
    lappend elements $next
    if {[llength $elements] > 100000} {
      error "scan_chain_elements: chain $index does not end"
    }
    set inst [lindex $next 1]
    set pin [expr {[lindex $next 0] eq "latch" ? "Q" : "QN"}]
    set next [scan_next [[$inst findITerm $pin] getNet] [$inst getName]]
  }
  if {[lindex $next 1] ne "scan_out\[$index\]"} {
    error "scan_chain_elements: chain $index ends on [lindex $next 1]"
  }
  return $elements
}

# The clock buffers and gates above a flop, from the root down to its leaf
proc clock_ancestors {inst} {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} break
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [is_macro $driver]} break
    set path [linsert $path 0 [$driver getName]]
    set next "NULL"
    foreach pin {CLK A} {
      set input [$driver findITerm $pin]
      if {$input ne "NULL"} {
        set next [$input getNet]
        break
      }
    }
    set net $next
  }
  return $path
}

# Order items {position ancestors inst} subtree by subtree, from the given
# depth: subtrees by the first position at which the path meets them, the
# flops of one leaf by position
proc branch_order {items depth} {
  set groups [dict create]
  foreach item $items {
    set ancestors [lindex $item 1]
    set key [expr {$depth < [llength $ancestors] ? [lindex $ancestors $depth] : ""}]
    dict lappend groups $key $item
  }
  if {[dict size $groups] == 1 && [lindex [dict keys $groups] 0] eq ""} {
    return [lsort -integer -index 0 $items]
  }
  set ranked {}
  dict for {key members} $groups {
    set first [tcl::mathfunc::min {*}[lmap member $members {lindex $member 0}]]
    lappend ranked [list $first $key $members]
  }
  set result {}
  foreach entry [lsort -integer -index 0 $ranked] {
    lassign $entry first key members
    if {$key eq ""} {
      set result [concat $result [lsort -integer -index 0 $members]]
    } else {
      set result [concat $result [branch_order $members [expr {$depth + 1}]]]
    }
  }
  return $result
}

# Links of the given order whose two flops share a leaf net, and the links'
# length in um from cell centre to cell centre, in all and the longest
proc link_figures {flops} {
  set shared 0
  set length 0.0
  set longest 0.0
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set a [lindex $flops [expr {$i - 1}]]
    set b [lindex $flops $i]
    if {[[$a findITerm CLK] getNet] eq [[$b findITerm CLK] getNet]} {
      incr shared
    }
    lassign [inst_center $a] ax ay
    lassign [inst_center $b] bx by
    set step [expr {abs($ax - $bx) + abs($ay - $by)}]
    set length [expr {$length + $step}]
    set longest [expr {max($longest, $step)}]
  }
  return [list $shared $length $longest]
}

# Remove buffers and inverters whose output no longer drives anything, and the
# nets that are left without a pin
proc remove_dead_drivers {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      if {[llength [$net getBTerms]] > 0} continue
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
        if {![regexp {^(BUF|HB|INV|CKINV)} [[$driver getMaster] getName]]} continue
        if {[$driver isDoNotTouch]} continue
        set input [$driver findITerm A]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
        odb::dbInst_destroy $driver
        incr removed
      }
      if {[llength [$net getITerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    set nets [lsort -unique $next]
  }
  return $removed
}

# Cut a run into pieces of at most piece_length flops that share their end flops
proc run_pieces {run piece_length} {
  set count [llength $run]
  if {$count <= $piece_length} {
    return [list $run]
  }
  set pieces [expr {int(ceil(double($count - 1) / ($piece_length - 1)))}]
  set result {}
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set first [expr {$piece * ($count - 1) / $pieces}]
    set last [expr {($piece + 1) * ($count - 1) / $pieces}]
    lappend result [lrange $run $first $last]
  }
  return $result
}

proc scan_reorder_by_clock {first_index chain_count piece_length} {
  if {$piece_length < 4} {
    error "scan_reorder_by_clock: pieces of $piece_length flops leave nothing to order"
  }
  set figures [dict create links 0 shared_before 0 shared_after 0 \
    wire_before 0.0 wire_after 0.0 longest_before 0.0 longest_after 0.0 relinked 0]
  set released {}
  for {set index $first_index} {$index < $first_index + $chain_count} {incr index} {
    set elements [scan_chain_elements $index]

    # Cut the chain into runs of flops on one clock edge, with no latch between
    set runs {}
    set run {}
    set edge ""
    foreach element $elements {
      lassign $element kind inst
      if {$kind eq "latch"} {
        if {[llength $run] > 0} { lappend runs $run }
        set run {}
        set edge ""
        continue
      }
      set this [expr {[is_falling_flop $inst] ? "fall" : "rise"}]
      if {$this ne $edge && [llength $run] > 0} {
        lappend runs $run
        set run {}
      }
      set edge $this
      lappend run $inst
    }
    if {[llength $run] > 0} { lappend runs $run }

    set flops_before [llength [lsearch -all -index 0 $elements flop]]
    foreach run $runs {
      dict incr figures links [expr {[llength $run] - 1}]
      lassign [link_figures $run] shared length longest
      dict incr figures shared_before $shared
      dict set figures wire_before [expr {[dict get $figures wire_before] + $length}]
      dict set figures longest_before [expr {max([dict get $figures longest_before], $longest)}]

      # The flop that follows each flop on the location path
      set follows [dict create]
      for {set i 1} {$i < [llength $run]} {incr i} {
        dict set follows [lindex $run [expr {$i - 1}]] [lindex $run $i]
      }

      set order [list [lindex $run 0]]
      foreach piece [run_pieces $run $piece_length] {
        set items {}
        set position 0
        foreach inst [lrange $piece 1 end-1] {
          lappend items [list [incr position] [clock_ancestors $inst] $inst]
        }
        set order [concat $order [lmap item [branch_order $items 0] {lindex $item 2}] \
          [list [lindex $piece end]]]
      }
      if {[lsort $order] ne [lsort $run]} {
        error "scan_reorder_by_clock: chain $index lost or doubled a flop in a run"
      }
      lassign [link_figures $order] shared length longest
      dict incr figures shared_after $shared
      dict set figures wire_after [expr {[dict get $figures wire_after] + $length}]
      dict set figures longest_after [expr {max([dict get $figures longest_after], $longest)}]

      # Join each flop's scan input to the output of the flop before it, where
      # the two were not neighbours already
      for {set i 1} {$i < [llength $order]} {incr i} {
        set previous [lindex $order [expr {$i - 1}]]
        set inst [lindex $order $i]
        if {[dict exists $follows $previous] && [dict get $follows $previous] eq $inst} continue
        set sink [$inst findITerm SI]
        set old [$sink getNet]
        $sink disconnect
        $sink connect [pin_net $previous QN]
        dict incr figures relinked
        if {$old ne "NULL"} {
          lappend released $old
        }
      }
    }
    set check [llength [lsearch -all -index 0 [scan_chain_elements $index] flop]]
    if {$check != $flops_before} {
      error "scan_reorder_by_clock: chain $index reads back with $check flops, it had $flops_before"
    }
  }
  set removed [remove_dead_drivers [lsort -unique $released]]
  dict set figures removed $removed
  set links [dict get $figures links]
  puts [format "scan_reorder_by_clock: chains %d to %d in pieces of %d flops, %d links, %d relinked; on a shared leaf %d (%.1f%%) before and %d (%.1f%%) after; links %.0f um (longest %.1f) before and %.0f um (longest %.1f) after; %d buffers left without load removed" \
    $first_index [expr {$first_index + $chain_count - 1}] $piece_length $links [dict get $figures relinked] \
    [dict get $figures shared_before] [expr {100.0 * [dict get $figures shared_before] / max(1, $links)}] \
    [dict get $figures shared_after] [expr {100.0 * [dict get $figures shared_after] / max(1, $links)}] \
    [dict get $figures wire_before] [dict get $figures longest_before] \
    [dict get $figures wire_after] [dict get $figures longest_after] $removed]
  return $figures
}

# Repair slews and loads with scan_en free. Sign-off checks the limits in every
# mode, and the functional mode holds scan_en at 0, which leaves the slews of the
# scan enable nets untimed.
proc repair_limits {slew_margin cap_margin} {
  set port [get_ports -quiet scan_en]
  if {[llength $port] > 0} {
    unset_case_analysis $port
  }
  repair_design -slew_margin $slew_margin -cap_margin $cap_margin
  if {[llength $port] > 0} {
    set_case_analysis 0 $port
  }
}

# Least slew room, as a share of the limit, with scan_en free
proc slew_room {} {
  set port [get_ports -quiet scan_en]
  if {[llength $port] > 0} {
    unset_case_analysis $port
  }
  set room [sta::max_slew_check_slack_limit]
  if {[llength $port] > 0} {
    set_case_analysis 0 $port
  }
  return $room
}
