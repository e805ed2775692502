set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# cell and macro area
# scan replacement runs after the floorplan, so each plain flop counts at the area of its scan twin
set twins [dict create {*}$::env(SCAN_FLOP_MAP)]
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set slice_indices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^gen_slice\[(\d+)\]} $name -> slice]} {
    lappend slice_indices $slice
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set area_master $master
  if {[regexp {^(DFF\w+?)(_ASAP7_75t_\w+)$} [$master getName] -> base flavor] && [dict exists $twins $base]} {
    set twin [$db findMaster [dict get $twins $base]$flavor]
    if {$twin ne "NULL"} {
      set area_master $twin
    }
    incr flop_count
  }
  set cell_area [expr {$cell_area + [$area_master getWidth] * [$area_master getHeight] / double($dbu * $dbu)}]
}
set slices [llength [lsort -unique -integer $slice_indices]]

# outline
# solved for a 2:3 die whose core, one margin in, holds cells and macros at the target utilization
foreach lib [$db getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]
set margin [expr {4 * $row_height}]
set utilization [expr {$::env(FLOORPLAN_UTILIZATION) / 100.0}]
set aspect $::env(FLOORPLAN_ASPECT_RATIO)
set core_target [expr {($cell_area + $macro_area) / $utilization}]

set a $aspect
set b [expr {-2.0 * $margin * (1.0 + $aspect)}]
set c [expr {4.0 * $margin * $margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

set core_width [expr {round(($die_width - 2 * $margin) / $site_width) * $site_width}]
set core_height [expr {round(($aspect * $die_width - 2 * $margin) / (2 * $row_height)) * 2 * $row_height}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
puts "floorplan: at [format %.0f [expr {100 * $utilization}]]% and 1:$aspect the area would give a die of [format %.3f $die_width] x [format %.3f $die_height] um"

# the die itself is the outline fixed at RTL freeze, which the locked goal
# bounds; the utilization above only gives the report. the core is one
# margin in and must hold whole sites and pairs of rows
set die_width $::env(FLOORPLAN_DIE_WIDTH)
set die_height $::env(FLOORPLAN_DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set sites [expr {$core_width / $site_width}]
set row_pairs [expr {$core_height / (2 * $row_height)}]
if {abs($sites - round($sites)) > 1e-6 || abs($row_pairs - round($row_pairs)) > 1e-6} {
  utl::error FLW 986 "die $die_width x $die_height um: its core, $margin um in, holds [format %.4f $sites] sites and [format %.4f $row_pairs] pairs of rows"
}

# read by ORFS after this hook
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

# slice bands
set north_strip $::env(NORTH_STRIP_HEIGHT)
set band_height [expr {($core_height - $north_strip) / $slices}]

puts "floorplan: $flop_count flops, cell area [format %.1f $cell_area] um2 with scan flops, macro area [format %.1f $macro_area] um2"
puts "floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um, die [format %.3f $die_width] x [format %.3f $die_height] um"
puts "floorplan: utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]%, width to height [format %.4f [expr {$die_width / $die_height}]]"
puts "floorplan: $slices slice bands of [format %.2f $band_height] um below a north strip of $north_strip um, east strip $::env(EAST_STRIP_WIDTH) um"
