# eis_tile detailed route

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/eis_tile/setup.tcl

# Load the global routes
read_timing_views $macros
read_db $build_dir/5_1_global.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# Route on the global route's guides. Iterations 0 to 2 rip up and reroute
# every net, 3 on work around the markers left at rising marker cost, and
# the router turns to its guides-tiles and stubborn-tiles iterations once
# few are left. A second call starts again from a full pass, so the end is
# set here; the router stops early when no marker is left. In run ndr-1 at
# 14 threads the markers fell 11,736, 1,486, 1,008, 13, 5 and 0 over
# iterations 0 to 5 in 16 minutes. Run signoff-2, whose clock tree still
# had the tree builder's double-spacing rule, needed iterations 0 to 6 and
# 3 hours 18 minutes. A report of the markers after every iteration gives
# the record of each class.
detailed_route -output_drc $reports_dir/5_route.drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 6
set violations 0
if {[file exists $reports_dir/5_route.drc.rpt]} {
  set file [open $reports_dir/5_route.drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts "5_route: $violations routing violations"

# Check antennas. The kit's technology LEF has no antenna rules, so this
# finds nothing and no diodes are inserted.
check_antennas -report_file $reports_dir/5_route.antennas.rpt

# Save before extraction, which drops the router's patches
check_supplies
save_stage 5_route

# Time the routed tile on extracted parasitics
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_route.spef
read_spef $build_dir/5_route.spef
report_stage 5_route
report_clock_tree 5_route

# Save a picture of the routed tile, without the power grid
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/eis_tile_route.png
