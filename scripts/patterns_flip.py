#!/usr/bin/env python3
"""A copy of a patterns file with one expected unload bit of one pattern flipped."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("--pattern", type=int, default=1)
    args = parser.parse_args()

    cells = {}
    current = None
    flipped = None
    with open(args.source) as source, open(args.target, "w") as target:
        for line in source:
            words = line.split()
            if words[:1] == ["cell"]:
                cells[(int(words[1]), int(words[2]))] = words[3]
            elif words[:1] == ["pattern"]:
                current = int(words[1])
            elif words[:1] == ["unload"] and current == args.pattern and flipped is None:
                chain, bits = int(words[1]), words[2]
                # the last known bit is the first out at scan_out
                known = [position for position, bit in enumerate(bits) if bit in "01"]
                if known:
                    position = known[-1]
                    value = "10"[int(bits[position])]
                    bits = bits[:position] + value + bits[position + 1:]
                    flipped = (chain, position, cells.get((chain, position), "?"), value)
                    line = f"unload {chain} {bits}\n"
            target.write(line)
    if flipped is None:
        print(f"flip: pattern {args.pattern} of {args.source} has no known unload bit", file=sys.stderr)
        return 1
    chain, position, name, value = flipped
    print(f"flip: pattern {args.pattern} chain {chain} position {position} ({name}) now expects {value}, "
          f"in {args.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
