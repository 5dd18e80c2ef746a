# eis_top scan chain check

# Find the chain element that a scan net feeds, also behind the buffers that
# repair puts on the net. Returns the kind, the instance and its scan output
# net, or nothing at the chain's end.
proc next_scan_element {net} {
  set nets [list $net]
  for {set depth 0} {$depth < 12 && [llength $nets]} {incr depth} {
    set buffered {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
          return [list flop $inst [[$inst findITerm QN] getNet]]
        } elseif {$pin eq "D" && [string match DLL* $master]} {
          return [list latch $inst [[$inst findITerm Q] getNet]]
        } elseif {$master eq "eis_tile" && [regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
          return [list tile $inst [[$inst findITerm "scan_out\[$index\]"] getNet]]
        } elseif {$pin eq "A" && [string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend buffered $output
          }
        }
      }
    }
    set nets $buffered
  }
  return {}
}

# Walk every chain from its scan input to its scan output, through flops,
# lockup latches and tile chains, and stop on a chain that breaks, loops or
# ends on a synchronizer's first stage
proc check_scan_chains {chains} {
  set block [ord::get_db_block]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set counts [dict create flop 0 latch 0 tile 0]
    set last ""
    set visited {}
    while {1} {
      if {[dict exists $visited [$net getName]]} {
        error "scan chain $chain loops at net [$net getName]"
      }
      dict set visited [$net getName] 1
      lassign [next_scan_element $net] kind inst next
      if {$kind ne ""} {
        set last $inst
      }
      if {$next eq ""} break
      if {$next eq "NULL"} {
        error "scan chain $chain stops at [$last getName]"
      }
      dict incr counts $kind
      set net $next
    }

    # The chain must end at its own port, directly or through buffers
    set reached 0
    set nets [list $net]
    for {set depth 0} {$depth < 12 && [llength $nets] && !$reached} {incr depth} {
      set buffered {}
      foreach end $nets {
        foreach bterm [$end getBTerms] {
          if {[$bterm getName] eq "scan_out\[$chain\]"} {
            set reached 1
          }
        }
        foreach iterm [$end getITerms] {
          if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend buffered [[[$iterm getInst] findITerm Y] getNet]
          }
        }
      }
      set nets $buffered
    }
    if {!$reached} {
      error "scan chain $chain ends at [$last getName], not at scan_out\[$chain\]"
    }
    if {[string match *_sync.stage1* [$last getName]]} {
      error "scan chain $chain ends on the synchronizer stage [$last getName]"
    }
    puts [format "scan chain %d: %d flops, %d lockup latches, %d tile chains, from scan_in to scan_out" \
      $chain [dict get $counts flop] [dict get $counts latch] [dict get $counts tile]]
  }
}
