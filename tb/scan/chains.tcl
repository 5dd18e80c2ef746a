# Scan chain trace

source flow/common/platform.tcl

set top $::env(SCAN_TOP)
set netlists $::env(SCAN_NETLISTS)
set include_dir $::env(SCAN_INCLUDE_DIR)
set clock_ports {clk pclk}

# Link the netlists flat. The tile's own netlist stands in for its abstract,
# and no Liberty is needed, since only connections are traced.
suppress_message ORD 2011
read_lef $tech_lef
foreach vt {L R SL} {
  read_lef [asap7_cell_lef $vt]
}
foreach macro {fakeram_256x64 fakeram7_128x64} {
  read_lef [asap7_macro_lef $macro]
}
foreach netlist $netlists {
  puts "chains: reading $netlist"
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]

# Sort the cells that a chain may pass
proc cell_kind {inst} {
  set master [[$inst getMaster] getName]
  foreach {pattern kind} {
    {^SDF[HL]}  scan
    {^DFF}      flop
    {^D[HL]Lx}  latch
    {^ICG}      gate
    {^INVx}     inverter
    {^(BUF|HB)} buffer
  } {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  return other
}

# Find where a net's scan data goes next: a scan input, a lockup latch or a
# scan output port, through any buffers and inverters. Returns a list of
# {kind object inversions latches}.
proc scan_sinks {net inversions latches depth} {
  set found {}
  if {$depth > 64} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port $bterm $inversions $latches]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [cell_kind $inst] {
      scan {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $inversions $latches]
        }
      }
      latch {
        if {$pin eq "D"} {
          set output [[$inst findITerm Q] getNet]
          if {$output ne "NULL"} {
            lappend found {*}[scan_sinks $output $inversions [expr {$latches + 1}] [expr {$depth + 1}]]
          }
        }
      }
      buffer - inverter {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          set flip [expr {[cell_kind $inst] eq "inverter"}]
          lappend found {*}[scan_sinks $output [expr {$inversions + $flip}] $latches [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

# Count the scan flops and any flop left without scan
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
  switch [cell_kind $inst] {
    scan {
      incr scan_flops
    }
    flop {
      lappend plain_flops [$inst getName]
    }
  }
}
puts "chains: $scan_flops scan flops, [llength $plain_flops] flops without scan"

# Count the chains from the scan ports
set chains 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
    set chains [expr {max($chains, $index + 1)}]
  }
}
if {$chains == 0} {
  puts "chains: ERROR: $top has no scan_in port"
  exit 1
}

# Walk each chain from its scan input to its scan output
set errors 0
array set seen {}
set lengths {}
set inverts {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set inversions 0
  set latches 0
  set broken ""
  while {1} {
    if {$net eq "NULL"} {
      set broken [expr {$length == 0 ? "scan_in\[$chain\] is unconnected" : "the output of flop $length ($last) is unconnected"}]
      break
    }
    set sinks [scan_sinks $net 0 0 0]
    if {[llength $sinks] != 1} {
      set names {}
      foreach sink $sinks {
        lappend names [[lindex $sink 1] getName]
      }
      set where [expr {$length == 0 ? "scan_in\[$chain\]" : "flop $length ($last)"}]
      if {[llength $sinks] == 0} {
        set broken "nothing takes the scan data after $where"
      } else {
        set broken "[llength $sinks] scan loads after $where: [join $names {, }]"
      }
      break
    }
    lassign [lindex $sinks 0] kind object step_inversions step_latches
    incr inversions $step_inversions
    incr latches $step_latches
    if {$kind eq "port"} {
      if {[$object getName] ne "scan_out\[$chain\]"} {
        set broken "it ends at [$object getName]"
      }
      break
    }
    set last [$object getName]
    if {[info exists seen($last)]} {
      set broken "it reaches $last a second time"
      break
    }
    set seen($last) $chain
    incr length
    incr inversions
    set net [[$object findITerm QN] getNet]
  }
  if {$broken ne ""} {
    puts "chains: ERROR: chain $chain is broken: $broken"
    incr errors
    lappend lengths 0
    lappend inverts 0
    continue
  }
  lappend lengths $length
  lappend inverts [expr {$inversions % 2}]
  puts [format "chains: chain %d: %d flops, %d inversions, %d lockup latches" $chain $length $inversions $latches]
}

# Every scan flop must sit on exactly one chain
set missing {}
foreach inst [$block getInsts] {
  if {[cell_kind $inst] eq "scan" && ![info exists seen([$inst getName])]} {
    lappend missing [$inst getName]
  }
}
if {[llength $missing] > 0} {
  puts "chains: ERROR: [llength $missing] scan flops are on no chain, for example [join [lrange $missing 0 4] {, }]"
  incr errors
}
if {[llength $plain_flops] > 0} {
  puts "chains: ERROR: flops without scan, for example [join [lrange $plain_flops 0 4] {, }]"
  incr errors
}

# Write the chain table and the netlist's instance for the testbench
set port_widths [dict create]
set port_directions [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set index 0
  if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
    set index [expr {$index + 1}]
  }
  set width [expr {[dict exists $port_widths $name] ? [dict get $port_widths $name] : 1}]
  dict set port_widths $name [expr {max($width, $index)}]
  dict set port_directions $name [$bterm getIoType]
}

set file [open $include_dir/chains.svh w]
puts $file "// Generated by tb/scan/chains.tcl from [join $netlists {, }]"
puts $file "localparam int CHAINS = $chains;"
set packed_lengths {}
set packed_inverts {}
foreach length [lreverse $lengths] invert [lreverse $inverts] {
  lappend packed_lengths "32'd$length"
  lappend packed_inverts "1'b$invert"
}
puts $file "localparam bit \[32*CHAINS-1:0\] CHAIN_LENGTHS = {[join $packed_lengths {, }]};"
puts $file "localparam bit \[CHAINS-1:0\] CHAIN_INVERTS = {[join $packed_inverts {, }]};"
puts $file "localparam bit CHAINS_TRACED = [expr {$errors == 0}];"
close $file

set file [open $include_dir/dut.svh w]
puts $file "// Generated by tb/scan/chains.tcl from [join $netlists {, }]"
puts $file "$top dut ("
set connections {}
foreach name [lsort [dict keys $port_widths]] {
  set width [dict get $port_widths $name]
  if {[dict get $port_directions $name] eq "OUTPUT"} {
    set value [expr {$name eq "scan_out" ? "scan_out" : ""}]
  } elseif {$name in $clock_ports} {
    set value clock
  } elseif {$name eq "scan_en"} {
    set value scan_enable
  } elseif {$name eq "scan_in"} {
    set value scan_in
  } else {
    set value "${width}'d0"
  }
  lappend connections "  .$name ($value)"
}
puts $file [join $connections ",\n"]
puts $file ");"
close $file

if {$errors > 0} {
  puts "chains: FAIL: $errors errors in the chains of $top"
  exit 1
}
puts "chains: $chains chains hold all $scan_flops scan flops"
