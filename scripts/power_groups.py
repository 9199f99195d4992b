#!/usr/bin/env python3
"""Power by group and memory access shares from a sign-off power run.

Reads the power check's instance table (power/instances.tsv), the activity that it was computed
with (activity/activity.tcl) and the netlist of the layout that it judged (layout/final.v) in a
sign-off output folder, and prints:
- the instances' power by group (the memories by size, flops, clock tree buffers, clock gates, hold
  cells and other logic, and the unused spare cells where there are any), in mW. An unused spare
  is a flop whose clock is tied, any other cell whose every connected pin is tied, or a tie cell
  that ties only such cells. A spare that a metal-only change connects counts in the group of its
  cell;
- for each cache and window memory and each stall queue regfile, its power, the share of cycles in
  which it is enabled (ce_in high; for a regfile, each port's enable) and the share of cycles in
  which its clock pin rises.

Usage: power_groups.py SIGNOFF_OUT [CLOCK_GHZ]
Fails when a file is missing, when a line cannot be read, or when a memory has no activity.
"""
import re
import sys
from pathlib import Path

GROUPS = [
    ("256x64 memories (cache tags and data)", lambda name, cell: cell == "fakeram_256x64"),
    ("256x128 memories (window tables)", lambda name, cell: cell == "fakeram_256x128"),
    ("128x64 regfiles (stall queues)", lambda name, cell: cell == "fakeregfile_128x64"),
    ("flops", lambda name, cell: re.match(r"(SDF|DFF|ASYNC)", cell) is not None),
    ("clock tree buffers", lambda name, cell: re.match(r"(clkbuf|clkload|clock_delay|macro_clock)", name) is not None),
    ("clock gates", lambda name, cell: cell.startswith("ICG")),
    ("hold cells", lambda name, cell: cell.startswith("HB")),
    ("other logic", lambda name, cell: True),
]


def read_netlist(path):
    if not path.is_file():
        fail(f"no netlist: {path}")
    text = re.sub(r"//[^\n]*", "", path.read_text())
    instances = {}
    for statement in text.split(";"):
        match = re.match(r"\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) == "module":
            continue
        # A bus pin may take a concatenation of nets.
        pins = {}
        for pin, value in re.findall(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)", match.group(3)):
            nets = [net.strip().lstrip("\\") for net in value.strip("{}").split(",")]
            if any(nets):
                pins[pin] = nets
        instances[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not instances:
        fail(f"no instance in {path}")
    return instances


def unused_spares(instances):
    tied = {net for cell, pins in instances.values() if cell.startswith("TIE") for nets in pins.values() for net in nets}
    constant = re.compile(r"^\d*'b[01]$")

    def held(nets):
        return all(net in tied or constant.match(net) for net in nets)

    unused = set()
    for name, (cell, pins) in instances.items():
        if cell.startswith("TIE"):
            continue
        if re.match(r"(SDF|DFF)", cell):
            if "CLK" in pins and held(pins["CLK"]):
                unused.add(name)
        elif pins and all(held(nets) for nets in pins.values()):
            unused.add(name)
    loads = {}
    for name, (cell, pins) in instances.items():
        if not cell.startswith("TIE"):
            for nets in pins.values():
                for net in nets:
                    loads.setdefault(net, set()).add(name)
    for name, (cell, pins) in instances.items():
        if cell.startswith("TIE") and all(loads.get(net, set()) <= unused for nets in pins.values() for net in nets):
            unused.add(name)
    return unused


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_instances(path):
    if not path.is_file():
        fail(f"no instance table: {path}")
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected header in {path}")
    rows = []
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields")
        try:
            rows.append((fields[0], fields[1], float(fields[5])))
        except ValueError:
            fail(f"{path}:{number}: unreadable power {fields[5]!r}")
    return rows


def read_activity(path):
    if not path.is_file():
        fail(f"no activity: {path}")
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = pattern.match(line)
        if not match:
            fail(f"{path}:{number}: unreadable line")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"no activity in {path}")
    return activity


def main():
    if len(sys.argv) not in (2, 3):
        print(__doc__)
        sys.exit(2)
    out = Path(sys.argv[1])
    clock_hz = float(sys.argv[2]) * 1e9 if len(sys.argv) == 3 else 1.5e9
    rows = read_instances(out / "power" / "instances.tsv")
    activity = read_activity(out / "activity" / "activity.tcl")

    # Unused spare flops, gates and their tie cells are left out of the other groups by their tied
    # pins, not by their names.
    unused = unused_spares(read_netlist(out / "layout" / "final.v"))
    totals = {name: [0, 0.0] for name, _ in GROUPS + [("unused spare cells", None)]}
    for name, cell, watts in rows:
        if cell.startswith(("FILLER", "TAPCELL", "DECAP")) and watts == 0.0:
            continue
        if name in unused:
            group = "unused spare cells"
        else:
            group = next(group for group, test in GROUPS if test(name, cell))
        totals[group][0] += 1
        totals[group][1] += watts * 1e3
    print("Instance power by group (mW)")
    print(f"{'group':40s} {'instances':>9s} {'mW':>8s}")
    for group in [group for group, _ in GROUPS] + ["unused spare cells"]:
        count, mw = totals[group]
        if group == "unused spare cells" and count == 0:
            continue
        print(f"{group:40s} {count:9d} {mw:8.1f}")
    print(f"{'all instances':40s} {sum(c for c, _ in totals.values()):9d} {sum(m for _, m in totals.values()):8.1f}")

    print()
    print("Memories: power, enabled share and clocked share of the cycles")
    print(f"{'instance':52s} {'mW':>6s} {'enabled':>8s} {'clocked':>8s}")
    memories = sorted((name, cell, watts) for name, cell, watts in rows if cell.startswith("fake"))
    if not memories:
        fail("no memory in the instance table")
    for name, cell, watts in memories:
        if cell == "fakeregfile_128x64":
            pins = [("ren_in", "rclk"), ("wen_in", "wclk")]
        else:
            pins = [("ce_in", "clk")]
        for enable, clock in pins:
            for pin in (enable, clock):
                if f"{name}.{pin}" not in activity:
                    fail(f"no activity on {name}.{pin}")
            enabled = activity[f"{name}.{enable}"][1]
            clocked = activity[f"{name}.{clock}"][0] / (2 * clock_hz)
            label = name if len(pins) == 1 else f"{name} ({clock})"
            print(f"{label:52s} {watts * 1e3:6.2f} {enabled:8.4f} {clocked:8.4f}")


if __name__ == "__main__":
    main()
