set block [ord::get_db_block]
set failures {}

proc plain_name {inst} {
  string map {\\ {}} [$inst getName]
}

# port at the root of a net, through buffers, inverters and clock gates
proc root_port {net} {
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

# scan inputs and scan_out ports that a net reaches, through buffers and
# inverters, each with the number of inversions on the way
proc scan_loads {net} {
  set found {}
  set pending [list [list $net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry net inversions
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $inversions]
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$inversions + [string match INV* $master]}]]
          }
        }
      }
    }
  }
  return $found
}

# flops
set flops {}
set unchained_found {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF)} $master]} continue
  set unchained 0
  foreach pattern $::env(SCAN_UNCHAINED) {
    if {[string match $pattern [plain_name $inst]]} {
      set unchained 1
      dict set unchained_found $pattern 1
    }
  }
  if {$unchained} continue
  if {![string match SDF* $master]} {
    lappend failures "[plain_name $inst] is a $master, not a scan flop"
    continue
  }
  dict set flops $inst 0
}
foreach pattern $::env(SCAN_UNCHAINED) {
  if {![dict exists $unchained_found $pattern]} {
    lappend failures "SCAN_UNCHAINED entry $pattern matches no flop"
  }
}

# chains from scan_in to scan_out
set chain 0
set lengths {}
set traced {}
foreach {clock count} $::env(SCAN_DOMAINS) {
  for {set index 0} {$index < $count} {incr index} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    set loads [scan_loads [$port getNet]]
    set length 0
    set last ""
    set inversions 0
    while {[llength $loads] == 1 && ![string match scan_out* [lindex $loads 0 0]]} {
      lassign [lindex $loads 0] inst path_inversions
      set inversions [expr {($inversions + $path_inversions) % 2}]
      if {![dict exists $flops $inst]} {
        lappend failures "chain $chain reaches [plain_name $inst], which is no chained scan flop"
        break
      }
      if {[dict get $flops $inst]} {
        lappend failures "chain $chain passes [plain_name $inst] twice"
        break
      }
      dict set flops $inst 1
      set domain [root_port [[$inst findITerm CLK] getNet]]
      if {$domain ne $clock} {
        lappend failures "chain $chain on $clock holds [plain_name $inst] on '$domain'"
      }
      dict lappend traced $chain [list [$inst getName] $inversions]
      set last $inst
      incr length
      # SDFH passes its scan input on inverted, through QN
      set inversions [expr {1 - $inversions}]
      set loads [scan_loads [[$inst findITerm QN] getNet]]
    }
    if {[lmap load $loads {lindex $load 0}] ne [list "scan_out\[$chain\]"]} {
      lappend failures "chain $chain stops after $length flops at '[lmap load $loads {
        set load [lindex $load 0]
        if {[string match scan_out* $load]} { set load } else { plain_name $load }
      }]' instead of scan_out\[$chain\]"
    }
    if {$last ne "" && [string match *.stage1* [plain_name $last]]} {
      lappend failures "chain $chain ends on the first stage [plain_name $last]"
    }
    puts "check_scan: chain $chain on $clock, $length flops"
    dict lappend lengths $clock $length
    incr chain
  }
}

# chain file
# the shift simulation takes each flop's place and polarity from this file,
# so with SCAN_CHAIN_FILE set every line must match the chain as traced
if {[info exists ::env(SCAN_CHAIN_FILE)]} {
  set file_rows {}
  if {[catch {open $::env(SCAN_CHAIN_FILE)} channel]} {
    lappend failures "chain file $::env(SCAN_CHAIN_FILE) cannot be read"
  } else {
    while {[gets $channel line] >= 0} {
      # the hand-off copy of the file carries comment lines
      if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
      if {[scan $line "%d %d %d %s" file_chain position polarity name] != 4} {
        lappend failures "chain file line '$line' is not 'chain position polarity instance'"
        continue
      }
      dict lappend file_rows $file_chain [list $position $polarity $name]
    }
    close $channel
  }
  for {set index 0} {$index < $chain} {incr index} {
    set rows [expr {[dict exists $file_rows $index] ? [dict get $file_rows $index] : {}}]
    set flops_traced [expr {[dict exists $traced $index] ? [dict get $traced $index] : {}}]
    if {[llength $rows] != [llength $flops_traced]} {
      lappend failures "chain file gives chain $index [llength $rows] flops, the database [llength $flops_traced]"
    }
    set position 0
    foreach row $rows flop $flops_traced {
      if {$row eq "" || $flop eq ""} break
      lassign $row file_position polarity name
      lassign $flop traced_name inversions
      if {$file_position != $position} {
        lappend failures "chain file gives position $file_position at line $position of chain $index"
      } elseif {$name ne $traced_name} {
        lappend failures "chain $index position $position: the file names [string map {\\ {}} $name], the database [string map {\\ {}} $traced_name]"
      } elseif {$polarity != $position % 2 || $polarity != $inversions} {
        lappend failures "chain $index position $position: polarity $polarity in the file, $inversions as traced from scan_in"
      }
      incr position
    }
  }
  foreach file_chain [dict keys $file_rows] {
    if {$file_chain < 0 || $file_chain >= $chain} {
      lappend failures "chain file names chain $file_chain, beyond the $chain chains"
    }
  }
}

# balance within each domain
dict for {clock counts} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts]}]
  if {$spread > 1} {
    lappend failures "chains on $clock differ by $spread flops ($counts)"
  }
}

# flops on no chain
set missing [lmap inst [dict keys [dict filter $flops value 0]] { plain_name $inst }]
if {[llength $missing]} {
  lappend failures "[llength $missing] scan flops are on no chain, for example [lrange $missing 0 4]"
}

# test enables
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match SDF* $master] && ![string match ICG* $master]} continue
  if {[root_port [[$inst findITerm SE] getNet]] ne "scan_en"} {
    lappend failures "[plain_name $inst] ($master) has SE from elsewhere than scan_en"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "check_scan: FAIL $failure"
}
if {[llength $failures] > 20} {
  puts "check_scan: [expr {[llength $failures] - 20}] more failures"
}
if {[llength $failures]} {
  exit 1
}
puts "check_scan: passed, [dict size $flops] scan flops on $chain chains[expr {[info exists ::env(SCAN_CHAIN_FILE)] ? ", as the chain file gives them" : ""}]"
