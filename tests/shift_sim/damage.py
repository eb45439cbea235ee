#!/usr/bin/env python3
# Damaged copies of a chain description or netlist

import argparse
import re
import sys


def chain_rows(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[:2], [line.split("\t") for line in lines[2:]]


def drop_rows(arguments):
    """Remove rows FIRST to LAST of one chain and number the rest again."""
    head, rows = chain_rows(arguments.source)
    last = arguments.first if arguments.last is None else arguments.last
    kept = []
    dropped = 0
    for row in rows:
        if int(row[0]) == arguments.chain and arguments.first <= int(row[1]) <= last:
            if row[2] != "flop":
                sys.exit(f"damage: chain {arguments.chain} position {row[1]} is a {row[2]}, not a flop")
            dropped += 1
            continue
        kept.append(row)
    if dropped != last - arguments.first + 1:
        sys.exit(f"damage: chain {arguments.chain} has no positions {arguments.first} to {last}")

    # renumber the damaged chain
    position = 0
    for row in kept:
        if int(row[0]) == arguments.chain:
            row[1] = str(position)
            position += 1
    with open(arguments.target, "w") as handle:
        handle.write("\n".join(head + ["\t".join(row) for row in kept]) + "\n")
    print(f"damage: chain {arguments.chain} positions {arguments.first} to {last} "
          f"removed from the description, {dropped} flops")


def cut_scan_input(arguments):
    """Tie the SI pin of one chain flop to 0 in the netlist."""
    _, rows = chain_rows(arguments.chains)
    matches = [row for row in rows if int(row[0]) == arguments.chain and int(row[1]) == arguments.first]
    if len(matches) != 1 or matches[0][2] != "flop":
        sys.exit(f"damage: no flop at chain {arguments.chain} position {arguments.first}")
    name = matches[0][3].replace("\\", "")

    with open(arguments.source) as handle:
        text = handle.read()

    # An instance name with brackets or dots is an escaped identifier, ended by a space.
    pattern = re.compile(r"\s(?:" + re.escape("\\" + name + " ") + "|" + re.escape(name) + r"\s)\s*\(")
    found = [match.end() for match in pattern.finditer(text)]
    if len(found) != 1:
        sys.exit(f"damage: instance {name} found {len(found)} times in {arguments.source}")
    start = found[0]
    end = text.index(");", start)
    ports, count = re.subn(r"\.SI\([^)]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        sys.exit(f"damage: instance {name} has {count} SI connections")
    with open(arguments.target, "w") as handle:
        handle.write(text[:start] + ports + text[end:])
    print(f"damage: SI of {name} (chain {arguments.chain} position {arguments.first}) tied to 0")


def main():
    parser = argparse.ArgumentParser(description="Write a damaged copy of a chain description or netlist.")
    parser.add_argument("operation", choices=["drop_rows", "cut_si"])
    parser.add_argument("source")
    parser.add_argument("target")
    parser.add_argument("chain", type=int)
    parser.add_argument("first", type=int)
    parser.add_argument("last", type=int, nargs="?")
    parser.add_argument("--chains", help="chain description that names the flop, for cut_si")
    arguments = parser.parse_args()
    if arguments.operation == "drop_rows":
        drop_rows(arguments)
    elif arguments.chains is None:
        sys.exit("damage: cut_si needs --chains")
    else:
        cut_scan_input(arguments)


if __name__ == "__main__":
    main()
