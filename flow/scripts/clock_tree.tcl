set block [ord::get_db_block]

# clock wires
# the platform estimates clock nets at 51 ohm/um, while the tree is routed
# on M5 at 19 ohm/um, so the builder would otherwise overbuffer every level
set_wire_rc -clock -layer M5

# register file clocks
# the builder would give the register files a macro tree of their own next
# to the second-level gates. their clock pins are taken off the tree here and
# put back on a leaf net of their slice's tree in the post hook.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [regexp {^[rw]clk$} [[$iterm getMTerm] getName]]} {
      lappend ::sram_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
    }
  }
}
utl::info FLW 931 "[llength $::sram_clock_pins] register file clock pins held off the tree"

# roots
# the tree starts at each clock port. the builder puts its root buffer at
# the middle of the sinks, so the post hook moves it beside the pin.
set ::clock_roots {}
foreach port {core_clk lane_clk apb_clk} {
  lappend ::clock_roots [[$block findBTerm $port] getNet]
}

# gates
# the rtl's gates (one per slice, packet unit, lane fifo sides, register
# file) get a tree each. the gates that synthesis adds below them drive
# their registers directly, because a tree under each of the 480 of them
# padded every branch to the deepest one. a gate whose registers are many or
# spread out still gets a tree. the gates that drive directly become the
# largest gate of the kit: as ICGx3 their 25 registers read up to 93 ps of
# clock slew at TT after routing (run r06, limit 60 ps). as ICGx8DC, the
# gates whose registers spread over 27 to 30 um still read up to 104 ps
# after routing (run r08: 96 of the 114 pins that an own read at TT found
# over 60 ps), so a gate whose registers spread over more than 20 um gets a
# tree.
proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [expr {([lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc clock_gate_output {inst} {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    return "NULL"
  }
  return [[$inst findITerm GCLK] getNet]
}

set tree_nets $::clock_roots
set pending $::clock_roots
set direct_gates 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set output [clock_gate_output $inst]
    if {$output eq "NULL" || [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set name [string map {\\ ""} [$inst getName]]
    if {[string match gen_lane* $name]} {
      continue
    }
    set fanout [llength [$output getITerms]]
    if {[regexp {u_[a-z_]*gate[./]u_icg$} $name] || $fanout > 40 || [half_perimeter $output] > 20} {
      lappend tree_nets $output
      lappend pending $output
    } else {
      $inst swapMaster [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
      incr direct_gates
    }
  }
}
utl::info FLW 936 "[llength $tree_nets] clock nets get a tree, $direct_gates gates drive their registers directly"

set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) \
  -clk_nets [join [lmap net $tree_nets {$net getName}] " "]]
