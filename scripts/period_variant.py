#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

parser = argparse.ArgumentParser(description="Write a design description and a sign-off configuration "
                                 "whose first clock runs at another period.")
parser.add_argument("--config", required=True, help="committed sign-off configuration")
parser.add_argument("--period-ns", required=True, type=float)
parser.add_argument("--out", required=True, help="folder for the written files")
args = parser.parse_args()

# DESIGN DESCRIPTION
with open(args.config) as handle:
    config = handle.read()
match = re.search(r'^design\s*=\s*"([^"]+)"\s*$', config, re.MULTILINE)
if not match:
    sys.exit(f"{args.config}: no design line")
with open(match.group(1)) as handle:
    design = json.load(handle)

clock = design["clocks"][0]
if clock["period_ns"] != clock["target_ns"]:
    sys.exit(f"{match.group(1)}: {clock['port']} has period {clock['period_ns']} and target {clock['target_ns']}")
clock["period_ns"] = args.period_ns
clock["target_ns"] = args.period_ns

os.makedirs(args.out, exist_ok=True)
name = os.path.splitext(os.path.basename(args.config))[0]
design_path = os.path.join(args.out, f"{name}.json")
with open(design_path, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")

# SIGN-OFF CONFIGURATION
# The file keeps its name, so that the configuration keeps its name and its pending rows.
config = config[:match.start(1)] + design_path + config[match.end(1):]
with open(os.path.join(args.out, f"{name}.toml"), "w") as handle:
    handle.write(config)
print(f"{name}: {clock['port']} at {args.period_ns} ns in {args.out}")
