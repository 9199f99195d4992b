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
| 1.2 | ee6843f | 235.332 x 305.910 um, 71,990 um2 (release 1.1's outline) | [runs/r17_release.rst](runs/r17_release.rst) |

A release is built from its commit: clone the repository, check out the commit, link `build/` to an
empty folder if wanted, and run `make signoff RECORD=1`, then `signoff run signoff/lanyard_ntb.toml
--release`. The layout is the same at every run of one commit. On later commits `make OUTLINE=1.0`
builds release 1.0's outline again, but its sign-off belongs to its own commit.

Release 1.2 is the present one: release 1.1's outline, pins and chip grid, with every cache and
window memory clocked only in the cycles that access it, for power, since the switch pays for this
block eight times. The signed-off power in the miss burst is 331.6 mW against release 1.1's
359.4 mW (the project's goal is at most 335 mW), and 240.2 mW over the whole workload against
324.4 mW. Its release run r17, from a fresh clone of ee6843f, gave SIGNOFF PASS in
`make signoff RECORD=1` with every own check passing and every hand-off view passing its check
against the layout, and then passed `signoff run --release` with nothing open. The commits after
ee6843f change only documents and run records.

Release 1.1 (b110950) is the same frozen design in a die 10% smaller than release 1.0's, for die
cost across the eight copies, and stays signed off at its own commit (r15), as release 1.0 does at
its own (r12).

The hand-off, written by `make handoff` from the final layout into `build/handoff/`: GDS, abstract
LEF, SS and FF timing models (func), netlist, SPEF, the constraints of func, shift and bist, and the
scan and memory test descriptions. [doc/integration.rst](doc/integration.rst) tells the chip team
how to place, feed, clock, reset and test the eight copies.

## Targets and results

Figures at the slow corner (SS) for setup and the fast corner (FF) for hold, from release 1.2's
release run r17, with release 1.1's (r15) beside them. Run records are in [runs/](runs/runs.rst).

| target | specification | release 1.2 (r17) | release 1.1 (r15) |
|---|---|---|---|
| clock | 666.7 ps (1.5 GHz) | setup +16.7 ps at SS in func and bist; shift at 10 ns, +5.3 ns | +29.4 ps |
| hold | 8 ps uncertainty, SS, TT and FF | +13.8 ps at FF in every mode, +18.0 ps at TT (shift +20.2), +16.5 ps at SS (shift +26.2) | +10.0 ps at FF (shift +13.6) |
| hold margin kept for integration | 10 ps at FF in every mode (plan) | sign-off 13.8 ps in every mode; own check 13.9 ps in every mode | 10.0 / 13.6 ps; own check 11.2, 11.2, 14.1 ps |
| timing models against the block | within the integration margin | hold at most +2.7 ps optimistic at FF, +4.5 ps at SS; insertion within 3.4 ps | +3.6 / +5.5 ps |
| port budgets | 270 ps host, 330 ps fabric, 1.6 ns register port | met (sign-off `sdc`, `slack`, `clocks`) | met |
| port registers | within 30 ps of the mean clock arrival | 18.6 ps at SS | 9.7 ps |
| hit throughput | 1 header per cycle per direction | 1.0000 both directions, also with the stall queue occupied | same |
| throughput, one invalidation per 64 cycles | at least 0.95 | 0.9686 both directions | same |
| hit latency | at most 8 cycles | 7 cycles both directions | same |
| March C- on all 46 macros | within 20,000 cycles | 2,577 cycles, every macro done, no fail | same |
| SLVT share | at most 35% of cells | 9.1% | 8.0% |
| macro path setup slack | at least 30 ps | 74.8 ps at SS | 67.6 ps |
| scan | 16 chains within 10% | 16 chains of 1,626 or 1,627 flops, each shifted through | same |
| utilization | 66% at RTL freeze, aspect 1.3 | 74.0% against the outline's 73.3% +/- 3, aspect 1.300 | 73.3% |
| die area | release 1.1: at most 72,000 um2 (10% below release 1.0) | 71,990 um2, 235.332 x 305.910 um | same |
| power | release 1.2: at most 335 mW in the miss burst | 331.6 mW in the burst; 240.2 mW over the whole workload | 359.4 mW; 324.4 mW |
| static IR drop | 3% per rail; the block keeps 2.5% (integration notes) | 1.15% VDD, 1.13% VSS at the miss burst, chip grid at 25.6 um | 1.99% / 2.01% |
| cells | about 82,000 | 86,537 synthesized at 26 PTT entries; 100,313 placed, of which 4,426 hold cells | 83,089; 94,479, 3,672 |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 30 of 30, 19 of 20 (one survivor, below); 98.8% lines, 98.5% branches | 30 of 30; 98.8%, 98.4% |

## Status

Closed: the RTL at `PTT_ENTRIES` = 26 and its freeze, with release 1.2's change of the memory
wrappers and the window enable for power (the plan, Clocks and Power); the testbench (ten runs,
all passing); both protocol models; the flow from synthesis to GDS at full size with every mode
timed and repaired at SS and FF and no router marker; equivalence of the final netlist with the
RTL; the hand-off views with their checks; the integration notes; release 1.0 (r12), release 1.1
(r15) and release 1.2 (r17), with release 1.2's power goal met (331.6 mW of at most 335), the whole
workload's power recorded before and after (324.4 and 240.2 mW, runs r16 and r17), and the
specification-only reading of macro power run again on the new layout (146.7 mW, 1.03% VDD and
0.93% VSS). The list of open items (`signoff/pending`) is empty.

Open, or passed with little to spare:

- Release 1.2's power is 3.4 mW under its goal. The address and write data registers of the
  memory wrappers hold by their load enables, so their 3,392 flops are clocked in every cycle: with
  clock gates of their own (layout c of run r16) the burst took 324.0 mW, but those 80 gates in
  the flops' tree left the SS timing model's hold 7.3 ps optimistic at a host input, over the 6.0
  ps allowed.
- Release 1.2's setup slack at SS is +16.7 ps against release 1.1's +29.4 ps, at the fabric inputs
  into the ingress register, and the port registers' skew is 18.6 ps against 9.7 (of 33.3 allowed).
  The flops' tree of the gated design is one level deeper than release 1.1's (1,149 leaf buffers
  against 970) with or without the gates at the column feet; the cause was not established
  (run r16).
- Hold repair takes 4,426 cells (324 um2), against 3,672 (250 um2) in release 1.1: the macros'
  clocks lead the flops by more at SS, where the reads' capture registers need the hold.
- One mutant survives within the bars (19 of 20 control mutants caught): the memory test's write
  enable of a window memory's write data register inverted (`bist_ce && bist_we` in
  `rtl/ntb_ram_256x128.sv`). The bench's memory test run does not catch it; by reasoning, not
  shown, the likely cause is that `bist_data` already carries the word to be written in the cycle
  before each write, so a register that loads in the wrong cycles still holds the right word. The
  test that would catch it is a memory test run whose data changes in the write
  cycle itself, or a bench check of each macro's write data at every memory test write; the bench
  is locked, so it is listed here.
- The timing models' hold arcs are up to 4.5 ps optimistic at SS (at `reg_wdata[8]`), against
  6.0 ps allowed: the model's check arcs carry no derate on the clock tree (run r13).
- Releases 1.1 and 1.2 ask the chip for M8 straps every 25.6 um over the block (integration
  notes), against 40 um for release 1.0.
- The whole workload's power is measured (`make whole-power`) but not signed off: the sign-off
  power and drop checks read the miss burst window.
- One control mutant, a cache tag memory's write data load enable stuck at 1
  (`rtl/ntb_ram_256x64.sv`), only changes the memory's pins while it is idle, and the sign-off
  command set it aside by rule, without proof. It costs power only: the write data register would
  load in every cycle, as in release 1.1, which the power check, not the bench, would show.
- The SRAM macros have typical timing views and no layout, so their timing, power and drop are
  estimates, and DRC and LVS take them as black boxes. DRC samples 149 of the die's 744 windows.
- The supply current now follows the traffic (memories idle when no header comes); the static drop
  analysis does not judge the step from idle to the burst (integration notes).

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
| `make OUTLINE=1.0 flow` | release 1.0's outline, grid and cells on the present RTL; the default is release 1.1's outline, which release 1.2 keeps (`flow/outline_*.tcl`) |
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
