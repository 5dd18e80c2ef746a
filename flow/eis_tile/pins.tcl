# eis_tile pins

# Place one group's pins from x (um) eastward, taking the pin layers in
# turn, each pin on its layer's track
proc place_pin_group {ports x pitch} {
  global pin_layers
  set slot 0
  foreach port $ports {
    set layer [lindex $pin_layers [expr {$slot % [llength $pin_layers]}]]
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
    lassign [$grid getGridPatternX 0] origin count step
    set at [ord::microns_to_dbu [expr {$x + $slot * $pitch}]]
    set track [expr {$origin + (($at - $origin) / $step) * $step}]
    place_pin -pin_name $port -layer $layer -location [list [ord::dbu_to_microns $track] 0.096] \
      -pin_size {0.024 0.192}
    incr slot
  }
  return [expr {$x + $slot * $pitch}]
}

# Collect the ports of each group in name order
set die_width [ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dx]]
set ports {}
foreach {group patterns} $pin_groups {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  dict set ports $group [lsort -dictionary $names]
}

# Check that every signal port has a group
set grouped [concat {*}[dict values $ports]]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getName] ni $grouped} {
    error "port [$bterm getName] belongs to no pin group"
  }
}

# Place the cache port group over its bank pair
set cache [dict get $ports cache]
set width [expr {[llength $cache] * $pin_pitch}]
set x [expr {round(($cache_pin_centre * $die_width - $width / 2) / $pin_pitch) * $pin_pitch}]
place_pin_group $cache $x $pin_pitch

# Spread the other groups over the east half with equal gaps
set others [lrange [dict keys $ports] 1 end]
set count 0
foreach group $others {
  incr count [llength [dict get $ports $group]]
}
set start [expr {round($east_pins_start * $die_width / $pin_pitch) * $pin_pitch}]
set room [expr {$die_width - 2.0 - $start - $count * $pin_pitch}]
set gap [expr {floor($room / [llength $others] / $pin_pitch) * $pin_pitch}]
set x $start
foreach group $others {
  set x [expr {[place_pin_group [dict get $ports $group] $x $pin_pitch] + $gap}]
}
puts "placed [llength $grouped] pins on the south edge"
