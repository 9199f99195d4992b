#!/usr/bin/env python3
"""Macro views for the specification-only reading of macro power.

Usage: spec_power_views.py OUT_DIR LIB...

The sign-off power analysis adds the specification's figure for each macro (power.macro_mw) to the
power that the macro's Liberty view gives from the workload, mostly its clock pin energy. For the
other reading, the specification's figure alone, this writes a copy of each view into OUT_DIR
without its internal_power groups and with its leakage set to zero, so that the analysis is left
with the specification's figure. Timing is untouched. The copies are build files, written again
from the kit's views on each run, and serve only that second power and drop analysis
(make spec-reading). Fails when a view has no internal_power group to remove, or when braces do
not balance.
"""
import os
import re
import sys


def strip_groups(text, name):
    """Removes every group NAME(...) { ... } and returns the text and the number removed."""
    pattern = re.compile(r"[ \t]*\b%s\s*\([^)]*\)\s*\{" % name)
    out = []
    removed = 0
    position = 0
    while True:
        match = pattern.search(text, position)
        if not match:
            out.append(text[position:])
            break
        out.append(text[position:match.start()])
        depth = 1
        index = match.end()
        while depth and index < len(text):
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
            index += 1
        if depth:
            sys.exit("FAIL spec_power_views: unbalanced braces after %s" % name)
        if index < len(text) and text[index] == "\n":
            index += 1
        position = index
        removed += 1
    return "".join(out), removed


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: spec_power_views.py OUT_DIR LIB...")
    out_dir = sys.argv[1]
    os.makedirs(out_dir, exist_ok=True)
    for path in sys.argv[2:]:
        text = open(path).read()
        text, internal = strip_groups(text, "internal_power")
        text, leakage = strip_groups(text, "leakage_power")
        if internal == 0:
            sys.exit("FAIL spec_power_views: no internal_power group in %s" % path)
        text, cells = re.subn(r"(\bcell_leakage_power\s*:\s*)[^;]+;", r"\g<1>0;", text)
        if text.count("{") != text.count("}"):
            sys.exit("FAIL spec_power_views: braces do not balance in the copy of %s" % path)
        target = os.path.join(out_dir, os.path.basename(path))
        with open(target, "w") as out:
            out.write("/* Written by scripts/spec_power_views.py from %s: no internal power, no "
                      "leakage; for the specification-only reading of macro power. */\n" % os.path.basename(path))
            out.write(text)
        print("%s: %d internal_power and %d leakage_power groups removed, %d cell leakage set to 0"
              % (target, internal, leakage, cells))


if __name__ == "__main__":
    main()
