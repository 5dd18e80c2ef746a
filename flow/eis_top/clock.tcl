# eis_top clock tree

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/eis_top/scan_check.tcl

# Load the placement
read_top_timing_views
read_db $build_dir/3_place.odb
read_constraints $sdc_file func
set_wire_parasitics
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Take the SRAMs and the tiles off the clock. The tree builder would put
# them on one macro tree, clock the SRAMs well before the registers around
# them, and misread the tiles' insertion delay into thousands of delay
# buffers on the register tree.
set block [ord::get_db_block]
set srams {}
set tiles {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match fakeram* $master] || $master eq "eis_tile"} {
    set pin [$inst findITerm clk]
    set entry [list [$inst getName] [[$pin getNet] getName]]
    if {$master eq "eis_tile"} {
      lappend tiles $entry
    } else {
      lappend srams $entry
    }
    $pin disconnect
  }
}
puts "took [llength $srams] SRAM and [llength $tiles] tile clock pins off the clock"

# Build the register tree, with the clock gates in it
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source flow/eis_top/clock_tree.tcl
set_propagated_clock [all_clocks]

# Hang each SRAM on the register leaf nearest its clock pin, below the net
# that clocked it before
foreach entry $srams {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set best ""
  set best_distance 0
  foreach net [tree_nets [$block findNet $net_name]] {
    if {![drives_registers $net]} continue
    set distance [driver_distance $net $pin]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "no register tree leaf found for [$inst getName]"
  }
  $pin connect $best
  puts [format "%-34s on %-28s %6.1f um from its driver" [$inst getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}
global_connect
detailed_placement

# Delay the early gated branches. The tree builder balances the clock gates
# as sinks, without the depth of the branch below each one, so a gate with
# a few hundred registers behind it clocks them up to 150 ps before a gate
# with ten. Each early gate, and each leaf's registers on no gate, get a
# chain of buffers in front. Only the new buffers are legalized, since
# moving the tree's own cells undoes the balance.
estimate_parasitics -placement
set placed [placed_cells]
balance_gated_branches
legalize_new_cells $placed

# Hang each tile where the tree arrives its insertion delay before the
# registers' mean, so that the tile's registers are clocked with the top's
estimate_parasitics -placement
set placed [placed_cells]
hang_tiles $tiles
legalize_new_cells $placed

# Clock each exit lockup latch from its tile's clock pin
hang_exit_lockups

# Port budgets now count from the tree's mean arrival, so read them again
set ::clock_tree_built 1
read_constraints $sdc_file func
estimate_parasitics -placement
report_stage_timing 4_1_tree
report_clock_tree 4_1_tree

# Repair setup, then hold with a margin for the fast corner and for the
# SRAMs' typical-only views. Nearly every scan link needs a hold buffer, since
# the scan flop's hold time at SI exceeds its fastest clock-to-output, so
# the buffer allowance is raised above the default fifth of the cells.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 15 -max_buffer_percent 50
global_connect
set locked [lock_clock_tree]
detailed_placement
unlock_cells $locked
check_placement -verbose
estimate_parasitics -placement
report_stage_timing 4_clock
puts [format "4_clock: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
report_clock_tree 4_clock

# Check and save
check_scan_chains 9
check_constrained
check_supplies
save_stage 4_clock
