# eis_top global routing

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/eis_top/clock_tree.tcl

# Load the clock tree
read_top_timing_views
read_db $build_dir/4_clock.odb
set ::clock_tree_built 1
read_constraints $sdc_file func
add_tile_hold_margin
set_wire_parasitics
calibrate_clock_wires
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Route globally, signals on M2 to M7 and the clock from M4 up. Overall
# usage stays near a quarter, and the overflow that remains after a few
# passes is local (the congestion report places it), so the route goes on
# with it and detailed routing clears it.
set signal_layers [join $route_layers -]
set_routing_layers -signal $signal_layers -clock M4-[lindex $route_layers 1]
set_global_routing_layer_adjustment $signal_layers 0.15
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing 5_1_global

# Repair slew, capacitance and setup on the global routes, which the router
# keeps up to date for every net that repair changes. Placement estimates
# give clock wires a third of their routed delay here, so repair on them left
# a 94 ps miss alone. Repair strings repeaters along long nets, also over the
# tiles, where no row lies within the reach of the legalizer that repair runs
# itself, which then stops with DPL-0036 after the repair is made. Each
# repair is kept and legalized here with a longer reach.
proc legalize_wide {} {
  global_connect
  set locked [lock_clock_tree]
  detailed_placement -max_displacement {3000 600}
  unlock_cells $locked
}
proc repair_step {step} {
  if {[catch $step message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "[lindex $step 0] left cells for the wider legalizer"
  }
  legalize_wide
}

# Repair hold first, on the placement estimate, then slew, capacitance and
# setup on the global routes. The incremental router reroutes every net
# that repair changes, so that the final routes are those that repair
# timed. In run top-6 a full route after the hold repair took setup from
# -0.2 ps back to -75.8 ps.
#
# On the global routes hold repair had added about 20 buffers after half an
# hour, with the incremental router and without it, against 2,366
# endpoints to repair. The margin stays at 5 ps: at 15 ps, 13,914
# endpoints took 11,497 buffers, most of them on scan links. Setup repair
# keeps the hold buffers.
global_route -start_incremental
estimate_parasitics -placement
calibrate_clock_wires

# Give each tile's reset input a buffer of its own beside the pin. The
# tile's view times rst_n with one setup value, taken at a sharp input edge,
# but inside the tile the pin drives a hold buffer whose delay grows with the
# edge's slew. In run top-7 one buffer drove the resets of two tiles over a
# long wire, the slew reached 661 ps at u_tile_3's hold buffer, which then
# took 302 ps, and flat timing missed setup by 154.9 ps at u_tile_3's rst_q
# while the top's own timing read the path as met.
proc buffer_tile_resets {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "eis_tile"} continue
    set name [$inst getName]
    set box [[$inst findITerm rst_n] getBBox]
    set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -load_pins [get_pins $name/rst_n] -location [list $x $y] \
      -buffer_name ${name}_reset_buffer -net_name ${name}_reset_net
    incr count
  }
  if {$count != 8} {
    error "buffered the reset input of $count tiles, expected 8"
  }
  puts "buffered the reset input of $count tiles beside the pin"
}
repair_step buffer_tile_resets
estimate_parasitics -placement
calibrate_clock_wires
repair_step {repair_timing -hold -hold_margin 5 -max_buffer_percent 50}
estimate_parasitics -global_routing

# Repair slew and capacitance with a tenth in hand, the scan enable's nets
# included (repair_design_with_scan_enable, in the top's settings)
repair_step repair_design_with_scan_enable
repair_step {repair_timing -setup -skip_pin_swap -skip_buffer_removal}
global_route -end_incremental -congestion_report_file $reports_dir/5_2_congestion.rpt
check_placement -verbose
estimate_parasitics -global_routing
report_stage_timing 5_2_repair
puts [format "5_2_repair: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
save_stage 5_2_repair
