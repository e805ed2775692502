# the die of a layout against the outline fixed at RTL freeze: origin at
# (0, 0), width and height equal to the outline's to the database unit.
# prints OUTLINE PASS or OUTLINE FAIL with each difference.
foreach name {OUTLINE_DB OUTLINE_WIDTH_UM OUTLINE_HEIGHT_UM} {
  if {![info exists ::env($name)]} {
    puts "check_outline: $name is not set"
    puts "OUTLINE FAIL"
    exit 1
  }
}
if {![file exists $::env(OUTLINE_DB)]} {
  puts "check_outline: missing database $::env(OUTLINE_DB)"
  puts "OUTLINE FAIL"
  exit 1
}
read_db $::env(OUTLINE_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
  return [expr {$value / double($::dbu)}]
}
set width [um [$die dx]]
set height [um [$die dy]]
puts [format "check_outline: %s" $::env(OUTLINE_DB)]
puts [format "die        (%.3f, %.3f) to (%.3f, %.3f) um, %.3f x %.3f um, %.1f um2" \
  [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]] $width $height [expr {$width * $height}]]
puts [format "core       (%.3f, %.3f) to (%.3f, %.3f) um, %.3f x %.3f um" \
  [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]] [um [$core dx]] [um [$core dy]]]
puts [format "outline    %.3f x %.3f um, %.1f um2" $::env(OUTLINE_WIDTH_UM) $::env(OUTLINE_HEIGHT_UM) \
  [expr {$::env(OUTLINE_WIDTH_UM) * $::env(OUTLINE_HEIGHT_UM)}]]

set failures {}
if {[$die xMin] != 0 || [$die yMin] != 0} {
  lappend failures "the die's origin is not at (0, 0)"
}
foreach {figure value limit} [list width [$die dx] $::env(OUTLINE_WIDTH_UM) height [$die dy] $::env(OUTLINE_HEIGHT_UM)] {
  set expected [expr {round($limit * $dbu)}]
  if {$value != $expected} {
    lappend failures [format "die %s %.3f um, the outline's is %.3f um" $figure [um $value] $limit]
  }
}
foreach failure $failures {
  puts "check_outline: $failure"
}
if {[llength $failures]} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
