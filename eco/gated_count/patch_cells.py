#!/usr/bin/env python3
"""Cells of a functional change, taken from the synthesis of the patched RTL.

We compare the registers of release 1.0's synthesis with those of the patched
one. The new registers and the output ports whose logic now reaches one of
them are the targets. Their fan-in cones are copied from the patched
synthesis down to the nets that the routed design already has: a port, a
block's pin, or the output of a register that both syntheses keep under one
name. Gates are always copied, since the layout's repair may have reshaped
the gates of release 1.0 under their old names. Buffers of the
synthesis are taken as wires, since the layout buffers the new nets itself.
The ECO stage reads the Tcl dict that this writes.
"""

import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|ste_\w+)\s+(\\\S+|\w+)\s*\($")
PIN = re.compile(r"^\s*\.(\w+)\((.*?)\)\s*,?\s*$")
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;")

# output pins of the kit's cells; every other pin is an input
OUTPUTS = {"Q", "Q_N", "X", "Y", "GCLK", "L_HI", "L_LO"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def read_netlist(path):
    cells = {}
    inputs = set()
    outputs = set()
    current = None
    with open(path) as netlist:
        for line in netlist:
            port = PORT.match(line)
            if port:
                kind, high, low, name = port.groups()
                names = [name] if high is None else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
                (inputs if kind == "input" else outputs).update(names)
                continue
            found = INSTANCE.match(line)
            if found:
                current = {"master": found.group(1), "pins": {}}
                cells[net_name(found.group(2))] = current
                continue
            if current is not None:
                pin = PIN.match(line)
                if pin and pin.group(2).strip().startswith("{"):
                    bits = [net_name(bit) for bit in pin.group(2).strip()[1:-1].split(",")]
                    for index, net in enumerate(reversed(bits)):
                        current["pins"][f"{pin.group(1)}[{index}]"] = net
                elif pin:
                    current["pins"][pin.group(1)] = net_name(pin.group(2))
                elif line.strip() == ");":
                    current = None
    return cells, inputs, outputs


def is_register(cell):
    return re.match(r"sg13g2_(s?df|dl)", cell["master"]) is not None


def is_buffer(cell):
    return re.match(r"sg13g2_buf_\d+$", cell["master"]) is not None


def drivers(cells):
    found = {}
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if pin in OUTPUTS:
                found[net] = (name, pin)
    # a block's or a macro's pin drives every net that no cell drives
    for name, cell in cells.items():
        if cell["master"].startswith("sg13g2_"):
            continue
        for pin, net in cell["pins"].items():
            found.setdefault(net, (name, pin))
    return found


def tcl_value(value):
    """A value as a Tcl dict or list, each word in braces."""
    if isinstance(value, dict):
        return "{" + " ".join(f"{{{key}}} {tcl_value(item)}" for key, item in value.items()) + "}"
    if isinstance(value, list):
        return "{" + " ".join(tcl_value(item) for item in value) + "}"
    if value is None:
        return "null"
    if isinstance(value, bool):
        return "1" if value else "0"
    return "{" + str(value) + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="release 1.0's synthesized netlist")
    parser.add_argument("--after", required=True, help="the patched RTL's synthesized netlist")
    parser.add_argument("--prefix", default="eco_gated_", help="start of the names of new cells and nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    before, _, _ = read_netlist(args.before)
    after, inputs, outputs = read_netlist(args.after)
    driven_by = drivers(after)
    kept = {name for name, cell in before.items() if is_register(cell)}
    registers = {name for name, cell in after.items() if is_register(cell)}
    removed = sorted(kept - registers)
    if removed:
        sys.exit(f"patch cells: FAIL: the patch removes registers: {', '.join(removed[:5])}")
    new_registers = sorted(registers - kept)
    if not new_registers:
        sys.exit("patch cells: FAIL: the patch adds no register")

    # A net of the patched netlist resolves, through its buffers, to a port,
    # a kept register's output, a new register's output or a gate to copy.
    def source(net):
        while True:
            if net in ("1'b0", "1'b1"):
                return ("constant", net)
            if net in inputs:
                return ("port", net)
            if net not in driven_by:
                sys.exit(f"patch cells: FAIL: net {net} has no driver")
            name, pin = driven_by[net]
            cell = after[name]
            if is_buffer(cell):
                net = cell["pins"]["A"]
                continue
            if not cell["master"].startswith("sg13g2_"):
                return ("register", name, pin)
            if name in registers:
                return ("new_register" if name in new_registers else "register", name, pin)
            return ("gate", name, pin)

    copied = {}
    pending = list(new_registers)
    seen = set()

    def reference(net):
        found = source(net)
        if found[0] == "constant":
            return {"constant": 0 if found[1] == "1'b0" else 1}
        if found[0] == "port":
            return {"port": found[1]}
        if found[0] == "register":
            return {"cell": found[1], "pin": found[2]}
        if found[1] not in seen:
            seen.add(found[1])
            pending.append(found[1])
        return {"net": args.prefix + re.sub(r"\W", "_", found[1]) + "_" + found[2]}

    # output ports whose logic reaches a new register
    ports = {}
    for port in sorted(outputs):
        found = source(port)
        cone = [found]
        reaches = False
        while cone:
            item = cone.pop()
            if item[0] == "new_register":
                reaches = True
                break
            if item[0] == "gate":
                cone.extend(source(net) for pin, net in after[item[1]]["pins"].items() if pin not in OUTPUTS)
        if reaches:
            ports[port] = reference(port)

    seen.update(new_registers)
    while pending:
        name = pending.pop()
        cell = after[name]
        pins = {}
        for pin, net in cell["pins"].items():
            if pin in OUTPUTS:
                pins[pin] = {"net": args.prefix + re.sub(r"\W", "_", name) + "_" + pin}
            else:
                pins[pin] = reference(net)
        register = name in registers
        copied[name] = {
            "name": name if register else args.prefix + re.sub(r"\W", "_", name),
            "master": cell["master"],
            "register": register,
            "pins": pins,
        }

    # a register's unused output, such as Q_N, stays open
    used = {ref["net"] for cell in copied.values() for pin, ref in cell["pins"].items()
            if pin not in OUTPUTS and "net" in ref}
    used.update(ref["net"] for ref in ports.values() if "net" in ref)
    for cell in copied.values():
        for pin in list(cell["pins"]):
            if pin in OUTPUTS and cell["pins"][pin]["net"] not in used:
                cell["pins"][pin] = None

    masters = {}
    for cell in copied.values():
        masters[cell["master"]] = masters.get(cell["master"], 0) + 1
    result = {
        "registers": new_registers,
        "cells": sorted(copied.values(), key=lambda cell: cell["name"]),
        "ports": ports,
        "masters": dict(sorted(masters.items())),
    }
    with open(args.out, "w") as out:
        out.write(tcl_value(result) + "\n")
    gates = len(copied) - len(new_registers)
    print(f"patch cells: {len(new_registers)} registers, {gates} gates, {len(ports)} ports, "
          f"{sum(1 for name in after if is_buffer(after[name]))} buffers of the synthesis left out")
    for master, count in result["masters"].items():
        print(f"patch cells: {master} {count}")


if __name__ == "__main__":
    main()
