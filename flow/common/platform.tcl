# ASAP7 views and cell choices

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Pick threshold flavours, the first gives flops, taps and fill
if {[info exists ::env(FLOW_VT)]} {
  set flow_vt $::env(FLOW_VT)
} else {
  set flow_vt {LVT SLVT}
}
set vt_tag [dict create LVT L RVT R SLVT SL]
set primary_tag [dict get $vt_tag [lindex $flow_vt 0]]

# List the Liberty files of one corner (SS, TT or FF)
proc corner_libs {corner} {
  global lib_dir flow_vt
  set libs {}
  foreach vt $flow_vt {
    foreach group {INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

# The SRAM has a typical view only, used at every corner
set macro_masters {fakeram7_64x256}
set macro_libs [list $lib_dir/fakeram7_64x256.lib]
set macro_lefs [list $lef_dir/fakeram7_64x256.lef]

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $flow_vt {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_tag $vt]_1x_220121a.lef
}

set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_$primary_tag
set tie_high [list TIEHIx1_ASAP7_75t_$primary_tag H]
set tie_low [list TIELOx1_ASAP7_75t_$primary_tag L]
set lockup_master DLLx1_ASAP7_75t_$primary_tag
set port_buffer BUFx3_ASAP7_75t_$primary_tag

# Bar cells that crowd M1 pins, flops without a scan twin, and the scan flops and
# clock gates that only the RTL and the scan step place
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}

# Free the delay cells for hold repair alone. The bar on *xp* holds them back,
# and a plain buffer gives a third of their delay for its area.
set hold_delay_cells {*/HB*xp67_ASAP7_75t_*}

# Name the scan twin of each flop, by drive strength
set scan_twins [dict create \
  DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 \
  DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3]

# Fill the rows with plain fillers and decaps of every flavour, since the
# filler must match the implant of its neighbours
set filler_cells {}
foreach vt $flow_vt {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_[dict get $vt_tag $vt]
  }
}
