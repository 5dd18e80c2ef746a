# eis_tile clock tree

source flow/common/setup.tcl
source flow/common/report.tcl
source flow/common/scan_order.tcl
source flow/common/clock_balance.tcl
source flow/eis_tile/setup.tcl

# Load the placement
read_timing_views $macros
read_db $build_dir/3_place.odb
read_constraints $sdc_file func
set_wire_parasitics
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_dont_use $dont_use_cells
unset_dont_use [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]

# Build the tree of SLVT BUFx12 buffers. With LVT buffers the tree reached
# 341 ps mean insertion and 49 ps skew at SS, over the specification's 300
# and 44 ps. The few hundred buffers add little to the SLVT share.
#
# The tree's nets keep the default width and spacing. By default the tree
# builder gives the upper half of its levels a rule of double spacing on
# every layer, M1 to M3 included; in run signoff-2 those were 487 nets,
# and the detailed router took 3 hours 18 minutes and 34.8 hours of
# processor time over them, at a peak of 21 GB. On the same placement
# without the rule (run ndr-1) it routed to 0 markers in 16 minutes and
# 3.1 hours of processor time, at a peak of 10.5 GB.
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -root_buf BUFx12_ASAP7_75t_SL -buf_list BUFx12_ASAP7_75t_SL

# Split the leaves wider than 40 um between their buffer and a copy of it
# (split_wide_leaves). A clock stage with repair_clock_nets at a 25 um
# wire limit instead buffered 67 nets of the tree itself, and the
# insertion delay rose from 302.9 to 372.0 ps at SS with 92.4 ps of skew
# (run clk-1).
# A half can still be wider than that, so the split repeats.
set split {}
for {set round 0} {$round < 4} {incr round} {
  set count [split_wide_leaves 40.0 leaf_copy_$round]
  if {$count == 0} break
  lappend split $count
}
puts "clock leaves split in rounds: $split"
global_connect
detailed_placement

# Balance the gated groups against the registers on no gate. The tree
# builder takes each clock gate as one sink, and in tile-9 the groups
# arrived from 277 to 327 ps at SS, the matrix store's load gates last, for
# 51.1 ps of skew. Late gates move to an earlier net of the tree, and early
# groups get delay cells.
estimate_parasitics -placement
sta::find_timing
set root [[ord::get_db_block] findNet clk]
set target [mean_arrival [registers_below $root]]
set moved [hang_gates $root $target 1 30.0]
set placed [placed_cells]
set added [delay_groups $root $target 12.0]
legalize_new_cells $placed
puts [format "clock gates: %d late ones hung higher, %d delay cells in front of early groups, aimed at %.1f ps" \
  $moved $added $target]

# Port budgets now count from the tree's mean arrival, so read them again
set ::clock_tree_built 1
read_constraints $sdc_file func
estimate_parasitics -placement
report_stage 4_1_tree
report_clock_tree 4_1_tree

# Restitch the chains so that neighbours share a clock leaf. Links between
# leaves were most of the hold repair.
order_scan_chains_by_clock 8 10.0
estimate_parasitics -placement

# Buffer each scan_out port that the restitching left on its last flop's
# output, beside the port. That flop's QN also drives functional logic.
set block [ord::get_db_block]
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver ""
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[[$iterm getInst] getMaster] getName]
    }
  }
  if {![string match BUF* $driver]} {
    lassign [$port getFirstPinLocation] found x y
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_ports "scan_out\[$chain\]"] \
      -location [list [ord::dbu_to_microns $x] [expr {[ord::dbu_to_microns $y] + 2.0}]] \
      -buffer_name scan_out_buffer_$chain -net_name scan_out_net_$chain
  }
}
estimate_parasitics -placement

# Repair setup, then hold. Hold inside the tile reads 4 to 6 ps worse in
# flat timing across the top than here, so the functional paths keep 8 ps.
# The kit's delay cells, which the small drives' ban would keep out, are
# freed for hold.
repair_timing -setup -setup_margin 10 -skip_pin_swap
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 8 -max_buffer_percent 40

# Repair hold on the shift paths from each QN to the next SI with the scan
# enable free. Sign-off holds it at 0 or 1 in each mode.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
repair_timing -hold -hold_margin 4 -max_buffer_percent 40
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the mode as sign-off sees it
unset_path_exceptions -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]
report_stage 4_clock
report_clock_tree 4_clock

# Check and save
check_constrained
check_supplies
report_design_area
save_stage 4_clock
