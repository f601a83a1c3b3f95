#!/usr/bin/env python3
import argparse
import collections
import json
import math
import os
import re
import sys
import tomllib

COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
LIBRARY = "sky130_fd_sc_hd__"
TOLERANCE_MW = 0.1

# Clock tree cells are told apart by name, since hold repair and the
# repeaters use the same clkbuf and inv cells as the tree builder.
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|delaybuf_|sram_clock_leaf_|sram_clock_feed_)")
HOLD = re.compile(r"^(hold|eco_\w*hold)")
PORT = re.compile(r"^(input\d+|output\d+|port_buffer\d*)$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_cap|max_length|wire|split|fanout|antbuf|antload)\d+$")
ECO = re.compile(r"^eco_")

CLOCK_GATES = ("dlclkp", "sdlclkp")
SEQUENTIAL = ("df", "sdf", "edf", "sedf", "dlx", "dlr", "sdlx")
DELAYS = ("dlygate", "dlymetal")
PHYSICAL = ("fill", "decap", "tap", "tapvpwrvgnd", "diode")
TIES = ("conb",)

ROWS = ("partitions", "SRAMs", "clock tree", "hold cells", "port buffers", "repeaters and repair buffers",
        "fill, tap and antenna cells", "ECO cells", "tie cells", "logic between registers")
NEXT_LEVEL_SHARE = 0.01


class TableError(Exception):
    pass


# INPUTS
def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise TableError(f"cannot read {path}: {error}")
    figures = dict(report.get("figures", {}))
    power = report.get("checks", {}).get("power", {})
    for key, entry in power.get("figures", {}).items():
        if isinstance(entry, dict) and "value" in entry:
            figures.setdefault(key, entry["value"])
    if not isinstance(figures.get("power_mw"), (int, float)):
        raise TableError(f"{path}: no power_mw figure (was the power check run?)")
    return {
        "name": report.get("name", ""),
        "top": report.get("top") or report.get("name", ""),
        "figures": figures,
        "notes": power.get("notes", []),
    }


def read_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path, newline="") as file:
            lines = file.read().split("\n")
    except (OSError, UnicodeDecodeError) as error:
        raise TableError(f"cannot read {path}: {error}")
    if lines and lines[-1] == "":
        lines.pop()
    if not lines:
        raise TableError(f"{path}: empty file")
    header = lines[0].split("\t")
    missing = [column for column in COLUMNS if column not in header]
    if missing:
        raise TableError(f"{path}: no column {', '.join(missing)} in the header {header}")
    index = {column: header.index(column) for column in COLUMNS}

    rows = []
    seen = set()
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(header):
            raise TableError(f"{path}:{number}: {len(fields)} fields, the header has {len(header)}: {line[:120]!r}")
        name = fields[index["instance"]]
        cell = fields[index["cell"]]
        if not name or not cell:
            raise TableError(f"{path}:{number}: no instance or cell name")
        if name in seen:
            raise TableError(f"{path}:{number}: instance {name} is listed twice")
        seen.add(name)
        try:
            internal, switching, leakage, total = (float(fields[index[column]]) for column in COLUMNS[2:])
        except ValueError:
            raise TableError(f"{path}:{number}: a power field is not a number: {line[:120]!r}")
        if not all(math.isfinite(value) for value in (internal, switching, leakage, total)):
            raise TableError(f"{path}:{number}: a power field is not finite")
        if abs(total - (internal + switching + leakage)) > 1e-6 * abs(total) + 1e-15:
            raise TableError(f"{path}:{number}: total_w is not the sum of the other three")
        rows.append((name, cell, internal * 1e3, switching * 1e3, leakage * 1e3, total * 1e3))
    if not rows:
        raise TableError(f"{path}: no instance")
    return rows


# Sign-off adds power.macro_mw to each instance of a macro. The key sits in
# the run's configuration or in a file that it includes.
def macro_adders(config):
    adders = {}
    pending = [config]
    done = set()
    while pending:
        path = pending.pop()
        if path in done:
            continue
        done.add(path)
        try:
            with open(path, "rb") as file:
                data = tomllib.load(file)
        except (OSError, tomllib.TOMLDecodeError) as error:
            raise TableError(f"cannot read the sign-off configuration {path}: {error}")
        adders.update(data.get("power", {}).get("macro_mw", {}))
        include = data.get("include", [])
        pending.extend([include] if isinstance(include, str) else include)
    return adders


def partition_power(report, partition_run, cells):
    """Power of one copy of each hardened block, in mW, and where it came from."""
    used = {}
    for note in report["notes"]:
        match = re.search(r"each (\S+) counts with the ([0-9.]+) mW of its own run", note)
        if match:
            used[match.group(1)] = float(match.group(2))
    found = {}
    if partition_run:
        partition = read_report(partition_run)
        name = partition["top"]
        if name not in cells:
            raise TableError(f"{partition_run} is a run of {name}, and {report['top']} has no instance of it without power in the table")
        mw = partition["figures"]["power_mw"]

        # The note rounds to 0.01 mW.
        if name in used and abs(used[name] - mw) > 0.006:
            raise TableError(f"{partition_run} gives {mw:.3f} mW for {name}, sign-off took {used[name]:.2f} mW")
        found[name] = (mw, f"its run {partition_run}", partition["figures"])
    for cell in cells:
        if cell in used and cell not in found:
            found[cell] = (used[cell], "sign-off's note (rounded to 0.01 mW)", None)
    return found


# CLASSIFICATION
def base_cell(cell):
    return re.sub(r"_\d+$", "", cell[len(LIBRARY):])


def leaf_of(name):
    return name.rsplit(".", 1)[-1]


def group_of(cell, name, hardened):
    if cell in hardened or not cell.startswith(LIBRARY):
        return "macro"
    base = base_cell(cell)
    if CLOCK_TREE.match(leaf_of(name)) or base.startswith(CLOCK_GATES):
        return "clock"
    if base.startswith(SEQUENTIAL):
        return "sequential"
    return "combinational"


def unit_of(cell, name, hardened, level):
    """The row of the unit table that an instance falls in."""
    if cell in hardened:
        return "partitions"
    if not cell.startswith(LIBRARY):
        return "SRAMs"
    base = base_cell(cell)
    leaf = leaf_of(name)
    if CLOCK_TREE.match(leaf):
        return "clock tree"
    if HOLD.match(leaf) or base.startswith(DELAYS):
        return "hold cells"
    if PORT.match(leaf):
        return "port buffers"
    if REPAIR.match(leaf):
        return "repeaters and repair buffers"
    if base.startswith(PHYSICAL):
        return "fill, tap and antenna cells"
    if ECO.match(leaf):
        return "ECO cells"
    if "." in name:
        return name.split(".", 1)[0]
    if base.startswith(SEQUENTIAL + CLOCK_GATES):
        return f"{level} own registers"
    if base.startswith(TIES):
        return "tie cells"
    return "logic between registers"


# A register's bits count as one contributor, and so do the cells of one
# kind that the flow inserted (clock tree levels, repair buffers).
def contributor_of(cell, name, unit):
    if "." in name or unit in ("partitions", "SRAMs") or unit.endswith("own registers"):
        key = re.sub(r"\$.*$", "", name)
        return re.sub(r"\[\d+\]$", "", key)
    if unit == "logic between registers":
        return unit
    return re.sub(r"\d+", "*", name)


def child_of(name):
    parts = name.split(".")
    if len(parts) < 3:
        return "own registers"
    return re.sub(r"\[\d+\]", "[*]", parts[1])


# OUTPUT
def literal(text):
    return f"``{text}``"


def label(unit, level):
    """RTL names as literals, the table's own rows as plain text."""
    if unit in ROWS:
        return unit
    if unit.endswith(" own registers"):
        return f"{literal(level)} own registers"
    return literal(unit)


def numeric(text):
    try:
        float(text)
    except ValueError:
        return text == "-"
    return True


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    right = [all(numeric(str(row[column])) for row in rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        cells = [str(value).rjust(widths[column]) if right[column] else str(value).ljust(widths[column])
                 for column, value in enumerate(row)]
        return "  ".join(cells).rstrip()

    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def milliwatts(value):
    return f"{0.0 if abs(value) < 0.0005 else value:.3f}"


def percent(value, total):
    if not total:
        return "-"
    share = 100.0 * value / total
    return f"{0.0 if abs(share) < 0.005 else share:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="sign-off run folder (build/signoff/NAME)")
    parser.add_argument("--partition-run", help="sign-off run folder of the hardened partition")
    parser.add_argument("--top", type=int, default=20, help="number of largest contributors")
    parser.add_argument("--config", help="sign-off configuration of the run (default signoff/NAME.toml)")
    args = parser.parse_args()

    try:
        report = read_report(args.run)
        rows = read_instances(args.run)
        level = report["top"]
        # Hardened blocks are in the table without power, and sign-off takes
        # each copy at its own run's figure.
        macros = {cell for _, cell, *_ in rows if not cell.startswith(LIBRARY)}
        powered = {cell for _, cell, *_, total in rows if total != 0.0}
        hardened = partition_power(report, args.partition_run, macros - powered)
        sram_cells = sorted(macros - set(hardened))
        adders = {}
        if sram_cells:
            adders = macro_adders(args.config or os.path.join("signoff", f"{report['name']}.toml"))
        for cell in sram_cells:
            if cell not in powered and cell not in adders:
                raise TableError(f"no power for {cell}: give its sign-off run with --partition-run")
    except TableError as error:
        print(f"power table: ERROR {error}", file=sys.stderr)
        return 2

    # SUMS
    units = collections.defaultdict(float)
    counts = collections.Counter()
    groups = collections.defaultdict(float)
    parts = [0.0, 0.0, 0.0]
    children = collections.defaultdict(lambda: collections.defaultdict(float))
    contributors = collections.defaultdict(float)
    contributor_cells = collections.Counter()
    contributor_unit = {}
    sram_liberty = 0.0
    sram_fixed = 0.0
    sram_count = 0
    hierarchical_logic = 0
    copies = collections.Counter()
    for name, cell, internal, switching, leakage, total in rows:
        unit = unit_of(cell, name, hardened, level)
        if cell in hardened:
            copies[cell] += 1
            total = hardened[cell][0]
        elif unit == "SRAMs":
            sram_count += 1
            sram_liberty += total
            sram_fixed += adders.get(cell, 0.0)
            total += adders.get(cell, 0.0)
        if cell not in hardened:
            parts[0] += internal
            parts[1] += switching
            parts[2] += leakage
        units[unit] += total
        counts[unit] += 1
        groups[group_of(cell, name, hardened)] += total
        if "." in name and unit == name.split(".", 1)[0]:
            children[unit][child_of(name)] += total
        if "." in name and group_of(cell, name, hardened) == "combinational" and unit not in ROWS:
            hierarchical_logic += not base_cell(cell).startswith(TIES)
        key = contributor_of(cell, name, unit)
        contributors[key] += total
        contributor_cells[key] += 1
        contributor_unit.setdefault(key, unit)
    grand = sum(units.values())
    figures = report["figures"]
    signoff_total = figures["power_mw"]

    # UNITS
    print(f"Power of {level}, sign-off run {args.run}")
    print()
    print(table(("Unit", "Cells", "mW", "%"),
                [(label(unit, level), counts[unit], milliwatts(mw), percent(mw, grand))
                 for unit, mw in sorted(units.items(), key=lambda item: -item[1])]
                + [("Total", sum(counts.values()), milliwatts(grand), "100.00")]))
    print()
    if not hierarchical_logic:
        print("Synthesis kept the hierarchy of registers, clock gates and tie cells only, so a unit's row holds those,"
              " and the logic between registers has a row of its own.")
        print()

    big = [unit for unit, mw in sorted(units.items(), key=lambda item: -item[1])
           if unit in children and len(children[unit]) > 1 and mw >= NEXT_LEVEL_SHARE * grand]
    if big:
        print(f"Units above {100 * NEXT_LEVEL_SHARE:.0f}% of the total, one level down (SRAMs left out):")
        print()
        next_rows = []
        for unit in big:
            for child, mw in sorted(children[unit].items(), key=lambda item: -item[1]):
                next_rows.append((literal(f"{unit}.{child}") if child != "own registers" else f"{literal(unit)} own registers",
                                  milliwatts(mw), percent(mw, grand)))
        print(table(("Instance", "mW", "%"), next_rows))
        print()

    # GROUPS
    keys = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
            "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
    group_rows = []
    mismatches = []
    for group, key in keys.items():
        mw = groups.get(group, 0.0)
        reference = figures.get(key)
        group_rows.append((group, milliwatts(mw), percent(mw, grand), milliwatts(reference) if reference is not None else "-"))
        if reference is not None and abs(mw - reference) > TOLERANCE_MW:
            mismatches.append(f"{group} {mw:.3f} mW, sign-off {reference:.3f} mW")
    group_rows.append(("Total", milliwatts(grand), "100.00", milliwatts(signoff_total)))
    print("Groups, with the clock tree and clock gates under clock, and the SRAMs and partitions under macro:")
    print()
    print(table(("Group", "mW", "%", "Sign-off mW"), group_rows))
    print()
    if sram_count:
        each = sorted({adders.get(cell, 0.0) for cell in sram_cells})
        print(f"The {sram_count} SRAMs take {sram_liberty + sram_fixed:.3f} mW: {sram_liberty:.3f} mW from their Liberty"
              f" model and {sram_fixed:.3f} mW that sign-off adds as power.macro_mw"
              f" ({', '.join(f'{mw:.2f}' for mw in each)} mW each, the specification's figure).")
    for cell, (mw, source, _) in hardened.items():
        print(f"The {copies[cell]} copies of {cell} have no power in this table. Each is taken at {mw:.3f} mW from"
              f" {source}, {copies[cell] * mw:.3f} mW in all.")
    if sram_count or hardened:
        print()

    component_rows = [("Cells of this level", milliwatts(parts[0]), milliwatts(parts[1]), milliwatts(parts[2]), milliwatts(sum(parts)))]
    for name, value in zip(("internal", "switching", "leakage"), parts):
        reference = figures.get(f"{name}_power_mw")
        if reference is not None and abs(value - reference) > TOLERANCE_MW:
            mismatches.append(f"{name} {value:.3f} mW, sign-off {reference:.3f} mW")
    for cell, (mw, _, partition_figures) in hardened.items():
        split = [partition_figures.get(f"{name}_power_mw") if partition_figures else None
                 for name in ("internal", "switching", "leakage")]
        text = [milliwatts(copies[cell] * value) if value is not None else "-" for value in split]
        component_rows.append((f"{copies[cell]} x {cell}", *text, milliwatts(copies[cell] * mw)))
    if sram_fixed:
        component_rows.append(("SRAMs, power.macro_mw", "-", "-", "-", milliwatts(sram_fixed)))
    print("Internal, switching and leakage power:")
    print()
    print(table(("Part", "Internal mW", "Switching mW", "Leakage mW", "Total mW"), component_rows))
    print()

    # CONTRIBUTORS
    largest = sorted(contributors.items(), key=lambda item: -item[1])[:max(args.top, 0)]
    print(f"The {len(largest)} largest contributors (a register's bits and the flow's cells of one kind count as one):")
    print()
    print(table(("Contributor", "Unit", "Cells", "mW", "%"),
                [(label(key, level), label(contributor_unit[key], level), contributor_cells[key], milliwatts(mw), percent(mw, grand))
                 for key, mw in largest]))
    print()

    # AGREEMENT
    difference = grand - signoff_total
    print(f"Total {grand:.3f} mW, sign-off power_mw {signoff_total:.3f} mW, difference {difference:+.3f} mW")
    failed = False
    if abs(difference) > TOLERANCE_MW:
        print(f"power table: FAIL the total differs from sign-off's power_mw by more than {TOLERANCE_MW} mW")
        failed = True
    for mismatch in mismatches:
        print(f"power table: FAIL {mismatch}")
        failed = True
    if not failed:
        print("power table: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
