# Lanyard-NTB

Lanyard-NTB is the address translation block of a PCIe 6.0 fabric switch: a bidirectional
non-transparent bridge between one x16 host port and the fabric, with ATS translation caching. Each
direction takes one 128-bit request header a cycle at 1.5 GHz, maps its address through a 1,024-entry
window table and an 8-way, 2,048-entry translation cache, and sends misses to the owning domain as ATS
Translation Requests. It is one flat level in ASAP7 with 46 SRAM macros.

![Routed layout](runs/layout.png)

The layout of r09 (commit f8a18d6) is signed off: the whole sign-off run gave SIGNOFF PASS, and the
project's own checks passed. The RTL is frozen (run r07), and the outline with it: die 248.238 x
322.650 um, 80,094 um2. Since r09 the flow times every mode, repairs hold to a margin kept for
integration, and the grid over the stall queue columns is denser, so that the drop can be signed
off at the miss burst. That layout (run r10, a trial) has not had the whole sign-off run yet; the
table below gives r09's sign-off figures and r10's trial figures where they differ.

## Targets and results

Figures at the slow corner (SS) for setup and the fast corner (FF) for hold, from the runs named.
Run records are in [runs/](runs/runs.rst).

| target | specification | measured | run |
|---|---|---|---|
| clock | 666.7 ps (1.5 GHz) | setup slack +19.5 ps at SS in func and bist; shift at 10 ns | r09 |
| hold | 8 ps uncertainty, SS and FF | +4.8 ps at FF in func and bist, +0.3 ps in shift | r09 |
| hold margin kept for integration | 10 ps at FF in every mode (plan) | 13.1 ps in every mode by the flow, 10.9 ps in func by the own check | r10 trial |
| port budgets | 270 ps host, 330 ps fabric, 1.6 ns register port | met (sign-off `sdc`, `slack`, `clocks`) | r09 |
| port registers | within 30 ps of the mean clock arrival | 14.9 ps west, 17.8 ps east at SS | r09 |
| hit throughput | 1 header per cycle per direction | 1.0000 both directions, also with the stall queue occupied | r09 bench `workload` |
| throughput, one invalidation per 64 cycles | at least 0.95 | 0.9686 both directions | r09 bench `workload` |
| hit latency | at most 8 cycles | 7 cycles both directions | r09 bench `workload` |
| March C- on all 46 macros | within 20,000 cycles | 2,577 cycles, every macro done, no fail | r09 bench `bist` |
| SLVT share | at most 35% of cells | 9.6% | r09 |
| macro path setup slack | at least 30 ps | 90.3 ps at SS | r09 |
| scan | 16 chains within 10% | 16 chains of 1,626 or 1,627 flops, each shifted through | r09, `make scanshift` |
| utilization | 66% at RTL freeze, aspect 1.3 | 65.7% at freeze (51,046 um2 placed over a 77,646 um2 core), die 248.238 x 322.650 um | r07 |
| static IR drop | 3% per rail | 1.85% VDD, 2.04% VSS on the workload | r09 |
| cells | about 82,000 | 83,089 synthesized at 26 PTT entries; 98,730 placed with tree, repair and hold cells | r09 |

## Status

Closed: the RTL at `PTT_ENTRIES` = 26 and its freeze, the testbench (ten runs, all passing, 30 of
30 mutants caught, 98.8% of lines and 98.4% of branches covered), both protocol models, the flow
from synthesis to GDS at full size with no router marker, equivalence of the final netlist with the
RTL, the hand-off views, and the whole sign-off run r09 with the own checks.

Open, or passed with little to spare:

- The layout of the present commit (r10) needs `make signoff RECORD=1`: the flow's trial gave setup
  +12.2 ps at SS and hold 13.1 ps at FF in every mode, and an earlier trial of the mode scenes alone
  gave sign-off slack +30.6 ps setup and +12.6 ps hold. Its drop at the miss burst is not yet
  measured by the sign-off command. On r09's grid the burst gave 2.51% on VDD and 3.57% on VSS, over
  the limit, and trials of the new grid on the drop map gave about 2.0% on each rail.
- `make handoff` now checks the views against the layout (timing models against the block's own
  port timing, each mode's constraints on the netlist and SPEF, LEF against DEF and GDS, the scan
  description through the scan shift simulation, the memory test description against the layout
  and the register map), so far only on r09's layout. The models agree with the flat block within
  +3.2 ps optimistic on hold at FF (runs/handoff_timing.rst). The integration notes still lack the
  pin table, the insertion delays and the power figures, and release 1.0 waits for r10's sign-off.
- One mutant of the register reset synchronizer (its first flop without reset) only moves the
  release by one `reg_clk` edge, which no port shows; the sign-off command set it aside.
- The SRAM macros have typical timing views and no layout, so their timing, power and drop are
  estimates, and DRC and LVS take them as black boxes. DRC samples 165 of the die's 825 windows.

## Use

The test command, which CI runs after installing what it needs (`.ci/run`), is:

    bash scripts/check_all.sh

It runs the sign-off command on the design, the bench, coverage and the mutants, the flow at full
size through detailed routing to GDS, the equivalence check of the final netlist, the early
sign-off check on the placed design, and the project's own checks (`scripts/own_checks.sh`): the
bench with its white-box checks, the reset X check, the scan shift simulation, and the checks of
floorplan, scan chains, macro slack, hold at the scan inputs in shift, the hold margin in each mode,
and SLVT share.

| target | what it does |
|---|---|
| `make flow` | synthesis, floorplan, scan swap, power grid, placement, clock tree, routing, ECO, final views and GDS in `build/flow/` |
| `make handoff` | GDS, abstract LEF, SS and FF timing models, netlist, SPEF, the constraints of each mode, and the scan and memory test descriptions, from the final layout, in `build/handoff/` |
| `make signoff` | a clean rebuild to GDS, the hand-off views, the whole sign-off run and the own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make bench` | the testbench in Verilator, every run |
| `make equiv` | the final netlist proved equal to the RTL |
| `make xcheck`, `make scanshift` | the four-state reset check and the scan shift simulation |
| `make model` | the Murphi models of the protocol (outside CI, needs the rumur package) |

Each stage of the flow keeps its database and reruns only when the content of its inputs changes.
`build/` may be a link to a larger disk.

## Tools

- `signoff` (1.6d): the project's sign-off command. Only its SIGNOFF PASS counts as signed off.
- The synthesis, layout, simulation and equivalence programs, with their versions and the step that
  each runs, are in [tools/README.rst](tools/README.rst).
- OpenROAD for pictures, KLayout for the GDS merge, Verilator and Yosys as `signoff` runs them, and
  rumur for the protocol models.

## Repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | testbench, reference model, macro models |
| `tests/cases/` | inputs of the project's own checks, good and bad |
| `model/` | Murphi models of the protocol |
| `constraints/` | constraints of the modes `func`, `shift`, `bist` and the flow's own |
| `flow/` | one layout script per stage |
| `tools/` | everything that names the flow's programs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table and records |
