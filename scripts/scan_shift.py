#!/usr/bin/env python3
"""Scan shift through every chain of a netlist, against the chains traced in it."""

import argparse
import re
import sys
from pathlib import Path

from sim_common import CELL_MODELS, CheckError, fail, simulate, write_file_list

PARTITION_CHAINS = 4
TOP_CHAINS = 20
MARGIN = 256
LONG_SHIFT = 4096


def strip_comments(text):
    text = re.sub(r"//[^\n]*", "", text)
    return re.sub(r"/\*.*?\*/", " ", text, flags=re.S)


def cell_outputs():
    outputs = {}
    text = strip_comments((CELL_MODELS / "sg13g2_stdcell.v").read_text())
    for name, body in re.findall(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", text, flags=re.S):
        outputs[name] = set(re.findall(r"\boutput\s+(\w+)", body))
    return outputs


class Netlist:
    """One flat module of a netlist written by the router: ports, instances and assigns."""

    declaration = re.compile(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", re.S)
    instance = re.compile(r"^([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")

    def __init__(self, path):
        self.path = Path(path)
        self.text = self.path.read_text()
        match = re.search(r"\bmodule\s+(\w+)\s*\(.*?\);(.*?)\bendmodule", strip_comments(self.text), flags=re.S)
        if not match:
            raise CheckError(f"{path}: no module")
        self.name = match.group(1)
        self.widths = {}
        self.directions = {}
        self.instances = {}
        self.aliases = {}
        for statement in match.group(2).split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declared = self.declaration.match(statement)
            if declared:
                kind, high, low, names = declared.groups()
                for name in re.split(r"\s*,\s*", names.strip()):
                    name = name.lstrip("\\").strip()
                    self.widths[name] = (int(high), int(low)) if high else None
                    if kind != "wire":
                        self.directions[name] = kind
                continue
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                for target, source in zip(self.bits(left), self.bits(right), strict=True):
                    self.aliases[target] = source
                continue
            placed = self.instance.match(statement)
            if not placed:
                raise CheckError(f"{path}: unparsed statement: {statement[:120]}")
            cell, name, body = placed.groups()
            pins = {pin: self.bits(expression) for pin, expression in self.connection.findall(body)}
            self.instances[name.lstrip("\\")] = (cell, pins)

    def bits(self, expression):
        """Bit nets of an expression, most significant first; constants and open pins give None."""
        expression = expression.strip()
        if not expression:
            return []
        if expression.startswith("{"):
            return [bit for part in self.split(expression[1:-1]) for bit in self.bits(part)]
        if re.match(r"^\d*'[bhd]", expression):
            width = re.match(r"^(\d*)'", expression).group(1)
            return [None] * int(width or 1)
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        ranged = re.match(r"^(\w+)\[(\d+):(\d+)\]$", expression)
        if ranged:
            name, high, low = ranged.group(1), int(ranged.group(2)), int(ranged.group(3))
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        if self.widths.get(expression):
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    @staticmethod
    def split(text):
        parts, depth, current = [], 0, ""
        for character in text:
            if character == "," and depth == 0:
                parts.append(current)
                current = ""
                continue
            depth += {"{": 1, "}": -1}.get(character, 0)
            current += character
        return parts + [current]


def first(nets):
    return nets[0] if nets else None


def trace_chain(netlist, chain, drivers, block_chains):
    net = f"scan_out[{chain}]"
    length, inversions, members = 0, 0, []
    for _ in range(1_000_000):
        if net == f"scan_in[{chain}]":
            return length, inversions, members
        if net is None:
            place = f" behind {members[-1]}" if members else ""
            raise CheckError(f"reaches an open pin or a constant{place}")
        if net in netlist.aliases:
            net = netlist.aliases[net]
            continue
        if net not in drivers:
            raise CheckError(f"net {net} has no driver")
        name, pin, bit = drivers[net]
        cell, pins = netlist.instances[name]
        if "SCD" in pins and pin == "Q":
            length += 1
            members.append(name)
            net = first(pins.get("SCD"))
        elif re.match(r"sg13g2_(buf|dlygate)", cell):
            net = first(pins.get("A"))
        elif re.match(r"sg13g2_inv_", cell):
            inversions += 1
            net = first(pins.get("A"))
        elif cell in block_chains and pin == "scan_out":
            if block_chains[cell]["lengths"][bit] is None:
                raise CheckError(f"{name}/scan_out[{bit}] has no traced chain")
            length += block_chains[cell]["lengths"][bit]
            inversions += block_chains[cell]["inversions"][bit]
            members.append(f"{name}/scan_out[{bit}]")
            scan_in = pins["scan_in"]
            net = scan_in[len(scan_in) - 1 - bit]
        else:
            raise CheckError(f"net {net} is driven by {cell} {name}.{pin}")
    raise CheckError("no end")


def trace_chains(netlist, chains, outputs, block_chains):
    """Follows each scan_out back through buffers to its scan_in, counting flops and inversions."""
    drivers = {}
    for name, (cell, pins) in netlist.instances.items():
        if cell in block_chains:
            block_outputs = block_chains[cell]["outputs"]
        else:
            block_outputs = outputs.get(cell)
            if block_outputs is None:
                if cell.startswith("sg13g2_"):
                    raise CheckError(f"{netlist.path}: no model of cell {cell}")
                block_outputs = set()
        for pin, nets in pins.items():
            if pin not in block_outputs:
                continue
            for index, net in enumerate(nets):
                if net is not None:
                    drivers[net] = (name, pin, len(nets) - 1 - index)

    flops = [name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins]
    found = {}
    lengths = []
    for chain in range(chains):
        try:
            length, inversions, members = trace_chain(netlist, chain, drivers, block_chains)
        except CheckError as error:
            lengths.append((None, 0, [], str(error)))
            continue
        problem = ""
        for member in members:
            if member in found:
                problem = f"{member} is also on chain {found[member]}"
            found[member] = chain
        lengths.append((length, inversions, members, problem))

    unchained = [name for name in flops if name not in found]
    return lengths, len(flops), unchained


def mutate(netlist, traced, kind, chain, position, out):
    """Writes a copy of the netlist with the link into one flop cut, or with that flop fed past the one before it."""
    if traced[chain][0] is None:
        raise CheckError(f"chain {chain} is not traced: {traced[chain][3]}")
    order = list(reversed(traced[chain][2]))
    if not 1 < position <= len(order):
        raise CheckError(f"chain {chain} has {len(order)} flops, no position {position}")
    target = order[position - 1]
    if kind == "cut":
        replacement = ".SCD()"
    else:
        replacement = f".SCD({escape(netlist.instances[order[position - 2]][1]['SCD'][0])})"
    pattern = re.compile(r"(\s" + re.escape(escape(target)) + r"\s*\(.*?)\.SCD\s*\([^()]*\)", re.S)
    text, count = pattern.subn(lambda match: match.group(1) + replacement, netlist.text, count=1)
    if count != 1:
        raise CheckError(f"{target}: no SCD pin found in the netlist text")
    Path(out).write_text(text)
    print(f"scan: {kind} at flop {position} of {len(order)} on chain {chain} ({target}), written to {out}")


def escape(name):
    if re.match(r"^[A-Za-z_][\w$]*(\[\d+\])?$", name):
        return name
    return "\\" + name + " "


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=["ste_partition", "ste_top"])
    parser.add_argument("--netlist", help="netlist of the level (default: its placed netlist)")
    parser.add_argument("--block-netlist", help="netlist of ste_partition under the top (default: its placed netlist)")
    parser.add_argument("--build", default="build")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--cut", metavar="CHAIN:FLOP", help="cut the link into this flop in a copy of the netlist")
    parser.add_argument("--bypass", metavar="CHAIN:FLOP", help="feed this flop from the input of the flop before it")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    build = Path(args.build)
    netlist_path = Path(args.netlist or build / args.level / "5_place.v")
    block_path = Path(args.block_netlist or build / "ste_partition" / "5_place.v")
    chains = TOP_CHAINS if args.level == "ste_top" else PARTITION_CHAINS
    problems = []
    try:
        outputs = cell_outputs()
        sources = []
        block_chains = {}
        if args.level == "ste_top":
            block = Netlist(block_path)
            if block.name != "ste_partition":
                raise CheckError(f"{block_path} holds {block.name}, not ste_partition")
            block_traced, _, unchained = trace_chains(block, PARTITION_CHAINS, outputs, {})
            for chain, (length, _, _, problem) in enumerate(block_traced):
                if length is None or problem:
                    problems.append(f"{block_path.name} chain {chain}: {problem or 'not traced'}")
            if unchained:
                problems.append(f"{block_path.name}: {len(unchained)} scan flops on no chain, first {unchained[0]}")
            block_chains["ste_partition"] = {
                "lengths": [entry[0] for entry in block_traced],
                "inversions": [entry[1] for entry in block_traced],
                "outputs": {name for name, kind in block.directions.items() if kind == "output"},
            }
            print(f"scan: {block_path} traced, chains of {', '.join(str(entry[0]) for entry in block_traced)} flops")
            sources.append(block_path)

        netlist = Netlist(netlist_path)
        if netlist.name != args.level:
            raise CheckError(f"{netlist_path} holds {netlist.name}, not {args.level}")
        if args.cut or args.bypass:
            chain, position = (int(item) for item in (args.cut or args.bypass).split(":"))
            netlist_path = out / f"{args.level}_{'cut' if args.cut else 'bypass'}.v"
            traced, _, _ = trace_chains(netlist, chains, outputs, block_chains)
            mutate(netlist, traced, "cut" if args.cut else "bypass", chain, position, netlist_path)
            netlist = Netlist(netlist_path)
        sources.append(netlist_path)
        print(f"scan: {netlist_path}")

        traced, flop_count, unchained = trace_chains(netlist, chains, outputs, block_chains)
        if unchained:
            problems.append(f"{len(unchained)} scan flops of {flop_count} on no chain, first {unchained[0]}")

        # An untraced chain may be of any length, so the shift then runs long.
        file_list = out / f"{args.level}.f"
        write_file_list(file_list, sources, ["SCAN_TOP"] if args.level == "ste_top" else [])
        with file_list.open("a") as handle:
            handle.write(str(Path(__file__).resolve().parent.parent / "tests" / "scan_shift_tb.sv") + "\n")
        lengths = [entry[0] for entry in traced]
        if None in lengths:
            cycles = LONG_SHIFT
        else:
            cycles = max(max(lengths) + MARGIN, 2 * MARGIN)
        log = out / f"{args.level}.log"
        code, seconds = simulate(args.simulator, log, "scan_shift_tb", file_list, [f"+cycles={cycles}"], args.timeout)
        text = log.read_text()
    except (CheckError, OSError, ValueError) as error:
        fail(str(error))

    simulated = {}
    for line in text.splitlines():
        match = re.match(r"^scan: chain (\d+) (length (\d+) pass|fail, (.*))$", line)
        if match:
            simulated[int(match.group(1))] = int(match.group(3)) if match.group(3) else match.group(4)
    if not re.search(r"^scan: \d+ chains, \d+ failed", text, flags=re.M):
        problems.append(f"the simulation gave no verdict, see {log}")
    if code:
        problems.append(f"the simulation exited with {code}, see {log}")

    print(f"{'chain':>5}  {'traced':>6}  {'shifted':>7}  result")
    for chain in range(chains):
        length, inversions, _, problem = traced[chain]
        shifted = simulated.get(chain, "no result")
        if isinstance(shifted, int) and shifted == length and inversions % 2 == 0 and not problem:
            result = "pass"
        else:
            result = "FAIL"
            reason = problem if length is None else f"traced {length}{', ' + problem if problem else ''}"
            problems.append(f"chain {chain}: {reason}; shift: {shifted}")
        if inversions:
            result += f", {inversions} inverters"
        print(f"{chain:>5}  {str(length):>6}  {str(shifted) if isinstance(shifted, int) else '-':>7}  {result}")
    print(f"scan: {flop_count} scan flops in {netlist_path.name}, {cycles} shift cycles, {seconds:.1f} s")

    if problems:
        for problem in problems:
            print(f"scan: {problem}")
        print(f"scan: {args.level} FAILED")
        return 1
    print(f"scan: {args.level} passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
