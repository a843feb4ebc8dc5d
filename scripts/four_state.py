#!/usr/bin/env python3
"""Four-state run of ste_top from X after the minimum resets, on the RTL and on netlists."""

import argparse
import re
import sys
from pathlib import Path

from sim_common import CheckError, fail, simulate, write_file_list

ROOT = Path(__file__).resolve().parent.parent


def mutated_copy(case, sources, out):
    """Applies a case file (file, match, replace; \\n for a line break) to a copy of one source."""
    fields = {}
    for line in Path(case).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            key, _, value = line.partition(" ")
            fields[key] = value.strip().replace("\\n", "\n")
    if set(fields) != {"file", "match", "replace"}:
        raise CheckError(f"{case}: needs file, match and replace")
    target = (ROOT / fields["file"]).resolve()
    matches = [source for source in sources if Path(source).resolve() == target]
    if len(matches) != 1:
        raise CheckError(f"{case}: {fields['file']} is not among the sources")
    text = target.read_text()
    if text.count(fields["match"]) != 1:
        raise CheckError(f"{case}: '{fields['match']}' occurs {text.count(fields['match'])} times in {fields['file']}")
    copy = out / f"{Path(case).stem}_{target.name}"
    copy.write_text(text.replace(fields["match"], fields["replace"]))
    print(f"four-state: {fields['file']} with '{fields['match']}' made '{fields['replace']}', in {copy}")
    return [copy if source is matches[0] else source for source in sources]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="NAME=FILES", help="a run and its design sources, space-separated")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--cycles", type=int, default=5000)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("--case", help="a case file that changes one source of the first run")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    failed = []
    rows = []
    for index, run in enumerate(args.runs):
        name, _, files = run.partition("=")
        sources = files.split()
        log = out / f"{name}.log"
        try:
            if not sources:
                raise CheckError(f"run {name} has no sources")
            if args.case and index == 0:
                sources = mutated_copy(args.case, sources, out)
            file_list = out / f"{name}.f"
            write_file_list(file_list, sources)
            with file_list.open("a") as handle:
                handle.write(str(ROOT / "tests" / "four_state_tb.sv") + "\n")
            code, seconds = simulate(args.simulator, log, "four_state_tb", file_list, [f"+cycles={args.cycles}"],
                                     args.timeout)
            text = log.read_text()
        except (CheckError, OSError) as error:
            print(f"four-state: {name}: {error}")
            failed.append(name)
            rows.append((name, "-", "-", "-", "FAIL"))
            continue

        for line in text.splitlines():
            reason = re.search(r"four-state: (\S+ is .*|\d+ unknown .*|the .*|first status .*)$", line)
            if reason:
                print(f"  {name}: {reason.group(1)}")
        summary = re.search(r"^four-state: (\d+) core_clk and (\d+) iq_clk cycles checked, (\d+) requests, "
                            r"(\d+) records \((\d+) status\)", text, flags=re.M)
        passed = code == 0 and summary and re.search(r"^four-state: pass$", text, flags=re.M)
        if not summary:
            print(f"  {name}: no summary in {log}")
        if code:
            print(f"  {name}: the simulation exited with {code}, see {log}")
        if not passed:
            failed.append(name)
        counts = f"{summary.group(1)}/{summary.group(2)}" if summary else "-"
        traffic = f"{summary.group(3)}/{summary.group(4)}/{summary.group(5)}" if summary else "-"
        rows.append((name, counts, traffic, f"{seconds:.1f}", "pass" if passed else "FAIL"))

    print(f"{'run':<10} {'core/iq cycles':>15} {'requests/records/status':>24} {'time s':>7}  result")
    for row in rows:
        print(f"{row[0]:<10} {row[1]:>15} {row[2]:>24} {row[3]:>7}  {row[4]}")
    if failed:
        print(f"four-state: FAILED: {' '.join(failed)}")
        return 1
    print("four-state: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
