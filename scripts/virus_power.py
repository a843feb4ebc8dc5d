#!/usr/bin/env python3
"""Power of the virus run against the sustained workload and the memory self-test, from gate-level runs of the
final netlists."""

import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import ModelError, write_models  # noqa: E402

MACROS = [
    "RM_IHPSG13_1P_512x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]
FLOW_HOME = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
CELL_LIBERTY = FLOW_HOME / "platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# the benches' SRAM models, as the sign-off runs them
SRAM_MODELS = [Path("tb/ste_sram_fault_pkg.sv"), Path("tb/ste_sram_models.sv")]
PARTITIONS = [f"u_partition_{k}" for k in range(4)]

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
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "--trace-saif", "--trace-underscore", "-j", "4", "--top-module", "power_tb", "-o", "bench",
]
PERIOD_NS = "8.0"
DESIGN = "designs/ste_top.json"


def fail(message, label="virus power"):
    print(f"{label}: FAIL: {message}")
    sys.exit(1)


def run(command, log, timeout, label="virus power", env=None):
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout, env=env).returncode
        except subprocess.TimeoutExpired:
            fail(f"{shlex.join(command)} timed out after {timeout} s, see {log}", label)
    if status != 0:
        fail(f"{shlex.join(command)} exited with {status}, see {log}", label)
    return Path(log).read_text()


def run_together(jobs, timeout, label="virus power"):
    """Runs (command, log, env) jobs side by side; each must exit 0."""
    started = []
    for command, log, env in jobs:
        out = open(log, "w")
        started.append((command, log, out, subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT, env=env)))
    failures = []
    for command, log, out, process in started:
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            process.kill()
            status = "a time-out"
        out.close()
        if status != 0:
            failures.append(f"{shlex.join(command)} ended with {status}, see {log}")
    if failures:
        fail("; ".join(failures), label)
    return [Path(log).read_text() for _, log, _ in jobs]


def bench_sources(design_file, label="virus power"):
    """The design's package and the bench files, as the design file lists them."""
    try:
        design = json.loads(Path(design_file).read_text())
        packages = [name for name in design["files"] if name.endswith("_pkg.sv")]
        bench = list(design["bench"]["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{design_file} gives no design and bench files ({error})", label)
    for name in packages + bench:
        if not Path(name).is_file():
            fail(f"{name} is missing", label)
    return packages, bench


def include_options(files):
    folders = []
    for name in files:
        folder = str(Path(name).parent)
        if folder not in folders:
            folders.append(folder)
    return [f"-I{folder}" for folder in folders]


def build_bench(compiler, out, netlists, label="virus power", design=DESIGN):
    """The bench around the netlists, with the cells modelled from the typical Liberty."""
    for name in netlists:
        if not Path(name).is_file():
            fail(f"{name} is missing", label)
    packages, bench_files = bench_sources(design, label)
    models = out / "cells.sv"
    try:
        count = write_models(CELL_LIBERTY, models, netlists)
    except ModelError as error:
        fail(str(error), label)
    wrapper = out / "power_tb.sv"
    wrapper.write_text(WRAPPER)
    srams = SRAM_MODELS
    for path in srams:
        if not path.is_file():
            fail(f"no model {path}", label)
    files = [str(models)] + [str(path) for path in srams] + list(netlists) + packages + bench_files + [str(wrapper)]
    (out / "files.f").write_text("\n".join(files) + "\n")
    command = shlex.split(compiler) + COMPILE_OPTIONS + include_options(bench_files)
    command += ["--Mdir", str(out / "obj"), "-f", str(out / "files.f")]
    run(command, out / "build.log", 1800, label)
    bench = out / "obj" / "bench"
    if not bench.is_file():
        fail(f"the bench was not built, see {out / 'build.log'}", label)
    return bench, command, count


def bench_command(bench, test, saif):
    return [str(bench), "+verilator+seed+1", f"+test={test}", f"+period_ns={PERIOD_NS}", f"+saif={saif}"]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_saif(saif, scope):
    """Records (path below scope, net, T0, T1, TC) and the run's length in ns."""
    duration = None
    unit_ns = None
    stack = []
    records = []
    record = re.compile(r"\((\S+)\s+\(T0 (\d+)\)\s+\(T1 (\d+)\).*?\(TC (\d+)\)")
    with open(saif) as source:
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
                path = [name for kind, name in stack if kind == "instance"]
                if path[:len(scope)] == scope:
                    records.append((path[len(scope):], unescape(match.group(1)),
                                    int(match.group(2)), int(match.group(3)), int(match.group(4))))
                continue
            if stripped == ")" and stack:
                stack.pop()
    if duration is None or unit_ns is None:
        fail(f"{saif} gives no duration or time scale")
    return records, duration, unit_ns


def net_name(path, name, blocks):
    """The net as the linked netlists name it: the partition instance, then its own flat name."""
    if not path:
        return name
    if len(path) == 1 and path[0] in blocks:
        return path[0] + "/" + name
    return None


def saif_activity(saif, scope, blocks, out):
    """Lines of "net density duty" for the timer, density in transitions per ns."""
    records, duration, unit_ns = read_saif(saif, scope)
    span_ns = duration * unit_ns
    lines = 0
    with open(out, "w") as channel:
        for path, name, _, high, toggles in records:
            net = net_name(path, name, blocks)
            if net is None:
                continue
            channel.write(f"{{{net}}} {toggles / span_ns:.6g} {high / duration:.6g}\n")
            lines += 1
    return lines, span_ns


def power_session(timer, test, activity, out, args):
    env = dict(
        MACROS=" ".join(MACROS), TOP="ste_top", BLOCK="ste_partition",
        TOP_NETLIST=args.top_netlist, BLOCK_NETLIST=args.partition_netlist,
        TOP_SPEF=args.top_spef, BLOCK_SPEF=args.partition_spef, SDC=args.sdc, ACTIVITY=str(activity),
        INSTANCE_REPORT=str(out / f"{test}_instances.rpt"),
    )
    return shlex.split(timer) + ["scripts/activity_power.tcl"], out / f"{test}_power.log", {**os.environ, **env}


def parse_power(report, log, label="virus power"):
    """Total, groups, levels and coverage of one power session."""
    total = re.search(r"^power: total (\S+) internal (\S+) switching (\S+) leakage (\S+)", report, re.M)
    pins = re.search(r"^power: pins (\d+) of (\d+)", report, re.M)
    nets = re.search(r"^power: (\d+) of (\d+) nets", report, re.M)
    groups = dict(re.findall(r"^power: group (\w+) (\S+)", report, re.M))
    levels = dict(re.findall(r"^power: instance (\S+) (\S+)", report, re.M))
    if not total or not pins or not nets or len(groups) != 4 or len(levels) != len(PARTITIONS) + 1:
        fail(f"the power session gave no full result, see {log}", label)
    return dict(
        watts=[float(value) for value in total.groups()],
        groups={name: float(value) for name, value in groups.items()},
        levels={name: float(value) for name, value in levels.items()},
        pins=(int(pins.group(1)), int(pins.group(2))),
        nets=(int(nets.group(1)), int(nets.group(2))),
    )


def add_netlist_arguments(parser):
    parser.add_argument("--compiler", default="verilator", help="command that builds the bench, with Verilator's options")
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 2 -exit",
                        help="OpenSTA's command line; it runs scripts/activity_power.tcl")
    parser.add_argument("--top-netlist", default="build/ste_top/final.v")
    parser.add_argument("--partition-netlist", default="build/ste_partition/final.v")
    parser.add_argument("--top-spef", default="build/ste_top/final.spef")
    parser.add_argument("--partition-spef", default="build/ste_partition/final.spef")
    parser.add_argument("--sdc", default="constraints/ste_top_func.sdc")
    parser.add_argument("--min-pins", type=float, default=0.95,
                        help="share of the leaf cells' pins that the run must annotate")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_netlist_arguments(parser)
    parser.add_argument("--tests", nargs="+", default=["virus", "workload", "mbist_power"], metavar="TEST",
                        help="the run that must draw more, then the others")
    parser.add_argument("--design", default=DESIGN, help="design file that lists the RTL package and the bench")
    parser.add_argument("--out", default="build/hier_checks/virus_power")
    args = parser.parse_args()

    if len(args.tests) < 2:
        fail("--tests needs the run that must draw more and at least one other")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    # Only a passing run writes the summary, so that the IR solve cannot take a stale figure.
    summary = out / "virus_power.json"
    summary.unlink(missing_ok=True)
    for name in (args.top_spef, args.partition_spef, args.sdc):
        if not Path(name).is_file():
            fail(f"{name} is missing")
    bench, _, _ = build_bench(args.compiler, out, [args.partition_netlist, args.top_netlist], design=args.design)

    # both runs side by side, then both power sessions
    logs = run_together([(bench_command(bench, test, out / f"{test}.saif"), out / f"{test}.log", None)
                         for test in args.tests], 3600)
    spans = {}
    for test, log in zip(args.tests, logs):
        if not re.search(r"^BENCH PASS", log, re.M):
            fail(f"the {test} run did not pass, see {out / (test + '.log')}")
        count, spans[test] = saif_activity(out / f"{test}.saif", ["power_tb", "tb", "dut"], set(PARTITIONS),
                                           out / f"{test}.activity")
        if not count:
            fail(f"{out / (test + '.saif')} names no net under power_tb.tb.dut")
    sessions = [power_session(args.timer, test, out / f"{test}.activity", out, args) for test in args.tests]
    reports = run_together(sessions, 1800)

    powers = {}
    runs = {}
    for test, report, (_, log, _) in zip(args.tests, reports, sessions):
        result = parse_power(report, log)
        watts = result["watts"]
        powers[test] = watts[0]
        activity = out / f"{test}.activity"
        runs[test] = dict(total_mw=1e3 * watts[0], internal_mw=1e3 * watts[1], switching_mw=1e3 * watts[2],
                          leakage_mw=1e3 * watts[3], activity=str(activity),
                          activity_sha256=hashlib.sha256(activity.read_bytes()).hexdigest(),
                          pins=list(result["pins"]))
        covered, pins = result["pins"]
        share = covered / max(pins, 1)
        groups = ", ".join(f"{name} {1e3 * value:.2f}" for name, value in result["groups"].items())
        levels = " ".join(f"{1e3 * result['levels'][name]:.2f}" for name in PARTITIONS)
        print(f"virus power: {test}: {spans[test] / 1e3:.1f} us, {result['nets'][0]} of {result['nets'][1]} nets "
              f"found, pins {covered} of {pins} ({100 * share:.1f}%)")
        print(f"virus power: {test}: total {1e3 * watts[0]:.2f} mW (internal {1e3 * watts[1]:.2f}, "
              f"switching {1e3 * watts[2]:.2f}, leakage {1e3 * watts[3]:.3f}; {groups})")
        print(f"virus power: {test}: partitions {levels} mW, top's own cells {1e3 * result['levels']['top']:.2f} mW")
        if share < args.min_pins:
            fail(f"the {test} run gives the activity of only {100 * share:.1f}% of the pins")

    high, low = args.tests[:2]
    ratio = powers[high] / powers[low] if powers[low] > 0 else float("inf")
    for other in args.tests[1:]:
        if powers[high] <= powers[other]:
            fail(f"{high} draws {1e3 * powers[high]:.2f} mW, not more than {other} at {1e3 * powers[other]:.2f} mW")
    summary.write_text(json.dumps(dict(
        result="PASS", high=high, low=low, ratio=ratio, design=args.design,
        netlists=[args.top_netlist, args.partition_netlist], spefs=[args.top_spef, args.partition_spef],
        runs=runs), indent=1) + "\n")
    others = ", ".join(f"{test} {1e3 * powers[test]:.2f} mW" for test in args.tests[1:])
    print(f"virus power: PASS: {high} {1e3 * powers[high]:.2f} mW, {others}, ratio to {low} {ratio:.2f}")


if __name__ == "__main__":
    main()
