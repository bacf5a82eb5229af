#!/usr/bin/env python3
import argparse
import re
import subprocess
import sys

MODULE = re.compile(r"module\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
INSTANCE = re.compile(r"  (\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\($")
PORT = re.compile(r"\s*(input|output|inout)\b")
KINDS = (("INV", "INV"), ("BUF", "BUF"), ("HB", "BUF"), ("DFF", "flop"), ("SDF", "flop"), ("ICG", "ICG"))


class MergeError(Exception):
    pass


def bare(name):
    return name[1:] if name.startswith("\\") else name


def read_settings(path):
    settings = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            match = re.match(r"([A-Z_]+): ?(.*)$", line.rstrip("\n"))
            if not match:
                raise MergeError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            settings[match.group(1)] = match.group(2).split()
    for key in ("TME_DELAY_MODULES", "LIB_FILES", "YOSYS_EXE"):
        if not settings.get(key):
            raise MergeError(f"{path}: no {key}")
    return settings


def read_netlist(path):
    header = []
    blocks = {}
    order = []
    top = None
    pending = []
    current = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if current is not None:
                current["lines"].append(line)
                if line.startswith("endmodule"):
                    current = None
                continue
            match = MODULE.match(line)
            stripped = line.strip()
            if match:
                name = bare(match.group(1))
                if name in blocks:
                    raise MergeError(f"{path}:{number}: module {name} defined twice")
                if any("top =  1" in attribute for attribute in pending):
                    top = name
                current = {"name": name, "lines": pending + [line]}
                blocks[name] = current
                order.append(name)
                pending = []
            elif stripped == "" or stripped.startswith("(*"):
                pending.append(line)
            elif not order and stripped.startswith("/*") and stripped.endswith("*/"):
                header.append(line)
            else:
                raise MergeError(f"{path}:{number}: unparsed line: {stripped}")
    if current is not None:
        raise MergeError(f"{path}: module {current['name']} has no endmodule")
    if top is None:
        raise MergeError(f"{path}: no module carries the top attribute")
    return header, blocks, order, top


# Module line with its port list, and every port declaration
def interface(block):
    lines = []
    in_header = False
    for line in block["lines"]:
        if MODULE.match(line):
            in_header = True
        if in_header:
            lines.append(line.strip())
            in_header = not line.rstrip().endswith(");")
        elif PORT.match(line):
            lines.append(line.strip())
    return lines


def cell_counts(block, modules):
    counts = {"cells": 0, "INV": 0, "BUF": 0, "flop": 0, "ICG": 0, "logic": 0}
    for line in block["lines"]:
        match = INSTANCE.match(line.rstrip())
        if not match or bare(match.group(1)) in modules:
            continue
        master = match.group(1)
        kind = next((kind for prefix, kind in KINDS if master.startswith(prefix)), "logic")
        counts["cells"] += 1
        counts[kind] += 1
    return counts


def selected(listed, order):
    chosen = set()
    for name in listed:
        matches = [module for module in order if module == name or module.startswith(name + "$")]
        if not matches:
            raise MergeError(f"listed module {name} matches no module of the netlist")
        chosen.update(matches)
    return chosen


def add(total, counts):
    for key, value in counts.items():
        total[key] = total.get(key, 0) + value


def merge(arguments):
    settings = read_settings(arguments.settings)
    listed = settings["TME_DELAY_MODULES"]
    header, default, order, top = read_netlist(arguments.default)
    _, delay, delay_order, delay_top = read_netlist(arguments.delay)

    # SAME MODULES AND PORTS
    missing = sorted(set(order) - set(delay_order))
    extra = sorted(set(delay_order) - set(order))
    if missing or extra:
        raise MergeError(f"module sets differ: {len(missing)} only in {arguments.default} "
                         f"({' '.join(missing[:5])}), {len(extra)} only in {arguments.delay} ({' '.join(extra[:5])})")
    if top != delay_top:
        raise MergeError(f"top modules differ: {top} and {delay_top}")
    for name in order:
        if interface(default[name]) != interface(delay[name]):
            raise MergeError(f"ports of module {name} differ between the two netlists")
    chosen = selected(listed, order)

    # MERGE
    with open(arguments.out, "w") as out:
        out.writelines(header)
        out.write(f"/* {' '.join(sorted(listed))} from the ABC_AREA=1 run, merged by flow/merge_netlists.py */\n")
        for name in order:
            out.writelines((delay if name in chosen else default)[name]["lines"])

    # REPORT
    groups = {}
    totals = {"default run": {}, "ABC_AREA=1 run": {}, "merged": {}}
    for name in order:
        group = groups.setdefault(name.split("$")[0], {"modules": 0, "default": {}, "delay": {}, "taken": set()})
        counts_default = cell_counts(default[name], default)
        counts_delay = cell_counts(delay[name], delay)
        group["modules"] += 1
        add(group["default"], counts_default)
        add(group["delay"], counts_delay)
        group["taken"].add("ABC_AREA=1" if name in chosen else "default")
        add(totals["default run"], counts_default)
        add(totals["ABC_AREA=1 run"], counts_delay)
        add(totals["merged"], counts_delay if name in chosen else counts_default)

    print(f"TME_DELAY_MODULES: {' '.join(listed)}")
    print(f"{'RTL module':<24}{'modules':>8}{'default':>10}{'ABC_AREA=1':>12}  taken from")
    for group, row in groups.items():
        print(f"{group:<24}{row['modules']:>8}{row['default']['cells']:>10}{row['delay']['cells']:>12}"
              f"  {', '.join(sorted(row['taken']))}")
    print()
    print(f"{'netlist':<16}{'cells':>8}{'INV':>8}{'BUF':>8}{'flop':>8}{'ICG':>8}{'logic':>8}")
    for label, total in totals.items():
        print(f"{label:<16}" + "".join(f"{total[key]:>8}" for key in ("cells", "INV", "BUF", "flop", "ICG", "logic")))

    # LINK AND STATISTICS
    # Yosys reads the merged netlist back against the cell libraries, so a
    # module or cell that does not link fails here rather than at floorplan.
    libraries = settings["LIB_FILES"]
    script = "".join(f"read_liberty -lib {library}; " for library in libraries)
    script += (f"read_verilog {arguments.out}; hierarchy -check -top {top}; check -assert -mapped; "
               f"tee -q -o {arguments.stat} stat " + " ".join(f"-liberty {library}" for library in libraries))
    result = subprocess.run(settings["YOSYS_EXE"] + ["-q", "-p", script], capture_output=True, text=True)
    if result.returncode:
        raise MergeError(f"yosys does not accept the merged netlist: {result.stdout[-2000:]}{result.stderr[-2000:]}")
    with open(arguments.stat) as file:
        statistics = file.read()
    hierarchy = statistics.partition("=== design hierarchy ===")[2]
    counted = re.findall(r"^\s+(\d+)\s+\S+\s+cells$", hierarchy, re.MULTILINE)
    if not counted:
        raise MergeError(f"no cell total in the design hierarchy of {arguments.stat}")
    if int(counted[0]) != totals["merged"]["cells"]:
        raise MergeError(f"yosys counts {counted[0]} cells in the merged netlist, the merge {totals['merged']['cells']}")
    print(f"\nyosys links {top} and counts {counted[0]} cells")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True, help="TME_DELAY_MODULES, LIB_FILES and YOSYS_EXE as ORFS prints them")
    parser.add_argument("default", help="netlist of the level's own ABC script")
    parser.add_argument("delay", help="netlist of the ABC_AREA=1 run")
    parser.add_argument("out")
    parser.add_argument("stat")
    arguments = parser.parse_args()
    try:
        merge(arguments)
    except (MergeError, OSError) as error:
        print(f"FAIL {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
