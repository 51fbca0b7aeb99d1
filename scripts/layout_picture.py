import argparse
import re
import struct
import sys
import zlib
from collections import Counter, defaultdict

import numpy as np
import klayout.db as db

# UNITS
# Matched in order against the instance name without its escapes.
UNIT_RULES = [(f"region {index}", rf"^g_region\[{index}\]\.u_region\.") for index in range(8)]
UNIT_RULES += [(f"lane {index}", rf"^g_lane\[{index}\]\.u_lane\.") for index in range(6)]
UNIT_RULES += [
    ("input", r"^u_input\."),
    ("output", r"^u_output\."),
    ("tracker", r"^u_rls\."),
    ("ring", r"^u_ring\."),
    ("clock", r"^(clkbuf_|sram_clock|(g_region\[\d+\]\.)?u_gate_[a-z]+\.)"),
]
LOGIC_UNITS = [unit for unit, _ in UNIT_RULES if unit != "clock"]
PHYSICAL_MASTERS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Scan and clock pins join cells of different units, so they take no part in the vote.
SKIPPED_PINS = {"SI", "SE", "CLK"}
LARGEST_VOTING_NET = 32

COLOURS = {
    "background": (14, 17, 22),
    "die": (22, 26, 32),
    "fill": (42, 48, 57),
    "other": (120, 126, 136),
    "region 0": (70, 136, 245),
    "region 1": (40, 180, 160),
    "region 2": (150, 106, 220),
    "region 3": (108, 170, 72),
    "region 4": (90, 170, 235),
    "region 5": (185, 150, 75),
    "region 6": (200, 90, 160),
    "region 7": (150, 200, 200),
    "lanes even": (243, 150, 40),
    "lanes odd": (255, 205, 130),
    "input": (232, 72, 84),
    "output": (255, 110, 190),
    "tracker": (245, 225, 60),
    "ring": (60, 220, 255),
    "clock": (255, 255, 255),
    "blockage": (215, 80, 80),
    "pin": (255, 236, 150),
    "outline": (230, 233, 238),
    "text": (205, 210, 218),
}


def colour_of(unit):
    if unit.startswith("lane "):
        return COLOURS["lanes even" if int(unit.split()[1]) % 2 == 0 else "lanes odd"]
    return COLOURS[unit]


def plain(name):
    return name.replace("\\", "")


# LEF AND DEF
def read_macro_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": [], "blockages": [], "regions": [], "nets": []}
    section = None
    statement = ""
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    design["dbu"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                    design["die"] = db.Box(*numbers[:4])
                elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                continue

            # Of a net only the connections are kept, which end at its first option.
            if section == "NETS":
                if words[0] == "-":
                    statement = line
                elif statement:
                    statement += line
                if statement and ("+" in words or ";" in words or line.rstrip().endswith(";")):
                    connections = statement.split(" + ")[0].split(";")[0]
                    design["nets"].append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections))
                    statement = ""
                continue

            statement += line
            if not statement.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            words = text.split()
            if section == "COMPONENTS":
                place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if place:
                    design["components"].append(
                        (plain(words[1]), words[2], int(place.group(2)), int(place.group(3)), place.group(4)))
            elif section == "PINS":
                if "USE POWER" in text or "USE GROUND" in text:
                    continue
                rect = re.search(r"LAYER \S+ \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
                place = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if rect and place:
                    x, y = int(place.group(2)), int(place.group(3))
                    design["pins"].append(db.Box(x + int(rect.group(1)), y + int(rect.group(2)),
                                                 x + int(rect.group(3)), y + int(rect.group(4))))
            elif section == "BLOCKAGES":
                for rect in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    design["blockages"].append(db.Box(*map(int, rect)))
            elif section == "REGIONS":
                for rect in re.findall(r"\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    design["regions"].append(db.Box(*map(int, rect)))
    if "die" not in design or not design["components"]:
        sys.exit(f"error: {path} has no die area or no components")
    return design


# UNIT OF EVERY CELL
def name_unit(name, master):
    if PHYSICAL_MASTERS.match(master) or name.startswith("spare_"):
        return "fill"
    for unit, pattern in UNIT_RULES:
        if re.match(pattern, name):
            return unit
    return None


def infer_units(names, units, nets):
    """Gives each cell that synthesis renamed the unit that most of its neighbours have."""
    index = {name: number for number, name in enumerate(names)}
    members = []
    for net in nets:
        cells = {index[plain(inst)] for inst, pin in net if plain(inst) in index and pin not in SKIPPED_PINS}
        cells = sorted(cell for cell in cells if units[cell] not in ("fill", "clock"))
        if 2 <= len(cells) <= LARGEST_VOTING_NET:
            members.append(cells)
    nets_of = defaultdict(list)
    for number, cells in enumerate(members):
        for cell in cells:
            nets_of[cell].append(number)

    def vote(cell, labels):
        tally = Counter()
        for number in nets_of[cell]:
            for other in members[number]:
                if other != cell and labels[other] in LOGIC_UNITS:
                    tally[labels[other]] += 1.0 / (len(members[number]) - 1)
        return tally.most_common(1)[0][0] if tally else None

    labels = list(units)
    open_cells = [cell for cell, unit in enumerate(units) if unit is None]
    rounds = 0
    while open_cells:
        rounds += 1
        decided = {cell: vote(cell, labels) for cell in open_cells}
        if not any(decided.values()):
            break
        for cell, unit in decided.items():
            labels[cell] = unit
        open_cells = [cell for cell in open_cells if labels[cell] is None]

    # The same vote, taken on the cells that kept their names, shows how far it can be trusted.
    named = [cell for cell, unit in enumerate(units) if unit in LOGIC_UNITS and nets_of[cell]]
    agreed = sum(1 for cell in named if vote(cell, labels) == units[cell])
    renamed = sum(1 for unit in units if unit is None)
    print(f"unit inferred for {renamed - len(open_cells)} of {renamed} renamed cells in {rounds} rounds;"
          f" the vote gives the unit of its name to {agreed} of {len(named)} named cells"
          f" ({100.0 * agreed / max(1, len(named)):.1f}%)")
    return [label or "other" for label in labels]


# CANVAS
class Canvas:
    def __init__(self, die, pixel, margin, legend_height):
        self.pixel = pixel
        self.origin = db.Point(die.left - margin * pixel, die.bottom - margin * pixel)
        self.width = (die.width() + pixel - 1) // pixel + 2 * margin
        self.layout_height = (die.height() + pixel - 1) // pixel + 2 * margin
        self.height = self.layout_height + legend_height
        self.image = np.empty((self.height, self.width, 3))
        self.image[:] = COLOURS["background"]

    def column(self, x):
        return (x - self.origin.x) // self.pixel

    def row(self, y):
        return self.layout_height - 1 - (y - self.origin.y) // self.pixel

    def snapped(self, box):
        def snap(value, origin):
            return origin + round((value - origin) / self.pixel) * self.pixel
        return db.Box(snap(box.left, self.origin.x), snap(box.bottom, self.origin.y),
                      snap(box.right, self.origin.x), snap(box.top, self.origin.y))

    # Rasterizing gives the covered area of every pixel, so edges come out smooth.
    def paint(self, region, colour, opacity=1.0):
        area = np.array(region.rasterize(self.origin, db.Vector(self.pixel, self.pixel),
                                         self.width, self.layout_height))
        alpha = np.clip(np.flipud(area) * (opacity / self.pixel ** 2), 0.0, 1.0)[..., None]
        layout = self.image[:self.layout_height]
        layout[:] = layout * (1.0 - alpha) + np.array(colour) * alpha

    def outline(self, box, colour, line_pixels=1, dashed=False, halo=False):
        # A halo puts a dark pixel on each side of the line, so that it shows on bright cells too.
        box = self.snapped(box)
        if halo:
            self.outline(box.enlarged(self.pixel, self.pixel), COLOURS["background"], line_pixels + 2, dashed)
        line = line_pixels * self.pixel
        rows = db.Region(db.Box(box.left, box.bottom, box.right, box.bottom + line))
        rows.insert(db.Box(box.left, box.top - line, box.right, box.top))
        columns = db.Region(db.Box(box.left, box.bottom, box.left + line, box.top))
        columns.insert(db.Box(box.right - line, box.bottom, box.right, box.top))
        if dashed:
            step = 4 * self.pixel
            across, along = db.Region(), db.Region()
            for x in range(box.left - (box.left - self.origin.x) % (2 * step), box.right, 2 * step):
                across.insert(db.Box(x, box.bottom, x + step, box.top))
            for y in range(box.bottom - (box.bottom - self.origin.y) % (2 * step), box.top, 2 * step):
                along.insert(db.Box(box.left, y, box.right, y + step))
            rows &= across
            columns &= along
        self.paint(rows + columns, colour)

    def text(self, left, baseline, string, height, colour):
        glyphs = db.TextGenerator.default_generator().text(string, 0.001, 1.0)
        glyphs = glyphs.transformed(db.ICplxTrans(100.0 * height / 700.0))
        columns, rows = glyphs.bbox().right // 100 + 2, glyphs.bbox().top // 100 + 2
        area = np.flipud(np.array(glyphs.rasterize(db.Point(0, 0), db.Vector(100, 100), columns, rows)))
        alpha = np.clip(area / 1e4, 0.0, 1.0)[..., None]
        window = self.image[baseline - rows + 1:baseline + 1, left:left + columns]
        window[:] = window * (1.0 - alpha) + np.array(colour) * alpha
        return left + columns

    # A palette of 256 colours, fitted by weighted k-means, keeps the file small.
    def save(self, path):
        pixels = np.clip(np.rint(self.image), 0, 255).reshape(-1, 3)
        colours, inverse, counts = np.unique(pixels, axis=0, return_inverse=True, return_counts=True)
        inverse = inverse.reshape(-1)
        palette = colours[np.argsort(-counts, kind="stable")[:256]].astype(float)
        for _ in range(12):
            distance = ((colours[:, None, :] - palette[None, :, :]) ** 2).sum(axis=2)
            nearest = distance.argmin(axis=1)
            for entry in range(len(palette)):
                chosen = nearest == entry
                if chosen.any():
                    palette[entry] = np.average(colours[chosen], axis=0, weights=counts[chosen])
        palette = np.clip(np.rint(palette), 0, 255).astype(np.uint8)
        indices = nearest[inverse].astype(np.uint8).reshape(self.height, self.width)
        raw = b"".join(b"\x00" + row.tobytes() for row in indices)

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
        with open(path, "wb") as png:
            png.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"PLTE", palette.tobytes())
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--pixel", type=float, default=0.17, help="um per pixel")
    arguments = parser.parse_args()

    sizes = read_macro_sizes(arguments.lef)
    design = read_def(arguments.def_path)
    dbu = design["dbu"]
    die = design["die"]
    print(f"{arguments.def_path}: {len(design['components'])} components, {len(design['nets'])} nets,"
          f" {len(design['pins'])} signal pins, {len(design['blockages'])} blockages")

    # CELLS AND UNITS
    cells, macros = [], []
    for name, master, x, y, orient in design["components"]:
        if master not in sizes:
            sys.exit(f"error: no LEF gives the size of {master} ({name})")
        width, height = (round(size * dbu) for size in sizes[master])
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = db.Box(x, y, x + width, y + height)
        if master.startswith("fakeram"):
            macros.append((name, box))
        else:
            cells.append((name, master, box))
    units = infer_units([name for name, _, _ in cells],
                        [name_unit(name, master) for name, master, _ in cells], design["nets"])
    counts = Counter(units)
    print("cells by unit: " + ", ".join(f"{unit} {counts[unit]}" for unit in sorted(counts)))

    # DRAWING
    canvas = Canvas(die, round(arguments.pixel * dbu), 8, 84)
    canvas.paint(db.Region(die), COLOURS["die"])
    shapes = defaultdict(db.Region)
    for (name, master, box), unit in zip(cells, units):
        shapes[unit].insert(box)
    for unit in ["fill", "other"] + LOGIC_UNITS + ["clock"]:
        if unit in shapes:
            canvas.paint(shapes[unit], colour_of(unit))

    for box in design["blockages"]:
        canvas.paint(db.Region(box), COLOURS["blockage"], 0.5)
    for box in design["regions"]:
        canvas.outline(box, COLOURS["outline"], 2, dashed=True, halo=True)
    cluster = db.Box()
    for (name, master, box), unit in zip(cells, units):
        if unit == "clock" and master.startswith("ICG"):
            cluster += box
    if not cluster.empty():
        margin = round(1.5 * dbu)
        canvas.outline(cluster.enlarged(margin, margin), COLOURS["clock"], 2, halo=True)

    for name, box in macros:
        region = re.match(r"g_region\[(\d+)\]", name)
        unit = f"region {region.group(1)}" if region else "other"
        canvas.paint(db.Region(box), tuple(0.3 * channel for channel in colour_of(unit)))
        canvas.outline(box, COLOURS["outline"], 2)
        label = f"SRAM {region.group(1)}" if region else "SRAM"
        left = canvas.column(box.center().x) - 3 * len(label)
        canvas.text(left, canvas.row(box.center().y) + 5, label, 10, COLOURS["text"])
    canvas.outline(die, COLOURS["outline"])

    # Each pin is drawn as a short tick across its edge.
    tick = 4 * canvas.pixel
    for box in design["pins"]:
        centre = box.center()
        if min(centre.x - die.left, die.right - centre.x) < min(centre.y - die.bottom, die.top - centre.y):
            mark = db.Box(centre.x - tick // 2, centre.y - canvas.pixel // 2, centre.x + tick // 2, centre.y + canvas.pixel // 2)
        else:
            mark = db.Box(centre.x - canvas.pixel // 2, centre.y - tick // 2, centre.x + canvas.pixel // 2, centre.y + tick // 2)
        canvas.paint(db.Region(mark), COLOURS["pin"])

    # LEGEND
    spares = any(name.startswith("spare_") for name, _, _ in cells)
    tree = any(unit == "clock" and not master.startswith("ICG") for (_, master, _), unit in zip(cells, units))
    regions = sorted({int(match.group(1)) for match in (re.match(r"g_region\[(\d+)\]", name) for name, _ in macros)
                      if match})
    entries = [("fill", f"region {index}", f"Region {index}") for index in regions]
    entries += [("fill", "lanes even", "Lanes 0, 2, 4"), ("fill", "lanes odd", "Lanes 1, 3, 5"),
                ("fill", "input", "Input stage"), ("fill", "output", "Output stage"),
                ("fill", "tracker", "Tracker"), ("fill", "ring", "Ring node"),
                ("fill", "clock", "Clock tree and gates" if tree else "Root clock gates"),
                ("fill", "other", "Other logic"), ("fill", "fill", "Fill, taps, spares" if spares else "Fill and taps"),
                ("frame", "outline", "SRAM"), ("frame", "clock", "Root gate cluster"),
                ("dash", "outline", "Ring node patch")]
    if design["blockages"]:
        entries.append(("fill", "blockage", "Placement blockage"))
    entries.append(("tick", "pin", "Pins"))

    left, baseline = 12, canvas.layout_height + 16
    for kind, key, label in entries:
        if left + 30 + 9 * len(label) > canvas.width - 8:
            left, baseline = 12, baseline + 22
        swatch = canvas.image[baseline - 10:baseline + 1, left:left + 11]
        if kind == "fill":
            swatch[:] = COLOURS[key]
        elif kind == "tick":
            swatch[:, 5] = COLOURS[key]
        else:
            swatch[[0, -1], :] = COLOURS[key]
            swatch[:, [0, -1]] = COLOURS[key]
            if kind == "dash":
                swatch[[0, -1], 4:7] = COLOURS["background"]
                swatch[4:7, [0, -1]] = COLOURS["background"]
        left = canvas.text(left + 16, baseline, label, 10, COLOURS["text"]) + 14
    canvas.save(arguments.out)
    print(f"wrote {arguments.out}: {canvas.width} x {canvas.height} pixels")


if __name__ == "__main__":
    main()
