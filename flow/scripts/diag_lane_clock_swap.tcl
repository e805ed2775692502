# diagnosis: the forwarded clock branch of given lanes in another threshold
# voltage, on a copy of a final database, for make check-clocks to measure the
# lane windows (CLOCK_DB). the cells keep their outline and pins, so the
# extraction of the final layout stands. SWAPS lists lane:cell:flavor items,
# cell being u_delay (the HB1xp67) or u_cell (the pin's BUFx4), flavor L, SL
# or R; DB is the database read, OUT the one written. not a flow stage.
read_db $::env(DB)
set db [ord::get_db]
set block [ord::get_db_block]
foreach item $::env(SWAPS) {
  lassign [split $item :] lane cell flavor
  set inst [$block findInst "gen_lane\\\[$lane\\\].u_cluster.u_clock_delay.$cell"]
  if {$inst eq "NULL"} {
    error "no forwarded clock cell $cell in lane $lane"
  }
  set master [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$flavor" target]} {
    error "[$inst getName]: no flavor in $master"
  }
  set target_master [$db findMaster $target]
  if {$target_master eq "NULL"} {
    error "no master $target"
  }
  $inst setDoNotTouch 0
  $inst swapMaster $target_master
  $inst setDoNotTouch 1
  puts "diag_lane_clock_swap: [$inst getName] $master -> $target"
}
write_db $::env(OUT)
