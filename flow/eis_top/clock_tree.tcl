# eis_top clock tree procedures

# Latest clk arrival at a pin at the slow corner, in ps. The arrivals must
# be up to date (sta::find_timing).
proc slow_clock_arrival {pin} {
  set latest ""
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp { slow \S+ clk \^} [$path tag]]} {
        set arrival [expr {[$path arrival] * 1e12}]
        if {$latest eq "" || $arrival > $latest} {
          set latest $arrival
        }
      }
    }
    $paths finish
  }
  return $latest
}

# The tile's own insertion delay, from the clock tree path of its slow view
proc tile_insertion_delay {} {
  global tile_libs
  set file [open [dict get $tile_libs slow]]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)} $text -> delay]} {
    return 0.0
  }
  return $delay
}

# Print and write the spread of clk arrivals at the top's registers, at the
# tiles' clock pins, with the tiles' own insertion delay, and at the SRAMs,
# all at the slow corner. OpenSTA's skew report crashes on a tree that the
# legalizer has just moved, so the arrivals are read pin by pin.
proc report_clock_tree {stage} {
  global reports_dir
  set report $reports_dir/$stage.clock.rpt
  sta::find_timing
  set arrivals [dict create register {} tile {} sram {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set kind register
      set pin_name CLK
    } elseif {$master eq "eis_tile"} {
      set kind tile
      set pin_name clk
    } elseif {[string match fakeram* $master]} {
      set kind sram
      set pin_name clk
    } else {
      continue
    }
    set pin [sta::find_pin "[$inst getName]/$pin_name"]
    if {$pin eq "NULL"} continue
    set arrival [slow_clock_arrival $pin]
    if {$arrival ne ""} {
      dict lappend arrivals $kind $arrival
    }
  }

  set summary [open $report w]
  set insertion [tile_insertion_delay]
  dict for {kind values} $arrivals {
    if {![llength $values]} continue
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set line [format "%s: clk at %d %s pins from %.1f to %.1f ps, mean %.1f ps, spread %.1f ps" \
      $stage [llength $values] $kind $low $high $mean [expr {$high - $low}]]
    if {$kind eq "register"} {
      set sorted [lsort -real $values]
      set count [llength $sorted]
      append line [format ", 96%% from %.1f to %.1f ps" \
        [lindex $sorted [expr {int(0.02 * $count)}]] [lindex $sorted [expr {int(0.98 * $count)}]]]
    }
    if {$kind eq "tile"} {
      append line [format ", %.1f to %.1f ps at the tiles' registers with their %.1f ps insertion delay" \
        [expr {$low + $insertion}] [expr {$high + $insertion}] $insertion]
    }
    puts $line
    puts $summary $line
  }
  close $summary
}

# Clock gate that drives a register through buffers, or "" if none
proc gate_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Group the registers by what can delay them: a clock gate's branch by the
# gate's clock input, and the registers on no gate by their own pins on each
# leaf net. The SRAMs join as groups of one. Returns for each group its mean clk arrival, its size, the pins
# that a delay buffer would drive and a place for it.
proc branch_arrivals {} {
  sta::find_timing
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin "[$inst getName]/CLK"]
    set arrival [slow_clock_arrival $pin]
    if {$arrival eq ""} continue
    set gate [gate_of $inst]
    if {$gate eq ""} {
      set key "leaf [[[$inst findITerm CLK] getNet] getName]"
      dict lappend groups $key [list $arrival $pin [$inst getLocation]]
    } else {
      dict lappend groups [$gate getName] [list $arrival [sta::find_pin "[$gate getName]/CLK"] [$gate getLocation]]
    }
  }

  # Each SRAM is a group of its own, weighted as one register
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match fakeram* [[$inst getMaster] getName]]} continue
    set pin [sta::find_pin "[$inst getName]/clk"]
    set arrival [slow_clock_arrival $pin]
    if {$arrival ne ""} {
      dict lappend groups "sram [$inst getName]" [list $arrival $pin [$inst getLocation]]
    }
  }
  set means {}
  dict for {key members} $groups {
    set arrivals [lmap member $members {lindex $member 0}]
    set pins [lsort -unique [lmap member $members {lindex $member 1}]]
    set location [lindex $members 0 2]
    dict set means $key [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals] $pins $location]
  }
  return $means
}

# Register-weighted 95th percentile of the branches' mean arrivals
proc branch_target {means} {
  set weighted {}
  dict for {key entry} $means {
    lassign $entry mean count
    lappend weighted [list $mean $count]
  }
  set weighted [lsort -real -index 0 $weighted]
  set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
  set seen 0
  foreach entry $weighted {
    incr seen [lindex $entry 1]
    if {$seen >= 0.95 * $total} {
      return [lindex $entry 0]
    }
  }
  return [lindex $weighted end 0]
}

# Bring every group up to the register-weighted 95th percentile of the
# groups' mean arrivals, by a chain of hold buffers (about 55 ps each at the
# slow corner) in front of its pins, ended by a BUFx2 for the remainder or,
# in front of a group of registers, by a BUFx4 whose slew suits their
# clock pins
proc balance_gated_branches {} {
  set means [branch_arrivals]
  set target [branch_target $means]
  set added 0
  set groups 0
  dict for {key entry} $means {
    lassign $entry mean count pins location
    set delay [expr {$target - $mean}]
    if {$delay < 15.0} continue
    set chain {}
    set last [expr {[llength $pins] > 1 ? "BUFx4_ASAP7_75t_L" : "BUFx2_ASAP7_75t_L"}]
    set delay [expr {$delay - 18.0}]
    for {} {$delay >= 45.0} {set delay [expr {$delay - 55.0}]} {
      lappend chain HB4xp67_ASAP7_75t_L
    }
    lappend chain $last
    foreach cell $chain {
      incr added
      insert_buffer -buffer_cell $cell -load_pins $pins \
        -location [lmap value $location {ord::dbu_to_microns $value}] \
        -buffer_name clock_delay_$added -net_name clock_delay_${added}_net
    }
    incr groups
  }
  estimate_parasitics -placement
  puts [format "groups brought to %.1f ps, %d buffers before %d groups" $target $added $groups]
}

# Lock the clock tree's own cells, the buffers, inverters and gates that
# drive a clock net, so that legalizing after repair leaves its balance
# alone. Returns the cells locked.
proc lock_clock_tree {} {
  set locked {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
  }
  return $locked
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
}

# Every net of the tree below a root, through buffers only, so that a clock
# gate's branch stays out
proc tree_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Whether a net clocks registers directly
proc drives_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Manhattan distance in database units from a net's driver to a pin
proc driver_distance {net pin} {
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] driver_x driver_y
      return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    }
  }
  foreach bterm [$net getBTerms] {
    lassign [$bterm getFirstPinLocation] found driver_x driver_y
    return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  }
  return 0
}

# Clk arrival at a net's driver output, in ps
proc net_arrival {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      return [slow_clock_arrival [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]]
    }
  }
  return ""
}

# Connect each tile's clock pin to the tree net whose arrival, with a wire
# estimate of 0.25 ps/um to the pin, comes latest 40 ps ahead of the
# registers' mean arrival less the tile's insertion delay, which leaves room
# for the repeaters on the long wire. Buffers in front of the pin then make
# up what is still early.
proc hang_tiles {tiles} {
  set block [ord::get_db_block]
  sta::find_timing
  set registers {}
  foreach inst [$block getInsts] {
    if {[string match SDF* [[$inst getMaster] getName]]} {
      set arrival [slow_clock_arrival [sta::find_pin "[$inst getName]/CLK"]]
      if {$arrival ne ""} {
        lappend registers $arrival
      }
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
  set target [expr {$mean - [tile_insertion_delay]}]
  foreach entry $tiles {
    lassign $entry name net_name
    set inst [$block findInst $name]
    set pin [$inst findITerm clk]
    set best ""
    set best_arrival 0
    foreach net [tree_nets [$block findNet $net_name]] {
      set arrival [net_arrival $net]
      if {$arrival eq ""} continue
      set estimate [expr {$arrival + 0.25 * [ord::dbu_to_microns [driver_distance $net $pin]]}]
      if {$estimate <= $target - 40.0 && ($best eq "" || $estimate > $best_arrival)} {
        set best $net
        set best_arrival $estimate
      }
    }
    if {$best eq ""} {
      error "no tree net arrives early enough for $name"
    }
    $pin connect $best
    puts [format "%-10s on %-28s aiming at %.1f ps, estimate %.1f ps" $name [$best getName] $target $best_arrival]
  }

  # Buffer the long wires out to the tiles
  estimate_parasitics -placement
  repair_clock_nets

  # Delay the tiles that still arrive early
  estimate_parasitics -placement
  sta::find_timing
  set added 0
  foreach entry $tiles {
    set inst [$block findInst [lindex $entry 0]]
    set pin [sta::find_pin "[$inst getName]/clk"]
    set buffers [expr {int(($target - [slow_clock_arrival $pin]) / 15.0)}]
    set box [[$inst findITerm clk] getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    set y [ord::dbu_to_microns [$box yMin]]
    for {set index 0} {$index < $buffers} {incr index} {
      incr added
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins $pin -location [list $x $y] \
        -buffer_name tile_clock_delay_$added -net_name tile_clock_delay_${added}_net
    }
  }
  estimate_parasitics -placement
  puts [format "registers' mean clk arrival %.1f ps, tiles hung at %.1f ps, %d buffers added" $mean $target $added]
}

# Every placed cell, for legalize_new_cells
proc placed_cells {} {
  set placed {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend placed $inst
    }
  }
  return $placed
}

# Legalize only the cells added since placed_cells listed the others
proc legalize_new_cells {placed} {
  foreach inst $placed {
    $inst setPlacementStatus LOCKED
  }
  global_connect
  detailed_placement
  unlock_cells $placed
}
