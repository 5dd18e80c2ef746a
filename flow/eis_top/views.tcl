# eis_top hand-off views

source flow/common/setup.tcl
source flow/eis_top/setup.tcl

# Load the final database at one corner. Each corner's view is written in a
# session of its own, so that it carries only that corner's delays.
set corner $::env(CORNER)
set views_dir $build_dir/views
file mkdir $views_dir
read_top_timing_views [list $corner]
read_db $build_dir/6_final.odb
set ::clock_tree_built 1

# Extract the parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/eis_top_$corner.spef
read_spef $views_dir/eis_top_$corner.spef

# Read the constraints without the port drivers and loads, and only now,
# because each port delay takes its reference register from the clock
# arrivals at the time it is read. write_timing_model would count the
# drivers into every arc. It takes the loads off itself but keeps the
# parasitic reductions that the reference search made with them, so that
# each output would carry its load twice.
set file [open $sdc_file]
set constraints [read $file]
close $file
set environment [regexp -all -inline -line {^set_(?:driving_cell|load) .*$} $constraints]
set view_sdc $views_dir/eis_top_$corner.bare.sdc
set file [open $view_sdc w]
puts -nonewline $file [regsub -all -line {^set_(?:driving_cell|load) .*$} $constraints {}]
close $file
read_constraints $view_sdc func
file delete $view_sdc

# Write the constraints with the port drivers and loads put back
if {$corner eq "slow"} {
  write_sdc -no_timestamp $views_dir/eis_top.sdc
  set file [open $views_dir/eis_top.sdc a]
  puts $file "\n# Port drivers and loads\n[join $environment \n]"
  close $file
}

# Write the timing view, and at the slow corner the LEF
write_timing_model -library_name eis_top_$corner -cell_name eis_top $views_dir/eis_top_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/eis_top.lef
}

# Find a clock pin's min or max clock tree path in a Liberty text, as the
# places of its rise and fall values
proc find_clock_tree_path {text path pin side} {
  set start [string first "pin(\"$pin\")" $text]
  set end [string first "pin(" $text [expr {$start + 1}]]
  set pattern "timing_type : ${side}_clock_tree_path;"
  append pattern {\s*cell_rise\(scalar\) \{\s*values\("([-+0-9.eE]+)"\);\s*\}\s*cell_fall\(scalar\) \{\s*values\("([-+0-9.eE]+)"\);}
  if {$start < 0 || ![regexp -indices -start $start $pattern $text -> rise fall] || ($end >= 0 && [lindex $fall 1] > $end)} {
    error "$path has no $side clock tree path at pin $pin"
  }
  return [dict create rise $rise fall $fall]
}

# Read the tile's own clock tree paths at this corner
set tile_lib [dict get $tile_libs $corner]
set file [open $tile_lib]
set tile_view [read $file]
close $file
set tile_tree {}
foreach side {min max} {
  dict for {rf span} [find_clock_tree_path $tile_view $tile_lib clk $side] {
    dict set tile_tree $side $rf [string range $tile_view {*}$span]
  }
}

# Time every clock's sinks as the model does, without derates.
# write_timing_model counts a tile's clk pin as a sink but leaves out the
# tile's own tree, so the view's insertion can stop a whole tile tree short
# of the tile's registers. Each tile counts here with its own min or max
# clock tree path, and the view is widened where a sink lies outside it.
unset_timing_derate
set view_lib $views_dir/eis_top_$corner.lib
set file [open $view_lib]
set view [read $file]
close $file
set edits {}
foreach clock [all_clocks] {
  set edges [dict create rise 0.0 fall [sta::time_sta_ui [$clock time fall]]]
  set found {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set tile [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "eis_tile"}]
    foreach side {min max} {
      foreach rf {rise fall} {
        set arrival [get_property $pin arrival_${side}_$rf]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          error "[get_full_name $pin] has no $side $rf arrival of [get_name $clock]"
        }
        set value [expr {$arrival - [dict get $edges $rf]}]
        if {$tile} {
          set value [expr {$value + [dict get $tile_tree $side $rf]}]
        }
        if {![dict exists $found $side $rf]
            || ($side eq "min" ? $value < [lindex [dict get $found $side $rf] 0] : $value > [lindex [dict get $found $side $rf] 0])} {
          dict set found $side $rf [list $value [get_full_name $pin] $tile]
        }
      }
    }
  }
  if {![dict size $found]} {
    error "no register is clocked by [get_name $clock]"
  }

  # Take each value that a sink passes by more than the view's rounding
  set port [get_full_name [lindex [get_property $clock sources] 0]]
  foreach side {min max} {
    dict for {rf span} [find_clock_tree_path $view $view_lib $port $side] {
      set old [string range $view {*}$span]
      lassign [dict get $found $side $rf] value sink tile
      if {($side eq "min" ? $old - $value : $value - $old) > 0.01} {
        lappend edits [list {*}$span [format %.5f $value]]
        set own [expr {$tile ? [format " with the tile's own %.2f ps" [dict get $tile_tree $side $rf]] : ""}]
        puts [format "corrected %s %s_clock_tree_path %s from %.2f to %.2f ps, at %s%s" \
          [get_name $clock] $side $rf $old $value $sink $own]
      }
    }
  }
}

# Write the corrected view, the last value first
foreach edit [lsort -integer -decreasing -index 0 $edits] {
  set view [string replace $view {*}$edit]
}
if {[llength $edits]} {
  set file [open $view_lib w]
  puts -nonewline $file $view
  close $file
}
puts "corrected [llength $edits] clock tree path values in the $corner view"

# Write the netlist without the cells that have no signal pin: fillers, taps
# and decaps of every Vt, which have no timing view
if {$corner eq "slow"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signals 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signals
        }
      }
      if {!$signals} {
        lappend physical [$master getName]
      }
    }
  }
  set removed {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {$name in $physical} {
      dict incr removed $name
    }
  }
  write_verilog -remove_cells [dict keys $removed] $views_dir/eis_top.v
  puts "left out of the netlist: [join [lmap {name count} [lsort -stride 2 $removed] { string cat "$count $name" }] {, }]"

  # Write every cell with its supply pins too, for LVS and power-aware
  # simulation
  write_verilog -include_pwr_gnd $views_dir/eis_top.pg.v
}
puts "wrote the $corner views of eis_top"
