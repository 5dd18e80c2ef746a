# eis_tile settings

set sdc_file flow/eis_tile/eis_tile.sdc
set macros {}

# Floorplan. The outline is fixed on the site and row grid, 2056 sites by
# 444 rows, so that the top can be built around it: four tiles, a 30 um west
# column and three 6 um channels give a 492 x 328 um top (3:2). The core
# keeps the 58% starting utilization of the scan netlist.
set die_size {111.024 119.880}
set core_space 1.08
set starting_utilization {55 61}
set tap_distance 25

# Pins, west to east along the south edge in the order of the spine below.
# They sit on M5 alone, three tracks apart: a tile turned R180 in the top
# can't bring M3 and M5 pins onto the top's tracks at once.
set pin_layers {M5}
set pin_pitch 0.144
set pin_groups {
  cache     {rf_* fd_* rd_*}
  broadcast {bc_*}
  output    {out_*}
  control   {tile_id* clk rst_n ctl_*}
  scan      {scan_*}
}

# The cache group sits over its bank pair, whose channel lies a quarter of
# the column from its west end; the other groups share the east half.
set cache_pin_centre 0.25
set east_pins_start 0.52

# Power grid
set strap_pitch 5.4
set supply_pin_layer M6

# Slice placement. The coordinate pipeline takes the half away from the
# pins and the filter the quarter next to them. Bit i of each register
# lies in column i, and the widest register sets the number of columns.
set slice_regions {
  u_coord  {0.50 1.00}
  u_filter {0.03 0.28}
}
set slice_sources {
  u_coord  u_walker
  u_filter u_align
}
set slice_columns_max 40
set slice_control {*valid_q *phase_q}
set slice_margin 2.0

# Placement
set place_density 0.62
set route_layers {M2 M6}
