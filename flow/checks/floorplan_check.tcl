# Floorplan and scan check of the tile

source flow/eis_tile/setup.tcl

set database $::env(CHECK_DATABASE)
puts "checking the floorplan of $database"
read_db $database
set block [ord::get_db_block]
set failed 0

# Known misses stand in the pending list as floorplan_check.ITEM
set pending {}
set file [open signoff/pending]
foreach line [split [read $file] "\n"] {
  if {[regexp {^floorplan_check\.(\w+)\s} $line -> item]} {
    lappend pending $item
  }
}
close $file

proc result {item ok detail} {
  global failed pending
  if {$item in $pending} {
    if {$ok} {
      puts "FAIL $item: passes, so its row in the pending list must go: $detail"
      incr failed
    } else {
      puts "OPEN $item: $detail"
    }
  } elseif {$ok} {
    puts "PASS $item: $detail"
  } else {
    puts "FAIL $item: $detail"
    incr failed
  }
}

proc microns {dbu} {
  return [format %.3f [ord::dbu_to_microns $dbu]]
}

# Read a quoted value of the locked limits
proc limit {key} {
  set file [open signoff/eis_tile.limits.toml]
  set text [read $file]
  close $file
  if {![regexp -line "^$key\\s*=\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "no $key in the limits"
  }
  return $value
}

# Read an integer parameter of the package
proc package_value {name} {
  set file [open rtl/eis_pkg.sv]
  set text [read $file]
  close $file
  if {![regexp "localparam int $name = (\\d+);" $text -> value]} {
    error "no $name in the package"
  }
  return $value
}

# Outline: the fixed die, with die and core on the site and row grid
set die [$block getDieArea]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set site [[lindex [$block getRows] 0] getSite]
set off_grid {}
foreach {name length unit} [list \
  "die width" [$die dx] [$site getWidth] "die height" [$die dy] [$site getHeight] \
  "core x" [expr {[$core xMin] - [$die xMin]}] [$site getWidth] "core y" [expr {[$core yMin] - [$die yMin]}] [$site getHeight] \
  "core width" [$core dx] [$site getWidth] "core height" [$core dy] [$site getHeight]] {
  if {$length % $unit} {
    lappend off_grid $name
  }
}
set die_actual [list [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]]
set die_exact 1
foreach actual [list [$die dx] [$die dy]] planned $die_size {
  if {abs($actual - [ord::microns_to_dbu $planned]) > $grid} {
    set die_exact 0
  }
}
result outline [expr {$die_exact && ![llength $off_grid] && [$die xMin] == 0 && [$die yMin] == 0}] \
  [format "die %.3f x %.3f um against the fixed %.3f x %.3f um, core %.3f x %.3f um%s" {*}$die_actual {*}$die_size \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] \
    [expr {[llength $off_grid] ? ", off the site or row grid: [join $off_grid {, }]" : " on the site and row grid"}]]

# Utilization: the starting figure that the floorplan recorded, and the placed one
set property [odb::dbDoubleProperty_find $block starting_utilization]
lassign $starting_utilization low high
if {$property eq "NULL"} {
  result starting_utilization 0 "the floorplan recorded no starting utilization"
} else {
  set start [$property getValue]
  result starting_utilization [expr {$start >= $low && $start <= $high}] \
    [format "%.1f%% of the core for the scan netlist, %s to %s%% allowed" $start $low $high]
}
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} continue
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight]}]
}
set utilization [expr {100.0 * $cell_area / ([$core dx] * [$core dy])}]
result placed_utilization [expr {$utilization <= 70.0}] [format "%.1f%% of the core without fill, at most 70%%" $utilization]

# Keep-outs: no cell in the band between core and die, none on a blockage
set outside 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    incr outside
  }
}
result edge_keepout [expr {$outside == 0}] "$outside cells in the [microns [expr {[$core xMin] - [$die xMin]}]] um band at the die edge"
set blocked 0
foreach blockage [$block getBlockages] {
  set area [$blockage getBBox]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$area xMax] && [$area xMin] < [$box xMax] && [$box yMin] < [$area yMax] && [$area yMin] < [$box yMax]} {
      incr blocked
    }
  }
}
result blockages [expr {$blocked == 0}] "[llength [$block getBlockages]] placement blockages, $blocked cells on them"

# Pins: every signal pin on the south edge, on the pin layers and their
# tracks, groups in order
set tracks {}
foreach layer $pin_layers {
  set track_grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  dict set tracks $layer [lrange [$track_grid getGridPatternX 0] 0 2]
}
set wrong {}
set off_track {}
set spans {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    lappend wrong "$name unplaced"
    continue
  }
  foreach pin $pins {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $pin_layers || [$box yMin] != [$die yMin]} {
        lappend wrong "$name on $layer at ([microns [$box xMin]], [microns [$box yMin]])"
      } else {
        lassign [dict get $tracks $layer] origin count step
        if {(([$box xMin] + [$box xMax]) / 2 - $origin) % $step} {
          lappend off_track "$name at [microns [expr {([$box xMin] + [$box xMax]) / 2}]]"
        }
      }
      set x [$box xMin]
      foreach {group patterns} $pin_groups {
        foreach pattern $patterns {
          if {[string match $pattern $name]} {
            if {[dict exists $spans $group]} {
              lassign [dict get $spans $group] low high
              dict set spans $group [list [expr {min($low, $x)}] [expr {max($high, $x)}]]
            } else {
              dict set spans $group [list $x $x]
            }
          }
        }
      }
    }
  }
}
result pin_side [expr {![llength $wrong]}] \
  "signal pins on the south edge on [join $pin_layers { and }][expr {[llength $wrong] ? ", not: [lrange $wrong 0 9]" : ""}]"
result pin_tracks [expr {![llength $off_track]}] \
  "signal pins centred on their layer's tracks[expr {[llength $off_track] ? ", not: [lrange $off_track 0 9]" : ""}]"
set order_ok 1
set previous_high -1
foreach group [dict keys $pin_groups] {
  if {![dict exists $spans $group]} {
    set order_ok 0
    continue
  }
  lassign [dict get $spans $group] low high
  if {$low <= $previous_high} {
    set order_ok 0
  }
  set previous_high $high
}
result pin_order $order_ok "groups west to east: [dict keys $pin_groups]"

# Macro orientation. The tile holds no macro; any that appears must face the
# pins (R0 or MY).
set macros 0
set badly_turned {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr macros
  if {[$inst getOrient] ni {R0 MY}} {
    lappend badly_turned "[$inst getName] [$inst getOrient]"
  }
}
result macro_orientation [expr {![llength $badly_turned]}] "$macros macros[expr {[llength $badly_turned] ? ", turned: $badly_turned" : ""}]"

# Scan: every flop a scan flop on scan_en, directly or through the buffers
# of its tree, in the package's number of chains from scan_in to scan_out
proc from_scan_enable {net} {
  global enable_nets
  if {[dict exists $enable_nets $net]} {
    return [dict get $enable_nets $net]
  }
  set found 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq "scan_en"} {
      set found 1
    }
  }
  foreach iterm [$net getITerms] {
    if {$found || ![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} {
      set input [[$driver findITerm A] getNet]
      set found [expr {$input ne "NULL" && [from_scan_enable $input]}]
    }
  }
  dict set enable_nets $net $found
  return $found
}
set enable_nets {}
set plain {}
set total 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {![string match SDFH* [$master getName]]} {
    lappend plain [$inst getName]
    continue
  }
  incr total
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![from_scan_enable $net]} {
    lappend plain "[$inst getName] (SE)"
  }
}
result scan_flops [expr {![llength $plain]}] "$total scan flops with SE on scan_en[expr {[llength $plain] ? ", not: [lrange $plain 0 9]" : ""}]"

# Follow a net through buffers and inverters to SI pins and ports
proc chain_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set cell [[$inst getMaster] getName]
    if {[string match SDFH* $cell]} {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend loads $inst
      }
    } elseif {[regexp {^(BUF|INV|HB)} $cell]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[chain_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    lappend loads "port:[$bterm getName]"
  }
  return $loads
}

set chains [package_value TILE_CHAINS]
set lengths {}
set broken {}
set seen 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  while 1 {
    set loads [chain_loads $net]
    set flops [lsearch -all -inline -not -glob $loads port:*]
    if {"port:scan_out\[$chain\]" in $loads && ![llength $flops]} break
    if {[llength $flops] != 1} {
      lappend broken "chain $chain after $length flops reaches [llength $flops] SI pins"
      break
    }
    incr length
    if {$length > $total} {
      lappend broken "chain $chain loops"
      break
    }
    set net [[[lindex $flops 0] findITerm QN] getNet]
  }
  lappend lengths $length
  incr seen $length
}
set balanced [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] <= max(1, $total / $chains / 10)}]
result scan_chains [expr {![llength $broken] && $seen == $total && $balanced}] \
  "$chains chains of $lengths flops, $seen of $total flops[expr {[llength $broken] ? ", [join $broken {, }]" : ""}]"

# Routing layers against the locked limits
set top_layer [limit top_layer]
set top_supply_layer [limit top_supply_layer]
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
set signal_top [[$tech findLayer [lindex $route_layers 1]] getRoutingLevel]
result signal_layers [expr {$signal_top <= $top_level}] "the flow routes signals on [join $route_layers -], the limit is $top_layer"
set high_pins 0
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      set limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $top_level}]
      if {$level > $limit} {
        incr high_pins
      }
    }
  }
}
result pin_layers [expr {$high_pins == 0}] "$high_pins pins above $top_layer (signals) or $top_supply_layer (supplies)"
set high_straps 0
set supply_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        incr high_straps
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] eq $supply_pin_layer} {
          incr supply_pins
        }
      }
    }
  }
}
result supply_layers [expr {$high_straps == 0 && $supply_pins > 0 && $supply_pin_layer eq $top_supply_layer}] \
  "$supply_pins supply pins on $supply_pin_layer, $high_straps grid shapes above $top_supply_layer"

if {$failed} {
  puts "floorplan check: $failed items failed"
  exit 1
}
puts "floorplan check: every item passed"
