# canonical text of a stage's database: its DEF and its global route guides
read_db $::env(DUMP_DB)
write_def $::env(DUMP_OUT).def

set channel [open $::env(DUMP_OUT).guides w]
set nets [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [[ord::get_db_block] getNets]]
foreach net $nets {
  set rows {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend rows "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  if {[llength $rows] > 0} {
    puts $channel "[$net getName] [lsort $rows]"
  }
}
close $channel
