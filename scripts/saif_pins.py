#!/usr/bin/env python3
# Window activity by cell pin

import argparse
import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def clean(name):
    """Net or instance name without Verilog or SAIF escapes."""
    return name.replace("\\", "").strip()


def read_netlists(paths):
    """Modules of the netlists: {module: [(cell, instance, {pin: net})]}."""
    modules = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\S+)(.*?)\bendmodule\b", text, flags=re.S):
            name, body = clean(match.group(1)), match.group(2)
            instances = []
            for statement in body.split(";"):
                tokens = TOKEN.findall(statement)
                if len(tokens) < 3 or tokens[0] in ("input", "output", "inout", "wire", "assign", "reg"):
                    continue
                if tokens[2] != "(":
                    continue
                cell, instance = clean(tokens[0]), clean(tokens[1])
                pins = {}
                position = 3
                while position < len(tokens):
                    if tokens[position] == "." and position + 2 < len(tokens) and tokens[position + 2] == "(":
                        pin = tokens[position + 1]
                        depth = 0
                        expression = []
                        position += 2
                        while position < len(tokens):
                            token = tokens[position]
                            if token == "(":
                                depth += 1
                                if depth == 1:
                                    position += 1
                                    continue
                            elif token == ")":
                                depth -= 1
                                if depth == 0:
                                    break
                            expression.append(token)
                            position += 1
                        # keep single nets and bus bits; constants and concatenations carry no net
                        if len(expression) == 1 and not re.match(r"\d", expression[0]):
                            pins[pin] = clean(expression[0])
                        elif len(expression) == 4 and expression[1] == "[" and expression[3] == "]":
                            pins[pin] = clean(expression[0]) + "[" + expression[2] + "]"
                    position += 1
                instances.append((cell, instance, pins))
            modules[name] = instances
    return modules


def read_saif(path, scope):
    """Duration and {instance path below scope: {net: (t1, tc)}} of a Verilator SAIF."""
    duration = None
    nets = {}
    stack = []
    net_entry = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)$")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                stack.append(clean(text.split()[1]))
            elif text == "(NET":
                stack.append(None)
            elif text == ")" and stack:
                stack.pop()
            else:
                match = net_entry.match(text)
                if match is None:
                    continue
                path_text = "/".join(name for name in stack if name is not None)
                if path_text != scope and not path_text.startswith(scope + "/"):
                    continue
                relative = path_text[len(scope) + 1:]
                nets.setdefault(relative, {})[clean(match.group(1))] = (int(match.group(3)), int(match.group(4)))
    if duration is None:
        raise SystemExit(f"saif_pins: no DURATION in {path}")
    return duration, nets


def saif_name(name):
    return re.sub(r"([\[\]/])", r"\\\1", name)


def main():
    parser = argparse.ArgumentParser(description="Cell-pin activity of a window, from two Verilator runs")
    parser.add_argument("--full", required=True, help="SAIF of the run to its end")
    parser.add_argument("--before", required=True, help="SAIF of the same run stopped where the window opens")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="SAIF path of the design instance")
    parser.add_argument("--instance", default="dut", help="name of the design instance in the output")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        sys.exit(f"saif_pins: no module {arguments.top} in the netlists")
    full_duration, full = read_saif(arguments.full, arguments.scope)
    before_duration, before = read_saif(arguments.before, arguments.scope)
    window = full_duration - before_duration
    if window <= 0:
        sys.exit(f"saif_pins: empty window ({before_duration} to {full_duration} fs)")

    # Subtract the run up to the window from the whole run. Verilator counts a SAIF from time zero
    # whenever the dump starts, so a window can only be had as this difference.
    pins_total = 0
    pins_found = 0
    missing_nets = set()
    lines = []

    def walk(module, path, depth):
        nonlocal pins_total, pins_found
        indent = " " * depth
        for cell, instance, pins in modules[module]:
            child = f"{path}/{instance}" if path else instance
            if cell in modules:
                lines.append(f"{indent}(INSTANCE {saif_name(instance)}")
                walk(cell, child, depth + 1)
                lines.append(f"{indent})")
                continue
            entries = []
            for pin, net in sorted(pins.items()):
                pins_total += 1
                whole = full.get(path, {}).get(net)
                early = before.get(path, {}).get(net)
                if whole is None or early is None:
                    missing_nets.add(f"{path}/{net}" if path else net)
                    continue
                high = whole[0] - early[0]
                toggles = whole[1] - early[1]
                if high < 0 or toggles < 0 or high > window:
                    sys.exit(f"saif_pins: the runs differ before the window on {path}/{net}")
                pins_found += 1
                entries.append(f"{indent}   ({saif_name(pin)} (T0 {window - high}) (T1 {high}) (TC {toggles}))")
            if entries:
                lines.append(f"{indent}(INSTANCE {saif_name(instance)}")
                lines.append(f"{indent} (NET")
                lines.extend(entries)
                lines.append(f"{indent} )")
                lines.append(f"{indent})")

    walk(arguments.top, "", 1)
    with open(arguments.out, "w") as handle:
        handle.write("(SAIFILE\n(SAIFVERSION \"2.0\")\n(DIRECTION \"backward\")\n(DIVIDER / )\n")
        handle.write(f"(TIMESCALE 1 fs)\n(DURATION {window})\n(INSTANCE {arguments.instance}\n")
        handle.write("\n".join(lines))
        handle.write("\n)\n)\n")

    share = 100.0 * pins_found / pins_total if pins_total else 0.0
    print(f"saif_pins: window {before_duration / 1e6:.1f} to {full_duration / 1e6:.1f} ns, "
          f"{pins_found} of {pins_total} cell pins on simulated nets ({share:.1f}%), "
          f"{len(missing_nets)} nets missing from the simulation")
    for net in sorted(missing_nets)[:5]:
        print(f"saif_pins: not simulated: {net}")


if __name__ == "__main__":
    main()
