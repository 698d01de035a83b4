# Scan chain order of a routed level

source $::env(FLOW_ROOT)/flow/common/platform.tcl
source $::env(FLOW_ROOT)/flow/common/load.tcl
source $flow_root/flow/common/scan.tcl
source $flow_root/flow/$level/setup.tcl

read_views
read_db $::env(FLOW_OUT)/final.odb
set path $::env(HANDOFF_SCAN_ORDER)

# Follow a net through buffers and inverters to the one pin of a hardened
# partition that it reaches
proc partition_load {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_macro $inst]} {
      return $iterm
    }
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [partition_load [[$inst findITerm Y] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

# Write every chain from its scan input: the top's own chains flop by flop,
# and a chain that runs through a partition by the partition's pins, whose
# own order stands in the partition's file
set lines [list "# Scan chains of $level, from [file tail $::env(FLOW_OUT)]/final.odb" \
  "# chain position kind instance cell (SDFH and SDFL flops drive QN, so each inverts)"]
set chains [llength [lsearch -all [lmap bterm [[block] getBTerms] {$bterm getName}] {scan_in\[*}]]
for {set index 0} {$index < $chains} {incr index} {
  set port_net [[[block] findBTerm "scan_in\[$index\]"] getNet]
  set entry [partition_load $port_net]
  if {$entry ne ""} {
    set inst [$entry getInst]
    set pin [[$entry getMTerm] getName]
    lappend lines "$index 1 partition [$inst getName]/$pin [[$inst getMaster] getName]"
    puts "scan_order: chain $index runs through [$inst getName]/$pin"
    continue
  }
  set position 0
  foreach element [scan_chain_elements $index] {
    lassign $element kind inst
    incr position
    lappend lines "$index $position $kind [$inst getName] [[$inst getMaster] getName]"
  }
  puts "scan_order: chain $index has $position elements"
}
write_text $path "[join $lines \n]\n"
puts "scan_order: wrote $path"
