# RELEASE 1.3
# Built by the flow from the repository's sources.
design = "design.json"

[files]
synth = "build/synth/lanyard_ntb.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"
