import re
import sys

# The functional view keeps its own arcs at I_rst_n under I_scan_mode low and
# takes the bypass view's arcs under I_scan_mode high, so the top's case
# analysis of each mode picks the arc of that mode. Where I_scan_mode is left
# free, as in the top's layout, both arcs apply.
PIN = 'pin("I_rst_n") {'
SELECT = 'pin("I_scan_mode") {'


def group_end(text, start):
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    sys.exit(f"reset arcs: unbalanced group at offset {start}")


def pin_arcs(text, name):
    start = text.find(PIN)
    if start < 0:
        sys.exit(f"reset arcs: {name} has no I_rst_n pin")
    end = group_end(text, start)
    arcs = []
    position = start + len(PIN)
    while True:
        found = text.find("timing() {", position, end)
        if found < 0:
            break
        arc_end = group_end(text, found)
        arcs.append(text[found:arc_end])
        position = arc_end
    return start, end, arcs


def conditioned(arc, condition, name):
    if "timing_type : setup_rising;" not in arc:
        kind = arc.split("timing_type : ")[1].split(";")[0] if "timing_type" in arc else "unknown"
        sys.exit(f"reset arcs: {name} has a {kind} arc at I_rst_n, only setup is expected")
    if "when :" in arc:
        sys.exit(f"reset arcs: {name} already has a condition at I_rst_n")
    return arc.replace(
        "timing_type : setup_rising;",
        f'timing_type : setup_rising;\n        when : "{condition}";\n        sdf_cond : "{condition}";',
    )


functional_path, bypass_path = sys.argv[1], sys.argv[2]
functional = open(functional_path).read()
bypass = open(bypass_path).read()
if SELECT not in functional:
    sys.exit(f"reset arcs: {functional_path} has no I_scan_mode pin")

start, end, functional_arcs = pin_arcs(functional, functional_path)
bypass_arcs = pin_arcs(bypass, bypass_path)[2]
if not functional_arcs or not bypass_arcs:
    sys.exit(f"reset arcs: {len(functional_arcs)} functional and {len(bypass_arcs)} bypass arcs at I_rst_n")

# Table templates are numbered per file, so the bypass arcs bring their own
# under a name of their own.
templates = []
for name in sorted(set(re.findall(r"_constraint\((\w+)\)", "".join(bypass_arcs)))):
    found = bypass.find(f"lu_table_template({name}) {{")
    if found < 0:
        sys.exit(f"reset arcs: {bypass_path} has no template {name}")
    template = bypass[found:group_end(bypass, found)]
    templates.append(template.replace(f"({name})", f"({name}_bypass)", 1))
    bypass_arcs = [arc.replace(f"_constraint({name})", f"_constraint({name}_bypass)") for arc in bypass_arcs]

head = functional[start:end]
body_end = head.index(functional_arcs[0])
pin = head[:body_end]
pin += "\n      ".join(conditioned(arc, "!I_scan_mode", functional_path) for arc in functional_arcs)
pin += "\n      " + "\n      ".join(conditioned(arc, "I_scan_mode", bypass_path) for arc in bypass_arcs)
pin += head[head.rindex(functional_arcs[-1]) + len(functional_arcs[-1]):]

last = functional.rfind("lu_table_template(", 0, start)
if last < 0:
    sys.exit(f"reset arcs: {functional_path} has no table template")
cut = group_end(functional, last)
merged = functional[:cut] + "".join("\n  " + template for template in templates) + functional[cut:start] + pin + functional[end:]
with open(functional_path, "w") as output:
    output.write(merged)
print(f"reset arcs: {functional_path}: {len(functional_arcs)} functional and {len(bypass_arcs)} bypass arcs at I_rst_n")
