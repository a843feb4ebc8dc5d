#!/usr/bin/env python3
"""The sign-off's bench runs on the kit's SRAM models and on the bench's own, line by line."""

import argparse
import difflib
import json
import os
import re
import shlex
import subprocess
import sys
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import ModelError, write_models  # noqa: E402

LABEL = "sram model drift"
KIT_MODELS = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
KIT_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]
LEVELS = {
    "ste_partition": ("designs/ste_partition.json", "signoff/ste_partition_125.toml", ["ste_partition"]),
    "ste_top": ("designs/ste_top.json", "signoff/ste_top_125.toml", ["ste_partition", "ste_top"]),
}
# Only the fault runs need the bench's models, whose fault hooks the kit's lack.
FAULT_TEST = "mbist_faults"
# The simulator's closing report lines begin with "- "; they name the binary and its end time.
REPORT = re.compile(r"^- ")


class DriftError(Exception):
    pass


def runs_of(design):
    """The design's bench runs without the fault run, each as (name, plusargs)."""
    runs = []
    for entry in design["bench"]["plusargs"]:
        words = []
        for word in entry.split():
            if word.startswith("+test="):
                tests = [test for test in word[len("+test="):].split(",") if test != FAULT_TEST]
                if not tests:
                    words = None
                    break
                word = "+test=" + ",".join(tests)
            words.append(word)
        if words:
            runs.append((",".join(word.lstrip("+") for word in words), words))
    return runs


def project_models(config):
    """The model files that the sign-off's configuration gives the level's macros."""
    with open(config, "rb") as handle:
        settings = tomllib.load(handle)
    files = []
    for macro in settings.get("macro", []):
        for name in macro.get("model", []):
            if name not in files:
                files.append(name)
    if not files:
        raise DriftError(f"{config} gives no macro a model")
    return files


def kit_models(macros):
    files = [KIT_MODELS / name for name in KIT_CORES]
    files += [KIT_MODELS / f"{name}.v" for name in macros if name.startswith("RM_IHPSG13_")]
    return [str(path) for path in files]


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None, time.monotonic() - start
    return status, time.monotonic() - start


def judged_lines(log):
    """The run's verdict problem, if any, and the bench's own lines."""
    text = Path(log).read_text(errors="replace")
    lines = [line for line in text.splitlines() if not REPORT.match(line)]
    problem = None
    if not lines or lines[-1] != "BENCH PASS":
        problem = f"its last line is {lines[-1][:80] if lines else 'missing'!r}, not BENCH PASS"
    elif re.search(r"^BENCH FAIL|%Error|Assertion failed", text, re.M):
        problem = "it reports an error before BENCH PASS"
    return problem, lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", required=True, help="command and options that build a bench binary")
    parser.add_argument("--cells", required=True, help="Liberty whose cell functions model the cells")
    parser.add_argument("--rtl-start", default="+verilator+seed+1", help="run options of the RTL runs")
    parser.add_argument("--gate-start", default="+verilator+seed+1 +verilator+rand+reset+2",
                        help="run options of the netlist runs")
    parser.add_argument("--partition-netlist", default="build/ste_partition/final.v")
    parser.add_argument("--top-netlist", default="build/ste_top/final.v")
    parser.add_argument("--bench-models", nargs="+", metavar="FILE",
                        help="the bench's models in place of those that the sign-off's configuration gives")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS), choices=list(LEVELS))
    parser.add_argument("--kinds", nargs="+", default=["rtl", "final"], choices=["rtl", "final"])
    parser.add_argument("--jobs", type=int, default=4, help="runs side by side, one thread each")
    parser.add_argument("--timeout", type=int, default=2400)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    began = time.monotonic()
    netlists = {"ste_partition": args.partition_netlist, "ste_top": args.top_netlist}
    builds = []
    try:
        for level in args.levels:
            design_file, config, blocks = LEVELS[level]
            design = json.loads(Path(design_file).read_text())
            first_period = design["clocks"][0]["period_ns"]
            models = {"bench": args.bench_models or project_models(config), "kit": kit_models(design["macros"])}
            runs = runs_of(design)
            if not runs:
                raise DriftError(f"{design_file} lists no bench run")
            for kind in args.kinds:
                sources = list(design["files"]) if kind == "rtl" else ["rtl/ste_pkg.sv"] + [netlists[name] for name in blocks]
                for name, files in models.items():
                    folder = out / level / kind / name
                    folder.mkdir(parents=True, exist_ok=True)
                    for path in sources + files + design["bench"]["files"]:
                        if not Path(path).is_file():
                            raise DriftError(f"{path} is missing")
                    write_models(args.cells, folder / "cells.sv", sources)
                    listed = [str(folder / "cells.sv")] + files + sources + design["bench"]["files"]
                    (folder / "files.f").write_text("\n".join(listed) + "\n")
                    start = args.rtl_start if kind == "rtl" else args.gate_start
                    builds.append((level, kind, name, folder, design["bench"]["top"], runs,
                                   shlex.split(start) + [f"+period_ns={first_period:g}"]))
    except (DriftError, ModelError, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"{LABEL}: FAIL: {error}")
        return 1

    # builds one after the other, each with the compiler's own jobs
    problems = []
    build_seconds = 0.0
    for level, kind, name, folder, top, _, _ in builds:
        status, seconds = run(shlex.split(args.build) + ["--top-module", top, "-f", str(folder / "files.f"),
                                                        "--Mdir", str(folder / "obj"), "-o", "bench"],
                              folder / "build.log", args.timeout)
        build_seconds += seconds
        print(f"{LABEL}: {level} {kind} on the {name} models: built in {seconds:.1f} s")
        if status != 0 or not (folder / "obj" / "bench").is_file():
            problems.append(f"{level} {kind} on the {name} models: the bench was not built, see {folder / 'build.log'}")
    if problems:
        for problem in problems:
            print(f"{LABEL}: FAIL: {problem}")
        return 1

    jobs = []
    for level, kind, name, folder, _, runs, start in builds:
        for index, (run_name, plusargs) in enumerate(runs):
            jobs.append((level, kind, name, run_name, [str(folder / "obj" / "bench"), *start[:-1], *plusargs, start[-1]],
                         folder / f"{run_name}.log", index))

    # Longest first, by the times of the last run where there are any, else the top's netlist first,
    # with the two models of a run side by side.
    times_file = out / "times.json"
    try:
        earlier = json.loads(times_file.read_text())
    except (OSError, ValueError):
        earlier = {}
    weight = {("ste_top", "final"): 3, ("ste_partition", "final"): 2, ("ste_top", "rtl"): 1}
    jobs.sort(key=lambda job: (-earlier.get("/".join(job[:4]), 0.0), -weight.get(job[:2], 0), job[6]))

    def launch(job):
        status, seconds = run(job[4], job[5], args.timeout)
        return job, status, seconds

    run_seconds = 0.0
    results = {}
    times = {}
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for job, status, seconds in pool.map(launch, jobs):
            level, kind, name, run_name, command, log, _ = job
            run_seconds += seconds
            times["/".join(job[:4])] = round(seconds, 1)
            if status is None:
                problem, lines = f"it ran past {args.timeout} s", []
            else:
                problem, lines = judged_lines(log)
                if status != 0 and not problem:
                    problem = f"it exited with {status}"
            if problem:
                problems.append(f"{level} {kind} {run_name} on the {name} models: {problem}, see {log}")
            results[(level, kind, run_name, name)] = (lines, seconds)

    times_file.write_text(json.dumps(times, indent=1, sort_keys=True) + "\n")

    print(f"{'level':<14} {'netlist':<6} {'run':<24} {'lines':>5} {'bench s':>8} {'kit s':>8}  result")
    compared = 0
    differing = 0
    for level, kind, name, folder, _, runs, _ in builds:
        if name != "bench":
            continue
        for run_name, _ in runs:
            bench_lines, bench_seconds = results[(level, kind, run_name, "bench")]
            kit_lines, kit_seconds = results[(level, kind, run_name, "kit")]
            compared += 1
            verdict = "same"
            if bench_lines != kit_lines:
                differing += 1
                verdict = "DIFFERS"
                diff = list(difflib.unified_diff(bench_lines, kit_lines, "bench models", "kit models", n=0, lineterm=""))
                problems.append(f"{level} {kind} {run_name}: the output differs between the models")
                for line in diff[2:8]:
                    print(f"{LABEL}: {level} {kind} {run_name}: {line}")
            print(f"{level:<14} {kind:<6} {run_name:<24} {len(bench_lines):>5} {bench_seconds:>8.1f} {kit_seconds:>8.1f}  {verdict}")

    wall = time.monotonic() - began
    print(f"FIGURE sram_drift_runs {compared}")
    print(f"FIGURE sram_drift_differing {differing}")
    print(f"FIGURE sram_drift_build_s {build_seconds:.1f}")
    print(f"FIGURE sram_drift_run_s {run_seconds:.1f}")
    print(f"FIGURE sram_drift_wall_s {wall:.1f}")
    if problems:
        for problem in problems[:20]:
            print(f"{LABEL}: FAIL: {problem}")
        if len(problems) > 20:
            print(f"{LABEL}: FAIL: {len(problems) - 20} more")
        return 1
    print(f"{LABEL}: PASS: {compared} runs give the same lines on the kit's SRAM models as on the bench's, "
          f"in {wall:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
