# eis_top final database

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/eis_top/scan_check.tcl

# Load the routed and repaired database
read_top_timing_views
read_db $build_dir/5_eco_last.odb
set ::clock_tree_built 1
read_constraints $sdc_file func

# Fill every gap in the rows. Filler cells carry no metal but the rails, so
# they can go in after routing. Fill of every Vt is offered, since the
# filler placer stops with DPL-0050 when one Vt in the rows has none.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose

# Check the chains, the supplies and the macros, and report the area
check_scan_chains 9
check_supplies
check_macros
report_design_area

# Write the database, DEF, netlist and constraints before extraction, which
# drops the router's patches from the database in memory. The netlist
# leaves out taps and fill, which have no function.
save_stage 6_final
write_def $build_dir/6_final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R} $build_dir/6_final.v
write_sdc -no_timestamp $build_dir/6_final.sdc

# Picture of the routed top without the power grid. Qt runs here without a
# display.
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.2 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/eis_top_route.png
save_image -resolution 0.68 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $reports_dir/eis_top_route_small.png

# Time the final layout with extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/6_final.spef
}
report_stage_timing 6_final
puts [format "6_final: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
source flow/eis_top/clock_tree.tcl
report_clock_tree 6_final
