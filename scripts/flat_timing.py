#!/usr/bin/env python3
"""Flat timing of the top with its partitions, each mode and corner in its own session."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]

# The routed stages scale the extraction's capacitance by corner in the
# SPEF's unit line, and an estimated top gets the same scale.
CAPACITANCE_SCALE = {"slow": "1.12", "fast": "0.88"}


def fail(message):
    print(f"flat timing: FAIL: {message}")
    sys.exit(1)


def session(timer, script, env, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(shlex.split(timer) + [script], env={**os.environ, **env},
                                    stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{script} timed out after {timeout} s, see {log}")
    text = Path(log).read_text()
    if status != 0:
        fail(f"{script} exited with {status}, see {log}")
    return text


def estimate_top(args, out):
    """SPEF of each corner, estimated from the placed top."""
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2"
    nominal = out / "ste_top_estimated.spef"
    session(args.timer, "scripts/top_parasitics.tcl", {
        "MACRO_LEFS": f"{platform}/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef {args.partition_lef}",
        "LIBERTY": f"{platform}/lib/sg13g2_stdcell_typ_1p20V_25C.lib "
                   f"{platform}/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib {args.partition_lib}",
        "TOP_DEF": args.top_def, "SPEF": str(nominal)}, out / "estimate.log", 1800)
    text = nominal.read_text()
    if "*C_UNIT 1 PF" not in text:
        fail(f"{nominal} has no capacitance unit of 1 pF")
    for corner, scale in CAPACITANCE_SCALE.items():
        (out / f"ste_top_estimated_{corner}.spef").write_text(text.replace("*C_UNIT 1 PF", f"*C_UNIT {scale} PF", 1))
    return str(out / "ste_top_estimated_{corner}.spef")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--timer", default="openroad -exit -no_init -no_splash -threads 4")
    parser.add_argument("--top-netlist", default="build/ste_top/final.v")
    parser.add_argument("--partition-netlist", default="build/ste_partition/final.v")
    parser.add_argument("--top-spef", default="build/ste_top/final_{corner}.spef")
    parser.add_argument("--partition-spef", default="build/ste_partition/final_{corner}.spef")
    parser.add_argument("--top-def", help="placed top DEF: estimate its parasitics instead of reading --top-spef")
    parser.add_argument("--partition-lef", default="build/ste_partition/views/ste_partition.lef")
    parser.add_argument("--partition-lib", default="build/ste_partition/views/ste_partition_typ_1p20V_25C.lib")
    parser.add_argument("--mode", action="append", metavar="NAME=SDC",
                        help="default: func=constraints/ste_top_func.sdc and shift=constraints/ste_top_shift.sdc")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=["slow", "fast"])
    parser.add_argument("--ideal-clocks", action="store_true",
                        help="for a top without its clock tree; the check then does not judge the clocks")
    parser.add_argument("--paths", type=int, default=10, help="worst paths across a partition edge to list")
    parser.add_argument("--out", default="build/hier_checks/flat_timing")
    args = parser.parse_args()

    modes = dict(item.split("=", 1) for item in (args.mode or
                 ["func=constraints/ste_top_func.sdc", "shift=constraints/ste_top_shift.sdc"]))
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    needed = [args.top_netlist, args.partition_netlist, *modes.values()]
    needed += [args.partition_spef.format(corner=corner) for corner in args.corners]
    if args.top_def:
        needed += [args.top_def, args.partition_lef, args.partition_lib]
    else:
        needed += [args.top_spef.format(corner=corner) for corner in args.corners]
    for name in needed:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    top_spef = estimate_top(args, out) if args.top_def else args.top_spef

    rows = []
    crossings = []
    iq_holds = {}
    for mode, sdc in modes.items():
        for corner in args.corners:
            log = out / f"{mode}_{corner}.log"
            text = session(args.timer, "scripts/flat_timing.tcl", {
                "CORNER": corner, "MACROS": " ".join(MACROS), "TOP": "ste_top", "BLOCK": "ste_partition",
                "TOP_NETLIST": args.top_netlist, "BLOCK_NETLIST": args.partition_netlist,
                "TOP_SPEF": top_spef.format(corner=corner), "BLOCK_SPEF": args.partition_spef.format(corner=corner),
                "SDC": sdc, "CLOCKS": "ideal" if args.ideal_clocks else "propagated", "PATHS": str(args.paths),
            }, log, 3600)
            figures = {}
            for kind in ("setup", "hold"):
                found = re.search(rf"^flat: {kind} wns (\S+) tns (\S+)$", text, re.M)
                if not found or found.group(1) == "none":
                    fail(f"{mode} {corner}: no {kind} slack in {log}")
                figures[kind] = (float(found.group(1)), float(found.group(2)))
            unannotated = re.search(r"^flat: unannotated (\d+)$", text, re.M)
            instances = re.search(r"^flat: (\d+) instances of", text, re.M)
            if "flat: done" not in text or not unannotated or not instances:
                fail(f"{mode} {corner}: the session did not finish, see {log}")
            if int(instances.group(1)) != 4:
                fail(f"{mode} {corner}: {instances.group(1)} partitions linked, not 4")
            if int(unannotated.group(1)):
                fail(f"{mode} {corner}: {unannotated.group(1)} loaded nets without parasitics, see {log}")
            iq_hold = re.search(r"^flat: iq_in hold (\S+) (\d+) (\S+) (\S+)$", text, re.M)
            if not iq_hold:
                fail(f"{mode} {corner}: no hold path from iq_in_data in {log}")
            iq_holds[(mode, corner)] = (float(iq_hold.group(1)), int(iq_hold.group(2)), iq_hold.group(3),
                                        iq_hold.group(4))
            rows.append((mode, corner, figures))
            for kind, slack, start, end in re.findall(r"^flat: crossing (\S+) (\S+) (\S+) (\S+)$", text, re.M):
                crossings.append((mode, corner, kind, float(slack), start, end))

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    failed = []
    for mode, corner, figures in rows:
        (setup, setup_tns), (hold, hold_tns) = figures["setup"], figures["hold"]
        print(f"{mode:6} {corner:6} {setup:10.3f} {setup_tns:10.3f} {hold:10.3f} {hold_tns:10.3f}")
        if setup < 0:
            failed.append(f"setup {setup:.3f} ns in {mode} at {corner}")
        if hold < 0:
            failed.append(f"hold {hold:.3f} ns in {mode} at {corner}")
    for mode, corner in sorted({(row[0], row[1]) for row in crossings}):
        for kind in ("setup", "hold"):
            worst = sorted((row for row in crossings if row[:3] == (mode, corner, kind)), key=lambda row: row[3])
            for row in worst[:3]:
                print(f"crossing {mode} {corner} {kind} {row[3]:.3f} ns: {row[4]} -> {row[5]}")
    for (mode, corner), (slack, endpoints, start, end) in iq_holds.items():
        if corner == "fast":
            print(f"iq_in_data hold {mode} {corner} {slack:+.3f} ns, worst of {endpoints} endpoints: {start} -> {end}")
    if args.ideal_clocks:
        print("flat timing: clocks ideal, the partitions' and the top's trees are not in these figures")
    if failed:
        fail(", ".join(failed))
    print("flat timing: PASS")


if __name__ == "__main__":
    main()
