# Starting utilization of the tile

source flow/checks/targets.tcl

set database $::env(CHECK_DATABASE)
puts "utilization: reading $database"
read_db $database
set block [ord::get_db_block]

# Add up every instance, taps included, as report_design_area does
set cell_area 0.0
set tap_area 0.0
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE_WELLTAP"} {
    set tap_area [expr {$tap_area + $area}]
  }
  incr count
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
if {$count == 0 || $core_area <= 0} {
  error "$database holds no placed design"
}
set utilization [expr {100.0 * $cell_area / $core_area}]
set microns_squared [expr {[$block getDbUnitsPerMicron] ** 2}]
puts [format "utilization: %d instances, %.1f um2 with %.1f um2 of taps, core %.1f um2" \
  $count [expr {$cell_area / $microns_squared}] [expr {$tap_area / $microns_squared}] [expr {$core_area / $microns_squared}]]

# Compare with the tool's own count, which rounds to whole percent
utl::redirectStringBegin
report_design_area
set reported [utl::redirectStringEnd]
if {![regexp {Design area ([0-9.]+) um\^2 ([0-9.]+)% utilization} $reported -> tool_area tool_utilization]} {
  error "report_design_area gave no figure: $reported"
}
puts "utilization: report_design_area says [string trim $reported]"
if {abs($tool_utilization - $utilization) > 0.5 + 1e-6} {
  error [format "the count of %.2f%% disagrees with report_design_area's %s%%" $utilization $tool_utilization]
}

set low [expr {$utilization_target - $utilization_tolerance}]
set high [expr {$utilization_target + $utilization_tolerance}]
set verdict [expr {$utilization >= $low && $utilization <= $high ? "PASS" : "FAIL"}]
puts [format "%s utilization: %.2f%% of the core, target %.0f%% within %.0f points (%.0f to %.0f%%)" \
  $verdict $utilization $utilization_target $utilization_tolerance $low $high]
puts [format "FIGURE tile_utilization_pct %.2f" $utilization]
if {$verdict ne "PASS"} {
  exit 1
}
