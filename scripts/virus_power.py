#!/usr/bin/env python3
"""Power of the virus run against the sustained workload, measured the same way."""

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

WRAPPER = """module power_tb;
  ste_tb tb ();
  initial begin
    string file;
    if ($value$plusargs("saif=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, tb.dut);
    end
  end
endmodule
"""

COMPILE_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=",
    "--trace-saif", "--trace-underscore", "-j", "4", "--top-module", "power_tb", "-o", "bench",
    "-Imodel", "-Itb", "-Irtl",
]


def fail(message):
    print(f"virus power: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            fail(f"{shlex.join(command)} timed out after {timeout} s, see {log}")
    if status != 0:
        fail(f"{shlex.join(command)} exited with {status}, see {log}")
    return Path(log).read_text()


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def saif_activity(saif, scope, blocks, out):
    """Nets of the run, named as in the netlists of each level.

    Synthesis flattens each level and names a register's output net by its
    dotted RTL path, so the SAIF's hierarchy below the top and below each
    partition instance is joined with dots.
    """
    duration = None
    unit_ns = None
    stack = []
    lines = 0
    record = re.compile(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*?\(TC (\d+)\)")
    with open(saif) as source, open(out, "w") as channel:
        for line in source:
            stripped = line.strip()
            if duration is None:
                found = re.match(r"\(DURATION\s+(\d+)\)", stripped)
                if found:
                    duration = int(found.group(1))
                found = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", stripped)
                if found:
                    unit_ns = int(found.group(1)) * {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[found.group(2)]
            match = re.match(r"\(INSTANCE\s+(\S+)", stripped)
            if match:
                stack.append(["instance", unescape(match.group(1))])
                continue
            if stripped.startswith("(NET"):
                stack.append(["net", None])
                continue
            match = record.match(stripped)
            if match:
                if duration is None or unit_ns is None:
                    fail(f"{saif} gives no duration or time scale ahead of its nets")
                path = [name for kind, name in stack if kind == "instance"]
                if path[:len(scope)] != scope:
                    continue
                inner = path[len(scope):]
                name = unescape(match.group(1))
                if inner and inner[0] in blocks:
                    net = inner[0] + "/" + ".".join(inner[1:] + [name])
                else:
                    net = ".".join(inner + [name])
                span_ns = duration * unit_ns
                channel.write(f"{{{net}}} {int(match.group(4)) / span_ns:.6g} {int(match.group(3)) / duration:.6g}\n")
                lines += 1
                continue
            if stripped == ")" and stack:
                stack.pop()
    if duration is None:
        fail(f"{saif} has no duration")
    return lines, duration * unit_ns


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compiler", default="verilator", help="command that builds the bench, with Verilator's options")
    parser.add_argument("--timer", default="openroad -exit -no_init -no_splash -threads 4")
    parser.add_argument("--files", default="build/bench/files_bench.f", help="file list of the bench")
    parser.add_argument("--top-netlist", default="build/ste_top/final.v")
    parser.add_argument("--partition-netlist", default="build/ste_partition/final.v")
    parser.add_argument("--top-spef", default="build/ste_top/final.spef")
    parser.add_argument("--partition-spef", default="build/ste_partition/final.spef")
    parser.add_argument("--sdc", default="constraints/ste_top_func.sdc")
    parser.add_argument("--tests", nargs=2, default=["virus", "workload"], metavar=("HIGH", "LOW"),
                        help="the run that must draw more, then the other")
    parser.add_argument("--min-registers", type=float, default=0.9,
                        help="share of register outputs that the runs must name")
    parser.add_argument("--out", default="build/hier_checks/virus_power")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in (args.files, args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef, args.sdc):
        if not Path(name).is_file():
            fail(f"{name} is missing")

    # bench with activity dump
    wrapper = out / "power_tb.sv"
    wrapper.write_text(WRAPPER)
    bench = out / "obj" / "bench"
    run(shlex.split(args.compiler) + COMPILE_OPTIONS + ["--Mdir", str(out / "obj"), "-f", args.files, str(wrapper)],
        out / "build.log", 1800)
    if not bench.is_file():
        fail(f"the bench was not built, see {out / 'build.log'}")

    powers = {}
    for test in args.tests:
        saif = out / f"{test}.saif"
        log = run([str(bench), "+verilator+seed+1", f"+test={test}", "+period_ns=8.474", f"+saif={saif}"],
                  out / f"{test}.log", 1800)
        if "BENCH PASS" not in log:
            fail(f"the {test} run did not pass, see {out / (test + '.log')}")
        cycles = re.search(r"test \S+ seed \d+: (\d+) cycles", log)
        activity = out / f"{test}.activity"
        count, span_ns = saif_activity(saif, ["power_tb", "tb", "dut"],
                                              {f"u_partition_{k}" for k in range(4)}, activity)
        if not count:
            fail(f"{saif} names no net under power_tb.tb.dut")

        env = dict(
            MACROS=" ".join(MACROS), TOP="ste_top", BLOCK="ste_partition",
            TOP_NETLIST=args.top_netlist, BLOCK_NETLIST=args.partition_netlist,
            TOP_SPEF=args.top_spef, BLOCK_SPEF=args.partition_spef, SDC=args.sdc, ACTIVITY=str(activity),
        )
        with open(out / f"{test}_power.log", "w") as log_file:
            try:
                status = subprocess.run(shlex.split(args.timer) + ["scripts/activity_power.tcl"], env={**os.environ, **env},
                                        stdout=log_file, stderr=subprocess.STDOUT, timeout=1800).returncode
            except subprocess.TimeoutExpired:
                fail(f"the {test} power session timed out")
        report = (out / f"{test}_power.log").read_text()
        total = re.search(r"^power: total (\S+) internal (\S+) switching (\S+) leakage (\S+)", report, re.M)
        registers = re.search(r"^power: registers (\d+) of (\d+)", report, re.M)
        nets = re.search(r"^power: (\d+) of (\d+) nets", report, re.M)
        if status != 0 or not total or not registers or not nets:
            fail(f"the {test} power session gave no result, see {out / (test + '_power.log')}")
        share = int(registers.group(1)) / max(int(registers.group(2)), 1)
        watts = [float(value) for value in total.groups()]
        powers[test] = watts[0]
        print(f"virus power: {test}: {cycles.group(1) if cycles else '?'} cycles over {span_ns / 1e3:.1f} us, "
              f"{nets.group(1)} of {nets.group(2)} nets found, registers {registers.group(1)} of {registers.group(2)} "
              f"({100 * share:.1f}%)")
        print(f"virus power: {test}: total {1e3 * watts[0]:.2f} mW (internal {1e3 * watts[1]:.2f}, "
              f"switching {1e3 * watts[2]:.2f}, leakage {1e3 * watts[3]:.3f})")
        if share < args.min_registers:
            fail(f"the {test} run gives the activity of only {100 * share:.1f}% of the register outputs")

    high, low = args.tests
    ratio = powers[high] / powers[low] if powers[low] > 0 else float("inf")
    if powers[high] <= powers[low]:
        fail(f"{high} draws {1e3 * powers[high]:.2f} mW, not more than {low} at {1e3 * powers[low]:.2f} mW")
    print(f"virus power: PASS: {high} {1e3 * powers[high]:.2f} mW, {low} {1e3 * powers[low]:.2f} mW, ratio {ratio:.2f}")


if __name__ == "__main__":
    main()
