# RELEASE 1.5
# A layout of its own, built by the flow from the patched copies of the sources (patches/).
design = "patches/design_1.5.json"

[files]
synth = "build/synth/lanyard_ntb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
