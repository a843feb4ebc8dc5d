#!/usr/bin/env python3
"""Activity and power of the virus run on the final netlists, as handed off."""

import argparse
import gzip
import re
import shlex
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from virus_power import (PARTITIONS, PERIOD_NS, add_netlist_arguments, bench_command, build_bench,  # noqa: E402
                         fail as power_fail, net_name, parse_power, power_session, read_saif, run, saif_activity)

LABEL = "virus activity"


def fail(message):
    power_fail(message, LABEL)


# Only the brackets of a flattened name are escaped; OpenSTA's read_saif finds
# the cells by their names as written, dots and dollars included.
def escape(name):
    return re.sub(r"([^A-Za-z0-9_.$])", r"\\\1", name)


def cell_pins(netlist, module):
    """(instance, [(pin, net)]) of every cell that the module of the netlist instantiates."""
    text = Path(netlist).read_text()
    start = re.search(r"^module\s+" + module + r"\b", text, re.M)
    if not start:
        fail(f"{netlist} has no module {module}")
    body = text[start.end():text.index("endmodule", start.end())]
    cells = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]+)?\s*\)")
    for match in statement.finditer(body):
        if match.group(1) in ("input", "output", "inout", "wire", "assign", "module"):
            continue
        pins = [(pin, net.lstrip("\\")) for pin, net in connection.findall(match.group(3)) if net]
        cells.append((match.group(2).lstrip("\\"), pins))
    return cells


def write_saif(records, duration, unit_ns, out, header, netlists):
    """The run's nets under ste_top and its partition instances, as the netlists name them, and the
    pins of every cell with the activity of their net, for readers that annotate pins."""
    levels = {"": []}
    activity = {"": {}}
    for name in PARTITIONS:
        levels[name] = []
        activity[name] = {}
    for path, name, low, high, toggles in records:
        net = net_name(path, name, set(PARTITIONS))
        if net is None:
            continue
        level = path[0] if path else ""
        values = f"(T0 {low}) (T1 {high}) (TC {toggles})"
        levels[level].append(f"({escape(name)} {values})")
        activity[level][name] = values
    top_cells = [cell for cell in cell_pins(netlists["ste_top"], "ste_top") if cell[0] not in PARTITIONS]
    block_cells = cell_pins(netlists["ste_partition"], "ste_partition")

    def cell_lines(level, cells, indent):
        lines = []
        for instance, pins in cells:
            ports = [f"{indent}   ({pin} {activity[level][net]})" for pin, net in pins if net in activity[level]]
            if ports:
                lines += [f"{indent}(INSTANCE {escape(instance)}", f"{indent}  (NET"] + ports
                lines += [f"{indent}  )", f"{indent})"]
        return lines
    unit = {1e-3: "1 ps", 1.0: "1 ns"}.get(unit_ns)
    if unit is None:
        fail(f"time unit of {unit_ns} ns is not written")
    lines = [f"// {line}" for line in header]
    lines += ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "ste_top")',
              '(PROGRAM_NAME "scripts/virus_activity.py")', "(DIVIDER / )", f"(TIMESCALE {unit})",
              f"(DURATION {duration})", " (INSTANCE ste_top", "  (NET"]
    lines += [f"   {record}" for record in levels[""]]
    lines.append("  )")
    lines += cell_lines("", top_cells, "  ")
    for name in PARTITIONS:
        lines += [f"  (INSTANCE {name}", "   (NET"]
        lines += [f"    {record}" for record in levels[name]]
        lines.append("   )")
        lines += cell_lines(name, block_cells, "   ")
        lines.append("  )")
    lines += [" )", ")"]
    # fixed time stamp and no file name, so that equal runs give equal bytes
    with open(out, "wb") as raw:
        with gzip.GzipFile(filename="", mode="wb", fileobj=raw, mtime=0) as channel:
            channel.write(("\n".join(lines) + "\n").encode())
    return sum(len(records) for records in levels.values())


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    add_netlist_arguments(parser)
    parser.add_argument("--out", default="build/hier_checks/virus_activity")
    args = parser.parse_args()

    out = Path(args.out)
    work = out / "run"
    work.mkdir(parents=True, exist_ok=True)
    for name in (args.top_spef, args.partition_spef, args.sdc):
        if not Path(name).is_file():
            fail(f"{name} is missing")
    netlists = [args.partition_netlist, args.top_netlist]
    bench, build_command, _ = build_bench(args.compiler, work, netlists, LABEL)

    saif = work / "virus.saif"
    command = bench_command(bench, "virus", saif)
    log = run(command, work / "virus.log", 3600, LABEL)
    if not re.search(r"^BENCH PASS", log, re.M):
        fail(f"the virus run did not pass, see {work / 'virus.log'}")
    cycles = re.search(r"test virus seed \d+: (\d+) cycles", log)
    if not cycles:
        fail(f"the virus run gave no cycle count, see {work / 'virus.log'}")

    # hand-off activity
    records, duration, unit_ns = read_saif(saif, ["power_tb", "tb", "dut"])
    span_ns = duration * unit_ns
    header = [
        f"Activity of the virus run of ste_top (+test=virus, seed 1, core_clk at {PERIOD_NS} ns, iq_clk at 10 ns).",
        f"Gate-level run of {args.top_netlist} with {args.partition_netlist} under u_partition_0 to 3,",
        "zero delay, cells modelled from the typical Liberty, SRAMs from the kit's behavioural models.",
        f"Whole run, {cycles.group(1)} core_clk cycles, 0 to {span_ns:.3f} ns. Glitches are not counted.",
        "Generated by scripts/virus_activity.py (make virus-activity); the run's commands are in virus_command.txt.",
    ]
    nets = write_saif(records, duration, unit_ns, out / "ste_top_virus.saif.gz", header,
                      {"ste_top": args.top_netlist, "ste_partition": args.partition_netlist})

    # power at the typical corner with that activity
    count, _ = saif_activity(saif, ["power_tb", "tb", "dut"], set(PARTITIONS), work / "virus.activity")
    session, power_log, env = power_session(args.timer, "virus", work / "virus.activity", work, args)
    report = run(session, power_log, 1800, LABEL, env)
    result = parse_power(report, power_log, LABEL)
    covered, pins = result["pins"]
    if covered / max(pins, 1) < args.min_pins:
        fail(f"the virus run gives the activity of only {covered} of {pins} pins")
    table = re.search(r"^Group\s.*?^Total\s.*?$\n.*?$", report, re.M | re.S)
    if not table:
        fail(f"no power table in {power_log}")
    lines = [
        "Power of the virus run on the final netlists",
        "",
        f"Netlists      {args.top_netlist}, {args.partition_netlist} under u_partition_0 to 3",
        f"Parasitics    {args.top_spef}, {args.partition_spef} on each partition instance",
        f"Constraints   {args.sdc}, clocks propagated",
        "Corner        typical, 1.2 V, 25 C (sg13g2_stdcell_typ_1p20V_25C and the SRAMs' typ_1p20V_25C)",
        "Activity      ste_top_virus.saif.gz, every net of the run on all its pins, gated clocks included",
        f"Annotated     {result['nets'][0]} nets, {covered} of {pins} leaf pins",
        "Timer         OpenSTA report_power",
        "",
        table.group(0).rstrip(),
        "",
        "Level                  Total (mW)",
    ]
    for name in PARTITIONS + ["top"]:
        label = "top's own cells" if name == "top" else name
        lines.append(f"{label:<22} {1e3 * result['levels'][name]:.3f}")
    (out / "ste_top_virus_power.rpt").write_text("\n".join(lines) + "\n")

    # The compiler is named by the make variable that holds it, so that the file names no tool.
    options = build_command[len(shlex.split(args.compiler)):]
    commands = [
        "# Bench of the virus activity, built by CHECK_BENCH_COMPILER (tools/checks.mk) and then run",
        "$(CHECK_BENCH_COMPILER) " + shlex.join(options),
        shlex.join(command),
    ]
    (out / "virus_command.txt").write_text("\n".join(commands) + "\n")
    print(f"virus activity: {nets} nets over {span_ns / 1e3:.1f} us in {out / 'ste_top_virus.saif.gz'}, "
          f"{count} annotated, total {1e3 * result['watts'][0]:.2f} mW")


if __name__ == "__main__":
    main()
