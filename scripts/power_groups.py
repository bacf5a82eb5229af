#!/usr/bin/env python3
import argparse
import collections
import json
import math
import pathlib
import re
import sys

CELL = re.compile(r"^([A-Z]+[0-9]*[A-Za-z]*?)(x\w+)?_ASAP7_75t_(R|L|SL)$")
THRESHOLD = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KINDS = ("internal", "switching", "leakage")
GROUPS = ("clock", "sequential", "combinational", "macro")

# Name prefixes inside a group, first match wins
CLOCK_PARTS = [
    ("clock gate copies", r"_split\d+$"),
    ("clock gates", r"^u_icg$"),
    ("gate buffers", r"^gate_buffer_\d+"),
    ("balance buffers", r"^balance_\d+"),
    ("register delay chains", r"^register_delay_\d+"),
    ("tree buffers", r"^clkbuf_"),
    ("delay buffers", r"^delaybuf_"),
    ("dummy loads", r"^clkload\d+"),
    ("partition branches", r"^partition_(clk|delay)_"),
    ("test clock feed", r"^test_clk_"),
    ("clock net repeaters", r"^(wire|max_length)\d+$"),
]
LOGIC_PARTS = [
    ("hold buffers", r"^(hold\d+|scan_delay_\d+)$"),
]
PARTS = {"clock": CLOCK_PARTS, "combinational": LOGIC_PARTS}

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        fail(f"{where}: {text!r} is not a number")
        return 0.0
    return value


def part_of(name, master, parts):
    base = name.split("/")[-1]
    for label, pattern in parts:
        if re.search(pattern, base):
            return label
    match = CELL.match(master)
    kind = match[1] if match else master
    if kind.startswith(("FILLER", "TAPCELL", "DECAP")):
        return "fillers and taps"
    if kind.startswith(("BUF", "HB")):
        return "other buffers"
    if kind.startswith(("INV", "CKINV")):
        return "inverters"
    if kind.startswith(("SDF", "DFF", "ASYNC")):
        return "flops"
    if kind.startswith(("DHL", "DLL")):
        return "latches"
    if kind.startswith("ICG"):
        return "clock gates"
    return "logic"


def added_power(text):
    master, _, value = text.partition("=")
    path = pathlib.Path(value)
    if path.suffix == ".json":
        if not path.is_file():
            fail(f"no report {path} for {master}")
            return master, 0.0
        milliwatts = json.loads(path.read_text()).get("figures", {}).get("power_mw")
        if milliwatts is None:
            fail(f"{path} has no power_mw for {master}")
            return master, 0.0
        return master, milliwatts
    return master, number(value, f"--add {master}")


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by group of cells")
    parser.add_argument("run", help="the level's sign-off folder (build/signoff/LEVEL)")
    parser.add_argument("--add", action="append", default=[], metavar="MASTER=MW|REPORT",
                        help="power that sign-off adds to each copy of a macro: a figure in mW or a level's report.json")
    parser.add_argument("--sram", default="fakeram_", help="name prefix of the SRAM masters")
    parser.add_argument("--sram-mw", type=float, default=4.0, help="SRAM power taken off the level's power")
    arguments = parser.parse_args()
    run = pathlib.Path(arguments.run)
    added = dict(added_power(text) for text in arguments.add)

    # READ
    paths = {name: run / name for name in ("power/instances.tsv", "power/clocks.log", "report.json")}
    for path in paths.values():
        if not path.is_file():
            fail(f"no file {path}")
    if failures:
        return finish(run)
    figures = json.loads(paths["report.json"].read_text()).get("figures", {})
    log = paths["power/clocks.log"].read_text()
    if "SCRIPT FINISHED" not in log:
        fail(f"{paths['power/clocks.log']} did not finish")
    group_of = {}
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", log, re.M):
        group_of[name] = group
    lines = paths["power/instances.tsv"].read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{paths['power/instances.tsv']} has no header of instance, cell and powers")
        return finish(run)

    # GROUP EVERY INSTANCE
    # Sign-off's own rule: a register is sequential unless one of its outputs
    # carries a clock, a macro is a macro, and everything else is combinational.
    watts = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    counts = collections.Counter()
    clock_masters = collections.Counter()
    leakage_by_threshold = collections.defaultdict(float)
    masters = set()
    seen = set()
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"instances.tsv line {line_number} has {len(fields)} fields")
            continue
        name, master = fields[:2]
        powers = [number(text, f"instances.tsv line {line_number}") for text in fields[2:]]
        if abs(sum(powers[:3]) - powers[3]) > 1e-9 * max(1.0, abs(powers[3])) + 1e-18:
            fail(f"instances.tsv line {line_number}: parts do not add up to the total")
        seen.add(name)
        cell = CELL.match(master)
        if cell is None:
            group = "macro"
            masters.add(master)
            part = master
        else:
            group = group_of.get(name, "combinational")
            part = part_of(name, master, PARTS.get(group, []))
            leakage_by_threshold[(group, THRESHOLD[cell[3]])] += powers[2]
        for index in range(3):
            watts[(group, part)][index] += powers[index]
        counts[(group, part)] += 1
        if group == "clock":
            clock_masters[master] += 1
    lost = [name for name in group_of if name not in seen]
    if lost:
        fail(f"{len(lost)} grouped instances are not in instances.tsv, for example {lost[0]}")
    for master in sorted(masters - added.keys()):
        fail(f"macro {master} has no --add figure (0 if sign-off adds nothing)")

    # SUMS
    extra = {master: counts[("macro", master)] * milliwatts for master, milliwatts in added.items()}
    for master in sorted(added.keys() - masters):
        fail(f"--add {master} names no macro of the run")
    group_mw = {group: 1e3 * sum(sum(value) for (owner, _), value in watts.items() if owner == group) for group in GROUPS}
    group_mw["macro"] += sum(extra.values())
    kind_mw = {kind: 1e3 * sum(value[index] for value in watts.values()) for index, kind in enumerate(KINDS)}
    total_mw = sum(group_mw.values())

    # REPORT
    print(f"power_groups {run}")
    print(f"{'group':14} {'part':22} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9}  mW")
    for group in GROUPS:
        parts = sorted((key for key in watts if key[0] == group), key=lambda key: -sum(watts[key]))
        for key in parts:
            internal, switching, leakage = (1e3 * value for value in watts[key])
            print(f"{group:14} {key[1]:22} {counts[key]:7d} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {internal + switching + leakage:9.4f}")
    for master, milliwatts in sorted(extra.items()):
        print(f"{'macro':14} {master + ' added':22} {counts[('macro', master)]:7d} {'':9} {'':9} {'':9} {milliwatts:9.4f}")
    for master, count in sorted(clock_masters.items()):
        print(f"clock master {master:28} {count:6d}")
    for (group, threshold), value in sorted(leakage_by_threshold.items()):
        print(f"leakage {group:14} {threshold:5} {1e3 * value:9.4f}")
    for group in GROUPS:
        internal, switching, leakage = (1e3 * sum(value[index] for (owner, _), value in watts.items() if owner == group) for index in range(3))
        print(f"sum {group:16} {internal:9.4f} {switching:9.4f} {leakage:9.4f} {group_mw[group]:9.4f}")
    for kind in KINDS:
        print(f"kind {kind:15} {kind_mw[kind]:9.4f}")
    srams = sum(count for (group, part), count in counts.items() if group == "macro" and part.startswith(arguments.sram))
    partitions = sum(milliwatts for master, milliwatts in extra.items() if not master.startswith(arguments.sram))
    print(f"total {total_mw:9.4f}")
    print(f"logic {total_mw - arguments.sram_mw * srams - partitions:9.4f}"
          f" (power_mw less {arguments.sram_mw:g} mW for each of {srams} SRAMs and {partitions:.4f} mW of partitions)")
    print(f"non-macro groups {total_mw - group_mw['macro']:9.4f}")

    # CHECK AGAINST THE REPORT
    wanted = {f"{group}_power_mw": value for group, value in group_mw.items()}
    wanted |= {f"{kind}_power_mw": value for kind, value in kind_mw.items()}
    wanted["power_mw"] = total_mw
    for figure, value in wanted.items():
        if figure not in figures:
            fail(f"report.json has no {figure}")
        elif abs(figures[figure] - value) > 1e-6 * max(1.0, abs(value)):
            fail(f"{figure} is {value:.6f} here and {figures[figure]:.6f} in report.json")
        else:
            print(f"match {figure} {value:.6f}")
    return finish(run)


def finish(run):
    print(f"power_groups {run}: {len(failures)} failures")
    print("FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
