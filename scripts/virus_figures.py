#!/usr/bin/env python3
"""SRAM access, I/Q toggle and lane toggle figures of the virus run against their bounds."""

import argparse
import json
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import ModelError, write_models  # noqa: E402
from virus_power import (CELL_LIBERTY, DESIGN, PERIOD_NS, SRAM_MODELS,  # noqa: E402
                         fail as power_fail, include_options, run)

LABEL = "virus figures"

# Every SRAM is accessed and the I/Q bus toggles in every cycle of the steady
# window. Random 8-bit samples toggle about 0.38 of the product and
# accumulator bits of a lane, whose top bits seldom move.
BOUNDS = {
    "virus_window_cycles": 45000,
    "virus_correlating": 1.0,
    "virus_kernel_strip": 1.0,
    "virus_search_tile_a": 1.0,
    "virus_search_tile_b": 1.0,
    "virus_running_sums": 1.0,
    "virus_correlation_map": 1.0,
    "virus_track_stores": 1.0,
    "virus_iq_window_toggle": 1.0,
    "virus_iq_toggle": 1.0,
    "virus_lane_toggle": 0.35,
}

COMPILE_OPTIONS = [
    "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
    "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL",
    "-j", "4", "--top-module", "virus_monitor", "-o", "bench",
]


def fail(message):
    power_fail(message, LABEL)


def bound(text):
    name, _, value = text.partition("=")
    try:
        return name, float(value)
    except ValueError:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=VALUE")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--compiler", default="verilator", help="command that builds the bench, with Verilator's options")
    parser.add_argument("--test", default="virus", help="the bench run that is checked")
    parser.add_argument("--bound", type=bound, action="append", default=[], metavar="NAME=VALUE",
                        help="a bound in place of its default")
    parser.add_argument("--design", default=DESIGN, help="design file that lists the RTL and the bench")
    parser.add_argument("--out", default="build/hier_checks/virus_figures")
    args = parser.parse_args()

    bounds = dict(BOUNDS)
    for name, value in args.bound:
        if name not in bounds:
            fail(f"no figure {name}")
        bounds[name] = value

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        design = json.loads(Path(args.design).read_text())
        sources = list(design["files"]) + list(design["bench"]["files"])
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.design} gives no design and bench files ({error})")
    try:
        write_models(CELL_LIBERTY, out / "cells.sv", design["files"])
    except ModelError as error:
        fail(str(error))
    srams = SRAM_MODELS
    files = [str(out / "cells.sv")] + [str(path) for path in srams] + sources
    files.append("tests/virus_monitor.sv")
    for name in files:
        if not Path(name).is_file():
            fail(f"{name} is missing")
    (out / "files.f").write_text("\n".join(files) + "\n")
    run(shlex.split(args.compiler) + COMPILE_OPTIONS + include_options(sources)
        + ["--Mdir", str(out / "obj"), "-f", str(out / "files.f")], out / "build.log", 1800, LABEL)
    bench = out / "obj" / "bench"
    if not bench.is_file():
        fail(f"the bench was not built, see {out / 'build.log'}")

    log = run([str(bench), "+verilator+seed+1", f"+test={args.test}", f"+period_ns={PERIOD_NS}"],
              out / f"{args.test}.log", 600, LABEL)
    if not re.search(r"^BENCH PASS", log, re.M):
        fail(f"the {args.test} run did not pass, see {out / (args.test + '.log')}")
    figures = {}
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", log, re.M):
        try:
            figures[name] = float(value)
        except ValueError:
            fail(f"FIGURE {name} {value} is not a number")
    misses = []
    for name in ("virus_from_ns", "virus_to_ns", "virus_end_ns"):
        if name in figures:
            print(f"FIGURE {name} {figures[name]:.3f}")
        else:
            misses.append(f"{name} not printed")
    for name, low in bounds.items():
        if name not in figures:
            misses.append(f"{name} not printed")
            print(f"FIGURE {name} missing, bound {low:g}: FAIL")
            continue
        verdict = "pass" if figures[name] >= low else "FAIL"
        print(f"FIGURE {name} {figures[name]:g}, bound {low:g}: {verdict}")
        if verdict == "FAIL":
            misses.append(f"{name} {figures[name]:g} below {low:g}")
    if misses:
        fail(f"{args.test} run: " + ", ".join(misses))
    print(f"virus figures: PASS: {len(bounds)} figures of the {args.test} run within their bounds")


if __name__ == "__main__":
    main()
