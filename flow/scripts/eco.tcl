source $::env(FLOW_VARIABLES)
source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco_repairs.tcl]
source [file join [file dirname [info script]] slew_split.tcl]

# the ECO stage: the last check and repairs on the routed and filled
# database, in a session of its own. the route stage has already run its own
# repair rounds in the router's session (route_eco.tcl), so this stage
# normally finds nothing to repair: it sets the lane pin cells' type (below)
# and writes the database.
load_design $::env(ECO_INPUT) 5_1_grt.sdc
eco_constraints
source $::env(FASTROUTE_TCL)
set_thread_count $::env(NUM_CORES)

set block [ord::get_db_block]

# lane pin cells
# the lane windows (each lane's outputs against its forwarded clock at the
# pins, +/-40 ps) depend on the cell types between the output flops and the
# pins, and the flow times no lane pin (see eco_constraints), so those cells
# kept whatever type the placement's buffering gave them. r14 met the window
# with every pin buffer in SLVT, which the tree stage's two-corner setup
# repair had chosen while it still repaired the lane pins; with the lane pins
# set aside there, the release run of 8b06d3e kept them in LVT and sign-off
# read lane 1's data 11.9 ps over the window at SS. every inverter and
# buffer from a lane output flop to its pin is set here to the SLVT cell of
# the same size, whose layout has the same outline and pins, so no wire
# changes, and is marked dont_touch.
proc lane_pin_cells {block} {
  set cells {}
  set ports 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^phy_lane[0-3]_(data\[[0-9]+\]|hs_req)$} [$bterm getName]]} {
      continue
    }
    incr ports
    set net [$bterm getNet]
    set reached 0
    for {set depth 0} {$depth < 4} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq ""} {
        break
      }
      set master [[$driver getMaster] getName]
      if {[[$driver getMaster] isSequential]} {
        set reached 1
        break
      }
      if {![regexp {^(INV|BUF)} $master]} {
        break
      }
      lappend cells $driver
      set input ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
        }
      }
      set net [$input getNet]
    }
    if {!$reached} {
      utl::error FLW 963 "[$bterm getName] is not driven from a flop through inverters and buffers"
    }
  }
  if {$ports != 68} {
    utl::error FLW 964 "$ports lane output pins found, not 68"
  }
  return $cells
}
set db [ord::get_db]
set swapped 0
set lane_cells [lane_pin_cells $block]
foreach inst $lane_cells {
  set master [$inst getMaster]
  set name [$master getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $name -> base flavor]} {
    utl::error FLW 965 "[$inst getName]: no flavor in $name"
  }
  if {$flavor ne "SL"} {
    set target [$db findMaster ${base}_ASAP7_75t_SL]
    if {$target eq "NULL" || [$target getWidth] != [$master getWidth] || [$target getHeight] != [$master getHeight]} {
      utl::error FLW 966 "[$inst getName]: no SLVT cell of the same outline as $name"
    }
    $inst swapMaster $target
    incr swapped
  }
  $inst setDoNotTouch 1
}
utl::info FLW 962 "[llength $lane_cells] lane pin cells, $swapped set to SLVT, all dont_touch"
# parasitics extracted from the routed database in a session of its own
# (eco_extract.tcl, run by make before this script). they are read after the
# swap above: the swapped cells' pins are those of the old ones, so the
# extraction stands for them, and the resizer stops on a cell changed after
# the parasitics were read (EST-0104, inconsistent parasitics state)
eco_parasitics $::env(ECO_SPEF)
global_route -start_incremental
# repairs only where the extraction shows a miss: the setup repair's trial
# moves that it takes back leave their nets without wires, which a session
# that read the routed database cannot route again on the existing wires
if {[eco_misses]} {
  set changed [eco_repair 10 8]
  set changed [concat $changed [split_slew_nets]]
} else {
  set changed {}
  utl::info FLW 954 "no setup, hold or slew miss on the extraction: nothing to repair"
}

if {[llength $changed] > 0} {
  # the database is filled: the new cells need the fillers' room, and
  # filler_placement below fills again
  remove_fillers
  eco_legalize $changed
  # reroute the touched nets
  foreach inst $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
        }
      }
    }
  }
  global_route -end_incremental

  # the detailed route starts from no wires. in a session that reads a
  # routed database, the router stopped on DRT-1231 (a pin without access
  # point) at or in its third iteration every time: in the ECOs of r06 and
  # r08, in both rounds of r09 (about 2,500 cells changed), with every other
  # net's wires fixed, and in r11 with 16 cells changed, on a flop's scan
  # enable; its first iteration there read about 1,500 M1 and 1,700 M2
  # spacing violations on wires that its own route had left clean. the
  # routes from no wires of r06, r08, r11 and r12 ended with no violation,
  # so every signal wire is destroyed here and the nets are routed again on
  # their guides, which the incremental global route has brought up to date
  # for the touched nets. this costs a full detailed route (2 h 31 min in
  # r12); the route stage's own repair rounds are there to leave this
  # stage nothing to change.
  set freed 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  utl::info FLW 956 "wires of $freed nets destroyed, the detailed route starts from no wires"
  if {[catch {detailed_route {*}[eco_route_args $::env(REPORTS_DIR)/5_4_eco_drc.rpt]} message]} {
    error "ECO detailed route failed: $message"
  }
  check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log
}
filler_placement $::env(FILL_CELLS)
global_connect
# global_connect leaves the supply pins of dont_touch cells open, and the
# tree stage's lane scan branch buffers are dont_touch from their start, so
# sign-off's grid check found their 136 supply pins on no net (r20). every
# open supply pin is tied to its supply here; the rails already reach them.
set supplies [dict create POWER [$block findNet VDD] GROUND [$block findNet VSS]]
set tied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {[dict exists $supplies $type] && [$iterm getNet] eq "NULL"} {
      # the database refuses a connection to a dont_touch cell
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm connect [dict get $supplies $type]
      $inst setDoNotTouch $kept
      incr tied
    }
  }
}
utl::info FLW 972 "$tied open supply pins tied to their supply"
check_placement
write_db $::env(ECO_OUTPUT)

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
