#!/usr/bin/env python3
import argparse
import re
import sys

NETS = ["VDD", "VSS"]
MASTER = "column_module"
BEGIN = "# POWER FEEDS"
END = "# END OF POWER FEEDS"


class FeedError(Exception):
    pass


# DEF READING
# Only the sections that the feeds need are read: units, die, vias,
# components and the special nets. Any statement of a special net that is
# not a plain wire or via stops the script rather than being skipped.
def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise FeedError(f"{path}: no {name} section")
    return match.group(1)


def read_def(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise FeedError(f"cannot read {path}: {error.strerror}")

    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*;", text, re.M)
    if not units or not die:
        raise FeedError(f"{path}: no UNITS or DIEAREA line")
    layout = {
        "path": path,
        "dbu": int(units.group(1)),
        "die": tuple(int(value) for value in die.groups()),
        "via_layers": {},
        "components": [],
        "wires": {},
        "vias": {},
    }

    vias = section(text, "VIAS", path) if re.search(r"^VIAS\s", text, re.M) else ""
    for name, layers in re.findall(r"-\s+(\S+)\s[^;]*?\+ LAYERS (\S+ \S+ \S+)", vias):
        bottom, _, top = layers.split()
        layout["via_layers"][name] = (bottom, top)

    placed = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for statement in section(text, "COMPONENTS", path).split(";"):
        match = placed.search(statement)
        if match and match.group(2) == MASTER:
            name, _, x, y, orientation = match.groups()
            layout["components"].append((name, int(x), int(y), orientation))

    for statement in section(text, "SPECIALNETS", path).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        net = statement.split()[1]
        wires, vias = read_routing(statement, path, net, layout["via_layers"])
        layout["wires"][net] = wires
        layout["vias"][net] = vias
    return layout


def read_routing(statement, path, net, via_layers):
    wires = []
    vias = []
    parts = re.split(r"\+ ROUTED |\bNEW ", statement)
    for part in parts[1:]:
        tokens = part.replace("(", " ( ").replace(")", " ) ").split()
        layer, width = tokens[0], int(tokens[1])
        index = 2
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token == "+":
                if tokens[index + 1] not in ("SHAPE", "MASK"):
                    raise FeedError(f"{path}: net {net}: unsupported '+ {tokens[index + 1]}' in {part.strip()[:60]}")
                index += 3
            elif token == "(":
                x, y = tokens[index + 1], tokens[index + 2]
                if tokens[index + 3] != ")":
                    raise FeedError(f"{path}: net {net}: unread point in {part.strip()[:60]}")
                last = points[-1] if points else (None, None)
                x = last[0] if x == "*" else int(x)
                y = last[1] if y == "*" else int(y)
                if x is None or y is None:
                    raise FeedError(f"{path}: net {net}: '*' with no earlier point")
                points.append((x, y))
                index += 4
            elif token in via_layers:
                if not points:
                    raise FeedError(f"{path}: net {net}: via {token} with no point")
                vias.append((via_layers[token], points[-1][0], points[-1][1]))
                index += 1
            else:
                raise FeedError(f"{path}: net {net}: unread token '{token}' in {part.strip()[:60]}")
        if width > 0:
            if len(points) != 2:
                raise FeedError(f"{path}: net {net}: {layer} wire with {len(points)} points")
            (x0, y0), (x1, y1) = points
            wires.append((layer, width, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return wires, vias


# PARTITION FEEDS
# The top's met4-to-met5 vias inside each placement, moved into the
# partition's own coordinates. Each must land on one of the partition's met4
# straps of the same net.
def to_local(x, y, place, size):
    _, origin_x, origin_y, orientation = place
    width, height = size
    dx, dy = x - origin_x, y - origin_y
    if orientation == "N":
        return dx, dy
    if orientation == "S":
        return width - dx, height - dy
    if orientation == "FN":
        return width - dx, dy
    if orientation == "FS":
        return dx, height - dy
    raise FeedError(f"{place[0]}: orientation {orientation} turns the straps, so feeds are not derived for it")


def column_feeds(column, top):
    x0, y0, x1, y1 = column["die"]
    size = (x1 - x0, y1 - y0)
    if not top["components"]:
        raise FeedError(f"{top['path']}: no instance of {MASTER}")
    feeds = {}
    for net in NETS:
        straps = [wire for wire in column["wires"].get(net, []) if wire[0] == "met4"]
        if not straps:
            raise FeedError(f"{column['path']}: no met4 straps on {net}")
        per_place = {}
        for place in top["components"]:
            points = []
            for layers, x, y in top["vias"].get(net, []):
                if set(layers) != {"met4", "met5"}:
                    continue
                local_x, local_y = to_local(x, y, place, size)
                if not (0 < local_x < size[0] and 0 < local_y < size[1]):
                    continue
                landed = any(strap_x0 <= local_x <= strap_x1 and strap_y0 <= local_y <= strap_y1
                             for _, _, strap_x0, strap_y0, strap_x1, strap_y1 in straps)
                if not landed:
                    raise FeedError(f"{place[0]}: {net} via at ({x}, {y}) misses the partition's met4 straps")
                points.append(("met4", local_x, local_y))
            if not points:
                raise FeedError(f"{place[0]}: no met5 via onto its {net} straps")
            per_place[place[0]] = sorted(points)
        first_name, first = next(iter(per_place.items()))
        for name, points in per_place.items():
            if points != first:
                raise FeedError(
                    f"{net}: {name} is fed at {len(points)} points and {first_name} at {len(first)}, "
                    "or at other places, so each placement needs its own IR run")
        feeds[net] = first
        print(f"column_module {net}: {len(first)} feeds, the same in {', '.join(per_place)}")
    return feeds


# TOP FEEDS
# Ends of met4 and met5 straps that reach the edge of the grid, where the
# chip's ring meets them. A strap that stops at a macro is fed through the
# grid only.
def top_feeds(top):
    feeds = {}
    for net in NETS:
        straps = [wire for wire in top["wires"].get(net, []) if wire[0] in ("met4", "met5")]
        if not straps:
            raise FeedError(f"{top['path']}: no met4 or met5 straps on {net}")
        west = min(wire[2] for wire in straps)
        south = min(wire[3] for wire in straps)
        east = max(wire[4] for wire in straps)
        north = max(wire[5] for wire in straps)
        points = []
        counts = {"met4": 0, "met5": 0}
        for layer, width, x0, y0, x1, y1 in straps:
            reach = width // 2
            if y0 == y1:
                ends = [(x0 + reach, y0, x0 - west), (x1 - reach, y0, east - x1)]
            elif x0 == x1:
                ends = [(x0, y0 + reach, y0 - south), (x0, y1 - reach, north - y1)]
            else:
                raise FeedError(f"{top['path']}: {net} {layer} strap is neither horizontal nor vertical")
            for x, y, gap in ends:
                if gap <= reach:
                    points.append((layer, x, y))
                    counts[layer] += 1
        feeds[net] = sorted(points)
        print(f"castlegar_bpe_top {net}: {counts['met5']} met5 and {counts['met4']} met4 strap ends on the edge")
    return feeds


# CONFIGURATION BLOCK
def block(feeds, dbu, what):
    lines = [
        BEGIN,
        "# Generated by scripts/power_feeds.py from the routed layouts (make power-feeds).",
        f"# Feed points are {what}.",
        "[power]",
    ]
    for net in NETS:
        lines.append(f"sources.{net} = [")
        points = [f'["{layer}", {x / dbu:.3f}, {y / dbu:.3f}]' for layer, x, y in feeds[net]]
        for start in range(0, len(points), 4):
            lines.append("    " + ", ".join(points[start:start + 4]) + ",")
        lines.append("]")
    lines.append(END)
    return "\n".join(lines) + "\n"


def split_config(path):
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        raise FeedError(f"cannot read {path}: {error.strerror}")
    start = text.find(BEGIN + "\n")
    stop = text.find(END + "\n")
    if start < 0 or stop < start:
        return text, None, ""
    stop += len(END) + 1
    return text[:start], text[start:stop], text[stop:]


def update(path, generated, write):
    head, current, tail = split_config(path)
    if current == generated:
        print(f"{path}: feeds up to date")
        return True
    if write:
        if current is None:
            head = head.rstrip("\n") + "\n\n"
        with open(path, "w") as file:
            file.write(head + generated + tail)
        print(f"{path}: feeds written")
        return True
    if current is None:
        print(f"{path}: no generated feed block")
        return False
    old = current.splitlines()
    new = generated.splitlines()
    for number, (old_line, new_line) in enumerate(zip(old, new)):
        if old_line != new_line:
            print(f"{path}: line {number + 1} of the feed block differs from the layout")
            print(f"  committed: {old_line.strip()}")
            print(f"  derived:   {new_line.strip()}")
            break
    else:
        print(f"{path}: the feed block has {len(old)} lines, the layout gives {len(new)}")
    return False


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--column-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--column-config", required=True)
    parser.add_argument("--top-config", required=True)
    parser.add_argument("--write", action="store_true", help="rewrite the feed blocks instead of comparing them")
    args = parser.parse_args()

    try:
        column = read_def(args.column_def)
        top = read_def(args.top_def)
        if column["dbu"] != top["dbu"]:
            raise FeedError("the two layouts have different database units")
        column_block = block(column_feeds(column, top), column["dbu"],
                             "the vias from the top's met5 straps onto the met4 straps, the same in all four placements")
        top_block = block(top_feeds(top), top["dbu"],
                          "the ends of the met4 and met5 straps at the edge of the grid, where the chip's ring meets them")
        matched = update(args.column_config, column_block, args.write)
        matched = update(args.top_config, top_block, args.write) and matched
    except FeedError as error:
        print(f"power feeds: ERROR {error}")
        return 2
    if not matched:
        print("power feeds: FAIL, run make power-feeds and commit the configurations")
        return 1
    print("power feeds: PASS" if not args.write else "power feeds: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
