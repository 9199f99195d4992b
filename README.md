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
| 1.3 | 860f615 | 235.332 x 305.910 um, 71,990 um2 (release 1.1's outline) | [runs/r19_release.rst](runs/r19_release.rst) |
| 1.4 | 391ec8d | release 1.3's base layers, with a metal-only change | [runs/r21_release.rst](runs/r21_release.rst) |

A release is built from its commit: clone the repository, check out the commit, link `build/` to an
empty folder if wanted, and run `make signoff RECORD=1`, then `signoff run signoff/lanyard_ntb.toml
--release`. The layout is the same at every run of one commit. On later commits `make OUTLINE=1.0`
builds release 1.0's outline again, but its sign-off belongs to its own commit.

Release 1.4 is a metal-only change on release 1.3's final layout, and `make RELEASE=1.4` (the
default) builds release 1.3's database first and then the change on it (`eco/`). Release 1.3 is
built again from the present commit with `make signoff RELEASE=1.3` and `signoff run
signoff/lanyard_ntb.toml -D release=1.3`, whose final layout is the same as at its own commit.

Release 1.4 is the present one: a metal-only change on release 1.3's base layers. Each direction
gains a `CTRL` register whose `FILL_OFF` bit stops Translation Completions from being written into
its translation cache, so that system software can run a direction without cached translations
(interface specification, Fills off). The change is mapped by hand onto 41 of release 1.3's spare
cells by `eco/fill_off.tcl` on release 1.3's final database, with every cell, the outline, the pins
and the chip grid unchanged; only wires and vias on V1 to M7 change, with the VIA12 landings that
they put on M1 (plan, Release 1.4: cache fills off). The RTL and test change is one patch,
`eco/fill_off.patch`, that make applies to copies of `rtl/` and `tb/`, which stay release 1.3's and
locked. Its release run r21, from a fresh clone of 391ec8d, gave SIGNOFF PASS in `make signoff
RECORD=1` with the frozen check passing (no cell added, removed, resized or moved; 139 nets with
changed wires), the changed netlist proved equal to the patched RTL, every own check passing and
every hand-off view passing its check, and then passed `signoff run --release` with nothing open.
The commits after 391ec8d change only documents and run records.

Release 1.3 (860f615) laid down those base layers: 1,200 spare cells in 40 clusters and 49,207
decap cells, with both clock trees on SLVT buffers (r19). Its layout is built again on later
commits with `make RELEASE=1.3`, with the same final DEF.

Release 1.2 (ee6843f) clocks each cache and window memory only in the cycles that access it, for
power (331.6 mW in the miss burst against release 1.1's 359.4 mW), and stays signed off at its own
commit (r17). Release 1.1 (b110950) is the same frozen design in a die 10% smaller than release
1.0's, for die cost across the eight copies, signed off at its own commit (r15), as release 1.0
is at its own (r12).

The hand-off, written by `make handoff` from the final layout into `build/handoff/`: GDS, abstract
LEF, SS and FF timing models (func), netlist, SPEF, the constraints of func, shift and bist, and the
scan and memory test descriptions. [doc/integration.rst](doc/integration.rst) tells the chip team
how to place, feed, clock, reset and test the eight copies.

## Targets and results

Figures at the slow corner (SS) for setup and the fast corner (FF) for hold, from release 1.4's
release run r21, with release 1.3's (r19) beside them. Run records are in [runs/](runs/runs.rst).

| target | specification | release 1.4 (r21) | release 1.3 (r19) |
|---|---|---|---|
| clock | 666.7 ps (1.5 GHz) | setup +25.8 ps at SS in func and bist (the same fabric input path); shift at 10 ns, +5.1 ns; the change's own endpoints +37.2 ps or more | +25.8 ps |
| hold | 8 ps uncertainty, SS, TT and FF | +13.2 ps at FF in func and bist, +12.9 ps in shift; +16.0 ps at TT (shift +24.9), +16.7 ps at SS (shift +21.3) | +13.0 / +12.3 ps at FF |
| hold margin kept for integration | 10 ps at FF in every mode (plan) | sign-off 13.2 / 13.2 / 12.9 ps; own check 16.3, 16.3, 12.9 ps | 13.0 / 13.0 / 12.3; 12.8, 12.8, 12.9 ps |
| timing models against the block | within the integration margin | hold at most +3.4 ps optimistic at FF, +5.1 ps at SS; insertion within 3.3 ps | +3.3 / +5.1 ps |
| port budgets | 270 ps host, 330 ps fabric, 1.6 ns register port | met (sign-off `sdc`, `slack`, `clocks`) | met |
| port registers | within 30 ps of the mean clock arrival | 7.8 ps at SS | 7.8 ps |
| hit throughput | 1 header per cycle per direction | 1.0000 both directions, also with the stall queue occupied | same |
| throughput, one invalidation per 64 cycles | at least 0.95 | 0.9686 both directions | same |
| hit latency | at most 8 cycles | 7 cycles both directions | same |
| revisiting stream, `FILL_OFF` 0 and 1 (reported, not a goal) | release 1.4 | 1.0000 and 0.1348 (h2f), 1.0000 and 0.1344 (f2h) headers per cycle | no `CTRL` |
| March C- on all 46 macros | within 20,000 cycles | 2,577 cycles, every macro done, no fail | same |
| SLVT share | at most 35% of cells | 9.7% | 9.7% |
| macro path setup slack | at least 30 ps | 79.1 ps at SS | 79.1 ps |
| scan | 16 chains within 10% | 16 chains of 1,626 to 1,628 flops (26,024, the three used spare flops among them), each shifted through | 1,626 or 1,627 (26,021) |
| utilization | 66% at RTL freeze, aspect 1.3 | 75.3% against the outline's 73.3% +/- 3, read by the floorplan check on the final changed layout, with the tree and hold cells (release 1.3's read its placed layout), aspect 1.300 | 74.3% |
| die area | release 1.1: at most 72,000 um2 (10% below release 1.0) | 71,990 um2, 235.332 x 305.910 um | same |
| power | release 1.2: at most 335 mW in the miss burst | 330.6 mW in the burst | 330.6 mW |
| static IR drop | 3% per rail; the block keeps 2.5% (integration notes) | 1.31% VDD, 1.13% VSS at the miss burst | same |
| cells | about 82,000 | 101,650 placed, the same cells as release 1.3; the patched RTL synthesizes to 86,457 | 86,537; 101,650 |
| metal-only change | release 1.4: spares only, base layers frozen | 41 spares used; `frozen` passes: 0 cells added, removed, resized or moved, 139 nets rerouted, V0, V7, M8, V8 and M9 unchanged | none |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 30 of 30, 20 of 20 (mutant 92 caught by the new memory test restart); 98.8% lines, 98.5% branches | 30 of 30, 19 of 20; 98.8% / 98.5% |

## Status

Closed: the RTL at `PTT_ENTRIES` = 26 and its freeze, with release 1.2's change of the memory
wrappers and the window enable for power (the plan, Clocks and Power); the testbench (ten runs on
release 1.3's `tb/`, twelve on release 1.4's patched copy, all passing); both protocol models; the
flow from synthesis to GDS at full size with every mode timed and repaired at SS and FF and no
router marker; equivalence of the final netlist with the RTL; the hand-off views with their
checks; the integration notes; releases 1.0 (r12), 1.1 (r15), 1.2 (r17), 1.3 (r19) and 1.4 (r21).
Release 1.4 is the first metal-only change on release 1.3's base layers: the `CTRL` register with
`FILL_OFF`, made from 41 spares and routed in place (runs r20 and r21), the changed netlist proved
equal to the patched RTL by the sign-off command's `equiv` and `rtl`, the base layers, pins and
outline proved unchanged by `frozen`. The survivor of releases 1.2 and 1.3 (the memory test's write
enable of a window memory's write data register inverted, mutant 92) is caught by release 1.4's new
memory test restart, seen at the ports; release 1.3's locked bench still lets it through. The list
of open items (`signoff/pending`) is empty.

Open, or passed with little to spare:

- The equivalence program of `tools/` gave no answer within its budget on release 1.4's changed
  netlist (it paired no register with the three spare flops, which keep their spare names); the
  sign-off command's `equiv` and `rtl` prove it, and CI proves the flow's netlist, which is release
  1.3's (tools/README.rst).
- The answer flop of read data bit 0 takes its clock through a spare BUFx4 in release 1.4, about
  47 ps later than the other answer flops, to give back the setup that the farther OAI21 cost
  (plan, Release 1.4). The block's clock spread in the flow's figures grew from 22 to 54 ps at SS,
  and the shift mode's register skew reads 40.4 ps (11.4 ps in release 1.3, at most 500 ps); the port registers' is
  unchanged at 7.8 ps.
- The changed wires lie in 39 of the die's 744 DRC windows; the sign-off draw and four further
  draws, each passing, reached 37 of them (windows (12, 8) and (15, 13) were not drawn), and the
  rest of the die's windows are sampled as before. The sign-off
  `routing` check covers the technology LEF's rules on every wire (r20, r21).
- M1 is not among the layers that the frozen check proves unchanged: every routed pin lands a VIA12
  whose lower enclosure is M1 metal, so the change moves M1 via landings, though no M1 wire (plan,
  Metal-only changes).
- Power is 4.4 mW under the goal of at most 335 mW. The address and write data registers of the
  memory wrappers hold by their load enables, so their 3,392 flops are clocked in every cycle (run
  r16). The whole workload's power was not run on releases 1.3 and 1.4 (release 1.2: 240.2 mW,
  measured with `make whole-power`, not signed off).
- The timing models' hold arcs are up to 5.1 ps optimistic at SS (at `fab_ats_rx_msg[26]`), against
  6.0 ps allowed, and 3.4 ps at FF: the model's check arcs carry no derate on the clock tree
  (run r13).
- A port input's hold launches from the register that the constraints take as the mean arrival,
  and each timer picks its own: the own hold check read the fabric ATS inputs up to 4.2 ps worse
  than the flow on release 1.3 (run r18), so the ECO stage repairs hold to 15.5 ps, which costs
  those paths setup.
- One control mutant, a cache tag memory's write data load enable stuck at 1
  (`rtl/ntb_ram_256x64.sv`), only changes the memory's pins while it is idle, and the sign-off
  command set it aside by rule, without proof. It costs power only.
- The decap cells have no Liberty view, so their leakage and capacitance are in no power or drop
  figure, and the supply step from idle to the burst (memories idle when no header comes) is not
  judged by the static drop analysis (integration notes).
- The spare inventory gives places and distances, not timing: a change that uses spares is timed
  on its own, and NAND2 and NOR2 spares drive more weakly than the INVx1 that sets the cluster
  pitch. The chip's own check for registers without a clock will list the 117 unused spare flops
  (120 in release 1.3).
- The sign-off DRC samples 149 of the die's 744 windows a draw, favouring windows with many
  signal wires: ten further draws on release 1.3's GDS reached 412 windows together (55.4%), 87% of
  the middle band and under a third of the macro rows (r19). The rest of the die is not checked.
- Releases 1.1 to 1.4 ask the chip for M8 straps every 25.6 um over the block (integration notes),
  against 40 um for release 1.0.
- The SRAM macros have typical timing views and no layout, so their timing, power and drop are
  estimates, and DRC and LVS take them as black boxes.

## Use

The test command, which CI runs after installing what it needs (`.ci/run`), is:

    bash scripts/check_all.sh

It runs the sign-off command on the design, the bench, coverage and the mutants of both releases
(release 1.4's on its patched copies), the flow at full size through detailed routing to GDS and
release 1.4's change on it, the equivalence check of the flow's final netlist, the early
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
| `make spare-inventory` | writes the integration notes' spare inventory again from the final layout |
| `make drc-draws` | the sign-off DRC in further draws of its windows (`DRC_SEEDS`), a folder each in `build/drc_draws/`, and the share of the die that they reach together |
| `make OUTLINE=1.0 flow` | release 1.0's outline, grid and cells on the present RTL; the default is release 1.1's outline, which releases 1.2 and 1.3 keep (`flow/outline_*.tcl`) |
| `make eco-finish`, `make eco-synth` | release 1.4's changed layout, GDS and picture in `build/eco/`, and the synthesis of its patched RTL, against which the sign-off command proves the changed netlist |
| `make eco-sources`, `make eco-bench` | the patched copies of `design.json`, `rtl/` and `tb/` in `build/eco/src/`, and release 1.4's testbench on them |
| `make eco-changes` | the nets whose wires the change altered, its new wires, and pictures of the changed nets |
| `make fill-paths` | setup at SS of the fill's condition into the cache memory wrappers' registers |
| `make RELEASE=1.3 ...` | any target for release 1.3 (its RTL, bench, layout, hand-off and sign-off part) |
| `make bench` | the locked testbench of `tb/` in Verilator on `rtl/`, every run |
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
| `rtl/` | SystemVerilog RTL of release 1.3, one module per file |
| `eco/` | release 1.4: the RTL and test patch, its design description and the metal-only change's layout scripts |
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
