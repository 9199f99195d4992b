# MEMORY CLOCK: FREE
# Release 1.1's form: the cache and window memories take clk in every cycle, and only the stall
# queue regfiles' ports stand behind clock gates. Their lead is corrected on the mean alone.
set memory_gate_place 0             ;# gates of the memories left where placement put them
