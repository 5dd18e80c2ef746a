# eis_top clock tree

source flow/common/setup.tcl
source flow/eis_top/setup.tcl
source flow/eis_top/scan.tcl
source flow/eis_top/scan_check.tcl
source flow/eis_top/clock_tree.tcl

# Load the placement
read_top_timing_views
read_db $build_dir/3_place.odb
read_constraints $sdc_file func
set_wire_parasitics
calibrate_clock_wires
set_routing_layers -signal [join $route_layers -] -clock M4-[lindex $route_layers 1]
set_dont_use $dont_use_cells
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]

# Take the SRAMs and the tiles off the clock. They are hung on the finished
# tree, the tiles at their columns' taps and the SRAMs on the register tree
# beside their banks.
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

# Cut the die into the west column and one stretch for each tile column
set stretches [clock_stretches]
foreach stretch $stretches {
  puts [format "stretch %-9s from %.1f to %.1f um, tap at %.1f um" {*}$stretch]
}

# Split the clock gates whose registers reach into more than one stretch.
# In run top-8 a gate's branch spanned up to 250 um and its far leaves
# launched up to 78 ps late.
repair_clock_inverters
set clock_net [$block findNet clk]
set placed [placed_cells]
puts "[split_clock_gates $clock_net $stretches] clock gate copies added"
legalize_new_cells $placed

# Build the trunk from the clk port along the die's centre line as a
# balanced tree: a lead to the middle of the spine, then two halves and a
# tap at the middle of each tile column, between its two bank pairs. Every
# tap is the same distance from the port, so that the taps arrive together
# without delay cells. Each buffer drives up to 140 um, since at SS a stage
# of 60 um took 30 ps, nearly all of it in the buffer.
#
# The trunk's wires keep their neighbours at twice the spacing, at the
# default width. The kit's width table allows on M4 and M5 only 1, 5, 9 and
# further steps of 4 times the minimum width (0.024, 0.12, 0.216 um on M4).
# In run signoff-3 the double-width rule left 114 of the route's 123
# markers, all Rect Only shapes on 13 of the trunk's 19 nets, and the
# sign-off's DRC deck flagged 6 M5 and 2 M7 widths on the trunk's path, at
# the clk pin and along the centre line (run signoff-3u).
create_ndr -name clock_trunk -spacing {*2}
set middle [ord::dbu_to_microns [expr {[[$block getDieArea] yMax] / 2}]]
set taps [lmap column {0 1 2 3} {stretch_tap $stretches column_$column}]
lassign $taps tap_0 tap_1 tap_2 tap_3
set west_half [expr {($tap_0 + $tap_1) / 2}]
set east_half [expr {($tap_2 + $tap_3) / 2}]
set centre [expr {($tap_1 + $tap_2) / 2}]
lassign [[$block findBTerm clk] getFirstPinLocation] found port_x port_y
set trunk_cell BUFx16f_ASAP7_75t_L
set placed [placed_cells]
set root_net [add_clock_buffer clock_root $trunk_cell $clock_net [expr {[ord::dbu_to_microns $port_x] + 2.0}] $middle]
set lead_net [add_clock_buffer clock_lead $trunk_cell $root_net $west_half $middle]
set centre_net [add_clock_buffer clock_centre $trunk_cell $lead_net $centre $middle]
set west_net [add_clock_buffer clock_west $trunk_cell $centre_net $west_half $middle]
set east_net [add_clock_buffer clock_east $trunk_cell $centre_net $east_half $middle]
set trunk_nets [list $clock_net $root_net $lead_net $centre_net $west_net $east_net]
set stretch_nets {}
foreach column {0 1 2 3} half [list $west_net $west_net $east_net $east_net] {
  set net [add_clock_buffer clock_column_$column $trunk_cell $half [lindex $taps $column] $middle]
  lappend trunk_nets $net
  dict set stretch_nets column_$column \
    [add_clock_buffer clock_stretch_column_$column BUFx12f_ASAP7_75t_L $net [lindex $taps $column] [expr {$middle - 2.0}]]
}

# The west column's tree hangs on column 0's tap, level with the columns'
dict set stretch_nets west [add_clock_buffer clock_stretch_west BUFx12f_ASAP7_75t_L \
  [$block findNet clock_column_0_net] [stretch_tap $stretches west] $middle]
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
legalize_new_cells $placed
foreach name {clock_root clock_lead clock_centre clock_west clock_east clock_column_0 clock_column_1 clock_column_2 clock_column_3} {
  [$block findInst $name] setPlacementStatus FIRM
}

# Move every sink of the port's net to its stretch's tree
set root [$block findInst clock_root]
set moved 0
foreach iterm [$clock_net getITerms] {
  if {[$iterm getInst] eq $root} continue
  lassign [$iterm getAvgXY] found x y
  set stretch [stretch_at $stretches [ord::dbu_to_microns $x]]
  $iterm disconnect
  $iterm connect [dict get $stretch_nets $stretch]
  incr moved
}
puts "moved $moved clock pins onto the stretches' trees"

# Build each stretch's tree and each gate's tree below it, and the pclk
# tree. With -clk_nets a gate's net gets a tree only if it is listed, and
# the names go in as one string, since the tree builder splits them on
# spaces. The tree's nets keep the default width and spacing: the tree
# builder's default rule of double spacing on the upper half of its
# levels made the tile's detailed routing twelve times slower (run
# ndr-1), and here it covered 1,320 nets (run top-10b). The trunk keeps its
# own rule, clock_trunk, above.
set tree_roots [concat [dict values $stretch_nets] [list [$block findNet pclk]]]
set tree_nets [concat $tree_roots [gated_nets $tree_roots]]
puts "building [llength $tree_nets] clock nets"
set placed [placed_cells]
clock_tree_synthesis -clk_nets [join [lmap net $tree_nets {$net getName}]] \
  -sink_clustering_enable -no_insertion_delay -apply_ndr none \
  -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_propagated_clock [all_clocks]

# Legalize the tree with the stretches' root buffers and the gates, which
# the tree builder leaves off the site grid
set roots {}
foreach net $tree_nets {
  dict set roots [net_driver $net] 1
}
set kept {}
foreach inst $placed {
  if {![dict exists $roots $inst]} {
    lappend kept $inst
  }
}
legalize_new_cells $kept

# Split leaves that reach registers over 50 um away. The regfile's working
# gate keeps 197 registers over the west column's height, and two of its
# leaves reached 123 ps of slew at SS.
set placed [placed_cells]
puts "[split_far_leaves 50.0 25.0] buffers added beside far registers"
legalize_new_cells $placed

# Hang each gate at the level of its stretch's tree that brings its
# registers to the median arrival, then delay the groups still early. The
# moves load the upper nets of the trees, so a second round takes the
# median again, moves the gates that came out late, reaching further up,
# and delays the rest. Kept at the first round's median, the second round
# left groups up to 28 ps early in run clk-4.
foreach late_only {0 1} reach {60.0 100.0} {
  estimate_parasitics -placement
  calibrate_clock_wires
  set groups {}
  dict for {stretch net} $stretch_nets {
    lappend groups {*}[register_groups $net]
  }
  set target [median_arrival $groups]
  puts [format "registers' median group arrival %.1f ps over %d groups" $target [llength $groups]]
  set moved 0
  dict for {stretch net} $stretch_nets {

    # Time the tree before each stretch. hang_gates reads the arrivals of
    # the nets that it may move a gate to before it times the groups, and
    # every estimate clears them. In run signoff-4 only column 0's gates
    # moved, in the first round, and the second round moved none, so 236
    # gates of column 0 stayed late (u_axi.u_w_gate by 100 ps).
    sta::find_timing
    incr moved [hang_gates $net $target $late_only $reach]
    calibrate_clock_wires
  }
  set placed [placed_cells]
  set added 0
  dict for {stretch net} $stretch_nets {
    incr added [delay_groups $net $target]
    calibrate_clock_wires
  }
  legalize_new_cells $placed
  puts "$moved clock gates hung higher or lower in their stretches' trees, $added delay cells added in front of early groups"
}

# Hang the SRAMs on the register tree beside their banks, 120 ps ahead of
# the registers at SS. At FF that leaves them about 40 ps ahead, which
# covers most of the 50 ps of hold that their inputs need.
estimate_parasitics -placement
calibrate_clock_wires
set placed [placed_cells]
hang_srams $srams $stretch_nets $stretches 120.0
legalize_new_cells $placed

# Hang the tiles and the exit lockup latches, then delay a tile's branch
# that comes more than 10 ps ahead of the registers' mean less the tile's
# insertion delay. The specification aligns the tiles within 10 ps.
set placed [placed_cells]
hang_tiles $tiles $stretches
clock_exit_lockups
legalize_new_cells $placed
set placed [placed_cells]
align_tiles $tiles
legalize_new_cells $placed

# Restitch the top's scan flops by clock leaf
order_top_chains_by_clock 9

# Port budgets now count from the tree's mean arrival, so read them again
set ::clock_tree_built 1
read_constraints $sdc_file func
add_tile_hold_margin
estimate_parasitics -placement
calibrate_clock_wires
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
calibrate_clock_wires
report_stage_timing 4_clock
puts [format "4_clock: worst hold slack %.1f ps at the fast corner" [worst_slack -min -corner fast]]
report_clock_tree 4_clock

# Check and save
check_scan_chains 9
check_constrained
check_supplies
save_stage 4_clock
