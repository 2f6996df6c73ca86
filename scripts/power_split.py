#!/usr/bin/env python3
import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
DEFAULT_LIMITS = Path(__file__).resolve().parent.parent / "signoff" / "stavanger_dict.limits.toml"
GROUPS = [
    "clock network",
    "registers",
    "lockup latches",
    "combinational logic",
    "hold repair buffers",
    "other repair buffers",
    "macros",
    "fill, decap and tap",
]
TOLERANCE_MW = 0.01

# A published logic figure is the difference of two figures rounded to
# 0.1 mW, so it can be off by up to 0.1 mW.
PUBLISHED_TOLERANCE_MW = 0.1

# Enabled registers at or above this many uW a bit are taken as clocked every
# cycle (about 1.4 uW at 1.175 GHz with little data activity).
EVERY_CYCLE_UW = 1.2


def fail(text):
    print(f"power_split: {text}", file=sys.stderr)
    sys.exit(1)


def hierarchy(name):
    return re.split(r"\.(?![^\[]*\])", name)


def group_of(leaf, cell):
    if re.match(r"clk(buf|inv)", leaf) or cell.startswith("ICG"):
        return "clock network"
    if cell.startswith("fakeram"):
        return "macros"
    if re.fullmatch(r"hold\d+", leaf):
        return "hold repair buffers"
    if re.fullmatch(r"(rebuffer|split|input|output|wire|load_slew)\d+", leaf):
        return "other repair buffers"
    if cell.startswith("DLL"):
        return "lockup latches"
    if cell.startswith(("SDF", "DFF")):
        return "registers"
    if cell.startswith(("FILLER", "DECAP", "TAPCELL")):
        return "fill, decap and tap"
    return "combinational logic"


def unit_of(parts):
    if len(parts) == 1:
        return "top"
    levels = parts[:2] if len(parts) > 2 else parts[:1]
    return ".".join(re.sub(r"\[\d+\]", "", level) for level in levels)


def read_additions(path):
    try:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"cannot read {path}: {error}")
    additions = limits.get("power", {}).get("macro_mw")
    if not additions:
        fail(f"{path} has no [power] macro_mw figures")
    return {name: float(value) for name, value in additions.items()}


def read_table(path):
    rows = []
    try:
        stream = open(path, newline="")
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with stream:
        reader = csv.reader(stream, delimiter="\t")
        header = next(reader, None)
        if header != COLUMNS:
            fail(f"{path}: header {header} is not {COLUMNS}")
        for number, fields in enumerate(reader, 2):
            if len(fields) != len(COLUMNS):
                fail(f"{path}:{number}: {len(fields)} fields")
            try:
                watts = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: not a number in {fields[2:]}")
            rows.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    if not rows:
        fail(f"{path}: no instances")
    return rows


def split(rows, additions):
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    units = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    registers = defaultdict(lambda: [0, 0.0, 0])
    unknown_macros = set()
    for name, cell, power in rows:
        parts = hierarchy(name)
        group = group_of(parts[-1], cell)
        added = 0.0
        if group == "macros":
            master = cell
            if master not in additions and master != "fakeram_256x64":
                unknown_macros.add(master)
            added = additions.get(master, 0.0)
        for table, key in ((groups, group), (units, unit_of(parts))):
            entry = table[key]
            entry[0] += 1
            for index in range(3):
                entry[1 + index] += power[index]
            entry[4] += power[3]
            entry[5] += added
        if group == "registers":
            base = re.sub(r"(\[\d+\])+(?=\$|$)", "", name.split("$")[0])
            entry = registers[base]
            entry[0] += 1
            entry[1] += power[3]
            entry[2] += "$_DFFE" in name
    if unknown_macros:
        fail(f"no macro_mw figure and no rule for {sorted(unknown_macros)}")
    return groups, units, registers


def print_table(title, table, order):
    print(f"{title:<28} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>8} "
          f"{'Liberty':>9} {'macro_mw':>9} {'total':>9}")
    sums = [0, 0.0, 0.0, 0.0, 0.0, 0.0]
    for key in order:
        entry = table[key]
        print(f"{key:<28} {entry[0]:>7} {entry[1]:>9.3f} {entry[2]:>9.3f} {entry[3]:>8.3f} "
              f"{entry[4]:>9.3f} {entry[5]:>9.3f} {entry[4] + entry[5]:>9.3f}")
        sums = [total + value for total, value in zip(sums, entry)]
    print(f"{'sum':<28} {sums[0]:>7} {sums[1]:>9.3f} {sums[2]:>9.3f} {sums[3]:>8.3f} "
          f"{sums[4]:>9.3f} {sums[5]:>9.3f} {sums[4] + sums[5]:>9.3f}")
    return sums


def main():
    parser = argparse.ArgumentParser(prog="power_split.py")
    parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
    parser.add_argument("limits", nargs="?", default=str(DEFAULT_LIMITS),
                        help="TOML with [power] macro_mw figures")
    parser.add_argument("--expect-logic", type=float, metavar="MW",
                        help="published logic power to hold the result to")
    parser.add_argument("--registers", type=int, default=20, metavar="N")
    arguments = parser.parse_args()

    additions = read_additions(arguments.limits)
    rows = read_table(arguments.instances)
    table_total = sum(power[3] for _, _, power in rows)
    parts_total = sum(sum(power[:3]) for _, _, power in rows)
    if abs(table_total - parts_total) > TOLERANCE_MW:
        fail(f"internal, switching and leakage give {parts_total:.3f} mW, total_w {table_total:.3f} mW")

    groups, units, registers = split(rows, additions)
    if any(group not in GROUPS for group in groups):
        fail(f"unexpected groups {sorted(set(groups) - set(GROUPS))}")

    print(f"power split of {arguments.instances}, in mW, estimates on typical-only SRAM models")
    print(f"macro_mw from {arguments.limits}: "
          + ", ".join(f"{name} {value} mW" for name, value in sorted(additions.items())))
    print()
    sums = print_table("group", groups, [group for group in GROUPS if group in groups])
    if abs(sums[4] - table_total) > TOLERANCE_MW:
        fail(f"groups sum to {sums[4]:.3f} mW, the table to {table_total:.3f} mW")
    print()
    unit_order = sorted(units, key=lambda unit: -(units[unit][4] + units[unit][5]))
    unit_sums = print_table("unit", units, unit_order)
    if abs(unit_sums[4] - table_total) > TOLERANCE_MW:
        fail(f"units sum to {unit_sums[4]:.3f} mW, the table to {table_total:.3f} mW")

    total = table_total + sums[5]
    macros = groups["macros"][4] + groups["macros"][5]
    logic = total - macros
    print()
    print(f"total {total:.3f} mW (Liberty {table_total:.3f} mW, macro_mw {sums[5]:.3f} mW), "
          f"macros {macros:.3f} mW, logic power {logic:.3f} mW")

    report = Path(arguments.instances).resolve().parent.parent / "report.json"
    if report.is_file():
        figures = json.loads(report.read_text()).get("figures", {})
        for key, value in (("power_mw", total), ("macro_power_mw", macros)):
            if key not in figures:
                fail(f"{report} has no {key}")
            if abs(figures[key] - value) > TOLERANCE_MW:
                fail(f"{key} is {figures[key]:.3f} mW in {report}, {value:.3f} mW here")
        print(f"matches {report}: power_mw {figures['power_mw']:.3f}, "
              f"macro_power_mw {figures['macro_power_mw']:.3f}")
    if arguments.expect_logic is not None:
        if abs(logic - arguments.expect_logic) > PUBLISHED_TOLERANCE_MW:
            fail(f"logic power {logic:.3f} mW against the published {arguments.expect_logic} mW")
        print(f"logic power within {PUBLISHED_TOLERANCE_MW} mW of the published {arguments.expect_logic} mW")

    print()
    print(f"{'register group':<64} {'bits':>5} {'mW':>7} {'uW/bit':>7} {'DFFE':>5}  clocked")
    largest = sorted(registers.items(), key=lambda item: -item[1][1])[:arguments.registers]
    for name, (bits, power, enabled) in largest:
        per_bit = power / bits * 1e3
        style = "all" if enabled == bits else ("some" if enabled else "no")
        clocked = "every cycle" if enabled and per_bit >= EVERY_CYCLE_UW else ""
        print(f"{name:<64} {bits:>5} {power:>7.3f} {per_bit:>7.2f} {style:>5}  {clocked}")


if __name__ == "__main__":
    main()
