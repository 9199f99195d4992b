# MEMORY CLOCK: GATED
# Release 1.2's form: each cache and window memory takes its clock through a gate in its wrapper,
# opened only in a cycle that accesses it, as the stall queue regfiles' ports were in release 1.1.
set memory_gate_place 1             ;# each memory's gate at the foot of its column, by its clock pin
