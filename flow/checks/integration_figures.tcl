# Clock arrivals and port slack of the hand-off views

source flow/checks/views.tcl

set level $::env(FIGURES_LEVEL)
set corner $::env(FIGURES_CORNER)
set top_dir $::env(FIGURES_TOP_DIR)
set tile_dir $::env(FIGURES_TILE_DIR)
set output $::env(FIGURES_OUTPUT)
puts "figures: $level at the $corner corner"

proc need {path} {
  if {![file exists $path]} {
    error "$path does not exist"
  }
  return $path
}

# Keep every figure as a line of the output, and stop on a value that is no
# finite number
set lines {}
proc figure {name args} {
  global lines
  foreach value $args {
    if {[string is double -strict $value] && (abs($value) > 1e9 || $value ne $value)} {
      error "figure $name has no finite value: $args"
    }
  }
  lappend lines [join [concat [list $name] $args] " "]
}

# Read the cell Liberty, the SRAMs and the tile's view at the top, then the
# netlist, the constraints as written and the parasitics
suppress_msg 1111 1140 1212
foreach lib [corner_libraries $corner] {
  read_liberty $lib
}
if {$level eq "eis_top"} {
  foreach lib [sram_libraries] {
    read_liberty [need $lib]
  }
  read_liberty [need $tile_dir/eis_tile_$corner.lib]
  set view_dir $top_dir
} else {
  set view_dir $tile_dir
}
puts "figures: reading the views in $view_dir"
read_verilog [need $view_dir/$level.v]
link_design $level
set sdc [need $view_dir/$level.sdc]
read_sdc $sdc
read_parasitics [need $view_dir/${level}_$corner.spef]
set_propagated_clock [all_clocks]

# Arrival of a clock's rising edge at a pin, midway between the earliest and
# the latest under the derates. A pin behind an inverting branch sees that
# edge as a fall, so both transitions are searched.
puts "figures: timing"
worst_slack -max
proc arrival {pin clock} {
  set edge [[sta::find_clock $clock] time rise]
  set vertex [lindex [$pin vertices] 0]
  set early {}
  set late {}
  foreach transition {rise fall} {
    foreach side {min max} {
      set paths [$vertex path_iterator $transition $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp " $clock \\^ \\(clock prop\\)" [$path tag]]} {
          lappend [expr {$side eq "min" ? "early" : "late"}] [sta::time_sta_ui [$path arrival]]
        }
      }
      $paths finish
    }
  }
  if {![llength $early] || ![llength $late]} {
    error "[get_full_name $pin] has no propagated arrival of $clock"
  }
  return [expr {([tcl::mathfunc::min {*}$early] + [tcl::mathfunc::max {*}$late]) / 2.0 - [sta::time_sta_ui $edge]}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Value at a fraction of the sorted list, the nearest rank
proc rank {sorted fraction} {
  set index [expr {int(round($fraction * ([llength $sorted] - 1)))}]
  return [lindex $sorted $index]
}

# Sort the clock pins of a clock by kind: flops, lockup latches, SRAMs and
# tiles. A clock gate is a node of the tree, not a sink.
proc clock_sinks {clock} {
  set latches {}
  foreach pin [all_registers -level_sensitive -clock $clock -clock_pins] {
    lappend latches [get_full_name $pin]
  }
  set sinks [dict create flop {} latch {} sram {} tile {}]
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match ICG* $cell]} continue
    if {$cell eq "eis_tile"} {
      set kind tile
    } elseif {[string match fakeram* $cell]} {
      set kind sram
    } elseif {$name in $latches} {
      set kind latch
    } else {
      set kind flop
    }
    dict lappend sinks $kind [list $name [arrival $pin $clock]]
  }
  return $sinks
}

proc times {pairs} {
  return [lmap pair $pairs { lindex $pair 1 }]
}

# Write count, least, greatest and mean of a group of pins
proc spread {name pairs} {
  if {![llength $pairs]} {
    error "no pin in group $name"
  }
  set values [lsort -real [times $pairs]]
  figure $name [llength $values] [format %.2f [lindex $values 0]] [format %.2f [lindex $values end]] \
    [format %.2f [mean $values]]
}

# Tile: its flops and its insertion from the tree's root, the first cells
# on the clk port's net
if {$level eq "eis_tile"} {
  set sinks [clock_sinks clk]
  foreach kind {latch sram tile} {
    if {[llength [dict get $sinks $kind]]} {
      error "the tile has [llength [dict get $sinks $kind]] clock pins of kind $kind"
    }
  }
  set flops [dict get $sinks flop]
  spread tile_flops $flops
  set roots [get_pins -quiet -of_objects [get_nets -quiet clk] -filter "direction == input"]
  if {![llength $roots]} {
    error "the clk port drives no tree"
  }
  set root [tcl::mathfunc::min {*}[lmap pin $roots { arrival $pin clk }]]
  set values [times $flops]
  figure tile_root [format %.2f $root]
  figure tile_insertion_from_root [format %.2f [expr {[mean $values] - $root}]] \
    [format %.2f [expr {[tcl::mathfunc::min {*}$values] - $root}]] [format %.2f [expr {[tcl::mathfunc::max {*}$values] - $root}]]
  puts [format "figures: %d tile flops, %.1f ps from the root to the mean flop" [llength $flops] [expr {[mean $values] - $root}]]
}

# Top: every sink of both clocks
if {$level eq "eis_top"} {
  puts "figures: clock arrivals of clk"
  set sinks [clock_sinks clk]
  set flops [dict get $sinks flop]
  set latches [dict get $sinks latch]
  spread clk_flops $flops
  spread clk_latches $latches
  spread clk_srams [dict get $sinks sram]
  spread clk_registers [concat $flops $latches]
  set sorted [lsort -real [times $flops]]
  figure clk_flops_middle_96 [format %.2f [rank $sorted 0.02]] [format %.2f [rank $sorted 0.98]]
  foreach latch $latches {
    if {![string match scan_lockup_* [lindex $latch 0]]} {
      error "[lindex $latch 0] is a latch on clk but no scan lockup latch"
    }
  }
  set tiles [dict get $sinks tile]
  if {[llength $tiles] != 8} {
    error "found [llength $tiles] tile clock pins, expected 8"
  }
  foreach tile [lsort -index 0 $tiles] {
    lassign $tile name value
    figure tile_pin $name [format %.2f $value]
  }

  # Trunk at the die's centre
  set centre [get_pins -quiet clock_centre/Y]
  if {![llength $centre]} {
    error "no trunk buffer clock_centre"
  }
  figure clk_trunk_centre [format %.2f [arrival $centre clk]]

  puts "figures: clock arrivals of pclk"
  set sinks [clock_sinks pclk]
  foreach kind {latch sram tile} {
    if {[llength [dict get $sinks $kind]]} {
      error "pclk has [llength [dict get $sinks $kind]] clock pins of kind $kind"
    }
  }
  spread pclk_flops [dict get $sinks flop]

  # Registers that the constraints count the port delays from
  set file [open $sdc]
  set text [read $file]
  close $file
  set references {}
  foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
    dict set references $pin $clock
  }
  if {![dict size $references]} {
    error "$sdc names no reference pin"
  }
  dict for {pin clock} $references {
    figure reference $clock $pin [format %.2f [arrival [get_pins $pin] $clock]]
  }

  # Worst setup and hold slack of each interface, with the pin at the other
  # end of that path
  puts "figures: port slack"
  set groups {
    axi_in     {direction == input}  axi_*
    axi_out    {direction == output} axi_*
    isp        {direction == input}  isp_*
    enc        {direction == output} enc_*
    apb_in     {direction == input}  {apb_* presetn}
    apb_out    {direction == output} apb_*
    rst_n      {direction == input}  rst_n
    irq        {direction == output} irq
    scan_in    {direction == input}  scan_in*
    scan_out   {direction == output} scan_out*
  }
  foreach {group filter patterns} $groups {
    set ports [get_ports -filter $filter $patterns]
    if {![llength $ports]} {
      error "no port in group $group"
    }
    set direction [lindex $filter 2]
    set side [expr {$direction eq "input" ? "-from" : "-to"}]
    foreach {check delay} {setup max hold min} {
      set worst ""
      foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < [get_property $worst slack]} {
          set worst $path
        }
      }
      if {$worst eq ""} {
        error "no $check path at the ports of group $group"
      }
      set port [get_full_name [get_property $worst startpoint]]
      set other [get_full_name [get_property $worst endpoint]]
      if {$direction eq "output"} {
        lassign [list $other $port] port other
      }
      figure port_slack $group $check [format %.2f [get_property $worst slack]] $port $other
    }
  }
}

file mkdir [file dirname $output]
set file [open $output w]
puts $file "level $level"
puts $file "corner $corner"
puts $file [join $lines "\n"]
close $file
puts "figures: wrote [llength $lines] figures to $output"
