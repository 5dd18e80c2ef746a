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
# leaf net. Returns for each group its mean clk arrival, its size, the pins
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

  set means {}
  dict for {key members} $groups {
    set arrivals [lmap member $members {lindex $member 0}]
    set pins [lsort -unique [lmap member $members {lindex $member 1}]]
    set location [lindex $members 0 2]
    dict set means $key [list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [llength $arrivals] $pins $location]
  }
  return $means
}

# Register-weighted percentile of the branches' mean arrivals
proc branch_target {means {fraction 0.95}} {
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
    if {$seen >= $fraction * $total} {
      return [lindex $entry 0]
    }
  }
  return [lindex $weighted end 0]
}

# Bring every group up to the target, by default the register-weighted
# 95th percentile of the groups' mean arrivals, by a chain of hold buffers
# (about 55 ps each at the slow corner) in front of its pins, ended by a
# BUFx2 for the remainder or, in front of a group of registers, by a BUFx4
# whose slew suits their clock pins
proc balance_gated_branches {{target ""}} {
  set means [branch_arrivals]
  if {$target eq ""} {
    set target [branch_target $means]
  }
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
# estimate of 0.25 ps/um to the pin, comes latest 100 ps ahead of the
# registers' mean arrival less the tile's insertion delay. The tap buffer
# and the repeaters on the long wire took 55 to 165 ps more than the
# estimate. Buffers in front of the pin then make up what is still early.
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
    set earliest ""
    set earliest_arrival 0
    foreach net [tree_nets [$block findNet $net_name]] {
      if {[string match *_clock_tap_net [$net getName]]} continue
      set arrival [net_arrival $net]
      if {$arrival eq ""} continue
      set estimate [expr {$arrival + 0.25 * [ord::dbu_to_microns [driver_distance $net $pin]]}]
      if {$estimate <= $target - 100.0 && ($best eq "" || $estimate > $best_arrival)} {
        set best $net
        set best_arrival $estimate
      }
      if {$earliest eq "" || $estimate < $earliest_arrival} {
        set earliest $net
        set earliest_arrival $estimate
      }
    }

    # A tile that no net reaches in time takes the earliest, and is late
    if {$best eq ""} {
      if {$earliest eq ""} {
        error "no tree net reaches $name"
      }
      puts [format "%s: no tree net arrives by %.1f ps, the earliest does at about %.1f ps" $name [expr {$target - 100.0}] $earliest_arrival]
      set best $earliest
      set best_arrival $earliest_arrival
    }
    puts [format "%-10s on %-28s aiming at %.1f ps, estimate %.1f ps" $name [$best getName] $target $best_arrival]

    # Give the tile a buffer of its own at the tap, so that the repeaters of
    # its long wire delay only the tile and not the registers below the tap
    set driver [net_driver $best]
    if {$driver eq ""} {
      $pin connect $best
      continue
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] ${name}_clock_tap]
    set tap [odb::dbNet_create $block ${name}_clock_tap_net]
    $tap setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $tap
    $pin connect $tap
    $buffer setLocation {*}[$driver getLocation]
    $buffer setPlacementStatus PLACED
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

# Whether a net drives register clock pins
proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDF* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Whether a net clocks registers or the delay chains in front of them
proc leaf_level {net} {
  foreach iterm [$net getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {($pin eq "CLK" && [string match SDF* $master]) || ($pin eq "A" && [string match HB* $master])} {
      return 1
    }
  }
  return 0
}

# Whether a clock gate drives a net, through buffers
proc is_gated {net} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return 0
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}

# Hang each SRAM on an ungated leaf of the tree, a strong buffer's net that
# clocks registers or feeds their delay chains, within 60 um of its clock
# pin, the one whose arrival with a wire estimate of 0.15 ps/um comes
# nearest to the lead before the registers' mean. After balancing, the
# leaves that still clock registers all arrive at the target or later, so
# the leaves in front of the delay chains are the early ones. The single
# delay buffers are left out, since they slow down under the SRAM's 25 fF
# clock pin. The SRAM's inputs need about 50 ps of hold, which an early
# clock covers, and the read path gains the lead, while the address and
# data registers sit beside the pins and need little.
proc hang_srams {srams lead} {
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
  set target [expr {[tcl::mathop::+ {*}$registers] / [llength $registers] - $lead}]
  set leaves {}
  foreach net [$block getNets] {
    set driver [net_driver $net]
    if {$driver eq "" || ![regexp {^BUFx(4|8|12)} [[$driver getMaster] getName]]} continue
    if {[leaf_level $net] && ![is_gated $net]} {
      set arrival [net_arrival $net]
      if {$arrival ne ""} {
        lappend leaves [list $net $arrival]
      }
    }
  }
  puts "[llength $leaves] ungated leaves of the tree"

  # Without them, take every net of the tree below the SRAMs' old clock net
  if {![llength $leaves]} {
    foreach net [tree_nets [$block findNet [lindex $srams 0 1]]] {
      set arrival [net_arrival $net]
      if {[clocks_registers $net] && $arrival ne ""} {
        lappend leaves [list $net $arrival]
      }
    }
    puts "[llength $leaves] nets of the tree instead"
  }
  foreach entry $srams {
    lassign $entry name net_name
    set pin [[$block findInst $name] findITerm clk]
    set best ""
    set best_score 0
    foreach leaf $leaves {
      lassign $leaf net arrival
      set distance [ord::dbu_to_microns [driver_distance $net $pin]]
      set score [expr {abs($arrival + 0.15 * $distance - $target) + ($distance > 60.0 ? 1000.0 + $distance : 0.0)}]
      if {$best eq "" || $score < $best_score} {
        set best $net
        set best_score $score
      }
    }
    if {$best eq ""} {
      error "no register tree leaf found for $name"
    }
    $pin connect $best
    puts [format "%-34s on %-28s aiming at %.1f ps, %.1f ps off" $name [$best getName] $target $best_score]
  }
  estimate_parasitics -placement
}

# The input pins that a net reaches through buffers, each with the buffers
# on the way, up to a depth of a few buffers
proc scan_reach {net {depth 12}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    lappend found [list $iterm {}]
    if {$depth > 0 && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach entry [scan_reach $output [expr {$depth - 1}]] {
          lassign $entry pin buffers
          lappend found [list $pin [concat [list $inst] $buffers]]
        }
      }
    }
  }
  return $found
}

# Load on a flop's scan output that leads to a pin: the pin itself or the
# first buffer towards it. Also returns the buffers on the way.
proc scan_link {flop target} {
  set net [[$flop findITerm QN] getNet]
  foreach entry [scan_reach $net] {
    lassign $entry pin buffers
    if {$pin eq $target} {
      if {[llength $buffers]} {
        return [list [[lindex $buffers 0] findITerm A] $buffers]
      }
      return [list $pin {}]
    }
  }
  return {}
}

# Scan input of the element that follows a chain's last element, or the
# port's driver input at the chain's end
proc scan_target {element chain} {
  lassign $element kind inst
  switch $kind {
    flop {return [$inst findITerm SI]}
    latch {return [$inst findITerm D]}
    tile {return [$inst findITerm "scan_in\[[lindex $element 2]\]"]}
  }
  set block [ord::get_db_block]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return ""
}

# Restitch each run of top flops in a chain so that the flops of one clock
# leaf follow each other. Leaves keep the order in which the run first
# reaches them, and flops keep their order within a leaf, so the chain's
# route changes little. A link within a leaf needs no hold buffer, where a
# link between leaves of different latency often does.
proc order_top_chains_by_clock {chains} {
  set block [ord::get_db_block]
  set links 0
  set before 0
  set after 0
  set removed {}
  for {set chain 0} {$chain < $chains} {incr chain} {

    # Walk the chain
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while {1} {
      lassign [next_scan_element $net] kind inst next
      if {$kind eq ""} break
      if {$kind eq "tile"} {
        foreach entry [scan_reach $net] {
          set pin [lindex $entry 0]
          if {[$pin getInst] eq $inst && [regexp {^scan_in\[(\d+)\]$} [[$pin getMTerm] getName] -> index]} break
        }
        lappend elements [list tile $inst $index]
      } else {
        lappend elements [list $kind $inst]
      }
      set net $next
    }

    # Cut it into runs of flops
    set runs {}
    set run {}
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        lappend run [lindex $element 1]
      } elseif {[llength $run]} {
        lappend runs [list $run $element]
        set run {}
      }
    }
    if {[llength $run]} {
      lappend runs [list $run ""]
    }

    foreach entry $runs {
      lassign $entry flops next
      if {[llength $flops] < 3} continue
      set target [scan_target $next $chain]

      # Group by leaf in order of first reach
      set leaves {}
      set previous ""
      foreach flop $flops {
        set leaf [[$flop findITerm CLK] getNet]
        dict lappend leaves [$leaf getName] $flop
        if {$previous ne "" && $leaf ne $previous} {
          incr before
        }
        set previous $leaf
      }
      set order [clear_segment_end [concat {*}[dict values $leaves]]]
      incr after [expr {[dict size $leaves] - 1}]

      # Note the links to take down: the next element's scan input, with the
      # buffers towards it, and the buffers inside the run. The next element's
      # pin itself is moved, never a buffer in front of it: repair can hang
      # functional loads on those buffers, and moving a buffer's input to
      # another flop would move those loads with it.
      lassign [scan_link [lindex $flops end] $target] exit_pin exit_buffers
      if {$exit_pin eq ""} {
        error "chain $chain: no link from [[lindex $flops end] getName] to the next element"
      }
      set exit_pin $target
      lappend removed {*}$exit_buffers
      set input_net [[[lindex $flops 0] findITerm SI] getNet]
      foreach flop [lrange $flops 1 end] {
        set net [[$flop findITerm SI] getNet]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend removed [$iterm getInst]
          }
        }
      }

      # Reconnect in the new order
      foreach flop $flops {
        [$flop findITerm SI] disconnect
      }
      set net $input_net
      foreach flop $order {
        [$flop findITerm SI] connect $net
        set output [$flop findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$flop getName]_scan"]
          $output connect $net
        }
        incr links
      }
      $exit_pin disconnect
      $exit_pin connect $net
    }
  }

  # Remove the link buffers left driving nothing, last of a string first
  set removed [lsort -unique $removed]
  set count 0
  set changed 1
  while {$changed} {
    set changed 0
    set kept {}
    foreach inst $removed {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
        lappend kept $inst
        continue
      }
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$output ne "NULL"} {
        odb::dbNet_destroy $output
      }
      incr count
      set changed 1
    }
    set removed $kept
  }
  puts "restitched $links scan links by clock leaf: $before links between leaves before, $after after, $count link buffers removed"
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

# Move the clock input of each late clock gate up the tree, to the earliest
# net that still brings its registers' mean to the target or later. The tree
# builder balances each gate as one sink, without the subtree behind it, so
# gates with a few hundred registers clock them up to 100 ps after the
# ungated leaves. Returns the number of gates moved.
proc advance_gated_branches {target} {
  set block [ord::get_db_block]
  set means [branch_arrivals]
  set moved 0
  dict for {key entry} $means {
    lassign $entry mean count pins
    if {[string match "leaf *" $key] || $mean < $target + 10.0} continue
    set gate [$block findInst $key]
    set clock_pin [$gate findITerm CLK]
    set net [$clock_pin getNet]
    set base [net_arrival $net]
    if {$base eq ""} continue
    set best ""
    set best_mean $mean
    for {set level 0} {$level < 5} {incr level} {
      set driver [net_driver $net]
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [[$driver findITerm A] getNet]
      set arrival [net_arrival $net]
      if {$arrival eq ""} break
      set distance [ord::dbu_to_microns [driver_distance $net $clock_pin]]
      set estimate [expr {$mean - $base + $arrival + 0.25 * $distance}]
      if {$estimate < $target - 10.0 || $distance > 80.0} break
      set best $net
      set best_mean $estimate
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect $best
    incr moved
    puts [format "%-50s %4d registers from %.1f to about %.1f ps on %s" $key $count $mean $best_mean [$best getName]]
  }
  estimate_parasitics -placement
  return $moved
}

# Give each group of registers that sits far from its leaf buffer a buffer
# of its own beside it, driven from the leaf buffer's input. The tree
# builder clustered a few small gated trees across the spine, so that one
# leaf buffer drove flops 100 um away with a slew of 250 ps after global
# routing. The new buffer is a sibling of the leaf, at the same level.
# Returns the number of buffers added.
proc split_far_leaves {limit radius} {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $limit]
  set radius [ord::microns_to_dbu $radius]
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    if {$input eq "NULL"} continue
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {![regexp {^(SDF|DFF|ASYNC)} [[[$iterm getInst] getMaster] getName]]} continue
      if {[driver_distance $net $iterm] > $limit} {
        lappend far $iterm
      }
    }
    while {[llength $far]} {
      lassign [[lindex $far 0] getAvgXY] found seed_x seed_y
      set group {}
      set rest {}
      foreach iterm $far {
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $seed_x) + abs($y - $seed_y) <= $radius} {
          lappend group $iterm
        } else {
          lappend rest $iterm
        }
      }
      set far $rest
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      incr added
      set buffer [odb::dbInst_create $block [$driver getMaster] clock_far_$added]
      set leaf [odb::dbNet_create $block clock_far_${added}_net]
      $leaf setSigType CLOCK
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $input
      [$buffer findITerm Y] connect $leaf
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $leaf
      }
      puts [format "%s: %d registers up to %.1f um away moved to clock_far_%d" [$net getName] [llength $group] \
        [ord::dbu_to_microns [tcl::mathfunc::max {*}[lmap iterm $group {driver_distance $leaf $iterm}]]] $added]
    }
  }
  return $added
}
