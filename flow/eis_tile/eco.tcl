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

# Lock every cell of the start, so that only new and resized cells move,
# and note where each one stands
set block [ord::get_db_block]
set held {}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held [$inst getName]
  }
}

# Apply the change and legalize it
global_route -start_incremental
source $change
global_connect
puts "eco: [release_resized_cells $before] resized cells released to the legalizer"
detailed_placement
unlock_named_cells $held
check_placement -verbose

# Drop the wires of every net on a new, resized or moved cell, and on the
# cells beside it. A new cell can take the last access point of a
# neighbour's pin from that pin's old wire, and the router then stops with
# DRT-1231 on a net that the change never touched.
set changed {}
foreach inst [$block getInsts] {
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}
lassign [remove_wires_near $changed 0.5] near nets removed
puts "eco: [llength $changed] new, resized or moved cells, $near with their neighbours"
puts "eco: $nets nets on these cells, $removed wires removed for rerouting"

# Route the nets whose pins changed or moved, on fresh guides. Each
# iteration costs about as much as a full pass (see the routing stage), so
# the round ends after iteration 3: iteration 0 routes the dropped nets and
# three repair iterations follow. No ECO round has yet run to its end in
# the make flow, so this end is not yet set from a record.
global_route -end_incremental -congestion_report_file $reports_dir/5_eco.congestion.rpt
detailed_route -output_drc $reports_dir/5_eco.drc.rpt -verbose 1 -droute_end_iter 4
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
