# eis_tile global placement

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/eis_tile/setup.tcl
source flow/eis_tile/slices.tcl

# Load the floorplan
read_timing_views $macros
read_db $build_dir/2_floorplan.odb
read_constraints $sdc_file func
set_wire_parasitics
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Place the slice registers
place_slices

# Place the rest, timing- and routability-driven. Without the routability
# mode the placer left the east edge empty and packed the middle to 85%,
# where detailed routing did not converge.
set_global_routing_layer_adjustment [join $route_layers -] 0.25
global_placement -timing_driven -routability_driven -density $place_density

# Stitch the scan chains by location
stitch_scan_chains 8
global_connect
check_constrained
estimate_parasitics -placement
report_stage_timing 3_1_global
save_stage 3_1_global

