#!/usr/bin/env python3
"""Mapping of revision 1 onto the spare cells of revision 0's final netlist: the connection edits that the
metal-only stage applies, and a table of each function with its cells, groups and distances."""
import argparse
import math
import re
import sys
from collections import defaultdict

import eco_nets

LANES = 6
SPARE = re.compile(r"^spare_([a-z]+\d*)_(\d+)_(\d+|tie)$")
PINS_IN = {"INV": ["A"], "BUF": ["A"], "NAND2": ["A", "B"], "NOR2": ["A", "B"],
           "AO22": ["A1", "A2", "B1", "B2"], "OAI22": ["A1", "A2", "B1", "B2"],
           "AO221": ["A1", "A2", "B1", "B2", "C"]}


def def_net_layers(path, names):
    """Routing layers of the named nets in a DEF."""
    layers = {name: set() for name in names}
    current = None
    in_nets = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                current = name if name in layers else None
            if current:
                layers[current].update(re.findall(r"\b(M\d)\b", line))
    return layers


class Mapper:
    def __init__(self, netlist, places):
        self.netlist = netlist
        self.places = places
        self.edits = []
        self.table = []
        self.spares = defaultdict(list)        # unit -> [(name, kind, x, y)]
        self.used = set()
        self.changed = set()
        self.new_nets = []
        self.new_places = {}
        for name, cell, _pins in netlist.instances:
            match = SPARE.match(name)
            if match and match.group(3) != "tie":
                kind = re.match(r"([A-Z]+\d*)", cell).group(1)
                if kind.startswith("SDFH"):
                    kind = "SDFH"
                x, y = places[name]
                self.spares[match.group(1)].append((name, kind, x, y))

    def pins(self, instance):
        return self.netlist.instances[self.netlist.by_name[instance]][2]

    def place(self, instance):
        if instance not in self.places:
            sys.exit(f"error: no place for {instance}")
        return self.places[instance]

    def net_place(self, net):
        if net in self.new_places:
            return self.new_places[net]
        index, _pin = self.netlist.driver[net]
        return self.place(self.netlist.instances[index][0])

    def take(self, kind, anchor, units):
        best = None
        for unit in units:
            for name, spare_kind, x, y in self.spares[unit]:
                if spare_kind != kind or name in self.used:
                    continue
                distance = abs(x - anchor[0]) + abs(y - anchor[1])
                if best is None or distance < best[0]:
                    best = (distance, name, unit)
        if best is None:
            sys.exit(f"error: no free {kind} spare in {', '.join(units)}")
        self.used.add(best[1])
        return best[1]

    def net(self, name):
        self.edits.append(("net", name))
        self.new_nets.append(name)
        return name

    def connect(self, instance, pin, net):
        old = self.pins(instance).get(pin)
        if old:
            self.changed.add(old)
        self.changed.add(net)
        self.edits.append(("connect", instance, pin, net))

    def gate(self, function, kind, inputs, output, units, anchor=None):
        """A spare gate of kind with its inputs (pin -> net) driving the new net output."""
        if anchor is None:
            points = [self.net_place(net) for net in inputs.values()]
            anchor = (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))
        instance = self.take(kind, anchor, units)
        for pin, net in inputs.items():
            self.connect(instance, pin, net)
        self.connect(instance, "Y", self.net(output))
        x, y = self.place(instance)
        self.new_places[output] = (x, y)
        far = max(abs(x - self.net_place(net)[0]) + abs(y - self.net_place(net)[1]) for net in inputs.values())
        self.table.append((function, instance, kind, ", ".join(f"{p}={n}" for p, n in inputs.items()), output,
                           x, y, far))
        return output


def pick(rows, function, polarity, near=None, exclude=()):
    """The net found for function with polarity, the nearest to near where several are."""
    found = [row for row in rows if row[0] == function and row[2] == polarity and row[3] not in exclude]
    if not found:
        return None
    if near is not None and len(found) > 1:
        found.sort(key=lambda row: (math.inf if math.isnan(row[7]) else abs(row[7] - near[0]) + abs(row[8] - near[1])))
    return found[0][1]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--regions", type=int, required=True)
    parser.add_argument("--reference", required=True, help="synthesized netlist of the patched RTL")
    parser.add_argument("--edits", required=True, help="connection edits for the stage script")
    parser.add_argument("--report", required=True, help="table of the mapping")
    parser.add_argument("--nets", required=True, help="table of the nets found for each function")
    parser.add_argument("--avoid", help="table of spare cells to leave free: configuration, cell, reason")
    parser.add_argument("--configuration", default="", help="name of the configuration in the avoid table")
    options = parser.parse_args()

    netlist = eco_nets.Netlist(options.netlist, options.lib)
    places = eco_nets.def_locations(options.def_file)
    rows = eco_nets.find_all(netlist, places, options.regions, 1)
    with open(options.nets, "w") as handle:
        handle.write("function\tnet\tpolarity\tdriver\tcell\tpin\tloads\tx_um\ty_um\n")
        for row in rows:
            handle.write("\t".join(f"{item:.2f}" if isinstance(item, float) else str(item) for item in row) + "\n")
    reference = open(options.reference).read()

    def register_name(pattern):
        names = set(re.findall(r"\\(" + pattern + r"\$\S+)", reference))
        if len(names) != 1:
            sys.exit(f"error: {len(names)} registers of the reference match {pattern}")
        return names.pop()

    mapper = Mapper(netlist, places)
    if options.avoid:
        for line in open(options.avoid):
            fields = line.rstrip("\n").split("\t")
            if line.startswith("#") or not line.strip():
                continue
            if len(fields) != 3:
                sys.exit(f"error: {options.avoid}: a line needs configuration, cell and reason: {line.strip()}")
            if fields[0] == options.configuration:
                if fields[1] not in netlist.by_name:
                    sys.exit(f"error: {options.avoid}: no cell {fields[1]}")
                mapper.used.add(fields[1])
    lane_units = [f"lane{lane}" for lane in range(LANES)]
    ring_units = ["ring", "tracker"] + [f"lane{lane}" for lane in range(LANES)]
    leaf_nets = set()
    chains = []                                             # (new flop, register, clock net, next flop)

    def flop_of(pattern):
        found = [name for name in netlist.by_name if re.fullmatch(pattern, name)]
        if len(found) != 1:
            sys.exit(f"error: {len(found)} flops match {pattern}")
        return found[0]

    # Nets that the change reroutes are kept below M6 where a choice exists, so that M6 to M9 stay as
    # released: clock leaves, scan enables and links, and the reset net.
    routed_layers = def_net_layers(options.def_file, set(netlist.driver))

    def low(net):
        return bool(routed_layers.get(net)) and max(routed_layers[net]) <= "M5"

    def top_layer(net):
        return max(routed_layers.get(net) or {"M1"})

    def chain_link(clock_groups, anchor):
        """The next flop of a chain whose scan input the new flop takes over. Its clock, scan enable and
        scan input nets are routed again, so a flop whose three nets stay below M6 is taken first, else
        the one whose nets reach the lowest layer; then the earliest group of clock nets, then the
        nearest to anchor."""
        best = None
        for group, clocks in enumerate(clock_groups):
            for net in clocks:
                for index, pin in netlist.loads.get(net, []):
                    name, cell, pins = netlist.instances[index]
                    if pin != "CLK" or not cell.startswith("SDFH") or name.startswith("spare_") or "SI" not in pins:
                        continue
                    if name in [link[3] for link in chains]:
                        continue
                    x, y = places[name]
                    score = (max(top_layer(net), top_layer(pins["SE"]), top_layer(pins["SI"]), "M5"), group,
                             abs(x - anchor[0]) + abs(y - anchor[1]))
                    if best is None or score < best[0]:
                        best = (score, net, name)
        if best is None:
            sys.exit("error: no chained flop on the clock nets tried")
        if best[0][0] > "M5":
            print(f"chain link: {best[2]} on {best[1]} reroutes nets that reach {best[0][0]}")
        return best[1], best[2]

    # LANES
    clip_outputs = []
    for lane in range(LANES):
        prefix = f"g_lane[{lane}].u_lane"
        saturate = pick(rows, f"lane{lane}.saturate", "true")
        in_range = pick(rows, f"lane{lane}.saturate", "inverted")
        if saturate is None and in_range is None:
            sys.exit(f"error: lane {lane} has no net of its saturation")
        anchor = mapper.net_place(saturate or in_range)
        if saturate is None:
            saturate = mapper.gate(f"lane {lane} saturation", "INV", {"A": in_range}, f"{prefix}.saturate",
                                   [f"lane{lane}"])
        register = register_name(re.escape(f"{prefix}.clip_q"))
        flop = mapper.take("SDFH", anchor, [f"lane{lane}"])
        # the leaf of the corrected sample first, then the other leaves of the lane
        corrected = [name for name in netlist.by_name if name.startswith(f"{prefix}.corrected_q[")]
        clocks = sorted({mapper.pins(name)["CLK"] for name in corrected})
        lane_flops = [name for name, cell, pins in netlist.instances
                      if name.startswith(f"{prefix}.") and cell.startswith("SDFH") and "CLK" in pins]
        lane_clocks = sorted({mapper.pins(name)["CLK"] for name in lane_flops} - set(clocks))
        clock, following = chain_link([clocks, lane_clocks], places[flop])
        chains.append((flop, register, clock, following))
        output = f"{prefix}.clip_q"
        clip_outputs.append(output)
        mapper.new_places[output] = places[flop]
        mapper.table.append((f"lane {lane} clip register", flop, "SDFH", f"D={saturate}, CLK={clock}",
                             output, *places[flop], abs(places[flop][0] - anchor[0]) + abs(places[flop][1] - anchor[1])))
        mapper.connect(flop, "D", saturate)

    # STICKY BIT AND FETCH
    ring_anchor = places[flop_of(r"u_ring\.delay_error_q\$\S+")]
    # The valid bit of E8 in true polarity where the netlist has it, else through a spare inverter beside
    # the register, whose output drives only a short wire.
    valid = pick(rows, "ring.valid_e8", "true", near=ring_anchor)
    if valid is None:
        valid_n = pick(rows, "ring.valid_e8", "inverted", near=ring_anchor)
        valid = mapper.gate("valid at E8", "INV", {"A": valid_n}, "u_ring.clip_valid", lane_units + ring_units)
    either_01 = mapper.gate("clip of lane 0 or 1", "NAND2", {"A": clip_outputs[0], "B": clip_outputs[1]},
                            "clip_lanes_01", lane_units)
    either_23 = mapper.gate("clip of lane 2 or 3", "NAND2", {"A": clip_outputs[2], "B": clip_outputs[3]},
                            "clip_lanes_23", lane_units)
    none_45 = mapper.gate("no clip in lane 4 or 5", "AO22", {"A1": clip_outputs[4], "A2": clip_outputs[5]},
                          "clip_none_45", lane_units)
    none_03 = mapper.gate("no clip in lanes 0 to 3", "NOR2", {"A": either_01, "B": either_23},
                          "clip_none_0123", lane_units)
    any_clip = mapper.gate("clip in any lane", "NAND2", {"A": none_03, "B": none_45}, "u_ring.lane_clip_any",
                           lane_units + ring_units)

    sticky_register = register_name(re.escape("u_ring.clipped_q"))
    sticky = mapper.take("SDFH", ring_anchor, ["ring"])
    sticky_output = "u_ring.clipped_q"
    mapper.new_places[sticky_output] = places[sticky]
    delay_error = flop_of(r"u_ring\.delay_error_q\$\S+")
    clock, following = chain_link([[mapper.pins(delay_error)["CLK"]]], places[sticky])
    chains.append((sticky, sticky_register, clock, following))

    def need(function, polarity):
        net = pick(rows, function, polarity, near=ring_anchor)
        if net:
            return net
        other = pick(rows, function, "inverted" if polarity == "true" else "true", near=ring_anchor)
        if other is None:
            sys.exit(f"error: no net of {function}")
        return mapper.gate(f"{function} ({polarity})", "INV", {"A": other}, f"{function}_{polarity}", ring_units)

    token_n = need("ring.token", "inverted")
    address_2_n = need("ring.address_2", "inverted")
    read_done = need("ring.read_done", "true")
    reset_n = pick([row for row in rows if low(row[1])], "ring.core_reset_n", "true", near=ring_anchor,
                   exclude=[name for name in netlist.by_name if name.startswith("u_core_reset.")])
    if reset_n is None:
        sys.exit("error: no core reset net below M6")
    wdata_1_n = mapper.pins(flop_of(r"u_ring\.cfg_wdata_q\[1\]\$\S+"))["QN"]

    clipped = mapper.gate("clipped_q", "INV", {"A": sticky_output}, "u_ring.clipped", ring_units, anchor=ring_anchor)
    kept_or_set = mapper.gate("clipped held by a write of bit 1 clear, or set", "AO22",
                              {"A1": clipped, "A2": wdata_1_n, "B1": valid, "B2": any_clip},
                              "u_ring.clipped_hold_data", ring_units)
    following_state = mapper.gate("clipped held, or set", "AO221",
                                  {"A1": clipped, "A2": token_n, "B1": clipped, "B2": address_2_n, "C": kept_or_set},
                                  "u_ring.clipped_set_or_held", ring_units)
    sticky_d = mapper.gate("clipped after reset", "AO22", {"A1": reset_n, "A2": following_state},
                           "u_ring.clipped_next", ring_units)
    mapper.table.append(("clipped_q register", sticky, "SDFH", f"D={sticky_d}, CLK={clock}", sticky_output,
                         *places[sticky], abs(places[sticky][0] - ring_anchor[0]) + abs(places[sticky][1] - ring_anchor[1])))
    mapper.connect(sticky, "D", sticky_d)

    # fetch of CORE_STATUS bit 1 and ID bit 4: each register's next state gains one term of the read
    fetch_1 = flop_of(r"u_ring\.core_fetch_q\[1\]\$\S+")
    fetch_4 = flop_of(r"u_ring\.core_fetch_q\[4\]\$\S+")
    status_read = mapper.gate("CORE_STATUS with clipped", "NOR2", {"A": address_2_n, "B": sticky_output},
                              "u_ring.fetch_clipped", ring_units)
    fetch_1_d = mapper.pins(fetch_1)["D"]
    fetch_1_next = mapper.gate("fetch bit 1", "AO221", {"A1": read_done, "A2": status_read, "C": fetch_1_d},
                               "u_ring.fetch_next_1", ring_units)
    mapper.connect(fetch_1, "D", fetch_1_next)
    address_0 = pick(rows, "ring.address_0", "true", near=ring_anchor)
    if address_0 is None:
        group = pick(rows, "ring.address_0_2_5_6", "true", near=ring_anchor) or \
            pick(rows, "ring.address_0_2", "true", near=ring_anchor)
        if group is None:
            sys.exit("error: no net of the ID address, nor of a group of addresses that holds it")
        bit_0 = need("ring.address_bit_0", "true")
        bit_1 = need("ring.address_bit_1", "true")
        low_zero = mapper.gate("address bits 1:0 zero", "NOR2", {"A": bit_1, "B": bit_0}, "u_ring.address_low_zero",
                               ring_units)
        address_0 = mapper.gate("ID address", "AO22", {"A1": group, "A2": low_zero}, "u_ring.address_id", ring_units)
    fetch_4_d = mapper.pins(fetch_4)["D"]
    fetch_4_next = mapper.gate("fetch bit 4", "AO221", {"A1": read_done, "A2": address_0, "C": fetch_4_d},
                               "u_ring.fetch_next_4", ring_units)
    mapper.connect(fetch_4, "D", fetch_4_next)

    # CHAINS AND NAMES
    # Each new flop takes the scan input of the next flop of its chain and drives it, on the clock net of
    # that flop, and takes the name of its register in the patched RTL.
    for flop, register, clock, following in chains:
        pins = mapper.pins(following)
        mapper.connect(flop, "CLK", clock)
        mapper.connect(flop, "SE", pins["SE"])
        mapper.connect(flop, "SI", pins["SI"])
    for (flop, register, clock, following), output in zip(chains, clip_outputs + [sticky_output]):
        mapper.edits.insert(0, ("net", output))
        mapper.new_nets.append(output)
        mapper.connect(flop, "QN", output)
        mapper.connect(following, "SI", output)
    for flop, register, _clock, _following in chains:
        mapper.edits.append(("rename", flop, register))

    with open(options.edits, "w") as handle:
        for edit in mapper.edits:
            handle.write("\t".join(edit) + "\n")
    with open(options.report, "w") as handle:
        handle.write("function\tcell\tkind\tinputs\toutput\tx_um\ty_um\tfarthest_input_um\n")
        for row in mapper.table:
            handle.write("\t".join(f"{item:.1f}" if isinstance(item, float) else str(item) for item in row) + "\n")
        handle.write("\n# chain links: new flop, register, clock net, next flop\n")
        for link in chains:
            handle.write("# " + "\t".join(link) + "\n")
        used = sorted(name for name in mapper.used if any(edit[1] == name for edit in mapper.edits if edit[0] == "connect"))
        handle.write(f"# spare cells used: {len(used)}\n")
        for name in used:
            handle.write(f"#   {name}\n")
    print(f"mapping: {len(used)} spare cells, {len(mapper.new_nets)} new nets, "
          f"{len(mapper.changed - set(mapper.new_nets))} existing nets changed")


if __name__ == "__main__":
    main()
