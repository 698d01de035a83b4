# Macro placement

# Find the macro instances whose names match a pattern, in natural name order
proc find_macros {pattern} {
  set found {}
  foreach inst [macro_insts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]
}

# Stack macros in a column from the south, each on a grid step, and fix them.
# A mirrored column (MY) turns its pin edge to the east.
proc place_macro_column {insts x_left y_bottom orient grid_step} {
  global site_width
  set y [snap_down $y_bottom $grid_step]
  foreach inst $insts {
    set height [microns [[$inst getMaster] getHeight]]
    place_macro -macro_name [$inst getName] -orientation $orient -exact \
      -location [list [snap_down $x_left $site_width] $y]
    $inst setPlacementStatus FIRM
    set location [$inst getLocation]
    puts [format "  %-40s %-3s at (%.3f, %.3f)" [$inst getName] $orient \
      [microns [lindex $location 0]] [microns [lindex $location 1]]]
    set y [expr {$y + [snap_up $height $grid_step]}]
  }
}

# Give each macro a halo, kept in the database for placement and the checks
proc set_macro_halos {insts halo_x halo_y} {
  foreach inst $insts {
    if {[$inst getHalo] ne "NULL"} {
      continue
    }
    odb::dbBox_create $inst [dbu $halo_x] [dbu $halo_y] [dbu $halo_x] [dbu $halo_y]
  }
}
