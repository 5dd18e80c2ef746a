# eis_top hand-off views

source flow/common/setup.tcl
source flow/eis_top/setup.tcl

# Load the final database at one corner. Each corner's view is written in a
# session of its own, so that it carries only that corner's delays.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
read_top_timing_views [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views_dir/eis_top.sdc
}

# Extract the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/eis_top_$corner.spef
read_spef $views_dir/eis_top_$corner.spef

# The port drivers would count into every arc, so take them off
set_drive 0 [all_inputs]

# Write the timing view, and at the slow corner the LEF and netlist
write_timing_model -library_name eis_top_$corner -cell_name eis_top $views_dir/eis_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/eis_top.lef
  write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R} $views_dir/eis_top.v
}
puts "wrote the $corner views of eis_top"
