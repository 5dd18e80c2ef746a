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

# Take the SRAMs and the tiles off the clock until the register tree is
# built and balanced. The tree builder would put them on one macro tree and
# clock the SRAMs well before the registers around them, and with the tiles
# as macro sinks it strung thousands of delay buffers on the register tree.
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
clock_tree_synthesis -sink_clustering_enable -balance_levels -repair_clock_nets -no_insertion_delay \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
source flow/eis_top/clock_tree.tcl
set_propagated_clock [all_clocks]
global_connect
detailed_placement

# Split leaves that reach registers over 50 um away
set placed [placed_cells]
puts "[split_far_leaves 50.0 25.0] buffers added beside far registers"
legalize_new_cells $placed

# Balance the branches at the registers' median arrival. The tree builder
# balances each clock gate as one sink, without the subtree behind it, so
# the gates with a few hundred registers come up to 100 ps late. Those
# gates move up the tree, and every early group gets a chain of delay
# buffers in front. Only the new buffers are legalized, since moving the
# tree's own cells undoes the balance.
estimate_parasitics -placement
set target [branch_target [branch_arrivals] 0.5]
puts "[advance_gated_branches $target] clock gates moved up the tree"
set placed [placed_cells]
balance_gated_branches $target
legalize_new_cells $placed

# Hang each tile where the tree arrives its insertion delay before the
# registers' mean, so that the tile's registers are clocked with the top's
estimate_parasitics -placement
set placed [placed_cells]
hang_tiles $tiles
legalize_new_cells $placed

# Hang the SRAMs on the finished register tree. The lead of 90 ps leaves
# them about 50 ps ahead of the registers, since each SRAM's own load delays
# its leaf.
hang_srams $srams 90.0

# Clock each exit lockup latch from its tile's clock pin
hang_exit_lockups

# Restitch the top's scan flops by clock leaf
order_top_chains_by_clock 9

# Port budgets now count from the tree's mean arrival, so read them again
set ::clock_tree_built 1
read_constraints $sdc_file func
estimate_parasitics -placement
report_stage_timing 4_1_tree
report_clock_tree 4_1_tree

# Repair setup, then hold with a margin for the fast corner and for the
# SRAMs' typical-only views. The margin stays small, because a scan flop's
# fastest clock-to-output at SI leaves only about 13 ps over its hold time
# and the uncertainty, and each ps more sends thousands of scan links to
# hold repair.
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 5 -max_buffer_percent 50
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
