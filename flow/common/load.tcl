# Loading and saving the design

set level $::env(FLOW_LEVEL)
set out $::env(FLOW_OUT)
set flow_root $::env(FLOW_ROOT)

# Read the hooks that give the layout tool's own commands neutral names
if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
  source $::env(FLOW_HOOKS)
}

# Read the kit and partition views, at the slow corner alone or at each named
# corner (SS, TT or FF). The SRAM's typical view serves every corner.
proc read_views {{corners {}}} {
  global tech_lef cell_lefs macro_lefs macro_libs dont_use_cells block_levels
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  if {[info exists block_levels]} {
    foreach block_level $block_levels {
      read_lef $::env(FLOW_BUILD)/$block_level/$block_level.lef
    }
  }

  if {[llength $corners] == 0} {
    foreach lib [concat [corner_libs SS] $macro_libs] {
      read_liberty $lib
    }
    foreach lib [block_libs ss] {
      read_liberty $lib
    }
  } else {
    define_corners {*}[lmap corner $corners {string tolower $corner}]
    foreach corner $corners {
      set name [string tolower $corner]
      foreach lib [concat [corner_libs $corner] $macro_libs [block_libs $name]] {
        read_liberty -corner $name $lib
      }
    }
  }
  set_dont_use $dont_use_cells
}

# List the timing views of the hardened partitions at one corner
proc block_libs {corner} {
  global block_levels
  set libs {}
  if {[info exists block_levels]} {
    foreach block_level $block_levels {
      lappend libs $::env(FLOW_BUILD)/$block_level/${block_level}_$corner.lib
    }
  }
  return $libs
}

# Read the SDC and wire values
proc read_constraints {stage} {
  global out platform_dir
  tee -quiet -variable ::sdc_text [list read_sdc $::env(FLOW_SDC)]
  write_text $out/${stage}_sdc.rpt $::sdc_text
  if {[string length [string trim $::sdc_text]] > 0} {
    puts "SDC messages, kept in $out/${stage}_sdc.rpt:"
    puts $::sdc_text
  }
  source $platform_dir/setRC.tcl
}

proc load_netlist {} {
  global out level
  read_verilog $out/synth.v
  link_design $level
}

proc load_stage {stage} {
  global out
  read_db $out/$stage.odb
}

# Save a stage
proc save_stage {stage} {
  global out tap_master
  write_db $out/$stage.odb
  write_def $out/$stage.def
  write_verilog -remove_cells [list $tap_master] $out/$stage.v
}

# Find the site size
proc site_size {} {
  global site_name site_width row_height
  foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $site_name]
    if {$site ne "NULL"} {
      break
    }
  }
  set site_width [microns [$site getWidth]]
  set row_height [microns [$site getHeight]]
}

proc block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

# Snap to a pitch
proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc is_macro {inst} {
  return [string match BLOCK* [[$inst getMaster] getType]]
}

proc macro_insts {} {
  set macros {}
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      lappend macros $inst
    }
  }
  return $macros
}

# Sum standard-cell area
proc std_cell_area {} {
  set area 0.0
  foreach inst [[block] getInsts] {
    if {[is_macro $inst]} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Estimate port buffer area
proc port_buffer_area {} {
  global port_buffer
  set master [[ord::get_db] findMaster $port_buffer]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set ports 0
  foreach bterm [[block] getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "clk"} {
      incr ports
    }
  }
  return [expr {$ports * $area}]
}

proc macro_area {} {
  set area 0.0
  foreach inst [macro_insts] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc core_area {} {
  set core [[block] getCoreArea]
  return [expr {[microns [$core dx]] * [microns [$core dy]]}]
}

proc write_text {path text} {
  set file [open $path w]
  puts -nonewline $file $text
  close $file
}

# Record one figure
proc record_figure {stage name value} {
  global out
  set file [open $out/figures_${stage}.txt a]
  puts $file "$name $value"
  close $file
  puts [format "%-28s %s" $name $value]
}
