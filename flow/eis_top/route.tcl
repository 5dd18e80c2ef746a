# eis_top detailed routing

source flow/common/setup.tcl
source flow/eis_top/setup.tcl

# Load the global routes
read_top_timing_views
read_db $build_dir/5_2_repair.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# Route in detail and stop after the second pass (iteration 1). In run
# top-7 the first pass took 77 minutes at 10 threads and left 34,361
# violations; in the tile the second pass removes about seven tenths of what
# the first leaves. The markers that remain are counted below.
detailed_route -output_drc $reports_dir/5_route_drc.rpt -droute_end_iter 1 -verbose 1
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

# Check and save
check_supplies
report_design_area
save_stage 5_route
