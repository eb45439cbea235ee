#!/usr/bin/env python3
# Spare cells by structure

import argparse
import re
import sys

from stil import Connectivity, StilError, default_lefs, read_netlist, read_pin_directions

TIE = re.compile(r"^TIE(LO|HI)")
FLOP = re.compile(r"^(SDF|DFF)")
LATCH = re.compile(r"^(DLL|DHL)")
SCAN_FLOP = re.compile(r"^SDFH")
KINDS = ("flop", "latch", "gate", "tie")
PLURALS = {"flop": "flops", "latch": "latches", "gate": "gates", "tie": "tie cells"}


def kind_of(cell):
    if TIE.match(cell):
        return "tie"
    if FLOP.match(cell):
        return "flop"
    if LATCH.match(cell):
        return "latch"
    return "gate"


class Spares:
    """Spare cells of one level.

    A cell is a spare while every input pin is on a net that a tie cell drives and no output
    pin drives anything. A tie cell is a spare while every load of its net is a spare. Names
    play no part.
    """

    def __init__(self, level, directions):
        self.level = level
        self.directions = directions
        self.tie_nets = set()
        for net, (driver, _) in level.drivers.items():
            if driver not in ("port", "assign") and TIE.match(level.cell(driver)):
                self.tie_nets.add(net)

        candidates = set()
        for net in self.tie_nets:
            for instance, _ in level.loads.get(net, []):
                candidates.add(instance)
        self.cells = {}
        for instance in sorted(candidates):
            if self.reason(instance) is None:
                self.cells[instance] = kind_of(level.cell(instance))

        for net in self.tie_nets:
            loads = level.loads.get(net, [])
            driver = level.drivers[net][0]
            if loads and all(instance in self.cells for instance, _ in loads) and not self.used(net, loads=False):
                self.cells[driver] = "tie"

    def used(self, net, loads=True):
        """True when net reaches a port or an assign, or with loads, any input pin."""
        level = self.level
        if net in level.outputs or net in level.alias_targets:
            return True
        return loads and bool(level.loads.get(net))

    def reason(self, instance):
        """None for a spare, otherwise why the cell is none."""
        level = self.level
        cell = level.cell(instance)
        if cell not in self.directions:
            return f"{cell} is no library cell"
        for pin, direction in sorted(self.directions[cell].items()):
            direction = direction.lower()
            net = level.pins.get((instance, pin))
            if direction == "input":
                if net is None:
                    return f"{pin} is open"
                if net == "constant":
                    return f"{pin} is on a constant, not on a tie cell"
                if net not in self.tie_nets:
                    driver = level.drivers.get(net)
                    source = "nothing" if driver is None else (
                        f"port {driver[1]}" if driver[0] == "port" else
                        f"assign from {driver[1]}" if driver[0] == "assign" else
                        f"{level.cell(driver[0])} {driver[0]}")
                    return f"{pin} is on {net}, driven by {source}"
            elif direction == "output" and net not in (None, "constant") and self.used(net):
                return f"{pin} drives {net}"
        return None

    def count(self, kind):
        return sum(1 for value in self.cells.values() if value == kind)

    def summary(self):
        counts = ", ".join(f"{self.count(kind)} {PLURALS[kind]}" for kind in KINDS)
        return f"{len(self.cells)} spare cells ({counts})"

    def scan_flops(self):
        """Scan flops of the level that are no spares."""
        return [instance for instance, (cell, _) in self.level.module.instances.items()
                if SCAN_FLOP.match(cell) and instance not in self.cells]


def unchained_flops(spares, chained, limit=5):
    """Lines for the scan flops that are neither on a chain nor spares, the first few with the reason."""
    missing = sorted(instance for instance in spares.scan_flops() if instance not in chained)
    lines = []
    for instance in missing[:limit]:
        lines.append(f"{instance} is on no chain and is no spare, since {spares.reason(instance)}")
    return missing, lines


def read_level(netlist, name, directions, blocks=None):
    module = read_netlist(netlist).get(name)
    if module is None:
        raise StilError(f"{netlist} has no module {name}")
    return module, Connectivity(module, directions, blocks or {})


def main():
    parser = argparse.ArgumentParser(description="Count the spare cells of a lane netlist, and of a block "
                                     "netlist with the lane's.")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--tag", default="spare_cells", help="word that starts each line")
    parser.add_argument("--lef", action="append", help="LEF for cell pin directions (default: the ASAP7 kit's)")
    arguments = parser.parse_args()
    try:
        directions = read_pin_directions(arguments.lef or default_lefs())
        lane_module, lane = read_level(arguments.lane_netlist, "cpr_lane", directions)
        print(f"{arguments.tag}: cpr_lane in {arguments.lane_netlist}, {Spares(lane, directions).summary()}")
        if arguments.top_netlist:
            _, top = read_level(arguments.top_netlist, "cpr_top", directions, {"cpr_lane": lane_module})
            print(f"{arguments.tag}: cpr_top in {arguments.top_netlist}, {Spares(top, directions).summary()}")
    except (StilError, OSError) as error:
        print(f"{arguments.tag}: FAIL, {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
