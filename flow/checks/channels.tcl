# Channels between the tiles of the top

source flow/checks/targets.tcl

set database $::env(CHECK_DATABASE)
puts "channels: reading $database"
read_db $database
set block [ord::get_db_block]

# Group the placed tiles into rows by their lower edge
set rows {}
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "eis_tile"} continue
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  incr count
}
if {$count != 8} {
  error "expected 8 eis_tile instances, found $count"
}
if {[dict size $rows] != 2} {
  error "expected two rows of tiles, found [dict size $rows] lower edges: [dict keys $rows]"
}

# Measure the gap between each pair of neighbours, west to east
set failed 0
set widest 0.0
foreach y [lsort -integer [dict keys $rows]] {
  set tiles [lsort -integer -index 0 [dict get $rows $y]]
  if {[llength $tiles] != 4} {
    error "the row at y = [ord::dbu_to_microns $y] um holds [llength $tiles] tiles, not 4"
  }
  for {set i 1} {$i < [llength $tiles]} {incr i} {
    lassign [lindex $tiles [expr {$i - 1}]] west_low west_high west_name
    lassign [lindex $tiles $i] east_low east_high east_name
    set gap [ord::dbu_to_microns [expr {$east_low - $west_high}]]
    set widest [expr {max($widest, $gap)}]
    set ok [expr {$gap >= 0 && $gap <= $channel_max}]
    if {!$ok} {
      incr failed
    }
    puts [format "%s channel %s to %s: %.3f um" [expr {$ok ? "PASS" : "FAIL"}] $west_name $east_name $gap]
  }
}

puts [format "FIGURE channel_max_um %.3f" $widest]
if {$failed} {
  puts [format "FAIL channels: %d of 6 channels wider than %.0f um or overlapping" $failed $channel_max]
  exit 1
}
puts [format "PASS channels: the widest is %.3f um, at most %.0f um" $widest $channel_max]
