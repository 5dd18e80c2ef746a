# eis_top routing

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/eis_top/clock_tree.tcl

# Load the clock tree
read_top_timing_views
read_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
set_wire_parasitics
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Route globally, signals on M2 to M7 and the clock from M4 up
set signal_layers [join $route_layers -]
set_routing_layers -signal $signal_layers -clock M4-[lindex $route_layers 1]
set_global_routing_layer_adjustment $signal_layers 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_global

# Repair slew and capacitance, then setup and hold, on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10 -max_buffer_percent 50
global_connect
set locked [lock_clock_tree]
detailed_placement
unlock_cells $locked
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/5_2_congestion.rpt
estimate_parasitics -global_routing
report_stage_timing 5_2_repair
puts [format "5_2_repair: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]

# Route in detail on the same layers
detailed_route -bottom_routing_layer [lindex $route_layers 0] -top_routing_layer [lindex $route_layers 1] \
  -output_drc $reports_dir/5_route_drc.rpt -output_maze $build_dir/logs/5_route_maze.log \
  -drc_report_iter_step 5 -verbose 1
set file [open $reports_dir/5_route_drc.rpt]
set markers [regexp -all -line {^violation type} [read $file]]
close $file
puts "5_route: $markers routing violations"
check_antennas -report_file $reports_dir/5_route_antennas.rpt
if {![design_is_routed]} {
  error "some nets are not routed"
}

# Check and save
check_supplies
report_design_area
save_stage 5_route
