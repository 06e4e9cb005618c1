#!/usr/bin/env python3
import re
import sys
from collections import defaultdict

USAGE = "usage: power_breakdown.py [-o TABLES.rst] LEVEL_DIR [LEVEL_DIR] (LEVEL_DIR is build/signoff/LEVEL)"
CLASSES = ("flops", "clock tree", "SRAMs", "other logic")
OWN_TOP = "(level top)"


# LAYOUT
def read_def(path):
    cells = {}
    nets = []
    section = None
    entry = []
    for line in open(path):
        words = line.split()
        if words[:1] in (["COMPONENTS"], ["NETS"]):
            section = words[0]
            continue
        if words[:1] == ["END"]:
            section = None
            continue
        if section == "COMPONENTS" and words[:1] == ["-"]:
            cells[words[1].replace("\\", "")] = words[2]
        elif section == "NETS" and (entry or words[:1] == ["-"]):
            entry.append(line)
            if line.rstrip().endswith(";"):
                header = "".join(entry).split(" + ROUTED")[0]
                pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", header.split(" + ")[0])
                nets.append(([(instance.replace("\\", ""), pin) for instance, pin in pins], "+ USE CLOCK" in header))
                entry = []
    return cells, nets


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


def is_sink(cell):
    return is_flop(cell) or cell.startswith("RM_IHPSG13_") or not cell.startswith("sg13g2_")


# CLOCK TREE
# A clock net is one that the tree builder marked USE CLOCK, or one that reaches the clock pin of a
# flop, an SRAM or a partition. The lane clock multiplexers at the top drive a partition pin through
# a net that is not marked, and only the second rule finds them. Tie cells on the SRAMs' BIST clock
# pins and the antenna diodes are left out.
def clock_tree(def_path):
    cells, nets = read_def(def_path)
    tree = set()
    for pins, marked in nets:
        pins = [(instance, pin) for instance, pin in pins if instance != "PIN"]
        if not marked and not any(is_sink(cells[instance]) and pin.lower().endswith("clk") for instance, pin in pins):
            continue
        for instance, _ in pins:
            cell = cells[instance]
            if not is_sink(cell) and not cell.startswith(("sg13g2_antenna", "sg13g2_tie")):
                tree.add(instance)
    return tree


def classify(cell, instance, tree):
    if is_flop(cell):
        return "flops"
    if instance in tree:
        return "clock tree"
    if cell.startswith("RM_IHPSG13_"):
        return "SRAMs"
    return "other logic"


def read_level(level_dir):
    tree = clock_tree(f"{level_dir}/layout/final.def")
    rows = []
    copies = defaultdict(list)
    tree_cells = defaultdict(lambda: [0, 0.0])
    with open(f"{level_dir}/power/instances.tsv") as table:
        next(table)
        for line in table:
            instance, cell, internal, switching, leakage, total = line.rstrip("\n").split("\t")
            if not cell.startswith(("sg13g2_", "RM_IHPSG13_")):
                copies[cell].append(instance)
                continue
            if cell.startswith("sg13g2_fill"):
                continue
            unit = instance.split(".")[0] if "." in instance else OWN_TOP
            power = [float(internal) * 1e3, float(switching) * 1e3, float(leakage) * 1e3, float(total) * 1e3]
            kind = classify(cell, instance, tree)
            rows.append((unit, kind, power))
            if kind == "clock tree":
                tree_cells[cell][0] += 1
                tree_cells[cell][1] += power[3]
    return rows, len(tree), dict(copies), dict(tree_cells)


# TABLES
def table(header, body):
    widths = [max(len(str(row[i])) for row in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(text).ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += [" ".join(str(text).ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    return "\n".join(lines + [rule])


def level_tables(rows):
    total = sum(power[3] for _, _, power in rows)
    units = defaultdict(lambda: defaultdict(float))
    counts = defaultdict(int)
    for unit, kind, power in rows:
        units[unit][kind] += power[3]
        counts[unit] += 1
    body = []
    for unit in sorted(units, key=lambda unit: -sum(units[unit].values())):
        power = sum(units[unit].values())
        body.append([unit, counts[unit]] + [f"{units[unit][kind]:.3f}" for kind in CLASSES]
                    + [f"{power:.3f}", f"{100 * power / total:.1f}"])
    body.append(["total", len(rows)] + [f"{sum(units[name][kind] for name in units):.3f}" for kind in CLASSES]
                + [f"{total:.3f}", "100.0"])
    by_unit = table(["unit", "cells"] + [f"{kind} mW" for kind in CLASSES] + ["total mW", "share %"], body)

    body = []
    for kind in CLASSES:
        chosen = [power for _, row_kind, power in rows if row_kind == kind]
        sums = [sum(power[i] for power in chosen) for i in range(4)]
        body.append([kind, len(chosen)] + [f"{value:.3f}" for value in sums] + [f"{100 * sums[3] / total:.1f}"])
    sums = [sum(power[i] for _, _, power in rows) for i in range(4)]
    body.append(["total", len(rows)] + [f"{value:.3f}" for value in sums] + ["100.0"])
    by_class = table(["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share %"], body)
    return by_unit, by_class


def tree_table(tree_cells):
    body = [[cell, count, f"{power:.3f}"] for cell, (count, power) in sorted(tree_cells.items())]
    body.append(["total", sum(count for count, _ in tree_cells.values()),
                 f"{sum(power for _, power in tree_cells.values()):.3f}"])
    return table(["clock tree cell", "cells", "total mW"], body)


def block_table(partition, top, copies):
    copies = len(copies)
    body = []
    sums = {}
    for kind in CLASSES + ("total",):
        one = sum(power[3] for _, row_kind, power in partition if kind in (row_kind, "total"))
        own = sum(power[3] for _, row_kind, power in top if kind in (row_kind, "total"))
        sums[kind] = (one, one * copies, own, one * copies + own)
    block = sums["total"][3]
    for kind, (one, all_copies, own, whole) in sums.items():
        body.append([kind, f"{one:.3f}", f"{all_copies:.3f}", f"{own:.3f}", f"{whole:.3f}", f"{100 * whole / block:.1f}"])
    return table(["class", "one partition mW", f"{copies} partitions mW", "top mW", "block mW", "share %"], body)


def main():
    arguments = sys.argv[1:]
    output = None
    if arguments[:1] == ["-o"]:
        output = arguments[1]
        arguments = arguments[2:]
    if len(arguments) not in (1, 2):
        raise SystemExit(USAGE)

    levels = {}
    text = []
    for level_dir in arguments:
        name = level_dir.rstrip("/").split("/")[-1]
        rows, tree_count, copies, tree_cells = read_level(level_dir)
        levels[name] = (rows, copies)
        by_unit, by_class = level_tables(rows)
        by_tree_cell = tree_table(tree_cells)
        source = f"{level_dir}/power/instances.tsv, clock nets from {level_dir}/layout/final.def"
        for title, body in ((f"{name} by unit", by_unit), (f"{name} by class", by_class),
                            (f"{name} clock tree by cell", by_tree_cell)):
            text.append(f".. Generated by scripts/power_breakdown.py from {source}.\n\n{title}\n\n{body}\n")
        print(f"{name}: {len(rows)} cells, {tree_count} in the clock tree")

    tops = [name for name, (_, copies) in levels.items() if copies]
    if len(levels) == 2 and tops:
        top = tops[0]
        partition = next(name for name in levels if name != top)
        copies = levels[top][1].get(partition, [])
        rows = list(levels[top][0])
        for instance in copies:
            rows += [(instance, kind, power) for _, kind, power in levels[partition][0]]
        by_unit = level_tables(rows)[0]
        by_class = block_table(levels[partition][0], levels[top][0], copies)
        title = f"block, {len(copies)} x {partition} + {top}"
        for heading, body in ((f"{title}, by unit", by_unit), (f"{title}, by class", by_class)):
            text.append(f".. Generated by scripts/power_breakdown.py from {' and '.join(arguments)}.\n\n"
                        f"{heading}\n\n{body}\n")

    print("\n".join(text))
    if output:
        open(output, "w").write("\n".join(text))


if __name__ == "__main__":
    main()
