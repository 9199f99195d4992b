import collections
import re
import sys
from pathlib import Path

USAGE = "usage: changed_wires.py START.def FINAL.def NETS_OUT BOXES_OUT"


# Routing statements of every net
# Each wire or via of a net's routing, as its layer and the rest of its statement.
def read_nets(path):
    units = None
    nets = {}
    inside = False
    name = None
    lines = []
    with open(path) as file:
        for line in file:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = float(text.split()[3])
            if text.startswith("NETS "):
                inside = True
                continue
            if not inside:
                continue
            if text.startswith("END NETS"):
                break
            if text.startswith("- "):
                name = text.split()[1]
                lines = []
            elif name is not None:
                lines.append(text)
                if text.endswith(";"):
                    nets[name] = lines
                    name = None
    if units is None or not inside:
        raise ValueError(f"{path}: no units or no NETS section")
    return units, nets


def segments(lines):
    found = collections.Counter()
    for line in lines:
        match = re.search(r"(?:ROUTED|NEW|FIXED)\s+(\S+)\s+(.*?)\s*;?$", line)
        if match:
            found[(match.group(1), match.group(2))] += 1
    return found


# Box of one statement: its points (an asterisk repeats the coordinate before it), or a patch
# (RECT) given from its point
def statement_box(rest, units):
    points = []
    for x, y in re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)", rest.split("RECT")[0]):
        last = points[-1] if points else (None, None)
        points.append((last[0] if x == "*" else float(x), last[1] if y == "*" else float(y)))
    if not points or None in points[0]:
        return None
    patch = re.search(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)", rest)
    if patch:
        x, y = points[0]
        dx0, dy0, dx1, dy1 = (float(value) for value in patch.groups())
        points = [(x + dx0, y + dy0), (x + dx1, y + dy1)]
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return min(xs) / units, min(ys) / units, max(xs) / units, max(ys) / units


def main():
    if len(sys.argv) != 5:
        print(USAGE)
        sys.exit(2)
    start_units, start = read_nets(sys.argv[1])
    units, final = read_nets(sys.argv[2])
    changed = []
    boxes = []
    layers = collections.Counter()
    for name in sorted(set(start) | set(final)):
        before = segments(start.get(name, []))
        after = segments(final.get(name, []))
        if before == after:
            continue
        difference = (after - before) + (before - after)
        net_layers = sorted({layer for layer, _ in difference})
        changed.append((name, net_layers))
        layers.update(net_layers)
        for layer, rest in after - before:
            box = statement_box(rest, units)
            if box:
                boxes.append((layer, *box))
    with open(sys.argv[3], "w") as file:
        for name, net_layers in changed:
            file.write(f"{name} {' '.join(net_layers)}\n")
    with open(sys.argv[4], "w") as file:
        for layer, left, bottom, right, top in boxes:
            file.write(f"{layer} {left:.3f} {bottom:.3f} {right:.3f} {top:.3f}\n")
    print(f"nets with changed wires: {len(changed)}")
    print("by layer: " + ", ".join(f"{layer} {count}" for layer, count in sorted(layers.items())))
    print(f"new wire and via statements: {len(boxes)}")


if __name__ == "__main__":
    main()
