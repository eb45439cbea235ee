#!/usr/bin/env python3
"""Changed fan-in cones between two synthesized netlists"""

import argparse
import hashlib
import json
import random
import sys
import threading

sys.path.insert(0, __file__.rsplit("/", 1)[0])
import eco_netlist  # noqa: E402


def is_boundary(cell_type):
    return not cell_type.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL")) \
        or cell_type.startswith(("DFF", "SDF", "DLL", "DHL", "ICG", "TIE"))


WIDTH = 1 << 16
MASK = (1 << WIDTH) - 1
PASSES = 16


def random_word(name, seed):
    """Repeatable random bits of one leaf"""
    digest = hashlib.sha256(f"{seed}:{name}".encode()).digest()
    return random.Random(int.from_bytes(digest[:8], "little")).getrandbits(WIDTH)


class Cones:
    """Signatures of every endpoint's fan-in cone under one set of random leaf values

    Leaves are register and macro outputs, clock gate outputs and input ports, named as in
    both netlists, so that an endpoint whose cone computes the same function gets the same
    signature. A different signature proves a different function.
    """

    def __init__(self, netlist, functions, seed):
        self.netlist = netlist
        self.seed = seed
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def leaf_name(self, net):
        if net in ("<0>", "<1>"):
            return net
        driver = self.netlist.driver.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        if name == "<port>":
            return f"port:{pin}"
        cell_type = self.netlist.cells[name][0]
        if cell_type.startswith("TIEHI"):
            return "<1>"
        if cell_type.startswith("TIELO"):
            return "<0>"
        return f"cell:{name}/{pin}"

    def leaf_value(self, net):
        name = self.leaf_name(net)
        if name == "<0>":
            return 0
        if name == "<1>":
            return MASK
        return random_word(name, self.seed)

    def function(self, cell_type, pin):
        key = (cell_type, pin)
        if key not in self.compiled:
            text = self.functions.get(cell_type, {}).get(pin)
            if text is None:
                raise ValueError(f"no function for {cell_type}/{pin}")
            expression = text.replace("!", "~").replace("*", " & ").replace("+", " | ").strip()
            self.compiled[key] = compile(expression, f"{cell_type}/{pin}", "eval")
        return self.compiled[key]

    def net_value(self, net):
        net = self.netlist.resolve(net)
        if net in self.memo:
            return self.memo[net]
        driver = self.netlist.driver.get(net)
        if net in ("<0>", "<1>") or driver is None or driver[0] == "<port>" \
                or is_boundary(self.netlist.cells[driver[0]][0]):
            value = self.leaf_value(net)
        else:
            name, out_pin = driver
            cell_type, pins = self.netlist.cells[name]
            inputs = {pin: self.net_value(pins[pin]) for pin in pins
                      if self.netlist.direction(cell_type, pin) != "output" and pins[pin] is not None}
            value = eval(self.function(cell_type, out_pin), {}, inputs) & MASK
        self.memo[net] = value
        return value

    def endpoints(self):
        result = {}
        for name, (cell_type, pins) in self.netlist.cells.items():
            if not is_boundary(cell_type) or cell_type.startswith("TIE"):
                continue
            for pin, net in pins.items():
                if net is None or self.netlist.direction(cell_type, pin) == "output":
                    continue
                result[f"{name}/{pin}"] = self.net_value(net)
        for port in self.netlist.outputs:
            result[f"port:{port}"] = self.net_value(port)
        return result


def flop_master(cell_type):
    """Scan twin of a synthesized flop"""
    if not cell_type.startswith("DFFHQNx"):
        raise ValueError(f"no scan twin for {cell_type}")
    return "SDFH" + cell_type[len("DFFHQN"):]


def write_patch(changed, frozen, ends, path):
    """The new netlist's cones of the changed endpoints, with their leaves named"""
    new_flops = sorted({end.split("/")[0] for end in ends["new"]})
    names = {}
    cells = {}
    nets = set()

    def reference(net):
        net = changed.resolve(net)
        if net in ("<0>", "<1>"):
            return f"const:{net[1]}"
        driver = changed.driver.get(net)
        if driver is None:
            raise ValueError(f"undriven net {net} in a changed cone")
        name, pin = driver
        if name == "<port>":
            return f"port:{pin}"
        cell_type = changed.cells[name][0]
        if cell_type.startswith("TIEHI"):
            return "const:1"
        if cell_type.startswith("TIELO"):
            return "const:0"
        if is_boundary(cell_type):
            if name not in frozen.cells and name not in new_flops:
                raise ValueError(f"cone leaf {name} is neither in the frozen netlist nor new")
            return f"pin:{name}/{pin}"
        collect(name)
        nets.add(net)
        return f"net:eco_net_{net.strip('_')}" if net.startswith("_") else f"net:eco_net_{net}"

    def collect(name):
        if name in cells:
            return
        cell_type, pins = changed.cells[name]
        cells[name] = None
        connections = {}
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if changed.direction(cell_type, pin) == "output":
                net = changed.resolve(net)
                connections[pin] = f"net:eco_net_{net.strip('_')}" if net.startswith("_") else f"net:eco_net_{net}"
            else:
                connections[pin] = reference(net)
        cells[name] = {"name": "eco_" + name.strip("_").replace(".", "_"), "master": cell_type,
                       "pins": connections}

    endpoints = []
    for end in ends["differ"]:
        if end.startswith("port:"):
            endpoints.append({"port": end[5:], "source": reference(end[5:])})
        else:
            instance, pin = end.split("/")
            net = changed.cells[instance][1][pin]
            endpoints.append({"pin": end, "source": reference(net)})
    flops = []
    for name in new_flops:
        cell_type, pins = changed.cells[name]
        clock = changed.resolve(pins["CLK"])
        if clock not in changed.inputs:
            raise ValueError(f"new flop {name} is clocked by {clock}, not by a clock port")
        flops.append({"name": name, "master": flop_master(cell_type), "clock": clock,
                      "D": reference(pins["D"]),
                      "QN": f"net:eco_net_{name}"})
    # every load of a new flop must lie in the patch
    patched = set(cells) | set(new_flops)
    for name in new_flops:
        net = changed.resolve(changed.cells[name][1]["QN"])
        for load, pin in changed.loads.get(net, []):
            if load not in patched:
                raise ValueError(f"new flop {name} drives {load}/{pin}, outside the changed cones")
    patch = {"cells": [cells[name] for name in sorted(cells)], "flops": flops, "endpoints": endpoints}
    with open(path, "w") as handle:
        json.dump(patch, handle, indent=1)
    return patch


def main():
    parser = argparse.ArgumentParser(description="List the endpoints whose fan-in cone differs "
                                     "between the frozen and the changed synthesized netlist.")
    parser.add_argument("frozen")
    parser.add_argument("changed")
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--flow-home", default="/opt/orfs/flow")
    parser.add_argument("--out", required=True)
    parser.add_argument("--patch", help="write the changed cones as a patch for the database")
    arguments = parser.parse_args()

    functions = {}
    directions = eco_netlist.liberty_directions(
        eco_netlist.kit_liberty_files(arguments.flow_home, arguments.liberty), functions)
    print(f"eco_cones: reading {arguments.frozen} and {arguments.changed}")
    frozen = eco_netlist.Netlist(arguments.frozen, directions)
    changed = eco_netlist.Netlist(arguments.changed, directions)
    # Compare the signatures of several passes
    # An endpoint whose condition is rare (an address decode, say) can agree on one pass by
    # chance, so the passes add up to a million random vectors.
    differ = set()
    for seed in range(PASSES):
        frozen_ends = Cones(frozen, functions, seed).endpoints()
        changed_ends = Cones(changed, functions, seed).endpoints()
        differ |= {end for end in set(changed_ends) & set(frozen_ends)
                   if changed_ends[end] != frozen_ends[end]}
        print(f"eco_cones: pass {seed + 1} of {PASSES}, {len(differ)} endpoints differ so far")
    new = sorted(set(changed_ends) - set(frozen_ends))
    removed = sorted(set(frozen_ends) - set(changed_ends))
    differ = sorted(differ)
    print(f"eco_cones: {len(changed_ends)} endpoints, {len(new)} new, {len(removed)} gone, "
          f"{len(differ)} with a different function")
    with open(arguments.out, "w") as handle:
        json.dump({"new": new, "gone": removed, "differ": differ}, handle, indent=1)
    for end in differ:
        print(f"eco_cones: differs {end}")
    if arguments.patch:
        patch = write_patch(changed, frozen, {"new": new, "differ": differ}, arguments.patch)
        print(f"eco_cones: patch of {len(patch['cells'])} gates, {len(patch['flops'])} new flops "
              f"and {len(patch['endpoints'])} changed endpoints written to {arguments.patch}")
    return 0


if __name__ == "__main__":
    sys.setrecursionlimit(1000000)
    threading.stack_size(512 * 1024 * 1024)
    result = []
    thread = threading.Thread(target=lambda: result.append(main()))
    thread.start()
    thread.join()
    sys.exit(result[0] if result else 1)
