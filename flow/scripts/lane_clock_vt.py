#!/usr/bin/env python3
"""Threshold voltage of each lane's forwarded clock branch, by its window.

Each lane's forwarded clock leaves through a fixed delay, a hold buffer
(u_clock_delay.u_delay, HB1xp67) and the pin's buffer (u_clock_delay.u_cell,
BUFx4), which sets where the lane's data lie in the +/-40 ps window. The
delay was chosen on a trial tree; on a routed layout each lane's window sits
where its own wires put it, and no stage of the flow times the lane pins. So
after the threshold voltage stage, this step builds the four combinations of
the two cells in their own threshold (L) or in R (the same outline and pins,
slower), measures every lane's window in each of them at SS and at FF with
the clock check itself (check_clocks.tcl, one corner a session, func.sdc, the
layout's extraction), and gives each lane the combination whose smallest
margin over the two corners and the two sides is largest; a tie keeps fewer
R cells. The margins are those that the constraints judge: the late side is
the limit less the forwarded clocks' setup uncertainty less the latest
output's distance after its clock, the early side the limit less their hold
uncertainty less the earliest output's distance before it (sign-off's output
setup and hold slacks at the lane pins), with the uncertainties read from
the constraints. The clock check's margin alone, which counts no
uncertainty, would trade the constraints' hold margin for a centred window:
on r25's layout it put lane 1's earliest output 2.9 ps inside sign-off's
hold limit. Lanes are independent: a branch drives only its own pin. It
writes the chosen database and a table of every reading.
"""
import argparse
import itertools
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

CELLS = ("u_delay", "u_cell")
FLAVORS = ("L", "R")
LANES = (0, 1, 2, 3)
CORNERS = ("slow", "fast")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -(setup|hold) ([0-9.]+) \[get_clocks phy_lane\*_clk\]$")
WINDOW = re.compile(r"^clocks (slow|fast) func: lane ([0-3]) window\s+min ([-+][0-9.]+) max ([-+][0-9.]+) ps")


def run(command, env, log):
    with open(log, "w") as out:
        return subprocess.run(command, env=env, stdout=out, stderr=subprocess.STDOUT).returncode


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--db", required=True, help="database read (after the threshold voltage stage)")
    parser.add_argument("--spef", required=True, help="extraction of the database's wires")
    parser.add_argument("--sdc", required=True, help="the functional constraints")
    parser.add_argument("--variables", required=True, help="the flow's variables file")
    parser.add_argument("--scripts", required=True, help="the flow's own scripts folder")
    parser.add_argument("--work", required=True, help="folder for the variants and their logs")
    parser.add_argument("--output", required=True, help="database written")
    parser.add_argument("--table", required=True, help="table of the readings written")
    parser.add_argument("--limit", type=float, default=40.0, help="window limit, ps")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()

    uncertainty = {}
    with open(args.sdc) as text:
        for line in text:
            match = UNCERTAINTY.match(line.strip())
            if match:
                uncertainty[match.group(1)] = float(match.group(2))
    if sorted(uncertainty) != ["hold", "setup"]:
        sys.exit(f"lane_clock_vt: {args.sdc} sets no setup and hold uncertainty on phy_lane*_clk in the form read here")

    os.makedirs(args.work, exist_ok=True)
    swap_script = os.path.join(args.scripts, "diag_lane_clock_swap.tcl")
    check_script = os.path.join(args.scripts, "check_clocks.tcl")
    combos = list(itertools.product(FLAVORS, repeat=len(CELLS)))

    def variant(combo):
        name = "".join(combo)
        database = os.path.join(args.work, f"lane_clock_{name}.odb")
        swaps = " ".join(f"{lane}:{cell}:{flavor}" for lane in LANES for cell, flavor in zip(CELLS, combo))
        env = dict(os.environ, DB=args.db, SWAPS=swaps, OUT=database)
        if run(["openroad", "-no_init", "-exit", swap_script], env, os.path.join(args.work, f"swap_{name}.log")):
            sys.exit(f"lane_clock_vt: the swap for {name} failed, see {args.work}/swap_{name}.log")
        return database

    def measure(item):
        combo, corner, database = item
        name = "".join(combo)
        log = os.path.join(args.work, f"check_{name}_{corner}.log")
        env = dict(os.environ, FLOW_VARIABLES=args.variables, CLOCK_CORNER=corner, CLOCK_MODE="func",
                   CLOCK_DB=database, CLOCK_SPEF=args.spef, CLOCK_SDC=args.sdc,
                   CORE_SKEW_LIMIT_PS="80", CORE_INSERTION_LIMIT_PS="350", LANE_INSERTION_LIMIT_PS="350",
                   LANE_WINDOW_LIMIT_PS=str(args.limit), LANE_SPREAD_LIMIT_PS="150")
        # the check exits 1 on a figure over its limit, which a variant may
        # have; every lane's window line must still be there
        run(["openroad", "-no_init", "-exit", check_script], env, log)
        found = {}
        with open(log) as text:
            for line in text:
                match = WINDOW.match(line)
                if match and match.group(1) == corner:
                    found[int(match.group(2))] = (float(match.group(3)), float(match.group(4)))
        if sorted(found) != list(LANES):
            sys.exit(f"lane_clock_vt: {log} gives the windows of lanes {sorted(found)}, not 0 to 3")
        return (combo, corner), found

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        databases = dict(zip(combos, pool.map(variant, combos)))
        items = [(combo, corner, databases[combo]) for combo in combos for corner in CORNERS]
        readings = dict(pool.map(measure, items))

    def margin(low, high):
        return min(args.limit - uncertainty["setup"] - high, low + args.limit - uncertainty["hold"])

    chosen = {}
    rows = []
    for lane in LANES:
        best = None
        for combo in combos:
            margins = [margin(*readings[(combo, corner)][lane]) for corner in CORNERS]
            score = (min(margins), -combo.count("R"))
            rows.append((lane, combo, [readings[(combo, corner)][lane] for corner in CORNERS], margins))
            if best is None or score > best[0]:
                best = (score, combo)
        chosen[lane] = best[1]

    with open(args.table, "w") as out:
        out.write("# generated by flow/scripts/lane_clock_vt.py: each lane's window (min, max, ps) and margin\n")
        out.write("# for each threshold of its forwarded clock's delay cell and pin buffer, at SS and FF; a margin\n")
        out.write(f"# counts the constraints' uncertainty of the forwarded clocks (setup {uncertainty['setup']:g} ps,"
                  f" hold {uncertainty['hold']:g} ps) inside the +/-{args.limit:g} ps window\n")
        out.write("lane delay cell  ss_min  ss_max ss_margin  ff_min  ff_max ff_margin chosen\n")
        for lane, combo, windows, margins in rows:
            out.write(f"{lane:4d} {combo[0]:>5s} {combo[1]:>4s} {windows[0][0]:+7.1f} {windows[0][1]:+7.1f} {margins[0]:9.1f}"
                      f" {windows[1][0]:+7.1f} {windows[1][1]:+7.1f} {margins[1]:9.1f} {'yes' if chosen[lane] == combo else ''}\n")

    swaps = " ".join(f"{lane}:{cell}:{flavor}" for lane in LANES for cell, flavor in zip(CELLS, chosen[lane]))
    env = dict(os.environ, DB=args.db, SWAPS=swaps, OUT=args.output)
    if run(["openroad", "-no_init", "-exit", swap_script], env, os.path.join(args.work, "swap_chosen.log")):
        sys.exit(f"lane_clock_vt: the chosen swap failed, see {args.work}/swap_chosen.log")
    for lane in LANES:
        combo = chosen[lane]
        margins = [margin(*readings[(combo, corner)][lane]) for corner in CORNERS]
        print(f"lane_clock_vt: lane {lane}: delay cell {combo[0]}, pin buffer {combo[1]}, "
              f"margin {margins[0]:.1f} ps at SS and {margins[1]:.1f} ps at FF")
    for combo, database in databases.items():
        os.remove(database)


if __name__ == "__main__":
    main()
