#!/usr/bin/env python3
"""Scan patterns of the ATPG applied to a level's netlist in the simulator: parallel, serial and with faults."""

import argparse
import csv
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_shift import Netlist, cell_outputs, first
from sim_common import CheckError, fail, write_file_list

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tests" / "scan_patterns_tb.sv"
PARTITION = "ste_partition"
SERIAL_FIRST = 32
SERIAL_DRAWN = 32
RESET_PORT = re.compile(r"^\w*rst_n$")
KINDS = {"chaintest": 0, "capture": 1, "reset": 2}


def instance_ref(path):
    """Hierarchical reference of an instance path with '/' between levels."""
    parts = []
    for name in path.split("/"):
        parts.append(name if re.match(r"^[A-Za-z_][\w$]*$", name) else f"\\{name} ")
    return "dut." + ".".join(parts)


def flip(bits, parities):
    return "".join(bit if bit not in "01" or not parity else "10"[int(bit)] for bit, parity in zip(bits, parities))


class Patterns:
    """A patterns file of the ATPG: header, chains and cells, and every pattern."""

    def __init__(self, path):
        self.path = Path(path)
        self.level = None
        self.constants = {}
        self.clocks = []
        self.inputs = []
        self.outputs = []
        self.chains = {}
        self.cells = {}
        self.patterns = []
        current = None
        version = None
        with self.path.open() as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                where = f"{self.path}:{number}"
                key = words[0]
                if current is not None:
                    if key == "end":
                        self.check_pattern(current, where)
                        self.patterns.append(current)
                        current = None
                    elif key in ("load", "unload") and len(words) == 3:
                        current[key][int(words[1])] = words[2]
                    elif key in ("force", "measure") and len(words) in (1, 2):
                        current[key] = words[1] if len(words) == 2 else ""
                    else:
                        raise CheckError(f"{where}: unparsed line in a pattern: {line.strip()[:80]}")
                elif key == "format":
                    version = words[1:]
                elif key == "level" and len(words) == 2:
                    self.level = words[1]
                elif key == "constant" and len(words) == 3 and words[2] in ("0", "1"):
                    self.constants[words[1]] = words[2]
                elif key == "clock" and len(words) == 2:
                    self.clocks.append(words[1])
                elif key == "inputs":
                    self.inputs = words[1:]
                elif key == "outputs":
                    self.outputs = words[1:]
                elif key == "chain" and len(words) == 5:
                    self.chains[int(words[1])] = (words[2], words[3], int(words[4]))
                elif key == "cell" and len(words) == 4:
                    self.cells.setdefault(int(words[1]), {})[int(words[2])] = words[3]
                elif key == "pattern" and len(words) == 3 and words[2] in KINDS:
                    current = {"index": int(words[1]), "kind": words[2], "load": {}, "unload": {},
                               "force": None, "measure": None}
                else:
                    raise CheckError(f"{where}: unparsed line: {line.strip()[:80]}")
        if current is not None:
            raise CheckError(f"{self.path}: pattern {current['index']} has no end")
        if version != ["ste-patterns", "1"]:
            raise CheckError(f"{self.path}: not format ste-patterns 1")
        for chain, (_, _, length) in self.chains.items():
            positions = self.cells.get(chain, {})
            if sorted(positions) != list(range(length)):
                raise CheckError(f"{self.path}: chain {chain} has cells at {len(positions)} of {length} positions")
        if sorted(self.chains) != list(range(len(self.chains))):
            raise CheckError(f"{self.path}: chains are not numbered from 0")
        if not self.patterns or self.patterns[0]["kind"] != "chaintest":
            raise CheckError(f"{self.path}: pattern 0 is not the chain test")
        if any(pattern["kind"] == "chaintest" for pattern in self.patterns[1:]):
            raise CheckError(f"{self.path}: a chain test past pattern 0")
        indices = [pattern["index"] for pattern in self.patterns]
        if indices != list(range(len(indices))):
            raise CheckError(f"{self.path}: patterns are not numbered 0, 1, 2 ...")

    def check_pattern(self, pattern, where):
        name = f"{where}: pattern {pattern['index']}"
        for key in ("load", "unload"):
            if sorted(pattern[key]) != sorted(self.chains):
                raise CheckError(f"{name} has {key} lines for chains {sorted(pattern[key])}")
            for chain, bits in pattern[key].items():
                allowed = "01" if key == "load" else "01X"
                if len(bits) != self.chains[chain][2] or set(bits) - set(allowed):
                    raise CheckError(f"{name}: {key} {chain} is not {self.chains[chain][2]} of '{allowed}'")
        if pattern["kind"] == "capture" and (pattern["force"] is None or pattern["measure"] is None):
            raise CheckError(f"{name} has no force or measure line")
        if pattern["kind"] == "chaintest" and (pattern["force"] is not None or pattern["measure"] is not None):
            raise CheckError(f"{name}: a chain test has no force or measure")
        if pattern["kind"] == "reset" and pattern["measure"] is not None:
            raise CheckError(f"{name}: a reset pattern measures no output")
        if pattern["force"] is not None and (len(pattern["force"]) != len(self.inputs)
                                             or set(pattern["force"]) - set("01")):
            raise CheckError(f"{name}: force is not {len(self.inputs)} of '01'")
        if pattern["measure"] is not None and (len(pattern["measure"]) != len(self.outputs)
                                               or set(pattern["measure"]) - set("01X")):
            raise CheckError(f"{name}: measure is not {len(self.outputs)} of '01X'")

    def flops(self):
        return [self.cells[chain][position] for chain in sorted(self.chains)
                for position in range(self.chains[chain][2])]


def port_bits(netlist):
    bits = {}
    for name, direction in netlist.directions.items():
        width = netlist.widths.get(name)
        if width is None:
            bits[name] = direction
            continue
        high, low = width
        for index in range(min(high, low), max(high, low) + 1):
            bits[f"{name}[{index}]"] = direction
    return bits


def block_outputs(netlist):
    return {name for name, kind in netlist.directions.items() if kind == "output"}


def chain_members(netlist, outputs, chain, blocks):
    """Flops of one chain from scan_in to scan_out, each with the inverters between its Q and scan_out,
    and the inverters of the whole chain."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        known = blocks[cell]["outputs"] if cell in blocks else outputs.get(cell, set())
        for pin, nets in pins.items():
            if pin in known:
                for index, net in enumerate(nets):
                    if net is not None:
                        drivers[net] = (name, pin, len(nets) - 1 - index)
    net = f"scan_out[{chain}]"
    inversions = 0
    members = []
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return list(reversed(members)), inversions
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net is None or net not in drivers:
            raise CheckError(f"chain {chain}: net {net} has no driver in {netlist.path.name}")
        name, pin, bit = drivers[net]
        cell, pins = netlist.instances[name]
        if "SCD" in pins and pin == "Q":
            members.append((name, inversions))
            net = first(pins.get("SCD"))
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = first(pins.get("A"))
        elif re.match(r"sg13g2_inv_", cell):
            inversions += 1
            net = first(pins.get("A"))
        elif cell in blocks and pin == "scan_out":
            inner, total = blocks[cell]["chains"][bit]
            for member, parity in reversed(inner):
                members.append((f"{name}/{member}", parity + inversions))
            inversions += total
            scan_in = pins["scan_in"]
            net = scan_in[len(scan_in) - 1 - bit]
        else:
            raise CheckError(f"chain {chain}: net {net} is driven by {cell} {name}.{pin}")
    raise CheckError(f"chain {chain}: no end")


class Design:
    """The level's netlist and, at the top, the partition's, with the chains traced through both."""

    def __init__(self, level, netlist_path, block_path):
        self.level = level
        self.outputs = cell_outputs()
        self.sources = []
        self.blocks = {}
        self.block = None
        if level != PARTITION:
            self.block = Netlist(block_path)
            if self.block.name != PARTITION:
                raise CheckError(f"{block_path} holds {self.block.name}, not {PARTITION}")
            chains = [chain_members(self.block, self.outputs, chain, {}) for chain in range(4)]
            self.blocks[PARTITION] = {"chains": chains, "outputs": block_outputs(self.block)}
            self.sources.append(Path(block_path))
        self.netlist = Netlist(netlist_path)
        if self.netlist.name != level:
            raise CheckError(f"{netlist_path} holds {self.netlist.name}, not {level}")
        self.sources.append(Path(netlist_path))
        self.ports = port_bits(self.netlist)

    def trace(self, chains):
        """Per chain: flop names by position and, per position, inversions from scan_in and to scan_out."""
        traced = {}
        for chain, (scan_in, scan_out, _) in chains.items():
            index = int(re.match(r"scan_in\[(\d+)\]$", scan_in).group(1))
            if scan_out != f"scan_out[{index}]":
                raise CheckError(f"chain {chain}: {scan_in} with {scan_out}")
            members, total = chain_members(self.netlist, self.outputs, index, self.blocks)
            names = [name for name, _ in members]
            to_out = [parity % 2 for _, parity in members]
            from_in = [(total - parity) % 2 for _, parity in members]
            traced[chain] = (names, from_in, to_out)
        return traced

    def unknowns(self):
        """Outputs of the SRAM macros and of the flops that are on no chain, which the ATPG takes as X."""
        found = []
        levels = [("", self.netlist)]
        if self.block is not None:
            levels += [(f"{name}/", self.block) for name, (cell, _) in self.netlist.instances.items()
                       if cell == PARTITION]
        for prefix, netlist in levels:
            for name, (cell, pins) in netlist.instances.items():
                if cell.startswith("RM_IHPSG13_"):
                    found += [(prefix + name, pin) for pin in pins if re.match(r"^[AB]_DOUT$", pin)]
                elif re.match(r"^sg13g2_dfr", cell):
                    found.append((prefix + name, "Q"))
        return found

    def cell_of(self, path):
        """Cell type and pins of an instance path."""
        parts = path.split("/")
        netlist = self.netlist
        for index, part in enumerate(parts):
            if part not in netlist.instances:
                raise CheckError(f"no instance {path}")
            cell, pins = netlist.instances[part]
            if index < len(parts) - 1:
                if cell != PARTITION or self.block is None:
                    raise CheckError(f"{path}: {part} is a {cell}, not a block")
                netlist = self.block
        return cell, pins, netlist

    def pin_is_output(self, cell, pin):
        if cell in self.blocks:
            return pin.split("[")[0] in self.blocks[cell]["outputs"]
        if cell not in self.outputs:
            raise CheckError(f"no model of cell {cell}")
        return pin in self.outputs[cell]


def check_chains(patterns, traced):
    problems = []
    for chain in sorted(patterns.chains):
        names = traced[chain][0]
        listed = [patterns.cells[chain][position] for position in range(patterns.chains[chain][2])]
        if len(names) != len(listed):
            problems.append(f"chain {chain}: {len(names)} flops traced in the netlist, {len(listed)} listed")
            continue
        for position, (name, other) in enumerate(zip(names, listed)):
            if name != other:
                problems.append(f"chain {chain} position {position}: {other} listed, {name} traced")
                break
    return problems


def write_dut(design, patterns, out, flops, shift, search_patterns):
    """Sizes, the wiring of every DUT port to the bench's roles, and the DUT."""
    chain_in, chain_out = {}, {}
    for chain, (scan_in, scan_out, _) in patterns.chains.items():
        chain_in[scan_in] = chain
        chain_out[scan_out] = chain
    inputs = {name: index for index, name in enumerate(patterns.inputs)}
    outputs = {name: index for index, name in enumerate(patterns.outputs)}
    for name in list(patterns.constants) + patterns.clocks + patterns.inputs + patterns.outputs:
        if name not in design.ports:
            raise CheckError(f"{patterns.path}: {name} is no port of {design.level}")
    if patterns.constants.get("scan_en") != "0" or patterns.constants.get("test_mode") != "1":
        raise CheckError(f"{patterns.path}: capture needs constants scan_en 0 and test_mode 1")

    roles = {}
    for name, direction in design.ports.items():
        if direction == "output":
            if name in outputs:
                roles[name] = f"measured[{outputs[name]}]"
            elif name in chain_out:
                roles[name] = f"chain_out[{chain_out[name]}]"
            continue
        claims = []
        if name in patterns.clocks:
            claims.append("clock")
        if name in chain_in:
            claims.append(f"chain_in[{chain_in[name]}]")
        if name in inputs:
            claims.append(f"free_in[{inputs[name]}]")
        if name in patterns.constants:
            value = patterns.constants[name]
            if name == "scan_en":
                claims.append("shift")
            elif name == "test_mode":
                claims.append("test_enable")
            elif RESET_PORT.match(name) and value == "1":
                claims.append("reset_release")
            else:
                claims.append(f"1'b{value}")
        if len(claims) != 1:
            raise CheckError(f"input {name} of {design.level} is {' and '.join(claims) or 'not in the patterns file'}")
        roles[name] = claims[0]

    lines = [
        f"localparam int CHAINS = {len(patterns.chains)};",
        f"localparam int FLOPS = {max(flops, 1)};",
        f"localparam int INPUTS = {max(len(patterns.inputs), 1)};",
        f"localparam int OUTPUTS = {max(len(patterns.outputs), 1)};",
        f"localparam int SHIFT = {shift};",
        f"localparam int SEARCH_PATTERNS = {max(search_patterns, 1)};",
        "logic clock, shift, test_enable, reset_release;",
        "logic [CHAINS-1:0] chain_in = '0;",
        "wire [CHAINS-1:0] chain_out;",
        "logic [INPUTS-1:0] free_in = '0;",
        "wire [OUTPUTS-1:0] measured;",
    ]
    connections = []
    for name, direction in design.netlist.directions.items():
        width = design.netlist.widths.get(name)
        declared = f"[{width[0]}:{width[1]}] " if width else ""
        lines.append(f"wire {declared}{name};")
        connections.append(f"  .{name}({name})")
    for name, role in roles.items():
        if design.ports[name] == "output":
            lines.append(f"assign {role} = {name};")
        else:
            lines.append(f"assign {name} = {role};")
    lines.append(f"{design.level} dut (\n" + ",\n".join(connections) + "\n);")
    (out / "scan_patterns_dut.svh").write_text("\n".join(lines) + "\n")
    unmeasured = [name for name, direction in design.ports.items() if direction == "output" and name not in roles]
    return unmeasured


def write_flops(out, names, unknowns):
    """Flop outputs, one load variable a flop, and the outputs that the ATPG takes as X."""
    lines = ["wire [FLOPS-1:0] flop_q;"]
    loads = ["task automatic set_loads();"]
    for index, name in enumerate(names):
        lines.append(f"assign flop_q[{index}] = {instance_ref(name)}.Q;")
        lines.append(f"logic load_{index};")
        loads.append(f"  load_{index} = load_bits[{index}];")
    if not names:
        lines.append("assign flop_q = 'x;")
    masks = ["task automatic mask_unknowns();"] + [f"  force {instance_ref(name)}.{pin} = 'x;" for name, pin in unknowns]
    text = lines + loads + ["endtask"] + masks + ["endtask"]
    (out / "scan_patterns_flops.svh").write_text("\n".join(text) + "\n")


STATEMENT = re.compile(r"^(\s*)([A-Za-z_]\w*)(\s+)(\\\S+|[A-Za-z_][\w$]*)(\s*\()(.*?)(\)\s*;)", re.S | re.M)


def parallel_sources(design, names, out, originals):
    """Copies of the netlists whose chain flops take their scan input from the bench's load_N.

    The top's partitions become one module each, since each is loaded with its own bits."""
    index_of = {name: index for index, name in enumerate(names)}

    def rewrite(text, prefix, module=None):
        count = 0

        def replace(match):
            nonlocal count
            name = match.group(4).lstrip("\\")
            cell = match.group(2)
            body = match.group(6)
            if prefix + name in index_of:
                load = f".SCD(scan_patterns_tb.load_{index_of[prefix + name]})"
                body, found = re.subn(r"\.SCD\s*\([^()]*\)", load, body)
                if found != 1:
                    raise CheckError(f"{prefix}{name}: {found} SCD pins in the netlist text")
                count += 1
            elif cell == PARTITION and module is None:
                cell = f"{PARTITION}_{name}"
            elif cell == "module" and module is not None:
                name = module
            return match.group(1) + cell + match.group(3) + (match.group(4) if cell != "module" or module is None
                                                             else name) + match.group(5) + body + match.group(7)
        return STATEMENT.sub(replace, text), count

    sources = []
    loaded = 0
    if design.block is not None:
        block_text = originals[0].read_text()
        for name, (cell, _) in design.netlist.instances.items():
            if cell != PARTITION:
                continue
            copy = out / f"{PARTITION}_{name}.v"
            text, count = rewrite(block_text, f"{name}/", f"{PARTITION}_{name}")
            if not re.search(rf"\bmodule\s+{PARTITION}_{name}\b", text):
                raise CheckError(f"{copy}: module not renamed")
            copy.write_text(text)
            sources.append(copy)
            loaded += count
    text, count = rewrite(originals[-1].read_text(), "")
    copy = out / f"loaded_{originals[-1].name}"
    copy.write_text(text)
    sources.append(copy)
    loaded += count
    if loaded != len(names):
        raise CheckError(f"{loaded} of {len(names)} chain flops found in the netlist text")
    return sources


def write_faults(out, sites):
    lines = ["task automatic fault_set(int fault, bit active);", "  case (fault)"]
    for index, (reference, value) in enumerate(sites):
        lines.append(f"    {index}: if (active) force {reference} = 1'b{value}; else release {reference};")
    lines += ["    default: ;", "  endcase", "endtask"]
    (out / "scan_patterns_faults.svh").write_text("\n".join(lines) + "\n")


def vector(bits):
    """A bench vector, most significant first, of bits listed from index 0; X as x."""
    return "".join(reversed(bits)).replace("X", "x") or "0"


class Bench:
    """One simulator run of the bench on the design, in its own folder."""

    def __init__(self, design, patterns, traced, out, with_flops, sites=(), search_patterns=0, sources=None):
        self.design = design
        self.patterns = patterns
        self.traced = traced
        self.out = out
        out.mkdir(parents=True, exist_ok=True)
        self.chains = sorted(patterns.chains)
        self.lengths = [patterns.chains[chain][2] for chain in self.chains]
        self.shift = max(self.lengths)
        self.names = patterns.flops() if with_flops else []
        self.unmeasured = write_dut(design, patterns, out, len(self.names), self.shift, search_patterns)
        write_flops(out, self.names, design.unknowns() if with_flops else [])
        write_faults(out, sites)
        self.sources = list(sources or design.sources)
        if with_flops:
            self.sources = parallel_sources(design, self.names, out, self.sources)

    def flop_values(self, pattern, key):
        """Flop values of a load or unload, by flop index; a chain test's unload is as shifted out."""
        values = []
        for chain in self.chains:
            bits = pattern[key][chain]
            if key == "unload" and pattern["kind"] == "chaintest":
                bits = flip(bits, self.traced[chain][2])
            values.append(bits)
        return "".join(values)

    def serial_in(self, pattern):
        """The bit driven into each scan_in at each shift cycle, padded at the front for shorter chains."""
        lines = []
        for chain, length in zip(self.chains, self.lengths):
            bits = flip(pattern["load"][chain], self.traced[chain][1])
            lines.append("0" * (self.shift - length) + bits[::-1])
        return lines

    def serial_expect(self, pattern):
        """The value expected at each scan_out at each shift cycle of the unload; x past the chain."""
        lines = []
        for chain, length in zip(self.chains, self.lengths):
            bits = pattern["unload"][chain]
            if pattern["kind"] != "chaintest":
                bits = flip(bits, self.traced[chain][2])
            lines.append(bits[::-1] + "X" * (self.shift - length))
        return lines

    def inputs_of(self, pattern):
        """Inputs forced and outputs measured; a reset pattern holds the inputs at 0 unless it forces them."""
        force = pattern["force"] or "0" * len(self.patterns.inputs)
        return force, pattern["measure"] or "X" * len(self.patterns.outputs)

    def run(self, mode, records, simulator, timeout, threads):
        data = self.out / "data.txt"
        with data.open("w") as handle:
            for record in records:
                handle.write(record + "\n")
        file_list = self.out / "bench.f"
        write_file_list(file_list, self.sources)
        with file_list.open("a") as handle:
            handle.write(f"+incdir+{self.out.resolve()}\n{BENCH}\n")
        log = self.out / "bench.log"
        start = time.monotonic()
        environment = dict(os.environ, SIMULATION_THREADS=str(threads))
        try:
            result = subprocess.run([simulator, str(log), "scan_patterns_tb", str(file_list), f"+mode={mode}",
                                     f"+data={data.resolve()}"], timeout=timeout, env=environment)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the simulation ran past {timeout} s, see {log}")
        seconds = time.monotonic() - start
        text = log.read_text(errors="replace")
        done = re.search(rf"^patterns: {mode} done, (\d+) runs, (\d+) bits compared, (\d+) mismatches$", text, re.M)
        if result.returncode or not done:
            tail = "\n".join(text.splitlines()[-15:])
            raise CheckError(f"the simulation exited with {result.returncode} and "
                             f"{'a' if done else 'no'} verdict, see {log}:\n{tail}")
        return text, [int(value) for value in done.groups()], seconds


def parallel_record(bench, pattern):
    force, measure = bench.inputs_of(pattern)
    return " ".join([str(pattern["index"]), str(KINDS[pattern["kind"]]),
                     vector(bench.flop_values(pattern, "load")), vector(force), vector(measure),
                     vector(bench.flop_values(pattern, "unload"))])


def shift_lines(bench, shifted_in, expected):
    return [f"{vector(bits_in)} {vector(bits_out)}" for bits_in, bits_out in zip(shifted_in, expected)]


def explain(text, bench, names):
    """Mismatch lines with flop and output names."""
    lines = []
    for line in text.splitlines():
        match = re.match(r"^patterns: mismatch pattern (\d+) (flop|output) (\d+) (.*)$", line)
        if match:
            pattern, kind, index, rest = match.groups()
            name = names[int(index)] if kind == "flop" else bench.patterns.outputs[int(index)]
            lines.append(f"pattern {pattern} {kind} {name}: {rest}")
        elif line.startswith("patterns: mismatch "):
            lines.append(line[len("patterns: mismatch "):])
    return lines


def run_parallel(args, design, patterns, traced, out):
    bench = Bench(design, patterns, traced, out / "parallel", with_flops=True)
    records = [parallel_record(bench, pattern) for pattern in patterns.patterns]
    text, (runs, compared, mismatches), seconds = bench.run("parallel", records, args.simulator, args.timeout,
                                                           args.threads)
    problems = explain(text, bench, bench.names)
    if runs != len(records):
        problems.append(f"{runs} of {len(records)} patterns were applied")
    if mismatches and not problems:
        problems.append(f"{mismatches} mismatches")
    report = [f"Parallel run of {patterns.path} on {', '.join(str(source) for source in design.sources)}",
              f"patterns applied: {runs} (the chain test, {count_kind(patterns, 'reset')} reset and "
              f"{count_kind(patterns, 'capture')} capture)",
              f"flops loaded through their scan inputs: {len(bench.names)}",
              f"bits compared (flops after the capture or reset, outputs before the pulse): {compared}",
              f"outputs measured: {len(patterns.outputs)}, not measured: {' '.join(bench.unmeasured) or 'none'}",
              f"mismatches: {mismatches}", f"simulation: {seconds:.1f} s on {args.threads} threads"]
    figures = {"patterns": runs, "reset_patterns": count_kind(patterns, "reset"), "compared_bits": compared,
               "mismatches": mismatches, "seconds": round(seconds, 1)}
    return report, figures, problems


def count_kind(patterns, kind):
    return sum(1 for pattern in patterns.patterns if pattern["kind"] == kind)


def serial_selection(patterns, seed):
    """The chain test, the first reset patterns, the first capture patterns and capture patterns drawn."""
    resets = [pattern["index"] for pattern in patterns.patterns if pattern["kind"] == "reset"][:SERIAL_FIRST]
    captures = [pattern["index"] for pattern in patterns.patterns if pattern["kind"] == "capture"]
    first_ones = captures[:SERIAL_FIRST]
    rest = captures[SERIAL_FIRST:]
    drawn = sorted(random.Random(seed).sample(rest, min(SERIAL_DRAWN, len(rest))))
    return [0] + resets + first_ones + drawn, resets, first_ones, drawn


def run_serial(args, design, patterns, traced, out):
    bench = Bench(design, patterns, traced, out / "serial", with_flops=False)
    chosen, resets, first_ones, drawn = serial_selection(patterns, args.seed)
    by_index = {pattern["index"]: pattern for pattern in patterns.patterns}
    records = []
    previous = None
    for index in chosen + [None]:
        pattern = by_index.get(index)
        if pattern is None:
            shifted_in = ["0" * bench.shift] * len(bench.chains)
            force, measure, kind, label = "0" * len(patterns.inputs), "X" * len(patterns.outputs), 0, -1
        else:
            shifted_in = bench.serial_in(pattern)
            (force, measure), kind, label = bench.inputs_of(pattern), KINDS[pattern["kind"]], index
        if previous is None:
            expected = ["X" * bench.shift] * len(bench.chains)
        else:
            expected = bench.serial_expect(previous)
        records.append(f"{label} {kind} {vector(force)} {vector(measure)}")
        records.extend(shift_lines(bench, shifted_in, expected))
        previous = pattern
    text, (runs, compared, mismatches), seconds = bench.run("serial", records, args.simulator, args.timeout,
                                                           args.threads)
    problems = []
    for line in explain(text, bench, []):
        match = re.match(r"^pattern (-?\d+) chain (\d+) shift (\d+) (.*)$", line)
        if match:
            # the mismatch is in the unload of the pattern before the one being loaded
            loading, chain, cycle, rest = match.groups()
            unloading = chosen[chosen.index(int(loading)) - 1] if int(loading) >= 0 else chosen[-1]
            position = bench.lengths[int(chain)] - 1 - int(cycle)
            name = patterns.cells[int(chain)][position]
            problems.append(f"pattern {unloading} chain {chain} position {position} ({name}) at scan_out: {rest}")
        else:
            problems.append(line)
    if runs != len(chosen) + 1:
        problems.append(f"{runs} of {len(chosen) + 1} loads were applied")
    if mismatches and not problems:
        problems.append(f"{mismatches} mismatches")
    shifts = runs * bench.shift
    report = [f"Serial run of {patterns.path} on {', '.join(str(source) for source in design.sources)}",
              f"patterns applied: the chain test, {len(resets)} reset patterns ({span(resets)}), the first "
              f"{len(first_ones)} capture patterns ({span(first_ones)}), and {len(drawn)} capture patterns drawn "
              f"with seed {args.seed}:",
              "  " + " ".join(str(index) for index in drawn),
              "tester cycle of 40 ns: inputs at 0 ns, scan_out and outputs strobed at 15 ns, clocks high from 20 to "
              "30 ns; a reset pattern asserts the resets for one cycle without a pulse",
              f"shift cycles: {shifts} ({bench.shift} a load, unload overlapped, and a final unload)",
              f"scan_out bits compared: {compared} (measured outputs included)", f"mismatches: {mismatches}",
              f"simulation: {seconds:.1f} s on {args.threads} threads"]
    figures = {"patterns": len(chosen), "reset_patterns": len(resets), "compared_bits": compared,
               "mismatches": mismatches, "seconds": round(seconds, 1)}
    return report, figures, problems


def span(indices):
    return f"{indices[0]} to {indices[-1]}" if indices else "none"


def read_faults(path):
    """Rows of faults.csv as dictionaries, by the header's names or, without a header, by position."""
    keys = ["id", "instance", "cell", "pin", "value", "class", "subclass", "unit", "pattern", "count"]
    synonyms = {"stuck": "value", "faults": "count"}
    rows = []
    with open(path, newline="") as handle:
        for number, row in enumerate(csv.reader(line for line in handle if not line.startswith("#")), 1):
            if not row:
                continue
            if number == 1 and not row[0].strip().isdigit():
                keys = [synonyms.get(name.strip(), name.strip()) for name in row]
                missing = {"id", "instance", "cell", "pin", "value", "class", "subclass", "pattern"} - set(keys)
                if missing:
                    raise CheckError(f"{path}: no column {', '.join(sorted(missing))}")
                continue
            if len(row) != len(keys):
                raise CheckError(f"{path}: row {number} has {len(row)} fields, not {len(keys)}: {','.join(row)[:80]}")
            rows.append({key: value.strip() for key, value in zip(keys, row)})
    return rows


def fault_sites(design, faults, out):
    """Force targets of the faults; an input pin is cut from its net in copies of the netlists."""
    copies = {}
    sites = []
    for number, fault in enumerate(faults):
        cell, pins, netlist = design.cell_of(fault["instance"])
        pin = fault["pin"]
        if pin not in pins:
            raise CheckError(f"fault {fault['id']}: {fault['instance']} ({cell}) has no pin {pin}")
        if fault["value"] not in ("0", "1"):
            raise CheckError(f"fault {fault['id']}: stuck value {fault['value']}")
        if design.pin_is_output(cell, pin):
            sites.append((f"{instance_ref(fault['instance'])}.{pin}", fault["value"]))
            continue
        if len(pins[pin]) != 1:
            raise CheckError(f"fault {fault['id']}: input {pin} of {fault['instance']} is a bus")
        wire = f"fault_pin_{number}"
        copies.setdefault(netlist.path, []).append((fault["instance"].split("/")[-1], pin, wire))
        parent = "/".join(fault["instance"].split("/")[:-1])
        reference = instance_ref(parent) + "." + wire if parent else f"dut.{wire}"
        sites.append((reference, fault["value"]))

    sources = []
    for number, source in enumerate(design.sources):
        if source not in copies:
            sources.append(source)
            continue
        text = source.read_text()
        added = []
        for instance, pin, wire in copies[source]:
            name = re.escape(instance if re.match(r"^[A-Za-z_][\w$]*$", instance) else f"\\{instance}")
            pattern = re.compile(r"(\s" + name + r"\s*\((?:[^;]*?))\.(" + pin + r")\s*\(\s*([^()]*?)\s*\)", re.S)
            found = pattern.search(text)
            if not found:
                raise CheckError(f"{source.name}: no pin {pin} of {instance} in the netlist text")
            net = found.group(3) + (" " if found.group(3).startswith("\\") else "")
            text = text[:found.start()] + found.group(1) + f".{pin}({wire})" + text[found.end():]
            added.append(f"  wire {wire};\n  assign {wire} = {net};\n")
        end = text.rindex("endmodule")
        text = text[:end] + "".join(added) + text[end:]
        copy = out / f"faulty_{number}_{source.name}"
        copy.write_text(text)
        sources.append(copy)
    return sites, sources


def run_faults(args, design, patterns, traced, out):
    rows = read_faults(args.faults)
    by_index = {pattern["index"]: pattern for pattern in patterns.patterns}

    def kind_of(row):
        pattern = by_index.get(int(row["pattern"])) if row["pattern"].isdigit() else None
        return pattern["kind"] if pattern else None

    detected = [row for row in rows if row["class"] == "DT"]
    implied = [row for row in detected if row["subclass"] == "DI"]
    by_reset = [row for row in detected if row["subclass"] != "DI" and kind_of(row) == "reset"]
    capture = [row for row in detected if row["subclass"] != "DI" and kind_of(row) != "reset"]
    draw = random.Random(args.seed)
    chosen = draw.sample(capture, min(args.count, len(capture)))
    chosen_implied = draw.sample(implied, min(args.implied, len(implied)))
    chosen_reset = draw.sample(by_reset, min(args.reset, len(by_reset)))
    faults = sorted(chosen + chosen_implied + chosen_reset, key=lambda row: int(row["id"]))
    if args.claim_redundant:
        redundant = [row for row in rows if row["class"] == "UT" and row["subclass"] == "redundant"]
        if not redundant:
            raise CheckError(f"{args.faults} has no redundant fault to claim")
        first_capture = next(pattern["index"] for pattern in patterns.patterns if pattern["kind"] == "capture")
        faults.append(dict(redundant[0], pattern=str(first_capture), subclass="claimed"))
        print(f"patterns: fault {redundant[0]['id']} of class UT, subclass redundant, claimed detected by "
              f"pattern {first_capture}")
    for fault in faults:
        if not fault["pattern"].isdigit() or int(fault["pattern"]) not in by_index:
            raise CheckError(f"fault {fault['id']} names pattern '{fault['pattern']}', not in {patterns.path}")

    jobs = max(1, args.jobs)
    groups = [faults[start::jobs] for start in range(jobs)]
    running = []
    for job, group in enumerate(groups):
        if not group:
            continue
        folder = out / "faults" / f"job{job}"
        folder.mkdir(parents=True, exist_ok=True)
        sites, sources = fault_sites(design, group, folder)
        bench = Bench(design, patterns, traced, folder, with_flops=False, sites=sites, sources=sources)
        records = []
        for number, fault in enumerate(group):
            pattern = by_index[int(fault["pattern"])]
            force, measure = bench.inputs_of(pattern)
            kind = KINDS[pattern["kind"]]
            records.append(f"{number} {pattern['index']} {kind} {vector(force)} {vector(measure)}")
            records.extend(shift_lines(bench, bench.serial_in(pattern), bench.serial_expect(pattern)))
        running.append((job, group, bench, records))

    start = time.monotonic()
    results = {}
    problems = []
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {job: pool.submit(bench.run, "faults", records, args.simulator, args.timeout, 1)
                   for job, group, bench, records in running}
        for job, group, bench, records in running:
            try:
                text, (runs, _, _), _ = futures[job].result()
            except CheckError as error:
                problems.append(f"job {job}: {error}")
                continue
            for number, verdict in re.findall(r"^patterns: fault (\d+) pattern -?\d+ (detected|not detected)$",
                                              text, re.M):
                results[group[int(number)]["id"]] = verdict
            where = {}
            current = []
            for line in text.splitlines():
                if line.startswith("patterns: detected at "):
                    current.append(line[len("patterns: detected at "):])
                match = re.match(r"^patterns: fault (\d+) pattern", line)
                if match:
                    where[group[int(match.group(1))]["id"]] = current[0] if current else ""
                    current = []
            for fault in group:
                fault["seen"] = where.get(fault["id"], "")
    seconds = time.monotonic() - start

    missed = []
    for fault in faults:
        verdict = results.get(fault["id"], "no result")
        if verdict != "detected":
            missed.append(fault)
            problems.append(f"fault {fault['id']} {fault['instance']} ({fault['cell']}) {fault['pin']} stuck-at "
                            f"{fault['value']}, {fault['subclass'] or 'DT'} by pattern {fault['pattern']}: {verdict}")
    at_output = sum(1 for fault in faults if fault.get("seen", "").startswith("output"))
    report = [f"Fault injection from {args.faults} with {patterns.path}",
              f"faults in class DT: {len(detected)} ({len(capture)} by capture, {len(by_reset)} by a reset pattern, "
              f"{len(implied)} by the chain test)",
              f"drawn with seed {args.seed}: {len(chosen)} by capture, {len(chosen_reset)} by a reset pattern and "
              f"{len(chosen_implied)} by the chain test",
              f"pins of those by a reset pattern: {reset_pins(chosen_reset)}",
              "each forced from before a serial load of its pattern, then the capture or the reset pulse, and the "
              "unload shifted out until the first scan_out bit opposite to the expected one",
              f"detected: {len(faults) - len(missed)} of {len(faults)} "
              f"({at_output} at a measured output, the rest at a scan_out)",
              f"simulation: {seconds:.1f} s in {len(running)} runs of one thread"]
    report.append("fault id, instance, cell, pin, stuck value, pattern, first seen")
    report += [f"  {fault['id']}, {fault['instance']}, {fault['cell']}, {fault['pin']}, {fault['value']}, "
               f"{fault['pattern']}, {fault.get('seen') or results.get(fault['id'], 'no result')}" for fault in faults]
    figures = {"faults": len(faults), "reset_faults": len(chosen_reset), "detected": len(faults) - len(missed),
               "missed": len(missed), "seconds": round(seconds, 1)}
    return report, figures, problems


def reset_pins(faults):
    counts = defaultdict(int)
    for fault in faults:
        counts[f"{fault['pin']} stuck-at {fault['value']}"] += 1
    return ", ".join(f"{count} {name}" for name, count in sorted(counts.items())) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("check", choices=["parallel", "serial", "faults"])
    parser.add_argument("level", choices=[PARTITION, "ste_top"])
    parser.add_argument("--patterns", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist", help="netlist of ste_partition under the top")
    parser.add_argument("--faults", help="faults.csv of the ATPG")
    parser.add_argument("--count", type=int, default=500, help="faults drawn that capture detects")
    parser.add_argument("--implied", type=int, default=100, help="faults drawn that the chain test detects")
    parser.add_argument("--reset", type=int, default=50, help="faults drawn that a reset pattern detects")
    parser.add_argument("--claim-redundant", action="store_true",
                        help="also apply the first redundant fault, claimed detected by pattern 1")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        if args.level != PARTITION and not args.block_netlist:
            raise CheckError("the top needs --block-netlist")
        if args.check == "faults" and not args.faults:
            raise CheckError("the fault run needs --faults")
        patterns = Patterns(args.patterns)
        if patterns.level != args.level:
            raise CheckError(f"{args.patterns} is for level {patterns.level}, not {args.level}")
        design = Design(args.level, args.netlist, args.block_netlist)
        traced = design.trace(patterns.chains)
        problems = check_chains(patterns, traced)
        if problems:
            report, figures = [f"chains of {args.patterns} against {args.netlist}"], {}
        else:
            run = {"parallel": run_parallel, "serial": run_serial, "faults": run_faults}[args.check]
            report, figures, problems = run(args, design, patterns, traced, out)
    except (CheckError, OSError, ValueError) as error:
        fail(f"{args.check} {args.level}: {error}")

    seconds = time.monotonic() - start
    report.append(f"wall time: {seconds:.1f} s")
    report.append(f"result: {'FAIL' if problems else 'pass'}")
    report += [f"  {problem}" for problem in problems[:200]]
    if len(problems) > 200:
        report.append(f"  and {len(problems) - 200} more")
    (out / f"{args.check}.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report))
    for name, value in figures.items():
        print(f"FIGURE patterns_{args.check}_{args.level}_{name} {value}")
    print(f"patterns: {args.check} {args.level} {'FAILED' if problems else 'passed'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
