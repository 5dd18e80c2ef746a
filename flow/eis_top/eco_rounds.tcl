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

# Give a buffer-driven clock net a copy of its driver for the clock pins
# that the slew limit counts around the one with the worst slew: each such
# pin goes to the copy when it is nearer to that pin than to the driver.
# The copy stands at their centre on the driver's input net, so that they
# keep their stage count. A clock gate, buffer or macro stays on the net,
# since its subtree would move with it: in run rebuild-3 the clock round
# moved gates with their groups, which took 25 registers of
# g_column[3].u_west.g_lane[7], already the top's earliest, 27 ps earlier,
# and u_port_0's queue entries 71 ps earlier.
proc split_clock_net {net} {
  set block [ord::get_db_block]
  set driver ""
  set sinks {}
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      incr count
      if {[clock_sink $iterm]} {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        lappend sinks [list $iterm [typical_slew $pin]]
      }
    }
  }
  set buffer [expr {$driver eq "" ? "NULL" : [$driver getInst]}]
  if {$buffer eq "NULL" || ![string match BUF* [[$buffer getMaster] getName]] || $count < 2 || ![llength $sinks]} {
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
  if {[llength $group] == $count} {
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
  puts "[$net getName] split, [llength $group] of $count sinks moved to $name"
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

# Bring the flops that stand far from the flops' mean arrival at SS back
# towards it. The clock stage balances its groups on estimated wires, and
# the route moves some of them: in run rebuild-1 the 25 registers below
# g_column[3].u_west.g_lane[7]'s gate stood 52 ps early, 20 ps before any
# other group, and u_reset.west_rst_n, a port register behind three delay
# cells, 48 ps late. A group further than the window from the mean is
# brought to within the target: an early group gets delay cells in front
# of the highest node of the tree whose registers are all early, and a
# late register loses the delay cells of a chain that drives it alone.
# A buffer with several loads stays, since its loads would move up a
# level and slow the net above.
set trim_window 40.0
set trim_target 30.0
proc tree_cell {inst} {
  set master [$inst getMaster]
  if {![$master isCore]} {
    return 0
  }
  foreach kind {BUF* INV* HB* ICG*} {
    if {[string match $kind [$master getName]]} {
      return 1
    }
  }
  return 0
}
# The clock input of a node of the tree
proc tree_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}
proc net_driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# The sink pins below a node of the tree, as inst/pin names
proc tree_sinks {inst} {
  set sinks {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach iterm [[$output getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      set below [$iterm getInst]
      if {[tree_cell $below] && [[$iterm getMTerm] getName] in {A CLK}} {
        lappend sinks {*}[tree_sinks $below]
      } else {
        lappend sinks [$below getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  return $sinks
}
proc pin_of {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
# Mid arrival at SS of every flop's clock pin (not latches, clock gates,
# SRAMs or tiles), as the project's clock check counts them, by the
# database's name of the pin
proc flop_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
    if {[$inst findITerm CLK] eq "NULL"} {
      error "flop [$inst getName] has no CLK pin"
    }
    dict set arrivals [$inst getName]/CLK [slow_mid_arrival [sta::find_pin [$inst getName]/CLK]]
  }
  return $arrivals
}
proc iterm_named {name} {
  set slash [string last / $name]
  set inst [[ord::get_db_block] findInst [string range $name 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "no instance for the pin $name"
  }
  return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
}
proc report_flop_spread {stage arrivals} {
  set times [dict values $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set earliest [tcl::mathfunc::min {*}$times]
  set latest [tcl::mathfunc::max {*}$times]
  puts [format "%s: %d flops at SS from %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" $stage [llength $times] \
    $earliest $latest $mean [expr {$latest - $earliest}]]
  return $mean
}
proc plan_clock_trims {arrivals mean window target} {
  set early [dict filter $arrivals script {pin time} {expr {$time < $mean - $window}}]
  set late [dict filter $arrivals script {pin time} {expr {$time > $mean + $window}}]
  set block [ord::get_db_block]
  set plan {}
  set covered {}

  # Early: the highest node whose sinks are all early flops
  foreach pin_name [dict keys $early] {
    if {$pin_name in $covered} continue
    set iterm [iterm_named $pin_name]
    set sinks [list $pin_name]
    while {1} {
      set driver [net_driver_iterm [$iterm getNet]]
      if {$driver eq "" || ![tree_cell [$driver getInst]]} break
      set below [tree_sinks [$driver getInst]]
      set all_early 1
      foreach sink $below {
        if {![dict exists $early $sink]} {
          set all_early 0
          break
        }
      }
      if {!$all_early} break
      set sinks $below
      set iterm [tree_input [$driver getInst]]
    }
    set times [lmap sink $sinks { dict get $early $sink }]
    set group_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set delay [expr {$mean - $target - $group_mean}]
    lappend plan [list early $iterm $delay [llength $sinks] $group_mean]
    lappend covered {*}$sinks
    puts [format "%d early flops below %s/%s at %.1f ps, %.1f ps before the mean: %.1f ps of delay" [llength $sinks] \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $group_mean [expr {$mean - $group_mean}] $delay]
  }

  # Late: bypass the delay cells that serve only late flops, from the flop
  # up, while the flop stays later than the target
  set bypassed {}
  foreach pin_name [dict keys $late] {
    set time [dict get $late $pin_name]
    set iterm [iterm_named $pin_name]
    while {$time > $mean + $target} {
      set driver [net_driver_iterm [$iterm getNet]]
      if {$driver eq ""} break
      set cell [$driver getInst]
      if {![string match BUF* [[$cell getMaster] getName]] && ![string match HB* [[$cell getMaster] getName]]} break
      set loads [llength [lsearch -all -not [lmap load [[$driver getNet] getITerms] { $load isInputSignal }] 0]]
      if {$loads != 1} break
      set input [tree_input $cell]
      set saved [expr {[slow_mid_arrival [pin_of $driver]] - [slow_mid_arrival [pin_of $input]]}]
      if {[$cell getName] ni $bypassed} {
        lappend plan [list late $cell $saved]
        lappend bypassed [$cell getName]
      }
      set time [expr {$time - $saved}]
      set iterm $input
    }
    puts [format "late flop %s at %.1f ps, %.1f ps after the mean, comes to about %.1f ps" $pin_name \
      [dict get $late $pin_name] [expr {[dict get $late $pin_name] - $mean}] $time]
  }
  return $plan
}
proc apply_clock_trim {entry index} {
  set block [ord::get_db_block]
  if {[lindex $entry 0] eq "early"} {
    lassign $entry kind iterm delay
    lassign [[$iterm getInst] getLocation] x y
    set prefix clock_trim_$index
    set cells [add_clock_delay [pin_of $iterm] $delay [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $prefix]

    # Mark the new nets as clock nets, for the router's clock layers
    set new_net [$iterm getNet]
    for {set n 0} {$n < $cells} {incr n} {
      $new_net setSigType CLOCK
      set new_net [[tree_input [[net_driver_iterm $new_net] getInst]] getNet]
    }
    puts "$cells delay cells in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  } else {
    lassign $entry kind cell saved
    set input [[tree_input $cell] getNet]
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal]} {
        set output [$iterm getNet]
      }
    }
    set name [$cell getName]
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output
    set wire [$input getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts [format "%s bypassed, its loads %.1f ps earlier" $name $saved]
  }
}
set clock_trims {}
if {$round eq "clock"} {
  set flop_times [flop_arrivals]
  set flop_mean [report_flop_spread ${stage}_start $flop_times]
  set clock_trims [plan_clock_trims $flop_times $flop_mean $trim_window $trim_target]
  puts "${stage}_start: [llength $clock_trims] clock trims beyond $trim_window ps of the flops' mean at SS"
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
  set needed [expr {[llength $slow_clocks] + [llength $late_tiles] + [llength $clock_trims]}]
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
    set index 0
    foreach entry $clock_trims {
      apply_clock_trim $entry [incr index]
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
  report_flop_spread $stage [flop_arrivals]
} else {
  file copy -force $spef $build_dir/$stage.spef.tmp
  file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
  file copy -force $build_dir/$input.odb $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  file mtime $build_dir/$stage.odb [clock seconds]
  puts [format "$stage: as ${stage}_start, WNS %.1f ps at the slow corner, worst hold slack %.1f ps at the fast corner" $setup_slack $hold_slack]
}
