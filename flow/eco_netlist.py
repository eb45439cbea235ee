"""Flat gate-level netlists for the functional ECO"""

import gzip
import re
from pathlib import Path

OUTPUT_PINS_FALLBACK = {"Y", "QN", "Q", "CON", "SN", "GCLK", "H", "L"}


def liberty_directions(paths, functions=None):
    """Map cell -> {pin: direction} from Liberty files, and cell -> {pin: function}"""
    directions = {}
    function_pattern = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    cell = None
    pin = None
    cell_pattern = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_pattern = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    bus_pattern = re.compile(r'^\s*bus\s*\(\s*"?([^")\s]+)"?\s*\)')
    direction_pattern = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                match = cell_pattern.match(line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    pin = None
                    continue
                match = pin_pattern.match(line) or bus_pattern.match(line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = direction_pattern.match(line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = function_pattern.match(line)
                if match and cell and pin and functions is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
    return directions


def kit_liberty_files(flow_home, extra=()):
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    files = sorted(lib_dir.glob("asap7sc7p5t_*_SS_nldm_*.lib*"))
    files += [lib_dir / "fakeram7_64x256.lib"]
    files += [Path(path) for path in extra]
    return [path for path in files if path.exists()]


class Netlist:
    """One flat module: cells with pin connections, ports and net aliases"""

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.cells = {}       # name -> (type, {pin: net})
        self.inputs = set()
        self.outputs = set()
        self.aliases = {}     # net -> net it equals
        self.module = None
        self._parse(Path(path).read_text())
        self._index()

    @staticmethod
    def _bits(declaration):
        declaration = declaration.strip().rstrip(";").strip()
        match = re.match(r"^\[(\d+):(\d+)\]\s*(.*)$", declaration)
        names = []
        if match:
            high, low, rest = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in [item.strip() for item in rest.split(",") if item.strip()]:
                step = -1 if high >= low else 1
                for index in range(high, low + step, step):
                    names.append(f"{Netlist.unescape(name)}[{index}]")
        else:
            for name in [item.strip() for item in declaration.split(",") if item.strip()]:
                names.append(Netlist.unescape(name))
        return names

    @staticmethod
    def unescape(name):
        name = name.strip()
        if name.startswith("\\"):
            name = name[1:]
        return name.strip()

    def _net(self, text):
        text = text.strip()
        if not text:
            return None
        if text in ("1'b0", "1'h0"):
            return "<0>"
        if text in ("1'b1", "1'h1"):
            return "<1>"
        if text.startswith("\\"):
            return text[1:].strip()
        return text

    def _parse(self, text):
        # strip comments
        text = re.sub(r"//[^\n]*", "", text)
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        statements = text.split(";")
        for statement in statements:
            body = statement.strip()
            if not body:
                continue
            if body.startswith("module "):
                self.module = body.split()[1].split("(")[0]
                continue
            if body.startswith("endmodule"):
                body = body[len("endmodule"):].strip()
                if not body:
                    continue
            keyword = body.split(None, 1)[0]
            if keyword == "input":
                self.inputs.update(self._bits(body[len("input"):]))
                continue
            if keyword == "output":
                self.outputs.update(self._bits(body[len("output"):]))
                continue
            if keyword in ("wire", "inout", "reg", "supply0", "supply1"):
                continue
            if keyword == "assign":
                left, right = body[len("assign"):].split("=", 1)
                self.aliases[self._net(left)] = self._net(right)
                continue
            match = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", body, re.S)
            if not match:
                raise ValueError(f"{self.path}: unparsed statement: {body[:120]}")
            cell_type, name, connections = match.groups()
            pins = {}
            for pin, value in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections):
                value = value.strip()
                if value.startswith("{"):
                    items = [item.strip() for item in value.strip("{} ").split(",")]
                    for index, item in enumerate(items):
                        pins[f"{pin}[{len(items) - 1 - index}]"] = self._net(item)
                else:
                    pins[pin] = self._net(value)
            self.cells[self.unescape(name)] = (cell_type, pins)

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def direction(self, cell_type, pin):
        pins = self.directions.get(cell_type)
        if pins is not None and pin in pins:
            return pins[pin]
        if pins is not None and re.sub(r"\[\d+\]$", "", pin) in pins:
            return pins[re.sub(r"\[\d+\]$", "", pin)]
        return "output" if pin in OUTPUT_PINS_FALLBACK else "input"

    def _index(self):
        self.driver = {}
        self.loads = {}
        for name, (cell_type, pins) in self.cells.items():
            for pin, net in pins.items():
                if net is None:
                    continue
                net = self.resolve(net)
                if self.direction(cell_type, pin) == "output":
                    if net in self.driver:
                        raise ValueError(f"{self.path}: net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        for port in self.inputs:
            self.driver.setdefault(port, ("<port>", port))
