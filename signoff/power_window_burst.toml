# POWER WINDOW: THE MISS BURST
# The grid is signed off at its busiest sustained activity: the workload's miss burst, in which
# every stall queue regfile writes and reads in about 96% of the cycles.
[power]
from_ns = "burst_start_ns"
to_ns = "burst_end_ns"
