#!/usr/bin/env python3
"""Copy a SPEF file without the nets that a list names.

usage: spef_without.py IN.spef NETS.txt OUT.spef

The ECO's sessions read the extracted wires of the routed database, except for the nets
that an earlier session of the same round changed: those have no wires yet, and their old
extracted values would describe pins that are no longer on them. NETS.txt names one net a
line, as the database spells it; names are compared with their escapes taken off, since the
SPEF escapes '.', '[' and ']' where the database may not. Prints how many nets it left out,
and fails when the SPEF has no name map or no net section.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    source, list_file, target = sys.argv[1:]
    with open(list_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    names = {}
    in_map = False
    dropped = 0
    nets = 0
    skipping = False
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                index, _, name = line.rstrip("\n").partition(" ")
                if index[1:].isdigit():
                    names[index] = plain(name)
                else:
                    in_map = False
            if line.startswith("*D_NET"):
                nets += 1
                key = line.split()[1]
                skipping = names.get(key, plain(key)) in wanted
                if skipping:
                    dropped += 1
                    continue
            if skipping:
                if line.startswith("*END"):
                    skipping = False
                continue
            out.write(line)
    if not names or not nets:
        sys.exit(f"spef_without: {source} has no name map or no nets")
    print(f"spef_without: {nets} nets read, {dropped} of {len(wanted)} listed nets left out")


if __name__ == "__main__":
    main()
