# Lanyard-NTB

Lanyard-NTB is the address translation block of a PCIe 6.0 fabric switch: a bidirectional
non-transparent bridge between one x16 host port and the fabric, with ATS translation caching. Each
direction takes one 128-bit request header a cycle at 1.5 GHz, maps its address through a 1,024-entry
window table and an 8-way, 2,048-entry translation cache, and sends misses to the owning domain as ATS
Translation Requests. It is one flat level in ASAP7 with 46 SRAM macros.

![Routed layout](runs/layout.png)

## Releases

| release | commit | die | run record |
|---|---|---|---|
| 1.0 | 89f6f95 | 248.238 x 322.650 um, 80,094 um2 | [runs/r12_release.rst](runs/r12_release.rst) |
| 1.1 | b110950 | 235.332 x 305.910 um, 71,990 um2 | [runs/r15_release.rst](runs/r15_release.rst) |

A release is built from its commit: clone the repository, check out the commit, link `build/` to an
empty folder if wanted, and run `make signoff RECORD=1`, then `signoff run signoff/lanyard_ntb.toml
--release`. The layout is the same at every run of one commit. On later commits `make OUTLINE=1.0`
builds release 1.0's outline again, but its sign-off belongs to its own commit.

Release 1.2 is the default from the commit that made the memory clock gates the default on: the
same outline as release 1.1, with every cache and window memory clocked only in the cycles that
access it, for power. Its release run and figures are recorded below once that run has passed.

Release 1.1 is the same frozen design in a die 10% smaller than release 1.0's, for die cost across
the eight copies. Its release run r15, from a fresh clone of b110950, gave SIGNOFF PASS in
`make signoff RECORD=1` with every own check passing and every hand-off view passing its check
against the layout, and then passed `signoff run --release` with nothing open (30 checks, record
26 of 26 figures within 2%). The commits after b110950 change only documents and run records. Release 1.0 stays signed off at its own commit (r12).

The hand-off, written by `make handoff` from the final layout into `build/handoff/`: GDS, abstract
LEF, SS and FF timing models (func), netlist, SPEF, the constraints of func, shift and bist, and the
scan and memory test descriptions. [doc/integration.rst](doc/integration.rst) tells the chip team
how to place, feed, clock, reset and test the eight copies.

## Targets and results

Figures at the slow corner (SS) for setup and the fast corner (FF) for hold, from release 1.1's
release run r15, with release 1.0's (r11) beside them. Run records are in [runs/](runs/runs.rst).

| target | specification | release 1.1 (r15) | release 1.0 (r11) |
|---|---|---|---|
| clock | 666.7 ps (1.5 GHz) | setup +29.4 ps at SS in func and bist; shift at 10 ns, +5.4 ns | +12.9 ps |
| hold | 8 ps uncertainty, SS, TT and FF | +10.0 ps at FF (shift +13.6), +19.6 ps at TT, +19.4 ps at SS | +13.0 ps at FF |
| hold margin kept for integration | 10 ps at FF in every mode (plan) | sign-off 10.0 ps func and bist, 13.6 ps shift; own check 11.2, 11.2, 14.1 ps | 13.0 ps; 10.9, 10.9, 13.2 ps |
| timing models against the block | within the integration margin | hold at most +3.6 ps optimistic at FF, +5.5 ps at SS; insertion within 3.4 ps | +3.4 / +4.5 ps |
| port budgets | 270 ps host, 330 ps fabric, 1.6 ns register port | met (sign-off `sdc`, `slack`, `clocks`) | met |
| port registers | within 30 ps of the mean clock arrival | 9.7 ps at SS | 9.2 ps |
| hit throughput | 1 header per cycle per direction | 1.0000 both directions, also with the stall queue occupied | same |
| throughput, one invalidation per 64 cycles | at least 0.95 | 0.9686 both directions | same |
| hit latency | at most 8 cycles | 7 cycles both directions | same |
| March C- on all 46 macros | within 20,000 cycles | 2,577 cycles, every macro done, no fail | same |
| SLVT share | at most 35% of cells | 8.0% | 7.7% |
| macro path setup slack | at least 30 ps | 67.6 ps at SS | 50.4 ps |
| scan | 16 chains within 10% | 16 chains of 1,626 or 1,627 flops, each shifted through | same |
| utilization | 66% at RTL freeze, aspect 1.3 | 73.3% (release 1.1's own figure, an area recovery above the 66% that set release 1.0's outline), aspect 1.300 | 65.8% |
| die area | release 1.1: at most 72,000 um2 (10% below release 1.0) | 71,990 um2, 235.332 x 305.910 um | 80,094 um2 |
| static IR drop | 3% per rail; the block keeps 2.5% (integration notes) | 1.99% VDD, 2.01% VSS at the miss burst, 359.4 mW, chip grid at 25.6 um | 1.82% / 2.04%, 363.2 mW, grid at 40 um |
| cells | about 82,000 | 83,089 synthesized at 26 PTT entries; 94,479 placed, of which 3,672 hold cells | 101,768 placed, 9,974 hold cells |

## Status

Closed: the RTL at `PTT_ENTRIES` = 26 and its freeze, the testbench (ten runs, all passing, 30 of
30 mutants caught, 98.8% of lines and 98.4% of branches covered), both protocol models, the flow
from synthesis to GDS at full size with every mode timed and repaired at SS and FF and no router
marker, equivalence of the final netlist with the RTL, the hand-off views with their checks, the
integration notes, release 1.0 (r12) and release 1.1 (r15). The list of open items
(`signoff/pending`) is empty.

Open, or passed with little to spare:

- The sign-off hold at FF in func and bist is 10.047 ps, 0.05 ps above the plan's 10 ps margin for
  integration, at a port input whose hold counts from the port registers' mean clock arrival. The
  project's own hold margin check reads 11.2 ps there.
- The timing models' hold arcs of the register port's inputs are up to 5.5 ps optimistic at SS,
  against 6.0 ps allowed: their short paths sit behind a long clock tree whose derates the model's
  check arcs do not carry (run r13).
- Release 1.1 asks the chip for M8 straps every 25.6 um over the block (integration notes), against
  40 um for release 1.0.
- The specification-only reading of macro power (`make spec-reading`) was not run again on release
  1.1's layout; its figures in the integration notes are release 1.0's.
- The whole workload's average power is not signed off: the sign-off power check reads the miss
  burst window only.
- One mutant of the register reset synchronizer (its first flop without reset) only moves the
  release by one `reg_clk` edge, which no port shows; the sign-off command set it aside.
- The SRAM macros have typical timing views and no layout, so their timing, power and drop are
  estimates, and DRC and LVS take them as black boxes. DRC samples 149 of the die's 744 windows.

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
| `make handoff` | GDS, abstract LEF, SS and FF timing models, netlist, SPEF, the constraints of each mode, and the scan and memory test descriptions, from the final layout, in `build/handoff/`, each then checked against the layout |
| `make signoff` | a clean rebuild to GDS, the hand-off views, the whole sign-off run and the own checks; `RECORD=1` renews `runs/signoff.csv` |
| `make whole-power` | the sign-off power check over the whole workload, with no window, in `build/whole_power/`, and its table by group and memory (`scripts/power_groups.py`) |
| `make spec-reading` | the sign-off power and drop checks again with the specification's macro figures alone, in `build/spec_reading/` |
| `make pin-map` | writes the integration notes' pin map again from the final layout |
| `make feed-points` | writes the release's feed points (`signoff/feed_points_*.toml`) again from the final layout |
| `make OUTLINE=1.0 flow` | release 1.0's outline, grid and cells; the default is release 1.1's (`flow/outline_*.tcl`) |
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
