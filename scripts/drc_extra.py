#!/usr/bin/env python3
import argparse
import concurrent.futures
import math
import os
import subprocess
import sys
import time
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

USAGE = ("drc_extra.py [-g COLSxROWS] [-m MARGIN_UM] [-j JOBS] [-t TOPCELL] [-w WORK] [--no-recommended] GDS "
         "(runs the PDK's extra DRC deck sg13g2_maximal.drc on overlapping windows of GDS in parallel, "
         "counts each marker once in the window that owns it, and exits 1 on any marker or unfinished window)")
KIT_DRC = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"
DECK = KIT_DRC / "rule_decks/sg13g2_maximal.drc"
DECK_END = "KLayout DRC run for maximum ruleSet completed in"
MARGIN = 30.0  # LU.a, Slt.c, LBE.f and Padc.d look up to 30 um

# Rules on these layers look further than the margin (Pad.a1 sizes Passiv by 75 um, LBE.e spaces
# 50 um) or judge whole polygons (MIM.g area, the seal ring), so a window cannot clear them. A GDS
# that holds any of them needs the single-process run.
UNCOVERED = {(9, 0): "Passiv (Pad.a1, LBE.e.Passiv)", (36, 0): "MIM (MIM.g)", (39, 0): "EdgeSeal (Seal)",
             (157, 0): "LBE (LBE.b2, LBE.e)"}
SHAPES = {"polygon": db.DPolygon, "box": db.DBox, "edge": db.DEdge, "edge-pair": db.DEdgePair, "path": db.DPath}


# WINDOWS
def cut_windows(gds, top_name, columns, rows, margin, work):
    layout = db.Layout()
    layout.read(gds)
    top = layout.cell(top_name) if top_name else layout.top_cell()
    if top is None:
        raise SystemExit(f"FAIL {gds}: no cell {top_name}")
    for (number, datatype), rules in UNCOVERED.items():
        index = layout.find_layer(number, datatype)
        if index is not None and not top.begin_shapes_rec(index).at_end():
            raise SystemExit(f"FAIL {gds}: layer {number}/{datatype} {rules} is present, windows cannot check it")
    bbox = top.bbox()
    xs = [bbox.left + bbox.width() * i // columns for i in range(columns + 1)]
    ys = [bbox.bottom + bbox.height() * j // rows for j in range(rows + 1)]

    # Outer sides of the edge windows stay open, so that a marker on the cell's own boundary still
    # has an owner. Inner sides are closed below and open above, so that a marker centred exactly on
    # a cut belongs to one window.
    windows = []
    for row in range(rows):
        for column in range(columns):
            own = db.Box(xs[column], ys[row], xs[column + 1], ys[row + 1])
            windows.append({
                "name": f"{top.name}_c{column}r{row}",
                "box": own,
                "own": own.to_dtype(layout.dbu),
                "left": xs[column] * layout.dbu if column > 0 else -math.inf,
                "right": xs[column + 1] * layout.dbu if column < columns - 1 else math.inf,
                "bottom": ys[row] * layout.dbu if row > 0 else -math.inf,
                "top": ys[row + 1] * layout.dbu if row < rows - 1 else math.inf,
            })

    owned = db.Region([window["box"] for window in windows])
    if not (db.Region(bbox) ^ owned).is_empty() or owned.area() != bbox.area():
        raise SystemExit(f"FAIL {gds}: the windows do not tile the bounding box of {top.name}")

    margin_dbu = round(margin / layout.dbu)
    clips = layout.multi_clip(top.cell_index(), [window["box"].enlarged(margin_dbu, margin_dbu) for window in windows])
    work.mkdir(parents=True, exist_ok=True)
    for window, clip in zip(windows, clips):
        layout.rename_cell(clip, window["name"])
        window["gds"] = work / f"{window['name']}.gds"
        options = db.SaveLayoutOptions()
        options.select_cell(clip)
        layout.write(str(window["gds"]), options)
    return windows


# DECK RUN
# The switches are the ones run_drc.py hands to each deck with extra rules on and density off.
# The deck itself reads only input, topcell, report, log, threads, run_mode and no_recommended.
def deck_command(window, recommended):
    tech_json = (KIT_DRC / "../../python/sg13g2_pycell_lib/sg13g2_tech_mod.json").resolve()
    default_json = KIT_DRC / "rule_decks/sg13g2_tech_default.json"
    switches = {
        "threads": 1,
        "drc_json_default": default_json,
        "drc_json": tech_json if tech_json.is_file() else default_json,
        "run_mode": "deep",
        "precheck_drc": "false",
        "disable_extra_rules": "false",
        "no_feol": "false",
        "no_beol": "false",
        "no_offgrid": "false",
        "no_angle": "false",
        "density_sanity": "false",
        "density": "false",
        "no_forbidden": "false",
        "no_pin": "false",
        "no_recommended": "false" if recommended else "true",
        "topcell": window["name"],
        "input": window["gds"],
        "report": window["report"],
        "log": window["log"],
        "tables": "sg13g2_maximal",
    }
    command = ["klayout", "-b", "-r", str(DECK)]
    for key, value in switches.items():
        command += ["-rd", f"{key}={value}"]
    return command


def run_deck(command, output):
    start = time.time()
    with open(output, "w") as stream:
        try:
            status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT).returncode
        except OSError as error:
            stream.write(f"{error}\n")
            status = 127
    return status, time.time() - start


# REPORTS
def placements(layout, name):
    cell = layout.cell(name)
    if cell is None:
        raise ValueError(f"no cell {name} in the window's GDS")
    top = layout.top_cell()
    if cell.cell_index() == top.cell_index():
        return [db.DCplxTrans()]
    found = top.begin_instances_rec()
    found.targets = [cell.cell_index()]
    return [found.dtrans() * found.inst_dtrans() for _ in found.each()]


def marker_box(item):
    box = db.DBox()
    values = item.findall("values/value")
    if not values:
        raise ValueError("marker without a value")
    for value in values:
        kind, _, text = (value.text or "").partition(":")
        if kind.strip() not in SHAPES:
            raise ValueError(f"marker value {value.text!r}")
        try:
            shape = SHAPES[kind.strip()].from_s(text.strip())
        except RuntimeError:
            raise ValueError(f"marker value {value.text!r}")
        if shape.bbox().empty():
            raise ValueError(f"marker value {value.text!r}")
        box += shape.bbox()
    return box


# A marker is kept when the centre of its box, at any placement of its cell, lies in the window's
# own part. The report names one placement only, so the others are taken from the window's GDS.
# A marker in a cell variant is applied to every placement of the cell, which can count it too
# often but never drops it.
def read_report(window):
    root = ET.parse(window["report"]).getroot()
    if root.findtext("top-cell") != window["name"]:
        raise ValueError(f"report is for cell {root.findtext('top-cell')}")
    cell_names = {}
    for cell in root.findall("cells/cell"):
        name = cell.findtext("name")
        variant = cell.findtext("variant")
        cell_names[f"{name}:{variant}" if variant else name] = name
    categories = root.find("categories")
    if categories is None or root.find("items") is None:
        raise ValueError("report without categories or items")
    rules = {(category.findtext("name") or "").strip("'") for category in categories.iter("category")}

    layout = db.Layout()
    layout.read(str(window["gds"]))
    placed = {}
    kept = {}
    found = 0
    for item in root.findall("items/item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in rules:
            raise ValueError(f"marker in unknown category {rule!r}")
        cell = cell_names.get(item.findtext("cell"))
        if cell is None:
            raise ValueError(f"marker in unknown cell {item.findtext('cell')!r}")
        if cell not in placed:
            placed[cell] = placements(layout, cell)
        centre = marker_box(item).center()
        for trans in placed[cell]:
            found += 1
            point = trans * centre
            if window["left"] <= point.x < window["right"] and window["bottom"] <= point.y < window["top"]:
                kept[rule] = kept.get(rule, 0) + 1
    return kept, found


def check_window(window, status):
    if status != 0:
        return f"KLayout exit status {status}"
    if not window["log"].is_file() or DECK_END not in window["log"].read_text(errors="replace"):
        return f"no normal end in {window['log']}"
    if not window["report"].is_file():
        return f"no report {window['report']}"
    try:
        window["kept"], window["found"] = read_report(window)
    except (ET.ParseError, ValueError) as error:
        return f"{window['report']}: {error}"
    return None


# MAIN
def main():
    parser = argparse.ArgumentParser(usage=USAGE)
    parser.add_argument("gds", type=Path)
    parser.add_argument("-g", "--grid", default="4x3")
    parser.add_argument("-m", "--margin", type=float, default=MARGIN)
    parser.add_argument("-j", "--jobs", type=int, default=12)
    parser.add_argument("-t", "--topcell")
    parser.add_argument("-w", "--work", type=Path)
    parser.add_argument("--no-recommended", action="store_true")
    arguments = parser.parse_args()
    columns, rows = (int(count) for count in arguments.grid.lower().split("x"))
    if arguments.margin < MARGIN:
        raise SystemExit(f"FAIL margin {arguments.margin:g} um is below the {MARGIN:g} um that the deck looks across")
    # The deck writes its report relative to the window's GDS, so the folder is made absolute.
    work = (arguments.work or Path("build/drc_extra") / f"{arguments.gds.stem}_{columns}x{rows}").resolve()

    start = time.time()
    windows = cut_windows(str(arguments.gds), arguments.topcell, columns, rows, arguments.margin, work)
    print(f"{arguments.gds}: {len(windows)} windows, margin {arguments.margin:g} um, in {work} "
          f"({time.time() - start:.0f} s to cut)")

    # Old reports and logs are removed first, so that a window that dies early cannot pass on the
    # results of an earlier run.
    commands = {}
    for window in windows:
        window["report"] = work / f"{window['name']}.lyrdb"
        window["log"] = work / f"{window['name']}.log"
        window["output"] = work / f"{window['name']}.out"
        for path in (window["report"], window["log"], window["output"]):
            path.unlink(missing_ok=True)
        commands[window["name"]] = deck_command(window, not arguments.no_recommended)

    with concurrent.futures.ProcessPoolExecutor(max_workers=arguments.jobs) as pool:
        futures = {window["name"]: pool.submit(run_deck, commands[window["name"]], window["output"])
                   for window in windows}
        for window in windows:
            window["status"], window["seconds"] = futures[window["name"]].result()
            window["problem"] = check_window(window, window["status"])

    # TABLES
    print(f"\n{'window':<24} {'own part (um)':<40} {'run (s)':>8} {'found':>6} {'kept':>5}  status")
    for window in windows:
        own = window["own"]
        box = f"{own.left:.2f},{own.bottom:.2f} .. {own.right:.2f},{own.top:.2f}"
        print(f"{window['name']:<24} {box:<40} {window['seconds']:>8.0f} {window.get('found', '-'):>6} "
              f"{sum(window.get('kept', {}).values()):>5}  {window['problem'] or 'complete'}")

    totals = {}
    for window in windows:
        for rule, count in window.get("kept", {}).items():
            totals[rule] = totals.get(rule, 0) + count
    print(f"\n{'rule':<24} {'markers':>7}")
    for rule in sorted(totals):
        print(f"{rule:<24} {totals[rule]:>7}")
    if not totals:
        print(f"{'(none)':<24} {0:>7}")

    markers = sum(totals.values())
    failed = [window for window in windows if window["problem"]]
    longest = max(window["seconds"] for window in windows)
    print(f"\nlongest window {longest:.0f} s, wall {time.time() - start:.0f} s with {arguments.jobs} jobs")
    if failed or markers:
        print(f"drc extra: FAIL, {markers} markers, {len(failed)} of {len(windows)} windows incomplete")
        sys.exit(1)
    print(f"drc extra: {markers} markers, {len(windows)} windows, all complete")


if __name__ == "__main__":
    main()
