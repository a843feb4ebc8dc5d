#!/usr/bin/env python3
"""Power of one gate-level run by unit and class, the clock trees, and each register group's load duty."""

import argparse
import collections
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from virus_power import MACROS, PARTITIONS, fail as common_fail  # noqa: E402

LABEL = "power breakdown"
PERIOD_NS = {"core_clk": 8.0, "iq_clk": 10.0}

# first name of an instance or register, to the unit it belongs to
PARTITION_UNITS = {
    "u_control": "control", "u_reset_sync": "control", "u_center_skid": "control",
    "u_loader": "tile loader and sample window", "u_window": "tile loader and sample window",
    "u_tile_skid": "tile loader and sample window",
    "u_lanes": "lane array", "u_running_sum": "running-sum unit", "u_normalizer": "normalizer",
    "u_peak": "peak finder",
    "u_kernel_strip": "kernel strip SRAM", "u_search_tile": "search tile SRAM",
    "u_sums": "running sums SRAM", "u_map": "correlation map SRAM",
    "u_mbist": "memory self-test", "mbist_start_q": "memory self-test",
}
TOP_UNITS = {
    "u_parser": "packet parser", "u_request_arbiter": "tile-request arbiter",
    "u_regularizer": "regularizer", "u_output_fifo": "output FIFO", "u_output": "output FIFO",
    "u_config": "configuration", "u_core_reset_sync": "configuration",
    "u_track_store.u_store_a": "track store A", "u_track_store.u_store_b": "track store B",
    "u_track_store": "track-store control", "u_iq_passthrough": "I/Q pass-through",
    "u_mbist": "memory self-test", "u_mbist_start_sync": "memory self-test",
    "partition_done_q": "memory self-test", "partition_fail_q": "memory self-test",
    "mbist_done_q": "memory self-test", "mbist_fail_q": "memory self-test",
}
CLASSES = ["register clock pins", "register data", "clock buffers and gates", "combinational", "SRAMs"]
REGISTER = re.compile(r"^sg13g2_s?dfr|^sg13g2_s?df|^sg13g2_dl")
CLOCK_GATE = re.compile(r"^sg13g2_s?lgcp")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+|ste_partition)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s*|[^()])*?)\s*\)")


def fail(message):
    common_fail(message, LABEL)


def plain(name):
    """A netlist name as the run's activity and the timer's reports give it."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:].rstrip()
    return name


def read_netlist(path):
    """Leaf instances as {name: (cell, {pin: net})}."""
    try:
        text = Path(path).read_text()
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for statement in text.split(";"):
        match = INSTANCE.match(statement)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {}
        for pin, net in PIN.findall(body):
            net = net.strip()
            if net and not net.startswith("{"):
                pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    if not instances:
        fail(f"{path} holds no instance")
    return instances


def unit_of(name, units):
    for prefix in sorted(units, key=len, reverse=True):
        if name == prefix or name.startswith(prefix + "."):
            return units[prefix]
    return None


def output_pins(cell):
    if cell.startswith("RM_"):
        return ("A_DOUT", "B_DOUT")
    return ("Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO")


def clock_network(instances, roots):
    """Cells of each root's tree (buffers, inverters and gates) and each register's root."""
    loads = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in output_pins(cell):
                loads[net].append((name, pin))
    tree = {}
    sinks = {}
    for root in roots:
        frontier = [(root, None)]
        seen = {root}
        while frontier:
            net, gate = frontier.pop()
            for name, pin in loads.get(net, []):
                cell, pins = instances[name]
                if REGISTER.match(cell) and pin == "CLK":
                    sinks[name] = (root, net, gate)
                elif cell.startswith("RM_") or cell == "ste_partition":
                    sinks[name] = (root, net, gate)
                elif CLOCK_GATE.match(cell) and pin == "CLK" or re.match(r"^sg13g2_(buf|inv|dlygate)", cell):
                    tree[name] = root
                    behind = name if CLOCK_GATE.match(cell) else gate
                    for out in output_pins(cell):
                        if out in pins and pins[out] not in seen:
                            seen.add(pins[out])
                            frontier.append((pins[out], behind))
    return tree, sinks


def attribute(instances, units, tree):
    """Each leaf's unit: by its name, else by the unit of the logic that it feeds, else of its driver."""
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in output_pins(cell):
                driver[net] = name
    unit = {}
    frontier = collections.deque()
    for name in instances:
        if name in tree:
            continue
        found = unit_of(name, units)
        if found:
            unit[name] = found
            frontier.append(name)
    while frontier:
        name = frontier.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin in output_pins(cell):
                continue
            source = driver.get(net)
            if source and source not in unit and source not in tree:
                unit[source] = unit[name]
                frontier.append(source)
    fanout = collections.defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in output_pins(cell):
                fanout[net].append(name)
    frontier = collections.deque(unit)
    while frontier:
        name = frontier.popleft()
        cell, pins = instances[name]
        for pin, net in pins.items():
            if pin not in output_pins(cell):
                continue
            for load in fanout.get(net, []):
                if load not in unit and load not in tree:
                    unit[load] = unit[name]
                    frontier.append(load)
    return unit


def read_report(path):
    """{instance: (internal, switching, leakage, total)} of an instance power report."""
    powers = {}
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"{path} can't be read ({error})")
    for line in lines:
        fields = line.split()
        if len(fields) != 5:
            continue
        try:
            values = [float(value) for value in fields[:4]]
        except ValueError:
            continue
        powers[plain(fields[4]).replace("\\", "")] = values
    if not powers:
        fail(f"{path} gives no instance")
    return powers


def read_activity(path):
    activity = {}
    for line in Path(path).read_text().splitlines():
        match = re.match(r"^\{(.*)\} (\S+) (\S+)$", line)
        if not match:
            fail(f"unparsed activity line in {path}: {line[:80]}")
        activity[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return activity


def group_name(register):
    """The RTL register of a flop: its name without the bit and the cell's suffix, other indices as [*]."""
    name = re.sub(r"\$_.*$", "", register)
    name = re.sub(r"\[\d+\]$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


def timer_session(args, out):
    env = dict(os.environ,
               MACROS=" ".join(MACROS), TOP="ste_top", BLOCK="ste_partition",
               TOP_NETLIST=args.top_netlist, BLOCK_NETLIST=args.partition_netlist,
               TOP_SPEF=args.top_spef, BLOCK_SPEF=args.partition_spef, SDC=args.sdc,
               ACTIVITY=str(args.activity), INSTANCE_REPORT=str(out / "instances.rpt"),
               REGISTER_REPORT=str(out / "registers.rpt"))
    command = shlex.split(args.timer) + [str(Path(__file__).resolve().parent / "power_breakdown.tcl")]
    log = out / "power.log"
    with open(log, "w") as channel:
        try:
            status = subprocess.run(command, stdout=channel, stderr=subprocess.STDOUT, env=env,
                                    timeout=3600).returncode
        except subprocess.TimeoutExpired:
            fail(f"the power session timed out, see {log}")
    text = log.read_text()
    if status != 0 or "power: register report written" not in text:
        fail(f"the power session ended with {status} and no register report, see {log}")
    total = re.search(r"^power: total (\S+)", text, re.M)
    if not total:
        fail(f"the power session gave no total, see {log}")
    return float(total.group(1))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--activity", required=True, help="the run's activity, as the virus power check writes it")
    parser.add_argument("--bench-log", required=True, help="the run's log, which gives its cycles")
    parser.add_argument("--timer", default="sta -no_init -no_splash -threads 2 -exit")
    parser.add_argument("--top-netlist", default="build/ste_top/final.v")
    parser.add_argument("--partition-netlist", default="build/ste_partition/final.v")
    parser.add_argument("--top-spef", default="build/ste_top/final.spef")
    parser.add_argument("--partition-spef", default="build/ste_partition/final.spef")
    parser.add_argument("--sdc", default="constraints/ste_top_func.sdc")
    parser.add_argument("--name", default="layout", help="name of the layout in the tables")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "breakdown.json").unlink(missing_ok=True)
    for name in (args.activity, args.bench_log, args.top_netlist, args.partition_netlist, args.top_spef, args.partition_spef, args.sdc):
        if not Path(name).is_file():
            fail(f"{name} is missing")
    total = timer_session(args, out)
    powers = read_report(out / "instances.rpt")
    clock_only = read_report(out / "registers.rpt")
    activity = read_activity(args.activity)

    top = read_netlist(args.top_netlist)
    part = read_netlist(args.partition_netlist)
    top_tree, top_sinks = clock_network(top, ["core_clk", "iq_clk"])
    part_tree, part_sinks = clock_network(part, ["core_clk"])
    top_unit = attribute(top, TOP_UNITS, top_tree)
    part_unit = attribute(part, PARTITION_UNITS, part_tree)

    # every leaf of the flat design once, with its level, unit and class
    table = collections.defaultdict(float)
    trees = collections.defaultdict(float)
    tree_cells = collections.Counter()
    unmatched = 0
    leaves = []
    for prefix, instances, units, tree, sinks, level in \
            [(f"{p}/", part, part_unit, part_tree, part_sinks, "partition") for p in PARTITIONS] + \
            [("", top, top_unit, top_tree, top_sinks, "top")]:
        for name, (cell, pins) in instances.items():
            if cell == "ste_partition":
                continue
            flat = prefix + name
            if flat not in powers:
                unmatched += 1
                continue
            value = powers[flat][3]
            if cell.startswith("RM_"):
                kind = "SRAMs"
            elif name in tree:
                kind = "clock buffers and gates"
                domain = "iq_clk" if tree[name] == "iq_clk" else "core_clk"
                trees[(level, domain, "gates" if CLOCK_GATE.match(cell) else "buffers")] += value
                tree_cells[(level, domain, "gates" if CLOCK_GATE.match(cell) else "buffers")] += 1
            elif REGISTER.match(cell) and name in sinks:
                if flat not in clock_only:
                    fail(f"{flat} is missing from the register report")
                kind = "register clock pins"
                clock_part = min(value, clock_only[flat][3])
                table[(level, units.get(name, "ports and spares"), kind)] += clock_part
                domain = "iq_clk" if sinks[name][0] == "iq_clk" else "core_clk"
                trees[(level, domain, "register clock pins")] += clock_part
                value -= clock_part
                kind = "register data"
            else:
                kind = "combinational"
            table[(level, units.get(name, "clock tree" if name in tree else "ports and spares"), kind)] += value
            leaves.append(flat)
    if unmatched:
        fail(f"{unmatched} leaf cells of the netlists are not in the power report")
    if len(leaves) != len(powers):
        fail(f"the power report names {len(powers)} cells, the netlists {len(leaves)}")
    summed = sum(table.values())
    if abs(summed - total) > 0.002 * total:
        fail(f"the cells add up to {1e3 * summed:.2f} mW against the total of {1e3 * total:.2f} mW")

    # register groups: flops of one RTL register, the partitions' copies together
    found = re.search(r"^info: test \w+ seed \d+: (\d+) cycles", Path(args.bench_log).read_text(), re.M)
    if not found:
        fail(f"{args.bench_log} gives no cycle count")
    cycles = int(found.group(1))
    groups = {}
    for prefix, instances, units, sinks, level in \
            [(f"{p}/", part, part_unit, part_sinks, "partition") for p in PARTITIONS] + \
            [("", top, top_unit, top_sinks, "top")]:
        for name, (cell, pins) in instances.items():
            if not REGISTER.match(cell) or name not in sinks or name.startswith("spare_"):
                continue
            root, clock_net, gate = sinks[name]
            rate = 1.0 / PERIOD_NS[root]
            clock = activity.get(prefix + clock_net)
            data = activity.get(prefix + pins.get("Q", ""))
            if clock is None:
                fail(f"no activity for the clock net {prefix + clock_net} of {prefix + name}")
            key = (level, group_name(name))
            group = groups.setdefault(key, dict(
                level=level, register=key[1], unit=units.get(name, "ports and spares"), domain=root,
                enable_mux="_DFFE_" in name, bits=0, clock_cycles=0.0, busiest_bit=0.0, bit_loads=0.0,
                clock_mw=0.0, data_mw=0.0, gates=set()))
            if gate:
                group["gates"].add(gate)
            group["bits"] += 1
            group["clock_cycles"] = max(group["clock_cycles"], clock[0] / 2 / rate)
            loads = (data[0] / rate) if data else 0.0
            group["busiest_bit"] = max(group["busiest_bit"], loads)
            group["bit_loads"] += loads
            flat = prefix + name
            clock_part = min(powers[flat][3], clock_only[flat][3])
            group["clock_mw"] += 1e3 * clock_part
            group["data_mw"] += 1e3 * (powers[flat][3] - clock_part)
    for group in groups.values():
        group["mean_bit"] = group["bit_loads"] / group["bits"]
        group["idle_clock_mw"] = group["clock_mw"] * max(0.0, 1.0 - group["busiest_bit"] /
                                                          max(group["clock_cycles"], 1e-9))
        group["gates"] = sorted(group["gates"])

    # SRAMs: enable duty against reads and writes
    srams = []
    for prefix, instances in [(f"{p}/", part) for p in PARTITIONS] + [("", top)]:
        for name, (cell, pins) in instances.items():
            if not cell.startswith("RM_"):
                continue
            row = dict(instance=prefix + name, macro=cell, mw=1e3 * powers[prefix + name][3])
            for port in ("A", "B"):
                if f"{port}_MEN" not in pins:
                    continue
                for pin in ("MEN", "WEN", "REN"):
                    net = pins.get(f"{port}_{pin}")
                    if net in ("1'b1", "1'b0"):
                        row[f"{port}_{pin}"] = float(net[-1])
                    elif (prefix + net) in activity:
                        row[f"{port}_{pin}"] = activity[prefix + net][1]
                    else:
                        fail(f"no activity for {prefix + name} {port}_{pin} on {net}")
            srams.append(row)

    result = dict(name=args.name, total_mw=1e3 * total, cycles=cycles,
                  table=[dict(level=l, unit=u, kind=k, mw=1e3 * v) for (l, u, k), v in sorted(table.items())],
                  trees=[dict(level=l, domain=d, part=p, mw=1e3 * v, cells=tree_cells.get((l, d, p), 0))
                         for (l, d, p), v in sorted(trees.items())],
                  groups=sorted(groups.values(), key=lambda g: -g["idle_clock_mw"]), srams=srams)
    (out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")
    write_tables(result, out / "breakdown.txt")
    print((out / "breakdown.txt").read_text(), end="")


def write_tables(result, path):
    lines = [f"power breakdown of {result['name']}: total {result['total_mw']:.2f} mW, {result['cycles']} cycles"]
    by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
    for row in result["table"]:
        by_unit[(row["level"], row["unit"])][row["kind"]] += row["mw"]
    lines.append("")
    lines.append(f"{'level':10} {'unit':32} " + " ".join(f"{kind[:12]:>12}" for kind in CLASSES) + f" {'total':>9}")
    for (level, unit), kinds in sorted(by_unit.items(), key=lambda item: -sum(item[1].values())):
        lines.append(f"{level:10} {unit:32} " + " ".join(f"{kinds.get(kind, 0.0):12.2f}" for kind in CLASSES)
                     + f" {sum(kinds.values()):9.2f}")
    sums = collections.defaultdict(float)
    for row in result["table"]:
        sums[row["kind"]] += row["mw"]
    lines.append(f"{'all':10} {'':32} " + " ".join(f"{sums.get(kind, 0.0):12.2f}" for kind in CLASSES)
                 + f" {sum(sums.values()):9.2f}")
    lines.append("")
    lines.append("clock trees (partition rows are the four partitions together)")
    for row in result["trees"]:
        lines.append(f"  {row['level']:10} {row['domain']:9} {row['part']:22} {row['mw']:8.2f} mW  {row['cells']} cells")
    lines.append("")
    lines.append("register groups, by clock-pin power in clocked cycles in which the busiest bit holds")
    lines.append(f"  {'level':9} {'register':58} {'bits':>5} {'clock':>6} {'busiest':>8} {'mean':>7} "
                 f"{'clk mW':>7} {'data mW':>7} {'idle mW':>7} enable")
    for group in result["groups"]:
        lines.append(f"  {group['level']:9} {group['register'][:58]:58} {group['bits']:5d} {group['clock_cycles']:6.3f} "
                     f"{group['busiest_bit']:8.4f} {group['mean_bit']:7.4f} {group['clock_mw']:7.2f} "
                     f"{group['data_mw']:7.2f} {group['idle_clock_mw']:7.2f} "
                     f"{'mux' if group['enable_mux'] else '-'}{' gated' if group['gates'] else ''}")
    lines.append("")
    lines.append("SRAMs: share of cycles with the enable, write and read pins high")
    for row in result["srams"]:
        ports = " ".join(f"{key} {value:.3f}" for key, value in row.items() if key[:2] in ("A_", "B_"))
        lines.append(f"  {row['instance']:40} {row['mw']:6.3f} mW  {ports}")
    Path(path).write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
