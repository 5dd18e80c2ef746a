# eis_tile floorplan

source flow/common/setup.tcl
source flow/common/scan.tcl
source flow/eis_tile/setup.tcl

# Read the netlist
read_physical_views $macros
read_timing_views $macros
read_verilog $build_dir/1_synth.v
link_design $design
read_constraints $sdc_file func

# Swap flops for scan flops
swap_scan_flops scan_en

# Fix the outline on the site and row grid
set block [ord::get_db_block]
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite asap7sc7p5t]
  if {$site ne "NULL"} break
}
set site_width [ord::dbu_to_microns [$site getWidth]]
set row_height [ord::dbu_to_microns [$site getHeight]]
lassign $die_size die_width die_height
foreach {length unit} [list $die_width $site_width $die_height $row_height $core_space $site_width $core_space $row_height] {
  if {abs($length / $unit - round($length / $unit)) > 1e-6} {
    error "$length um is off the $unit um grid"
  }
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_space $core_space [expr {$die_width - $core_space}] [expr {$die_height - $core_space}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the starting utilization of the scan netlist and keep it in the
# database for the floorplan check
set core [$block getCoreArea]
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]
odb::dbDoubleProperty_create $block starting_utilization $utilization
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%" $die_width $die_height \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $utilization]
lassign $starting_utilization low high
if {$utilization < $low || $utilization > $high} {
  error "starting utilization is outside $low to $high%"
}

# Insert taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Build the power grid
source flow/eis_tile/pdn.tcl

# Place pins
source flow/eis_tile/pins.tcl

# Check and save
check_supplies
check_macros
report_design_area
save_stage 2_floorplan
