# Area and cell figures

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/$level/setup.tcl
set_thread_count 4

set check_out $::env(CHECK_OUT)
file mkdir $check_out
set failures 0

proc verdict {name passed detail} {
  global failures
  if {$passed} {
    puts "PASS $name $detail"
  } else {
    incr failures
    puts "FAIL $name $detail"
  }
}

proc figure {name value} {
  puts [format "FIGURE %s %.2f" $name $value]
}

# Read the stage that every level has reached
set stage $::env(CHECK_STAGE)
set database $::env(FLOW_OUT)/$stage.odb
if {![file exists $database]} {
  verdict cells/$level 0 "$database is missing"
  exit 1
}
puts "cell_figures: $level from its $stage database"
read_views
read_db $database

# Apply a bad-input edit, if one is given
if {[info exists ::env(CHECK_EDIT)]} {
  puts "cell_figures: applying $::env(CHECK_EDIT)"
  source $::env(CHECK_EDIT)
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Count cells by kind. Fill and decap cells are left out, because they only
# fill the rows, and taps count only in the utilization, as in the floorplan
# check. Hold buffers are the cells that hold repair names hold<N>, and every
# delay cell (HB*), which only hold repair or a hand fix places.
set tap_area 0.0
set logic_cells 0
set logic_area 0.0
set slvt_cells 0
set hold_cells 0
set hold_area 0.0
set macro_area 0.0
set added_area [dict create hold 0.0 clock_tree 0.0 repair 0.0]
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  if {[$master isFiller] || [regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  set area [master_area $master]
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  incr logic_cells
  set logic_area [expr {$logic_area + $area}]
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt_cells
  }
  if {[regexp {^hold\d+$} [$inst getName]] || [string match HB* $name]} {
    incr hold_cells
    set hold_area [expr {$hold_area + $area}]
    dict set added_area hold [expr {[dict get $added_area hold] + $area}]
  } elseif {[regexp {^(clkbuf|clk_trunk)} [$inst getName]]} {
    dict set added_area clock_tree [expr {[dict get $added_area clock_tree] + $area}]
  } elseif {[regexp {^(rebuffer|load_slew|remap|split|wire|max_cap|max_length)\d+$} [$inst getName]]} {
    dict set added_area repair [expr {[dict get $added_area repair] + $area}]
  }
}
set core_area [core_area]
puts [format "cell_figures: %d cells, %.1f um2, %d SLVT, %d hold buffers (%.1f um2)" \
  $logic_cells $logic_area $slvt_cells $hold_cells $hold_area]

# Keep the level's counts for the totals at the top
set file [open $check_out/$level.counts w]
puts $file "stage $stage"
puts $file "cells $logic_cells"
puts $file "area $logic_area"
puts $file "slvt $slvt_cells"
puts $file "hold_cells $hold_cells"
puts $file "hold_area $hold_area"
close $file

# Hold the partition's utilization to its floorplan target. The placed design
# may stand one point under and three over, as in the floorplan check.
set targets [dict create aff_port 52 aff_release 50]
if {[dict exists $targets $level]} {
  set target [dict get $targets $level]
  set utilization [expr {100.0 * ($macro_area + $logic_area + $tap_area) / $core_area}]
  figure utilization_pct/$level $utilization
  verdict utilization/$level [expr {$utilization >= $target - 1.0 && $utilization <= $target + 3.0}] \
    [format "%.3f%%, target %d%% (-1, +3)" $utilization $target]

  # Split off what taps, the clock tree, repair and hold cells add to the core.
  # Resized cells stay in the logic, so the logic share includes their growth.
  set parts [dict merge [dict create taps $tap_area] $added_area]
  set logic_part [expr {$macro_area + $logic_area}]
  dict for {part area} $added_area {
    set logic_part [expr {$logic_part - $area}]
  }
  dict set parts logic_and_macros $logic_part
  dict for {part area} $parts {
    figure utilization_part_pct/$part/$level [expr {100.0 * $area / $core_area}]
  }
}

# Measure the channels between facing partitions at the top. Two partitions
# face each other where their outlines overlap in x or y and no third one
# stands between them.
if {$level eq "mrigal_aff"} {
  set boxes {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] in $block_levels} {
      set box [$inst getBBox]
      lappend boxes [list [$inst getName] [microns [$box xMin]] [microns [$box yMin]] \
        [microns [$box xMax]] [microns [$box yMax]]]
    }
  }
  if {[llength $boxes] != 5} {
    verdict channels 0 "found [llength $boxes] partitions, not 5"
  }
  set widest 0.0
  set channels 0
  foreach first $boxes {
    foreach second $boxes {
      lassign $first name_a ax0 ay0 ax1 ay1
      lassign $second name_b bx0 by0 bx1 by1
      if {[string compare $name_a $name_b] >= 0} {
        continue
      }
      if {min($ax1, $bx1) > max($ax0, $bx0)} {
        set gap [expr {max($by0 - $ay1, $ay0 - $by1)}]
        set between [list [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}] \
                          [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}]]
      } elseif {min($ay1, $by1) > max($ay0, $by0)} {
        set gap [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
        set between [list [expr {min($ax1, $bx1)}] [expr {max($ay0, $by0)}] \
                          [expr {max($ax0, $bx0)}] [expr {min($ay1, $by1)}]]
      } else {
        continue
      }

      # Skip a pair with a third partition in the gap
      lassign $between gx0 gy0 gx1 gy1
      set blocked 0
      foreach third $boxes {
        lassign $third name_c cx0 cy0 cx1 cy1
        if {$name_c in [list $name_a $name_b]} {
          continue
        }
        if {min($gx1, $cx1) > max($gx0, $cx0) && min($gy1, $cy1) > max($gy0, $cy0)} {
          set blocked 1
        }
      }
      if {$blocked} {
        continue
      }
      incr channels
      figure channel_um/$name_a/$name_b $gap
      verdict channel/$name_a/$name_b [expr {$gap <= 12.0 + 1e-3}] [format "%.3f um, limit 12 um" $gap]
      set widest [expr {max($widest, $gap)}]
    }
  }
  figure channel_widest_um $widest
  if {$channels == 0} {
    verdict channels 0 "no two partitions face each other"
  }

  # Add the levels as placed: four ports, the release and the top
  set total [dict create cells 0 area 0.0 slvt 0 hold_cells 0 hold_area 0.0]
  set copies [dict create aff_port 4 aff_release 1 mrigal_aff 1]
  dict for {counted copies_placed} $copies {
    set path $check_out/$counted.counts
    if {![file exists $path]} {
      verdict totals 0 "$path is missing, so the totals can't be formed"
      continue
    }
    set file [open $path]
    foreach line [split [string trim [read $file]] \n] {
      lassign $line key value
      if {$key eq "stage"} {
        puts "cell_figures: $counted counted from its $value database, $copies_placed times"
        continue
      }
      dict set total $key [expr {[dict get $total $key] + $copies_placed * $value}]
    }
    close $file
  }
  set slvt_pct [expr {100.0 * [dict get $total slvt] / max(1, [dict get $total cells])}]
  figure slvt_cells_pct $slvt_pct
  verdict slvt [expr {$slvt_pct <= 35.0}] \
    [format "%.2f%% of %d cells, limit 35%%" $slvt_pct [dict get $total cells]]
  set hold_pct [expr {100.0 * [dict get $total hold_area] / max(1e-9, [dict get $total area])}]
  figure hold_buffer_area_pct $hold_pct
  verdict hold_buffers [expr {$hold_pct < 10.0}] \
    [format "%.2f%% of %.1f um2 (%d cells), limit 10%%" $hold_pct [dict get $total area] [dict get $total hold_cells]]
}

# Hold each level's own share of hold buffers too
figure slvt_cells_pct/$level [expr {100.0 * $slvt_cells / max(1, $logic_cells)}]
set level_hold_pct [expr {100.0 * $hold_area / max(1e-9, $logic_area)}]
figure hold_buffer_area_pct/$level $level_hold_pct
verdict hold_buffers/$level [expr {$level_hold_pct < 10.0}] \
  [format "%.2f%% of %.1f um2 (%d cells), limit 10%%" $level_hold_pct $logic_area $hold_cells]

if {$failures > 0} {
  puts "cell_figures: $level, $failures items failed"
  exit 1
}
puts "cell_figures: $level, every item passed"
