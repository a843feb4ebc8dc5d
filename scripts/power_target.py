#!/usr/bin/env python3
"""The sustained workload's power against its bound, from the virus power check's summary."""

import argparse
import json
import sys
from pathlib import Path


def fail(message):
    print(f"power target: FAIL: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--summary", default="build/hier_checks/virus_power/virus_power.json")
    parser.add_argument("--max-mw", type=float, required=True, help="most that the workload may draw")
    parser.add_argument("--test", default="workload")
    args = parser.parse_args()

    try:
        summary = json.loads(Path(args.summary).read_text())
        power = float(summary["runs"][args.test]["total_mw"])
        result = summary["result"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{args.summary} gives no {args.test} power ({error})")
    if result != "PASS":
        fail(f"the virus power check did not pass ({result})")
    if power > args.max_mw:
        fail(f"{args.test} draws {power:.2f} mW, more than {args.max_mw:.2f} mW")
    print(f"power target: PASS: {args.test} {power:.2f} mW, at most {args.max_mw:.2f} mW "
          f"({100 * (1 - power / args.max_mw):.1f}% below)")


if __name__ == "__main__":
    main()
