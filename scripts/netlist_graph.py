"""Flat gate-level netlist as instances, pins, drivers and loads, with pin directions from the cell models."""
import re

from stil import Description, StilError

MODULE = re.compile(r"^\s*module\s+(\w+)\s*(?:\((.*?)\))?\s*;(.*?)^\s*endmodule", re.S | re.M)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:\[\d+:\d+\]\s*)?([\w\s,]+);", re.M)
PORT = re.compile(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)\s*\)")
KEYWORDS = {"module", "input", "output", "wire", "inout", "assign", "endmodule"}
SRAM_CELLS = ("fakeram",)
FLOP_CELLS = ("SDFH",)


class NetlistError(Exception):
    pass


def cell_kind(cell):
    """Cell name without drive strength and threshold flavour (NAND2x1p5_ASAP7_75t_L is NAND2)."""
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    match = re.match(r"(.+?)x[0-9p]+(DC|f)?$", base)
    return match.group(1) if match else base


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


class Instance:
    def __init__(self, cell, name, pins, directions):
        self.cell = cell
        self.name = name
        self.pins = pins
        self.cell_kind = cell_kind(cell)
        self.is_sram = cell.startswith(SRAM_CELLS)
        self.is_flop = cell.startswith(FLOP_CELLS)
        self.is_clock_gate = cell.startswith("ICG")
        self.directions = directions
        self.model_pins = [pin for pin in directions] if not self.is_sram else list(pins)

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]


def read_models(path):
    """Pin directions of every cell model, in declaration order."""
    with open(path) as handle:
        text = handle.read()
    models = {}
    for name, _, body in MODULE.findall(text):
        directions = {}
        for direction, names in DECLARATION.findall(body):
            for pin in names.split(","):
                if pin.strip():
                    directions[pin.strip()] = direction
        models[name] = directions
    return models


class Netlist:
    def __init__(self, netlist_path, models_path, stil_path=None):
        models = read_models(models_path)
        with open(netlist_path) as handle:
            text = handle.read()
        module = text.split("endmodule")[0]
        self.input_ports = set()
        self.output_ports = set()
        for direction, high, low, name in PORT.findall(module):
            bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)]
            (self.input_ports if direction == "input" else self.output_ports).update(bits)
        self.instances = {}
        self.order = []
        self.driver = {}
        self.loads = {}
        for statement in module.split(";"):
            match = INSTANCE.match(statement)
            if not match or match.group(1) in KEYWORDS:
                continue
            cell, raw_name, body = match.groups()
            name = net_name(raw_name)
            pins = {}
            for pin, net in CONNECTION.findall(body + " "):
                if net.startswith("{"):
                    nets = [net_name(part) for part in net[1:-1].split(",")]
                    for bit, bit_net in enumerate(reversed(nets)):
                        pins[f"{pin}[{bit}]"] = bit_net
                else:
                    pins[pin] = net_name(net)
            if cell.startswith(SRAM_CELLS):
                directions = {pin: ("output" if pin.startswith("rd_out") else "input") for pin in pins}
            elif cell in models:
                directions = models[cell]
            else:
                raise NetlistError(f"no model of cell {cell} ({name})")
            unknown = set(pins) - set(directions)
            if unknown:
                raise NetlistError(f"{name} ({cell}) connects pins {sorted(unknown)} that its model lacks")
            instance = Instance(cell, name, pins, directions)
            self.instances[name] = instance
            self.order.append(name)
            for pin, net in pins.items():
                if directions[pin] == "output":
                    if net in self.driver:
                        raise NetlistError(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.output_ports:
            self.loads.setdefault(port, [])
        self.chained = set()
        if stil_path:
            try:
                with open(stil_path) as handle:
                    description = Description(handle.read())
            except (OSError, StilError) as error:
                raise NetlistError(f"{stil_path}: {error}")
            for chain in description.chains.values():
                for name, _, _ in chain["cells"]:
                    if name not in self.instances or not self.instances[name].is_flop:
                        raise NetlistError(f"chain cell {name} is no flop of the netlist")
                    self.chained.add(name)
        self.find_spares()

    def find_spares(self):
        """Spare cells whose outputs drive nothing, and the ties that feed only them."""
        self.unused_spares = set()
        for name, instance in self.instances.items():
            if not name.startswith("spare_"):
                continue
            if all(not self.loads.get(instance.pins.get(pin)) for pin in instance.outputs()):
                self.unused_spares.add(name)
        self.spare_ties = set()
        for name, instance in self.instances.items():
            if instance.cell_kind.startswith("TIE"):
                net = instance.pins.get(instance.outputs()[0])
                loads = self.loads.get(net, [])
                if loads and all(load in self.unused_spares for load, _ in loads):
                    self.spare_ties.add(name)

    def pin_bits(self, name):
        instance = self.instances[name]
        return len(instance.pins) if instance.is_sram else len(instance.model_pins)


def chain_paths(netlist, chains=9):
    """Each hop of each chain as the pins from scan_in or a flop's QN, through buffers, to the next SI or scan_out."""
    paths = []
    for chain in range(chains):
        net = f"scan_out[{chain}]"
        source = f"scan_in[{chain}]"
        path = []
        for _ in range(200000):
            if net == source:
                break
            if net not in netlist.driver:
                raise NetlistError(f"chain {chain}: net {net} has no driver")
            name, pin = netlist.driver[net]
            instance = netlist.instances[name]
            path.append((name, pin))
            if instance.is_flop:
                paths.append(path)
                path = [(name, "SI")]
                net = instance.pins["SI"]
            elif re.match(r"(BUF|HB|INV|CKINV)", instance.cell_kind):
                path.append((name, "A"))
                net = instance.pins["A"]
            else:
                raise NetlistError(f"chain {chain}: {name} ({instance.cell}) on the scan path")
        else:
            raise NetlistError(f"chain {chain}: no end")
        paths.append(path)
    return paths
