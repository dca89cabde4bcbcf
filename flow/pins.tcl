# Salon-ITU pin placement by interface
proc edge_span {edge low high} {
  return [format "%s:%.3f-%.3f" $edge $low $high]
}

# Traversal on the west edge above the ray-state row
set_io_pin_constraint -pin_names [get_ports trv_*] \
  -region [edge_span left [expr {$outline_row_top + $outline_halo}] [expr {$outline_height - 2.0}]]

# L1 on the north edge, over the box lanes and the intersector entry
set_io_pin_constraint -pin_names [get_ports l1_*] \
  -region [edge_span top [expr {0.15 * $outline_width}] [expr {$outline_notch_x - 2.0}]]

# Shader rays toward the loader, any-hit toward the park, clock and reset mid-edge
set south_split [expr {0.72 * $outline_width}]
set clk_x [expr {$outline_width / 2.0}]
set_io_pin_constraint -pin_names [get_ports shd_ray_*] \
  -region [edge_span bottom $outline_row_east $south_split]
set_io_pin_constraint -pin_names [get_ports {shd_ahit_* shd_ahres_*}] \
  -region [edge_span bottom $south_split [expr {$outline_width - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {clk rst_n}] \
  -region [edge_span bottom [expr {$clk_x - 1.0}] [expr {$clk_x + 1.0}]]

# APB, its clock and reset, and test on the east edge below the notch
set_io_pin_constraint -pin_names [get_ports apb_*] \
  -region [edge_span right [expr {0.30 * $outline_height}] [expr {$outline_notch_y - 2.0}]]
set_io_pin_constraint -pin_names [get_ports {pclk presetn}] \
  -region [edge_span right [expr {0.24 * $outline_height}] [expr {0.28 * $outline_height}]]
set_io_pin_constraint -pin_names [get_ports {scan_en test_mode scan_in* scan_out*}] \
  -region [edge_span right 2.0 [expr {0.22 * $outline_height}]]

# Keep every pin off the notch edges
place_pins -hor_layers M4 -ver_layers M5 \
  -exclude [edge_span top $outline_notch_x $outline_width] \
  -exclude [edge_span right $outline_notch_y $outline_height]
