set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_ux [[$block getCoreArea] xMax]

# the cluster cells are placed here and fixed, because a placement region
# makes global placement diverge (GPL-0304)

# cluster members by lane
set clusters [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[(\d+)\][./]u_cluster[./](.*)$} [string map {\\ ""} [$inst getName]] -> lane leaf]} {
    dict lappend clusters $lane $inst
    if {[regexp {^u_clock_delay[./]u_(cell|delay)$} $leaf]} {
      $inst setDoNotTouch 1
    }
  }
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# port driven directly or through a chain of inverters and buffers
proc driven_port {inst} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [output_net $inst]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return $bterm
    }
    set next ""
    foreach iterm [$net getITerms] {
      set sink [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$sink getMaster] getName]]} {
        set next $sink
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
  return ""
}

proc pin_centre_y {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  expr {([$box yMin] + [$box yMax]) / 2}
}

proc row_at {block y} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y >= [$box yMin] && $y < [$box yMax] && [$box xMax] == [[$block getCoreArea] xMax]} {
      return $row
    }
  }
  return "NULL"
}

proc place_on_row {block inst y east_edge} {
  set row [row_at $block $y]
  set name [$row getName]
  if {[info exists ::lane_row_edge($name)] && $::lane_row_edge($name) < $east_edge} {
    set east_edge $::lane_row_edge($name)
  }
  set site_width [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set origin_x [[$row getBBox] xMin]
  set x [expr {$origin_x + (($east_edge - $width - $origin_x) / $site_width) * $site_width}]
  if {$x < $origin_x + [[$row getSite] getWidth] * 4} {
    utl::error FLW 923 "no room for [$inst getName] on row $name beside the east edge"
  }
  $inst setOrient [$row getOrient]
  $inst setLocation $x [[$row getBBox] yMin]
  $inst setPlacementStatus FIRM
  set ::lane_row_edge($name) $x
  return $x
}

# output flops on the rows of their pins, gate and delay cell on the row of
# the forwarded clock pin, clock enable flop on the row above
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set east_edge [expr {$core_ux - round(1.2 * $dbu)}]
dict for {lane members} $clusters {
  set clock_y ""
  foreach bterm [$block getBTerms] {
    if {[$bterm getName] eq "phy_lane${lane}_clk"} {
      set clock_y [pin_centre_y $bterm]
    }
  }
  if {$clock_y eq ""} {
    utl::error FLW 921 "lane $lane has no forwarded clock pin"
  }

  set others {}
  set placed_outputs 0
  set gate ""
  set delay ""
  foreach inst $members {
    set leaf [string map {\\ ""} [$inst getName]]
    if {[regexp {u_clock_delay[./]u_cell$} $leaf]} {
      set delay $inst
    } elseif {[regexp {u_clock_gate[./]u_icg$} $leaf]} {
      set gate $inst
    } elseif {[[$inst getMaster] isSequential] && [set port [driven_port $inst]] ne ""} {
      place_on_row $block $inst [pin_centre_y $port] $east_edge
      incr placed_outputs
    } else {
      lappend others $inst
    }
  }
  if {$gate eq "" || $delay eq ""} {
    utl::error FLW 922 "lane $lane has no forwarded-clock gate or delay cell"
  }
  set x [place_on_row $block $delay $clock_y $east_edge]
  place_on_row $block $gate $clock_y $x
  foreach inst $others {
    if {[[$inst getMaster] isSequential]} {
      place_on_row $block $inst [expr {$clock_y + $row_height}] $east_edge
    }
  }
  if {$placed_outputs != 17} {
    utl::error FLW 924 "lane $lane has $placed_outputs output flops traced to pins, not 17"
  }
  puts "lane $lane cluster: [llength $members] cells, fixed beside pin rows at [format %.2f [expr {$clock_y / double($dbu)}]] um"
}
