# SLVT share of both levels and of the whole engine

source flow/checks/targets.tcl

# Count the standard cells of one database and the SLVT ones among them.
# Fill, taps, decaps and macros are no logic cells and stay out.
proc count_cells {path} {
  puts "slvt: reading $path"
  if {![file exists $path]} {
    error "$path does not exist"
  }
  set database [odb::dbDatabase_create]
  odb::read_db $database $path
  set chip [$database getChip]
  if {$chip eq "NULL"} {
    error "$path holds no design"
  }
  set block [$chip getBlock]
  set cells 0
  set slvt 0
  set skipped 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
      incr skipped
      continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
  if {$cells == 0} {
    error "$path holds no standard cell"
  }
  puts "slvt: [$block getName] has $cells standard cells, $slvt SLVT, $skipped fill, tap, decap and macro instances left out"
  return [list [$block getName] $cells $slvt]
}

set failed 0
proc judge {label cells slvt} {
  global failed slvt_share_max
  set share [expr {100.0 * $slvt / $cells}]
  set ok [expr {$share <= $slvt_share_max}]
  if {!$ok} {
    incr failed
  }
  puts [format "%s slvt %s: %d of %d cells, %.2f%%, at most %.0f%%" \
    [expr {$ok ? "PASS" : "FAIL"}] $label $slvt $cells $share $slvt_share_max]
  puts [format "FIGURE slvt_%s_pct %.2f" $label $share]
}

lassign [count_cells $::env(TILE_DATABASE)] tile_name tile_cells tile_slvt
lassign [count_cells $::env(TOP_DATABASE)] top_name top_cells top_slvt
if {$tile_name ne "eis_tile" || $top_name ne "eis_top"} {
  error "expected the databases of eis_tile and eis_top, got $tile_name and $top_name"
}

# The top's count covers its own cells; the engine counts eight tiles
judge eis_tile $tile_cells $tile_slvt
judge eis_top $top_cells $top_slvt
judge engine [expr {8 * $tile_cells + $top_cells}] [expr {8 * $tile_slvt + $top_slvt}]

if {$failed} {
  exit 1
}
