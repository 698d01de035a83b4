# Top floorplan

site_size

# Take the partitions' sizes from their abstracts
set port_master [[ord::get_db] findMaster aff_port]
set release_master [[ord::get_db] findMaster aff_release]
set port_width [microns [$port_master getWidth]]
set port_height [microns [$port_master getHeight]]
set release_width [microns [$release_master getWidth]]
set release_height [microns [$release_master getHeight]]

# The row of ports and the release below it set the least outline. Widen the
# side bands or deepen the south band to reach the aspect ratio.
set row_width [expr {4 * $port_width + 3 * $channel_width}]
set least_width [expr {$row_width + 2 * $side_band_least}]
set least_height [expr {$north_band + $port_height + $channel_width + $release_height + $south_band_least}]
if {$least_width < $aspect * $least_height} {
  set width [expr {$aspect * $least_height}]
  set height $least_height
} else {
  set width $least_width
  set height [expr {$least_width / $aspect}]
}
set width [snap_up $width [expr {4 * $site_width}]]
set height [snap_up $height [expr {2 * $row_height}]]
puts [format "Outline %.3f x %.3f um" $width $height]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

# Keep every channel a snap step under its width, since place_macro moves a
# partition onto the tracks of its pin layers (0.048 um in x, up to 0.192 um
# in y). The ports' x stay on a grid common to the sites and those tracks.
set snap_step 0.192
set macro_grid [expr {8 * $site_width}]
set channel_x [snap_down [expr {$channel_width - $snap_step}] $macro_grid]
set channel_y [snap_down [expr {$channel_width - $snap_step}] $row_height]
set side_band [snap_down [expr {($width - $row_width) / 2}] $macro_grid]
set port_bottom [snap_down [expr {$height - $north_band - $port_height}] $row_height]

# Ports in a row under the north band, link 0 at the west; the release under
# ports 1 and 2, so that their buses drop straight in
set partitions {}
for {set port 0} {$port < 4} {incr port} {
  set x [expr {$side_band + $port * ($port_width + $channel_x)}]
  place_macro -macro_name u_port$port -location [list $x $port_bottom] -orientation R0
  lappend partitions [[block] findInst u_port$port]
}
set release_x [microns [lindex [[[block] findInst u_port1] getLocation] 0]]
set release_y [expr {$port_bottom - $channel_y - $release_height}]
place_macro -macro_name u_release -location [list $release_x $release_y] -orientation R0
lappend partitions [[block] findInst u_release]
foreach partition $partitions {
  $partition setPlacementStatus FIRM
}
set_macro_halos $partitions $partition_halo $partition_halo

# Cut the rows around the partitions and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

top_grid $grid_m5_pitch $grid_m6_pitch $grid_m7_pitch $grid_m8_pitch $grid_m9_pitch \
  {aff_port aff_release}

# Links and credits over their ports on the north edge
for {set port 0} {$port < 4} {incr port} {
  set inst [[block] findInst u_port$port]
  foreach top_port [find_ports "lnk${port}_*"] {
    set block_pin [string map [list lnk${port}_crd_ crd_ lnk${port}_ lnk_] $top_port]
    place_pin_over $top_port $inst $block_pin north $pin_layer_vertical
  }
}

# The stage-core port under the release's south pins
set release [[block] findInst u_release]
foreach top_port [find_ports {sc_*}] {
  place_pin_over $top_port $release $top_port south $pin_layer_vertical
}

# The clock at the southwest corner, then reset, APB and scan up the west edge
place_pin_at clk west $pin_layer_horizontal 2.0
place_pin_row [find_ports {rst_n presetn pclk apb_*}] west $pin_layer_horizontal 4.0 \
  [expr {$height * 0.45}]
place_pin_row [find_ports {scan_en scan_in* scan_out*}] west $pin_layer_horizontal \
  [expr {$height * 0.45 + 1.0}] [expr {$height * 0.6}]

check_pins_placed
