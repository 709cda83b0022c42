#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys
import textwrap

# PORT GROUPS
# Reasons as in the BUDGETS table of constraints/bpu_bank.flow.sdc. Every
# port with a delay in the written SDC must fall in exactly one group, and
# every group must hold a port.
GROUPS = [
    ("lookup", "input", ["lookup_enable", "lookup_pc", "lookup_dir_index", "lookup_dir_tag"],
     "S2 loop share. The partition keeps 265 ps from its pin to the SRAM address: 190 ps of path "
     "with the SRAM's setup derated 10%, 8 ps of data OCV, 27 ps of setup uncertainty and 40 ps of "
     "margin. The minimum is the top's measured minimum, 108 ps at the fast corner in flat timing "
     "of the placed top after its clock tree, less 8 ps, so that hold into the SRAMs is repaired "
     "in the top."),
    ("lookup control", "input", ["lookup_free", "lookup_redirect"],
     "Top register, 60 ps clock to output and 200 ps of wire."),
    ("result", "output", ["result_*"],
     "S2 loop share. The partition keeps 162 ps from its result flop to the pin: 100 ps of path, "
     "5 ps of data OCV, 27 ps of setup uncertainty and 30 ps of margin."),
    ("update", "input", ["update_valid", "update_btb_*", "update_dir_*"],
     "The top waits for the ready of every bank it writes and offers the request 350 ps after it."),
    ("update ready", "output", ["update_ready"],
     "From registers alone, with 300 ps inside the partition."),
    ("reset", "input", ["rst_n"],
     "Top reset register and its buffered net."),
    ("scan enable", "input", ["scan_en"],
     "Top port, half a period."),
    ("scan in", "input", ["scan_in"],
     "Chain flop in the top, half a period."),
    ("scan out", "output", ["scan_out"],
     "Next chain flop in the top, half a period."),
]

SHIFT_NOTE = (
    "In shift the clock period is 10 ns and every port has half of it as its maximum. The "
    "inputs keep their functional minimums, because the same top registers drive them "
    "through the same logic in both modes. scan_en is held high by case analysis and has "
    "no minimum.")

# S2 LOOP
# Rows of the loop table in the BUDGETS section: the whole loop, then the
# lookup side and the result side inside the partition.
LOOP = [
    ("result flop to pin", 100, None, 100),
    ("top, pin to pin", 520, None, None),
    ("pin to SRAM address, setup derated 10%", 190, 190, None),
    ("data OCV, 5% of 810", 40, 8, 5),
    ("clock OCV and loop skew, flat check only", 63, None, None),
    ("setup uncertainty", 27, 27, 27),
    ("margin", 171, 40, 30),
]

DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\w+)\}\]"
    r"((?: -(?:min|max|rise|fall|add_delay))*)"
    r"(?: -reference_pin \[get_pins \{([^{}]+)\}\])?"
    r"((?: -(?:min|max|rise|fall|add_delay))*)"
    r" \[get_ports \{([^{}]+)\}\]$")
PERIOD = re.compile(r"^create_clock -name (\w+) -period ([0-9.]+) ")


class TableError(Exception):
    pass


def read_sdc(path):
    delays = {}
    references = set()
    periods = {}
    with open(path) as sdc:
        for number, line in enumerate(sdc, 1):
            line = line.strip()
            match = PERIOD.match(line)
            if match:
                periods[match.group(1)] = float(match.group(2))
                continue
            if not line.startswith(("set_input_delay", "set_output_delay")):
                continue
            match = DELAY.match(line)
            if not match:
                raise TableError(f"{path}:{number}: port delay not understood: {line}")
            direction, value, clock, flags_before, reference, flags_after, port = match.groups()
            flags = (flags_before + flags_after).split()
            sides = [side for side in ("min", "max") if f"-{side}" in flags] or ["min", "max"]
            if reference:
                references.add(reference)
            for side in sides:
                key = (port, direction, side)
                previous = delays.get(key)
                if previous is not None and previous != float(value):
                    raise TableError(f"{path}:{number}: {port} has {side} delays {previous} and {value}")
                delays[key] = float(value)
    if len(periods) != 1:
        raise TableError(f"{path}: expected one clock, found {sorted(periods) or 'none'}")
    return delays, references, next(iter(periods.values()))


def group_of(port):
    base = port.split("[")[0]
    found = [group for group in GROUPS if any(fnmatch.fnmatchcase(base, pattern) for pattern in group[2])]
    if len(found) != 1:
        return None
    return found[0]


def budgets(path):
    delays, references, period = read_sdc(path)
    values = {}
    ungrouped = set()
    for (port, direction, side), value in delays.items():
        group = group_of(port)
        if group is None:
            ungrouped.add(port)
            continue
        if group[1] != direction:
            raise TableError(f"{path}: {port} has an {direction} delay, its group {group[0]} is an {group[1]}")
        values.setdefault((group[0], side), set()).add(value)
    sides = {}
    for port, direction, side in delays:
        sides.setdefault(port, set()).add(side)
    single = sorted(port for port, found in sides.items() if found != {"min", "max"})
    if single:
        raise TableError(f"{path}: ports with only one of min and max: {', '.join(single)}")
    if ungrouped:
        raise TableError(f"{path}: ports in no group, so without a reason: {', '.join(sorted(ungrouped))}")
    table = {}
    for name, direction, patterns, reason in GROUPS:
        for side in ("min", "max"):
            found = values.get((name, side))
            if not found:
                raise TableError(f"{path}: group {name} has a reason but no port with a {side} delay")
            if len(found) != 1:
                raise TableError(f"{path}: group {name} has {side} delays {sorted(found)}, not one budget")
            table[(name, side)] = found.pop()
    return table, references, period


def loop_check(table, period):
    whole = sum(row[1] for row in LOOP)
    lookup = sum(row[2] or 0 for row in LOOP)
    result = sum(row[3] or 0 for row in LOOP)
    if whole != period:
        raise TableError(f"the loop table adds to {whole} ps, the period is {period:g} ps")
    if table[("lookup", "max")] != period - lookup:
        raise TableError(f"lookup maximum {table[('lookup', 'max')]:g} ps, the loop table gives {period - lookup:g}")
    if table[("result", "max")] != period - result:
        raise TableError(f"result maximum {table[('result', 'max')]:g} ps, the loop table gives {period - result:g}")
    return lookup, result


def number(value):
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"


def list_table(header, rows, widths=None):
    lines = [".. list-table::", "   :header-rows: 1"]
    if widths:
        lines.append("   :widths: " + " ".join(str(width) for width in widths))
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            prefix = "   * - " if index == 0 else "     - "
            lines += textwrap.wrap(cell, 79, initial_indent=prefix, subsequent_indent=" " * 7,
                                   break_on_hyphens=False) or [prefix.rstrip()]
    return lines


def write(path, func, shift, func_path, shift_path):
    (func_table, func_references, period), (shift_table, shift_references, shift_period) = func, shift
    lookup, result = loop_check(func_table, period)
    window = func_table[("lookup", "max")] - (period - func_table[("result", "max")])

    lines = [
        ".. Written by make handoff-budgets (flow/budget_table.py) from the partition's",
        f"   hand-off SDC, {os.path.basename(func_path)} and {os.path.basename(shift_path)}.",
        "",
        "bpu_bank port budgets",
        "=====================",
        "",
        "The partition is timed alone against these port delays, in ps. Each is counted "
        "from the clock arrival at one register of the partition, the one nearest the "
        "mean register clock arrival at every corner, which the hand-off SDC names with "
        "``-reference_pin`` "
        f"(func: ``{', '.join(sorted(func_references))}``; "
        f"shift: ``{', '.join(sorted(shift_references))}``). "
        f"The clock period is {number(period)} ps in func and {number(shift_period)} ps in shift.",
        "",
    ]
    rows = []
    for name, direction, patterns, reason in GROUPS:
        ports = ", ".join(f"``{pattern}``" for pattern in patterns)
        rows.append([name, ports, direction,
                     number(func_table[(name, "min")]), number(func_table[(name, "max")]),
                     number(shift_table[(name, "min")]), number(shift_table[(name, "max")]),
                     reason])
    lines += list_table(["Group", "Ports", "Direction", "Func min", "Func max", "Shift min", "Shift max", "Reason"],
                        rows, [10, 18, 8, 6, 6, 6, 6, 40])
    lines += ["", SHIFT_NOTE, "", "S2 loop", "-------", "",
              "The loop from a result flop through the top's select into the SRAM address "
              "pins of every partition takes one cycle, and is split between the levels "
              "as below. Clock OCV and loop skew are checked only in flat timing.", ""]
    rows = [[share, number(whole), number(lookup_share) if lookup_share is not None else "",
             number(result_share) if result_share is not None else ""]
            for share, whole, lookup_share, result_share in LOOP]
    rows.append(["budget inside the partition", "", number(lookup), number(result)])
    rows.append(["port delay, the period less the budget", "",
                 number(period - lookup), number(period - result)])
    lines += list_table(["Loop share", "Loop", "``lookup_`` in", "``result_`` out"], rows)
    lines += ["",
              f"The partition keeps {number(lookup + result)} ps of the loop, {number(lookup)} ps on "
              f"the lookup side and {number(result)} ps on the result side. The top has the "
              f"{number(window)} ps between the two port delays "
              f"({number(func_table[('lookup', 'max')])} less {number(period - func_table[('result', 'max')])}) "
              "for its own path, its data OCV, the clock OCV and the loop skew.",
              ""]
    wrapped = []
    for line in lines:
        if line.startswith((" ", "..")) or len(line) <= 79:
            wrapped.append(line)
        else:
            wrapped += textwrap.wrap(line, 79, break_on_hyphens=False)
    with open(path, "w") as output:
        output.write("\n".join(wrapped))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    try:
        func = budgets(arguments.func)
        shift = budgets(arguments.shift)
        write(arguments.output, func, shift, arguments.func, arguments.shift)
    except (TableError, OSError) as error:
        print(f"FAIL budget_table {error}")
        return 1
    print(f"PASS budget_table {len(GROUPS)} groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
