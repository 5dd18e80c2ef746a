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
# The clock is propagated through the tile's tree in the views of the
# clock stage and of the routed tile (ABSTRACT_CLOCK=propagated), and ideal
# in the placed tile's abstract, which has no tree yet
if {$::env(ABSTRACT_CLOCK) eq "propagated"} {
  set ::clock_tree_built 1
} elseif {$::env(ABSTRACT_CLOCK) ne "ideal"} {
  error "ABSTRACT_CLOCK is $::env(ABSTRACT_CLOCK), expected ideal or propagated"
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

# The abstract blocks each occupied layer over the bounding box of the
# tile's shapes, which moves by a few nanometres whenever the tile is routed
# again, so that a top placed on one route's abstract no longer matches the
# next route's views. Widen every obstruction to the die, which holds every
# shape of every route; the pins, all on the south edge, are unchanged.
proc cover_die_with_obstructions {lef} {
  set die [[ord::get_db_block] getDieArea]
  set units [[ord::get_db_block] getDefUnits]
  set box [format "%.3f %.3f %.3f %.3f" {*}[lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
    {expr {double($value) / $units}}]]
  set file [open $lef]
  set text [read $file]
  close $file
  if {![regexp -indices {\n  OBS\n.*?\n  END\n} $text span]} {
    error "$lef has no obstruction section"
  }
  lassign $span first last
  set section [string range $text $first $last]
  set count [regsub -all -line {^(\s*RECT)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s*;} $section "\\1  $box ;" section]
  if {$count == 0} {
    error "$lef has no obstruction rectangle"
  }
  set file [open $lef w]
  puts -nonewline $file [string replace $text $first $last $section]
  close $file
  puts "widened $count obstructions of $lef to the die, $box"
}

# Write the views
write_timing_model -library_name eis_tile_$corner -cell_name eis_tile $abstract_dir/eis_tile_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $abstract_dir/eis_tile.lef
  cover_die_with_obstructions $abstract_dir/eis_tile.lef
}
puts "wrote the $corner views of $database in $abstract_dir"
