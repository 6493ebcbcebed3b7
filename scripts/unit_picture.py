import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

UNITS = [
    ("receive front end", 0x2f6fd0, [r"u_rx_front\."]),
    ("receive core", 0x23a5b8, [r"u_rx_core\."]),
    ("receive buffer", 0x5bb33c, [r"u_rx_core\.u_rxbuf_control\."]),
    ("transmit core", 0xe07b1f, [r"u_tx_core\."]),
    ("transmit back end", 0xc8344a, [r"u_tx_back\."]),
    ("configuration", 0x8a4fc4, [r"u_tx_core\.u_config_decoder\.", r"u_link_control\."]),
    ("clocks and resets", 0x6b6b6b, [r"u_\w+_clock_mux\.", r"u_\w+_reset_sync\."]),
]
UNASSIGNED = ("unassigned", 0xd0d0d0)

# The routed view draws the lower signal layers and the straps. Wires on M4 to M7 would hide the
# cells and macros at this scale, so they are left out.
ROUTING = {"M2": 0xeeb4b4, "M3": 0xb4c4ee}
STRAPS = ("M5", "M6", "M7")
STRAP_COLOR = 0xe3d3a3
CELL_COLOR = 0xdcdcdc
MACRO_COLOR = 0xffffff

MACRO_LABEL_UM = 2.2
LEGEND_TEXT_UM = 2.5
MARGIN_UM = 2.0

# nets with more pins than this (clocks, resets, scan enable) do not carry a unit
NET_PIN_LIMIT = 16


def unit_of(name):
    best = None
    for index, (_, _, patterns) in enumerate(UNITS):
        for pattern in patterns:
            match = re.match(pattern, name)
            if match and (best is None or match.end() > best[1]):
                best = (index, match.end())
    return None if best is None else best[0]


def read_lefs(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes, classes


def unescape(name):
    return name.replace("\\", "")


def read_def(path, with_nets):
    die = None
    scale = 1000.0
    components = {}
    nets = []
    section = None
    statement = []
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    scale = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.fullmatch(r"-?\d+(\.\d+)?", word)]
                    die = [value / scale for value in numbers[:4]]
                elif words[0] == "COMPONENTS" or (words[0] == "NETS" and with_nets):
                    section = words[0]
                elif words[0] == "NETS":
                    break
                continue
            if words[:2] == ["END", section]:
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                if "(" in statement:
                    at = statement.index("(")
                    x, y = float(statement[at + 1]) / scale, float(statement[at + 2]) / scale
                    components[unescape(statement[1])] = (statement[2], x, y, statement[at + 4])
            else:
                head = statement.index("+") if "+" in statement else len(statement)
                pins = []
                index = 2
                while index < head:
                    if statement[index] == "(" and statement[index + 1] != "PIN":
                        pins.append(unescape(statement[index + 1]))
                        index += 4
                    else:
                        index += 1
                nets.append(sorted(set(pins)))
            statement = []
    if die is None:
        sys.exit(f"unit picture: no DIEAREA in {path}")
    if not components:
        sys.exit(f"unit picture: no placed components in {path}")
    if with_nets and not nets:
        sys.exit(f"unit picture: no nets in {path}")
    return die, components, nets


def check_sizes(components, sizes):
    missing = sorted({master for master, _, _, _ in components.values() if master not in sizes})
    if missing:
        sys.exit(f"unit picture: no LEF size for {', '.join(missing)}")


def assign_units(components, nets, classes):
    unit = {}
    for name, (master, _, _, _) in components.items():
        if not classes.get(master, "").startswith(("CORE SPACER", "CORE WELLTAP")):
            unit[name] = unit_of(name)

    neighbours = collections.defaultdict(list)
    for pins in nets:
        cells = [cell for cell in pins if cell in unit]
        if len(cells) > NET_PIN_LIMIT:
            continue
        for cell in cells:
            neighbours[cell].extend(other for other in cells if other != cell)

    # cells without a hierarchical name take the commonest unit among their neighbours, one ring at a time
    while True:
        found = {}
        for name in sorted(unit):
            if unit[name] is not None:
                continue
            votes = collections.Counter(unit[other] for other in neighbours[name] if unit[other] is not None)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        unit.update(found)
    return unit


def placed_box(components, sizes, name, to_dbu):
    master, x, y, orient = components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(to_dbu(x), to_dbu(y), to_dbu(x + width), to_dbu(y + height))


def die_size(die):
    return f"die {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um"


def frame(box, width):
    corners = [box.p1, db.Point(box.left, box.top), box.p2, db.Point(box.right, box.bottom), box.p1]
    return db.Path(corners, width)


def text_region(text, height_um, dbu, fit_um=None):
    generator = db.TextGenerator.default_generator()
    region = generator.text(text, dbu, height_um / generator.dheight())
    if fit_um and region.bbox().width() * dbu > fit_um:
        region = generator.text(text, dbu, height_um / generator.dheight() * fit_um / (region.bbox().width() * dbu))
    return region


class Picture:
    def __init__(self, layout):
        self.layout = layout
        self.top = layout.top_cell() or layout.create_cell("picture")
        self.styles = []

    def to_dbu(self, value):
        return int(round(value / self.layout.dbu))

    def layer(self, name, fill, border=None, pattern=0):
        index = self.layout.layer(db.LayerInfo(name))
        self.styles.append((index, fill, fill if border is None else border, pattern))
        return index

    def style(self, index, fill, border=None, pattern=0):
        self.styles.append((index, fill, fill if border is None else border, pattern))

    def macros(self, components, sizes, classes, fills):
        outlines = self.layer("macro outline", 0x000000)
        labels = self.layer("macro label", 0x000000)
        for name in sorted(components):
            master = components[name][0]
            if not classes.get(master, "").startswith("BLOCK"):
                continue
            box = placed_box(components, sizes, name, self.to_dbu)
            self.top.shapes(fills(name)).insert(box)
            self.top.shapes(outlines).insert(frame(box, self.to_dbu(0.3)))
            words = [word.removeprefix("u_") for word in name.split(".")[-2:] if word != "u_ram"]
            label = " ".join(words).replace("ram_", "").replace("_", " ")
            long_side = max(box.width(), box.height()) * self.layout.dbu
            text = text_region(label, MACRO_LABEL_UM, self.layout.dbu, 0.85 * long_side)
            if box.height() > box.width():
                text.transform(db.Trans(db.Trans.R90))
            text.move(box.center() - text.bbox().center())
            self.top.shapes(labels).insert(text)

    def die(self, die):
        outline = self.layer("die", 0x000000)
        box = db.Box(*[self.to_dbu(value) for value in die])
        self.top.shapes(outline).insert(frame(box, self.to_dbu(0.4)))

    # rows of four under the block
    def legend(self, die, entries):
        labels = self.layer("legend", 0x000000)
        pitch = (die[2] - die[0]) / 4
        side = LEGEND_TEXT_UM * 1.4
        for position, (text, layer) in enumerate(entries):
            x = die[0] + (position % 4) * pitch
            y = die[1] - 7.0 - (position // 4) * 6.0
            if layer is not None:
                self.top.shapes(layer).insert(db.Box(self.to_dbu(x), self.to_dbu(y), self.to_dbu(x + side), self.to_dbu(y + side)))
            region = text_region(text, LEGEND_TEXT_UM, self.layout.dbu)
            region.move(db.Point(self.to_dbu(x + side + 0.8), self.to_dbu(y + LEGEND_TEXT_UM * 0.2)) - region.bbox().p1)
            self.top.shapes(labels).insert(region)

    def save(self, path, width_px):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.show_layout(self.layout, False)
        view.max_hier()
        view.clear_layers()
        # later entries are drawn over earlier ones
        for index, fill, border, pattern in self.styles:
            properties = lay.LayerProperties()
            properties.source_layer_index = index
            properties.fill_color = fill
            properties.frame_color = border
            properties.dither_pattern = pattern
            properties.width = 0 if border == fill else 1
            view.insert_layer(view.end_layers(), properties)
        bbox = self.top.dbbox().enlarged(MARGIN_UM, MARGIN_UM)
        height_px = int(round(width_px * bbox.height() / bbox.width()))
        view.zoom_box(bbox)
        view.save_image_with_options(path, width_px, height_px, 0, 3, 0, bbox, False)


def draw_units(def_path, sizes, classes, out_path, width_px):
    die, components, nets = read_def(def_path, with_nets=True)
    check_sizes(components, sizes)
    unit = assign_units(components, nets, classes)
    layout = db.Layout()
    layout.dbu = 0.001
    picture = Picture(layout)

    fills = [picture.layer(name, color) for name, color, _ in UNITS]
    unassigned = picture.layer(UNASSIGNED[0], UNASSIGNED[1])
    counts = collections.Counter()
    for name in sorted(unit):
        master = components[name][0]
        if classes.get(master, "").startswith("BLOCK"):
            continue
        box = placed_box(components, sizes, name, picture.to_dbu)
        index = unit[name]
        counts[index] += 1
        picture.top.shapes(unassigned if index is None else fills[index]).insert(box)

    macro_fills = [picture.layer(f"{name} macro", color, 0x000000, 2) for name, color, _ in UNITS]
    picture.macros(components, sizes, classes, lambda name: unassigned if unit[name] is None else macro_fills[unit[name]])
    picture.die(die)

    total = sum(counts.values())
    names = [name for name, _, _ in UNITS] + [UNASSIGNED[0]]
    keys = list(range(len(UNITS))) + [None]
    entries = [(f"{name} {counts[key]:,} ({100.0 * counts[key] / total:.0f}%)", layer)
               for name, key, layer in zip(names, keys, fills + [unassigned])]
    for text, _ in entries:
        print(f"unit {text}")
    print(f"cells: {total}")
    picture.legend(die, entries + [(die_size(die), None)])
    picture.save(out_path, width_px)


def draw_routing(def_path, lef_paths, sizes, classes, out_path, width_px):
    die, components, _ = read_def(def_path, with_nets=False)
    check_sizes(components, sizes)
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.lef_files = lef_paths
    config.read_lef_with_def = False
    config.produce_cell_outlines = True
    config.produce_routing = True
    config.produce_special_routing = True
    config.special_routing_suffix = ".power"
    config.special_routing_datatype = 5
    for setting in ("produce_via_geometry", "produce_lef_pins", "produce_pins", "produce_obstructions",
                    "produce_blockages", "produce_labels", "produce_regions", "produce_placement_blockages"):
        setattr(config, setting, False)
    layout = db.Layout()
    layout.read(def_path, options)
    picture = Picture(layout)

    # logic cells show their area, macros get the outline drawn below, fillers and taps nothing
    outline = layout.find_layer(db.LayerInfo("OUTLINE"))
    if outline is None:
        sys.exit(f"unit picture: no cell outlines read from {def_path}")
    for cell in layout.each_cell():
        if classes.get(cell.name, "").startswith(("BLOCK", "CORE SPACER", "CORE WELLTAP")):
            cell.clear(outline)
    picture.style(outline, CELL_COLOR)

    drawn = [(f"{metal}.power", STRAP_COLOR) for metal in STRAPS] + list(ROUTING.items())
    for name, color in drawn:
        index = layout.find_layer(db.LayerInfo(name))
        if index is None:
            sys.exit(f"unit picture: no shapes on {name} in {def_path}")
        picture.style(index, color)

    macro_fill = picture.layer("macro", MACRO_COLOR, 0x000000)
    picture.macros(components, sizes, classes, lambda name: macro_fill)
    picture.die(die)

    entries = [("standard cells", picture.layer("cells swatch", CELL_COLOR)), ("macros", macro_fill)]
    for metal, color in ROUTING.items():
        entries.append((f"{metal} wires", picture.layer(f"{metal} swatch", color)))
    entries.append((f"{STRAPS[0]} to {STRAPS[-1]} straps", picture.layer("strap swatch", STRAP_COLOR)))
    entries.append((f"wires above {max(ROUTING)} not drawn", None))
    entries.append((die_size(die), None))
    picture.legend(die, entries)
    picture.save(out_path, width_px)
    macros = sum(1 for master, _, _, _ in components.values() if classes.get(master, "").startswith("BLOCK"))
    print(f"routing: {', '.join(ROUTING)} wires and {', '.join(STRAPS)} straps drawn, {macros} macros")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--view", choices=("units", "routing"), default="units")
    parser.add_argument("--width", type=int, default=1200)
    args = parser.parse_args()

    sizes, classes = read_lefs(args.lef)
    if args.view == "units":
        draw_units(args.def_path, sizes, classes, args.out, args.width)
    else:
        draw_routing(args.def_path, args.lef, sizes, classes, args.out, args.width)


if __name__ == "__main__":
    main()
