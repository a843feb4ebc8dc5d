#!/usr/bin/env python3
"""Timing of the scan capture mode on each level and flat across the hierarchy."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

PARTITION_MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]
TOP_MACROS = ["RM_IHPSG13_1P_512x64_c2_bm_bist"] + PARTITION_MACROS
VIEW_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}
SCOPES = ["partition", "top", "flat"]

# Both checks are judged at each corner, and the worst paths listed where
# each is tightest.
LISTED = {"slow": "setup", "fast": "hold"}


def fail(message):
    print(f"capture timing: FAIL: {message}")
    sys.exit(1)


def session(timer, env, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(timer) + ["scripts/capture_timing.tcl"], env={**os.environ, **env},
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"the session timed out after {timeout} s, see {log}")
    text = Path(log).read_text()
    unmatched = re.findall(r"^capture: unmatched (.*)$", text, re.M)
    if unmatched:
        fail(f"a constraint matches nothing: {unmatched[0]}, see {log}")
    if status != 0:
        fail(f"the session exited with {status}, see {log}")
    return text


def scope_env(args, scope, corner):
    view = VIEW_CORNERS[corner]
    if scope == "partition":
        return {"DESIGN": "ste_partition", "BLOCK": "", "NETLISTS": args.partition_netlist, "BLOCK_VIEWS": "",
                "MACROS": " ".join(PARTITION_MACROS), "SPEF": args.partition_spef.format(corner=corner),
                "SDC": args.partition_sdc}
    env = {"DESIGN": "ste_top", "BLOCK": "ste_partition", "MACROS": " ".join(TOP_MACROS),
           "SPEF": args.top_spef.format(corner=corner), "SDC": args.top_sdc}
    if scope == "top":
        env.update({"NETLISTS": args.top_netlist, "BLOCK_VIEWS": args.partition_view.format(corner=view)})
    else:
        env.update({"NETLISTS": f"{args.top_netlist} {args.partition_netlist}", "BLOCK_VIEWS": "",
                    "BLOCK_SPEF": args.partition_spef.format(corner=corner)})
    return env


def judge(scope, corner, text, log):
    """Figures of one session, and what in it fails."""
    label = f"{scope} {corner}"
    if not re.search(r"^capture: done$", text, re.M):
        fail(f"{label}: the session did not finish, see {log}")
    figures = {}
    for kind in ("setup", "hold"):
        found = re.search(rf"^capture: {kind} wns (\S+) tns (\S+)$", text, re.M)
        if not found or found.group(1) == "none":
            fail(f"{label}: no {kind} slack in {log}")
        figures[kind] = (float(found.group(1)), float(found.group(2)))
    instances = re.search(r"^capture: (\d+) instances of the block$", text, re.M)
    unannotated = re.search(r"^capture: unannotated (\d+)$", text, re.M)
    if not instances or not unannotated:
        fail(f"{label}: the session did not report its instances and parasitics, see {log}")
    expected = 0 if scope == "partition" else 4
    if int(instances.group(1)) != expected:
        fail(f"{label}: {instances.group(1)} partitions linked, not {expected}")

    failed = [f"{label}: {kind} {figures[kind][0]:.3f} ns" for kind in ("setup", "hold") if figures[kind][0] < 0]
    if int(unannotated.group(1)):
        failed.append(f"{label}: {unannotated.group(1)} loaded nets without parasitics")
    for _, count, text_of in re.findall(r"^capture: exception (\d+) (\d+) (.*)$", text, re.M):
        if int(count) == 0:
            failed.append(f"{label}: {text_of} matches no path")
    if not re.search(r"^capture: exception ", text, re.M):
        failed.append(f"{label}: the SDC gives no exception, not even the resets' bounds")

    # check_setup: every warning must list its items, and only unread inputs may stand
    for kind, count in re.findall(r"^capture: setup (\S+) (\d+)$", text, re.M):
        items = re.findall(rf"^capture: setup item {re.escape(kind)} (.*)$", text, re.M)
        unread = re.findall(r"^capture: unread input (.*)$", text, re.M) if kind == "unconstrained_endpoints" else []
        if len(items) + len(unread) != int(count):
            failed.append(f"{label}: check_setup gives {count} {kind} but lists {len(items) + len(unread)}")
        if items:
            failed.append(f"{label}: {len(items)} {kind.replace('_', ' ')}, first {items[0]}")
    for line in re.findall(r"^capture: setup text (.*)$", text, re.M):
        failed.append(f"{label}: unread check_setup line: {line}")

    for launch, capture, count in re.findall(r"^capture: crossing (\S+) (\S+) (\d+)$", text, re.M):
        if int(count):
            failed.append(f"{label}: paths from {launch} to {capture}, so the capture pulses' order matters")
    if scope != "partition" and len(re.findall(r"^capture: crossing ", text, re.M)) != 2:
        failed.append(f"{label}: the crossings between core_clk and iq_clk were not looked up")

    for check, count in re.findall(r"^capture: (min_pulse_width|min_period) violated (\d+)$", text, re.M):
        if int(count):
            failed.append(f"{label}: {count} {check.replace('_', ' ')} violations")
    if len(re.findall(r"^capture: (min_pulse_width|min_period) violated", text, re.M)) != 2:
        failed.append(f"{label}: no pulse width or period report")

    paths = {}
    for group in ("path", "internal"):
        for kind in ("setup", "hold"):
            found = re.findall(rf"^capture: {group} {kind} (\S+) (\S+) (\S+)$", text, re.M)
            if not found:
                fail(f"{label}: no {group} {kind} path in {log}")
            paths[group, kind] = sorted((float(slack), start, end) for slack, start, end in found)
    unread = re.findall(r"^capture: unread input (.*)$", text, re.M)
    return figures, paths, unread, failed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 4 -exit")
    parser.add_argument("--scope", action="append", choices=SCOPES, help="default: all three")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--partition-sdc", default="constraints/ste_partition_capture.sdc")
    parser.add_argument("--top-sdc", default="constraints/ste_top_capture.sdc")
    parser.add_argument("--top-netlist", default="build/ste_top/final.v")
    parser.add_argument("--partition-netlist", default="build/ste_partition/final.v")
    parser.add_argument("--top-spef", default="build/ste_top/final_{corner}.spef")
    parser.add_argument("--partition-spef", default="build/ste_partition/final_{corner}.spef")
    parser.add_argument("--partition-view", default="build/ste_partition/views/ste_partition_{corner}.lib")
    parser.add_argument("--paths", type=int, default=5, help="worst paths of each kind to list")
    parser.add_argument("--plant-hold", metavar="NS",
                        help="delay the clock of the worst hold endpoint's register by NS, to see hold fail")
    parser.add_argument("--out", default="build/hier_checks/capture_timing")
    args = parser.parse_args()

    scopes = args.scope or SCOPES
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    needed = []
    for scope in scopes:
        for corner in args.corners:
            env = scope_env(args, scope, corner)
            needed += [env["SDC"], env["SPEF"], *env["NETLISTS"].split(), *env["BLOCK_VIEWS"].split()]
            needed += [env["BLOCK_SPEF"]] if "BLOCK_SPEF" in env else []
    for name in dict.fromkeys(needed):
        if not Path(name).is_file():
            fail(f"{name} is missing")

    results = []
    failed = []
    for scope in scopes:
        for corner in args.corners:
            log = out / f"{scope}_{corner}.log"
            env = scope_env(args, scope, corner)
            env.update({"SCOPE": scope, "CORNER": corner, "PATHS": str(args.paths), "PLANT_HOLD": args.plant_hold or ""})
            text = session(args.timer, env, log, 3600)
            if args.plant_hold:
                planted = re.search(r"^capture: planted (.*)$", text, re.M)
                if not planted:
                    fail(f"{scope} {corner}: no delay was planted, see {log}")
                print(f"capture timing: {scope} {corner}: planted {planted.group(1)}")
            figures, paths, unread, problems = judge(scope, corner, text, log)
            results.append((scope, corner, figures, paths, unread))
            failed += problems

    print(f"{'scope':9} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    for scope, corner, figures, _, _ in results:
        (setup, setup_tns), (hold, hold_tns) = figures["setup"], figures["hold"]
        print(f"{scope:9} {corner:6} {setup:10.3f} {setup_tns:10.3f} {hold:10.3f} {hold_tns:10.3f}")
    for scope, corner, _, paths, unread in results:
        kind = LISTED[corner]
        for slack, start, end in paths["path", kind][:args.paths]:
            print(f"worst {kind} {scope} {corner} {slack:+.3f} ns: {start} -> {end}")
        for slack, start, end in paths["internal", kind][:2]:
            print(f"worst {kind} between registers {scope} {corner} {slack:+.3f} ns: {start} -> {end}")
        if unread:
            print(f"unread inputs {scope} {corner}: {len(unread)} ({', '.join(unread)}), no endpoint of any path")
    if failed:
        fail("; ".join(failed))
    print("capture timing: PASS")


if __name__ == "__main__":
    main()
