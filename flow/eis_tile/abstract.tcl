# eis_tile abstract

source flow/common/setup.tcl
source flow/eis_tile/setup.tcl

# Load a tile database at one corner. Each corner's view is written in a
# session of its own, so that it carries only that corner's delays.
set corner $::env(CORNER)
set database $::env(ABSTRACT_SOURCE)
set abstract_dir $::env(ABSTRACT_DIR)
file mkdir $abstract_dir
read_timing_views $macros $corner
read_db $database

# Read the constraints without the port drivers, whose delay
# write_timing_model would count into every arc of the view
set file [open $sdc_file]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $file] {}]
close $file
set view_sdc $abstract_dir/eis_tile_$corner.nodriver.sdc
set file [open $view_sdc w]
puts -nonewline $file $constraints
close $file
set routed [expr {$::env(PARASITICS) eq "extracted"}]
if {$routed} {
  set ::clock_tree_built 1
}
read_constraints $view_sdc func
file delete $view_sdc

# Time on extracted parasitics once routed, else on placement estimates
if {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $abstract_dir/eis_tile_$corner.spef
  read_spef $abstract_dir/eis_tile_$corner.spef
} else {
  set_wire_parasitics
  estimate_parasitics -placement
}

# Write the views
write_timing_model -library_name eis_tile_$corner -cell_name eis_tile $abstract_dir/eis_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/eis_tile.lef
}
puts "wrote the $corner views of $database in $abstract_dir"
