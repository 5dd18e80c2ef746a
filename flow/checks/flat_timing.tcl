# Flat timing of the top with its eight tiles

source flow/checks/views.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set parasitics $::env(FLAT_PARASITICS)
set report $::env(FLAT_REPORT)
puts "flat timing: $mode mode at the $corner corner"
if {$parasitics ni {spef none}} {
  error "FLAT_PARASITICS is $parasitics, expected spef or none"
}

# Read the cells, the SRAMs and both netlists, and link the top flat
suppress_msg 1212
foreach lib [concat [corner_libraries $corner] [sram_libraries]] {
  read_liberty $lib
}
foreach netlist [list $::env(FLAT_TILE_NETLIST) $::env(FLAT_TOP_NETLIST)] {
  if {![file exists $netlist]} {
    error "$netlist does not exist"
  }
  puts "flat timing: reading $netlist"
  read_verilog $netlist
}
link_design eis_top
set tiles [lsort [lmap cell [get_cells -filter "ref_name == eis_tile" *] { get_full_name $cell }]]
if {[llength $tiles] != 8} {
  error "expected 8 eis_tile instances, found [llength $tiles]: $tiles"
}
puts "flat timing: [llength [get_cells -hierarchical *]] instances, tiles $tiles"

# Read the extracted parasitics of the top and of each tile
proc read_all_parasitics {} {
  global tiles
  read_parasitics $::env(FLAT_TOP_SPEF)
  foreach tile $tiles {
    read_parasitics $::env(FLAT_TILE_SPEF) $tile
  }
}
if {$parasitics eq "spef"} {
  puts "flat timing: reading $::env(FLAT_TOP_SPEF), and $::env(FLAT_TILE_SPEF) on each tile"
  read_all_parasitics
  set ::clock_tree_built 1
} else {
  puts "flat timing: no SPEF and ideal clocks (development only)"
}

# Read the top's constraints of the mode
set sdc [dict get {func flow/eis_top/eis_top.func.sdc shift flow/eis_top/eis_top.shift.sdc} $mode]
set ::env(EIS_MODE) $mode
read_sdc $sdc
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
if {$parasitics eq "spef"} {
  set_propagated_clock [all_clocks]
  # A load set by the SDC reaches the timer only once the SPEF is read again
  read_all_parasitics
}

# Worst slacks, over all paths and over those that cross a tile's boundary
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
foreach value [list $setup_wns $hold_wns] {
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no constrained path: worst slack $value"
  }
}
set boundary [get_pins [lmap tile $tiles { string cat $tile /* }]]
set boundary_setup [get_property [lindex [find_timing_paths -through $boundary -path_delay max] 0] slack]
set boundary_hold [get_property [lindex [find_timing_paths -through $boundary -path_delay min] 0] slack]

file mkdir [file dirname $report]
set file [open $report w]
puts $file "mode $mode"
puts $file "corner $corner"
puts $file "parasitics $parasitics"
puts $file [format "setup_wns_ps %.1f" $setup_wns]
puts $file [format "setup_tns_ps %.1f" $setup_tns]
puts $file [format "hold_wns_ps %.1f" $hold_wns]
puts $file [format "hold_tns_ps %.1f" $hold_tns]
puts $file [format "boundary_setup_ps %.1f" $boundary_setup]
puts $file [format "boundary_hold_ps %.1f" $boundary_hold]
close $file

# Keep the worst paths beside the figures
set paths [file rootname $report].paths
report_checks -path_delay max -group_path_count 20 -format end > $paths
report_checks -path_delay min -group_path_count 20 -format end >> $paths
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths
report_checks -through $boundary -path_delay max -format full_clock_expanded -digits 1 >> $paths
report_checks -through $boundary -path_delay min -format full_clock_expanded -digits 1 >> $paths

set failed 0
foreach {item value} [list setup $setup_wns hold $hold_wns] {
  set ok [expr {$value >= 0}]
  if {!$ok} {
    incr failed
  }
  set tns [expr {$item eq "setup" ? $setup_tns : $hold_tns}]
  set crossing [expr {$item eq "setup" ? $boundary_setup : $boundary_hold}]
  puts [format "%s %s %s %s: worst slack %.1f ps, total %.1f ps, across the tile boundary %.1f ps" \
    [expr {$ok ? "PASS" : "FAIL"}] $item $mode $corner $value $tns $crossing]
}
puts [format "FIGURE flat_setup_%s_%s_ps %.1f" $mode $corner $setup_wns]
puts [format "FIGURE flat_hold_%s_%s_ps %.1f" $mode $corner $hold_wns]
if {$failed} {
  exit 1
}
