#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import defaultdict

ORIENT_FLIPS_X = {"N": False, "FN": True, "S": True, "FS": False}
SIDES = ("west", "east", "south", "north")


class Failures(list):
    def add(self, rule, text):
        self.append(f"{rule}: {text}")


def read_settings(paths):
    """Settings of the flow; a later file changes those of an earlier one."""
    settings = {}
    pattern = re.compile(r"^set\s+(\w+)\s+(\{[^}]*\}|\S+)")
    lines = [line for path in ([paths] if isinstance(paths, str) else paths) for line in open(path)]
    for line in lines:
        match = pattern.match(line.strip())
        if not match:
            continue
        value = match.group(2)
        if value.startswith("{"):
            value = value[1:-1]
        elif "[" in value or "$" in value:
            continue
        try:
            settings[match.group(1)] = float(value)
        except ValueError:
            settings[match.group(1)] = value
    return settings


def read_lef(paths):
    """Size and pin directions of each macro, and the signal pin boxes of blocks."""
    masters = {}
    for path in paths:
        master = pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = masters.setdefault(words[1], {"pins": {}, "boxes": [], "block": False})
            elif master is None:
                continue
            elif words[0] == "SIZE":
                master["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "CLASS" and words[1] == "BLOCK":
                master["block"] = True
            elif words[0] == "PIN":
                pin = words[1]
                master["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                master["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                master["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "RECT" and master["pins"][pin]["use"] == "SIGNAL":
                master["boxes"].append(tuple(float(v) for v in words[1:5]))
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return masters


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "wires": [], "blockages": []}
    section = None
    statement = []
    for line in open(path):
        text = line.strip()
        if not text:
            continue
        words = text.split()
        if section is None:
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(v) for v in re.findall(r"-?\d+", text)]
                design["die"] = numbers[:4]
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES", "SPECIALNETS"):
                section = words[0]
            continue
        if words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
            continue
        statement.append(text)
        if not text.endswith(";"):
            continue
        body = " ".join(statement)
        statement = []
        if section == "COMPONENTS":
            match = re.match(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", body)
            if match:
                name, master, _, x, y, orient = match.groups()
                design["components"][unescape(name)] = (master, float(x), float(y), orient)
            elif body.startswith("-"):
                raise SystemExit(f"unplaced or unread component: {body[:120]}")
        elif section == "PINS":
            match = re.match(r"-\s+(\S+)\s+\+\s+NET\s+(\S+)", body)
            if not match or "+ SPECIAL" in body:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", body)
            place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            direction = re.search(r"\+\s+DIRECTION\s+(\w+)", body)
            if not layer or not place or not direction:
                raise SystemExit(f"pin without layer, place or direction: {body[:120]}")
            design["pins"][unescape(match.group(1))] = (
                layer.group(1), float(place.group(2)), float(place.group(3)), direction.group(1))
        elif section == "NETS":
            match = re.match(r"-\s+(\S+)\s+(.*)", body)
            if not match:
                continue
            name = unescape(match.group(1))
            terminals = [(unescape(a), b) for a, b in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", match.group(2))
                         if a != "*" and not re.match(r"-?\d+$", a)]
            design["nets"][name] = terminals
            for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", match.group(2)):
                design["wires"].append((name, layer))
        elif section == "BLOCKAGES":
            numbers = [float(v) for v in re.findall(r"-?\d+", body)]
            design["blockages"].append(("SOFT" in body, numbers[:4]))
    for key in ("dbu", "die"):
        if key not in design:
            raise SystemExit(f"DEF has no {key}")
    return design


def unescape(name):
    return name.replace("\\", "")


def overlaps(a, b, tolerance=1e-6):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance and
            a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def component_box(design, masters, name):
    master, x, y, orient = design["components"][name]
    width, height = masters[master]["size"]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    dbu = design["dbu"]
    return (x / dbu, y / dbu, x / dbu + width, y / dbu + height)


def check_utilization(design, masters, settings, netlist, failures, frozen=False):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    margin = settings["core_margin"]
    core = (die[0] + margin, die[1] + margin, die[2] - margin, die[3] - margin)
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    if abs(aspect - settings["die_aspect"]) > 0.02 * settings["die_aspect"]:
        failures.add("die", f"aspect {aspect:.3f}, target {settings['die_aspect']}")
    area = 0.0
    for line in open(netlist):
        match = re.match(r"\s*(\w+)\s+\\?(\S+)\s*\($", line)
        if match and match.group(1) in masters:
            w, h = masters[match.group(1)]["size"]
            area += w * h
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    target = settings["core_utilization"]
    if area == 0:
        failures.add("utilization", f"no cells of the LEFs in {netlist}")
    elif frozen:
        # The 54% rule belongs to the netlist of the freeze, which set the outline. A later
        # netlist is reported against the frozen core and refused only when it outgrows it.
        frozen_area = settings.get("frozen_cell_area", 0.0) + settings.get("frozen_sram_area", 0.0)
        if not frozen_area:
            failures.add("utilization", "the settings give no frozen_cell_area and frozen_sram_area")
        elif abs(frozen_area / core_area - target) > 0.015:
            failures.add("utilization", f"the netlist of the freeze fills {100 * frozen_area / core_area:.2f}% "
                         f"of the core, target {100 * target:.0f}%")
        else:
            print(f"netlist of the freeze {frozen_area:.1f} um2, {100 * frozen_area / core_area:.2f}% of the core")
        if utilization > target + 0.015:
            failures.add("utilization", f"synthesized cells and SRAMs fill {100 * utilization:.1f}% of the "
                         f"frozen core, above {100 * (target + 0.015):.1f}%")
    elif abs(utilization - target) > 0.015:
        failures.add("utilization", f"synthesized cells and SRAMs fill {100 * utilization:.1f}% of the core, "
                     f"target {100 * target:.0f}%")
    placed = sum((box[2] - box[0]) * (box[3] - box[1])
                 for box in (component_box(design, masters, name) for name in design["components"]))
    print(f"die {width:.3f} x {height:.3f} um, synthesized utilization {100 * utilization:.1f}%, "
          f"placed {100 * placed / core_area:.1f}%")
    return core


def check_outline(design, settings, failures):
    """The die is the frozen core and its margins."""
    size = str(settings.get("frozen_core_size", "")).split()
    if len(size) != 2:
        failures.add("outline", "the settings freeze no core size")
        return
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    margin = settings["core_margin"]
    width, height = (float(v) + 2 * margin for v in size)
    if abs(die[2] - die[0] - width) > 0.001 or abs(die[3] - die[1] - height) > 0.001:
        failures.add("outline", f"die {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um, "
                     f"frozen {width:.3f} x {height:.3f} um")
    else:
        print(f"die {width:.3f} x {height:.3f} um, {width * height:.1f} um2, as frozen")


def sram_pin_side(master):
    boxes = master["boxes"]
    width = master["size"][0]
    if all(box[2] <= 1.0 for box in boxes):
        return "west"
    if all(box[0] >= width - 1.0 for box in boxes):
        return "east"
    raise SystemExit("SRAM signal pins lie on neither the west nor the east edge")


def check_srams(design, masters, settings, core, failures):
    pattern = re.compile("^" + settings["sram_instance_pattern"] + "$")
    srams = {}
    for name, (master, x, y, orient) in design["components"].items():
        match = pattern.match(name)
        if match:
            srams[int(match.group(1))] = name
    count = len(srams)
    if count < 4 or count % 2:
        failures.add("srams", f"{count} SRAMs, expected an even number from 4 to 8")
        return []
    per_row = count // 2
    tile_width = (core[2] - core[0]) / per_row
    halo = settings["macro_halo"]
    channel = settings["hold_channel"]
    keepouts = []
    for region, name in sorted(srams.items()):
        master, _, _, orient = design["components"][name]
        box = component_box(design, masters, name)
        native = sram_pin_side(masters[master])
        if ORIENT_FLIPS_X.get(orient) is None:
            failures.add("orientation", f"{name} is turned ({orient})")
            continue
        side = native if not ORIENT_FLIPS_X[orient] else {"west": "east", "east": "west"}[native]
        column = region % per_row
        tile_centre = core[0] + (column + 0.5) * tile_width
        north = region < per_row
        centre = (box[0] + box[2]) / 2
        if 2 * column + 1 == per_row and abs(centre - tile_centre) < 1.0:
            # An SRAM at the middle of the edge: the middle tiles lie diagonally across the centre
            wanted = "west" if north else "east"
        else:
            wanted = "east" if centre < tile_centre else "west"
        if side != wanted:
            failures.add("orientation", f"{name} has its pins to the {side}, away from its tile")
        if north and abs(box[3] - core[3]) > 0.05 or not north and abs(box[1] - core[1]) > 0.05:
            failures.add("srams", f"{name} is not against the {'north' if north else 'south'} core edge")
        halo_box = (box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo)
        if side == "east":
            channel_box = (box[2] + halo, box[1] - halo, box[2] + halo + channel, box[3] + halo)
        else:
            channel_box = (box[0] - halo - channel, box[1] - halo, box[0] - halo, box[3] + halo)
        keepouts.append((name, halo_box, channel_box))
    return keepouts


def check_keepouts(design, masters, keepouts, failures, routed=False):
    in_halo = defaultdict(list)
    in_channel = defaultdict(list)
    for name, (master, *_rest) in design["components"].items():
        if masters[master]["block"] or master.startswith("TAPCELL"):
            continue
        # The tree stage opens the hold channels, and filler goes into every
        # gap, so a routed layout is held to the halos alone.
        if routed and master.startswith("FILLER"):
            continue
        box = component_box(design, masters, name)
        for sram, halo_box, channel_box in keepouts:
            if overlaps(box, halo_box):
                in_halo[sram].append(name)
            elif not routed and overlaps(box, channel_box) and not re.match(r"(BUF|INV|HB)", master):
                in_channel[sram].append(name)
    if routed:
        print("hold channels: not checked on a routed layout, halos checked")
    for sram, names in in_halo.items():
        failures.add("halo", f"{len(names)} cells in the halo of {sram}, first {names[0]}")
    for sram, names in in_channel.items():
        failures.add("channel", f"{len(names)} cells other than buffers in the hold channel of {sram}, "
                     f"first {names[0]}")


def pin_rule(name):
    rules = [
        (r"eq_", "west"), (r"dec_", "east"), (r"ring_in_", "north west"), (r"ring_out_", "north east"),
        (r"ring_clk$|ring_rst_n$", "north"), (r"core_clk$", "south middle"),
        (r"core_rst_n$|scan_en$|scan_in\[|scan_out\[", "south"),
    ]
    for pattern, rule in rules:
        if re.match(pattern, name):
            return rule
    return None


def lane_key(name):
    """Position of a port in lane order along its edge."""
    match = re.match(r"(\w+?)(?:\[(\d+)\])?$", name)
    base, bit = match.group(1), int(match.group(2) or -1)
    if base in ("eq_valid", "dec_valid"):
        return (-1, 0, 0)
    if base == "eq_sample":
        return (bit // 10, 0, bit)
    if base == "dec_decision":
        return (bit // 2, 0, bit)
    if base == "dec_sample":
        return (bit // 10, 1, bit)
    return None


def check_pins(design, settings, failures):
    dbu = design["dbu"]
    die = [v / dbu for v in design["die"]]
    top_layer = int(settings["signal_layers"].split("-")[1].lstrip("M"))
    edges = defaultdict(list)
    for name, (layer, x, y, _direction) in design["pins"].items():
        x, y = x / dbu, y / dbu
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=distances.get)
        rule = pin_rule(name)
        if not layer.startswith("M") or int(layer[1:]) > top_layer:
            failures.add("layers", f"pin {name} on {layer}")
        if rule is None:
            failures.add("pins", f"{name} has no side in the floorplan")
            continue
        words = rule.split()
        if side != words[0]:
            failures.add("pins", f"{name} on the {side} edge, wanted {rule}")
            continue
        middle = (die[0] + die[2]) / 2
        if "west" in words[1:] and x > middle or "east" in words[1:] and x < middle:
            failures.add("pins", f"{name} on the wrong half of the {side} edge")
        if "middle" in words[1:] and abs(x - middle) > 0.05 * (die[2] - die[0]):
            failures.add("pins", f"{name} is {x - middle:.1f} um from the middle of the {side} edge")
        key = lane_key(name)
        if key is not None:
            edges[side].append((key, y, name))
    for side, pins in edges.items():
        pins.sort()
        positions = [y for _key, y, _name in pins]
        rising = all(a < b for a, b in zip(positions, positions[1:]))
        falling = all(a > b for a, b in zip(positions, positions[1:]))
        if not (rising or falling):
            failures.add("pins", f"{side} edge pins are not in lane order")


def check_layers(design, settings, failures):
    for key in ("signal_layers", "clock_layers"):
        top = settings[key].split("-")[1]
        if int(top.lstrip("M")) > 7:
            failures.add("layers", f"{key} reaches {top}")
    for net, layer in design["wires"]:
        if layer.startswith("M") and layer[1:].isdigit() and int(layer[1:]) > 7:
            failures.add("layers", f"signal net {net} routed on {layer}")
            break


def check_scan(design, masters, failures):
    drivers = {}
    loads = defaultdict(list)
    pin_net = {}
    for net, terminals in design["nets"].items():
        for inst, pin in terminals:
            pin_net[(inst, pin)] = net
            if inst == "PIN":
                if design["pins"][pin][3] == "INPUT":
                    drivers[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            master = design["components"].get(inst, (None,))[0]
            if master is None:
                raise SystemExit(f"net {net} names an unknown instance {inst}")
            direction = masters[master]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                drivers[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))

    def master_of(inst):
        return design["components"][inst][0]

    def clock_of(inst):
        net = pin_net.get((inst, "CLK"))
        for _step in range(200):
            if net is None or net not in drivers:
                return None
            source, pin = drivers[net]
            if source == "PIN":
                return pin
            name = master_of(source)
            if pin == "GCLK":
                net = pin_net.get((source, "CLK"))
            elif re.match(r"(BUF|INV|CKINV|HB)", name):
                net = pin_net.get((source, "A"))
            else:
                return None
        return None

    def next_in_chain(net):
        """The scan input or scan output port that a net reaches through buffers."""
        found = []
        queue = [net]
        for _step in range(200):
            if not queue:
                break
            current = queue.pop()
            for inst, pin in loads.get(current, []):
                if inst == "PIN" and pin.startswith("scan_out"):
                    found.append((inst, pin))
                elif inst != "PIN" and pin == "SI":
                    found.append((inst, pin))
                elif inst != "PIN" and re.match(r"(BUF|INV|HB)", master_of(inst)):
                    out = pin_net.get((inst, "Y"))
                    if out:
                        queue.append(out)
        return found

    def tied_low(inst, pin):
        source = drivers.get(pin_net.get((inst, pin)))
        return source is not None and source[0] != "PIN" and master_of(source[0]).startswith("TIELO")

    # A spare flop has every input tied low and stays off the chains.
    spares = set()
    for name, (master, *_rest) in design["components"].items():
        if master.startswith("SDF") and name.startswith("spare_") and \
                all(tied_low(name, pin) for pin in ("D", "SI", "SE", "CLK")):
            spares.add(name)
    scan_flops = {name for name, (master, *_rest) in design["components"].items()
                  if master.startswith("SDF") and name not in spares}
    print(f"spare flops off the chains, inputs tied low: {len(spares)}")
    seen = set()
    chains = 0
    ring_chains = 0
    for chain in range(9):
        port = f"scan_in[{chain}]"
        net = pin_net.get(("PIN", port))
        if net is None:
            failures.add("scan", f"{port} is not connected")
            continue
        flops = []
        clocks = set()
        for _step in range(len(scan_flops) + 1):
            targets = next_in_chain(net)
            if len(targets) != 1:
                failures.add("scan", f"chain {chain} forks or stops after {len(flops)} flops ({len(targets)} loads)")
                break
            inst, pin = targets[0]
            if inst == "PIN":
                if pin != f"scan_out[{chain}]":
                    failures.add("scan", f"chain {chain} ends on {pin}")
                break
            if inst in seen:
                failures.add("scan", f"{inst} is on two chains or a loop")
                break
            seen.add(inst)
            flops.append(inst)
            clocks.add(clock_of(inst))
            net = pin_net.get((inst, "QN")) or pin_net.get((inst, "Q"))
        else:
            failures.add("scan", f"chain {chain} does not end")
        if len(clocks) != 1 or None in clocks:
            failures.add("scan", f"chain {chain} mixes or loses clocks: {sorted(str(c) for c in clocks)}")
        elif clocks == {"ring_clk"}:
            ring_chains += 1
        if flops and re.search(r"stage1_q|stage_q\[0\]", flops[-1]):
            failures.add("scan", f"chain {chain} ends on the synchronizer stage {flops[-1]}")
        chains += 1
        print(f"scan chain {chain}: {len(flops)} flops on {', '.join(sorted(str(c) for c in clocks))}")
    if ring_chains != 1:
        failures.add("scan", f"{ring_chains} chains on ring_clk, expected 1")
    missed = scan_flops - seen
    if missed:
        failures.add("scan", f"{len(missed)} scan flops on no chain, first {sorted(missed)[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, action="append")
    parser.add_argument("--netlist", default="build/synth/dfe.v")
    parser.add_argument("--frozen-outline", action="store_true", help="hold the die to the frozen core size")
    parser.add_argument("--routed", action="store_true", help="a routed DEF, whose gaps hold filler cells")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")
    lefs = [os.path.join(platform, f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "SL", "R")]
    lefs.append(os.path.join(platform, f"{settings['sram_master']}.lef"))
    masters = read_lef(lefs)
    design = read_def(arguments.def_file)
    missing = {master for master, *_rest in design["components"].values()} - set(masters)
    if missing:
        raise SystemExit(f"masters without a LEF: {sorted(missing)[:5]}")

    failures = Failures()
    if arguments.frozen_outline:
        check_outline(design, settings, failures)
    core = check_utilization(design, masters, settings, arguments.netlist, failures, arguments.frozen_outline)
    keepouts = check_srams(design, masters, settings, core, failures)
    check_keepouts(design, masters, keepouts, failures, arguments.routed)
    check_pins(design, settings, failures)
    check_layers(design, settings, failures)
    check_scan(design, masters, failures)

    for failure in failures:
        print(failure)
    if failures:
        print(f"floorplan check failed: {len(failures)} problems")
        return 1
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
