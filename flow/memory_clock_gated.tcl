# MEMORY CLOCK: GATED
# Release 1.2's form: each cache and window memory takes its clock through a gate in its wrapper,
# opened only in a cycle that accesses it, as the stall queue regfiles' ports were in release 1.1.
set memory_gate_place 1             ;# each memory's gate at the foot of its column, in line with its clock pin

# The wire from a gate to its pin is 84 um for a tag or window memory and 42 um for a data memory,
# so the leads spread by class, and the tag and window memories get the least. The delay cells
# therefore set the least lead over the macro clock pins, which bounds the hold cells on every
# macro input, not the mean. On the placed layout of the first gated run (r16) the least lay
# about 20 ps under the mean; a least of 30 ps at FF keeps the mean near release 1.1's 50 ps.
set macro_lead_measure least
set macro_clock_lead 30.0           ;# ps at FF, least over the macro clock pins, on global routes
set clock_delay_most 16
