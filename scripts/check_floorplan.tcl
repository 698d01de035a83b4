# Floorplan and scan targets

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/common/scan.tcl
source $flow_root/flow/$level/setup.tcl
read_views
read_db $::env(FLOW_DB)
site_size

# Apply a bad-input edit, if one is given
if {[info exists ::env(FLOW_EDIT)]} {
  puts "check_floorplan: applying $::env(FLOW_EDIT)"
  source $::env(FLOW_EDIT)
}

# The specification's targets: utilization in percent, pin sides by port
# pattern (the first match wins), scan chains, longest chain, top routing layers
# of signals and of the supply
set targets [dict create \
  aff_port [dict create utilization 52 chains 2 top_layer M6 supply_layer M6 \
    sides {lnk_* north crd_* north * south}] \
  aff_release [dict create utilization 50 chains 6 top_layer M6 supply_layer M6 \
    sides {wn0_* west rd0_* west rdd0_* west wn1_* north rd1_* north rdd1_* north
           wn2_* north rd2_* north rdd2_* north wn3_* east rd3_* east rdd3_* east
           sc_* south clk north rst_n north scan_en north * west}] \
  mrigal_aff [dict create utilization {} chains 17 top_layer M7 supply_layer M9 \
    sides {lnk* north sc_* south * west}]]
set target [dict get $targets $level]
set max_chain 2000
set max_enable_fanout 128
# Placement repair adds buffers to the outline's cells, so the placed design may
# stand up to three points over its target, and at most one under it
set utilization_below 1.0
set utilization_above 3.0
set failures 0

proc verdict {name problems} {
  global failures
  if {[llength $problems] == 0} {
    puts "PASS $name"
    return
  }
  incr failures
  puts "FAIL $name: [llength $problems] problems"
  foreach problem [lrange $problems 0 19] {
    puts "  $problem"
  }
}

# Utilization of the outline, cells and macros over the core, and the flow's own setting.
# On a routed database (FLOW_ROUTED=1) the fill covers every free site, so the
# utilization is not judged there; the rest is.
set routed [expr {[info exists ::env(FLOW_ROUTED)] && $::env(FLOW_ROUTED)}]
set messages {}
set measured [expr {100.0 * ([macro_area] + [std_cell_area]) / [core_area]}]
set wanted [dict get $target utilization]
if {$wanted ne ""} {
  if {$measured < $wanted - $utilization_below || $measured > $wanted + $utilization_above} {
    lappend messages [format "utilization %.2f%%, target %d%%" $measured $wanted]
  }
  if {[info exists utilization] && abs(100.0 * $utilization - $wanted) > 0.01} {
    lappend messages "the flow sizes the outline for [expr {100.0 * $utilization}]%, target $wanted%"
  }
}
puts [format "check_floorplan: utilization %.2f%%" $measured]
if {$routed} {
  puts "NOTE utilization: not judged on a routed database, whose fill covers every free site"
} else {
  verdict utilization $messages
}

# Every macro has a halo, and no row or cell reaches into it
set messages {}
set macros [macro_insts]
foreach macro $macros {
  set halo [$macro getHalo]
  if {$halo eq "NULL"} {
    lappend messages "[$macro getName] has no halo"
    continue
  }
  set box [$macro getBBox]
  set x_min [expr {[$box xMin] - [$halo xMin]}]
  set y_min [expr {[$box yMin] - [$halo yMin]}]
  set x_max [expr {[$box xMax] + [$halo xMax]}]
  set y_max [expr {[$box yMax] + [$halo yMax]}]
  foreach row [[block] getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x_max && $x_min < [$row_box xMax]
        && [$row_box yMin] < $y_max && $y_min < [$row_box yMax]} {
      lappend messages "row [$row getName] reaches into the halo of [$macro getName]"
    }
  }
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    set cell [$inst getBBox]
    if {[$cell xMin] < $x_max && $x_min < [$cell xMax]
        && [$cell yMin] < $y_max && $y_min < [$cell yMax]} {
      lappend messages "[$inst getName] stands in the halo of [$macro getName]"
    }
  }
}
verdict keep_outs $messages

# Every pin lies on the edge that the floorplan gives its port
proc pin_edge {bpin} {
  set die [[block] getDieArea]
  set box [$bpin getBBox]
  if {[$box yMax] >= [$die yMax]} {return north}
  if {[$box yMin] <= [$die yMin]} {return south}
  if {[$box xMax] >= [$die xMax]} {return east}
  if {[$box xMin] <= [$die xMin]} {return west}
  return inside
}

set messages {}
foreach bterm [[block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted ""
  foreach {pattern side} [dict get $target sides] {
    if {[string match $pattern $name]} {
      set wanted $side
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    set edge [pin_edge $bpin]
    if {$edge ne $wanted} {
      lappend messages "$name is on the $edge edge, not the $wanted"
    }
  }
}

# The clock pin sits at the south-edge centre of the port, at the die's
# southwest corner at the top
set die [[block] getDieArea]
set clock_box [[lindex [[[block] findBTerm clk] getBPins] 0] getBBox]
set clock_x [microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]]
set clock_y [microns [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]
switch $level {
  aff_port {
    if {abs($clock_x - [microns [$die xMax]] / 2) > 1.0 || [pin_edge [lindex [[[block] findBTerm clk] getBPins] 0]] ne "south"} {
      lappend messages [format "clk at (%.2f, %.2f), not at the south-edge centre" $clock_x $clock_y]
    }
  }
  mrigal_aff {
    if {$clock_x > 10.0 || $clock_y > 10.0} {
      lappend messages [format "clk at (%.2f, %.2f), not at the southwest corner" $clock_x $clock_y]
    }
  }
}
verdict pin_sides $messages

# Every SRAM turns its pin edge towards the middle of the die
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set messages {}
foreach macro $macros {
  if {[[$macro getMaster] getName] ni $macro_masters} {
    continue
  }
  set box [$macro getBBox]
  set pins_x {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend pins_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }
  if {[llength $pins_x] == 0} {
    continue
  }
  set pins_mean [expr {[tcl::mathop::+ {*}$pins_x] / double([llength $pins_x])}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  if {($pins_mean - $centre) * ($middle - $centre) <= 0} {
    lappend messages "[$macro getName] ([$macro getOrient]) turns its pins away from the spine"
  }
}
verdict macro_orientation $messages

# Trace each chain from scan_in to scan_out. The next link is the scan input
# or lockup latch on the net, or behind the buffers, inverters and clock
# inverters that repair put on it (timing repair has used a clock inverter on a
# chain link of the release).
proc chain_next {net index} {
  set nets [list $net]
  for {set depth 0} {$depth < 16 && [llength $nets] > 0} {incr depth} {
    set buffers {}
    foreach current $nets {
      foreach bterm [$current getBTerms] {
        if {[$bterm getName] eq "scan_out\[$index\]"} {
          return [list "" end]
        }
      }
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI"} {
          return [list $inst flop]
        }
        if {[is_macro $inst] && [string match scan_in* $pin]} {
          return [list $inst partition]
        }
        if {[string match DLLx* $master] && $pin eq "D"} {
          return [list $inst latch]
        }
        if {[regexp {^(BUF|HB|INV|CKINV)} $master] && $pin eq "A"} {
          lappend buffers [output_net $inst]
        }
      }
    }
    set nets [lsearch -all -inline -not -exact $buffers NULL]
  }
  return {}
}

# Follow a net back through buffers and inverters to the pin that drives it
proc chain_driver {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

set messages {}
set chained [dict create]
set chain_count 0
set partition_chains 0
for {set index 0} {[[block] findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  incr chain_count
  set net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set domain ""
  set after_latch 0
  set previous_edge ""
  set ended 0
  set last_flop ""
  while {$net ne "NULL"} {
    set step [chain_next $net $index]
    if {[llength $step] == 0} {
      break
    }
    if {[lindex $step 1] eq "end"} {
      set ended 1
      break
    }
    lassign $step inst kind
    if {$kind eq "partition"} {
      set driver [chain_driver [[[block] findBTerm "scan_out\[$index\]"] getNet]]
      if {$driver ne "" && [is_macro [$driver getInst]]} {
        set ended 1
        set domain "[$inst getName]"
        incr partition_chains
      }
      break
    }
    if {$kind eq "latch"} {
      set after_latch 1
    } elseif {$kind eq "flop"} {
      incr length
      set last_flop $inst
      dict set chained [$inst getName] $index
      set edge [expr {[is_falling_flop $inst] ? "falling" : "rising"}]
      if {$edge eq "falling" && $previous_edge eq "rising" && !$after_latch} {
        lappend messages "chain $index: [$inst getName] takes the falling edge behind a rising flop without a lockup latch"
      }
      set after_latch 0
      set previous_edge $edge
      set source [clock_source $inst]
      if {$domain eq ""} {
        set domain $source
      } elseif {$source ne $domain} {
        lappend messages "chain $index mixes $domain and $source at [$inst getName]"
      }
    }
    set net [output_net $inst]
    if {$length > 100000} {
      break
    }
  }
  if {!$ended} {
    lappend messages "chain $index does not reach scan_out\[$index\]"
  }
  if {$length > $max_chain} {
    lappend messages "chain $index holds $length flops, over $max_chain"
  }
  if {$last_flop ne ""} {
    foreach pattern $scan_avoid_last {
      if {[string match $pattern [$last_flop getName]]} {
        lappend messages "chain $index ends on [$last_flop getName]"
      }
    }
  }
  if {[string match u_* $domain]} {
    puts "check_floorplan: chain $index runs through $domain"
  } else {
    puts "check_floorplan: chain $index on $domain, $length flops"
  }
}
if {$chain_count != [dict get $target chains]} {
  lappend messages "$chain_count chains, target [dict get $target chains]"
}
set flops 0
foreach inst [[block] getInsts] {
  if {[is_scan_flop $inst]} {
    incr flops
    if {![dict exists $chained [$inst getName]]} {
      lappend messages "[$inst getName] is on no chain"
    }
  }
}
set configured 0
foreach domain $scan_domains {
  incr configured [lindex $domain 1]
}
if {$configured + $partition_chains != [dict get $target chains]} {
  lappend messages "the flow stitches $configured chains beside $partition_chains in partitions,\
    target [dict get $target chains]"
}
if {$scan_max_length > $max_chain} {
  lappend messages "the flow allows chains of $scan_max_length flops, over $max_chain"
}

# The scan enable reaches the flops and clock gates through a buffer tree
set largest_fanout 0
foreach inst [[block] getInsts] {
  set enable [$inst findITerm SE]
  if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
    continue
  }
  set net [$enable getNet]
  if {[llength [$net getBTerms]] > 0} {
    lappend messages "[$inst getName]/SE hangs on the scan_en port without a buffer"
  }
  set largest_fanout [expr {max($largest_fanout, [llength [$net getITerms]] - 1)}]
}
if {$largest_fanout > $max_enable_fanout} {
  lappend messages "a scan enable net drives $largest_fanout pins, over $max_enable_fanout"
}
puts "check_floorplan: largest scan enable fanout $largest_fanout"
verdict scan_chains $messages

# Signals, pins and supply straps stay on the level's own layers
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer [dict get $target top_layer]] getRoutingLevel]
set supply_level [[$tech findLayer [dict get $target supply_layer]] getRoutingLevel]
set messages {}
regexp {^M\d+-(M\d+)$} $signal_layers -> highest_signal
if {[[$tech findLayer $highest_signal] getRoutingLevel] > $top_level} {
  lappend messages "the flow routes signals up to $highest_signal"
}
foreach bterm [[block] getBTerms] {
  set highest [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $highest} {
        lappend messages "pin [$bterm getName] is on [$layer getName]"
      }
    }
  }
}
foreach net [[block] getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_level} {
        lappend messages "[$net getName] has a strap on [$layer getName]"
        break
      }
    }
  }
}
verdict routing_layers [lsort -unique $messages]

if {$failures > 0} {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
