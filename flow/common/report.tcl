# Stage reports after the clock tree

# Report hold timing at both corners
proc report_stage_hold {stage} {
  global reports_dir
  set file [open $reports_dir/$stage.hold.rpt w]
  foreach corner {fast slow} {
    utl::redirectStringBegin
    report_checks -corner $corner -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1
    puts $file [utl::redirectStringEnd]
  }
  close $file
  puts [format "%s: worst hold %.1f ps at the fast corner, %.1f ps at the slow corner, hold TNS %.1f ps, %d hold violations" \
    $stage [worst_slack -min -corner fast] [worst_slack -min -corner slow] [total_negative_slack -min] \
    [sta::endpoint_violation_count min]]
}

# Report insertion delay and skew at the registers' clock pins, one corner
# at a time. report_clock_latency alone mixes the corners' extremes.
proc report_clock_tree {stage} {
  global reports_dir
  set file [open $reports_dir/$stage.clock.rpt w]
  dict for {clock pins} [::clock_arrival::latencies] {
    set times {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set values [lsort -real $values]
      set line [format "%s: clock %s at the %s corner, insertion delay %.1f to %.1f ps (mean %.1f) over %d registers, skew %.1f ps" \
        $stage $clock $corner [lindex $values 0] [lindex $values end] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
        [llength $values] [expr {[lindex $values end] - [lindex $values 0]}]]
      puts $line
      puts $file $line
    }
  }
  utl::redirectStringBegin
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  puts $file [utl::redirectStringEnd]
  close $file
}

# Report the flow's figures of a stage: setup, hold, cells and utilization
proc report_stage {stage} {
  report_stage_timing $stage
  report_stage_hold $stage
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set cells 0
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  puts [format "%s: %d cells, %.1f um2, %.1f%% of the core without taps and fill" $stage $cells \
    [expr {$area / pow([ord::microns_to_dbu 1.0], 2)}] [expr {100.0 * $area / ([$core dx] * [$core dy])}]]
  puts [format "%s: %d slew and %d capacitance violations" $stage [sta::max_slew_violation_count] \
    [sta::max_capacitance_violation_count]]
}
