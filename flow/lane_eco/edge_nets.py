#!/usr/bin/env python3
"""Signal nets of a routed DEF with wires outside a box.

Usage: edge_nets.py <routed.def> <xmin> <ymin> <xmax> <ymax> [margin_um]

The box is in microns. A route point (wire end, via or patch corner) whose
centre lies less than the margin inside the box, or outside it, puts its
net in the list, one name a line. The DEF's NETS section is read, not its
SPECIALNETS. A NETS section that cannot be found, or a route statement that
cannot be read, stops the script with an error.
"""
import re
import sys


def main():
    if len(sys.argv) not in (6, 7):
        sys.exit(__doc__)
    path = sys.argv[1]
    box = [float(value) for value in sys.argv[2:6]]
    margin = float(sys.argv[6]) if len(sys.argv) == 7 else 0.012
    with open(path) as handle:
        text = handle.read()
    units = re.search(r'UNITS DISTANCE MICRONS (\d+)', text)
    start = re.search(r'^NETS \d+ ;', text, re.M)
    end = re.search(r'^END NETS', text, re.M)
    if not units or not start or not end:
        sys.exit('edge_nets: no UNITS or NETS section in ' + path)
    scale = float(units.group(1))
    xmin, ymin, xmax, ymax = (value * scale for value in box)
    pad = margin * scale
    found = []
    statements = text[start.end():end.start()].split(';')
    for statement in statements:
        statement = statement.strip()
        if not statement.startswith('-'):
            if statement:
                sys.exit('edge_nets: cannot read statement: ' + statement[:80])
            continue
        name = statement.split()[1]
        if '+ ROUTED' not in statement and '+ FIXED' not in statement:
            continue
        route = statement[statement.index('+ ROUTED' if '+ ROUTED' in statement else '+ FIXED'):]
        outside = False
        for segment in re.split(r'\bNEW\b', route):
            x = y = None
            for token in re.finditer(r'\(\s*(\S+)\s+(\S+)(?:\s+(\S+))?\s*\)', segment):
                tx, ty = token.group(1), token.group(2)
                x = x if tx == '*' else float(tx)
                y = y if ty == '*' else float(ty)
                if x is None or y is None:
                    sys.exit('edge_nets: route point without a start in net ' + name)
                if x < xmin + pad or x > xmax - pad or y < ymin + pad or y > ymax - pad:
                    outside = True
        if outside:
            found.append(name)
    for name in found:
        print(name)
    sys.stderr.write('edge_nets: %d of %d nets have wires outside %s\n'
                     % (len(found), len(statements) - 1, ' '.join(sys.argv[2:6])))


if __name__ == '__main__':
    main()
