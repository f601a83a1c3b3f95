import argparse
import re

from def_nets import Design, Shapes, close, lef_vias, lef_widths, rule_widths, split_statement, strip_end, wiring_paths


def properties(header):
    """Connections and properties of a statement's header."""
    text = " ".join(line.strip() for line in strip_end(header))
    cut = text.find(" + ")
    connections = text if cut < 0 else text[:cut]
    props = "" if cut < 0 else text[cut:]
    return connections, props


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--touched", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--branches", required=True)
    args = parser.parse_args()

    design = Design(args.def_file)
    vias = lef_vias(args.tech_lef)
    vias.update(design.vias)
    widths = {layer: int(round(width * 1000)) for layer, width in lef_widths(args.tech_lef).items()}
    rules = rule_widths(design)

    touched = {}
    with open(args.touched) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            centre = None if words[3] == "-" else (int(words[3]), int(words[4]))
            touched[words[1]] = (words[0], centre, words[5:])

    nets = design.sections["NETS"]
    specials = design.sections["SPECIALNETS"]
    missing = [name for name in touched if name not in nets["text"]]
    if missing:
        raise SystemExit(f"FAIL touched nets not in the DEF: {' '.join(missing)}")

    regular = []
    branches = []
    anchors = {}
    added_pins = []
    special = [specials["text"][name] for name in specials["order"]]
    held = 0
    # Every net that the change leaves alone becomes special wiring, which
    # the router keeps as it is.
    for name in nets["order"]:
        lines = nets["text"][name]
        header, wiring = split_statement(lines)
        connections, props = properties(header)
        rule_match = re.search(r"\+ NONDEFAULTRULE (\S+)", props)
        rule = rules.get(rule_match.group(1), {}) if rule_match else {}
        shapes = Shapes(widths, vias)
        for path in wiring_paths(wiring):
            shapes.add_path(path, rule)
        special_props = re.sub(r" \+ NONDEFAULTRULE \S+", "", props)
        if name not in touched:
            special.append(close([f"    {connections}{special_props}"] + shapes.special_lines()))
            held += 1
            continue
        kind, centre, new_pins = touched[name]
        if kind in ("new", "cut"):
            if wiring:
                raise SystemExit(f"FAIL {kind} net {name} still has wiring")
            regular.append(lines)
            continue
        # The router finds no access to a pin that held wiring covers, and a
        # pin left off its net reads as a short. The net keeps its old pins
        # and wiring as special, and the branch is a net of its own from the
        # new pins to a block pin drawn over the held wire nearest to them.
        # That wire is left out of the held shapes.
        anchor = shapes.nearest_wire(centre, ("met1", "met2", "met3"))
        if anchor is None:
            raise SystemExit(f"FAIL extended net {name} has no met1 to met3 wire to branch from")
        shapes.rects.remove(anchor)
        layer, x1, y1, x2, y2 = anchor
        branch_name = f"eco_branch_{len(branches)}"
        branches.append((branch_name, name))
        anchors[branch_name] = anchor
        use = re.search(r"\+ USE (\S+)", props)
        cx, cy = (x1 + x2) // 2, (y1 + y2) // 2
        added_pins.append([
            f"    - {branch_name} + NET {branch_name} + DIRECTION INPUT + USE {use.group(1) if use else 'SIGNAL'}",
            "      + PORT",
            f"        + LAYER {layer} ( {x1 - cx} {y1 - cy} ) ( {x2 - cx} {y2 - cy} )",
            f"        + FIXED ( {cx} {cy} ) N ;"])
        new_terms = ["( {} {} )".format(*pin.rsplit("/", 1)) for pin in new_pins]
        old_connections = connections
        for term in new_terms:
            if term not in old_connections:
                raise SystemExit(f"FAIL {term} is not on {name} in the DEF")
            old_connections = old_connections.replace(" " + term, "", 1)
        regular.append([f"    - {branch_name} ( PIN {branch_name} ) {' '.join(new_terms)}{props} ;"])
        special.append(close([f"    {old_connections}{special_props}"] + shapes.special_lines()))
        print(f"branch of {name} ends on {layer} ({x1} {y1}) ({x2} {y2})")

    design.write(args.output, {"SPECIALNETS": special, "NETS": regular}, added_pins)
    with open(args.branches, "w") as handle:
        for branch_name, name in branches:
            handle.write(f"{branch_name} {name} {' '.join(str(value) for value in anchors[branch_name])}\n")
    print(f"scratch DEF: {held} nets held as special wiring, {len(regular)} to route "
          f"({sum(1 for kind, _, _ in touched.values() if kind == 'extended')} as branches)")


if __name__ == "__main__":
    main()
