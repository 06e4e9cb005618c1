#!/usr/bin/env python3
import json
import os
import re
import subprocess
import sys
from collections import defaultdict

USAGE = "usage: enable_activity.py [-j THREADS] [-o BANKS.rst] SOURCE RUN WORK (SOURCE holds rtl/, tb/ and designs/, RUN is the sign-off checkout)"
LEVELS = ("trg_lane", "trg_top")
SMALLEST_BANK = 8


def fold(name):
    return re.sub(r"\[\d+\]", "", name)


def is_flop(cell):
    return re.match(r"sg13g2_s?df", cell) is not None


# NETLIST BANKS
def read_netlist_banks(run):
    banks = {}
    for level in LEVELS:
        banks[level] = defaultdict(lambda: {"flops": 0, "enabled": 0, "power": 0.0, "internal": 0.0})
        with open(f"{run}/build/signoff/{level}/power/instances.tsv") as table:
            next(table)
            for line in table:
                instance, cell, internal, _, _, total = line.rstrip("\n").split("\t")
                if not is_flop(cell):
                    continue
                bank = banks[level][fold(instance.split("$")[0])]
                bank["flops"] += 1
                bank["enabled"] += "$_DFFE_" in instance
                bank["power"] += float(total) * 1e3
                bank["internal"] += float(internal) * 1e3
    return banks


# ELABORATION
# Each level is flattened as synthesis sees it: the top with the partitions as submodules, and each
# partition on its own. A hold path through a submodule (merge_node's hold_key) then stays visible,
# and a partition output that the top leaves unread keeps its flops. Simple cells are mapped to
# single bits, because the frontend writes an indexed store (entries[pointer] <= word) as a bitwise
# multiplexer and opt_dff takes enables only from plain ones. A synchronous clear stays inside the
# enable (-nosdff), since a gate has to open for it.
def elaborate(source, run, work):
    design = json.load(open(f"{source}/designs/trg_top.json"))
    power_script = open(f"{run}/build/signoff/trg_lane/power/power.tcl").read()
    libraries = re.search(r"set ::so::libs \[list (.*)\]", power_script).group(1).replace('"', "").split()
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines.append("read_slang --ignore-assertions --keep-hierarchy --top trg_top "
                 + " ".join(f"{source}/{name}" for name in design["files"]))
    lines += ["hierarchy -top trg_top", "setattr -mod -set keep_hierarchy 1 trg_lane$*", "flatten",
              "proc", "opt_expr -mux_undef", "opt_clean", "simplemap", "opt_expr -mux_undef", "opt_clean",
              "opt_dff -nosdff", "opt_clean", "write_json design.json", "write_verilog -norename -noattr design.v"]
    open(f"{work}/elaborate.ys", "w").write("\n".join(lines) + "\n")
    subprocess.run(["yosys", "-q", "-l", "yosys.log", "-s", "elaborate.ys"], cwd=work, check=True,
                   stdout=subprocess.DEVNULL)
    modules = json.load(open(f"{work}/design.json"))["modules"]
    return {name: module for name, module in modules.items() if not module["attributes"].get("blackbox")}


def bit_names(module):
    public = defaultdict(list)
    reference = {}
    for name, net in module["netnames"].items():
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            if not isinstance(bit, int):
                continue
            index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
            if not net["hide_name"]:
                public[bit].append(name)
            if bit not in reference or not net["hide_name"]:
                reference[bit] = f"\\{name} [{index}]" if width > 1 else f"\\{name} "
    return public, reference


# HOLD CONDITION
# opt_dff follows a multiplexer tree only while each multiplexer has one reader, so a register
# written in two if blocks (s2_assembly) keeps part of its hold paths in the data. The walk follows
# every multiplexer back to the flop's own output and gives the condition under which the flop
# keeps its value. The flop's enable is its complement.
def constant(text):
    return {"0": "1'b0", "1": "1'b1"}.get(text, text)


def hold_condition(q, d, drivers, reference):
    memo = {}

    def walk(bit):
        if bit == q:
            return "1"
        if not isinstance(bit, int) or bit not in drivers:
            return "0"
        if bit not in memo:
            cell = drivers[bit]
            if cell["type"] != "$_MUX_":
                memo[bit] = "0"
            else:
                ports = cell["connections"]
                low, high, select = walk(ports["A"][0]), walk(ports["B"][0]), ports["S"][0]
                if select in ("0", "1"):
                    memo[bit] = high if select == "1" else low
                elif low == high:
                    memo[bit] = low
                elif (low, high) == ("0", "1"):
                    memo[bit] = reference[select]
                elif (low, high) == ("1", "0"):
                    memo[bit] = f"~{reference[select]}"
                else:
                    memo[bit] = f"({reference[select]} ? {constant(high)} : {constant(low)})"
        return memo[bit]

    return walk(d)


def flop_enable(cell, drivers, reference):
    ports = cell["connections"]
    if not cell["type"].startswith("$_DFF"):
        return "1"
    hold = hold_condition(ports["Q"][0], ports["D"][0], drivers, reference)
    enable = "1"
    if "E" in ports:
        enable = ("~" if cell["type"][-2] == "N" else "") + reference[ports["E"][0]]
    if hold == "1":
        return "0"
    if hold == "0":
        return enable
    return f"~{hold}" if enable == "1" else f"{enable} & ~{hold}"


# REGISTERS AND ENABLES
# A flop takes its bank from the alias that the netlist's flops carry where it has one, and
# otherwise from its deepest alias.
def collect(module, netlist_banks, level):
    sys.setrecursionlimit(100000)
    public, reference = bit_names(module)
    drivers = {}
    for cell in module["cells"].values():
        for port, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][port]:
                    drivers[bit] = cell

    clocks, domains, enables, flops = [], [], {}, []
    for cell_name, cell in module["cells"].items():
        kind = cell["type"]
        if not kind.startswith("$_DFF") and not is_flop(kind):
            continue
        ports = cell["connections"]
        clock_bit = ports["C" if kind.startswith("$_DFF") else "CLK"][0]
        domain = "lane" if any("lane_clk" in name for name in public[clock_bit]) else "core"
        if reference[clock_bit] not in clocks:
            clocks.append(reference[clock_bit])
            domains.append(domain)
        clock = clocks.index(reference[clock_bit])
        enable = flop_enable(cell, drivers, reference)
        if enable not in ("0", "1"):
            enables.setdefault(enable, clock)

        names = [cell_name] if is_flop(kind) else public.get(ports["Q"][0], ["?"])
        known = [name for name in names if fold(name) in netlist_banks[level]]
        bank = fold((known or sorted(names, key=lambda name: -name.count(".")))[0])
        flops.append({"bank": bank, "clock": clock, "domain": domain, "enable": enable})
    return {"clocks": clocks, "domains": domains, "enables": list(enables.items()), "flops": flops}


# PROBES
# A probe counts, at every rising edge of each clock of its module, the edges and the enables that
# are high. It runs in the same time step as the flops and reads the enables before the flops take
# their new values.
def write_probes(probes, work):
    lines = []
    for number, (name, probe) in enumerate(probes.items()):
        clocks, enables = probe["clocks"], probe["enables"]
        lines += [f"module enable_probe_{number} (input logic [{len(clocks) - 1}:0] clocks, "
                  f"input logic [{len(enables) - 1}:0] enables);",
                  f"  longint unsigned cycles [{len(clocks)}];",
                  f"  longint unsigned loads [{len(enables)}];"]
        for index in range(len(clocks)):
            lines.append(f"  always @(posedge clocks[{index}]) begin")
            lines.append(f"    cycles[{index}] += 1;")
            lines += [f"    loads[{position}] += 64'(enables[{position}]);"
                      for position, (_, clock) in enumerate(enables) if clock == index]
            lines.append("  end")
        lines += ["  final begin",
                  f'    $display("PROBE {number} time %0.3f", $realtime);',
                  f'    for (int i = 0; i < {len(clocks)}; i++) $display("PROBE {number} cycles %0d %0d", i, cycles[i]);',
                  f'    for (int i = 0; i < {len(enables)}; i++) $display("PROBE {number} loads %0d %0d", i, loads[i]);',
                  "  end",
                  "endmodule"]
        clock_list = ", ".join(reversed(clocks))
        enable_list = ",\n    ".join(reversed([enable for enable, _ in enables]))
        target = f"\\{name} " if "$" in name else name
        lines.append(f"bind {target} enable_probe_{number} u_enable_probe (.clocks({{{clock_list}}}), "
                     f".enables({{\n    {enable_list}}}));")
    open(f"{work}/probes.sv", "w").write("\n".join(lines) + "\n")


def simulate(source, run, work, threads):
    design = json.load(open(f"{source}/designs/trg_top.json"))
    bench = [f"{source}/{name}" for name in design["bench"]["files"]]
    models = f"{run}/build/signoff/trg_top/bench/models.sv"
    build = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
             "--x-assign", "unique", "--cc", "--main", "--exe", "--build", "-j", str(threads),
             "--Mdir", "obj", "--prefix", "Vbench", "--top-module", design["bench"]["top"], "-o", "bench",
             "--output-groups", str(threads), models, "design.v", "probes.sv"] + bench
    with open(f"{work}/build.log", "w") as log:
        subprocess.run(build, cwd=work, check=True, stdout=log, stderr=subprocess.STDOUT)

    # The sign-off power check ran this workload at the same seed and period.
    with open(f"{work}/run.log", "w") as log:
        subprocess.run(["obj/bench", "+verilator+seed+1", "+test=workload", "+period_ns=7.5"],
                       cwd=work, check=True, stdout=log, stderr=subprocess.STDOUT)
    text = open(f"{work}/run.log").read()
    if "BENCH PASS" not in text:
        raise SystemExit(f"FAIL the workload did not pass, see {work}/run.log")
    counts = defaultdict(dict)
    for number, what, index, value in re.findall(r"^PROBE (\d+) (cycles|loads) (\d+) (\d+)$", text, re.M):
        counts[int(number)][what, int(index)] = int(value)
    end = float(re.search(r"^PROBE \d+ time ([\d.]+)$", text, re.M).group(1))
    return counts, end


# BANK TABLE
def summarize(probes, counts, netlist_banks):
    measured = {level: defaultdict(lambda: {"bits": 0, "enabled": 0, "activity": 0.0, "domain": set()})
                for level in LEVELS}
    copies = sum(name.startswith("trg_lane") for name in probes)
    for number, (name, probe) in enumerate(probes.items()):
        position = {enable: index for index, (enable, _) in enumerate(probe["enables"])}
        for flop in probe["flops"]:
            entry = measured[probe["level"]][flop["bank"]]
            entry["bits"] += 1
            entry["domain"].add(flop["domain"])
            if flop["enable"] in ("0", "1"):
                entry["activity"] += float(flop["enable"])
            else:
                entry["enabled"] += 1
                entry["activity"] += counts[number]["loads", position[flop["enable"]]] / counts[number]["cycles", flop["clock"]]

    rows = {}
    for level in LEVELS:
        rows[level] = []
        share = copies if level == "trg_lane" else 1
        for bank in sorted(set(netlist_banks[level]) | set(measured[level])):
            netlist = netlist_banks[level].get(bank, {"flops": 0, "enabled": 0, "power": 0.0, "internal": 0.0})
            entry = measured[level].get(bank, {"bits": 0, "enabled": 0, "activity": 0.0, "domain": set()})
            rows[level].append({
                "bank": bank, "flops": netlist["flops"], "netlist_enabled": netlist["enabled"],
                "power": netlist["power"], "internal": netlist["internal"], "rtl_bits": entry["bits"] / share,
                "rtl_enabled": entry["enabled"] / share,
                "activity": entry["activity"] / entry["bits"] if entry["bits"] else None,
                "domain": "/".join(sorted(entry["domain"])) or "--"})
    return rows


def load_kind(row):
    if row["rtl_bits"] == 0:
        return "not in the RTL"
    if row["rtl_enabled"] == 0:
        return "every cycle"
    if row["rtl_enabled"] == row["rtl_bits"]:
        return "enable"
    return f"mixed ({row['rtl_enabled']:.0f} enabled)"


def bank_table(rows):
    header = ["bank", "flops", "clock", "load", "netlist", "enable activity %", "power mW"]
    body = []
    for row in sorted(rows, key=lambda row: -row["power"]):
        if row["flops"] < SMALLEST_BANK:
            continue
        netlist = "DFFE" if row["netlist_enabled"] == row["flops"] else "DFF" if row["netlist_enabled"] == 0 else "both"
        activity = "--" if row["activity"] is None or row["rtl_enabled"] == 0 else f"{100 * row['activity']:.1f}"
        body.append([row["bank"], str(row["flops"]), row["domain"], load_kind(row), netlist, activity,
                     f"{row['power']:.3f}"])
    widths = [max(len(line[i]) for line in [header] + body) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(word.ljust(width) for word, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(word.ljust(width) for word, width in zip(line, widths)).rstrip() for line in body]
    return "\n".join(text + [rule])


def main():
    arguments = sys.argv[1:]
    threads, output = 4, None
    while arguments[:1] in (["-j"], ["-o"]):
        if arguments[0] == "-j":
            threads = int(arguments[1])
        else:
            output = arguments[1]
        arguments = arguments[2:]
    if len(arguments) != 3:
        raise SystemExit(USAGE)
    source, run, work = (os.path.abspath(argument) for argument in arguments)
    os.makedirs(work, exist_ok=True)

    netlist_banks = read_netlist_banks(run)
    modules = elaborate(source, run, work)
    probes = {}
    for name, module in modules.items():
        probes[name] = collect(module, netlist_banks, name.split("$")[0])
        probes[name]["level"] = name.split("$")[0]
    write_probes(probes, work)
    counts, end = simulate(source, run, work, threads)
    rows = summarize(probes, counts, netlist_banks)
    json.dump(rows, open(f"{work}/banks.json", "w"), indent=1)

    edges = []
    for number, (name, probe) in enumerate(probes.items()):
        edges += [f"{name.split('.')[-1]} {domain} {counts[number]['cycles', index]}"
                  for index, domain in enumerate(probe["domains"])]
    text = [f"Workload from 0 to {end:.2f} ns, rising clock edges: {', '.join(edges)}\n"]
    for level in LEVELS:
        text.append(f".. Generated by scripts/enable_activity.py from the workload on the RTL and "
                    f"build/signoff/{level}/power/instances.tsv.\n\n{level} register banks\n\n{bank_table(rows[level])}\n")
    print("\n".join(text))
    if output:
        open(output, "w").write("\n".join(text[1:]))


if __name__ == "__main__":
    main()
