#!/usr/bin/env python3
"""Redundant faults of the ATPG proved untestable in a combinational frame with every input and state free."""

import argparse
import os
import random
import re
import subprocess
import sys
import time
from collections import defaultdict
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from scan_patterns import PARTITION, read_faults
from scan_shift import Netlist, cell_outputs
from sim_common import CheckError, fail

FREE_PORTS = ("test_mode", "scan_en")
LIBERTY = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / \
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
# Cells whose outputs are state: their outputs are free in the frame and their inputs observed. Clock
# gates are combinational in the frame, their output being the clock's pulse while enabled.
STATE_CELL = re.compile(r"^(sg13g2_(s?df|dl|sighold)\w*|RM_IHPSG13_\w+)$")
NO_FUNCTION = re.compile(r"^sg13g2_(fill|decap|antenna)\w*$")


def without_test_cell(body):
    """A cell's Liberty text without its test_cell group, whose flip-flop is the cell's non-scan equivalent."""
    match = re.search(r"\btest_cell\s*\(\s*\)\s*\{", body)
    if not match:
        return body
    depth = 0
    for index in range(match.end() - 1, len(body)):
        depth += {"{": 1, "}": -1}.get(body[index], 0)
        if depth == 0:
            return body[:match.start()] + body[index + 1:]
    raise CheckError(f"{LIBERTY.name}: a test_cell group has no end")


def state_functions():
    """Flip-flops, latches and clock gates of the Liberty as Liberty functions of their inputs.

    A flip-flop or latch gives two observations: whether its value after the capture pulse is known from its
    inputs (clocked, enabled, cleared or preset), and that value where it is. A clock gate gives its output."""
    text = LIBERTY.read_text()
    functions = {}
    starts = [(match.start(), match.group(1)) for match in re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text, re.M)]
    for (start, name), (end, _) in zip(starts, starts[1:] + [(len(text), None)]):
        body = without_test_cell(text[start:end])
        groups = re.findall(r"\b(ff|latch)\s*\([^)]*\)\s*\{(.*?)\}", body, re.S)
        if len(groups) > 1:
            raise CheckError(f"{LIBERTY.name}: {name} has {len(groups)} state groups")
        for kind, group in groups:
            attributes = dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", group))
            value = attributes.get("next_state" if kind == "ff" else "data_in")
            control = attributes.get("clocked_on" if kind == "ff" else "enable")
            if value is None or control is None:
                raise CheckError(f"{LIBERTY.name}: {kind} of {name} has no data or clock")
            known = f"({control})"
            value = f"({control})*({value})"
            if "preset" in attributes:
                known += f"+({attributes['preset']})"
                value = f"({value})+({attributes['preset']})"
            if "clear" in attributes:
                known += f"+({attributes['clear']})"
                value = f"({value})*!({attributes['clear']})"
            functions[name] = {"known": known, "value": value}
        if re.search(r"clock_gating_integrated_cell\s*:", body):
            pin_bodies = re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\n    \}", body, re.S)
            enables = [pin for pin, attributes in pin_bodies
                       if re.search(r"clock_gate_(enable|test)_pin\s*:\s*\"?true", attributes)]
            clocks = [pin for pin, attributes in pin_bodies if re.search(r"clock_gate_clock_pin\s*:\s*\"?true", attributes)]
            outputs = [pin for pin, attributes in pin_bodies if re.search(r"clock_gate_out_pin\s*:\s*\"?true", attributes)]
            if not enables or len(clocks) != 1 or len(outputs) != 1:
                raise CheckError(f"{LIBERTY.name}: clock gate {name} has no enable, clock or output pin")
            functions[name] = {"output": outputs[0], "function": f"{clocks[0]}*({'+'.join(enables)})"}
    return functions


def verilog_expression(expression, value_of):
    """A Liberty function in Verilog, each pin name replaced by value_of(pin)."""
    pieces = []
    for token in re.findall(r"[A-Za-z_]\w*|[!*+^()]|\S", expression):
        if re.match(r"^[A-Za-z_]\w*$", token):
            pieces.append(value_of(token))
        elif token in "!*+^()":
            pieces.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        else:
            raise CheckError(f"unparsed Liberty function {expression}")
    text = " ".join(pieces)
    if re.search(r"[\w')]\s+[~\w(]", text.replace("1'b", "one")):
        raise CheckError(f"Liberty function {expression} has an implicit AND")
    return text


class ConstantNetlist(Netlist):
    """A netlist whose constant bits are kept as 1'b0 and 1'b1."""

    def bits(self, expression):
        expression = expression.strip()
        literal = re.match(r"^(\d*)'([bhd])([0-9a-fA-FxXzZ_]+)$", expression)
        if not literal:
            return super().bits(expression)
        width = int(literal.group(1) or 32)
        digits = literal.group(3).replace("_", "")
        if re.search(r"[xXzZ]", digits):
            return [None] * width
        value = int(digits, {"b": 2, "h": 16, "d": 10}[literal.group(2)])
        return [f"1'b{(value >> index) & 1}" for index in reversed(range(width))]


class Frame:
    """The flat netlist: every cell with its pins' nets, primary ports, and which net each pin drives."""

    def __init__(self, level, netlist_path, block_path):
        self.outputs = cell_outputs()
        self.functions = state_functions()
        self.cells = {}
        top = ConstantNetlist(netlist_path)
        if top.name != level:
            raise CheckError(f"{netlist_path} holds {top.name}, not {level}")
        block = ConstantNetlist(block_path) if level != PARTITION else None
        parent = {}

        def find(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        def join(left, right):
            left, right = find(left), find(right)
            if left != right:
                if right.startswith("1'b"):
                    left, right = right, left
                parent[right] = left

        self.ports = {}
        for name, direction in top.directions.items():
            width = top.widths.get(name)
            names = [name] if width is None else top.bits(name)
            for bit in names:
                self.ports[bit] = direction
        self.add(top, "", {}, join)
        for target, source in top.aliases.items():
            if source is not None:
                join(target, source)
        if block is not None:
            block_ports = {name for name in block.directions}
            for name, (cell, pins) in top.instances.items():
                if cell != PARTITION:
                    continue
                for pin, nets in pins.items():
                    inner = block.bits(pin)
                    if len(inner) != len(nets):
                        raise CheckError(f"{name}.{pin}: {len(nets)} bits on a port of {len(inner)}")
                    for inside, outside in zip(inner, nets):
                        if outside is not None:
                            join(f"{name}/{inside}", outside)
                self.add(block, f"{name}/", block_ports, join)
                for target, source in block.aliases.items():
                    if source is not None:
                        join(f"{name}/{target}", source if source.startswith("1'b") else f"{name}/{source}")
        for name, (cell, pins) in self.cells.items():
            for pin, net in pins.items():
                pins[pin] = find(net) if net is not None else None
        self.ports = {find(net): direction for net, direction in self.ports.items()}

        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.cells.items():
            outputs = self.pin_outputs(cell, pins)
            for pin, net in pins.items():
                if net is None or net.startswith("1'b"):
                    continue
                if pin in outputs:
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

        # test_mode and scan_en must stay free nets of the frame, as every other input
        for port in FREE_PORTS:
            net = find(port)
            if port not in top.directions or self.ports.get(net) != "input" or net in self.driver \
                    or net.startswith("1'b"):
                raise CheckError(f"{port} is not a free input of the frame ({net})")

    def add(self, netlist, prefix, ports, join):
        for name, (cell, pins) in netlist.instances.items():
            if cell == PARTITION:
                continue
            flat = {}
            for pin, nets in pins.items():
                if len(nets) == 1:
                    flat[pin] = self.net(prefix, nets[0])
                else:
                    for index, net in enumerate(nets):
                        flat[f"{pin}[{len(nets) - 1 - index}]"] = self.net(prefix, net)
            self.cells[prefix + name] = (cell, flat)

    @staticmethod
    def net(prefix, net):
        if net is None or net.startswith("1'b"):
            return net
        return prefix + net

    def is_state(self, cell):
        return bool(STATE_CELL.match(cell))

    def pin_outputs(self, cell, pins):
        if cell.startswith("RM_IHPSG13_"):
            return {pin for pin in pins if re.match(r"^[AB]_DOUT\[", pin)}
        if cell not in self.outputs:
            raise CheckError(f"no model of cell {cell}")
        return self.outputs[cell]

    def cone(self, name, pin):
        """Observed pins reached from a fault site, and the combinational cells between them and the free nets."""
        cell, pins = self.cells[name]
        outputs = self.pin_outputs(cell, pins)
        observed = []
        forward = set()
        if pin in outputs:
            start = [pins[pin]]
        elif self.is_state(cell) or cell.startswith("RM_"):
            return [(name, pin)], set()
        else:
            start = [pins[out] for out in outputs if pins.get(out)]
            forward.add(name)
        waiting = [net for net in start if net is not None]
        seen = set(waiting)
        while waiting:
            net = waiting.pop()
            if self.ports.get(net) == "output":
                observed.append(("port", net))
            for load, load_pin in self.loads.get(net, []):
                load_cell, load_pins = self.cells[load]
                if NO_FUNCTION.match(load_cell):
                    continue
                if self.is_state(load_cell):
                    observed.append((load, load_pin))
                    continue
                if load in forward:
                    continue
                forward.add(load)
                for out in self.pin_outputs(load_cell, load_pins):
                    if load_pins.get(out) and load_pins[out] not in seen:
                        seen.add(load_pins[out])
                        waiting.append(load_pins[out])
        return observed, forward

    def fanin(self, nets):
        """Combinational cells that drive the nets, back to free nets and constants."""
        cells = set()
        waiting = [net for net in nets if net is not None and not net.startswith("1'b")]
        seen = set(waiting)
        while waiting:
            net = waiting.pop()
            if net not in self.driver:
                continue
            name, _ = self.driver[net]
            cell, pins = self.cells[name]
            if self.is_state(cell) or name in cells:
                continue
            cells.add(name)
            outputs = self.pin_outputs(cell, pins)
            for pin, source in pins.items():
                if pin not in outputs and source is not None and not source.startswith("1'b") and source not in seen:
                    seen.add(source)
                    waiting.append(source)
        return cells


def wire_name(net, names):
    if net.startswith("1'b"):
        return net
    if net not in names:
        names[net] = f"n{len(names)}"
    return names[net]


def write_cone(frame, fault, number, path):
    """Modules good_N and faulty_N over the fault's cone, with the same free inputs and observed outputs.

    A state cell is observed through what it takes in at a capture (its Liberty functions), an SRAM and a
    primary output at their pins."""
    name, pin, value = fault["instance"], fault["pin"], fault["value"]
    if name not in frame.cells:
        raise CheckError(f"fault {fault['id']}: no cell {name} in the flat netlist")
    cell, pins = frame.cells[name]
    if pin not in pins:
        raise CheckError(f"fault {fault['id']}: {name} ({cell}) has no pin {pin}")
    observed, _ = frame.cone(name, pin)
    if not observed:
        return 0, 0
    stuck = f"1'b{value}"
    stuck_net = pins[pin] if pin in frame.pin_outputs(cell, pins) else None

    # observations: (instance, pin) at their pins, or (instance, Liberty function) of a state cell
    observations = []
    needed = []
    for load, load_pin in dict.fromkeys(observed):
        if load == "port":
            observations.append((None, load_pin, None))
            needed.append(load_pin)
            continue
        load_cell, load_pins = frame.cells[load]
        functions = frame.functions.get(load_cell)
        if functions is None or "known" not in functions:
            observations.append((load, load_pin, None))
            needed.append(load_pins[load_pin])
            continue
        if any(entry[0] == load and entry[2] is not None for entry in observations):
            continue
        for function in (functions["known"], functions["value"]):
            observations.append((load, None, function))
        needed += [net for other, net in load_pins.items() if other not in frame.pin_outputs(load_cell, load_pins)]
    cells = sorted(frame.fanin(needed))

    names = {}
    driven = set()
    good, faulty = [], []
    for index, member in enumerate(cells):
        member_cell, member_pins = frame.cells[member]
        outputs = frame.pin_outputs(member_cell, member_pins)
        plain, changed = [], []
        for member_pin, net in sorted(member_pins.items()):
            if net is None:
                continue
            wire = wire_name(net, names)
            plain.append(f".{member_pin}({wire})")
            if member_pin in outputs:
                driven.add(net)
                changed.append(f".{member_pin}(stuck_out)" if (member, member_pin) == (name, pin) else plain[-1])
            elif (member, member_pin) == (name, pin) or (stuck_net is not None and net == stuck_net):
                changed.append(f".{member_pin}({stuck})")
            else:
                changed.append(plain[-1])
        gate = frame.functions.get(member_cell, {})
        if "output" in gate:
            for lines, connections in ((good, plain), (faulty, changed)):
                wires = dict(re.match(r"^\.(\w+)\((.*)\)$", connection).groups() for connection in connections)
                function = verilog_expression(gate["function"], lambda token: wires.get(token, "1'bx"))
                lines.append(f"  assign {wires[gate['output']]} = {function};")
        else:
            good.append(f"  {member_cell} c{index} ({', '.join(plain)});")
            faulty.append(f"  {member_cell} c{index} ({', '.join(changed)});")

    def value_of(instance, instance_pin, faulty_side):
        net = frame.cells[instance][1].get(instance_pin) if instance is not None else instance_pin
        if net is None:
            return "1'bx"
        if faulty_side and ((instance, instance_pin) == (name, pin) or (stuck_net is not None and net == stuck_net)):
            return stuck
        return wire_name(net, names)

    assigns = {False: [], True: []}
    for index, (instance, instance_pin, function) in enumerate(observations):
        for faulty_side in (False, True):
            if function is None:
                source = value_of(instance, instance_pin, faulty_side)
            else:
                source = verilog_expression(function, lambda token: value_of(instance, token, faulty_side))
            assigns[faulty_side].append(f"  assign o{index} = {source};")
    free = sorted(wire for net, wire in names.items() if net not in driven)
    internal = sorted(wire for net, wire in names.items() if net in driven)
    ports = [f"input {wire}" for wire in free] + [f"output o{index}" for index in range(len(observations))]
    text = [f"// fault {fault['id']}: {name} ({cell}) pin {pin} stuck at {value}"]
    for index, (instance, instance_pin, function) in enumerate(observations):
        text.append(f"// o{index}: {instance or 'port'} {instance_pin or function}")
    text += [f"// {wire}: {net}" for net, wire in names.items()]
    for module, body, faulty_side in (("good", good, False), ("faulty", faulty, True)):
        text.append(f"module {module}_{number} ({', '.join(ports)});")
        text.append(f"  wire {', '.join(internal + ['stuck_out'])};")
        text += body + assigns[faulty_side] + ["endmodule"]
    Path(path).write_text("\n".join(text) + "\n")
    return len(cells), len(observations)


def prove(cones, number, timeout):
    """Miter of good_N and faulty_N as an AIG, then the solver: iprove first, a plain SAT call if it gives up."""
    script = cones / f"cone_{number}.ys"
    aiger = cones / f"cone_{number}.aig"
    log = cones / f"cone_{number}.log"
    script.write_text("\n".join([
        f"read_liberty -ignore_miss_func {LIBERTY}",
        f"read_verilog {cones / f'cone_{number}.v'}",
        "hierarchy -check",
        f"flatten good_{number} faulty_{number}",
        f"miter -equiv -flatten good_{number} faulty_{number} miter_{number}",
        f"hierarchy -top miter_{number}",
        "techmap", "opt -fast", "aigmap", "opt_clean",
        f"write_aiger {aiger}",
    ]) + "\n")
    with open(log, "w") as handle:
        try:
            built = subprocess.run(["yosys", "-q", "-s", str(script)], stdout=handle, stderr=subprocess.STDOUT,
                                   timeout=timeout)
        except subprocess.TimeoutExpired:
            return "undecided", f"the miter was not built in {timeout} s, see {log}"
        if built.returncode or not aiger.is_file():
            return "undecided", f"the miter was not built (exit {built.returncode}), see {log}"
        for command in ("iprove", "sat -C 0"):
            handle.write(f"solver: {command}\n")
            handle.flush()
            try:
                solved = subprocess.run(["yosys-abc", "-c", f"read {aiger}; strash; {command}"], capture_output=True,
                                        text=True, timeout=timeout)
            except subprocess.TimeoutExpired:
                return "undecided", f"{command} gave no answer in {timeout} s, see {log}"
            handle.write(solved.stdout + solved.stderr)
            if solved.returncode:
                return "undecided", f"{command} exited with {solved.returncode}, see {log}"
            if re.search(r"\bUNSATISFIABLE\b", solved.stdout):
                return "proved", ""
            if re.search(r"(?<!UN)SATISFIABLE\b", solved.stdout):
                return "different", f"the solver found inputs that tell them apart, see {log}"
    return "undecided", f"no answer, see {log}"


def coverage(rows, undecided=frozenset()):
    """Test coverage in percent on the collapsed faults, (DT + PT/2) / (all - UT), the undecided taken as AU."""
    counts = defaultdict(int)
    for row in rows:
        kind = "AU" if row["id"] in undecided else row["class"]
        if kind not in ("DT", "PT", "AU", "UT", "UD"):
            raise CheckError(f"fault {row['id']}: class {kind}")
        counts[kind] += 1
    testable = len(rows) - counts["UT"]
    if not testable:
        raise CheckError("no fault outside class UT")
    return 100.0 * (counts["DT"] + counts["PT"] / 2) / testable


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=[PARTITION, "ste_top"])
    parser.add_argument("--faults", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--block-netlist")
    parser.add_argument("--count", type=int, default=100)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--subclass", default="redundant")
    parser.add_argument("--timeout", type=int, default=120, help="seconds of each step of a proof")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--claim-detected", type=int, default=0, metavar="N",
                        help="prove the first N capture-detected faults instead, as if they were redundant")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    cones = out / "cones"
    cones.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    try:
        rows = read_faults(args.faults)
        classed = coverage(rows)
        redundant = [row for row in rows if row["class"] == "UT" and row["subclass"] == args.subclass]
        chosen = sorted(random.Random(args.seed).sample(redundant, min(args.count, len(redundant))),
                        key=lambda row: int(row["id"]))
        if args.claim_detected:
            chosen = [row for row in rows if row["class"] == "DT" and row["subclass"] != "DI"][:args.claim_detected]
            print(f"ut-proofs: {len(chosen)} faults of class DT proved as if redundant")
        frame = Frame(args.level, args.netlist, args.block_netlist)
        sizes = {}
        for number, fault in enumerate(chosen):
            sizes[number] = write_cone(frame, fault, number, cones / f"cone_{number}.v")
    except (CheckError, OSError, ValueError) as error:
        fail(f"ut-proofs {args.level}: {error}")
    built = time.monotonic() - start

    verdicts = {}
    for number, (cells, observed) in sizes.items():
        if observed == 0:
            verdicts[number] = ("proved", "no observed pin in its fan-out")

    # one miter a fault, a few side by side
    pending = [number for number in sizes if number not in verdicts]
    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for number, verdict in zip(pending, pool.map(lambda number: prove(cones, number, args.timeout), pending)):
            verdicts[number] = (verdict[0], f"{sizes[number][0]} cells, {sizes[number][1]} observed pins"
                                if verdict[0] == "proved" else verdict[1])
    seconds = time.monotonic() - start

    counts = defaultdict(int)
    lines = []
    for number, fault in enumerate(chosen):
        verdict, detail = verdicts[number]
        counts[verdict] += 1
        lines.append(f"  {fault['id']}, {fault['instance']}, {fault['cell']}, {fault['pin']}, {fault['value']}: "
                     f"{verdict} ({detail})")
    undecided = [chosen[number] for number, (verdict, _) in verdicts.items() if verdict == "undecided"]
    (out / "ut_undecided.txt").write_text(
        "# generated by scripts/ut_proofs.py: redundant faults whose proof gave no answer, to be counted AU\n"
        + "".join(f"{fault['id']} {fault['instance']} {fault['pin']} {fault['value']}\n" for fault in undecided))
    moved = coverage(rows, {fault["id"] for fault in undecided})
    failed = counts["different"] or not chosen
    report = [f"Proofs of class UT, subclass {args.subclass}, from {args.faults}",
              f"faults of the subclass: {len(redundant)}, drawn with seed {args.seed}: {len(chosen)}",
              "frame: free are every primary input (test_mode and scan_en among them) and the output of every "
              "flop, latch and SRAM; clock gates pass the clock while enabled; observed are every primary output, "
              "every SRAM input pin, and for each flop and latch whether its value after the pulse is set by its "
              "inputs (clock, enable, clear, preset) and that value (Liberty next state); the fault's fan-out cone "
              "and its fan-in, good against faulty",
              f"proved: {counts['proved']}, different: {counts['different']}, undecided: {counts['undecided']} "
              f"(listed in {out / 'ut_undecided.txt'})",
              f"test coverage on the collapsed faults: {classed:.3f}% as classed, {moved:.3f}% with the "
              f"{len(undecided)} undecided moved from UT to AU (faults not drawn keep their class)",
              f"time: {built:.1f} s to build the cones, {seconds:.1f} s in all, {args.jobs} solver runs side by side",
              f"result: {'FAIL' if failed else 'pass'}"] + lines
    (out / "ut_proofs.rpt").write_text("\n".join(report) + "\n")
    print("\n".join(report[:7]))
    for line in lines:
        if "proved" not in line:
            print(line)
    print(f"FIGURE ut_proofs_{args.level}_drawn {len(chosen)}")
    print(f"FIGURE ut_proofs_{args.level}_proved {counts['proved']}")
    print(f"FIGURE ut_proofs_{args.level}_undecided {counts['undecided']}")
    print(f"FIGURE ut_proofs_{args.level}_different {counts['different']}")
    print(f"FIGURE ut_proofs_{args.level}_test_coverage {moved:.3f}")
    print(f"FIGURE ut_proofs_{args.level}_seconds {seconds:.1f}")
    print(f"ut-proofs: {args.level} {'FAILED' if failed else 'passed'}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
