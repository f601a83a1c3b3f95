#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import sys

COLUMNS = [f"U{i}_col_column_module" for i in range(4)]

# PORT GROUPS OF THE PARTITION
GROUPS = {
    "left_in": ["I_left_valid", "I_left_row", "I_left_msg"],
    "left_out": ["O_left_valid", "O_left_row", "O_left_msg"],
    "right_in": ["I_right_valid", "I_right_row", "I_right_msg"],
    "right_out": ["O_right_valid", "O_right_row", "O_right_msg"],
    "load": ["I_load_valid", "I_load_kind", "I_load_row", "I_load_data"],
    "control_in": ["I_tile_start", "I_column_odd", "I_cfg_slope", "I_cfg_trunc"],
    "control_out": ["O_perf_read", "O_perf_write"],
    "down": ["O_down_valid", "O_down_msg"],
    "depth": ["O_depth_valid", "O_depth_data"],
}

# Groups that have no timed path by design: column 0's leftward output is
# open, column 3's rightward input is tied to zero.
UNUSED = {(COLUMNS[0], "left_out"), (COLUMNS[3], "right_in")}

MODES = ["func", "shift"]


class TableError(Exception):
    pass


def read(path):
    if not os.path.isfile(path):
        raise TableError(f"missing input {path}")
    with open(path) as file:
        return file.read()


def digest(path):
    if not os.path.isfile(path):
        raise TableError(f"missing input {path}")
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]


def require(text, pattern, what):
    if not re.search(pattern, text, re.S):
        raise TableError(f"RTL no longer shows {what}")


# WIDTHS
def port_widths(rtl):
    text = read(os.path.join(rtl, "column_module.sv"))
    widths = {}
    for match in re.finditer(r"\b(input|output)\s+logic\s*(\[(\d+):(\d+)\])?\s*(\w+)", text):
        high, low = match.group(3), match.group(4)
        widths[match.group(5)] = abs(int(high) - int(low)) + 1 if high else 1
    for ports in GROUPS.values():
        for port in ports:
            if port not in widths:
                raise TableError(f"no port {port} in column_module.sv")
    return widths


# STATIONS
def merge_chain(text, block, own):
    """Stations passed by each column's word, counted from its own station
    to the end of the chain."""
    stations = {}
    upstream = {}
    pattern = rf"{block}\s*#\(\s*\.C_INDEX\s*\(2'd(\d)\)\s*\)\s*(U\d_col_{block})\s*\((.*?)\);"
    for match in re.finditer(pattern, text, re.S):
        body = match.group(3)
        own_index = re.search(rf"\.I_own_valid\s*\({own}\[(\d)\]\)", body)
        up = re.search(r"\.I_up_valid\s*\((?:S_chain_valid\[(\d)\]|1'b0)\)", body)
        out = re.search(r"\.O_valid\s*\(S_chain_valid\[(\d)\]\)", body)
        if not (own_index and up and out):
            raise TableError(f"unreadable instance {match.group(2)}")
        stations[int(out.group(1))] = int(own_index.group(1))
        if up.group(1) is not None:
            upstream[int(up.group(1))] = int(out.group(1))
    if sorted(stations.values()) != [0, 1, 2, 3]:
        raise TableError(f"{block}: expected one station per column, found {len(stations)}")
    counts = {}
    for chain, column in stations.items():
        count = 1
        while chain in upstream:
            chain = upstream[chain]
            count += 1
        counts[column] = count
    return counts


def stations(rtl):
    top = read(os.path.join(rtl, "castlegar_bpe_top.sv"))
    sequencer = read(os.path.join(rtl, "sequencer_module.sv"))
    wrap = read(os.path.join(rtl, "wrap_module.sv"))
    perf = read(os.path.join(rtl, "perf_module.sv"))
    depth = read(os.path.join(rtl, "depth_module.sv"))
    store = read(os.path.join(rtl, "msgstore_module.sv"))

    require(top, r"assign\s+S_col_left_msg\[3:1\]\s*=\s*S_out_right_msg\[2:0\]", "the rightward links as wires")
    require(top, r"assign\s+S_col_right_msg\s*=\s*\{64'd0,\s*S_out_left_msg\[3:1\]\}", "the leftward links as wires")
    require(top, r"\.I_wrap_msg\s*\(S_out_right_msg\[3\]\)", "column 3 feeding the wrap")
    require(wrap, r"S_word\s*<=\s*I_wrap_msg\s*;", "the wrap written from its input")
    require(wrap, r"O_left_msg\s*<=\s*A_wrap_msg\[", "the wrap copy from a register")
    require(top, r"\.O_left_msg\s*\(S_col_left_msg\[0\]\)", "the wrap copy into column 0")
    require(sequencer, r"S_root_data\s*<=", "the load-bus root register")
    stations_found = re.findall(r"sequencer_station_block\s+(U\d)_col_sequencer_station_block", sequencer)
    if sorted(stations_found) != ["U0", "U1", "U2", "U3"]:
        raise TableError("expected one control and load station per column")
    require(perf, r"S_read_station\s*<=\s*I_col_perf_read\s*;", "the read strobe station")
    require(perf, r"S_write_station\s*<=\s*\{I_wrap_write,\s*I_col_perf_write\}\s*;", "the write strobe station")
    if len(re.findall(r"\.I_column_odd\s*\(1'b[01]\)", top)) != 4:
        raise TableError("RTL no longer ties the column parity to a constant")

    return {
        "depth": merge_chain(depth, "depth_merge_block", "I_col_depth_valid"),
        "down": merge_chain(store, "msgstore_merge_block", "I_col_down_valid"),
    }


# FEEDTHROUGHS
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")


def feedthroughs(netlist):
    """Input ports that reach an output port through repeaters alone."""
    text = read(netlist)
    module = re.search(r"module\s+column_module\s*\((.*?)endmodule", text, re.S)
    if not module:
        raise TableError(f"no module column_module in {netlist}")
    body = module.group(1)
    inputs = set(re.findall(r"^\s*input\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M))
    outputs = set(re.findall(r"^\s*output\s+(?:\[\d+:\d+\]\s*)?(\w+)\s*;", body, re.M))
    if not inputs or not outputs:
        raise TableError(f"no ports read from {netlist}")
    drives = {}
    for cell, pins in re.findall(r"^\s*(sky130_fd_sc_hd__\w+)\s+\S+\s*\((.*?)\);", body, re.M | re.S):
        if not REPEATER.match(cell):
            continue
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*(\S+?)\s*\)", pins))
        source = connections.get("A")
        sink = connections.get("X", connections.get("Y"))
        if source and sink:
            drives.setdefault(source.lstrip("\\"), set()).add(sink.lstrip("\\"))
    for left, right in re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+?)\s*;", body, re.M):
        drives.setdefault(right.lstrip("\\"), set()).add(left.lstrip("\\"))
    found = set()
    for start in [net for net in drives if base(net) in inputs]:
        seen = {start}
        front = [start]
        while front:
            net = front.pop()
            for sink in drives.get(net, ()):
                if base(sink) in outputs:
                    found.add((base(start), base(sink)))
                if sink not in seen:
                    seen.add(sink)
                    front.append(sink)
    return found


def base(net):
    return net.lstrip("\\").split("[")[0]


# LAYERS
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")


def wire_lengths(statement):
    """Wire length per layer of one DEF net, in database units."""
    lengths = {}
    for piece in re.split(r"\b(?:ROUTED|NEW)\s+", statement)[1:]:
        layer = piece.split()[0]
        points = []
        for x, y in POINT.findall(piece.split("RECT")[0]):
            last = points[-1] if points else (0, 0)
            points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
        length = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
        lengths[layer] = lengths.get(layer, 0) + length
    return lengths


def layers(def_path):
    """The top's nets of each partition port group, followed through
    repeaters to the registers at both ends: wire length per layer and the
    number of repeaters, by net and by column and group."""
    text = read(def_path)
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not components or not section:
        raise TableError(f"no COMPONENTS or NETS section in {def_path}")
    repeaters = {name for name, master in re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M)
                 if REPEATER.match(master)}
    nets = []
    net_at = {}
    for statement in section.group(1).split(";"):
        head = statement.split("+")[0]
        pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
        if not pins:
            continue
        for pin in pins:
            net_at[pin] = len(nets)
        nets.append((pins, wire_lengths(statement)))
    routed = sum(1 for _, lengths in nets if lengths)
    group_of = {port: group for group, ports in GROUPS.items() for port in ports}
    found = {}
    for index, (pins, _) in enumerate(nets):
        for column, port in pins:
            if column in COLUMNS and port.split("[")[0] in group_of:
                found.setdefault((column, group_of[port.split("[")[0]]), []).append(follow(index, nets, net_at, repeaters))
    return found, nets, routed


def follow(start, nets, net_at, repeaters):
    """Nets joined to one net through repeaters, and the repeaters passed."""
    seen = {start}
    front = [start]
    passed = set()
    while front:
        pins, _ = nets[front.pop()]
        for component, pin in pins:
            if component not in repeaters:
                continue
            passed.add(component)
            for other in ("A", "X", "Y"):
                index = net_at.get((component, other))
                if index is not None and index not in seen:
                    seen.add(index)
                    front.append(index)
    return frozenset(seen), len(passed)


def layer_text(routes, nets):
    """Layers that carry at least 1% of the wire length, with their share."""
    total = {}
    for index in set().union(*[route for route, _ in routes]) if routes else ():
        for layer, length in nets[index][1].items():
            total[layer] = total.get(layer, 0) + length
    length = sum(total.values())
    if not length:
        return "not routed"
    shares = sorted(((value / length, layer) for layer, value in total.items()), reverse=True)
    return ", ".join(f"{layer} {share:.0%}" for share, layer in shares if share >= 0.01)


# FLAT TIMING
def bus_slacks(folder):
    slacks = {}
    for mode in MODES:
        for corner in ["slow", "fast"]:
            path = os.path.join(folder, f"timing.{mode}.{corner}.log")
            lines = [line.split() for line in read(path).splitlines() if line.startswith("BUS ")]
            if not lines:
                raise TableError(f"no bus lines in {path}")
            for fields in lines:
                if len(fields) == 7 and fields[6] == "none":
                    continue
                if len(fields) != 9:
                    raise TableError(f"unreadable line in {path}: {' '.join(fields)}")
                _, line_mode, line_corner, check, column, group, slack, start, end = fields
                key = (check, line_corner, column, group)
                entry = (float(slack), line_mode, start, end)
                if key not in slacks or entry[0] < slacks[key][0]:
                    slacks[key] = entry
    return slacks


# BUSES
def buses(station_counts):
    """Rows of the table: name, partition port groups with the regex that the
    register across the boundary must match, stations and latency."""
    rows = []
    for i in range(3):
        rows.append({
            "name": f"rightward link {i} to {i + 1}",
            "ends": [(COLUMNS[i + 1], "left_in", rf"^{COLUMNS[i]}/", rf"^{COLUMNS[i + 1]}/")],
            "stations": "none", "latency": "1", "direct": True,
        })
    for i in range(3):
        rows.append({
            "name": f"leftward link {i + 1} to {i}",
            "ends": [(COLUMNS[i], "right_in", rf"^{COLUMNS[i + 1]}/", rf"^{COLUMNS[i]}/")],
            "stations": "none", "latency": "1", "direct": True,
        })
    rows.append({
        "name": "column wrap, 3 to the wrap register file",
        "ends": [(COLUMNS[3], "right_out", rf"^{COLUMNS[3]}/", r"^U_left_wrap_module\.")],
        "stations": "none, written on arrival", "latency": "1", "direct": True,
    })
    rows.append({
        "name": "wrap copy into column 0",
        "ends": [(COLUMNS[0], "left_in", r"^U_left_wrap_module\.", rf"^{COLUMNS[0]}/")],
        "stations": "none", "latency": "1",
    })
    station = r"^U_tile_sequencer_module\.U{i}_col_sequencer_station_block\."
    rows.append({
        "name": "load, shared, one valid per column",
        "ends": [(column, "load", station.format(i=i), rf"^{column}/") for i, column in enumerate(COLUMNS)],
        "stations": "root register, one station per column", "latency": "2 from the root",
    })
    rows.append({
        "name": "control in (tile start, parameters, parity)",
        "ends": [(column, "control_in", station.format(i=i), rf"^{column}/") for i, column in enumerate(COLUMNS)],
        "stations": "root register, one station per column; parity is a constant",
        "latency": "2 from the root",
    })
    rows.append({
        "name": "control out (perf strobes)",
        "ends": [(column, "control_out", rf"^{column}/", r"^U_stat_perf_module\.S_(read|write)_station")
                 for column in COLUMNS],
        "stations": "one strobe station", "latency": "2 to the counter",
    })
    down = station_counts["down"]
    rows.append({
        "name": "bottom-row message, shared, to the message store",
        "ends": [(column, "down", rf"^{column}/", rf"^U_msg_msgstore_module\.U{i}_col_msgstore_merge_block\.")
                 for i, column in enumerate(COLUMNS)],
        "stations": "merge station per column, " + span(down.values()) + " on the way",
        "latency": span([count + 1 for count in down.values()]) + " to the write buffer",
    })
    depth = station_counts["depth"]
    rows.append({
        "name": "depth, shared, to the depth FIFO",
        "ends": [(column, "depth", rf"^{column}/", rf"^U_out_depth_module\.U{i}_col_depth_merge_block\.")
                 for i, column in enumerate(COLUMNS)],
        "stations": "merge station per column, " + span(depth.values()) + " on the way",
        "latency": span([count + 1 for count in depth.values()]) + " to the FIFO",
    })
    return rows


def span(values):
    values = sorted(set(values))
    return str(values[0]) if len(values) == 1 else f"{values[0]} to {values[-1]}"


def worst(slacks, ends, check, corner):
    """Worst slack of a row over its copies and both modes, after holding
    each copy's worst path to the registers that the RTL places at its ends."""
    best = None
    for column, group, start, end in ends:
        key = (check, corner, column, group)
        if key not in slacks:
            raise TableError(f"no {check} path at {corner} through {column} {group}")
        slack, mode, startpoint, endpoint = slacks[key]
        if not re.search(start, startpoint) or not re.search(end, endpoint):
            raise TableError(f"{column} {group}: worst {check} path {startpoint} -> {endpoint} "
                             "does not join the registers that the RTL places there")
        if best is None or slack < best[0]:
            best = (slack, mode, column)
    return best


# TABLE
def cell(text):
    return text.replace("\n", " ")


def write(args, rows, widths, slacks, found_layers, nets, routed, through):
    lines = [
        ".. Generated by scripts/bus_table.py (make bus-table). Edit the generator,",
        "   not this file.",
        "",
        "Bus table",
        "=========",
        "",
        "Every bus between the four ``column_module`` copies and the top level is",
        "listed below. Width is counted at the partition pins of one copy. The",
        "layers are the share of wire length on each layer, over the top's nets",
        "from the sending register to the receiving one, followed through",
        "repeaters. The slack is the worst flat slack over the copies that the bus",
        "reaches and over both modes, setup at ss_100C_1v60 and hold at",
        "ff_n40C_1v95, with extracted parasitics of both levels.",
        "",
        "Latency counts the cycles from the sending register to the receiving",
        "register, and a station is a top-level register between the two. Every",
        "partition port is registered beside its pin, so a link between",
        "neighbours takes one cycle with no station. A feedthrough is a partition",
        "input that reaches an output through repeaters alone.",
        "",
        "The generator fails where the worst flat path of a bus does not start and",
        "end at the registers that the RTL places there, or where an input has",
        "changed since the flat timing run.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bus",
        "     - width",
        "     - layers",
        "     - stations",
        "     - feedthroughs",
        "     - latency (cycles)",
        "     - setup at ss (ns)",
        "     - hold at ff (ns)",
    ]
    for row in rows:
        groups = {group for _, group, _, _ in row["ends"]}
        width = sum(widths[port] for group in groups for port in GROUPS[group])
        routes = [route for key in [(column, group) for column, group, _, _ in row["ends"]]
                  for route in found_layers.get(key, [])]
        stations_text = row["stations"]
        if row.get("direct"):
            buffered = sum(1 for _, passed in routes if passed)
            stations_text += f", {buffered} of {len(routes)} bits through top-level repeaters"
        setup = worst(slacks, row["ends"], "setup", "slow")
        hold = worst(slacks, row["ends"], "hold", "fast")
        pins = {f"{column}/{port}" for column, group, _, _ in row["ends"] for port in GROUPS[group]}
        crossing = sorted(f"{a} to {b}" for a, b in through if any(p.endswith("/" + a) for p in pins))
        lines += [
            f"   * - {row['name']}",
            f"     - {width}",
            f"     - {layer_text(routes, nets)}",
            f"     - {stations_text}",
            f"     - {', '.join(crossing) if crossing else 'none'}",
            f"     - {row['latency']}",
            f"     - {setup[0]:.3f}",
            f"     - {hold[0]:.3f}",
        ]
    inputs = read(os.path.join(args.timing, "inputs.timing.sha256")).split()
    if not inputs or len(inputs) % 2:
        raise TableError(f"unreadable {os.path.join(args.timing, 'inputs.timing.sha256')}")
    lines += [
        "",
        "Run",
        "---",
        "",
        f"The slack comes from ``make flat-timing`` with its logs in ``{args.timing}``, the",
        f"layers from ``{args.def_path}`` ({routed} routed nets) and the",
        f"feedthroughs from ``{args.column_netlist}``. The inputs of that run were",
        "(SHA-256, first 12 digits):",
        "",
    ]
    for checksum, path in zip(inputs[::2], inputs[1::2]):
        if digest(path) != checksum[:12]:
            raise TableError(f"{path} changed since the flat timing run")
        lines.append(f"* ``{path}``: {checksum[:12]}")
    if args.def_path not in inputs[1::2]:
        lines.append(f"* ``{args.def_path}``: {digest(args.def_path)}, not hashed by that run")
    if not routed:
        lines += ["", "The DEF carries no wires, so no layer is given."]
    if "estimate" in os.path.normpath(args.timing).split(os.sep):
        lines += ["", "These slacks rest on estimated parasitics of saved stages, not on extraction,",
                  "and are estimates."]
    with open(args.output, "w") as file:
        file.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--column-netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--timing", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    try:
        widths = port_widths(args.rtl)
        rows = buses(stations(args.rtl))
        through = feedthroughs(args.column_netlist)
        found_layers, nets, routed = layers(args.def_path)
        slacks = bus_slacks(args.timing)
        for key in [(column, group) for column in COLUMNS for group in GROUPS]:
            if key in UNUSED:
                continue
            for check, corner in [("setup", "slow"), ("hold", "fast")]:
                if (check, corner) + key not in slacks:
                    raise TableError(f"no {check} path at {corner} through {key[0]} {key[1]}")
        write(args, rows, widths, slacks, found_layers, nets, routed, through)
    except TableError as error:
        print(f"FAIL bus table: {error}")
        return 1
    print(f"wrote {args.output}: {len(rows)} buses, {routed} routed nets in the DEF")
    if through:
        for source, sink in sorted(through):
            print(f"FAIL feedthrough {source} to {sink}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
