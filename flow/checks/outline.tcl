# Outline of the top

source flow/checks/targets.tcl

set database $::env(CHECK_DATABASE)
puts "outline: reading $database"
read_db $database
set block [ord::get_db_block]

set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]
set height [ord::dbu_to_microns [$die dy]]
if {$width <= 0 || $height <= 0} {
  error "$database has no die area"
}
set ratio [expr {$width / $height}]

puts [format "FIGURE outline_ratio %.4f" $ratio]
set ok [expr {$ratio >= $outline_ratio_min && $ratio <= $outline_ratio_max}]
puts [format "%s outline: die %.3f x %.3f um, width over height %.3f, target %.2f to %.2f" \
  [expr {$ok ? "PASS" : "FAIL"}] $width $height $ratio $outline_ratio_min $outline_ratio_max]
if {!$ok} {
  exit 1
}
