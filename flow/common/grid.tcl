# Power grid

# Tie every supply pin to VDD or VSS, also of cells added later
proc connect_supplies {} {
  add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
  global_connect
}

# Build the grid of a hardened partition on M1 to M6. The M6 straps are the
# supply pins that the top joins, and the SRAMs' M4 rails reach the M5 straps
# that cross them.
proc partition_grid {m5_pitch m6_pitch} {
  global macro_masters
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  # Rails and straps
  define_pdn_grid -name core -voltage_domains CORE -pins M6
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 2}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr {$m6_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # SRAM rails
  define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
    -halo {0 0 0 0}
  add_pdn_connect -grid sram -layers {M4 M5}

  pdngen
}

# Build the top's grid: rails and M5 and M6 straps between the partitions, M7
# straps over the whole die that reach the partitions' M6 pins, and the
# supply on M8 and M9, whose straps are the top's supply pins
proc top_grid {m5_pitch m6_pitch m7_pitch m8_pitch m9_pitch partitions} {
  connect_supplies
  set_voltage_domain -name CORE -power VDD -ground VSS

  define_pdn_grid -name core -voltage_domains CORE -pins M9
  add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$m5_pitch / 2}]
  add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch \
    -offset [expr {$m6_pitch / 2}]
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_pitch \
    -offset [expr {$m7_pitch / 2}]
  add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $m8_pitch \
    -offset [expr {$m8_pitch / 2}]
  add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $m9_pitch \
    -offset [expr {$m9_pitch / 2}]
  add_pdn_connect -grid core -layers {M1 M2}
  add_pdn_connect -grid core -layers {M2 M5}
  add_pdn_connect -grid core -layers {M5 M6}

  # The deck wants wider cut spacing above M6 than the default vias give
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

  # Partitions: their M6 straps meet the M7 straps above them
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells $partitions \
    -grid_over_boundary
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

  pdngen
}
