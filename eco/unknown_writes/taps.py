#!/usr/bin/env python3
"""Find the start nets that the unknown-write change taps, and check the change's logic.

Reads release 2.0's routed netlist and the cell library, finds each net that
the change reads by its logic function, checks the new gates against the
seven register addresses over every value of the write register, and writes
the nets as a Tcl dict for the change stage.
"""

import argparse
import re
import sys

KNOWN = (0x0000, 0x0001, 0x0002, 0x0003, 0x0004, 0x0005, 0x0010)
OUTPUTS = ("Y", "X", "Q", "L_LO", "L_HI", "GCLK")


def fail(message):
    print(f"taps: FAIL: {message}")
    sys.exit(1)


def read_library(path):
    text = open(path).read()
    functions = {}
    for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
        end = text.find("\n  cell (", match.end())
        body = text[match.end(): end if end > 0 else len(text)]
        for pin in re.finditer(r'pin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?function\s*:\s*"([^"]+)"', body):
            functions.setdefault(match.group(1), {})[pin.group(1)] = pin.group(2)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"(\w+)\s*'", r"(~\1)", expression)
    return re.sub(r"(\w|\))\s+(?=[\w(~])", r"\1&", expression)


def read_netlist(path):
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+)\s+(\\\S+\s|\S+)\s*\((.*?)\);", text, re.S | re.M):
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).strip()] = (match.group(1), pins)
    return cells


class Netlist:
    def __init__(self, cells, functions):
        self.cells = cells
        self.functions = functions
        self.driver = {}
        self.loads = {}
        for name, (master, pins) in cells.items():
            for pin, net in pins.items():
                if pin in functions.get(master, {}) or pin in OUTPUTS:
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))

    def evaluate(self, values, width):
        """Values of every net whose fan-in lies within the given nets, as bit vectors."""
        mask = (1 << width) - 1
        known = dict(values)

        def value(net):
            if net in known:
                return known[net]
            known[net] = None
            if net not in self.driver:
                return None
            name, pin = self.driver[net]
            master, pins = self.cells[name]
            if pin not in self.functions.get(master, {}) or master.startswith(("sg13g2_df", "sg13g2_sdf", "sg13g2_slgcp")):
                return None
            inputs = {}
            for other, source in pins.items():
                if other == pin:
                    continue
                result = value(source)
                if result is None:
                    return None
                inputs[other] = result
            known[net] = eval(python_expression(self.functions[master][pin]), {}, inputs) & mask
            return known[net]

        for net in list(self.driver):
            value(net)
        return {net: result for net, result in known.items() if result is not None}


def variable(index, count):
    """Bit vector over all 2^count input values of input bit index."""
    width = 1 << count
    pattern = ((1 << (1 << index)) - 1) << (1 << index)
    length = 1 << (index + 1)
    while length < width:
        pattern |= pattern << length
        length *= 2
    return pattern & ((1 << width) - 1)


def table(count, predicate):
    result = 0
    for point in range(1 << count):
        if predicate(point):
            result |= 1 << point
    return result


def flop_output(netlist, register):
    for name, (master, pins) in netlist.cells.items():
        if name.startswith("\\" + register + "$") and "Q" in pins:
            return pins["Q"]
    fail(f"no flop {register}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    netlist = Netlist(read_netlist(arguments.netlist), read_library(arguments.liberty))

    # the write register: 16 address bits and the valid bit, all 2^17 values
    count = 17
    width = 1 << count
    mask = (1 << width) - 1
    address = [flop_output(netlist, f"u_parser.write_address_q[{bit}]") for bit in range(16)]
    valid = flop_output(netlist, "u_parser.write_valid_q")
    inputs = {net: variable(bit, count) for bit, net in enumerate(address)}
    inputs[valid] = variable(16, count)
    values = netlist.evaluate(inputs, width)

    def write(predicate):
        return table(count, lambda point: (point >> 16) & 1 and predicate(point & 0xFFFF))

    def field(predicate):
        return table(count, lambda point: predicate(point & 0xFFFF))

    wanted = {
        "low_write_n": mask & ~write(lambda a: a >> 8 == 0 and (a >> 2) & 3 == 0),
        "middle_zero": field(lambda a: (a >> 4) & 0xF == 0),
        "session_write_n": mask & ~write(lambda a: a == 4),
        "mode_write_n": mask & ~write(lambda a: a == 5),
        "start_high": write(lambda a: (a >> 4) & 0xF == 1),
        "start_low": field(lambda a: a >> 8 == 0 and a & 0xF == 0),
    }
    taps = {"write_valid": valid, "address_4": address[4]}
    for name, function in wanted.items():
        found = sorted(net for net, result in values.items() if result == function and net not in inputs)
        if not found:
            fail(f"no net computes {name}")
        taps[name] = found[0]
        print(f"taps: {name} is {found[0]}" + (f" ({len(found)} nets)" if len(found) > 1 else ""))

    # the change's decode, as the stage wires it from the spares
    def nand(a, b):
        return mask & ~(a & b)

    def inverter(a):
        return mask & ~a

    low_write = inverter(values[taps["low_write_n"]])
    session_mode = nand(values[taps["session_write_n"]], values[taps["mode_write_n"]])
    low_known_n = mask & ~((low_write & values[taps["middle_zero"]]) | session_mode)
    start_write_n = nand(values[taps["start_high"]], values[taps["start_low"]])
    select = values[taps["address_4"]]
    known_n = (mask & ~select & low_known_n) | (select & start_write_n)
    unknown = mask & ~(inverter(values[valid]) | inverter(known_n))
    expected = write(lambda a: a not in KNOWN)
    if unknown != expected:
        wrong = bin(unknown ^ expected).count("1")
        fail(f"the new decode differs from the seven addresses at {wrong} of {width} values")
    print(f"taps: unknown-write decode equals the register table at all {width} values")

    # count enable: the buffered carry-in of the count's incrementer, and the
    # saturation net that the enable's NOR reads
    counter = [flop_output(netlist, f"u_parser.dropped_q[{bit}]") for bit in range(16)]
    cones = []
    for bit in range(16):
        flop = next(name for name, (master, pins) in netlist.cells.items()
                    if name.startswith(f"\\u_parser.dropped_q[{bit}]$"))
        cone = set()
        stack = [netlist.cells[flop][1]["D"]]
        while stack:
            net = stack.pop()
            if net in cone or net in counter or net not in netlist.driver:
                continue
            cone.add(net)
            name, pin = netlist.driver[net]
            master, pins = netlist.cells[name]
            if master.startswith(("sg13g2_df", "sg13g2_sdf")):
                continue
            stack.extend(source for other, source in pins.items() if other != pin)
        cones.append(cone)

    # bit 0 toggles with the enable: its D is q0 XOR the buffered enable
    first = next(name for name, (master, pins) in netlist.cells.items() if name.startswith("\\u_parser.dropped_q[0]$"))
    toggle, _ = netlist.driver[netlist.cells[first][1]["D"]]
    master, pins = netlist.cells[toggle]
    others = [net for pin, net in sorted(pins.items()) if pin in ("A", "B") and net != counter[0]]
    if not master.startswith("sg13g2_xor2") or len(others) != 1:
        fail(f"count bit 0 is not toggled by an XOR of the bit and one enable ({master})")
    buffered = others[0]
    if not all(buffered in cone for cone in cones):
        fail(f"{buffered} does not reach every count bit")
    buffer, _ = netlist.driver[buffered]
    if not netlist.cells[buffer][0].startswith("sg13g2_buf_"):
        fail(f"the count's enable {buffered} does not come from a buffer")
    enable = netlist.cells[buffer][1]["A"]
    if len(netlist.loads.get(enable, [])) != 1:
        fail(f"{enable} feeds more than the enable buffer {buffer}")
    if any(not netlist.cells[name][0].startswith(("sg13g2_xor2", "sg13g2_and2"))
           for name, pin in netlist.loads.get(buffered, [])):
        fail(f"the carry-in {buffered} reaches more than the count's first XOR and AND")
    gate, pin = netlist.driver[enable]
    master, pins = netlist.cells[gate]
    full = {net: variable(bit, 16) for bit, net in enumerate(counter)}
    counts = netlist.evaluate(full, 1 << 16)
    saturated = [net for other, net in sorted(pins.items()) if other != pin and counts.get(net) == 1 << 0xFFFF]
    if len(saturated) != 1:
        fail(f"{gate} ({master}) reads no single net that is set at a count of 65,535")
    if not master.startswith("sg13g2_nor"):
        fail(f"the enable {enable} comes from {master}, not a NOR of the saturation net")
    print(f"taps: count enable {enable} from {gate} ({master}) into {buffer}, saturation {saturated[0]}")
    readers = " ".join(sorted(name.lstrip("\\") for name, pin in netlist.loads.get(buffered, [])))
    print(f"taps: carry-in {buffered} from {buffer} into {readers}")
    taps.update(carry_in=buffered, saturated=saturated[0])

    with open(arguments.out, "w") as channel:
        channel.write("# Generated by eco/unknown_writes/taps.py from release 2.0's routed netlist\n")
        channel.write("set taps {\n")
        for name, net in taps.items():
            bare = net.lstrip("\\")
            channel.write(f"  {name} {{{bare}}}\n")
        channel.write("}\n")
    print(f"taps: PASS, {len(taps)} nets written to {arguments.out}")


if __name__ == "__main__":
    main()
