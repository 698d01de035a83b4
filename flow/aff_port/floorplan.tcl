# Port floorplan

site_size

# Size the core from the measured area, port buffers included, at the target
# utilization and the planned aspect. Leave no margin, so that the macros sit
# on the edges.
set measured_area [expr {[macro_area] + [std_cell_area] + [port_buffer_area]}]
set target_area [expr {$measured_area / $utilization}]
set width [snap_up [expr {sqrt($target_area * $plan_aspect)}] [expr {4 * $site_width}]]
set height [snap_up [expr {$target_area / $width}] [expr {2 * $row_height}]]
puts [format "Outline %.3f x %.3f um for %.1f um2 of cells and macros" $width $height $measured_area]
initialize_floorplan -site $site_name -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height]
source $platform_dir/openRoad/make_tracks.tcl

# Stack the banks from the south in both columns, low halves in the west column
# and high halves in the east, each pin edge facing the spine in the middle
set low_halves [find_macros *.u_low]
set high_halves [find_macros *.u_high]
set macro_master [[lindex $low_halves 0] getMaster]
set macro_width [microns [$macro_master getWidth]]
set macro_height [microns [$macro_master getHeight]]
set stack_height [expr {3 * [snap_up $macro_height $macro_grid_step] + $macro_height}]
set stack_bottom [expr {($height - $stack_height) / 2}]
place_macro_column $low_halves 0 $stack_bottom MY $macro_grid_step
place_macro_column $high_halves [expr {$width - $macro_width}] $stack_bottom R0 $macro_grid_step
set_macro_halos [concat $low_halves $high_halves] $macro_halo_x $macro_halo_y

# Cut the rows around the macros and place taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

partition_grid $grid_m5_pitch $grid_m6_pitch

# The link enters the north edge, low data bits over the west column and high
# bits over the east, with tag and credit between them
set middle [expr {$width / 2}]
set link_data [find_ports {lnk_data*}]
place_pin_row [lrange $link_data 0 255] north $pin_layer 1.0 [expr {$middle - 6.0}]
place_pin_row [find_ports {lnk_valid lnk_tag* crd_valid crd_mb*}] north $pin_layer \
  [expr {$middle - 5.0}] [expr {$middle + 5.0}]
place_pin_row [lrange $link_data 256 511] north $pin_layer [expr {$middle + 6.0}] [expr {$width - 1.0}]

# Read data leaves the south edge in the same halves. The notices and requests
# to the release sit west of the clock, status, control and scan east of it.
set read_data [find_ports {rdd_data*}]
place_pin_row [lrange $read_data 0 255] south $pin_layer 1.0 [expr {$middle - 9.0}]
place_pin_row [find_ports {rdd_valid wn_* rd_valid rd_mb* rd_slot*}] south $pin_layer \
  [expr {$middle - 8.0}] [expr {$middle - 1.0}]
place_pin_at clk south $pin_layer $middle
place_pin_row [find_ports {st_* link_en init_* err_clear rst_n scan_*}] south $pin_layer \
  [expr {$middle + 1.0}] [expr {$middle + 8.0}]
place_pin_row [lrange $read_data 256 511] south $pin_layer [expr {$middle + 9.0}] [expr {$width - 1.0}]
check_pins_placed
