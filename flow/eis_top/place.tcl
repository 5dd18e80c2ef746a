# eis_top placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl

# Load the floorplan
read_top_timing_views
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file func
set_wire_parasitics
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Place globally, driven by timing, with the through-bus stages fenced
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# Stitch the scan chains by location, through the tiles, and buffer the
# scan enable
stitch_top_chains
buffer_scan_enable $max_fanout
check_constrained
save_stage 3_1_global
estimate_parasitics -placement
report_stage_timing 3_1_global

# Give each tied input its own tie cell. Synthesis leaves one tie cell for
# every constant, and in run top-6 that TIELO drove 164 pins across the
# whole die at 2.3 ns of slew, since repair_design leaves constant nets alone.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# Buffer ports and repair slew, capacitance and fanout
buffer_ports
repair_design
estimate_parasitics -placement

# Repair setup on the placement's wire estimate
repair_timing -setup -skip_pin_swap
global_connect
estimate_parasitics -placement
report_stage_timing 3_2_repair

# Drop the through-bus fences, which have done their work. The legalizer's
# fence pass leaves some of their registers unplaced (DPL-0016) although the
# fences have room to spare, and crashes once padding is set.
set block [ord::get_db_block]
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Legalize
set_placement_padding -global -left 1 -right 1
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 3_place

# Report hold at the fast corner, utilization by region and a picture
puts [format "3_place: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
source flow/eis_top/report_regions.tcl
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/eis_top_place.png

# Check and save
check_constrained
check_supplies
check_macros
report_design_area
save_stage 3_place
