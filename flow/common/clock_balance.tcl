# Clock tree balancing procedures

# Latest clk arrival at a pin at a corner, in ps. The arrivals must be up to
# date (sta::find_timing).
proc clock_arrival {pin {corner slow}} {
  set latest ""
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [$vertex path_iterator rise max]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp " $corner \\S+ clk \\^" [$path tag]]} {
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

proc slow_clock_arrival {pin} {
  return [clock_arrival $pin slow]
}

# String delay cells in front of a pin: hold buffers of about 55 ps each at
# the slow corner, ended by a BUFx4 for the remainder. Returns the number of
# cells.
proc add_clock_delay {pin delay location prefix} {
  set cells {}
  set delay [expr {$delay - 18.0}]
  for {} {$delay >= 45.0} {set delay [expr {$delay - 55.0}]} {
    lappend cells HB4xp67_ASAP7_75t_L
  }
  lappend cells BUFx4_ASAP7_75t_L
  set index 0
  foreach cell $cells {
    incr index
    insert_buffer -buffer_cell $cell -load_pins $pin -location $location \
      -buffer_name ${prefix}_$index -net_name ${prefix}_${index}_net
  }
  return [llength $cells]
}

proc unlock_cells {cells} {
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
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

# Driver instance of a net, or "" for a port or an undriven net
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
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

# Nets of a register tree below its root net, through buffers only, so that
# the gated branches stay out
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
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  return $found
}

# Whether a tree buffer drives a net, and not the end of a delay chain,
# whose delay belongs to the pins that it was made for
proc tree_buffer_net {net} {
  set driver [net_driver $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return 0
  }
  return [expr {![string match *_delay_* [$driver getName]]}]
}

# Register clock pins below a net, through buffers
proc registers_below {net} {
  set pins {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDF* $master]} {
        lappend pins [sta::find_pin "[$inst getName]/CLK"]
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set values {}
  foreach pin $pins {
    set arrival [slow_clock_arrival $pin]
    if {$arrival ne ""} {
      lappend values $arrival
    }
  }
  if {![llength $values]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The groups of registers that a stretch's tree can delay: each gate's
# branch, by the gate's clock pin, and the registers on no gate by their own
# pins on each leaf. Returns for each group its registers' mean arrival,
# their count, the pins to move or delay, the mean less the arrival at those
# pins, and a place for delay cells.
proc register_groups {root} {
  sta::find_timing
  set groups {}
  foreach net [tree_nets $root] {
    set leaf_pins {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match ICG* $master]} {
        set registers [registers_below [[$inst findITerm GCLK] getNet]]
        if {![llength $registers]} continue
        set pin [sta::find_pin "[$inst getName]/CLK"]
        set mean [mean_arrival $registers]
        lappend groups [list $mean [llength $registers] [list $pin] [expr {$mean - [slow_clock_arrival $pin]}] \
          [$inst getLocation] [$inst getName]]
      } elseif {[string match SDF* $master]} {
        lappend leaf_pins [sta::find_pin "[$inst getName]/CLK"]
        set location [$inst getLocation]
      }
    }
    if {[llength $leaf_pins]} {
      lappend groups [list [mean_arrival $leaf_pins] [llength $leaf_pins] $leaf_pins 0.0 $location "leaf [$net getName]"]
    }
  }
  return $groups
}

# Register-weighted median of the groups' mean arrivals
proc median_arrival {groups} {
  set sorted [lsort -real -index 0 $groups]
  set total [tcl::mathop::+ {*}[lmap group $sorted {lindex $group 1}]]
  set seen 0
  foreach group $sorted {
    incr seen [lindex $group 1]
    if {2 * $seen >= $total} {
      return [lindex $group 0]
    }
  }
}

# Hang each gate of a stretch at the level of the stretch's tree whose
# arrival, with 0.2 ps/um of wire to the gate, brings its registers' mean
# closest to the target without passing it, within reach, or with late_only
# set, only the gates whose registers are still late, each onto a net other
# than its own, since the estimate for its own net has already failed. The tree builder
# balances a gate as one sink, so a gate with a few hundred registers behind
# it clocks them up to 70 ps after a gate with a few. Returns the number of
# gates moved.
proc hang_gates {root target {late_only 0} {reach 60.0}} {
  set candidates {}
  foreach net [tree_nets $root] {
    if {![tree_buffer_net $net]} continue
    set arrival [net_arrival $net]
    if {$arrival eq ""} continue
    lappend candidates [list $net $arrival {*}[[net_driver $net] getLocation]]
  }
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  set moved 0
  foreach group [register_groups $root] {
    lassign $group mean count pins depth location name
    if {[string match "leaf *" $name] || ($late_only && $mean < $target + 10.0)} continue
    set need [expr {$target - $depth}]
    lassign $location x y
    set current [[[$block findInst $name] findITerm CLK] getNet]
    set best ""
    set best_estimate 0
    foreach candidate $candidates {
      lassign $candidate net arrival driver_x driver_y
      if {$late_only && $net eq $current} continue
      set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
      if {$distance > $reach} continue
      set estimate [expr {$arrival + 0.2 * [ord::dbu_to_microns $distance]}]
      if {$estimate <= $need + 5.0 && ($best eq "" || $estimate > $best_estimate)} {
        set best $net
        set best_estimate $estimate
      }
    }
    set clock_pin [[$block findInst $name] findITerm CLK]
    if {$best eq "" || $best eq [$clock_pin getNet]} continue
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
  }
  estimate_parasitics -placement
  return $moved
}

# Delay every group of a stretch that arrives early by more than the
# tolerance, in front of its pins. Returns the number of delay cells.
proc delay_groups {root target {tolerance 10.0}} {
  set added 0
  foreach group [register_groups $root] {
    lassign $group mean count pins depth location name
    set delay [expr {$target - $mean}]
    if {$delay < $tolerance} continue
    incr added [add_clock_delay $pins $delay [lmap value $location {ord::dbu_to_microns $value}] clock_delay_[incr ::clock_delay_groups]]
  }
  estimate_parasitics -placement
  return $added
}

# Split every clock leaf net whose pins span more than span_um (the half
# perimeter of their box, driver included). A copy of the leaf's buffer,
# fed from the same net as the buffer, takes the sinks on the far side of
# the sinks' median along the box's longer side, and stands at their
# centre. Both halves stay one buffer deep, so no sink arrives a stage
# later. In run signoff-2n the leaf clknet_2_0__leaf_u_fetch.hc_clk, 54 um
# wide with 9 flops, gave 87.9 ps of clock slew at TT against 60 ps once
# routed. A leaf is a net driven by a buffer whose loads are clock pins
# and the tree builder's dummy loads, which stay on the buffer. The new cells are placed but not legalized. Returns the number of
# leaves split.
proc split_wide_leaves {span_um prefix} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $span_um]
  set leaves {}
  foreach net [$block getNets] {
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        lappend sinks $iterm
      } elseif {[string match clkload* [[$iterm getInst] getName]]} {
        # a dummy load of the tree builder's, which stays with the buffer
      } else {
        set leaf 0
      }
    }
    if {!$leaf || $driver eq "" || [llength $sinks] < 2 || [llength [$net getBTerms]]} continue
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set xs {}
    set ys {}
    foreach iterm [concat [list $driver] $sinks] {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$dx + $dy > $limit} {
      lappend leaves [list $net $driver $sinks [expr {$dx >= $dy ? 0 : 1}]]
    }
  }
  set count 0
  foreach leaf $leaves {
    lassign $leaf net driver sinks axis
    set buffer [$driver getInst]
    set master [$buffer getMaster]
    set input ""
    foreach iterm [$buffer getITerms] {
      if {[$iterm isInputSignal]} {
        set input [$iterm getNet]
      }
    }
    if {$input eq "" || $input eq "NULL"} continue
    # Order the sinks along the axis, and give the far half to the copy
    set placed {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend placed [list [lindex [list $x $y] $axis] $x $y $iterm]
    }
    set placed [lsort -integer -index 0 $placed]
    lassign [$driver getAvgXY] found driver_x driver_y
    set driver_at [lindex [list $driver_x $driver_y] $axis]
    set half [expr {[llength $placed] / 2}]
    set low [lrange $placed 0 [expr {$half - 1}]]
    set high [lrange $placed $half end]
    set median [lindex $placed $half 0]
    set far [expr {$driver_at < $median ? $high : $low}]
    set name ${prefix}_$count
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block ${name}_net]
    $copy_net setSigType CLOCK
    set sum_x 0
    set sum_y 0
    foreach item $far {
      lassign $item key x y iterm
      $iterm disconnect
      $iterm connect $copy_net
      incr sum_x $x
      incr sum_y $y
    }
    foreach iterm [$copy getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $input
      } elseif {[$iterm isOutputSignal]} {
        $iterm connect $copy_net
      }
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    incr count
  }
  return $count
}
