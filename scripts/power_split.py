#!/usr/bin/env python3
import argparse
import json
import math
import pathlib
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
           "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
TOLERANCE = 0.001

GROUPS = ("clock tree", "registers", "combinational", "SRAM", "leakage")
CLOCK_NAMES = re.compile(r"^(clkbuf_|clkload\d|delaybuf_|sram_clock_delay_)")
CLOCK_CELLS = re.compile(r"^ICG")
REGISTER_CELLS = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
SRAM_CELLS = re.compile(r"^fakeram")

LANE = re.compile(r"^g_lane\[(\d+)\][./]")
UNITS = [
    ("arm stage", "u_arm"),
    ("summer", "u_summer"),
    ("sequencer", "u_seq"),
    ("register bank", "u_regbank"),
    ("register port", "u_regport"),
]
REST = "rest of the top"


def fail(message):
    print(f"POWER SPLIT FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def macro_power(config):
    found = {}
    pending = [pathlib.Path(config)]
    while pending:
        path = pending.pop()
        try:
            table = tomllib.loads(read_text(path))
        except tomllib.TOMLDecodeError as error:
            fail(f"cannot parse {path}: {error}")
        include = table.get("include", [])
        pending += [pathlib.Path(name) for name in ([include] if isinstance(include, str) else include)]
        found |= table.get("power", {}).get("macro_mw", {})
    return found


def read_figures(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except json.JSONDecodeError as error:
        fail(f"cannot parse {path}: {error}")
    power = report.get("checks", {}).get("power")
    if power is None:
        fail(f"{path} has no power check")
    if power.get("status") != "pass":
        fail(f"the power check in {path} did not pass ({power.get('status')})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {', '.join(missing)}")
    return {name: float(figures[name]) for name in FIGURES}


def read_instances(folder):
    path = folder / "power" / "instances.tsv"
    lines = read_text(path).splitlines()
    if not lines:
        fail(f"{path} is empty")
    header = lines[0].split("\t")
    missing = [name for name in COLUMNS if name not in header]
    if missing:
        fail(f"{path} lacks the columns {', '.join(missing)}")
    index = {name: header.index(name) for name in COLUMNS}

    rows = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            fail(f"{path} line {number}: {len(fields)} fields, the header has {len(header)}")
        name = fields[index["instance"]].replace("\\", "")
        try:
            watts = [float(fields[index[column]]) for column in COLUMNS[2:]]
        except ValueError:
            fail(f"{path} line {number}: a power that is not a number")
        if not all(math.isfinite(value) for value in watts) or not name:
            fail(f"{path} line {number}: no name or a power that is not finite")
        if name in rows:
            fail(f"{path} line {number}: {name} is listed twice")
        rows[name] = (fields[index["cell"]], *(value * 1e3 for value in watts))
    if not rows:
        fail(f"{path} lists no instance")
    return rows


def group_of(name, cell, macros):
    if cell in macros or SRAM_CELLS.match(cell):
        return "SRAM"
    # The tree's buffers are named after the net that they drive, which can hold a '/', so
    # the whole name is tried as well as its last part.
    if CLOCK_CELLS.match(cell) or CLOCK_NAMES.match(name) or CLOCK_NAMES.match(name.rsplit("/", 1)[-1]):
        return "clock tree"
    if REGISTER_CELLS.match(cell):
        return "registers"
    return "combinational"


def unit_of(name):
    lane = LANE.match(name)
    if lane:
        return f"lane {lane.group(1)}"
    for unit, instance in UNITS:
        if name.startswith((instance + ".", instance + "/")):
            return unit
    return REST


def share(part, whole):
    return f"{100 * part / whole:5.1f}%" if whole else "    --"


parser = argparse.ArgumentParser()
parser.add_argument("folder", help="output folder of signoff run, holding report.json and power/")
parser.add_argument("--config", required=True, help="configuration that the run read, for power.macro_mw")
arguments = parser.parse_args()
folder = pathlib.Path(arguments.folder)

figures = read_figures(folder)
rows = read_instances(folder)
macros = macro_power(arguments.config)

# the configuration's macro power, which instances.tsv leaves out
added = dict.fromkeys(rows, 0.0)
for cell, milliwatts in macros.items():
    copies = [name for name, row in rows.items() if row[0] == cell]
    if not copies:
        fail(f"power.macro_mw names {cell}, which no instance has")
    for name in copies:
        added[name] += milliwatts

# split
groups = dict.fromkeys(GROUPS, 0.0)
units = {}
for name, (cell, internal, switching, leakage, total) in rows.items():
    group = group_of(name, cell, macros)
    unit = units.setdefault(unit_of(name), dict.fromkeys(GROUPS, 0.0))
    for table in (groups, unit):
        table[group] += internal + switching + added[name]
        table["leakage"] += leakage

lanes = sorted((unit for unit in units if unit.startswith("lane ")), key=lambda unit: int(unit.split()[1]))
order = lanes + [unit for unit, _ in UNITS if unit in units] + ([REST] if REST in units else [])
power = figures["power_mw"]
group_total = sum(groups.values())
unit_total = sum(sum(unit.values()) for unit in units.values())

print(f"workload power of {folder}: report power_mw {power:.4f} mW")
print()
print(f"{'group':<16}{'mW':>10}{'share':>8}")
for group in GROUPS:
    print(f"{group:<16}{groups[group]:10.4f}{share(groups[group], group_total):>8}")
print(f"{'total':<16}{group_total:10.4f}")
print()
print(f"{'unit':<16}" + "".join(f"{group:>15}" for group in GROUPS) + f"{'total':>11}{'share':>8}")
for name in order:
    total = sum(units[name].values())
    print(f"{name:<16}" + "".join(f"{units[name][group]:15.4f}" for group in GROUPS)
          + f"{total:11.4f}{share(total, unit_total):>8}")
print(f"{'total':<16}" + "".join(f"{sum(unit[group] for unit in units.values()):15.4f}" for group in GROUPS)
      + f"{unit_total:11.4f}")
print()
print("report's own groups, leakage included: " + ", ".join(
    f"{name} {figures[name + '_power_mw']:.4f} mW" for name in ("clock", "sequential", "combinational", "macro")))
count = sum(1 for value in added.values() if value)
print(f"power.macro_mw adds {sum(added.values()):.4f} mW on {count} SRAM instance{'' if count == 1 else 's'}")

# Column sums are held to the report with the same bound as the totals, taken on the total
# power, because leakage alone is small enough that rounding would dominate its own share.
errors = []
for column, figure in (("internal_w", "internal_power_mw"), ("switching_w", "switching_power_mw"),
                       ("leakage_w", "leakage_power_mw")):
    position = COLUMNS.index(column) - 1
    summed = sum(row[position] for row in rows.values())
    if abs(summed - figures[figure]) > TOLERANCE * power:
        errors.append(f"column {column} sums to {summed:.4f} mW, the report's {figure} is {figures[figure]:.4f} mW")
for what, total in (("groups", group_total), ("units", unit_total)):
    if abs(total - power) > TOLERANCE * power:
        errors.append(f"{what} add up to {total:.4f} mW, the report's power_mw is {power:.4f} mW "
                      f"({100 * (total - power) / power:+.2f}%, at most 0.1%)")
for error in errors:
    print(f"POWER SPLIT FAIL: {error}")
if errors:
    sys.exit(1)
print(f"POWER SPLIT PASS: groups and units add up to {group_total:.4f} mW, "
      f"{100 * (group_total - power) / power:+.3f}% of power_mw")
