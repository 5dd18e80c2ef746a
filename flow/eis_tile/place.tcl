# eis_tile placement repair and legalization

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/eis_tile/setup.tcl

# Load the global placement
read_timing_views $macros
read_db $build_dir/3_1_global.odb
read_constraints $sdc_file func
set_wire_parasitics
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_dont_use $dont_use_cells

# Let repair size the scan flops up. Every flop comes out of the swap as
# SDFHx1, and a slice register drives logic across several columns.
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Give each tied input its own tie cell. Synthesis leaves one tie cell for
# every constant, and repair_design leaves constant nets alone.
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0.5 $library/$cell/$port
}
estimate_parasitics -placement

# Buffer ports and repair slew, capacitance and fanout. The scan enable is
# freed from its case analysis here, since repair_design leaves a constant
# net alone, and it drives every flop. Its timing is sign-off's, per mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
buffer_ports
repair_design
global_connect
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_stage_timing 3_2_repair

# Repair setup on the failing paths only, with a margin for legalization,
# which cost 5 ps without one. Mapping the whole netlist for delay in
# synthesis met timing too, but with 28% more cell area.
repair_timing -setup -setup_margin 15 -skip_pin_swap
global_connect
report_stage_timing 3_3_timing

# Legalize
detailed_placement
optimize_mirroring
estimate_parasitics -placement
report_stage_timing 3_4_legal

# Repair what legalization lost, and legalize the changes
repair_timing -setup -setup_margin 5 -skip_pin_swap
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_stage 3_place

# Check and save
check_constrained
check_supplies
check_macros
report_design_area
save_stage 3_place
