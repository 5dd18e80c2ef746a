# Timing views and parasitics for the project's checks

source flow/common/platform.tcl

set kit_corners {slow SS typical TT fast FF}

# Cell Liberty of one corner (slow, typical or fast). The kit's clock
# gates give their falling arc a condition on ENA and SE, which leaves a gate
# whose SE is held at 1 passing no rising edge, so its registers would go
# untimed in scan shift. The sequential files are read from copies without
# that condition, as the sign-off reads them.
proc corner_libraries {corner} {
  global kit_corners
  if {![dict exists $kit_corners $corner]} {
    error "unknown corner $corner, expected one of [dict keys $kit_corners]"
  }
  set kit_corner [dict get $kit_corners $corner]
  set mended_dir build/checks/liberty
  file mkdir $mended_dir
  set files {}
  foreach vt {L R SL} {
    foreach lib [asap7_libs $kit_corner $vt] {
      if {![file exists $lib]} {
        error "$lib does not exist"
      }
      if {[string match *_SEQ_* $lib]} {
        set copy $mended_dir/[file tail $lib]
        if {![file exists $copy] || [file mtime $copy] < [file mtime $lib]} {
          set file [open $lib]
          set text [read $file]
          close $file
          set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
          if {$count == 0} {
            error "$lib has no clock gate arc to mend"
          }
          # Sessions side by side may mend the same file, so each writes a
          # copy of its own and moves it into place
          set file [open $copy.[pid].tmp w]
          puts -nonewline $file $text
          close $file
          file rename -force $copy.[pid].tmp $copy
        }
        set lib $copy
      }
      lappend files $lib
    }
  }
  return $files
}

# SRAM Liberty, a typical view that serves every corner
proc sram_libraries {} {
  return [list [asap7_macro_lib fakeram_256x64] [asap7_macro_lib fakeram7_128x64]]
}

# Read a SPEF, onto one instance when a path is given. The sign-off's
# extraction writes '|' as the divider when names hold a slash.
proc read_parasitics {spef {path ""}} {
  if {![file exists $spef]} {
    error "$spef does not exist"
  }
  set file [open $spef]
  set divider /
  while {[gets $file line] >= 0} {
    if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider]} break
    if {[string match *D_NET* $line]} break
  }
  close $file
  sta::set_path_divider $divider
  if {$path eq ""} {
    read_spef $spef
  } else {
    read_spef -path $path $spef
  }
  sta::set_path_divider /
}
