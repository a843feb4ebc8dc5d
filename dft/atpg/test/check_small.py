#!/usr/bin/env python3
"""Exhaustive stuck-at check of the test generator's results on a small netlist.

The cells are evaluated from their Liberty functions here, on every input
combination of the capture frame at once (one bit of a Python integer per
combination), and compared with the patterns and fault classes written by
the test generator.
"""

import argparse
import csv
import re
import sys


def fail(message):
    print(f"atpg check: FAIL: {message}")
    sys.exit(1)


# Liberty

def cell_block(text, name):
    start = re.search(r"\bcell\s*\(\s*\"?" + re.escape(name) + r"\"?\s*\)\s*\{", text)
    if not start:
        fail(f"no cell {name} in the Liberty file")
    depth, index = 1, start.end()
    while depth:
        depth += {"{": 1, "}": -1}.get(text[index], 0)
        index += 1
    return text[start.end():index - 1]


def groups(body, kind):
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        depth, index = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(body[index], 0)
            index += 1
        found.append((match.group(1).strip().strip('"'), body[match.end():index - 1]))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"([^\"]*)\"", body)
    return match.group(1) if match else None


def to_python(function):
    """A Liberty function as a Python expression on integers."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[()!'*&+|^01]", function)
    out = []
    previous = None
    for token in tokens:
        operand_start = token == "(" or token == "!" or re.match(r"[A-Za-z_01]", token)
        if previous is not None and operand_start and (previous == ")" or previous == "'" or re.match(r"[A-Za-z_01]", previous)):
            out.append("&")
        if token == "'":
            # postfix complement of the operand before
            depth, index = 0, len(out) - 1
            while index >= 0:
                depth += {")": 1, "(": -1}.get(out[index], 0)
                if depth == 0:
                    break
                index -= 1
            out.insert(index, "~")
        elif token in ("*", "&"):
            out.append("&")
        elif token in ("+", "|"):
            out.append("|")
        elif token == "!":
            out.append("~")
        elif token == "0":
            out.append("ZERO")
        elif token == "1":
            out.append("ONE")
        else:
            out.append(token if token in "()^" else f"v['{token}']")
        previous = token
    return " ".join(out)


class Cell:
    def __init__(self, text, name):
        body = cell_block(text, name)
        self.name = name
        self.inputs, self.outputs, self.functions = [], [], {}
        for pin, pin_body in groups(body, "pin"):
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            if not direction or direction.group(1) not in ("input", "output"):
                continue
            if pin in self.inputs or pin in self.outputs:
                continue
            (self.outputs if direction.group(1) == "output" else self.inputs).append(pin)
            function = attribute(pin_body, "function") or attribute(pin_body, "state_function")
            if function:
                self.functions[pin] = to_python(function)
        self.ff = None
        for _, ff_body in groups(body, "ff")[:1]:
            # the first ff group is the cell's own; the test cell's comes later
            self.ff = {"clear": to_python(attribute(ff_body, "clear") or "0"),
                       "next": to_python(attribute(ff_body, "next_state")),
                       "clock": attribute(ff_body, "clocked_on")}
        self.gate = None
        for header, table_body in groups(body, "statetable"):
            names = header.split(",")[0].strip().strip('"').split()
            rows = [row.replace("\\", "").split() for row in attribute(table_body, "table").split(",")]
            clock = [pin for pin, pin_body in groups(body, "pin") if "clock_gate_clock_pin" in pin_body][0]
            self.gate = {"names": names, "rows": rows, "clock": clock}

    def enable(self, v, ones):
        """The gate's latch while the clock is low: OR of the rows that give H."""
        result = 0
        for row in self.gate["rows"]:
            if row[self.gate["names"].index(self.gate["clock"])] != "L" or row[-1] != "H":
                continue
            term = ones
            for name, level in zip(self.gate["names"], row):
                if name == self.gate["clock"] or level == "-":
                    continue
                term &= v[name] if level == "H" else ~v[name] & ones
            result |= term
        return result


# netlist

def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    module = re.search(r"module\s+(\w+)\s*\((.*?)\);(.*)endmodule", text, re.S)
    body = module.group(3)
    ports = {}
    for kind, high, low, names in re.findall(r"\b(input|output)\s*(?:\[(\d+):(\d+)\])?\s*([^;]+);", body):
        for name in names.split(","):
            name = name.strip()
            bits = [f"{name}[{i}]" for i in range(int(high), int(low) - 1, -1)] if high else [name]
            for bit in bits:
                ports[bit] = kind
    alias = {}
    for left, right in re.findall(r"assign\s+(\S+)\s*=\s*(\\\S+\s|\S+)\s*;", body):
        alias[left.strip()] = right.strip().lstrip("\\")
    cells = []
    for kind, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        connections = {pin: net.strip().lstrip("\\") for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^)\s]+)\s*\)", pins)}
        cells.append((kind, name.lstrip("\\"), connections))
    # nets into black boxes, observed when every input is free
    macro_nets = set()
    for kind, name, pins in re.findall(r"^\s*(RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        for net in re.findall(r"[A-Za-z_][\w\[\]]*", re.sub(r"\.\w+\(|\d+'b\d+", " ", pins)):
            macro_nets.add(net)
    return ports, alias, cells, macro_nets


class Frame:
    """The capture frame, or one shift cycle, with one fault at most."""

    def __init__(self, cells, models, ports, alias):
        self.cells, self.models, self.ports, self.alias = cells, models, ports, alias
        self.flops = [c for c in cells if models[c[0]].ff]
        self.order = self.levelize()

    def net(self, name):
        return self.alias.get(name, name)

    def levelize(self):
        combinational = [c for c in self.cells if not self.models[c[0]].ff and self.models[c[0]].outputs]
        driven = {}
        for cell in combinational:
            for pin in self.models[cell[0]].outputs:
                if pin in cell[2]:
                    driven[self.net(cell[2][pin])] = cell
        order, done = [], set()

        def visit(cell):
            if cell[1] in done:
                return
            done.add(cell[1])
            for pin in self.models[cell[0]].inputs:
                source = driven.get(self.net(cell[2].get(pin, "")))
                if source:
                    visit(source)
            order.append(cell)
        for cell in combinational:
            visit(cell)
        return order

    def run(self, values, ones, fault=None, pulse_on=True):
        """values holds the sources; returns the flops' next values and the nets."""
        v = dict(values)

        def pin_value(cell, pin):
            if fault and fault[0] == cell[1] and fault[1] == pin:
                return ones if fault[2] else 0
            return v.get(self.net(cell[2].get(pin, "")), 0)

        for cell in self.flops:
            q = self.net(cell[2]["Q"])
            if fault and fault[0] == cell[1] and fault[1] == "Q":
                v[q] = ones if fault[2] else 0
        for cell in self.order:
            model = self.models[cell[0]]
            inputs = {pin: pin_value(cell, pin) for pin in model.inputs}
            for pin in model.outputs:
                if pin not in cell[2]:
                    continue
                if model.gate:
                    inputs_without_clock = dict(inputs)
                    value = model.enable(inputs_without_clock, ones) & pin_value(cell, model.gate["clock"])
                    # the clock is low in the frame: keep the enable for the flops behind it
                    v["enable:" + self.net(cell[2][pin])] = model.enable(inputs, ones)
                    if fault and fault[0] == cell[1] and fault[1] == model.gate["clock"]:
                        v["enable:" + self.net(cell[2][pin])] = 0
                else:
                    scope = {"v": inputs, "ONE": ones, "ZERO": 0}
                    value = eval(model.functions[pin], {}, scope) & ones
                if fault and fault[0] == cell[1] and fault[1] == pin:
                    value = ones if fault[2] else 0
                    if model.gate:
                        v["enable:" + self.net(cell[2][pin])] = 0
                v[self.net(cell[2][pin])] = value
        captured = {}
        for cell in self.flops:
            model = self.models[cell[0]]
            inputs = {pin: pin_value(cell, pin) for pin in model.inputs}
            clock_net = self.net(cell[2][model.ff["clock"]])
            pulse = v.get("enable:" + clock_net, ones if clock_net in self.clock_ports else 0)
            if fault and fault[0] == cell[1] and fault[1] == model.ff["clock"]:
                pulse = 0
            if not pulse_on:
                pulse = 0
            inputs["IQ"] = v[self.net(cell[2]["Q"])]
            state = values[self.net(cell[2]["Q"])]
            scope = {"v": inputs, "ONE": ones, "ZERO": 0}
            clear = eval(model.ff["clear"], {}, scope) & ones
            following = eval(model.ff["next"], {}, scope) & ones
            value = ~clear & ((pulse & following) | (~pulse & state)) & ones
            if fault and fault[0] == cell[1] and fault[1] == "Q":
                value = ones if fault[2] else 0
            captured[cell[1]] = value
        return captured, v


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("netlist")
    parser.add_argument("liberty")
    parser.add_argument("results", help="output folder of the test generator")
    parser.add_argument("--level", required=True)
    parser.add_argument("--expect-au", action="append", default=[], metavar="INSTANCE:PIN:STUCK",
                        help="a fault that must be AU")
    args = parser.parse_args()

    ports, alias, cells, macro_nets = read_netlist(args.netlist)
    liberty = open(args.liberty).read()
    models = {kind: Cell(liberty, kind) for kind in {c[0] for c in cells}}
    frame = Frame(cells, models, ports, alias)
    frame.clock_ports = {"core_clk"}
    held = {"rst_n": 1, "scan_en": 0, "core_clk": 0}
    if "test_mode" in ports:
        held["test_mode"] = 1
    free = [p for p, kind in ports.items() if kind == "input" and p not in held and not p.startswith("scan_in")]
    states = [frame.net(c[2]["Q"]) for c in frame.flops]
    outputs = [p for p, kind in ports.items() if kind == "output" and not p.startswith("scan_out")]

    # patterns file
    lines = open(f"{args.results}/{args.level}.patterns").read().splitlines()
    if lines[0][:1] != "#" or "format ste-patterns 1" not in lines:
        fail("patterns file has no header or format line")
    inputs_order = next(line.split()[1:] for line in lines if line.startswith("inputs "))
    outputs_order = next(line.split()[1:] for line in lines if line.startswith("outputs "))
    chain = [line.split()[3] for line in lines if line.startswith("cell 0 ")]
    if sorted(inputs_order) != sorted(free) or sorted(outputs_order) != sorted(outputs):
        fail("inputs or outputs of the patterns file differ from the netlist's")
    by_instance = {c[1]: c for c in frame.flops}
    patterns = []
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0] == "#":
            continue
        if words[0] == "pattern":
            current = {"kind": words[2], "load": {}, "unload": {}}
            patterns.append(current)
        elif current is not None and words[0] in ("load", "unload"):
            current[words[0]][int(words[1])] = words[2]
        elif current is not None and words[0] in ("force", "measure"):
            current[words[0]] = words[1]

    # every combination at once; scan_in is not controlled in capture and is the last variable
    variables = free + states + ["scan_in[0]"]
    count = len(variables)
    if count > 22:
        fail(f"{count} variables is too many for an exhaustive check")
    size = 1 << count
    ones = (1 << size) - 1
    half = size // 2

    def variable_bits(index):
        block = (1 << (1 << index)) - 1
        pattern = 0
        period = 1 << (index + 1)
        for start in range(1 << index, size, period):
            pattern |= block << start
        return pattern

    base = {name: variable_bits(i) for i, name in enumerate(variables)}
    for name, value in held.items():
        base[name] = ones if value else 0

    def observed(fault=None, sources=None):
        captured, nets = frame.run(sources or base, ones, fault)
        points = [captured[c[1]] for c in frame.flops]
        for name in outputs:
            value = nets.get(frame.net(name), 0)
            if fault and frame.net(name) in {frame.net(c[2].get(fault[1], "")) for c in cells if c[1] == fault[0]} and \
                    fault[1] in models[[c for c in cells if c[1] == fault[0]][0][0]].outputs + ["Q"]:
                value = ones if fault[2] else 0
            points.append(value)
        return points

    good = observed()
    low = (1 << half) - 1

    def known_difference(faulty):
        """combinations (with scan_in 0) where some point differs whatever scan_in is"""
        detected = 0
        for g, f in zip(good, faulty):
            g0, g1, f0, f1 = g & low, g >> half, f & low, f >> half
            detected |= ~(g0 ^ g1) & ~(f0 ^ f1) & (g0 ^ f0) & low
        return detected

    # good responses of each capture pattern
    combos = []
    for number, pattern in enumerate(patterns):
        if pattern["kind"] != "capture":
            continue
        index = 0
        for i, name in enumerate(inputs_order):
            if pattern["force"][i] == "1":
                index |= 1 << variables.index(name)
        for position, instance in enumerate(chain):
            if pattern["load"][0][position] == "1":
                index |= 1 << variables.index(frame.net(by_instance[instance][2]["Q"]))
        combos.append((number, index))
        for position, instance in enumerate(chain):
            point = frame.flops.index(by_instance[instance])
            value0, value1 = (good[point] >> index) & 1, (good[point] >> (index + half)) & 1
            expected = pattern["unload"][0][position]
            want = str(value0) if value0 == value1 else "X"
            if expected != want:
                fail(f"pattern {number}: unload of {instance} is {expected}, the Liberty functions give {want}")
        for i, name in enumerate(outputs_order):
            point = len(frame.flops) + outputs.index(name)
            value0, value1 = (good[point] >> index) & 1, (good[point] >> (index + half)) & 1
            want = str(value0) if value0 == value1 else "X"
            if pattern["measure"][i] != want:
                fail(f"pattern {number}: measure of {name} is {pattern['measure'][i]}, the Liberty functions give {want}")
    print(f"atpg check: {len(combos)} capture patterns, responses agree with the Liberty functions")

    # reset patterns: the resets low, no clock; every free input and scan_in may take any value
    reset_base = dict(base)
    reset_base["rst_n"] = 0

    def reset_points(fault=None):
        captured, _ = frame.run(reset_base, ones, fault, pulse_on=False)
        return [captured[c[1]] for c in frame.flops]

    reset_combos = []
    for number, pattern in enumerate(patterns):
        if pattern["kind"] != "reset":
            continue
        mask = ones
        for position, instance in enumerate(chain):
            bits = base[frame.net(by_instance[instance][2]["Q"])]
            mask &= bits if pattern["load"][0][position] == "1" else ~bits & ones
        reset_combos.append((number, mask))
    reset_good = reset_points()
    for number, mask in reset_combos:
        pattern = patterns[number]
        for position, instance in enumerate(chain):
            value = reset_good[frame.flops.index(by_instance[instance])] & mask
            want = "0" if value == 0 else "1" if value == mask else "X"
            if pattern["unload"][0][position] != want:
                fail(f"pattern {number}: reset unload of {instance} is {pattern['unload'][0][position]}, the Liberty functions give {want}")
    print(f"atpg check: {len(reset_combos)} reset patterns, responses agree with the Liberty functions")

    def reset_hits(fault):
        faulty = reset_points(fault)
        hits = []
        for number, mask in reset_combos:
            for g, f in zip(reset_good, faulty):
                g, f = g & mask, f & mask
                if (g == 0 or g == mask) and (f == 0 or f == mask) and g != f:
                    hits.append(number)
                    break
        return hits

    # every input free: held inputs and scan_in are variables too
    free_variables = free + states + ["scan_in[0]", "rst_n", "scan_en"] + (["test_mode"] if "test_mode" in ports else [])
    free_size = 1 << len(free_variables)
    free_ones = (1 << free_size) - 1

    def free_bits(index):
        block = (1 << (1 << index)) - 1
        pattern = 0
        for start in range(1 << index, free_size, 1 << (index + 1)):
            pattern |= block << start
        return pattern

    free_base = {name: free_bits(i) for i, name in enumerate(free_variables)}
    free_base["core_clk"] = 0
    free_good = frame.run(free_base, free_ones)[0]

    def detectable_free(fault):
        captured, nets = frame.run(free_base, free_ones, fault)
        difference = 0
        for c in frame.flops:
            difference |= captured[c[1]] ^ free_good[c[1]]
        good_nets = frame.run(free_base, free_ones)[1]
        for name in outputs:
            difference |= nets.get(frame.net(name), 0) ^ good_nets.get(frame.net(name), 0)
        for net in macro_nets:
            difference |= nets.get(frame.net(net), 0) ^ good_nets.get(frame.net(net), 0)
        return difference != 0

    # chain test: shift with the fault from the reset state, the inputs held at 0 and at 1
    def chain_test_detects(fault):
        length = len(chain)
        load = [(p % 4) >= 2 for p in range(length)]
        for level in (0, 1):
            outs = []
            for machine in (None, fault):
                state = {frame.net(by_instance[i][2]["Q"]): 0 for i in chain}
                seen = []
                for edge in range(2 * length):
                    sources = dict(state)
                    for name in free:
                        sources[name] = level
                    sources.update({"rst_n": 1, "scan_en": 1, "core_clk": 0, "test_mode": 1})
                    sources["scan_in[0]"] = int(load[length - 1 - edge]) if edge < length else 0
                    captured, nets = frame.run(sources, 1, machine)
                    if edge >= length:
                        seen.append(nets.get(frame.net("scan_out[0]"), 0))
                    state = {frame.net(by_instance[i][2]["Q"]): captured[by_instance[i][1]] for i in chain}
                    if machine and fault[1] == "Q":
                        for i in chain:
                            if by_instance[i][1] == fault[0]:
                                state[frame.net(by_instance[i][2]["Q"])] = fault[2]
                outs.append(seen)
            if outs[0] == outs[1]:
                return False
        return True

    rows = list(csv.DictReader(open(f"{args.results}/faults.csv")))
    total_pins = sum(len(models[c[0]].inputs) + len(models[c[0]].outputs) for c in cells)
    if sum(int(r["faults"]) for r in rows) != 2 * total_pins:
        fail(f"the fault list stands for {sum(int(r['faults']) for r in rows)} faults, the netlist has {2 * total_pins}")
    problems = []
    tally = {}
    undetected_but_testable = 0
    for row in rows:
        fault = (row["instance"], row["pin"], int(row["stuck"]))
        cls, subclass = row["class"], row["subclass"]
        tally[cls] = tally.get(cls, 0) + 1
        if cls == "DT" and subclass == "DI":
            if not chain_test_detects(fault):
                problems.append(f"{fault}: DI, but the chain test does not show it")
            continue
        detected = known_difference(observed(fault))
        early = reset_hits(fault)
        if f"{fault[0]}:{fault[1]}:{fault[2]}" in args.expect_au and cls != "AU":
            problems.append(f"{fault}: {cls} {subclass}, expected AU")
        if cls == "DT":
            first = int(row["pattern"])
            hits = sorted(early + [number for number, index in combos if (detected >> index) & 1])
            if not hits or hits[0] != first:
                problems.append(f"{fault}: first detected by pattern {first}, the check finds {hits[:3]}")
        elif cls in ("AU", "UT"):
            if detected or early:
                problems.append(f"{fault}: {cls} {subclass}, but a capture pattern detects it")
            if cls == "UT" and detectable_free(fault):
                problems.append(f"{fault}: UT {subclass}, but testable with every input free")
        elif detected or early:
            undetected_but_testable += 1
    listed = {f"{r['instance']}:{r['pin']}:{r['stuck']}" for r in rows}
    for name in args.expect_au:
        if name not in listed:
            problems.append(f"{name}: not in the fault list")
    for problem in problems[:20]:
        print(f"atpg check: {problem}")
    summary = ", ".join(f"{cls} {n}" for cls, n in sorted(tally.items()))
    print(f"atpg check: {len(rows)} collapsed faults ({summary}), {undetected_but_testable} UD or PT that a pattern could detect")
    if problems:
        fail(f"{len(problems)} faults disagree with the exhaustive simulation")
    print("atpg check: pass")


if __name__ == "__main__":
    main()
