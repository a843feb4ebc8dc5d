#!/usr/bin/env python3
"""Static IR drop of the flat hierarchy, both levels' grids in one solve from the taps."""

import argparse
import csv
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import ir_hierarchy

RAILS = {"VDD": "power", "VSS": "ground"}
MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]


RUNNING = []


def fail(message):
    for process in RUNNING:
        if process.poll() is None:
            process.kill()
    print(f"ir flat: FAIL: {message}")
    sys.exit(1)


def start(command, log, env=None):
    stream = open(log, "w")
    process = subprocess.Popen(command, stdout=stream, stderr=subprocess.STDOUT, env={**os.environ, **(env or {})})
    RUNNING.append(process)
    return process, stream, time.time()


def finish(job, log, timeout):
    """Waits for one session and gives its seconds and peak memory in MB."""
    process, stream, began = job
    deadline = began + timeout
    while True:
        pid, status, usage = os.wait4(process.pid, os.WNOHANG)
        if pid:
            break
        if time.time() > deadline:
            process.kill()
            os.wait4(process.pid, 0)
            stream.close()
            fail(f"{shlex.join(process.args)} timed out after {timeout} s, see {log}")
        time.sleep(0.5)
    stream.close()
    text = Path(log).read_text(errors="replace")
    # The merge gives its own reason before it stops.
    for line in text.splitlines():
        if line.startswith("ir flat: FAIL: "):
            fail(line.split("FAIL: ", 1)[1])
    code = os.waitstatus_to_exitcode(status)
    if code != 0:
        fail(f"{shlex.join(process.args)} exited with {code}, see {log}")
    return time.time() - began, usage.ru_maxrss / 1024, text


def lef_views(partition_lef):
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "lef"
    srams = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"
    lefs = [platform / "sg13g2_tech.lef", platform / "sg13g2_stdcell.lef"]
    for name in MACROS:
        lefs.append(platform / f"{name}.lef" if (platform / f"{name}.lef").is_file() else srams / f"{name}.lef")
    lefs.append(Path(partition_lef))
    for lef in lefs:
        if not lef.is_file():
            fail(f"{lef} is missing")
    return [str(lef) for lef in lefs]


def taps_of(config):
    try:
        sources = tomllib.loads(Path(config).read_text())["power"]["sources"]
    except (OSError, tomllib.TOMLDecodeError, KeyError) as error:
        fail(f"{config} gives no power sources ({error})")
    for net in RAILS:
        if not sources.get(net):
            fail(f"{config} gives no sources of {net}")
        for source in sources[net]:
            if len(source) != 3 or not isinstance(source[0], str):
                fail(f"{config}: source {source} of {net} is not [layer, x, y]")
    return {net: sources[net] for net in RAILS}


def scale_power(raw, scaled, target_w):
    rows = []
    with open(raw) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            try:
                name, watts = fields[0], float(fields[1])
            except (IndexError, ValueError):
                fail(f"{raw}:{number}: unreadable line {line.strip()!r}")
            if len(fields) != 2:
                fail(f"{raw}:{number}: unreadable line {line.strip()!r}")
            # The diodes' leakage comes out a few pW below zero.
            if watts < 0:
                if watts < -1e-9:
                    fail(f"{raw}:{number}: {name} draws {watts} W")
                watts = 0.0
            rows.append((name, watts))
    total = sum(watts for _, watts in rows)
    if not rows or total <= 0:
        fail(f"{raw} gives no power")
    factor = target_w / total
    with open(scaled, "w") as stream:
        for name, watts in rows:
            stream.write(f"{name} {watts * factor:.6e}\n")
    return len(rows), total, factor


def virus_power(report, activity, activity_digest):
    """Total of the virus run in mW, from the summary of a passing virus power run with this activity."""
    path = Path(report)
    if not path.is_file():
        fail(f"{report} is missing; run the virus power check first")
    try:
        summary = json.loads(path.read_text())
        run = summary["runs"]["virus"]
        total_mw = float(run["total_mw"])
        digest = run["activity_sha256"]
        result = summary["result"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{report} gives no virus power ({type(error).__name__}: {error})")
    if result != "PASS":
        fail(f"{report} is of a virus power run that did not pass")
    if not 0 < total_mw < 1e4:
        fail(f"{report} gives a virus power of {total_mw} mW")
    if digest != activity_digest:
        fail(f"{activity} is not the activity of the virus run in {report}")
    return total_mw


def worst_node(path, net, supply):
    if not path.is_file():
        fail(f"{path} is missing")
    ideal = supply if RAILS[net] == "power" else 0.0
    worst = None
    count = 0
    with open(path) as stream:
        reader = csv.DictReader(stream)
        for number, row in enumerate(reader, 2):
            try:
                drop = abs(float(row["Voltage"]) - ideal)
                x = float(row["X location"])
                y = float(row["Y location"])
                name = row["Instance"].replace("\\", "")
            except (KeyError, TypeError, ValueError, AttributeError):
                fail(f"{path}:{number}: unreadable row")
            if drop > 0.1 * supply:
                fail(f"{path}:{number}: {drop * 1e3:.1f} mV of drop; was the solve at another supply?")
            count += 1
            if worst is None or drop > worst[1]:
                worst = (name, drop, x, y)
    if not count:
        fail(f"{path} has no rows")
    return worst, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 2 -exit",
                        help="timer session that annotates the activity and gives each cell's power")
    parser.add_argument("--solver", default="openroad -exit -no_init -no_splash",
                        help="OpenROAD session for the merge (in Python) and the solve")
    parser.add_argument("--threads", type=int, default=4, help="threads of both solves together")
    parser.add_argument("--virus-power-report", default="build/hier_checks/virus_power/virus_power.json",
                        help="summary of the virus power run whose activity is scaled")
    parser.add_argument("--scale", type=float, default=1.25, help="current over the virus run's")
    parser.add_argument("--activity", default="build/hier_checks/virus_power/virus.activity")
    parser.add_argument("--top", default="build/ste_top", help="folder of the top's final files")
    parser.add_argument("--partition", default="build/ste_partition")
    parser.add_argument("--sdc", default="constraints/ste_top_func.sdc")
    parser.add_argument("--config", default="signoff/ste_top_125.toml", help="sign-off configuration with the taps")
    parser.add_argument("--top-run", default="build/signoff/ste_top_125", help="top's sign-off run, for the summed figure")
    parser.add_argument("--partition-run", default="build/signoff/ste_partition_125")
    parser.add_argument("--supply", type=float, default=1.2)
    parser.add_argument("--limit-pct", type=float, default=2.0)
    parser.add_argument("--out", default="build/hier_checks/ir_flat")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # Old results go first, so that no map is drawn from an older solve.
    for stale in ["flat.odb", "cells.power", "cells_run.power", "flat.json"] + [f"{net}.voltage.csv" for net in RAILS]:
        (out / stale).unlink(missing_ok=True)
    top, partition = Path(args.top), Path(args.partition)
    inputs = [top / "final.def", top / "final.v", top / "final.spef", partition / "final.def", partition / "final.v",
              partition / "final.spef", Path(args.sdc), Path(args.activity), Path(args.config)]
    for name in inputs:
        if not name.is_file():
            fail(f"{name} is missing")
    lefs = lef_views(partition / "views" / "ste_partition.lef")
    taps = taps_of(args.config)
    (out / "taps.json").write_text(json.dumps(taps))

    activity = Path(args.activity).read_bytes()
    nets = len(activity.splitlines())
    digest = hashlib.sha256(activity).hexdigest()
    print(f"ir flat: activity {args.activity}, {nets} nets, sha256 {digest[:12]}")
    virus_mw = virus_power(args.virus_power_report, args.activity, digest)
    target_w = virus_mw * args.scale / 1e3
    print(f"ir flat: virus power {virus_mw:.2f} mW ({args.virus_power_report}), times {args.scale}: "
          f"{1e3 * target_w:.1f} mW")
    report = Path(args.top_run) / "report.json"
    try:
        signoff_mw = float(json.loads(report.read_text())["figures"]["power_mw"])
        print(f"ir flat: the top's sign-off run gives {signoff_mw:.1f} mW ({report})")
    except (OSError, ValueError, KeyError, TypeError):
        fail(f"{report} gives no power_mw")

    # flat database
    script = Path(__file__).resolve().parent
    flat_db = out / "flat.odb"
    merge_job = start(shlex.split(args.solver) + ["-threads", "1", "-python", str(script / "ir_flat_merge.py"),
                                                   "--lefs", *lefs, "--top-def", str(top / "final.def"),
                                                   "--partition-def", str(partition / "final.def"),
                                                   "--taps", str(out / "taps.json"), "--out", str(flat_db)],
                      out / "merge.log")
    seconds, memory, log = finish(merge_job, out / "merge.log", 1800)
    copied = re.search(r"^ir flat: copied (.*)$", log, re.M)
    held = re.search(r"^ir flat: flat database holds (\d+) cells", log, re.M)
    if not copied or not held or not flat_db.is_file():
        fail(f"the merge gave no database, see {out / 'merge.log'}")
    size_mb = flat_db.stat().st_size / 1e6
    print(f"ir flat: merge {seconds:.0f} s, {memory:.0f} MB: {copied.group(1)}; {held.group(1)} cells, "
          f"{flat_db} {size_mb:.0f} MB")

    # cell power
    power_env = dict(
        MACROS=" ".join(MACROS), TOP="ste_top", BLOCK="ste_partition",
        TOP_NETLIST=str(top / "final.v"), BLOCK_NETLIST=str(partition / "final.v"),
        TOP_SPEF=str(top / "final.spef"), BLOCK_SPEF=str(partition / "final.spef"),
        SDC=args.sdc, ACTIVITY=args.activity, POWER_OUT=str(out / "cells_run.power"),
    )
    power_job = start(shlex.split(args.timer) + [str(script / "ir_flat_power.tcl")], out / "power.log", power_env)
    seconds, memory, log = finish(power_job, out / "power.log", 1800)
    found = re.search(r"^flat power: (\d+) of (\d+) nets of the run found", log, re.M)
    cells = re.search(r"^flat power: (\d+) cells, total (\S+) W", log, re.M)
    if not found or not cells:
        fail(f"the power session gave no result, see {out / 'power.log'}")
    print(f"ir flat: power session {seconds:.0f} s, {memory:.0f} MB: {found.group(1)} of {found.group(2)} nets "
          f"of the run annotated, {cells.group(1)} cells, {1e3 * float(cells.group(2)):.1f} mW")
    count, total, factor = scale_power(out / "cells_run.power", out / "cells.power", target_w)
    print(f"ir flat: the run's {1e3 * total:.1f} mW on {count} cells scaled by {factor:.4f}")

    # one solve a rail
    jobs = {}
    threads = max(1, args.threads // len(RAILS))
    for net in RAILS:
        env = dict(IR_NET=net, IR_SUPPLY=str(args.supply), FLAT_DB=str(flat_db), CELL_POWER=str(out / "cells.power"),
                   IR_OUT=str(out))
        jobs[net] = start(shlex.split(args.solver) + ["-threads", str(threads), str(script / "ir_flat.tcl")],
                          out / f"{net}.log", env)
    failed = []
    results = {}
    for net, job in jobs.items():
        seconds, memory, log = finish(job, out / f"{net}.log", 3600)
        given = re.search(r"^ir flat: power on (\d+) cells, (\d+) named cells not found, total (\S+) W", log, re.M)
        if not given or f"ir flat: solved {net}" not in log:
            fail(f"the {net} solve gave no result, see {out / (net + '.log')}")
        if int(given.group(2)):
            fail(f"the {net} solve found no cell for {given.group(2)} of the power list's names, see {out / (net + '.log')}")
        if abs(float(given.group(3)) - target_w) > 1e-3 * target_w:
            fail(f"the {net} solve drew {1e3 * float(given.group(3)):.2f} mW, not {1e3 * target_w:.2f} mW")
        if f"All shapes on net {net} are connected" not in log:
            fail(f"the grid of {net} is not connected throughout, see {out / (net + '.log')}")
        (name, drop, x, y), nodes = worst_node(out / f"{net}.voltage.csv", net, args.supply)
        level = name.split("/")[0] if "/" in name else "the top's own logic"
        pct = 100 * drop / args.supply
        results[net] = dict(instance=name, level=level, x=x, y=y, drop_mv=1e3 * drop, drop_pct=pct,
                            seconds=round(seconds), memory_mb=round(memory), nodes=nodes)
        print(f"ir flat: {net} solve {seconds:.0f} s, {memory:.0f} MB, {nodes} cell pins")
        if pct > args.limit_pct:
            failed.append(f"{net} {pct:.3f}% ({1e3 * drop:.2f} mV) at {name} ({x:.2f}, {y:.2f}), above {args.limit_pct}%")

    # the summed figure beside it
    instances = [f"u_partition_{k}" for k in range(4)]
    summed = {}
    for net in RAILS:
        try:
            places = ir_hierarchy.hierarchy_nodes(args.top_run, args.partition_run, instances, net, args.supply,
                                                  args.scale)
        except SystemExit:
            fail("the summed figure could not be made from the sign-off runs")
        summed[net] = max(places, key=lambda place: place["pct"])

    print(f"{'rail':5} {'flat %':>7} {'flat mV':>8} {'where (flat)':46} {'summed %':>9} {'where (summed)':30}")
    for net in RAILS:
        flat, sum_place = results[net], summed[net]
        print(f"{net:5} {flat['drop_pct']:7.3f} {flat['drop_mv']:8.2f} "
              f"{(flat['instance'] + ' (%.1f, %.1f)' % (flat['x'], flat['y']))[:46]:46} "
              f"{sum_place['pct']:9.3f} {sum_place['place'][:30]:30}")
    (out / "flat.json").write_text(json.dumps(dict(
        virus_mw=virus_mw, virus_power_report=args.virus_power_report, scale=args.scale, total_mw=1e3 * target_w,
        limit_pct=args.limit_pct,
        database_mb=round(size_mb), cells=int(held.group(1)), rails=results,
        summed={net: dict(place=place["place"], pct=place["pct"]) for net, place in summed.items()}), indent=1))
    if failed:
        fail("; ".join(failed))
    print(f"ir flat: PASS at {1e3 * target_w:.1f} mW")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, KeyError) as error:
        fail(f"stopped on {type(error).__name__}: {error}")
