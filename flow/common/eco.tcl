# ECO procedures shared by the tile and the top

# Release to the legalizer every locked cell that the repair resized. A
# resized cell keeps its place and can grow over a neighbour, and the
# legalizer leaves a locked cell where it is: in run signoff-2 an upsized
# flop overlapped its neighbour and the placement check stopped the tile's
# ECO round. "before" maps each cell's name to a list whose first element
# is its master before the change. Returns the number released.
proc release_resized_cells {before} {
  set released 0
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "LOCKED" || ![dict exists $before $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $before $name] 0]} {
      $inst setPlacementStatus PLACED
      incr released
    }
  }
  return $released
}

# Set the cells named in a list PLACED again, where they still exist
proc unlock_named_cells {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# Remove the wires of every signal net on the changed cells and on the
# cells within reach of them (both in um). A new cell can take the last
# access point of a neighbour's pin from that pin's old wire, and the
# router then stops with DRT-1231 on a net that the change never touched.
# Returns the number of cells, nets and wires so treated.
proc remove_wires_near {changed reach_um {bin_um 5.0}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach_um]
  set bin [ord::microns_to_dbu $bin_um]
  set bins {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict lappend bins [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}] $inst
  }
  set near {}
  foreach inst $changed {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    dict set near [$inst getName] $inst
    for {set column [expr {$x0 / $bin - 1}]} {$column <= $x1 / $bin} {incr column} {
      for {set row [expr {$y0 / $bin - 1}]} {$row <= $y1 / $bin} {incr row} {
        if {![dict exists $bins $column,$row]} continue
        foreach other [dict get $bins $column,$row] {
          set other_box [$other getBBox]
          if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1} continue
          if {[$other_box yMax] < $y0 || [$other_box yMin] > $y1} continue
          dict set near [$other getName] $other
        }
      }
    }
  }
  set touched {}
  dict for {name inst} $near {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set removed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr removed
    }
  }
  return [list [dict size $near] [dict size $touched] $removed]
}
