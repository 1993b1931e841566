#!/usr/bin/env python3
import argparse
import collections
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L"}
KINDS = ("flops", "clock gates", "buffers and inverters", "logic")
TOP_LEVEL = "(level itself)"


def kind_of(cell):
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "flops"
    if cell.startswith("ICG"):
        return "clock gates"
    if cell.startswith(("BUF", "INV", "HB")):
        return "buffers and inverters"
    return "logic"


def is_standard_cell(cell):
    return "_ASAP7_" in cell


# NETLIST
# Flat structural Verilog as synthesis writes it: one instance a statement, named
# connections, with concatenations on bus pins.
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{.*?\}|[^()]*?)\s*\)", re.S)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg"}


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    return [net.strip() for net in text.split(",") if net.strip() and "'" not in net]


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    module = re.search(r"^\s*module\s+(\w+)", text, re.M)
    instances = []
    for cell, name, body in INSTANCE.findall(text):
        if cell in KEYWORDS:
            continue
        pins = {pin: nets_of(nets) for pin, nets in CONNECTION.findall(body)}
        instances.append((cell, name.lstrip("\\"), pins))
    return (module.group(1) if module else None), instances


def unit_of_name(name, depth):
    parts = re.split(r"\.(?![^\[]*\])", name)
    if len(parts) < 2:
        return None
    return ".".join(parts[:min(depth, len(parts) - 1)])


def majority(units):
    if not units:
        return None
    counts = collections.Counter(units)
    best = max(counts.values())
    return min(unit for unit, count in counts.items() if count == best)


# ATTRIBUTION
# Registers, clock gates and macros carry their unit in their names. A logic cell is given
# the unit that most of its loads belong to, so that next-state logic counts with the
# registers it feeds. A cell that feeds only ports or blocks takes the unit of its drivers.
# A tie goes to the unit first by name.
def attribute(instances, depth):
    cells = [(cell, name, pins) for cell, name, pins in instances if is_standard_cell(cell)]
    unit = [unit_of_name(name, depth) for _, name, _ in cells]

    driver = {}
    loads = collections.defaultdict(list)
    for index, (_, _, pins) in enumerate(cells):
        for pin, nets in pins.items():
            for net in nets:
                if pin in OUTPUT_PINS:
                    driver[net] = index
                else:
                    loads[net].append(index)

    fanout = [[] for _ in cells]
    fanin = [[] for _ in cells]
    for net, sinks in loads.items():
        source = driver.get(net)
        if source is None:
            continue
        for sink in sinks:
            fanout[source].append(sink)
            fanin[sink].append(source)

    # topological order of the unnamed logic
    open_cells = [index for index in range(len(cells)) if unit[index] is None]
    is_open = set(open_cells)
    waiting = {index: sum(1 for source in fanin[index] if source in is_open) for index in open_cells}
    order = [index for index in open_cells if waiting[index] == 0]
    position = 0
    while position < len(order):
        for sink in fanout[order[position]]:
            if sink in is_open:
                waiting[sink] -= 1
                if waiting[sink] == 0:
                    order.append(sink)
        position += 1
    if len(order) != len(open_cells):
        sys.exit("error: combinational loop among unnamed cells")

    # backward from the registers, then forward from them
    for index in reversed(order):
        unit[index] = majority([unit[sink] for sink in fanout[index] if unit[sink]])
    for index in order:
        if unit[index] is None:
            unit[index] = majority([unit[source] for source in fanin[index] if unit[source]])

    table = collections.defaultdict(collections.Counter)
    for index, (cell, _, _) in enumerate(cells):
        table[unit[index] or TOP_LEVEL][kind_of(cell)] += 1
    blocks = collections.Counter(cell for cell, _, _ in instances if not is_standard_cell(cell))
    return table, blocks


# PLAN
# Units of each level by instance, with the cells planned for them before the first synthesis.
# The spine's registers were left out of that plan.
UNITS = {
    "tarpon_tlb": [
        ("request input", ["u_request_input"], 4000),
        ("coalescer", ["u_coalescer"], 14000),
        ("issue", ["u_issue"], 1500),
        ("spine registers", ["u_spine"], None),
        ("response merge", ["u_merge"], 7500),
        ("walker", ["u_walker"], 5000),
        ("control", ["u_control"], 3000),
    ],
    "tlb_bank": [
        ("lookup queue", ["u_queue"], 7500),
        ("lookup pipeline", ["u_pipeline", "u_ways"], 8000),
        ("pending-walk table", ["u_miss_queue", "u_pending_walks"], 7000),
        ("waiting requests", ["u_waiting_list"], 2000),
        ("fill and replay", ["u_fill_replay"], 4000),
        ("invalidation", ["u_invalidate"], 1000),
        ("response and credits", ["u_response"], 2500),
    ],
}


def plan_rows(table, level):
    rows = []
    left = set(table)
    for label, instances, planned in UNITS.get(level, []):
        counts = collections.Counter()
        for instance in instances:
            counts.update(table.get(instance, {}))
            left.discard(instance)
        rows.append((label, instances, counts, planned))
    for instance in sorted(left - {TOP_LEVEL}) + sorted(left & {TOP_LEVEL}):
        label = "cells of the level itself" if instance == TOP_LEVEL else instance
        rows.append((label, [] if instance == TOP_LEVEL else [instance], table[instance], None))
    return rows


# TABLE
def number(value):
    return f"{value:,}"


def write_table(rows, blocks, with_plan):
    columns = ["Unit", "Instances"] + [kind.capitalize() for kind in KINDS] + ["Total"]
    if with_plan:
        columns.append("Planned")
    lines_of_table = [columns]
    totals = collections.Counter()
    planned_total = 0
    for label, instances, counts, planned in rows:
        totals.update(counts)
        row = [label, ", ".join(f"``{instance}``" for instance in instances)]
        row += [number(counts[kind]) for kind in KINDS] + [number(sum(counts.values()))]
        if with_plan:
            row.append(number(planned) if planned is not None else "not planned")
            planned_total += planned or 0
        lines_of_table.append(row)
    row = ["total", ""] + [number(totals[kind]) for kind in KINDS] + [number(sum(totals.values()))]
    if with_plan:
        row.append(number(planned_total))
    lines_of_table.append(row)

    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in lines_of_table:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {value}" if value else "     -" for value in row[1:])
    if blocks:
        listed = ", ".join(f"{count} ``{cell}``" for cell, count in sorted(blocks.items()))
        lines += ["", f"Macros and hard blocks, not counted: {listed}."]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Count the cells of a flat netlist by unit and kind.")
    parser.add_argument("netlist")
    parser.add_argument("--depth", type=int, default=0,
                        help="one row for each instance to this depth, instead of the planned units")
    arguments = parser.parse_args()

    level, instances = read_netlist(arguments.netlist)
    if not level or not instances:
        sys.exit(f"error: no module or no instances in {arguments.netlist}")
    table, blocks = attribute(instances, max(arguments.depth, 1))

    if arguments.depth:
        rows = plan_rows(table, None)
        sys.stdout.write(write_table(rows, blocks, False))
        return
    if level not in UNITS:
        sys.exit(f"error: no units are listed for {level}")
    missing = [instance for _, instances, _ in UNITS[level] for instance in instances if instance not in table]
    if missing:
        sys.exit(f"error: units not in the netlist of {level}: {', '.join(missing)}")
    sys.stdout.write(write_table(plan_rows(table, level), blocks, True))


if __name__ == "__main__":
    main()
