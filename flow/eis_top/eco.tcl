# eis_top ECO round

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/common/eco.tcl

# Nets whose routed wire ends on a pin of a standard cell exactly on a gcell
# line. Such an end is a cut that the routing stage's router made at the
# edge of one of its 7 x 7 gcell windows, saved without extension like a pin
# connection. The ECO's router takes it for one, and a window that holds the
# end but none of the pin's access points stops with DRT-1231. All four
# stops of run signoff-4 lie on such cuts, on the M2 bars of SDFHx1 pins
# (trial c21). Cuts at macro pins are counted and kept: each of the 56 in
# signoff-4 had access points on both sides of its line.
proc nets_cut_at_pins {} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  lassign [$grid getGridPatternX 0] x_origin x_count x_step
  lassign [$grid getGridPatternY 0] y_origin y_count y_step
  set decoder [odb::dbWireDecoder]
  set nets {}
  set macro_pins 0
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }

    # Collect ends without extension that lie on a gcell line
    set ends {}
    set layer NULL
    $decoder begin $wire
    for {set op [$decoder next]} {$op != $odb::dbWireDecoder_END_DECODE} {set op [$decoder next]} {
      if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION || $op == $odb::dbWireDecoder_SHORT} {
        set layer [$decoder getLayer]
      } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
        set via [$decoder getTechVia]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      } elseif {$op == $odb::dbWireDecoder_VIA} {
        set via [$decoder getVia]
        set layer [expr {$layer eq [$via getTopLayer] ? [$via getBottomLayer] : [$via getTopLayer]}]
      } elseif {$op == $odb::dbWireDecoder_POINT_EXT} {
        lassign [$decoder getPoint_ext] x y extension
        if {$extension == 0 && (($x - $x_origin) % $x_step == 0 || ($y - $y_origin) % $y_step == 0)} {
          lappend ends [list [$layer getName] $x $y]
        }
      }
    }
    if {$ends eq {}} {
      continue
    }

    # Keep the ends that land on a pin of the net
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      foreach end $ends {
        lassign $end end_layer x y
        if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} {
          continue
        }
        foreach shape [$iterm getGeometries] {
          lassign $shape shape_layer rect
          if {[$shape_layer getName] ne $end_layer
              || $x < [$rect xMin] || $x > [$rect xMax] || $y < [$rect yMin] || $y > [$rect yMax]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isCore]} {
            puts "eco: wire of [$net getName] cut at [$inst getName]/[[$iterm getMTerm] getName] ($end_layer [expr {$x / 1000.0}] [expr {$y / 1000.0}])"
            dict set nets [$net getName] $net
          } else {
            incr macro_pins
          }
          break
        }
      }
    }
  }
  puts "eco: [dict size $nets] nets cut at a standard cell's pin, $macro_pins cuts at macro pins kept"
  return [dict values $nets]
}

# Remove the wires of the given nets
proc remove_net_wires {nets} {
  set removed 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return $removed
}

# Load the routed database
read_top_timing_views
read_db $build_dir/5_route.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
add_tile_hold_margin
# Layer resistance and capacitance, which the slew repair needs for the
# length of wire that a buffer drives; timing uses the extracted wires
set_wire_parasitics
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set signal_layers [join $route_layers -]
set_routing_layers -signal $signal_layers -clock M4-[lindex $route_layers 1]

# Extract the routed wires, one set of rules for every corner
define_process_corner -ext_model_index 0 X
proc extract_routed {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}
# Time the route on the parasitics that its own stage extracted after
# saving it. Extraction here would drop the router's patches from the
# database in memory, and the ECO's routing would face them all again (run
# signoff-2, at the tile).
if {![file exists $build_dir/5_route.spef]} {
  error "no parasitics $build_dir/5_route.spef beside the routed database"
}
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/5_route.spef
}
report_stage_timing 5_eco_start
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "5_eco_start: worst hold slack %.1f ps at the fast corner" $hold_slack]

# Repair only where the extracted timing or slew misses, and only on a
# route with few markers left. The ECO's routing works on the regions with
# markers, those that the route left as well as the repair's: in run
# signoff-3 the route's own iterations 4 to 6 took 1.6 to 2.8 minutes each
# on 486 to 123 markers, and the tile's ECO routing cleared 311 in 6
# minutes (run ndr-1), while with the thousands of markers of runs top-7
# and top-8 the rework would take longer than the route itself.
set marker_limit 1000
set markers 0
if {[file exists $reports_dir/5_route_drc.rpt]} {
  set file [open $reports_dir/5_route_drc.rpt]
  set markers [regexp -all -line {^violation type} [read $file]]
  close $file
}
# Slew at SS: in run signoff-3u the routed top had 95 pins over the limit,
# worst 0.408 ns against 0.32 ns, on wires that the router lengthened
# after the global route's repair
set slew_violations [sta::max_slew_violation_count]
puts "5_eco_start: $slew_violations pins over their slew limit"
set repaired 0
set abandoned 0
if {$markers > $marker_limit} {
  puts "5_eco: no repair, the route still has $markers markers (at most $marker_limit)"
} elseif {$setup_slack < 0 || $hold_slack < 0 || $slew_violations > 0} {
  set repaired 1
  set block [ord::get_db_block]

  # Lock every placed cell, so that only new and resized cells move
  lassign [lock_placed_cells] before held

  # Repair on the extracted parasitics. Repair legalizes by itself and can
  # stop with DPL-0036 on a buffer that it put over a tile, so its changes
  # are legalized again here with a longer reach.
  global_route -start_incremental
  # Repair setup with 20 ps in hand, since the repair times its new nets
  # without wires: in run signoff-5 its estimate read +2.4 ps and the
  # round's extraction -18.9 ps
  set steps {repair_design_with_scan_enable {repair_timing -hold -hold_margin 5 -max_buffer_percent 50}}
  if {$setup_slack < 0} {
    set steps [linsert $steps 1 {repair_timing -setup -setup_margin 20 -skip_pin_swap}]
  }
  foreach step $steps {
    if {[catch $step message] && ![string match *DPL-0036* $message]} {
      error $message
    }
  }
  legalize_change $before $held -max_displacement {3000 600}
  global_connect
  check_placement -verbose

  # Rip up the wires of every net on a new, moved or resized cell, then
  # route them again
  set changed [moved_cells $before]
  lassign [remove_wires_of $changed] nets removed
  puts "ECO: [llength $changed] new, moved or resized cells, $nets nets on them, $removed wires removed for rerouting"
  puts "eco: [remove_net_wires [nets_cut_at_pins]] wires cut at a pin removed for rerouting"
  global_route -end_incremental -congestion_report_file $reports_dir/5_eco_congestion.rpt
  # The router can stop on DRT-1231 at a locked cell whose net the repair
  # changed; route_change then drops that cell's wires and starts again.
  # In trial eco-5 on signoff-3's route it stopped once, at a flop's SE
  # pin after the scan enable's repair. In run signoff-4 it stopped on a
  # new pin in each of four attempts, 4 to 26 minutes into each, and the
  # markers of the attempts that routed doubled from one to the next
  # (design review C21). Three attempts bound that cost; after the third
  # the repair is abandoned and the routed database stands unrepaired, as
  # the log says, so that the run goes on to the sign-off, which judges
  # the route's own misses.
  if {[catch {route_change 3 -output_drc $reports_dir/5_eco_drc.rpt -droute_end_iter 20 -verbose 1} message]} {
    if {![string match "route_change: DRT-1231 *" $message]} {
      error $message
    }
    puts "5_eco: repair abandoned, $message; the routed database stands without repair"
    set repaired 0
    set abandoned 1
  } elseif {![design_is_routed]} {
    error "some nets are not routed after the ECO"
  }
}

# Check and save. Extraction drops the router's patches from the database
# in memory, so a repaired route is saved before it is extracted, and
# without a repair the routed database stands unchanged. In runs top-6 and
# top-7 the database was saved after extraction, and the sign-off found no
# patch and about 35,000 minimum-area misses.
check_supplies
if {$repaired} {
  save_stage 5_eco
  extract_routed $build_dir/5_eco.spef
} else {
  file copy -force $build_dir/5_route.odb $build_dir/5_eco.odb.tmp
  file rename -force $build_dir/5_eco.odb.tmp $build_dir/5_eco.odb
  # file copy keeps the routed database's date, which make would take for
  # an output older than its inputs
  file mtime $build_dir/5_eco.odb [clock seconds]
}
if {$abandoned} {
  # The design in memory holds the abandoned repair; the saved database is
  # the route's, whose timing 5_eco_start reported
  puts [format "5_eco: as 5_eco_start, WNS %.1f ps at the slow corner, worst hold slack %.1f ps at the fast corner" $setup_slack $hold_slack]
} else {
  report_stage_timing 5_eco
  puts [format "5_eco: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
}
