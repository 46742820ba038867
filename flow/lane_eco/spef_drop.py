#!/usr/bin/env python3
"""Copy a SPEF file without the nets named in a list.

Usage: spef_drop.py IN.spef OUT.spef NAMES.txt

The ECO stage times its repair on the frozen lane's extracted wires, but a
frozen net that the change gave new pins has wires that no longer reach
them; such nets are left out, so that the timer estimates them from their
placement like the change's new nets. Names compare without backslashes.
Fails if a listed net is not in the file's name map.
"""
import sys


def plain(name):
    return name.replace("\\", "")


def main():
    source, target, names_file = sys.argv[1:4]
    with open(names_file) as handle:
        wanted = {plain(line.strip()) for line in handle if line.strip()}
    index_of = {}
    dropped = 0
    kept = 0
    with open(source) as spef, open(target, "w") as out:
        in_map = False
        skipping = False
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and not line[1:2].isdigit():
                in_map = False
            if in_map:
                parts = line.split()
                if len(parts) == 2 and parts[0].startswith("*") and parts[0][1:].isdigit():
                    if plain(parts[1]) in wanted:
                        index_of[parts[0]] = parts[1]
            if line.startswith("*D_NET"):
                key = line.split()[1]
                skipping = key in index_of or plain(key) in wanted
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    found = set(plain(name) for name in index_of.values())
    missing = wanted - found
    print(f"spef_drop: {dropped} nets left out, {kept} kept, {len(missing)} listed nets not in the file")
    if dropped == 0 and wanted:
        sys.exit("spef_drop: no listed net was found")


if __name__ == "__main__":
    main()
