# eis_top settings

set sdc_file flow/eis_top/eis_top.func.sdc
set macros [list \
  [dict create lef [asap7_macro_lef fakeram_256x64] lib [asap7_macro_lib fakeram_256x64]] \
  [dict create lef [asap7_macro_lef fakeram7_128x64] lib [asap7_macro_lib fakeram7_128x64]]]

# Tile views from the tile's own flow, with one Liberty view per corner
set tile_lef $::env(EIS_TILE_LEF)
set tile_libs [dict create slow $::env(EIS_TILE_LIB_SLOW) fast $::env(EIS_TILE_LIB_FAST)]
if {[info exists ::env(EIS_TILE_LIB_TYPICAL)]} {
  dict set tile_libs typical $::env(EIS_TILE_LIB_TYPICAL)
}

# Floorplan. The die is built around the tile's outline: a west column for
# the interface units, two rows of four tiles on the north and south edges,
# and the spine between them with one row of SRAM banks.
set west_width 30.0
set tile_channel 6.0
set spine_height 88.0
set bank_channel 8.0
set macro_halo 1.0
set tap_distance 25

# Through-bus fences, at a third and two thirds of the die's width
set through_fence_width 12.0

# Placement. At 0.60 the global placer diverged and fell back to a snapshot
# with 14% overflow, at 0.50 it converged.
set place_density 0.50
set route_layers {M2 M7}

# Fanout limit of the scan enable's buffer tree
set max_fanout 24

# Read the SRAMs' and the tile's timing views at the slow and fast corners,
# or at the ones named. The tile has a view for each corner, which
# read_timing_views can't take.
proc read_top_timing_views {{corners {slow fast}}} {
  global macros tile_libs
  read_timing_views $macros $corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $tile_libs $corner]
  }
}


# Ask the hold repairs for 15 ps more than the constraints' 10 ps at the
# tiles' clock pins. The tiles' registers stand 25 to 33 ps after the top's
# flops at FF, and in run signoff-5 flat timing read -12.6 ps of hold at FF
# across the tile boundary where the tile's view gave +0.7 ps. The sign-off
# reads the constraints alone.
proc add_tile_hold_margin {} {
  set_clock_uncertainty -hold 25 [get_pins u_tile_*/clk]
}

# Repair slew and capacitance with a tenth in hand, the scan enable's nets
# included. The case analysis that holds scan_en at 0 makes them constant,
# which repair_design passes over, and in run top-8 the clock gates' SE pins
# that the clock stage had copied and moved reached 0.449 ns at SS. Used by
# the global route's repair and the ECO round.
proc repair_design_with_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  repair_design -slew_margin 10 -cap_margin 10
  set_case_analysis 0 [get_ports scan_en]
}
