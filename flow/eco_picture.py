import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

CHANGE_COLORS = [0x1F6FD0, 0xD6301F, 0x2E9E44, 0x8E44AD]
CELL_COLOR = 0xE6E6E6
MACRO_COLOR = 0x8A96A3
CORE_COLOR = 0xA8A8A8
TEXT_COLOR = 0x202020
MACRO_MASTER = "fakeregfile"
PHYSICAL_MASTER = re.compile(r"FILLER|TAPCELL|DECAP")
WIRE_LAYERS = {f"M{number}" for number in range(2, 8)}
WIRE_PIXELS = 1.5
VIA_PIXELS = 2.5
HALO_PIXELS = 10

GATES_LINE = re.compile(r"gates, flops included, all spares\s+(\d+)\b")


class InputError(Exception):
    pass


def read_lef(lef_files):
    sizes = {}
    widths = {}
    for lef in lef_files:
        macro = None
        layer = None
        with open(lef) as stream:
            for line in stream:
                words = line.split()
                if len(words) < 2:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) == 2:
                    macro = words[1]
                elif words[0] == "LAYER" and macro is None:
                    layer = words[1]
                elif words[0] == "END" and words[1] in (macro, layer):
                    macro = layer = None
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif layer and words[0] == "WIDTH" and layer not in widths and words[2:3] == [";"]:
                    widths[layer] = float(words[1])
    return sizes, widths


def counted_list(lines, index, title):
    # A section reads "title  N", then one line of N names, or nothing when N is 0.
    match = re.match(re.escape(title) + r"\s+(\d+)\s*$", lines[index])
    count = int(match.group(1))
    names = lines[index + 1].split() if count else []
    if len(names) != count:
        raise InputError(f"'{title}' gives {count} names but lists {len(names)}")
    return names


def read_report(path):
    with open(path) as stream:
        lines = stream.read().splitlines()

    def find(title):
        for index, line in enumerate(lines):
            if re.match(re.escape(title) + r"(\s|$)", line):
                return index
        raise InputError(f"{path} has no '{title}' section")

    # SPARES
    spares = []
    index = find("spare cells used") + 1
    while index < len(lines) and lines[index].startswith(" "):
        words = lines[index].split()
        spares.append((words[0], words[1]))
        index += 1
    if not spares:
        raise InputError(f"{path} lists no spare cells")

    gates = None
    for line in lines:
        match = GATES_LINE.match(line)
        if match:
            gates = int(match.group(1))
    if gates is None:
        raise InputError(f"{path} has no gate count")
    if gates != len(spares):
        raise InputError(f"{path} counts {gates} gates but lists {len(spares)} spare cells")

    # NETS
    touched = counted_list(lines, find("touched nets"), "touched nets")
    ties = set(counted_list(lines, find("tie nets left without a load"), "tie nets left without a load"))
    index = find("renamed nets, base name first")
    count = int(lines[index].split()[-1])
    renamed = [tuple(line.split()) for line in lines[index + 1:index + 1 + count]]
    if any(len(pair) != 2 for pair in renamed):
        raise InputError(f"{path} has a malformed renamed net line")
    if not ties <= set(touched):
        raise InputError(f"{path} lists tie nets that are not among its touched nets")

    return {"spares": spares, "gates": gates, "touched": touched, "ties": ties, "renamed": dict(renamed)}


def read_def(def_file, wanted):
    design = None
    die = None
    rows = []
    components = {}
    routes = {}

    component_line = re.compile(r"-\s+(\S+)\s+(\S+)\s.*?(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    row_line = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")

    section = None
    net = None
    with open(def_file) as stream:
        for line in stream:
            text = line.strip()
            if not text:
                continue
            keyword = text.split(None, 1)[0]

            if section is None:
                if keyword == "DESIGN":
                    design = text.split()[1]
                elif keyword == "DIEAREA":
                    points = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
                    die = db.Box(int(points[0][0]), int(points[0][1]), int(points[1][0]), int(points[1][1]))
                elif keyword == "ROW":
                    match = row_line.match(text)
                    if match:
                        site, *numbers = match.groups()
                        rows.append((site, *(int(value) for value in numbers)))
                elif keyword in ("COMPONENTS", "NETS"):
                    section = keyword
                continue

            if keyword == "END":
                section = None
                continue

            if section == "COMPONENTS":
                match = component_line.match(text)
                if match:
                    name, master, x, y, orient = match.groups()
                    components[name] = (master, int(x), int(y), orient)

            elif section == "NETS":
                if keyword == "-":
                    name = text.split()[1]
                    net = routes.setdefault(name, []) if name in wanted else None
                if net is not None:
                    net.append(text)
                    if text.endswith(";"):
                        net = None

    return design, die, rows, components, routes


def core_box(rows, sizes, dbu):
    left = min(x for site, x, y, count, _, step, _ in rows)
    bottom = min(y for site, x, y, *_ in rows)
    right = max(x + count * step for site, x, y, count, _, step, _ in rows)
    top = max(y + round(sizes[site][1] / dbu) for site, x, y, *_ in rows)
    return db.Box(left, bottom, right, top)


def route_statements(lines):
    # Split a net's routing into statements, each starting with its layer.
    words = " ".join(lines).replace("(", " ( ").replace(")", " ) ").replace(";", " ; ").split()
    statements = []
    current = None
    index = 0
    while index < len(words):
        word = words[index]
        if word == "+" and index + 1 < len(words) and words[index + 1] in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
            current = []
            statements.append(current)
            index += 2
            continue
        if word == "NEW" and current is not None:
            current = []
            statements.append(current)
        elif word in ("+", ";"):
            current = None
        elif current is not None:
            current.append(word)
        index += 1
    return statements


def parse_statement(words):
    layer = words[0]
    index = 1
    while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
        index += 1 if words[index] == "TAPER" else 2
    wires = []
    vias = []
    rects = []
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            x, y = words[index + 1:index + 3]
            point = (previous[0] if x == "*" else int(x), previous[1] if y == "*" else int(y))
            if previous is not None and point != previous:
                wires.append((previous, point))
            previous = point
            index = close + 1
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            rects.append(db.Box(previous[0] + x1, previous[1] + y1, previous[0] + x2, previous[1] + y2))
            index += 7
        elif word == "VIRTUAL":
            previous = None
            index += 1
        elif word == "MASK":
            index += 2
        else:
            vias.append(previous)
            index += 1
    return layer, wires, vias, rects


def placed_box(x, y, orient, size, dbu):
    width = round(size[0] / dbu)
    height = round(size[1] / dbu)
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def label(shapes, text, x, y, size, halign=db.Text.HAlignLeft):
    mark = db.Text(text, db.Trans(x, y))
    mark.size = round(size * 1000)
    mark.font = 2
    mark.halign = halign
    mark.valign = db.Text.VAlignCenter
    shapes.insert(mark)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the respin")
    parser.add_argument("--lef", action="append", required=True, help="LEF files that give layer widths and cell sizes")
    parser.add_argument("--report", action="append", required=True, help="change report, in the order applied")
    parser.add_argument("--label", action="append", required=True, help="name of each change, one per report")
    parser.add_argument("--title")
    parser.add_argument("--width", type=int, default=800)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    if len(args.label) != len(args.report):
        parser.error("give one --label for each --report")
    if len(args.report) > len(CHANGE_COLORS):
        parser.error(f"at most {len(CHANGE_COLORS)} changes can be drawn")

    # REPORTS
    # A later change may rename a net that an earlier one touched, so every
    # report's names are carried through the renames of the reports after it.
    try:
        changes = [read_report(path) for path in args.report]
    except (InputError, OSError, IndexError, ValueError) as error:
        print(f"bad change report: {error}", file=sys.stderr)
        return 1
    for number, change in enumerate(changes):
        nets = [name for name in change["touched"] if name not in change["ties"]]
        for later in changes[number + 1:]:
            nets = [later["renamed"].get(name, name) for name in nets]
        change["nets"] = nets
    wanted = {name for change in changes for name in change["nets"]}

    sizes, widths = read_lef(args.lef)
    design, die, rows, components, routes = read_def(args.def_file, wanted)
    if die is None or not rows or not components:
        print(f"no die area, rows or components in {args.def_file}", file=sys.stderr)
        return 1

    # CHECKS
    errors = []
    for path, change in zip(args.report, changes):
        for name, cell_type in change["spares"]:
            if name not in components:
                errors.append(f"{path}: spare {name} is not placed in {args.def_file}")
            elif not components[name][0].startswith(cell_type + "_"):
                errors.append(f"{path}: spare {name} is a {components[name][0]} in the DEF, not a {cell_type}")
        for name in change["nets"]:
            if name not in routes:
                errors.append(f"{path}: touched net {name} is not in {args.def_file}")
    missing = {master for master, *_ in components.values() if master not in sizes}
    missing |= {site for site, *_ in rows if site not in sizes}
    if missing:
        errors.append(f"cells or sites without a LEF size: {' '.join(sorted(missing))}")
    unknown = WIRE_LAYERS - set(widths)
    if unknown:
        errors.append(f"routing layers without a LEF width: {' '.join(sorted(unknown))}")
    if errors:
        print("\n".join(errors), file=sys.stderr)
        return 1

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}

    def shapes(key):
        if key not in layers:
            layers[key] = layout.layer(len(layers) + 1, 0)
        return top.shapes(layers[key])

    # Wires and vias are far below a pixel at 800 px, so they are drawn
    # no thinner than a fixed number of pixels.
    margin = 14000
    legend_rows = len(changes) + 1
    extent = db.Box(die.left - margin, die.bottom - margin - legend_rows * 5500, die.right + margin, die.top + margin)
    pixel = extent.width() / args.width
    wire_half = {layer: max(round(widths[layer] / layout.dbu), round(WIRE_PIXELS * pixel)) // 2
                 for layer in WIRE_LAYERS}
    via_half = round(VIA_PIXELS * pixel) // 2
    halo_half = round(HALO_PIXELS * pixel) // 2

    # OUTLINES AND CELLS
    shapes("die").insert(die)
    shapes("core").insert(core_box(rows, sizes, layout.dbu))
    for name, (master, x, y, orient) in components.items():
        if PHYSICAL_MASTER.match(master):
            continue
        key = "macro" if master.startswith(MACRO_MASTER) else "cell"
        shapes(key).insert(placed_box(x, y, orient, sizes[master], layout.dbu))

    # CHANGES
    # Later changes are drawn over earlier ones, so a net that both touched
    # (a shared tie net) shows in the colour of the later change.
    for number, change in enumerate(changes):
        wire_shapes = shapes(("wire", number))
        length = 0
        unrouted = []
        for name in change["nets"]:
            drawn = 0
            for statement in route_statements(routes[name]):
                layer, wires, vias, rects = parse_statement(statement)
                for point in vias:
                    wire_shapes.insert(db.Box(point[0] - via_half, point[1] - via_half,
                                              point[0] + via_half, point[1] + via_half))
                if layer not in WIRE_LAYERS:
                    continue
                half = wire_half[layer]
                for (x1, y1), (x2, y2) in wires:
                    wire_shapes.insert(db.Box(min(x1, x2) - half, min(y1, y2) - half,
                                              max(x1, x2) + half, max(y1, y2) + half))
                    length += abs(x2 - x1) + abs(y2 - y1)
                for rect in rects:
                    wire_shapes.insert(rect)
                drawn += len(wires) + len(vias)
            if not drawn:
                unrouted.append(name)
        change["length"] = length * layout.dbu

        for name, _ in change["spares"]:
            master, x, y, orient = components[name]
            box = placed_box(x, y, orient, sizes[master], layout.dbu)
            shapes(("spare", number)).insert(box)
            centre = box.center()
            shapes(("halo", number)).insert(db.Box(centre.x - halo_half, centre.y - halo_half,
                                                   centre.x + halo_half, centre.y + halo_half))

        print(f"{args.label[number]}: {len(change['spares'])} spare cells, {len(change['nets'])} nets drawn "
              f"({len(change['ties'])} unloaded tie nets left out), {change['length']:.0f} um of M2-M7 wire")
        if unrouted:
            print(f"  touched nets left without wiring: {' '.join(unrouted)}")

    # TITLE AND LEGEND
    texts = shapes("text")
    title = args.title or f"{design}: spare cells and routed nets of the metal-only changes"
    label(texts, title, die.left, die.top + margin // 2, 4.0)
    swatch = 3200
    y = die.bottom - margin // 2 - 1500
    for number, change in enumerate(changes):
        shapes(("halo", number)).insert(db.Box(die.left, y - swatch // 2, die.left + swatch, y + swatch // 2))
        shapes(("wire", number)).insert(db.Box(die.left, y - 300, die.left + swatch, y + 300))
        order = "applied first" if number == 0 else f"applied after the {args.label[number - 1]}"
        label(texts, f"{args.label[number]}: {change['gates']} gates, {len(change['nets'])} nets, {order}",
              die.left + swatch + 1500, y, 3.2)
        y -= 5500
    label(texts, f"Spare cells are boxed. Wires and vias are drawn at least {WIRE_PIXELS:g} and {VIA_PIXELS:g} px wide.",
          die.left, y, 2.8)

    # VIEW
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("cell-box-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-lazy-rendering", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Later entries are drawn over earlier ones.
    styles = {"die": (0xFFFFFF, 0x404040, 0, 1), "core": (None, CORE_COLOR, 1, 1),
              "cell": (CELL_COLOR, CELL_COLOR, 0, 0), "macro": (None, MACRO_COLOR, 1, 1),
              "text": (TEXT_COLOR, TEXT_COLOR, 0, 0)}
    order = ["die", "core", "cell", "macro"]
    for number, color in enumerate(CHANGE_COLORS[:len(changes)]):
        styles[("wire", number)] = (color, color, 0, 0)
        styles[("spare", number)] = (color, color, 0, 1)
        styles[("halo", number)] = (None, color, 1, 2)
        order += [("wire", number), ("spare", number), ("halo", number)]
    order.append("text")
    for key in order:
        if key not in layers:
            continue
        fill, frame, pattern, width = styles[key]
        info = layout.get_info(layers[key])
        node = lay.LayerPropertiesNode()
        node.source = f"{info.layer}/{info.datatype}@1"
        node.dither_pattern = pattern
        node.fill_color = frame if fill is None else fill
        node.frame_color = frame
        node.width = width
        view.insert_layer(view.end_layers(), node)

    height = round(args.width * extent.height() / extent.width())
    box = extent.to_dtype(layout.dbu)
    view.zoom_box(box)
    view.save_image_with_options(args.output, args.width, height, 0, 2, 0, box, False)
    print(f"wrote {args.output}, {args.width} x {height} px")
    return 0


if __name__ == "__main__":
    sys.exit(main())
