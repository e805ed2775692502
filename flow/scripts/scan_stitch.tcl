set block [ord::get_db_block]

# port at the root of a net, through buffers, inverters and clock gates
proc scan_root_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set inputs [list [$inst findITerm CLK]]
    } else {
      set inputs [lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
      }]
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

proc scan_first_stage {inst} {
  string match *.stage1* [string map {\\ {}} [$inst getName]]
}

# scan flops by clock domain
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  set clock [scan_root_port [[$inst findITerm CLK] getNet]]
  dict lappend domains $clock $inst
}
set planned [dict create {*}$::env(SCAN_DOMAINS)]
foreach clock [dict keys $domains] {
  if {![dict exists $planned $clock]} {
    error "scan_stitch: [llength [dict get $domains $clock]] scan flops on '$clock', which has no chains"
  }
}

# chains by location
# each domain is cut into bands of equal count from north to south, one chain
# a band, and each band is walked in columns, alternately down and up.
set column [expr {10 * [$block getDbUnitsPerMicron]}]
set chains {}
dict for {clock count} $planned {
  set flops {}
  foreach inst [dict get $domains $clock] {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set flops [lsort -integer -decreasing -index 1 $flops]
  set total [llength $flops]
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set walk {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop x y inst
      set strip [expr {$x / $column}]
      lappend walk [list $strip [expr {$strip % 2 ? $y : -$y}] $inst]
    }
    set walk [lsort -integer -index 0 [lsort -integer -index 1 $walk]]
    set order [lmap entry $walk {lindex $entry 2}]

    # a first stage at the end would drive scan_out straight from a
    # synchronizer, so it swaps places with the nearest flop before it.
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index >= 0 && [scan_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index < 0} {
      error "scan_stitch: band $band of $clock holds first stages only"
    }
    if {$index != $end} {
      set swap [lindex $order $index]
      lset order $index [lindex $order $end]
      lset order $end $swap
    }
    lappend chains $clock $order
  }
}

# stitching
# SDFH has QN only, so each stage inverts what it passes on. the chain file
# gives every flop's polarity against scan_in for the shift patterns.
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
set chain 0
set branch_changes 0
foreach {clock order} $chains {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set previous_clock ""
  set position 0
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      $si disconnect
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} {
      $qn connect [odb::dbNet_create $block "[$inst getName]_scan"]
    }
    set previous [$qn getNet]
    set clock_net [[$inst findITerm CLK] getNet]
    if {$previous_clock ne "" && $clock_net ne $previous_clock} {
      incr branch_changes
    }
    set previous_clock $clock_net
    puts $chain_file "$chain $position [expr {$position % 2}] [$inst getName]"
    incr position
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      set inst [$iterm getInst]
      if {[string match TIE* [[$inst getMaster] getName]]} {
        odb::dbInst_destroy $inst
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  puts "scan_stitch: chain $chain on $clock, [llength $order] flops"
  incr chain
}
close $chain_file

# scan enable
# every scan flop and every clock gate takes its test enable from scan_en,
# which also opens the gates in shift.
set scan_enable [[$block findBTerm scan_en] getNet]
set rewired 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  set se [$inst findITerm SE]
  if {[scan_root_port [$se getNet]] eq "scan_en"} continue
  if {[$se getNet] ne "NULL"} {
    $se disconnect
  }
  $se connect $scan_enable
  incr rewired
}

# no lockup latches are placed. chains never leave their domain, and within a
# domain the tree balances the gated branches, while the flow leaves scan_en
# free so that hold repair covers every shift path.
puts "scan_stitch: $chain chains, $branch_changes steps between gated branches, $rewired test enables connected"

# scan port buffers
# the flow buffers the ports before this hook runs, while the scan ports still
# had no loads, and the chains are then joined to the ports themselves. each
# scan and test port gets a buffer of its own here, placed at its pin, so that
# no port meets logic directly (sign-off's electrical check, run r06).
proc scan_port_location {bterm master} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  return [list $x $y]
}
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_in* $name] && ![string match scan_out* $name] && $name ne "test_mode"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set iterms [$net getITerms]
  if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq [$port_buffer getName]} continue
  set inst [odb::dbInst_create $block $port_buffer "scan_port_buf_$buffered"]
  set inner [odb::dbNet_create $block "scan_port_net_$buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    # port -> buffer -> every former load
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    # driver and any other loads -> buffer -> port alone
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $inner
    [$inst findITerm Y] connect $net
  }
  $inst setLocation {*}[scan_port_location $bterm $port_buffer]
  $inst setPlacementStatus PLACED
  incr buffered
}
global_connect
puts "scan_stitch: $buffered scan and test ports buffered"
