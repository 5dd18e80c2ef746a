# eis_top detailed routing

source flow/common/setup.tcl
source flow/eis_top/setup.tcl

# Load the global routes
read_top_timing_views
read_db $build_dir/5_2_repair.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# Route on the global route's guides through iteration 6, as the tile
# does: the router's iterations 0 to 2 rip up and reroute every net,
# 3 and 4 work around the markers left, and 5 and 6 are its guides-tiles
# iterations. A second call starts again from a full pass, so the end is
# set here. Runs top-7 and top-8 stopped after iteration 1 and left 7,637
# violations; the tile, which routes the same way, fell from 15,639 to 1
# over iterations 0 to 6 in run signoff-1. The top has no record of its own
# past iteration 1 yet, so it takes the tile's end until one exists. A
# report of the markers after every iteration gives the record of each
# class.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -drc_report_iter_step 1 -droute_end_iter 6 -verbose 1
set markers 0
if {[file exists $reports_dir/5_route_drc.rpt]} {
  set file [open $reports_dir/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
puts "5_route: $markers routing violations"
check_antennas -report_file $reports_dir/5_route_antennas.rpt
if {![design_is_routed -verbose]} {
  puts "5_route: some nets are left open"
}

# Check and save, then extract the routed wires for the ECO round, which
# times the route on them: extraction drops the router's patches from the
# database in memory, so it comes after the save
check_supplies
report_design_area
save_stage 5_route
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
