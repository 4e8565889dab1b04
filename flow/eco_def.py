#!/usr/bin/env python3
# ======================================================================
# eco_def.py
# Held wiring for the ECO routing session
# ======================================================================

import argparse
import pathlib
import re
import sys

# ----------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------
def split_def(text, section):
    """The text before a section's statements, the statements, and the
    text from the section's END on"""
    start = re.search(rf"^{section} \d+ ;\n", text, re.M)
    end = re.search(rf"^END {section}\n", text, re.M)
    if not start or not end:
        raise RuntimeError(f"the DEF has no {section} section")
    body = text[start.end():end.start()]
    statements = [part.strip() + " ;" for part in re.split(r" ;\s*\n", body) if part.strip()]
    return text[:start.start()], statements, text[end.start():]


def net_name(statement):
    return statement.split()[1]


def layer_widths(lef_path):
    """Default wire width of every routing layer, in DEF units"""
    text = pathlib.Path(lef_path).read_text()
    units = 1000
    widths = {}
    for name, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.M | re.S):
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)\s*;", body, re.M)
            if width:
                widths[name] = round(float(width.group(1)) * units)
    return widths


# ----------------------------------------------------------------------
# Regular wiring as special wiring
# ----------------------------------------------------------------------
# The detailed router extends the ends of special wiring without a shape
# by half its width once more, which would hold every wire longer than it
# is. A shape keeps the ends where the extensions given here put them.
SHAPE = "+ SHAPE COREWIRE"

TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+(-?\d+))?\s*\)|RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)|(\S+)")


def special_wiring(statement, widths, vias):
    """The statement of a routed net as a special net: every segment a path
    of the layer's width with its ends extended by half of it, as regular
    wiring is, every patch a flush path, and every via in place"""
    head, _, wiring = statement.partition("+ ROUTED")
    if not wiring:
        raise RuntimeError(f"{net_name(statement)} has no routed wiring")
    head = re.sub(r"\+ NONDEFAULTRULE \S+", "", head).strip()
    paths = re.split(r"\bNEW\b", wiring.rstrip(" ;"))
    out = []
    for path in paths:
        tokens = path.split(None, 1)
        layer, rest = tokens[0], tokens[1] if len(tokens) > 1 else ""
        width = widths[layer]
        point = None
        for match in TOKEN.finditer(rest):
            x, y, extension, dx1, dy1, dx2, dy2, word = match.groups()
            if x is not None:
                new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                ext = int(extension) if extension is not None else width // 2
                if point is not None:
                    out.append(f"{layer} {width} {SHAPE} ( {point[0]} {point[1]} {last_ext} ) ( {new[0]} {new[1]} {ext} )")
                point, last_ext = new, ext
            elif dx1 is not None:
                # A patch becomes a flush path along its longer side. An odd
                # width grows by one unit, since a path's edges lie half its
                # width from the centre line, and the session only reads the
                # held wiring as obstacles.
                x1, y1 = point[0] + int(dx1), point[1] + int(dy1)
                x2, y2 = point[0] + int(dx2), point[1] + int(dy2)
                if x2 - x1 >= y2 - y1:
                    across = y2 - y1 + (y2 - y1) % 2
                    middle = y1 + across // 2
                    out.append(f"{layer} {across} {SHAPE} ( {x1} {middle} 0 ) ( {x2} {middle} 0 )")
                else:
                    across = x2 - x1 + (x2 - x1) % 2
                    middle = x1 + across // 2
                    out.append(f"{layer} {across} {SHAPE} ( {middle} {y1} 0 ) ( {middle} {y2} 0 )")
            elif word == "TAPER":
                continue
            elif word in vias:
                out.append(f"{layer} 0 ( {point[0]} {point[1]} ) {word}")
                layer = vias[word][1] if layer == vias[word][0] else vias[word][0]
                width = widths[layer]
            else:
                raise RuntimeError(f"cannot hold the wiring of {net_name(statement)}: {word}")
    if not out:
        return head + " ;"
    return head + "\n      + ROUTED " + "\n      NEW ".join(out) + " ;"


def via_layers(text, tech_lef):
    """Bottom and top routing layer of every via that the DEF or the
    technology LEF defines"""
    vias = {}
    lef = pathlib.Path(tech_lef).read_text()
    for name, body in re.findall(r"^VIA (\S+)(?:[ \t]+\w+)?[ \t]*\n(.*?)^END \1", lef, re.M | re.S):
        metals = sorted(set(re.findall(r"^\s*LAYER (M\d+)\s*;", body, re.M)), key=lambda layer: int(layer[1:]))
        if len(metals) >= 2:
            vias[name] = (metals[0], metals[-1])
    for statement in split_def(text, "VIAS")[1]:
        metals = re.findall(r"\b(M\d+)\b", statement)
        ordered = sorted(set(metals), key=lambda layer: int(layer[1:]))
        if len(ordered) >= 2:
            vias[net_name(statement)] = (ordered[0], ordered[-1])
    return vias


# ----------------------------------------------------------------------
# Commands
def tech_via_rects(tech_lef, units=1000):
    """Shapes of every via of the technology LEF, by layer, in DEF units"""
    rects = {}
    lef = pathlib.Path(tech_lef).read_text()
    for name, body in re.findall(r"^VIA (\S+)(?:[ \t]+\w+)?[ \t]*\n(.*?)^END \1", lef, re.M | re.S):
        shapes = {}
        for layer, rest in re.findall(r"LAYER (\S+)\s*;(.*?)(?=LAYER|\Z)", body, re.S):
            for box in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", rest):
                shapes.setdefault(layer, []).append(tuple(round(float(value) * units) for value in box))
        rects[name] = shapes
    return rects


def wire_shapes(statement, layer, widths, via_rects):
    """Rectangles of a routed net's wiring on one layer: segments with
    their extensions, tech vias and patches"""
    shapes = []
    _, _, wiring = statement.partition("+ ROUTED")
    for path in re.split(r"\bNEW\b", wiring.rstrip(" ;")):
        tokens = path.split(None, 1)
        if not tokens:
            continue
        path_layer, rest = tokens[0], tokens[1] if len(tokens) > 1 else ""
        half = widths.get(path_layer, 0) // 2
        point = None
        for match in TOKEN.finditer(rest):
            x, y, extension, dx1, dy1, dx2, dy2, word = match.groups()
            if x is not None:
                new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                reach = int(extension) if extension is not None else half
                if point is not None and path_layer == layer:
                    shapes.append((min(point[0], new[0]) - (reach if point[1] == new[1] else half),
                                   min(point[1], new[1]) - (reach if point[0] == new[0] else half),
                                   max(point[0], new[0]) + (reach if point[1] == new[1] else half),
                                   max(point[1], new[1]) + (reach if point[0] == new[0] else half)))
                point = new
            elif dx1 is not None and path_layer == layer:
                shapes.append((point[0] + int(dx1), point[1] + int(dy1), point[0] + int(dx2), point[1] + int(dy2)))
            elif word in via_rects:
                for box in via_rects[word].get(layer, []):
                    shapes.append((point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
    return shapes


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


# ----------------------------------------------------------------------
def hold(arguments):
    text = arguments.patched.read_text()
    routed = set(arguments.nets.read_text().split())
    widths = layer_widths(arguments.tech_lef)
    vias = via_layers(text, arguments.tech_lef)

    # Boxes of new cells with metal of their own above M1, and of markers
    # that the router left between routed nets. A held wire across a new
    # cell would short it where the router cannot see, so such a net is
    # routed again, as is every held signal net through a marker's box
    # (the word signal after the box).
    blocked = []
    if arguments.blocked:
        for line in arguments.blocked.read_text().splitlines():
            if line.strip():
                layer, *box = line.split()
                blocked.append((layer, tuple(int(value) for value in box[:4]), box[4:] == ["signal"]))
    via_rects = tech_via_rects(arguments.tech_lef)

    before, nets, after = split_def(text, "NETS")
    released = []
    for statement in nets:
        name = net_name(statement)
        if name in routed or "+ ROUTED" not in statement or not blocked:
            continue
        clock = "+ USE CLOCK" in statement.partition("+ ROUTED")[0]
        for layer in sorted({layer for layer, _, _ in blocked}):
            shapes = wire_shapes(statement, layer, widths, via_rects)
            if any(overlaps(shape, box) for shape in shapes for box_layer, box, signal in blocked
                   if box_layer == layer and not (signal and clock)):
                released.append(name)
                break
    if released:
        routed.update(released)
        with arguments.nets.open("a") as handle:
            handle.write("\n".join(released) + "\n")
        print(f"eco_def: {len(released)} nets over new cells or markers released: {' '.join(released[:10])}")

    kept, held = [], []
    for statement in nets:
        if net_name(statement) in routed and "+ ROUTED" in statement:
            kept.append(statement.partition("+ ROUTED")[0].rstrip() + " ;")
        elif net_name(statement) in routed or "+ ROUTED" not in statement:
            kept.append(statement)
        else:
            held.append(special_wiring(statement, widths, vias))
    text = before + f"NETS {len(kept)} ;\n" + "\n".join(kept) + "\n" + after

    before, specials, after = split_def(text, "SPECIALNETS")
    specials += held
    text = before + f"SPECIALNETS {len(specials)} ;\n" + "\n".join(specials) + "\n" + after
    arguments.out.write_text(text)
    print(f"eco_def: {len(held)} nets held as special wiring, {len(kept)} left to route")


def wiring(arguments):
    """The routing session's wiring of every listed net, for the encoder of
    flow/eco_finish.tcl: its name, its non-default rule or an empty word,
    and a Tcl list of paths, each a layer, the word taper where the path
    takes the layer's default width on a net with a rule, then points
    {x y} or {x y EXTENSION}, tech vias {via NAME} and patches
    {rect DX1 DY1 DX2 DY2}"""
    names = set(arguments.nets.read_text().split())
    lines = ["set eco_wiring {"]
    for statement in split_def(arguments.routed.read_text(), "NETS")[1]:
        name = net_name(statement)
        if name not in names:
            continue
        head, _, routed = statement.partition("+ ROUTED")
        if not routed:
            raise RuntimeError(f"the routing session left {name} unrouted")
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", head)
        rule = rule.group(1) if rule else ""
        paths = []
        for path in re.split(r"\bNEW\b", routed.rstrip(" ;")):
            tokens = path.split(None, 1)
            items = [tokens[0]]
            point = None
            for match in TOKEN.finditer(tokens[1] if len(tokens) > 1 else ""):
                x, y, extension, dx1, dy1, dx2, dy2, word = match.groups()
                if word == "TAPER":
                    if len(items) > 1:
                        raise RuntimeError(f"TAPER inside a path of {name}")
                    items.append("taper")
                elif x is not None:
                    point = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                    extension = "" if extension is None else f" {extension}"
                    items.append(f"{{{point[0]} {point[1]}{extension}}}")
                elif dx1 is not None:
                    items.append(f"{{rect {dx1} {dy1} {dx2} {dy2}}}")
                else:
                    items.append(f"{{via {word}}}")
            paths.append("{" + " ".join(items) + "}")
        lines.append(f"    {{{name}}} {{{rule}}} {{" + " ".join(paths) + "}")
        names.discard(name)
    if names:
        raise RuntimeError(f"{len(names)} listed nets are not in {arguments.routed}: {sorted(names)[:5]}")
    lines.append("}")
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"eco_def: wiring of {len(lines) - 2} nets written to {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Held wiring for the ECO routing session")
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every routed net outside the list as special wiring, the listed ones unrouted")
    command.add_argument("patched", type=pathlib.Path)
    command.add_argument("nets", type=pathlib.Path, help="nets to route, one a line")
    command.add_argument("tech_lef", type=pathlib.Path)
    command.add_argument("out", type=pathlib.Path)
    command.add_argument("--blocked", type=pathlib.Path, help="LAYER XMIN YMIN XMAX YMAX [signal] whose held wires go, one a line")
    command.set_defaults(run=hold)
    command = commands.add_parser("wiring", help="the routed nets' wiring as a Tcl list")
    command.add_argument("routed", type=pathlib.Path)
    command.add_argument("nets", type=pathlib.Path, help="nets that the session routed, one a line")
    command.add_argument("out", type=pathlib.Path)
    command.set_defaults(run=wiring)
    arguments = parser.parse_args()
    arguments.run(arguments)
    return 0


if __name__ == "__main__":
    sys.exit(main())
