# Scan chain order by clock leaf

# Flops of each chain in shift order, with the net that feeds the first SI,
# the pin that the last QN drives towards scan_out, and the buffers that
# repair put into the links
proc scan_chain_members {chains} {
  global scan_link_buffers
  set scan_link_buffers {}
  set block [ord::get_db_block]
  set found {}
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {[scan_load $net SDFH* SI] eq "" && [set buffer [scan_load $net BUF* A]] ne ""} {
      set net [[[$buffer getInst] findITerm Y] getNet]
    }
    set head $net
    set flops {}
    while {[set input [scan_next $net]] ne ""} {
      lappend flops [$input getInst]
      set net [[[$input getInst] findITerm QN] getNet]
    }
    # Take scan_out itself as the tail, never a buffer in front of it. Repair
    # can hang functional loads on the same buffers, and moving a buffer's
    # input to another flop would move those loads with it.
    set tail ""
    set through $net
    set path {}
    while {![llength [$through getBTerms]] && [set next [scan_load $through BUF* A]] ne ""} {
      lappend path [$next getInst]
      set through [[[$next getInst] findITerm Y] getNet]
    }
    if {[llength [$through getBTerms]]} {
      set tail [lindex [$through getBTerms] 0]
      lappend scan_link_buffers {*}$path
    }
    if {$tail eq "" || ![llength $flops]} {
      error "scan chain $chain ends after [llength $flops] flops without reaching scan_out"
    }
    lappend found [list $head $flops $tail]
  }
  return $found
}

# The first input pin on a net whose cell and pin match
proc scan_load {net cell pin} {
  if {$net eq "NULL"} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match $cell [[[$iterm getInst] getMaster] getName]] \
        && [[$iterm getMTerm] getName] eq $pin} {
      return $iterm
    }
  }
  return ""
}

# The SI pin that a flop's output reaches, directly or through buffers
proc scan_next {net} {
  global scan_link_buffers
  set input [scan_load $net SDFH* SI]
  if {$input ne "" || $net eq "NULL"} {
    return $input
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} continue
    set input [scan_next [[$inst findITerm Y] getNet]]
    if {$input ne ""} {
      lappend scan_link_buffers $inst
      return $input
    }
  }
  return ""
}

# Remove link buffers that drive nothing, last of a string first
proc remove_idle_buffers {buffers} {
  set removed 0
  foreach inst [lreverse $buffers] {
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
    incr removed
  }
  return $removed
}

# Restitch the chains so that neighbours in a chain share a clock leaf
# wherever possible. Leaves follow a snake through bands of the core, and
# the flops of a leaf follow the same snake. A link between leaves of
# different latency needs hold buffers in shift, one inside a leaf none.
proc order_scan_chains_by_clock {chains band} {
  set block [ord::get_db_block]
  set members [scan_chain_members $chains]
  set band [ord::microns_to_dbu $band]

  # Group the flops by the net on their clock pin
  set leaves {}
  foreach chain $members {
    foreach flop [lindex $chain 1] {
      lassign [$flop getLocation] x y
      dict lappend leaves [[$flop findITerm CLK] getNet] [list $x $y $flop]
    }
  }

  # Order leaves by their centre, then flops within each leaf
  set keyed {}
  dict for {net flops} $leaves {
    set sum_x 0
    set sum_y 0
    foreach flop $flops {
      incr sum_x [lindex $flop 0]
      incr sum_y [lindex $flop 1]
    }
    set x [expr {$sum_x / [llength $flops]}]
    set row [expr {$sum_y / [llength $flops] / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $flops]
  }
  set order {}
  foreach leaf [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set flops [lsort -integer -index 0 [lsort -integer -index 1 [lindex $leaf 2]]]
    if {[lindex $leaf 0] % 2} {
      set flops [lreverse $flops]
    }
    foreach flop $flops {
      lappend order [lindex $flop 2]
    }
  }

  # Reconnect each chain over its share of the order
  set total [llength $order]
  set crossings 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $members $chain] previous flops tail
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set clock ""
    foreach flop [lrange $order $first $last] {
      set input [$flop findITerm SI]
      $input disconnect
      $input connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $previous
      }
      set leaf [[$flop findITerm CLK] getNet]
      if {$clock ne "" && $leaf ne $clock} {
        incr crossings
      }
      set clock $leaf
    }
    if {[$tail getNet] ne "NULL"} {
      $tail disconnect
    }
    $tail connect $previous
  }
  global scan_link_buffers
  set removed [remove_idle_buffers $scan_link_buffers]
  puts "restitched [llength $members] chains over [dict size $leaves] clock leaves, $crossings links between leaves,\
    $removed idle link buffers removed"
}
