# Release floorplan

site_size

# Take the port's width, so that ports 1 and 2 stand right above the north edge
set port_width ""
set figures [open $port_figures]
foreach line [split [read $figures] "\n"] {
  if {[lindex $line 0] eq "die_width_um"} {
    set port_width [lindex $line 1]
  }
}
close $figures
if {$port_width eq ""} {
  error "no port width in $port_figures"
}

# Keep the outline fixed at RTL freeze, and check the measured area, port buffers
# included, against it
set measured_area [expr {[std_cell_area] + [port_buffer_area]}]
set width [snap_up [expr {2 * $port_width + $channel_width}] [expr {4 * $site_width}]]
set height $outline_height
puts [format "Outline %.3f x %.3f um for %.1f um2 of cells" $width $height $measured_area]
if {$measured_area > $utilization_most * $width * $height} {
  error [format "%.1f um2 of cells fill more than %.0f%% of the outline" $measured_area [expr {100 * $utilization_most}]]
}
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
partition_grid $grid_m5_pitch $grid_m6_pitch

# Ports 1 and 2 enter the north edge under their own south-edge pins: read data
# in two halves, notices and requests west of each port's middle
foreach port {1 2} {
  set left [expr {($port - 1) * ($port_width + $channel_width)}]
  set middle [expr {$left + $port_width / 2}]
  set read_data [find_ports "rdd${port}_data*"]
  place_pin_rows [lrange $read_data 0 255] north $pin_layers_vertical \
    [expr {$left + 1.0}] [expr {$middle - 9.0}]
  place_pin_rows [find_ports "rdd${port}_valid wn${port}_* rd${port}_*"] north $pin_layers_vertical \
    [expr {$middle - 8.0}] [expr {$middle - 1.0}]
  place_pin_rows [lrange $read_data 256 511] north $pin_layers_vertical \
    [expr {$middle + 9.0}] [expr {$left + $port_width - 1.0}]
}

# The clock, reset and scan enable come down the channel between ports 1 and 2
set centre [expr {$width / 2}]
place_pin_at clk north $pin_layer_vertical $centre
place_pin_row [find_ports {rst_n scan_en}] north $pin_layer_vertical \
  [expr {$centre + 1.0}] [expr {$centre + 3.0}]

# Port 0 enters the west edge and port 3 the east edge, read data low bits to
# the south; control, status and scan take the south end of the west edge
set control_top [expr {$height * 0.25}]
place_pin_rows [find_ports {window* err_clear* st_err_* scan_in* scan_out*}] west \
  $pin_layers_horizontal 1.0 [expr {$control_top - 1.0}]
place_pin_rows [find_ports {rdd0_data* rdd0_valid wn0_* rd0_*}] west $pin_layers_horizontal \
  $control_top [expr {$height - 1.0}]
place_pin_rows [find_ports {rdd3_data* rdd3_valid wn3_* rd3_*}] east $pin_layers_horizontal \
  1.0 [expr {$height - 1.0}]

# The stage-core port leaves the south edge, lane 0 west, lane 1 east and the
# side-band between them
set sc_data [find_ports {sc_data*}]
place_pin_rows [lrange $sc_data 0 511] south $pin_layers_vertical 1.0 [expr {$centre - 4.0}]
place_pin_rows [find_ports {sc_valid sc_ready sc_lane_*}] south $pin_layers_vertical \
  [expr {$centre - 3.0}] [expr {$centre + 3.0}]
place_pin_rows [lrange $sc_data 512 1023] south $pin_layers_vertical [expr {$centre + 4.0}] [expr {$width - 1.0}]

check_pins_placed
