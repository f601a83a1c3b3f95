import argparse
import re

from def_nets import Design, Shapes, close, lef_vias, lef_widths, split_statement, strip_end, wiring_paths


def read_touched(path):
    touched = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            touched[words[1]] = (words[0], words[5:])
    return touched


def read_branches(path):
    branches = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 7:
                branches[words[0]] = (words[1], words[2], tuple(int(value) for value in words[3:]))
            elif words:
                raise SystemExit(f"FAIL unparsed branch line: {line.strip()}")
    return branches


def overlaps(box, rect):
    return box[0] <= rect[2] and rect[0] <= box[2] and box[1] <= rect[3] and rect[1] <= box[3]


def check_violations(path, branches):
    """Fails on every routing violation but those that the held anchor wire
    causes in the scratch session alone: a branch touching its own net, and
    the minimum area of that net's pads where its anchor wire was left out."""
    parents = {branch: parent for branch, (parent, _, _) in branches.items()}
    anchors = {parent: (layer, rect) for parent, layer, rect in branches.values()}
    with open(path) as handle:
        text = handle.read()
    kept = 0
    real = []
    for block in text.split("violation type: ")[1:]:
        kind = block.split("\n")[0].strip()
        sources = re.search(r"srcs: (.*)", block)
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", block)
        if not sources or not box:
            raise SystemExit(f"FAIL unparsed violation: {block[:120]}")
        nets = [source[4:] for source in sources.group(1).split() if source.startswith("net:")]
        layer = box.group(5)
        bbox = tuple(int(round(float(value) * 1000)) for value in box.groups()[:4])
        if kind == "Short" and len(nets) == 2 and parents.get(nets[0]) == nets[1]:
            kept += 1
            continue
        if kind == "Short" and len(nets) == 2 and parents.get(nets[1]) == nets[0]:
            kept += 1
            continue
        if kind == "Min Area" and len(nets) == 1 and nets[0] in anchors:
            anchor_layer, rect = anchors[nets[0]]
            if layer == anchor_layer and overlaps(bbox, rect):
                kept += 1
                continue
        real.append(f"{kind} on {layer} at {box.group(1)} {box.group(2)}: {' '.join(nets)}")
    return kept, real


def inside_anchor(line, layer, anchor, widths, vias):
    """A branch wire that lies wholly on the wire that it joins, which the
    router draws along the block pin of the scratch session."""
    tokens = wiring_paths([line])[0]
    if tokens[0] != layer or any(token in vias or token == "RECT" for token in tokens):
        return False
    shapes = Shapes(widths, vias)
    shapes.add_path(tokens, {})
    return bool(shapes.rects) and all(
        x1 >= anchor[0] and y1 >= anchor[1] and x2 <= anchor[2] and y2 <= anchor[3]
        for _, x1, y1, x2, y2 in shapes.rects)


def wiring_of(statement):
    return strip_end(split_statement(statement)[1])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--edited", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--branches", required=True)
    parser.add_argument("--violations", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    touched = read_touched(args.touched)
    branches = read_branches(args.branches)
    branch_of = {parent: branch for branch, (parent, _, _) in branches.items()}
    kept, real = check_violations(args.violations, branches)
    if real:
        for line in real[:20]:
            print(f"FAIL routing violation {line}")
        raise SystemExit(f"FAIL {len(real)} routing violations after the scratch route")
    print(f"scratch route: no violation but {kept} at the held anchor wires of the branches")

    edited = Design(args.edited)
    routed = Design(args.routed)
    vias = lef_vias(args.tech_lef)
    for design in (edited, routed):
        vias.update(design.vias)
    widths = {layer: int(round(width * 1000)) for layer, width in lef_widths(args.tech_lef).items()}

    nets = edited.sections["NETS"]
    statements = []
    trimmed = 0
    rewired = 0
    for name in nets["order"]:
        lines = nets["text"][name]
        if name not in touched:
            statements.append(lines)
            continue
        kind, new_pins = touched[name]
        header, wiring = split_statement(lines)
        source = branch_of[name] if kind == "extended" else name
        if source not in routed.sections["NETS"]["text"]:
            raise SystemExit(f"FAIL {source} is not in the routed scratch DEF")
        added = wiring_of(routed.sections["NETS"]["text"][source])
        pins = len(re.findall(r"\( ", " ".join(header)))
        if not added and pins > 1:
            raise SystemExit(f"FAIL {kind} net {name} got no wiring")
        if kind == "extended":
            added = [re.sub(r"^(\s*)\+ ROUTED ", r"\1NEW ", line) for line in added]
            anchor_layer, anchor = branches[source][1:]
            kept_lines = [line for line in added if not inside_anchor(line, anchor_layer, anchor, widths, vias)]
            trimmed += len(added) - len(kept_lines)
            combined = strip_end(wiring) + kept_lines
        else:
            combined = added
        statements.append(close(strip_end(header) + combined))
        rewired += 1

    edited.write(args.output, {"NETS": statements})
    print(f"spliced DEF: {rewired} touched nets rewired, {len(nets['order']) - rewired} untouched nets as they were, "
          f"{trimmed} branch wires on their anchor wire left out")


if __name__ == "__main__":
    main()
