"""Draws the ECO's routed top with the added cells marked, as an SVG."""
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_path", required=True)
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--changes", required=True)
parser.add_argument("--area", nargs=4, type=float, required=True, metavar=("X0", "Y0", "X1", "Y1"))
parser.add_argument("--output", required=True)
args = parser.parse_args()

# CELL SIZES
sizes = {}
for path in args.lef:
    macro = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["MACRO"]:
            macro = words[1]
        elif words[:1] == ["SIZE"] and macro:
            sizes[macro] = (float(words[1]), float(words[3]))

# PLACED CELLS
text = open(args.def_path).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
cells = []
for match in re.finditer(r"- (\S+) (\S+)[^;]*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", components):
    name, master, x, y, orient = match.groups()
    if master not in sizes or "fill" in master or "tap" in master:
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    cells.append((name, master, float(x) / units, float(y) / units, width, height))

added = set()
for line in open(args.changes):
    words = line.split()
    if words[:1] == ["cell"]:
        added.add(words[1])
missing = added - {cell[0] for cell in cells}
if missing:
    raise SystemExit(f"eco picture: {len(missing)} added cells not in the DEF, first {sorted(missing)[0]}")

# DRAWING
scale = 0.25
zoom_x0, zoom_y0, zoom_x1, zoom_y1 = args.area
zoom_scale = 2.0 * (die[3] - die[1]) * scale / (zoom_y1 - zoom_y0) / 2.0
width = (die[2] - die[0]) * scale
height = (die[3] - die[1]) * scale
zoom_width = (zoom_x1 - zoom_x0) * zoom_scale
out = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{width + zoom_width + 30:.0f}" height="{height + 20:.0f}">',
       '<rect width="100%" height="100%" fill="white"/>']


def rect(x, y, w, h, fill, panel):
    if panel == "die":
        px, py, pw, ph = 10 + x * scale, 10 + height - (y + h) * scale, w * scale, h * scale
    else:
        px = 20 + width + (x - zoom_x0) * zoom_scale
        py = 10 + height - (y + h - zoom_y0) * zoom_scale
        pw, ph = w * zoom_scale, h * zoom_scale
    out.append(f'<rect x="{px:.2f}" y="{py:.2f}" width="{max(pw, 0.6):.2f}" height="{max(ph, 0.6):.2f}" fill="{fill}"/>')


rect(die[0], die[1], die[2] - die[0], die[3] - die[1], "#f4f4f4", "die")
rect(zoom_x0, zoom_y0, zoom_x1 - zoom_x0, zoom_y1 - zoom_y0, "#f4f4f4", "zoom")
for name, master, x, y, w, h in cells:
    big = w > 50
    if big:
        rect(x, y, w, h, "#9db4c8" if "column" in master else "#c8b49d", "die")
    elif name not in added:
        if zoom_x0 <= x <= zoom_x1 and zoom_y0 <= y <= zoom_y1:
            rect(x, y, w, h, "#b0b0b0", "zoom")
for name, master, x, y, w, h in cells:
    if name in added:
        rect(x - 8, y - 8, w + 16, h + 16, "#d01010", "die")
        if zoom_x0 <= x <= zoom_x1 and zoom_y0 <= y <= zoom_y1:
            rect(x, y, w, h, "#d01010", "zoom")
rect(zoom_x0, zoom_y0, zoom_x1 - zoom_x0, 2, "#000000", "die")
rect(zoom_x0, zoom_y1, zoom_x1 - zoom_x0, 2, "#000000", "die")
rect(zoom_x1, zoom_y0, 2, zoom_y1 - zoom_y0, "#000000", "die")
out.append("</svg>")
open(args.output, "w").write("\n".join(out))
print(f"eco picture: {len(added)} added cells marked of {len(cells)} placed cells")
