# eis_top last ECO round

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/common/eco.tcl

# Load the timing round's database
set input 5_eco_timing
set stage 5_eco_last
read_top_timing_views
read_db $build_dir/$input.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
add_tile_hold_margin
set_wire_parasitics
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]

# Collect the markers between a net and a macro's edge. The router can't
# clear these by itself: in run rebuild-3 the new branch to u_tile_4's clk
# pin, an M5 pin at the tile's edge, dropped to M3 31 nm outside the
# tile's M3 obstruction in the clock round and again in all 20 iterations
# of the timing round.
set block [ord::get_db_block]
set markers {}
set report $reports_dir/${input}_drc.rpt
if {[file exists $report]} {
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match type sources x0 y0 x1 y1 layer} [regexp -all -inline \
      {violation type: ([^\n]*)\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    set macro ""
    set net ""
    foreach source $sources {
      if {[regexp {^inst:(\S+)$} $source -> name] && [[[$block findInst $name] getMaster] isBlock]} {
        set macro [$block findInst $name]
      } elseif {[regexp {^net:(\S+)$} $source -> name]} {
        set net [$block findNet $name]
      }
    }
    if {$macro eq "" || $net eq ""} {
      error "$report holds a marker that is not between a net and a macro: $type, $sources"
    }
    lappend markers [list $macro $net $layer $x0 $y0 $x1 $y1]
  }
  if {[llength $markers] != [regexp -all -line {^violation type} $text]} {
    error "$report: [llength $markers] of [regexp -all -line {^violation type} $text] markers read"
  }
}
puts "${stage}_start: [llength $markers] markers between a net and a macro's edge"

# Time the timing round's extraction
foreach corner {slow fast} {
  read_spef -corner $corner $build_dir/$input.spef
}
set setup_slack [worst_slack -max -corner slow]
set hold_slack [worst_slack -min -corner fast]
puts [format "${stage}_start: WNS %.1f ps at the slow corner, worst hold slack %.1f ps at the fast corner" $setup_slack $hold_slack]

if {[llength $markers] || $setup_slack < 0 || $hold_slack < 0} {
  lassign [lock_placed_cells] before held

  # Block the marker's layer just outside the macro's edge, 0.2 um deep and
  # 0.6 um wide around the marker, for the rerouted nets' access to find
  # another way, and remove the blockages after routing
  set obstructions {}
  set nets {}
  foreach marker $markers {
    lassign $marker macro net layer x0 y0 x1 y1
    set box [$macro getBBox]
    set depth [ord::microns_to_dbu 0.2]
    set left [expr {[ord::microns_to_dbu $x0] - [ord::microns_to_dbu 0.3]}]
    set right [expr {[ord::microns_to_dbu $x1] + [ord::microns_to_dbu 0.3]}]
    if {[ord::microns_to_dbu $y0] >= [$box yMax]} {
      set bottom [$box yMax]
      set top [expr {[$box yMax] + $depth}]
    } elseif {[ord::microns_to_dbu $y1] <= [$box yMin]} {
      set bottom [expr {[$box yMin] - $depth}]
      set top [$box yMin]
    } else {
      error "the marker on [$net getName] at ($x0, $y0) lies on neither the top nor the bottom edge of [$macro getName]"
    }
    lappend obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $left $bottom $right $top]
    dict set nets [$net getName] $net
    puts "$stage: $layer blocked from ([ord::dbu_to_microns $left], [ord::dbu_to_microns $bottom]) to ([ord::dbu_to_microns $right], [ord::dbu_to_microns $top]) at [$macro getName] for [$net getName]"
  }

  # Repair what the timing round left, as it does, on its extraction. In
  # run rebuild-3 one hold endpoint was left at -12.8 ps at FF.
  global_route -start_incremental
  if {$setup_slack < 0 || $hold_slack < 0} {
    set steps {{repair_timing -hold -hold_margin 5 -setup_margin 10 -max_buffer_percent 50}}
    if {$setup_slack < 0} {
      set steps [linsert $steps 0 {repair_timing -setup -setup_margin 20 -skip_pin_swap}]
    }
    foreach step $steps {
      if {[catch $step message] && ![string match *DPL-0036* $message]} {
        error $message
      }
    }
    legalize_change $before $held -max_displacement {3000 600}
    global_connect
    check_placement -verbose
  }
  set changed [moved_cells $before]
  lassign [remove_wires_of $changed] changed_nets removed
  puts "ECO: [llength $changed] new, moved or resized cells, $changed_nets nets on them, $removed wires removed for rerouting"

  # Route each marker's net again from its global route
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -congestion_report_file $reports_dir/${stage}_congestion.rpt
  route_change 3 -output_drc $reports_dir/${stage}_drc.rpt -droute_end_iter 20 -verbose 1
  if {![design_is_routed]} {
    error "some nets are not routed after the marker round"
  }
  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }

  # Save, then extract: extraction drops the router's patches from the
  # database in memory
  check_supplies
  save_stage $stage
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/$stage.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/$stage.spef
  }
  report_stage_timing $stage
  puts [format "$stage: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
} else {
  file delete $reports_dir/${stage}_drc.rpt
  file copy -force $build_dir/$input.spef $build_dir/$stage.spef.tmp
  file rename -force $build_dir/$stage.spef.tmp $build_dir/$stage.spef
  file copy -force $build_dir/$input.odb $build_dir/$stage.odb.tmp
  file rename -force $build_dir/$stage.odb.tmp $build_dir/$stage.odb
  file mtime $build_dir/$stage.odb [clock seconds]
  puts "$stage: nothing to mend, the timing round's database stands"
}
