set block [ord::get_db_block]

# SLVT, barred from the tree by the pre hook, is allowed again for timing
# repair
unset_dont_use $::slvt_cells

# root buffers
# the port is driven by a weak outside buffer, so the builder's root buffer
# goes beside the pin and drives the long wire to the middle of the tree
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach port {core_clk lane_clk apb_clk} {
  set box [[$block findBTerm $port] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 3 * $dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - $dbu)}]
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set root [$iterm getInst]
    if {[string match BUF* [[$root getMaster] getName]] && [$root getPlacementStatus] ne "FIRM"} {
      $root setLocation $x $y
      utl::info FLW 930 "[$root getName] moved beside $port"
    }
  }
}

# register file clocks
# each pin goes onto the leaf net of its slice's tree whose buffer is
# closest, so the register files are clocked with the slice's own flops
proc leaf_nets {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set is_leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [$iterm getIoType] ne "INPUT"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set is_leaf 1
      }
    }
    if {$is_leaf && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return "NULL"
}

foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin_name]
  set pin_box [$iterm getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best "NULL"
  set best_distance 0
  foreach net [leaf_nets [$block findNet $root_name]] {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set location [[$driver getInst] getLocation]
    set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::warn FLW 932 "no leaf net under $root_name for $inst_name/$pin_name, pin left on its root net"
    $iterm connect [$block findNet $root_name]
    continue
  }
  # a register file's clock pin loads 25 fF, as much as forty flops, so the
  # pins of one macro get a leaf buffer of their own, beside the chosen
  # leaf's buffer and fed from the same net. on the leaf itself they slowed
  # its flops' clock to 100 ps of slew at TT (run r08, limit 60 ps).
  set leaf_buffer [[net_driver $best] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  if {![string match BUF* [[$leaf_buffer getMaster] getName]] || $feed eq "NULL"} {
    $iterm connect $best
    utl::info FLW 933 "$inst_name/$pin_name on [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its buffer"
    continue
  }
  set key "$inst_name [$best getName]"
  if {![info exists ::sram_leaf($key)]} {
    set index [array size ::sram_leaf]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] "sram_clock_buf_$index"]
    set net [odb::dbNet_create $block "sram_clock_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    lassign [$leaf_buffer getLocation] x y
    $buffer setLocation [expr {($x + $pin_x) / 2}] $y
    $buffer setPlacementStatus PLACED
    set ::sram_leaf($key) $net
  }
  $iterm connect $::sram_leaf($key)
  utl::info FLW 933 "$inst_name/$pin_name on [$::sram_leaf($key) getName], fed beside [$best getName], [format %.1f [expr {$best_distance / double([$block getDbUnitsPerMicron])}]] um from its buffer"
}

# forwarded lane clocks
# each lane's gate is moved onto the leaf net that holds most of its own
# output flops, and the lane's output flops on other leaves join it, so the
# forwarded clock and all of its data leave from the same tree node. the
# timer credits the clock path that a flop shares with its forwarded clock
# once (common path pessimism removal); a flop on another leaf shares only
# the level above, and in r25 lane 0's data[15] (the only one of its lane
# on lane 1's leaf) got 6.2 ps less of that credit than the other sixteen at
# SS and set the lane's latest output, +25.0 ps against +20.7 ps for the
# rest. each lane's output flops sit in the lane's cluster beside its pins,
# so the leaf's wire grows by one cluster's height at most.
foreach lane {0 1 2 3} {
  set counts [dict create]
  set lane_flops {}
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^gen_lane\\\[$lane\\\]\[./\]u_cluster\[./\](data\\\[\\d+\\\]_reg|hs_req_reg)\$" $name]} {
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
        dict incr counts [[$clock getNet] getName]
        lappend lane_flops $clock
      }
    }
  }
  set gate [$block findInst "gen_lane\\\[$lane\\\].u_cluster.u_clock_gate.u_icg"]
  if {$gate eq "NULL" || [dict size $counts] == 0} {
    utl::warn FLW 934 "lane $lane gate or output flops not found, gate left on its net"
    continue
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf_net [$block findNet $leaf]
  set clock [$gate findITerm CLK]
  $clock connect $leaf_net
  set moved 0
  foreach flop_clock $lane_flops {
    if {[$flop_clock getNet] ne $leaf_net} {
      $flop_clock disconnect
      $flop_clock connect $leaf_net
      incr moved
    }
  }
  if {$moved + [dict get $counts $leaf] != 17} {
    utl::error FLW 983 "lane $lane: [expr {$moved + [dict get $counts $leaf]}] output flops on $leaf, not 17"
  }
  utl::info FLW 935 "lane $lane gate on $leaf, $moved of its 17 output flops moved onto it"
}

# the gates and delay cells set the window at the lane pins, so timing
# repair leaves them and the pin nets as they are
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {[regexp {^gen_lane\[\d+\][./]u_cluster[./]u_clock_(gate[./]u_icg|delay[./]u_(cell|delay))$} $name]} {
    $inst setDoNotTouch 1
  }
}
foreach bterm [$block getBTerms] {
  if {[string match phy_lane* [$bterm getName]] && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# long leaves
# a leaf buffer whose registers spread far gives the far ones a slow edge:
# in r14 one packet unit leaf drove 11 registers over 28 x 55 um, 83.5 ps at
# SS on the estimate and 89.7 ps at TT routed, against sign-off's 60 ps. the
# buffer of such a leaf is copied for each part of its sinks within 30 um,
# each copy on the same input net, so the registers keep their level count.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set long_leaves [dict create]
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] {
  set slew [get_property $pin slew_max_rise]
  if {[string is double -strict $slew] && $slew > $::env(CLOCK_LEAF_SLEW)} {
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    if {[llength $driver] == 1 && [string match BUF* [get_property [get_cells -of_objects $driver] ref_name]]} {
      dict set long_leaves [get_full_name [get_nets -of_objects $pin]] [get_full_name [get_cells -of_objects $driver]]
    }
  }
}
set leaf_copies 0
dict for {net_name driver_name} $long_leaves {
  set net [$block findNet $net_name]
  set driver [$block findInst $driver_name]
  set parts [split_sinks [net_sinks $net] 1000000 [expr {30 * [$block getDbUnitsPerMicron]}]]
  set input [[$driver findITerm A] getNet]
  set index 0
  foreach part [lrange $parts 1 end] {
    incr index
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_part$index"]
    set part_net [odb::dbNet_create $block "[$net getName]_part$index"]
    $part_net setSigType CLOCK
    [$copy findITerm A] connect $input
    [$copy findITerm Y] connect $part_net
    foreach iterm $part {
      $iterm disconnect
      $iterm connect $part_net
    }
    $copy setLocation {*}[free_point {*}[centroid $part]]
    $copy setPlacementStatus PLACED
    incr leaf_copies
  }
  lassign [centroid [lindex $parts 0]] x y
  $driver setLocation {*}[free_point $x $y]
}
utl::info FLW 946 "[dict size $long_leaves] leaf nets with a register clock slew over $::env(CLOCK_LEAF_SLEW) ps, $leaf_copies leaf buffer copies added"

# tree buffer sizing
# the builder sizes every tree buffer alike (BUFx24 for all 510 of r23), so
# the ungated core_clk tree, which reaches only 122 registers and the gates
# of the configuration banks but toggles at 850 MHz in panel self-refresh,
# took 0.57 of the 1.29 mW of idle standard-cell power in r21 with 44
# buffers. the buffers of the trees named in CLOCK_SIZING_TREES (ungated:
# from the ungated buffer beside the pin; gated: below the first-level
# gates) are sized, the deepest first, to the smallest buffer of
# CLOCK_SIZING_CELLS that keeps the slews of its output net under
# CLOCK_SIZING_SLEW ps and lets no register or register file clock pin below
# it arrive later than the median core_clk register or its own arrival
# before sizing, whichever is later, on the estimate. a slew rule alone let
# chains of BUFx2 on the ungated tree's long one-fanout levels take its
# registers from 364.7 to 522.7 ps (trial on r23's placement). a register
# that arrives earlier than the median may so arrive later, which the
# latency pads below then need less of.
proc clock_cell {inst} {
  regexp {^(BUF|INV|ICG)} [[$inst getMaster] getName]
}

proc tree_buffers {nets} {
  set order {}
  set pending [lmap net $nets {list $net 1}]
  while {[llength $pending] > 0} {
    lassign [lindex $pending 0] net depth
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm getIoType] ne "INPUT" || [$inst isDoNotTouch] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
        continue
      }
      set output [[$inst findITerm Y] getNet]
      if {$output eq "NULL"} {
        continue
      }
      lappend order [list $inst $depth]
      lappend pending [list $output [expr {$depth + 1}]]
    }
  }
  return $order
}

# clock pins of registers and register files below a net, through buffers,
# inverters and gates
proc sink_pins {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set pin_name [[$iterm getMTerm] getName]
      if {[clock_cell $inst]} {
        if {$pin_name in {A CLK}} {
          set output [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
          if {[$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && $pin_name eq "CLK" || [[$inst getMaster] isBlock] && $pin_name in {rclk wclk}} {
        lappend pins [get_pins [$inst getName]/$pin_name]
      }
    }
  }
  return $pins
}

proc pin_arrival {pin} {
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
}

proc worst_tree_slew {inst} {
  set worst 0
  set net [get_nets -of_objects [get_pins [$inst getName]/Y]]
  foreach pin [get_pins -of_objects $net] {
    foreach property {slew_max_rise slew_max_fall} {
      set slew [get_property $pin $property]
      if {[string is double -strict $slew] && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set sizing_buffers {}
foreach tree $::env(CLOCK_SIZING_TREES) {
  switch $tree {
    ungated {
      set start [list [$block findNet core_clk_ungated]]
      lappend sizing_buffers [list [$block findInst core_clk_ungated_buf] 0]
    }
    gated {
      set start [lmap gate $::first_level {[$gate findITerm GCLK] getNet}]
    }
    default {
      error "CLOCK_SIZING_TREES: no tree $tree"
    }
  }
  lappend sizing_buffers {*}[tree_buffers $start]
}
# with both corners read, a name gives one cell of each corner's library,
# and replace_cell takes one
set ::sizing_cells [lmap name $::env(CLOCK_SIZING_CELLS) {lindex [get_lib_cells $name] 0}]

proc median_core_arrival {} {
  set arrivals {}
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] >= 0} {
      lappend arrivals [pin_arrival $pin]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [lindex $arrivals [expr {[llength $arrivals] / 2}]]
}

# a resized cell loses its nets' estimated wires until the next estimate,
# which read a leaf 150 ps early (trial on r23's tree), so the buffers of
# one depth try a size together, the deepest depth first, and each try is
# judged on a new estimate. a buffer that fails tries the next size up.
proc size_clock_buffers {entries label} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set target [median_core_arrival]
  set limits [dict create]
  set originals [dict create]
  foreach entry $entries {
    lassign $entry inst depth
    dict set originals $inst [[$inst getMaster] getName]
    set sinks {}
    foreach pin [sink_pins [[$inst findITerm Y] getNet]] {
      lappend sinks [list $pin [expr {max([pin_arrival $pin], $target) + 1.0}]]
    }
    dict set limits $inst $sinks
  }
  set depths [lsort -integer -decreasing -unique [lmap entry $entries {lindex $entry 1}]]
  set estimates 0
  foreach depth $depths {
    set pending [dict create]
    foreach entry $entries {
      if {[lindex $entry 1] == $depth} {
        dict set pending [lindex $entry 0] 0
      }
    }
    while {[dict size $pending] > 0} {
      dict for {inst index} $pending {
        replace_cell [get_cells [$inst getName]] [lindex $::sizing_cells $index]
      }
      estimate_parasitics -placement
      incr estimates
      dict for {inst index} $pending {
        set ok [expr {[worst_tree_slew $inst] <= $::env(CLOCK_SIZING_SLEW)}]
        if {$ok} {
          foreach sink [dict get $limits $inst] {
            lassign $sink pin limit
            if {[pin_arrival $pin] > $limit} {
              set ok 0
              break
            }
          }
        }
        if {$ok} {
          dict unset pending $inst
        } elseif {$index + 1 < [llength $::sizing_cells] && [get_name [lindex $::sizing_cells $index]] ne [dict get $originals $inst]} {
          dict set pending $inst [expr {$index + 1}]
        } else {
          replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells [dict get $originals $inst]] 0]
          dict unset pending $inst
        }
      }
    }
  }
  estimate_parasitics -placement
  set resized [dict create]
  dict for {inst original} $originals {
    set master [[$inst getMaster] getName]
    if {$master ne $original} {
      dict incr resized "$original to $master"
    }
  }
  utl::info FLW 947 "[llength $entries] $label sized against a median arrival of [format %.1f $target] ps in $estimates estimates: [join [lmap {kind count} $resized {format "%d %s" $count $kind}] {, }]"
}
size_clock_buffers $sizing_buffers "buffers of the $::env(CLOCK_SIZING_TREES) trees"

# latency balancing
# the builder balances each tree on its own, so registers on the root trees
# and on short branches of the gated trees arrive early against those behind
# the second-level gates. each leaf net that drives registers and arrives more
# than 30 ps before the median register gets a buffer chain in front of them.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc core_leaf_pins {} {
  set leaves [dict create]
  foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDF* || ref_name =~ DFF*"] -filter "name == CLK"] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} {
      continue
    }
    dict lappend leaves [get_full_name [get_nets -of_objects $pin]] $pin
  }
  return $leaves
}

proc late_arrival {pins} {
  set late 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF" && $arrival > $late} {
      set late $arrival
    }
  }
  return $late
}

proc leaf_driver {pin} {
  return [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
}

set arrivals {}
dict for {net pins} [core_leaf_pins] {
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "INF"} {
      lappend arrivals $arrival
    }
  }
}
set arrivals [lsort -real $arrivals]
set target [lindex $arrivals [expr {[llength $arrivals] / 2}]]
utl::info FLW 937 "[llength $arrivals] core_clk registers, median arrival [format %.1f $target] ps"

set padded 0
set stages 0
foreach pass {1 2} {
  dict for {net pins} [core_leaf_pins] {
    set driver [leaf_driver [lindex $pins 0]]
    if {[llength $driver] != 1} {
      continue
    }
    set deficit [expr {$target - [late_arrival $pins]}]
    if {$deficit < 30} {
      continue
    }
    set count [expr {max(1, int($deficit / 25))}]
    set loads $pins
    if {[string match ICG* [get_property [get_cells -of_objects $driver] ref_name]]} {
      # a gate's registers are padded ahead of the gate
      set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "name == CLK"]
      incr padded
    } elseif {[string match latency_pad* [get_full_name [get_cells -of_objects $driver]]]} {
      set loads [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
    } else {
      insert_buffer -load_pins $loads -buffer_cell BUFx12_ASAP7_75t_L -buffer_name latency_pad
      set loads [get_pins -of_objects [get_cells -of_objects [leaf_driver [lindex $pins 0]]] -filter "direction == input"]
      incr padded
      incr count -1
    }
    for {set i 0} {$i < $count} {incr i} {
      insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name latency_pad
      set loads [get_pins -of_objects [get_cells -of_objects [leaf_driver [lindex $loads 0]]] -filter "direction == input"]
      incr stages
    }
  }
  estimate_parasitics -placement
}
set arrivals {}
dict for {net pins} [core_leaf_pins] {
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_max_rise]
  }
}
set arrivals [lsort -real $arrivals]
set count [llength $arrivals]
utl::info FLW 938 "$padded leaf nets padded, $stages delay buffers. core_clk arrivals [join [lmap share {0 0.01 0.5 0.99 1} {format %.1f [lindex $arrivals [expr {min($count - 1, int($share * $count))}]]}] " / "] ps (min, 1%, median, 99%, max)"

# the pads that drive registers were sized for the tree before the pads
# (BUFx12), and are sized again like the tree's buffers
set pad_entries {}
foreach inst [$block getInsts] {
  if {[string match latency_pad* [$inst getName]] && [[$inst getMaster] getName] ne [get_name [lindex $::sizing_cells 0]]} {
    lappend pad_entries [list $inst 1]
  }
}
if {[llength $pad_entries]} {
  size_clock_buffers $pad_entries "latency pads"
}

# scan order
# the chains were stitched after global placement, before the tree had
# leaves, so most steps joined flops on different leaf nets and lost their
# common clock path. they are stitched again along the leaves here, ahead of
# hold repair.
source [file join [file dirname [info script]] scan_order.tcl]

# lane scan branches
# each lane output flop's QN drives its pin's inverter and the next flop of
# the lane_clk scan chain, which since the order above may sit in another
# lane's cluster: in r19 lane 1's data[15] reached a buffer 24 um away, the
# QN carried 6.4 fF (1.6 fF where the branch was short) and took 73 ps
# (53 ps), and the data of lanes 1 to 3 came 9 to 11 ps over their window at
# SS. the flow times no lane pin, so nothing else shields the QN. each such
# branch gets a buffer beside its flop, marked dont_touch, so that the QN
# drives two cell inputs and a short wire whatever the chain's route.
proc lane_pin_path {inst} {
  # an inverter or buffer that leads to a lane pin through at most three more
  for {set depth 0} {$depth < 4} {incr depth} {
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net "NULL"
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      return 0
    }
    foreach bterm [$net getBTerms] {
      # a lane pin, not the scan output that ends the lane_clk chain
      return [regexp {^phy_lane[0-3]_(data\[[0-9]+\]|hs_req)$} [$bterm getName]]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "" || [llength [$net getITerms]] != 2} {
      return 0
    }
    set inst $next
  }
  return 0
}
# the scan order changed nets after the last estimate, and insert_buffer
# stops on stale parasitics (EST-0104 in the second start of r20)
estimate_parasitics -placement
set lane_flops 0
set lane_branches 0
foreach inst [$block getInsts] {
  if {![regexp {^gen_lane\[[0-3]\][./]u_cluster[./]} [string map {\\ ""} [$inst getName]]] || ![[$inst getMaster] isSequential]} {
    continue
  }
  set qn [$inst findITerm QN]
  if {$qn eq "NULL" || [$qn getNet] eq "NULL"} {
    continue
  }
  set pin_path ""
  set branch {}
  foreach iterm [[$qn getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {$pin_path eq "" && [lane_pin_path [$iterm getInst]]} {
      set pin_path [$iterm getInst]
    } else {
      lappend branch "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  if {$pin_path eq ""} {
    continue
  }
  incr lane_flops
  if {[llength $branch] == 0} {
    continue
  }
  # the timer's pins of the branch, found from the flop's own QN pin, since
  # the sinks' names need not match as patterns
  set qn_pin [get_pins -quiet [$inst getName]/QN]
  set loads {}
  if {[llength $qn_pin] == 1} {
    foreach pin [get_pins -of_objects [get_nets -of_objects $qn_pin] -filter "direction == input"] {
      if {[[[sta::sta_to_db_pin $pin] getInst] getName] ne [$pin_path getName]} {
        lappend loads $pin
      }
    }
  }
  if {[llength $loads] != [llength $branch]} {
    utl::error FLW 968 "[$inst getName]: [llength $branch] scan branch pins, [llength $loads] found by the timer"
  }
  insert_buffer -load_pins $loads -buffer_cell BUFx2_ASAP7_75t_L -buffer_name lane_scan_branch
  set buffer [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]]]
  if {$buffer eq "NULL" || ![string match lane_scan_branch* [$buffer getName]]} {
    utl::error FLW 969 "[$inst getName]: no scan branch buffer after insert_buffer"
  }
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  $buffer setDoNotTouch 1
  incr lane_branches
}
if {$lane_flops != 68} {
  utl::error FLW 967 "$lane_flops lane output flops found, not 68"
}
utl::info FLW 971 "$lane_flops lane output flops, $lane_branches scan branches buffered beside their flop"

# trunk rule
# every core_clk net that feeds only buffers and gates, from the pin down to
# the gated trees' leaf buffers, is routed at double spacing, which cuts the
# coupling to its neighbours. the kit's width tables have no double width
# (M4 and M5 allow 0.024 and 0.120 um, M6 and M7 0.032 and 0.160 um), and a
# 0.048 um rule left 585 rect-only violations on M5 after eight iterations of
# the detailed route (r17), so the width stays the default. the leaf nets
# keep the default rule, since their pins sit in dense rows, and so do the
# ungated tree, which runs in panel self-refresh, and the other clocks,
# whose insertion has room.
create_ndr -name clock_trunk -width {M5 0.024 M6 0.032 M7 0.032} -spacing {M5 0.048 M6 0.064 M7 0.064}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
set pending [list [[$block findBTerm core_clk] getNet]]
set seen [dict create core_clk_ungated 1]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set outputs {}
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output "NULL"
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set output [$other getNet]
      }
    }
    if {[string match BUF* $master] && $output ne "NULL"} {
      lappend outputs $output
    } elseif {[lsearch -exact $::first_level $inst] >= 0 && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend outputs $output
    } else {
      set trunk 0
    }
  }
  if {$trunk && [llength $outputs] > 0} {
    $net setNonDefaultRule $trunk_rule
    incr trunks
    lappend pending {*}$outputs
  }
}
utl::info FLW 944 "$trunks clock trunk nets at double spacing"

# constraints with the tree built
# the port budgets count from the mean clock arrival of the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
# the lane pins are judged with one corner loaded, so they are taken out of
# this two-corner repair. the generated lane clocks mix corners here and
# read hold misses of about -170 ps and setup misses of about -100 ps that
# the held pin nets cannot repair, and with the lane pins as its worst
# endpoints the setup repair left a first-level gate's enable at -44 ps
# (r14's placement).
set_false_path -hold -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]
set_false_path -setup -to [get_ports {phy_lane*_data* phy_lane*_hs_req}]
estimate_parasitics -placement

# slew and load
# the tree moves and resizes the clock gates, which stretches the nets of
# their test enables. run r06 read 0.387 ns against 0.32 ns on 58 of them
# after routing: their buffer sat 50 um from its far loads, and the routed
# wire took a 99 ps slew at its output to 371 ps there, while the estimate of
# the global routes saw nothing over. data nets are repaired here with a
# margin for the routes and no wire longer than 40 um.
# repair_design buffers a net's loads in groups and stops (RSZ-3006) where a
# group holds a dont_touch cell's pin: in r25's placement the scan enable net
# of lane 1's forwarded clock gate needed a buffer ahead of the gate. the
# lane gates are released for this repair alone, with their clock outputs
# held, so that a buffer may go ahead of their enables and nothing else of
# theirs changes.
set lane_gates {}
foreach inst [$block getInsts] {
  if {[regexp {^gen_lane\[\d+\][./]u_cluster[./]u_clock_gate[./]u_icg$} [string map {\\ ""} [$inst getName]]] && [$inst isDoNotTouch]} {
    set output [[$inst findITerm GCLK] getNet]
    lappend lane_gates [list $inst $output [$output isDoNotTouch]]
    $output setDoNotTouch 1
    $inst setDoNotTouch 0
  }
}
repair_design -slew_margin 20 -cap_margin 10 -max_wire_length 40
foreach entry $lane_gates {
  lassign $entry inst output held
  $inst setDoNotTouch 1
  $output setDoNotTouch $held
}
utl::info FLW 948 "[llength $lane_gates] lane clock gates released for the slew and load repair, held again"

# setup and hold at both corners
# hold is repaired with the kit's delay cells, which the platform's dont-use
# list bars with every *xp* cell: at FF with 1 fF of load HB4xp67 gives
# 35.5 ps for the area of a BUFx4, BUFx2 13.3 ps for 70% of it, so the
# resizer, which takes the buffer of the most hold delay per area, needs
# about a third of the cells (r21: 7,722 BUFx2). each ps of hold costs the
# same at SS with either (61.8 against 22.2 ps). the cells are barred again
# after the repair.
repair_timing_helper -setup -max_buffer_percent 25
set hold_cells [get_lib_cells $::env(HOLD_DELAY_CELLS)]
unset_dont_use $hold_cells
repair_timing_helper -hold -max_buffer_percent 25
set_dont_use $hold_cells
report_worst_slack -max
report_worst_slack -min

# hold left by the resizer
# the endpoints that its repair leaves under the margin get buffer chains at
# their own pins, so that hold is met before routing and the ECO stage after
# routing has tens of cells to place, not thousands (run r08: 2,281). a
# chain may fall short where its buffers are faster than planned, so the
# endpoints are read again, up to three passes (one pass left 210 endpoints
# at -21.5 ps on r08's placement).
source [file join [file dirname [info script]] hold_mend.tcl]
for {set pass 1} {$pass <= 3} {incr pass} {
  lassign [mend_hold $::env(HOLD_SLACK_MARGIN)] misses mended
  utl::info FLW 939 "pass $pass: $misses hold endpoints under the margin after repair, $mended mended with buffer chains"
  estimate_parasitics -placement
  if {$mended == 0} {
    break
  }
}
report_worst_slack -min

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
