#!/usr/bin/env python3
import argparse
import hashlib
import os
import math
import re
import subprocess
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


# BUS PLAN
PLAN = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "top", "bus_plan.tcl")
PLAN_DUMP = """
source [lindex $argv 0]
foreach {layer spacing} $::repeater_spacing {
    puts "spacing $layer $spacing"
}
foreach bus [dict keys $::bus_plan] {
    set entry [dict get $::bus_plan $bus]
    set drivers {}
    if {[dict exists $entry drivers]} {
        set drivers [dict get $entry drivers]
    }
    puts "bus $bus [dict get $entry layers] [dict get $entry length] [llength $drivers]"
    foreach driver $drivers {
        puts "driver $bus [lindex $driver 0] [lindex $driver 1]"
    }
}
"""


def bus_plan(path):
    """Planned layers, longest run and drivers of each bus, read by tclsh
    from the flow's own plan."""
    if not os.path.isfile(path):
        raise TableError(f"missing bus plan {path}")
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", path], input=PLAN_DUMP, text=True,
                                capture_output=True, timeout=60)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise TableError(f"bus plan not read: {error}")
    if result.returncode:
        raise TableError(f"bus plan not read: {result.stderr.strip()}")
    plan = {}
    spacing = {}
    for line in result.stdout.splitlines():
        fields = line.split()
        if fields[:1] == ["spacing"] and len(fields) == 3:
            spacing[fields[1]] = float(fields[2])
        elif fields[:1] == ["bus"] and len(fields) == 5:
            plan[fields[1]] = {"layers": fields[2], "length": float(fields[3]), "drivers": []}
        elif fields[:1] == ["driver"] and len(fields) == 4 and fields[1] in plan:
            plan[fields[1]]["drivers"].append((re.compile(fields[2]), re.compile(fields[3])))
        else:
            raise TableError(f"unreadable bus plan line: {line}")
    if not spacing or not plan:
        raise TableError("bus plan gives no repeater spacing or no bus")
    for bus, entry in plan.items():
        layer = entry["layers"].split("-")[0]
        if layer not in spacing:
            raise TableError(f"bus plan gives no repeater spacing on {layer} for {bus}")
        entry["repeaters"] = max(0, math.ceil(entry["length"] / spacing[layer]) - 1)
        entry["spacing"] = spacing
    return plan


# COMMIT OF THE LAYOUT
def layout_commit(def_path):
    """Commit that the final views were written from, from the stamp that
    the flow leaves beside them."""
    path = os.path.join(os.path.dirname(def_path), "commit.txt")
    lines = read(path).split("\n")
    if not re.fullmatch(r"[0-9a-f]{40}", lines[0].strip()):
        raise TableError(f"no commit in {path}")
    changed = [line.split(None, 1)[1] for line in lines[1:] if line.startswith("changed ")]
    if changed:
        raise TableError(f"the layout in {os.path.dirname(def_path)} was built with uncommitted "
                         f"changes to {', '.join(changed)}")
    return lines[0].strip()[:12]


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
    require(top, r"wrap_module\s+U_left_wrap_module\s*\([^;]*\.I_col_depth_valid\s*\(S_col_depth_valid\[0\]\)",
            "column 0's depth valid starting the wrap copy")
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
    masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(1), re.M))
    repeaters = {name for name, master in masters.items() if REPEATER.match(master)}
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
                route, passed = follow(index, nets, net_at, repeaters)
                found.setdefault((column, group_of[port.split("[")[0]]), []).append(
                    (route, passed, stages(index, nets, net_at, masters)))
    return found, nets, routed, net_at, masters, repeaters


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
    for index in set().union(*[route[0] for route in routes]) if routes else ():
        for layer, length in nets[index][1].items():
            total[layer] = total.get(layer, 0) + length
    length = sum(total.values())
    if not length:
        return "not routed"
    shares = sorted(((value / length, layer) for layer, value in total.items()), reverse=True)
    return ", ".join(f"{layer} {share:.0%}" for share, layer in shares if share >= 0.01)


def planned_runs(plan, nets, net_at, components, repeaters):
    """Every run of a planned bus in the DEF, from one of its drivers
    through repeaters to the next register: the nets and the repeaters."""
    runs = {}
    for bus, entry in plan.items():
        found = []
        for index, (pins, _) in enumerate(nets):
            for component, pin in pins:
                if component in repeaters or component == "PIN":
                    continue
                if any(inst.search(component) and pin_re.search(pin) and is_output(components.get(component), pin)
                       for inst, pin_re in entry["drivers"]):
                    route, _ = follow(index, nets, net_at, repeaters)
                    found.append((route, stages(index, nets, net_at, components)))
                    break
        runs[bus] = found
    return runs


STAGE = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_")


def stages(start, nets, net_at, masters, memo=None, open_nets=None):
    """Most buffers and inverters in series from one net to the registers
    behind it. Hold delay cells are passed through but not counted."""
    memo = {} if memo is None else memo
    open_nets = set() if open_nets is None else open_nets
    if start in memo:
        return memo[start]
    open_nets.add(start)
    most = 0
    for component, pin in nets[start][0]:
        master = masters.get(component, "")
        if pin != "A" or not REPEATER.match(master):
            continue
        for output in ("X", "Y"):
            index = net_at.get((component, output))
            if index is not None and index not in open_nets:
                count = stages(index, nets, net_at, masters, memo, open_nets)
                most = max(most, count + (1 if STAGE.match(master) else 0))
    open_nets.discard(start)
    memo[start] = most
    return most


def def_units(def_path):
    match = re.search(r"^UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", read(def_path), re.M)
    if not match:
        raise TableError(f"no UNITS in {def_path}")
    return int(match.group(1))


def is_output(master, pin):
    """Partition outputs are named O_, register outputs are Q or Q_N."""
    if master == "column_module":
        return pin.startswith("O_")
    return pin in ("Q", "Q_N")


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
            "stations": "none", "latency": "1", "direct": True, "plan": "links",
        })
    for i in range(3):
        rows.append({
            "name": f"leftward link {i + 1} to {i}",
            "ends": [(COLUMNS[i], "right_in", rf"^{COLUMNS[i + 1]}/", rf"^{COLUMNS[i]}/")],
            "stations": "none", "latency": "1", "direct": True, "plan": "links",
        })
    rows.append({
        "name": "column wrap, 3 to the wrap register file",
        "ends": [(COLUMNS[3], "right_out", rf"^{COLUMNS[3]}/", r"^U_left_wrap_module\.")],
        "stations": "none, written on arrival", "latency": "1", "direct": True, "plan": "wrap",
    })
    rows.append({
        "name": "wrap copy into column 0",
        "ends": [(COLUMNS[0], "left_in", r"^U_left_wrap_module\.", rf"^{COLUMNS[0]}/")],
        "stations": "none", "latency": "1", "plan": "wrap_copy",
    })
    station = r"^U_tile_sequencer_module\.U{i}_col_sequencer_station_block\."
    rows.append({
        "name": "load, shared, one valid per column",
        "ends": [(column, "load", station.format(i=i), rf"^{column}/") for i, column in enumerate(COLUMNS)],
        "stations": "root register, one station per column", "latency": "2 from the root",
        "plan": "load",
    })
    rows.append({
        "name": "control in (tile start, parameters, parity)",
        "ends": [(column, "control_in", station.format(i=i), rf"^{column}/") for i, column in enumerate(COLUMNS)],
        "stations": "root register, one station per column; parity is a constant",
        "latency": "2 from the root", "plan": "load",
    })
    rows.append({
        "name": "control out (perf strobes)",
        "ends": [(column, "control_out", rf"^{column}/", r"^U_stat_perf_module\.S_(read|write)_station")
                 for column in COLUMNS],
        "stations": "one strobe station", "latency": "2 to the counter", "plan": "perf",
    })
    down = station_counts["down"]
    rows.append({
        "name": "bottom-row message, shared, to the message store",
        "ends": [(column, "down", rf"^{column}/", rf"^U_msg_msgstore_module\.U{i}_col_msgstore_merge_block\.")
                 for i, column in enumerate(COLUMNS)],
        "stations": "merge station per column, " + span(down.values()) + " on the way",
        "latency": span([count + 1 for count in down.values()]) + " to the write buffer",
        "plan": "bottom_row",
    })
    depth = station_counts["depth"]
    rows.append({
        "name": "depth, shared, to the depth FIFO",
        "ends": [(column, "depth", rf"^{column}/", rf"^U_out_depth_module\.U{i}_col_depth_merge_block\."
                  + r"|^U_out_depth_module\.U_beat_cell_clkgate\."
                  + (r"|^U_left_wrap_module\." if i == 0 else ""))
                 for i, column in enumerate(COLUMNS)],
        "stations": "merge station per column, " + span(depth.values()) + " on the way; every "
                    "column's valid also opens the stations' clock gate, and column 0's starts the wrap copy",
        "latency": span([count + 1 for count in depth.values()]) + " to the FIFO",
        "plan": "depth",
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


def write(args, rows, widths, slacks, found_layers, nets, routed, through, plan, runs, commit, units):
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
        "The planned layers and repeaters come from the flow's bus plan",
        "(``flow/top/bus_plan.tcl``): the layer pair that the router holds the",
        "bus to, and the repeaters that its longest run between registers needs",
        "at the planned spacing. The routed column gives the layers of the runs",
        "of the bus from the drivers that the plan names (partition pins or",
        "registers) to the next register, and the median and the largest number",
        "of buffers and inverters in series on the runs that are longer than the",
        "planned spacing. Rows that the plan does not hold use their own nets.",
        "",
        "The generator fails where the worst flat path of a bus does not start and",
        "end at the registers that the RTL places there, where an input has",
        "changed since the flat timing run, or where the layout was built with",
        "uncommitted changes.",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - bus",
        "     - width",
        "     - layers",
        "     - planned layers, repeaters",
        "     - routed on the planned runs",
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
            buffered = sum(1 for _, passed, _ in routes if passed)
            stations_text += f", {buffered} of {len(routes)} bits through top-level repeaters"
        setup = worst(slacks, row["ends"], "setup", "slow")
        hold = worst(slacks, row["ends"], "hold", "fast")
        pins = {f"{column}/{port}" for column, group, _, _ in row["ends"] for port in GROUPS[group]}
        crossing = sorted(f"{a} to {b}" for a, b in through if any(p.endswith("/" + a) for p in pins))
        if row["plan"] not in plan:
            raise TableError(f"no entry {row['plan']} in the bus plan for {row['name']}")
        entry = plan[row["plan"]]
        planned_runs_found = runs[row["plan"]] if entry["drivers"] else [(route, count) for route, _, count in routes]
        # Repeaters are counted on the runs long enough to need one.
        reach = min(spacing for spacing in entry["spacing"].values())
        counts = sorted(count for route, count in planned_runs_found
                        if sum(sum(nets[index][1].values()) for index in route) / units >= reach)
        typical = counts[len(counts) // 2] if counts else 0
        most = counts[-1] if counts else 0
        lines += [
            f"   * - {row['name']}",
            f"     - {width}",
            f"     - {layer_text(routes, nets)}",
            f"     - {entry['layers']}, {entry['repeaters']}",
            f"     - {layer_text(planned_runs_found, nets)}; {typical} repeaters, at most {most}",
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
        f"The layouts were built from commit ``{commit}``.",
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
        found_layers, nets, routed, net_at, masters, repeaters = layers(args.def_path)
        units = def_units(args.def_path)
        plan = bus_plan(PLAN)
        runs = planned_runs(plan, nets, net_at, masters, repeaters)
        for bus, entry in plan.items():
            if entry["drivers"] and not runs[bus]:
                raise TableError(f"no net of the planned bus {bus} in {args.def_path}")
        commit = layout_commit(args.def_path)
        slacks = bus_slacks(args.timing)
        for key in [(column, group) for column in COLUMNS for group in GROUPS]:
            if key in UNUSED:
                continue
            for check, corner in [("setup", "slow"), ("hold", "fast")]:
                if (check, corner) + key not in slacks:
                    raise TableError(f"no {check} path at {corner} through {key[0]} {key[1]}")
        write(args, rows, widths, slacks, found_layers, nets, routed, through, plan, runs, commit, units)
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
