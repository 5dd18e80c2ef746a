# eis_tile ECO round

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/eis_tile/setup.tcl
source flow/common/eco.tcl

# Load the routed database, its extracted parasitics and the change
set start $::env(ECO_START)
set change $::env(ECO_SCRIPT)
read_timing_views $macros
read_db $start
set ::clock_tree_built 1
read_constraints $sdc_file func
set_wire_parasitics
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
# Time the start on the parasitics that its own stage extracted after
# saving it. Extraction here would drop the router's patches from the
# database in memory, and the ECO's routing would then face them all again:
# in run signoff-2 it counted 581,878 violations a third of the way through
# its first iteration.
set start_spef [file rootname $start].spef
if {![file exists $start_spef]} {
  error "no parasitics $start_spef beside $start"
}
read_spef $start_spef
report_stage eco_start

# Lock every cell of the start, so that only new and resized cells move
set block [ord::get_db_block]
lassign [lock_placed_cells] before held

# Apply the change and legalize it
global_route -start_incremental
source $change
global_connect
legalize_change $before $held
check_placement -verbose

# Drop the wires of every net on a new, moved or resized cell
set changed [moved_cells $before]
lassign [remove_wires_of $changed] nets removed
puts "eco: [llength $changed] new, moved or resized cells, $nets nets on them, $removed wires removed for rerouting"

# Route the nets whose pins changed or moved, on fresh guides. The router
# leaves routed nets alone in iterations 0 to 2 and works around the markers
# from iteration 3 on; the round ends after iteration 4 and reports the
# markers after each. In runs ndr-1 and signoff-3 the markers fell 311, 4,
# 1 and 0 over iterations 0 to 3, in 6 minutes at 14 threads.
global_route -end_incremental -congestion_report_file $reports_dir/5_eco.congestion.rpt
route_change 3 -output_drc $reports_dir/5_eco.drc.rpt -drc_report_iter_step 1 -verbose 1 -droute_end_iter 4
set violations 0
if {[file exists $reports_dir/5_eco.drc.rpt]} {
  set file [open $reports_dir/5_eco.drc.rpt]
  set violations [llength [regexp -all -inline -line {^violation type} [read $file]]]
  close $file
}
puts "5_eco: $violations routing violations"

# Check and save before extraction, which drops the router's patches
check_constrained
check_supplies
write_db $::env(ECO_OUT)

# Time the result
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/5_eco.spef
read_spef $build_dir/5_eco.spef
report_stage 5_eco
