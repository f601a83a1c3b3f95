#!/usr/bin/env python3
import argparse
import csv
import json
import os
import re
import sys

NETS = {"VDD": "power", "VSS": "ground"}
MASTER = "column_module"


class SumError(Exception):
    pass


def read_report(folder):
    path = os.path.join(folder, "report.json")
    try:
        with open(path) as file:
            report = json.load(file)
    except (OSError, ValueError) as error:
        raise SumError(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise SumError(f"{path}: the ir check was not run")
    if check.get("status") not in ("pass", "fail"):
        raise SumError(f"{path}: the ir check ended as {check.get('status')}")
    return report["name"], check


# SIGN-OFF FIGURES
# Each drop/NET item reads "P % (at most L), D mV at WHERE".
def net_drops(folder):
    name, check = read_report(folder)
    drops = {}
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        if not match or match.group(1) not in NETS:
            continue
        figures = re.match(r"([0-9.eE+-]+) % \(at most [0-9.]+\), ([0-9.eE+-]+) mV at (.*)", item.get("text", ""))
        if not figures:
            raise SumError(f"{folder}: unread item {item.get('name')}: {item.get('text')}")
        drops[match.group(1)] = (float(figures.group(2)), figures.group(3))
    missing = [net for net in NETS if net not in drops]
    if missing:
        raise SumError(f"{folder}: no drop for {', '.join(missing)}")

    # A run fed over its pins says nothing about the drop at the feeds.
    notes = " ".join(check.get("notes", []))
    for net in NETS:
        if not re.search(rf"\b{net} at the \d+ points of power\.sources", notes):
            raise SumError(f"{folder}: {net} was not fed at power.sources ({notes or 'no note'})")
    return name, drops


def supply_volts(folder, net):
    path = os.path.join(folder, "ir", f"{net}.log")
    try:
        with open(path) as file:
            match = re.search(r"^Supply voltage\s*:\s*([0-9.eE+-]+) V", file.read(), re.M)
    except OSError as error:
        raise SumError(f"cannot read {path}: {error.strerror}")
    if not match:
        raise SumError(f"{path}: no supply voltage")
    return float(match.group(1))


def partition_instances(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    try:
        with open(path) as file:
            rows = list(csv.DictReader(file, delimiter="\t"))
    except OSError as error:
        raise SumError(f"cannot read {path}: {error.strerror}")
    names = sorted(row["instance"] for row in rows if row.get("cell") == MASTER)
    if not names:
        raise SumError(f"{path}: no instance of {MASTER}")
    return names


# TOP DROP AT EACH PARTITION
# The voltage file holds one node for each supply pin of an instance, so a
# partition gets one figure for each net.
def drops_at_partitions(folder, net, volts, names):
    path = os.path.join(folder, "ir", f"{net}.voltage.csv")
    found = {}
    try:
        with open(path) as file:
            for row in csv.DictReader(file):
                instance = row["Instance"].replace("\\", "")
                if instance in names:
                    voltage = float(row["Voltage"])
                    drop = volts - voltage if NETS[net] == "power" else voltage
                    found[instance] = max(found.get(instance, 0.0), drop * 1000.0)
    except (OSError, KeyError, ValueError) as error:
        raise SumError(f"cannot read {path}: {error}")
    missing = [name for name in names if name not in found]
    if missing:
        raise SumError(f"{path}: no voltage for {', '.join(missing)}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column-run", required=True, help="sign-off output folder of the partition")
    parser.add_argument("--top-run", required=True, help="sign-off output folder of the top")
    parser.add_argument("--limit-pct", type=float, required=True)
    args = parser.parse_args()

    try:
        column_name, column = net_drops(args.column_run)
        top_name, top = net_drops(args.top_run)
        if column_name != MASTER:
            raise SumError(f"{args.column_run} is a run of {column_name}, not {MASTER}")
        names = partition_instances(args.top_run)
        volts = supply_volts(args.top_run, "VDD")
        if volts <= 0:
            raise SumError(f"{args.top_run}: supply of {volts} V")
        rows = []
        for net in NETS:
            at_partitions = drops_at_partitions(args.top_run, net, volts, names)
            worst_name = max(at_partitions, key=at_partitions.get)
            rows.append((net, volts, column[net][0], at_partitions[worst_name], worst_name, top[net][0]))
    except SumError as error:
        print(f"ir sum: ERROR {error}")
        return 2

    # The sum takes the top's worst drop on the net, which bounds its drop
    # at every partition feed, because the voltage file has one node for
    # each partition and not one for each feed.
    failed = False
    print(f"partition run {args.column_run}, top run {args.top_run} ({top_name})")
    print(f"{'net':5} {'partition mV':>13} {'top at partition mV':>20} {'top worst mV':>13} {'sum mV':>8} {'sum %':>7} {'limit %':>8}")
    for net, volts, partition, at_partition, worst_name, top_worst in rows:
        total = partition + top_worst
        percent = 100.0 * total / (1000.0 * volts)
        verdict = "PASS" if percent <= args.limit_pct else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{net:5} {partition:13.3f} {at_partition:20.3f} {top_worst:13.3f} {total:8.3f} {percent:7.3f} {args.limit_pct:8.2f}  {verdict}"
              f"  (top at partition: {worst_name})")
    print("ir sum: FAIL" if failed else "ir sum: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
