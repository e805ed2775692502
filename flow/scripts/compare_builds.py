#!/usr/bin/env python3
"""Compares two builds of the flow stage by stage.

Each stage's database is dumped as DEF and global route guides
(stage_dump.tcl) and compared as text; the GDS, the netlist and the SPEF are
compared as the view manifest hashes them (the GDS and SPEF without their
dates of writing). The first stage that
differs is named, with the nets whose wiring differs there.
"""
import argparse
import concurrent.futures
import hashlib
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import view_manifest

STAGES = ["2_floorplan", "3_3_place_gp", "3_place", "4_cts", "5_1_grt", "5_2_route_eco1",
          "5_2_route_eco2", "5_3_fillcell", "5_route", "6_final"]
DUMP = os.path.join(os.path.dirname(os.path.abspath(__file__)), "stage_dump.tcl")


def dump(database, output):
    environment = dict(os.environ, DUMP_DB=database, DUMP_OUT=output)
    result = subprocess.run(["openroad", "-no_init", "-exit", "-threads", "1", DUMP],
                            env=environment, capture_output=True, text=True)
    for suffix in (".def", ".guides"):
        if result.returncode != 0 or not os.path.isfile(output + suffix):
            raise RuntimeError(f"dump of {database} failed:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return output


def file_hash(path, skip=None):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if skip and skip.match(line):
                continue
            sha.update(line)
    return sha.hexdigest()


def def_nets(path):
    nets, name, inside = {}, None, False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if not inside:
                continue
            if text.startswith("- "):
                name = text.split()[1]
                nets[name] = []
            elif name is not None:
                nets[name].append(text.replace("+ ROUTED", "NEW").rstrip(" ;"))
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("first", help="results folder of the first build")
    parser.add_argument("second", help="results folder of the second build")
    parser.add_argument("--work", required=True, help="folder for the dumps")
    parser.add_argument("--jobs", type=int, default=2)
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)

    stages = []
    for stage in STAGES:
        present = [os.path.isfile(os.path.join(folder, stage + ".odb")) for folder in (args.first, args.second)]
        if present == [True, True]:
            stages.append(stage)
        elif any(present):
            print(f"{stage}: only one build has it")
            stages.append(None)
    if not stages or None in stages:
        print("BUILDS DIFFER: the builds do not hold the same stages")
        return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for stage in stages:
            for index, folder in enumerate((args.first, args.second)):
                output = os.path.join(args.work, f"{stage}.{index}")
                jobs[(stage, index)] = pool.submit(dump, os.path.join(folder, stage + ".odb"), output)
        for job in jobs.values():
            job.result()

    first_difference = None
    for stage in stages:
        parts = []
        for suffix in (".def", ".guides"):
            hashes = [file_hash(os.path.join(args.work, f"{stage}.{index}{suffix}")) for index in (0, 1)]
            parts.append("equal" if hashes[0] == hashes[1] else "differs")
        line = f"{stage:16s} DEF {parts[0]:8s} guides {parts[1]}"
        if "differs" in parts:
            first = def_nets(os.path.join(args.work, f"{stage}.0.def"))
            second = def_nets(os.path.join(args.work, f"{stage}.1.def"))
            wired = sorted(name for name in set(first) | set(second)
                           if sorted(first.get(name, [])) != sorted(second.get(name, [])))
            ordered = sum(1 for name in set(first) & set(second)
                          if first[name] != second[name] and sorted(first[name]) == sorted(second[name]))
            line += f"; {len(wired)} nets wired differently, {ordered} in another order only"
            if wired:
                line += " (" + ", ".join(wired[:8]) + (", ..." if len(wired) > 8 else "") + ")"
            first_difference = first_difference or stage
        print(line)

    for name in ("6_final.gds", "6_final.v", "6_final.spef"):
        paths = [os.path.join(folder, name) for folder in (args.first, args.second)]
        if not all(os.path.isfile(path) for path in paths):
            print(f"{name:16s} missing in a build")
            first_difference = first_difference or name
            continue
        equal = view_manifest.digest(paths[0]) == view_manifest.digest(paths[1])
        note = "" if name.endswith(".v") else " (dates of writing left out)"
        print(f"{name:16s} {'equal' if equal else 'differs'}{note}")
        if not equal:
            first_difference = first_difference or name

    if first_difference:
        print(f"BUILDS DIFFER: first at {first_difference}")
        return 1
    print("BUILDS EQUAL: every stage's DEF and guides, the GDS, the netlist and the SPEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
