#!/usr/bin/env python3
"""Scan chains of the final netlists, traced from each scan_in port to its scan_out."""

import argparse
import re
import sys
from collections import defaultdict

# Cells that pass a chain's data or a clock straight through, with their
# input and output pins.
PASS_CELLS = re.compile(r"^sg13g2_(buf|dlygate|inv|clkbuf)\w*$")
GATE_CELL = "sg13g2_slgcp_1"
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[\w\[\]\.]+)\s*\)")
BUS = re.compile(r"\.(\w+)\(\s*\{([^}]*)\}\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|[\w\[\]\.]+)\s*=\s*(\\\S+\s|[\w\[\]\.]+)\s*;", re.M)


def clean(name):
    return name.strip().lstrip("\\")


class Netlist:
    def __init__(self, path, blocks):
        text = open(path).read()
        self.cells = {}
        self.pins = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.alias = {}
        for found in INSTANCE.finditer(text):
            cell, name, body = found.group(1), clean(found.group(2)), found.group(3)
            if cell in {"module", "input", "output", "wire"}:
                continue
            pins = {pin: clean(net) for pin, net in CONNECTION.findall(body)}
            # a block's bus pins come as a concatenation, most significant bit first
            for pin, nets in BUS.findall(body):
                bits = [clean(net) for net in nets.split(",")]
                for index, net in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = net
            self.cells[name] = cell
            self.pins[name] = pins
            for pin, net in pins.items():
                output = pin in OUTPUT_PINS or pin.startswith("A_DOUT") or \
                    (cell in blocks and blocks[cell].get(pin.split("[")[0]) == "output")
                if output:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for left, right in ASSIGN.findall(text):
            self.alias[clean(right)] = clean(left)

    def is_flop(self, name):
        return "SCD" in self.pins[name]

    def next_element(self, net, stop):
        """First scan input or stop port reached from a net through pass cells."""
        waiting = [net]
        seen = set()
        while waiting:
            net = waiting.pop(0)
            if net in seen:
                continue
            seen.add(net)
            if net == stop or self.alias.get(net) == stop:
                return ("port", stop)
            for name, pin in self.loads.get(net, []):
                cell = self.cells[name]
                if pin == "SCD" and self.is_flop(name):
                    return ("flop", name)
                if pin.startswith("scan_in[") and not PASS_CELLS.match(cell):
                    return ("block", name, pin)
                if PASS_CELLS.match(cell) and pin == "A":
                    out = self.pins[name].get("X", self.pins[name].get("Y"))
                    if out:
                        waiting.append(out)
        return None

    def clock_of(self, flop, pin="CLK"):
        net = self.pins[flop][pin]
        for _ in range(200):
            if net not in self.driver:
                return net
            name, pin = self.driver[net]
            cell = self.cells[name]
            if PASS_CELLS.match(cell):
                net = self.pins[name]["A"]
            elif cell == GATE_CELL:
                net = self.pins[name]["CLK"]
            else:
                return f"{name}/{pin}"
        return "?"


def block_ports(path):
    """Port directions of a block netlist's module."""
    ports = {}
    for direction, name in re.findall(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", open(path).read(), re.M):
        ports[name] = direction
    return ports


def trace(netlist, chains):
    rows = []
    for chain in range(chains):
        stop = f"scan_out[{chain}]"
        element = netlist.next_element(f"scan_in[{chain}]", stop)
        flops = []
        blocks = []
        order = []
        while element and element[0] != "port":
            if element[0] == "flop":
                flops.append(element[1])
                order.append(element[1])
                element = netlist.next_element(netlist.pins[element[1]]["Q"], stop)
            else:
                _, name, pin = element
                index = int(pin[len("scan_in["):-1])
                blocks.append((name, index))
                order.append((name, index))
                out = netlist.pins[name][f"scan_out[{index}]"]
                element = netlist.next_element(out, stop)
        if element is None:
            rows.append((chain, None, [], blocks, "", order))
            continue
        clocks = sorted({netlist.clock_of(flop) for flop in flops})
        rows.append((chain, stop, flops, blocks, " ".join(clocks), order))
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="build/ste_top/final.v")
    parser.add_argument("--partition", default="build/ste_partition/final.v")
    parser.add_argument("--positions", metavar="CSV",
                        help="also write every flop's chain and place, counted from scan_in, and the shift after "
                             "which an unload shows it at scan_out")
    parser.add_argument("--select", metavar="REGEX", help="write only the flops whose names match")
    args = parser.parse_args()

    partition = Netlist(args.partition, {})
    inner = {row[0]: row for row in trace(partition, 4)}
    top = Netlist(args.top, {"ste_partition": block_ports(args.partition)})

    failed = False
    chained = 0
    print("chain  flops  clock      first flop -> last flop")
    places = []
    for chain, stop, flops, blocks, clock, order in trace(top, 20):
        if stop is None:
            print(f"{chain:5}  chain does not reach scan_out[{chain}]")
            failed = True
            continue
        count = len(flops)
        first, last = (flops[0], flops[-1]) if flops else ("", "")
        for name, index in blocks:
            _, inner_stop, inner_flops, _, inner_clock, _ = inner[index]
            if inner_stop is None:
                print(f"{chain:5}  {name} chain {index} does not reach its scan_out")
                failed = True
                continue
            count += len(inner_flops)
            first = first or f"{name}/{inner_flops[0]}"
            last = f"{name}/{inner_flops[-1]}"
            clock = clock or top.clock_of(name, "core_clk")
        chained += count
        sequence = []
        for item in order:
            if isinstance(item, tuple):
                sequence += [f"{item[0]}/{flop}" for flop in inner[item[1]][2]]
            else:
                sequence.append(item)
        for position, flop in enumerate(sequence, 1):
            places.append((chain, position, len(sequence), len(sequence) - position, flop))
        where = f" via {', '.join(f'{name} chain {index}' for name, index in blocks)}" if blocks else ""
        print(f"{chain:5}  {count:5}  {clock:10} {first} -> {last}{where}")

    # every scan flop of the top and of its four partitions is on a chain
    blocks = sum(1 for cell in top.cells.values() if cell == "ste_partition")
    flops = sum(1 for name in top.cells if top.is_flop(name)) + \
        blocks * sum(1 for name in partition.cells if partition.is_flop(name))
    print(f"{chained} of {flops} scan flops on the chains")
    if args.positions:
        with open(args.positions, "w") as channel:
            channel.write("chain,position,length,unload_shift,flop\n")
            selected = [row for row in places if not args.select or re.search(args.select, row[4])]
            if not selected:
                print(f"no flop on the chains matches {args.select}")
                sys.exit(1)
            for row in selected:
                channel.write(",".join(str(value) for value in row) + "\n")
    if chained != flops:
        failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
