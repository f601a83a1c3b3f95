import re
from collections import Counter

ROUTING_KEYWORDS = ("+ ROUTED", "+ FIXED", "+ COVER", "+ NOSHIELD")
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
TOKEN = re.compile(r"\(|\)|[^\s()]+")


class Design:
    """The lines of a DEF file with its NETS and SPECIALNETS statements by name."""

    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.sections = {}
        for section in ("NETS", "SPECIALNETS"):
            self.sections[section] = self._statements(section)
        self.vias = self._via_layers()

    def _span(self, section):
        start = end = None
        for index, line in enumerate(self.lines):
            if start is None and line.startswith(section + " ") and line.rstrip().endswith(";"):
                start = index
            elif start is not None and line.strip() == "END " + section:
                end = index
                break
        if start is None or end is None:
            raise SystemExit(f"FAIL no {section} section")
        return start, end

    def _statements(self, section):
        start, end = self._span(section)
        statements = {}
        order = []
        current = None
        for line in self.lines[start + 1:end]:
            if line.startswith("    - "):
                current = [line]
                name = line.split()[1]
                if name in statements:
                    raise SystemExit(f"FAIL net {name} twice in {section}")
                statements[name] = current
                order.append(name)
            elif current is not None and line.startswith("      "):
                current.append(line)
            elif line.strip():
                raise SystemExit(f"FAIL unparsed line in {section}: {line[:80]}")
        declared = int(self.lines[start].split()[1])
        if declared != len(order):
            raise SystemExit(f"FAIL {section} declares {declared} nets, holds {len(order)}")
        return {"order": order, "text": statements}

    def _via_layers(self):
        """Layers of each via that the DEF defines itself."""
        vias = {}
        for line in self.lines:
            match = re.match(r"\s+- (\S+) .*\+ LAYERS (\S+) (\S+) (\S+)", line)
            if match:
                vias[match.group(1)] = (match.group(2), match.group(3), match.group(4))
        return vias

    def write(self, path, replaced, added_pins=()):
        """Writes the design with the net sections given and pins added."""
        output = []
        skip_until = None
        for index, line in enumerate(self.lines):
            if skip_until is not None:
                if index == skip_until:
                    skip_until = None
                continue
            if added_pins and line.startswith("PINS ") and line.rstrip().endswith(";"):
                output.append(f"PINS {int(line.split()[1]) + len(added_pins)} ;")
                continue
            if added_pins and line.strip() == "END PINS":
                for pin in added_pins:
                    output.extend(pin)
            for section, statements in replaced.items():
                if line.startswith(section + " ") and line.rstrip().endswith(";"):
                    start, end = self._span(section)
                    output.append(f"{section} {len(statements)} ;")
                    for lines in statements:
                        output.extend(lines)
                    output.append("END " + section)
                    skip_until = end
                    break
            else:
                output.append(line)
        with open(path, "w") as handle:
            handle.write("\n".join(output))


def split_statement(lines):
    """Header lines (name, pins, properties) and wiring lines of a statement."""
    for index, line in enumerate(lines):
        if line.strip().startswith(ROUTING_KEYWORDS):
            return lines[:index], lines[index:]
    return lines, []


def strip_end(lines):
    """The lines without the closing semicolon."""
    if not lines:
        return lines
    last = lines[-1].rstrip()
    if last.endswith(" ;"):
        last = last[:-2].rstrip()
    elif last.endswith(";"):
        last = last[:-1].rstrip()
    return lines[:-1] + ([last] if last.strip() else [])


def close(lines):
    return lines[:-1] + [lines[-1] + " ;"]


def wiring_paths(wiring):
    """Splits wiring lines into paths of tokens, one path per ROUTED or NEW."""
    paths = []
    for line in strip_end(wiring):
        tokens = TOKEN.findall(line)
        if not tokens:
            continue
        if tokens[0] == "+":
            tokens = tokens[2:]
        elif tokens[0] == "NEW":
            tokens = tokens[1:]
        else:
            raise SystemExit(f"FAIL unparsed wiring: {line[:80]}")
        paths.append(tokens)
    return paths


def lef_vias(tech_lef):
    """Metal and cut layers of each via in the technology LEF, in order."""
    vias = {}
    name = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "VIA" and len(words) >= 2:
                name = words[1]
                vias[name] = []
            elif name and words[0] == "LAYER":
                vias[name].append(words[1].rstrip(";"))
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return {via: tuple(layers) for via, layers in vias.items()}


def lef_widths(tech_lef):
    """Default width of each routing layer, in microns."""
    widths = {}
    layer = None
    with open(tech_lef) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER" and not line.startswith(" "):
                layer = words[1]
            elif layer and len(words) >= 2 and words[0] == "WIDTH" and layer not in widths:
                widths[layer] = float(words[1])
            elif layer and words[:2] == ["END", layer]:
                layer = None
    return widths


def layers_of(paths, vias):
    """Metal and cut layers that wiring paths use."""
    used = set()
    for tokens in paths:
        used.add(tokens[0])
        for token in tokens[1:]:
            if token in vias:
                used.update(vias[token])
    return used


def rule_widths(design):
    """Layer widths of each non-default rule, in database units."""
    rules = {}
    name = None
    for line in design.lines:
        words = line.split()
        if line.startswith("    - ") and len(words) == 2:
            name = words[1]
        elif name and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
            rules.setdefault(name, {})[words[2]] = int(words[words.index("WIDTH") + 1])
        elif line.startswith("END NONDEFAULTRULES"):
            break
    return rules


class Shapes:
    """Rectangles and vias of regular wiring, in database units."""

    def __init__(self, widths, vias):
        self.widths = widths
        self.vias = vias
        self.rects = []
        self.via_points = []

    def segment(self, layer, width, start, end):
        (x1, y1, ext1), (x2, y2, ext2) = start, end
        half = width // 2
        ext1 = half if ext1 is None else ext1
        ext2 = half if ext2 is None else ext2
        if (x1, y1) > (x2, y2):
            (x1, y1, ext1), (x2, y2, ext2) = (x2, y2, ext2), (x1, y1, ext1)
        if y1 == y2:
            self.rects.append((layer, x1 - ext1, y1 - half, x2 + ext2, y2 + half))
        elif x1 == x2:
            self.rects.append((layer, x1 - half, y1 - ext1, x2 + half, y2 + ext2))
        else:
            raise SystemExit(f"FAIL diagonal wire on {layer} from {start} to {end}")

    def add_path(self, tokens, rule):
        layer = tokens[0]
        taper = False
        previous = None
        index = 1
        while index < len(tokens):
            token = tokens[index]
            if token == "TAPER":
                taper = True
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "VIRTUAL":
                previous = None
                index += 1
            elif token == "(":
                close_index = tokens.index(")", index)
                values = tokens[index + 1:close_index]
                index = close_index + 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                ext = int(values[2]) if len(values) > 2 else None
                point = (x, y, ext)
                if previous is not None and previous[3]:
                    width = self.widths[layer] if taper or layer not in rule else rule[layer]
                    self.segment(layer, width, previous[:3], point)
                previous = (x, y, ext, True)
            elif token == "RECT":
                close_index = tokens.index(")", index)
                dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close_index])
                index = close_index + 1
                x, y = previous[0], previous[1]
                self.rects.append((layer, x + dx1, y + dy1, x + dx2, y + dy2))
            elif token in self.vias:
                x, y = previous[0], previous[1]
                self.via_points.append((layer, token, x, y))
                metals = [name for name in self.vias[token] if name in self.widths]
                others = [name for name in metals if name != layer]
                if len(metals) == 2 and len(others) == 1:
                    layer = others[0]
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS:
                    raise SystemExit(f"FAIL rotated via {token} is not handled")
                previous = (x, y, None, False)
            else:
                raise SystemExit(f"FAIL unparsed wiring token {token!r} in {' '.join(tokens)[:100]}")

    def nearest_wire(self, point, layers):
        """The longest of the wires on the given layers nearest to a point."""
        best = None
        for rect in self.rects:
            layer, x1, y1, x2, y2 = rect
            if layer not in layers:
                continue
            distance = max(x1 - point[0], 0, point[0] - x2) + max(y1 - point[1], 0, point[1] - y2)
            length = max(x2 - x1, y2 - y1)
            key = (distance, -length)
            if best is None or key < best[0]:
                best = (key, rect)
        return None if best is None else best[1]

    def special_lines(self):
        lines = []
        for number, (layer, via, x, y) in enumerate(self.via_points):
            keyword = "+ ROUTED" if number == 0 else "NEW"
            lines.append(f"      {keyword} {layer} 0 ( {x} {y} ) {via}")
        for layer, x1, y1, x2, y2 in self.rects:
            # The reader refuses a special rectangle whose sides are both odd,
            # so such a patch is written as two that overlap by all but 1 unit.
            if (x2 - x1) % 2 and (y2 - y1) % 2:
                pieces = [(x1, y1, x2 - 1, y2), (x1 + 1, y1, x2, y2)]
            else:
                pieces = [(x1, y1, x2, y2)]
            for left, bottom, right, top in pieces:
                lines.append(f"      + RECT {layer} ( {left} {bottom} ) ( {right} {top} )")
        return lines

    def by_layer(self):
        """Every shape under each layer that it is drawn on."""
        layers = {}
        for rect in self.rects:
            layers.setdefault(rect[0], Counter())[rect[1:]] += 1
        for _, via, x, y in self.via_points:
            for layer in self.vias[via]:
                layers.setdefault(layer, Counter())[(via, x, y)] += 1
        return layers
