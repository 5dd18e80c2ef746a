# eis_top clock and timing ECO rounds

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/common/eco.tcl
source flow/eis_top/clock_tree.tcl

# Two rounds follow the first ECO round, each on the parasitics extracted
# from the round before. The clock round mends clock slew and the tiles'
# alignment and routes that alone, and the timing round then repairs
# setup and hold on wires that include the new clock nets, which repair
# would otherwise time without wires.
set round $::env(ECO_ROUND)
set input $::env(ECO_INPUT)
set stage $::env(ECO_STAGE)
if {$round ni {clock timing}} {
  error "ECO_ROUND is $round, not clock or timing"
}

# Load the round before. Without a repair the first round saved the route
# unchanged, whose own stage extracted it.
read_top_timing_views {slow typical fast}
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
add_tile_hold_margin
set_wire_parasitics
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set spef $build_dir/$input.spef
if {$input eq "5_eco" && (![file exists $spef] || [file mtime $spef] < [file mtime $build_dir/$input.odb])} {
  set spef $build_dir/5_route.spef
}
if {![file exists $spef]} {
  error "no parasitics $spef beside $input.odb"
}
foreach corner {slow typical fast} {
  read_spef -corner $corner $spef
}
puts "${stage}_start: $round round on $input, timed on $spef"
report_stage_timing ${stage}_start
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "${stage}_start: worst hold slack %.1f ps at the fast corner" $hold_slack]

# Find the clock nets whose sinks exceed the clock slew limit at TT. The
# sign-off holds clock pins to 60 ps at TT. The first round repairs on the
# slow and fast corners, and repair_design leaves clock nets alone, so in
# run rebuild-1 a leaf of 14 registers routed on M2 and M3 read 61.2 ps at
# TT. Each such net is kept 5 ps inside the limit.
set clock_slew_limit 55.0
array set corner_key {-corner typical}
set typical_scenes [sta::parse_scenes_or_all corner_key]
# Clock pins as the sign-off's slew check counts them: those of registers
# and latches, not of the tree's buffers and clock gates or of the macros
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  if {![$master isCore]} {
    return 0
  }
  foreach kind {BUF* INV* HB* ICG*} {
    if {[string match $kind [$master getName]]} {
      return 0
    }
  }
  return 1
}
proc typical_slew {pin} {
  global typical_scenes
  set worst 0.0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set worst [expr {max($worst, [$vertex slew_scenes_string $edge $typical_scenes max 0 3])}]
    }
  }
  return $worst
}
proc slow_clock_nets {limit} {
  set found {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![clock_sink $iterm]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin eq "NULL"} continue
      set worst [expr {max($worst, [typical_slew $pin])}]
    }
    if {$worst > $limit} {
      lappend found [list $net $worst]
      puts [format "clock net %s reaches %.1f ps at TT" [$net getName] $worst]
    }
  }
  return $found
}
set slow_clocks [slow_clock_nets $clock_slew_limit]
puts "${stage}_start: [llength $slow_clocks] clock nets over $clock_slew_limit ps at TT"

# Give a buffer-driven clock net a copy of its driver for the group of
# sinks around the one with the worst slew. Each sink goes to the nearer
# of the driver and that sink, and the copy stands at its group's centre
# on the driver's input net, so that the group keeps its stage count.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      lappend sinks [list $iterm [typical_slew $pin]]
    }
  }
  set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || [llength $sinks] < 2} {
    puts "[$net getName] has no buffer to copy, left as it is"
    return 0
  }
  set sinks [lsort -real -decreasing -index 1 $sinks]
  lassign [[lindex $sinks 0 0] getAvgXY] found far_x far_y
  lassign [$driver getAvgXY] found near_x near_y
  set group {}
  foreach entry $sinks {
    lassign [[lindex $entry 0] getAvgXY] found x y
    set to_far [expr {abs($x - $far_x) + abs($y - $far_y)}]
    set to_near [expr {abs($x - $near_x) + abs($y - $near_y)}]
    if {$to_far < $to_near} {
      lappend group [lindex $entry 0]
    }
  }
  if {[llength $group] == [llength $sinks]} {
    set group [lrange $group 0 [expr {[llength $group] / 2 - 1}]]
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $group {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set name [$buffer getName]_split
  set copy [odb::dbInst_create $block [$buffer getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  if {[$net getNonDefaultRule] ne "NULL"} {
    $output setNonDefaultRule [$net getNonDefaultRule]
  }
  [$copy findITerm A] connect [[$buffer findITerm A] getNet]
  [$copy findITerm Y] connect $output
  $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $copy setPlacementStatus PLACED
  foreach iterm $group {
    $iterm disconnect
    $iterm connect $output
  }

  # Remove the net's wire, which still reaches the moved sinks
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "[$net getName] split, [llength $group] of [llength $sinks] sinks moved to $name"
  return 1
}

# Find the tiles whose registers stand more than 10 ps after the top's
# flops at SS, the specification's window. A tile's branch from its tap to
# its clk pin ends on a clock pin, so the global router takes it for a leaf
# net and routes it on M2 and M3 rather than on the clock layers. Its delay
# then follows the route: in run rebuild-1 the eight branches of one shape
# took 72 to 90 ps at SS, and u_tile_4 stood 16.9 ps late.
set tile_window 10.0
proc slow_mid_arrival {pin {required 1}} {
  set early {}
  set late {}
  foreach vertex [$pin vertices] {
    foreach side {min max} {
      set paths [$vertex path_iterator rise $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp { slow \S+ clk \^} [$path tag]]} {
          lappend [expr {$side eq "min" ? "early" : "late"}] [expr {[$path arrival] * 1e12}]
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    if {!$required} {
      return ""
    }
    error "[get_full_name $pin] has no arrival of clk at the slow corner"
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0}]
}
# The tile's mean insertion delay at SS, taken midway between the clock
# tree paths of its slow view. In run rebuild-1 that gave 246.6 ps against
# the tile's own 246.3 ps from its registers.
proc tile_mean_insertion {} {
  global tile_libs
  set file [open [dict get $tile_libs slow]]
  set text [read $file]
  close $file
  foreach side {min max} {
    set pattern [string map [list SIDE $side] {SIDE_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $text -> delay($side)]} {
      error "no $side clock tree path in the tile's slow view"
    }
  }
  return [expr {($delay(min) + $delay(max)) / 2.0}]
}
proc late_tiles {window} {
  set arrivals {}
  set tiles {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      set arrival [slow_mid_arrival [sta::find_pin [$inst getName]/CLK] 0]
      if {$arrival ne ""} {
        lappend arrivals $arrival
      }
    } elseif {$master eq "eis_tile"} {
      lappend tiles $inst
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set insertion [tile_mean_insertion]
  set late {}
  foreach tile $tiles {
    set offset [expr {[slow_mid_arrival [sta::find_pin [$tile getName]/clk]] + $insertion - $mean}]
    puts [format "%s registers %+.1f ps from the top's flops at SS" [$tile getName] $offset]
    if {$offset > $window} {
      lappend late $tile
    }
  }
  return $late
}
worst_slack -max
set late_tiles [late_tiles $tile_window]
puts "${stage}_start: [llength $late_tiles] tiles more than $tile_window ps late at SS"

# Buffer a late tile's clock beside its clk pin, with every load of its
# branch. The branch from the tap then ends on a buffer, so the router
# takes it onto the clock layers, where it loses more delay than the
# buffer adds.
proc buffer_tile_clock {tile} {
  set block [ord::get_db_block]
  set clock_pin [$tile findITerm clk]
  set branch [$clock_pin getNet]
  set tap ""
  set loads {}
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set tap [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$tap eq ""} {
    error "the clock branch of [$tile getName] has no driver"
  }
  set name [$tile getName]_clock_pin
  set buffer [odb::dbInst_create $block [$tap getMaster] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  if {[$branch getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule [$branch getNonDefaultRule]
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $net

  # Place it just outside the tile's edge that holds the pin
  set pin_box [$clock_pin getBBox]
  set tile_box [$tile getBBox]
  set gap [ord::microns_to_dbu 1.0]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  if {[$pin_box yMax] >= [$tile_box yMax] - $gap} {
    set y [expr {[$tile_box yMax] + $gap}]
  } else {
    set y [expr {[$tile_box yMin] - $gap - [[$buffer getMaster] getHeight]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "[$tile getName]'s clock buffered by $name, [llength $loads] loads moved from [$tap getName]"
}

# Repair only on a route with few markers left, as the first round does
set marker_limit 1000
set markers 0
set marker_nets {}
foreach report [list $reports_dir/${input}_drc.rpt $reports_dir/5_eco_drc.rpt $reports_dir/5_route_drc.rpt] {
  if {[file exists $report]} {
    set file [open $report]
    set text [read $file]
    close $file
    set markers [regexp -all -line {^violation type} $text]
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
      if {$name ni $marker_nets} {
        lappend marker_nets $name
      }
    }
    break
  }
}
file delete $reports_dir/${stage}_drc.rpt
set slew_violations [sta::max_slew_violation_count]
puts "${stage}_start: $slew_violations pins over their slew limit, $markers markers left"
if {$round eq "clock"} {
  set needed [expr {[llength $slow_clocks] + [llength $late_tiles]}]
} else {
  set needed [expr {$setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0 || $markers > 0}]
}
set repaired 0
if {$markers > $marker_limit} {
  puts "$stage: no repair, the route still has $markers markers (at most $marker_limit)"
} elseif {$needed} {
  set repaired 1
  lassign [lock_placed_cells] before held
  global_route -start_incremental

  # Route the nets on the round before's markers again from their global
  # route. In run rebuild-3 the clock round's router left two M3 spacing
  # markers against u_tile_4's edge on the new branch to its clk pin.
  foreach name $marker_nets {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "the marker report names the net $name, which the database does not hold"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
    puts "$stage: [$net getName] routed again, it had markers in $input"
  }

  if {$round eq "clock"} {
    # Split the slow clock nets and buffer the late tiles' clocks
    set split 0
    foreach entry $slow_clocks {
      incr split [split_clock_net [lindex $entry 0]]
    }
    puts "$stage: $split clock nets split"
    foreach tile $late_tiles {
      buffer_tile_clock $tile
    }
  } else {
    # Repair slew, setup and hold on the extracted wires. Hold repair keeps
    # 10 ps of setup, since its new nets are timed without wires: in trial
    # rebuild-2 hold buffers on the through-bus's inputs took their setup
    # from +40 ps to -10.9 ps.
    set steps {repair_design_with_scan_enable {repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 50}}
    if {$setup_slack < 0} {
      set steps [linsert $steps 1 {repair_timing -setup -setup_margin 20 -skip_pin_swap}]
    }
    foreach step $steps {
      if {[catch $step message] && ![string match *DPL-0036* $message]} {
        error $message
      }
    }
  }
  legalize_change $before $held -max_displacement {3000 600}
  global_connect
  check_placement -verbose

  # Route the change. The round is abandoned, as the first one is, when
  # the router stops on DRT-1231 in each of three attempts.
  set changed [moved_cells $before]
  lassign [remove_wires_of $changed] nets removed
  puts "ECO: [llength $changed] new, moved or resized cells, $nets nets on them, $removed wires removed for rerouting"
  global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
  if {[catch {route_change 3 -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    if {![string match "route_change: DRT-1231 *" $message]} {
      error $message
    }
    puts "$stage: repair abandoned, $message; the database of $input stands"
    set repaired 0
  } elseif {![design_is_routed]} {
    error "some nets are not routed after the $round round"
  }
}

# Check and save, then extract: extraction drops the router's patches from
# the database in memory. Without a repair the round before stands, with
# its parasitics.
check_supplies
if {$repaired} {
  save_stage $stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner {slow typical fast} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  report_stage_timing $stage
  puts [format "$stage: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
  puts "$stage: [llength [slow_clock_nets $clock_slew_limit]] clock nets over $clock_slew_limit ps at TT"
  puts "$stage: [llength [late_tiles $tile_window]] tiles more than $tile_window ps late at SS"
} else {
  file copy -force $spef $build_dir/$stage.spef.tmp
  file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
  file copy -force $build_dir/$input.odb $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  file mtime $build_dir/$stage.odb [clock seconds]
  puts [format "$stage: as ${stage}_start, WNS %.1f ps at the slow corner, worst hold slack %.1f ps at the fast corner" $setup_slack $hold_slack]
}
