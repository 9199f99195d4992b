# RELEASE 1.4
# A metal-only change on release 1.3's final layout (eco/): the patched copies of the sources, their
# synthesis, against which the changed netlist is proved, and the changed layout.
design = "eco/design.json"

[files]
synth = "build/eco/synth/lanyard_ntb.v"
def = "build/eco/final.def"
gds = "build/eco/final.gds"

# Every cell, fill included, the outline and the pins stay as release 1.3's final layout placed
# them, which the same make run builds first. The change routes on V1 to M7. M1 keeps its wires but
# gets new VIA12 landings on the pins that it connects, so it is not a kept layer (plan, Metal-only
# changes); V0 below and V7 to M9 above must not change.
[frozen]
start = "build/flow/final.def"
keep = ["base_layers", "pins", "outline"]
layers = ["V0", "V7", "M8", "V8", "M9"]
