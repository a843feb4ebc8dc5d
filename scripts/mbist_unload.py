#!/usr/bin/env python3
"""Self-test records of a final netlist read back by a scan unload, at the places of the hand-off's list."""

import argparse
import csv
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from liberty_models import ModelError, write_models  # noqa: E402

SRAM_MODELS = ["tb/ste_sram_fault_pkg.sv", "tb/ste_sram_models.sv"]
BENCH_FILES = ["tb/ste_sram_fault_pkg.sv", "tb/ste_mbist_tb_pkg.sv", "tests/mbist_unload_tb.sv"]
PARTITION_KINDS = ["kernel strip", "search tile", "running sums", "correlation map"]
TRACK_SITE = 16
WINDOW = 64

# record fields of each level: register name, bits a memory
FIELDS = {
    "ste_partition": {"fail": 1, "address": 8, "pass": 2, "element": 3},
    "ste_top": {"fail": 1, "address": 9, "pass": 1, "element": 3},
}
REGISTERS = {"fail_q": "fail", "fail_address_q": "address", "fail_pass_q": "pass", "fail_element_q": "element"}
FLOP = re.compile(r"^(?:u_partition_(\d)/)?u_mbist\.(fail_q|fail_address_q|fail_pass_q|fail_element_q)\[(\d+)\]")


class UnloadError(Exception):
    pass


def memory_name(site):
    if site >= TRACK_SITE:
        return f"track store {'AB'[site - TRACK_SITE]}"
    return f"partition {site // 4} {PARTITION_KINDS[site % 4]}"


def read_places(path, level):
    """Each record bit's place: {(site, field, bit): (chain, position, length, unload_shift, flop)}."""
    places = {}
    with open(path) as handle:
        rows = [line for line in handle if not line.startswith("#")]
    for row in csv.DictReader(rows):
        try:
            chain, position, length, shift = (int(row[key]) for key in ("chain", "position", "length", "unload_shift"))
            flop = row["flop"]
        except (KeyError, TypeError, ValueError):
            raise UnloadError(f"{path}: unreadable row {row}")
        if shift != length - position or not 1 <= position <= length:
            raise UnloadError(f"{path}: {flop}: position {position} and unload shift {shift} disagree on a chain of {length}")
        match = FLOP.match(flop)
        if not match:
            raise UnloadError(f"{path}: {flop} is no result register")
        partition, register, index = match.group(1), match.group(2), int(match.group(3))
        # The partition's own chain j is chain j of u_partition_0 in the top.
        if level == "ste_partition":
            if partition != "0":
                continue
        field = REGISTERS[register]
        width = FIELDS["ste_top" if partition is None else "ste_partition"][field]
        memory, bit = divmod(index, width)
        if partition is None:
            site = TRACK_SITE + memory
        else:
            site = (4 * int(partition) if level == "ste_top" else 0) + memory
        key = (site, field, bit)
        if key in places:
            raise UnloadError(f"{path}: {flop} and {places[key][4]} are one record bit")
        places[key] = (chain, position, length, shift, flop)

    sites = list(range(4)) if level == "ste_partition" else list(range(TRACK_SITE + 2))
    for site in sites:
        fields = FIELDS["ste_top" if site >= TRACK_SITE else "ste_partition"]
        for field, width in fields.items():
            for bit in range(width):
                if (site, field, bit) not in places:
                    raise UnloadError(f"{path}: no place for bit {bit} of the {field} of {memory_name(site)}")
    if len(places) != sum(sum(FIELDS["ste_top" if site >= TRACK_SITE else "ste_partition"].values()) for site in sites):
        raise UnloadError(f"{path}: {len(places)} record bits for {len(sites)} memories")
    return places, sites


def run(command, log, timeout):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise UnloadError(f"{shlex.join(command[:2])} ran past {timeout} s, see {log}")
    return status, time.monotonic() - start


def judge(label, log, status, places, sites, lengths):
    """Problems of one unload run, after printing its chains, records and figures."""
    text = log.read_text()
    problems = []
    lines = [line for line in text.splitlines() if not line.startswith("- ")]
    if status != 0:
        problems.append(f"the bench exited with {status}, see {log}")
    if not lines or lines[-1] != "BENCH PASS" or re.search(r"^BENCH FAIL|%Error", text, re.M):
        problems.append(f"the bench did not pass, see {log}")
    for line in lines:
        if line.startswith("MISMATCH"):
            print(line)

    due = {}
    for site, found, address, pass_, element in re.findall(
            r"^unload: expect site (\d+) fail (\d) address (\d+) pass (\d+) element (\d+)", text, re.M):
        due[int(site)] = {"fail": int(found), "address": int(address), "pass": int(pass_), "element": int(element)}
    streams = {}
    for chain, kind, bits in re.findall(r"^unload: chain (\d+) (out|in) ([01xzXZ]*)$", text, re.M):
        streams[(int(chain), kind)] = bits
    figures = dict(re.findall(r"^FIGURE (\w+) (\S+)$", text, re.M))

    # each chain's length: the pattern shifted in comes out after exactly that many shifts
    for chain, length in sorted(lengths.items()):
        shifted, loaded = streams.get((chain, "out"), ""), streams.get((chain, "in"), "")
        if len(shifted) < length + WINDOW or len(loaded) < WINDOW:
            problems.append(f"chain {chain}: {len(shifted)} bits unloaded, {length + WINDOW} due")
            continue
        verdict = "pass" if shifted[length:length + WINDOW] == loaded[:WINDOW] else "FAIL"
        if verdict == "FAIL":
            problems.append(f"chain {chain}: the bits shifted in do not come out after {length} shifts")
        if re.search(r"[xzXZ]", shifted[:length]):
            problems.append(f"chain {chain}: X or Z unloaded")
        print(f"{label}: chain {chain}: {length} flops, the pattern out after {length} shifts: {verdict}")

    # every record bit at its place
    print(f"{'site':>4}  {'memory':<28} {'due':<22} {'unloaded':<22} result")
    failing = 0
    wrong_bits = 0
    for site in sites:
        if site not in due:
            problems.append(f"the bench gave no record due for site {site}")
            continue
        fields = FIELDS["ste_top" if site >= TRACK_SITE else "ste_partition"]
        unloaded = {}
        wrong = []
        for field, width in fields.items():
            value = 0
            for bit in range(width):
                chain, position, length, shift, flop = places[(site, field, bit)]
                stream = streams.get((chain, "out"), "")
                read = stream[shift] if shift < len(stream) else "-"
                expected = str((due[site][field] >> bit) & 1)
                if read != expected:
                    wrong.append(f"{field} bit {bit} ({flop}, chain {chain} shift {shift}) reads {read}, {expected} due")
                value |= (int(read) << bit) if read in "01" else 0
            unloaded[field] = value
        failing += due[site]["fail"]
        wrong_bits += len(wrong)

        def record(values):
            return f"{values['fail']} {values['address']:>3} P{values['pass']} M{values['element']}"
        print(f"{site:>4}  {memory_name(site):<28} {record(due[site]):<22} {record(unloaded):<22} "
              f"{'pass' if not wrong else 'FAIL'}")
        for item in wrong:
            problems.append(f"site {site} ({memory_name(site)}): {item}")

    print(f"FIGURE mbist_unload_cycles {figures.get('mbist_cycles', 'missing')}")
    print(f"FIGURE mbist_unload_memories {len(sites)}")
    print(f"FIGURE mbist_unload_failing_memories {failing}")
    print(f"FIGURE mbist_unload_record_bits {len(places)}")
    print(f"FIGURE mbist_unload_wrong_bits {wrong_bits}")
    if "mbist_cycles" not in figures:
        problems.append("the bench gave no mbist_cycles")
    if failing == 0 or failing == len(sites):
        problems.append(f"{failing} of {len(sites)} memories fail in the plan, which tells no place from another")
    return problems, failing


def start(text):
    name, _, options = text.partition("=")
    if not name or not options:
        raise argparse.ArgumentTypeError(f"{text} is not NAME=OPTIONS")
    return name, options


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["ste_partition", "ste_top"])
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="netlist of ste_partition under the top")
    parser.add_argument("--places", default="handoff/ste_top/ste_top_mbist_results.csv")
    parser.add_argument("--cells", required=True, help="Liberty whose cell functions model the netlists' cells")
    parser.add_argument("--build", required=True, help="command and options that build the bench binary")
    parser.add_argument("--start", type=start, action="append", metavar="NAME=OPTIONS",
                        help="a run of the bench with these run options (default: own=+verilator+seed+1)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    label = f"mbist unload: {args.level}"
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    starts = args.start or [("own", "+verilator+seed+1")]
    try:
        places, sites = read_places(args.places, args.level)
        netlists = [args.netlist]
        if args.level == "ste_top":
            if not args.block_netlist:
                raise UnloadError("the top needs --block-netlist")
            netlists.insert(0, args.block_netlist)
        for name in netlists + SRAM_MODELS + BENCH_FILES:
            if not Path(name).is_file():
                raise UnloadError(f"{name} is missing")
        write_models(args.cells, out / "cells.sv", netlists)
        defines = ["+define+UNLOAD_TOP"] if args.level == "ste_top" else []
        files = defines + [str(out / "cells.sv")] + SRAM_MODELS + netlists + BENCH_FILES
        (out / "files.f").write_text("\n".join(files) + "\n")
        lengths = {place[0]: place[2] for place in places.values()}
        shifts = max(lengths.values()) + WINDOW

        print(f"{label}: building the bench on {', '.join(netlists)}")
        status, seconds = run(shlex.split(args.build) + ["--top-module", "mbist_unload_tb", "-f", str(out / "files.f"),
                                                        "--Mdir", str(out / "obj"), "-o", "bench"],
                              out / "build.log", args.timeout)
        if status != 0 or not (out / "obj" / "bench").is_file():
            raise UnloadError(f"the bench was not built, see {out / 'build.log'}")
        print(f"{label}: bench built in {seconds:.1f} s")
        runs = []
        for name, options in starts:
            log = out / f"unload.{name}.log"
            status, seconds = run([str(out / "obj" / "bench"), *shlex.split(options), f"+shifts={shifts}"],
                                  log, args.timeout)
            runs.append((name, log, status, seconds))
    except (UnloadError, ModelError, OSError) as error:
        print(f"{label}: FAIL: {error}")
        return 1

    problems = []
    for name, log, status, seconds in runs:
        print(f"{label}: start {name}, {shifts} shift cycles, run {seconds:.1f} s")
        found, failing = judge(f"{label}: start {name}", log, status, places, sites, lengths)
        problems += [f"start {name}: {problem}" for problem in found]
    if problems:
        for problem in problems[:12]:
            print(f"{label}: FAIL: {problem}")
        if len(problems) > 12:
            print(f"{label}: FAIL: {len(problems) - 12} more")
        return 1
    print(f"{label}: PASS: {len(places)} record bits of {len(sites)} memories ({failing} failing) read at their places "
          f"from {len(runs)} starts")
    return 0


if __name__ == "__main__":
    sys.exit(main())
