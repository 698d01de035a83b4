# Hold padding recovery on extracted wires
#
# The repairs after the tree and on the global routes pad hold against wires
# and a clock that the extracted layout no longer has, and each adds a whole
# delay cell or turns a port buffer into one, so that some ends keep far more
# hold slack than the margin. This takes back what the extracted wires show is
# not needed: each hold cell (named hold<N> by the repair) is taken out, or else
# becomes the smallest delay cell that keeps the margin, and each port buffer
# that repair turned into a delay cell becomes a plain buffer again where that
# keeps the margin. Each change is timed at once on the extracted parasitics: a
# new cell has the same pins, so every wire stays; where a hold cell is taken
# out, its loads join its input's net, whose wire to them the timer estimates
# until the stage routes that net again. A change is kept only where hold
# through the cell (or through each of its loads) stays at or over the margin
# at every loaded corner, and setup there and through the driver of the cell's
# input stays at or over the setup margin or, where it was under that already,
# does not fall. The stage then places and routes the changed cells and nets
# again and times the result once more.

# The library cell of a name, in the loaded views
proc recovery_lib_cell {name} {
  set cells [get_lib_cells */$name]
  if {[llength $cells] == 0} {
    error "hold recovery: no library cell $name"
  }
  return [lindex $cells 0]
}

# Worst slack of the paths through a pin, over every loaded corner, or an
# empty string where no constrained path passes it
proc recovery_slack {pin min_max} {
  set ends [find_timing_paths -through $pin -path_delay $min_max -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]
  if {[$end is_unconstrained]} {
    return ""
  }
  return [expr {[$end slack] * 1e12}]
}

# The cells to try for one instance, smallest first, from its master's name
proc recovery_choices {inst_name master} {
  if {![regexp {_ASAP7_75t_([A-Z]+)$} $master -> flavour]} {
    return {}
  }
  set delay_cells {}
  foreach size {1 2 3 4} {
    lappend delay_cells HB${size}xp67_ASAP7_75t_$flavour
  }
  if {[regexp {^hold\d+$} $inst_name]} {
    set choices {remove}
    if {![string match HB* $master]} {
      return $choices
    }
    foreach cell $delay_cells {
      if {$cell eq $master} {
        break
      }
      lappend choices $cell
    }
    return $choices
  }
  if {[regexp {^(input|output)\d+$} $inst_name] && [string match HB* $master]} {
    return [list BUFx2_ASAP7_75t_$flavour]
  }
  return {}
}

# Take a hold cell out where its loads, moved onto its input's net, keep the
# margins; else put them back. Returns 1 where the cell was taken out.
proc recovery_try_removal {name hold_margin setup_margin setup_cell driver setup_driver figures_name} {
  upvar 1 $figures_name figures
  set inst [[block] findInst $name]
  set in_net ""
  set out_iterm ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_iterm $iterm
    } elseif {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    }
  }
  if {$in_net eq "" || $in_net eq "NULL" || $out_iterm eq ""} {
    return 0
  }
  set out_net [$out_iterm getNet]
  if {$out_net eq "NULL" || [llength [$out_net getBTerms]] > 0 || [llength [$in_net getBTerms]] > 0} {
    return 0
  }
  set loads {}
  foreach iterm [$out_net getITerms] {
    if {$iterm ne $out_iterm} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] == 0} {
    return 0
  }
  dict incr figures tried
  # Take the cell off both nets while it is timed, so that its input's net
  # has the pins that it will have without it
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_iterm $iterm
    }
  }
  $in_iterm disconnect
  $out_iterm disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  set ok 1
  set worst ""
  set load_pins [lmap iterm $loads {get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}]
  foreach pin $load_pins {
    set hold [recovery_slack $pin min]
    if {$hold ne "" && $hold < $hold_margin} {
      set ok 0
      break
    }
    if {$hold ne "" && ($worst eq "" || $hold < $worst)} {
      set worst $hold
    }
    if {$setup_cell ne ""} {
      set setup [recovery_slack $pin max]
      if {$setup ne "" && $setup < min($setup_cell, $setup_margin)} {
        set ok 0
        break
      }
    }
  }
  if {$ok && $driver ne "" && $setup_driver ne ""} {
    set setup [recovery_slack $driver max]
    if {$setup ne "" && $setup < min($setup_driver, $setup_margin)} {
      set ok 0
    }
  }
  if {!$ok} {
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $out_net
    }
    $in_iterm connect $in_net
    $out_iterm connect $out_net
    return 0
  }
  set master [$inst getMaster]
  dict incr figures changed
  dict incr figures removed
  dict set figures area_before [expr {[dict get $figures area_before]
    + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  dict lappend figures changes "$name [$master getName] removed [get_full_name [lindex $load_pins 0]] $worst"
  dict lappend figures nets [$in_net getName]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  return 1
}

# Recover hold padding down to a margin (ps), keeping setup at or over a
# setup margin (ps); returns a dictionary of counts and areas
proc recover_hold_padding {hold_margin setup_margin} {
  set candidates {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set choices [recovery_choices $name $master]
    if {[llength $choices] == 0} {
      continue
    }
    set out_pin ""
    set in_pin ""
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set out_pin "$name/[[$iterm getMTerm] getName]"
      } elseif {[$iterm isInputSignal]} {
        set in_pin "$name/[[$iterm getMTerm] getName]"
      }
    }
    set hold [recovery_slack [get_pins $out_pin] min]
    if {$hold eq "" || $hold < $hold_margin} {
      continue
    }
    lappend candidates [list $hold $name $master $choices $out_pin $in_pin]
  }
  # Most slack first, then by name (the sort is stable), so that a run repeats
  # exactly
  set candidates [lsort -index 1 $candidates]
  set candidates [lsort -real -decreasing -index 0 $candidates]

  set figures [dict create candidates [llength $candidates] changed 0 removed 0 tried 0 \
    area_before 0.0 area_after 0.0 changes {} nets {}]
  foreach candidate $candidates {
    lassign $candidate first_hold name master choices out_pin in_pin
    set inst [get_cells $name]
    set out [get_pins $out_pin]
    set hold [recovery_slack $out min]
    if {$hold eq "" || $hold < $hold_margin} {
      continue
    }
    # Setup through the cell and through the driver of its input, before
    set driver ""
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_pins $in_pin]] -filter "direction == output"] {
      set driver $pin
    }
    set setup_cell [recovery_slack $out max]
    set setup_driver [expr {$driver eq "" ? "" : [recovery_slack $driver max]}]
    foreach choice $choices {
      if {$choice eq "remove"} {
        if {[recovery_try_removal $name $hold_margin $setup_margin $setup_cell $driver $setup_driver figures]} {
          break
        }
        continue
      }
      dict incr figures tried
      replace_cell $inst [recovery_lib_cell $choice]
      set ok 1
      set new_hold [recovery_slack $out min]
      if {$new_hold eq "" || $new_hold < $hold_margin} {
        set ok 0
      }
      foreach {pin before} [list $out $setup_cell $driver $setup_driver] {
        if {!$ok || $before eq ""} continue
        set after [recovery_slack $pin max]
        if {$after ne "" && $after < min($before, $setup_margin)} {
          set ok 0
        }
      }
      if {$ok} {
        set lib_master [[ord::get_db] findMaster $master]
        set new_master [[ord::get_db] findMaster $choice]
        dict incr figures changed
        dict set figures area_before [expr {[dict get $figures area_before]
          + [microns [$lib_master getWidth]] * [microns [$lib_master getHeight]]}]
        dict set figures area_after [expr {[dict get $figures area_after]
          + [microns [$new_master getWidth]] * [microns [$new_master getHeight]]}]
        dict lappend figures changes "$name $master $choice"
        break
      }
      replace_cell $inst [recovery_lib_cell $master]
    }
  }
  return $figures
}
