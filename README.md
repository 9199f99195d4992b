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
| 1.5 | 14c0549 | 235.332 x 305.910 um, 71,990 um2 (release 1.1's outline), a layout of its own | [runs/r23_release.rst](runs/r23_release.rst) |

A release is built from its commit: clone the repository, check out the commit, link `build/` to an
empty folder if wanted, and run `make signoff RECORD=1`, then `signoff run signoff/lanyard_ntb.toml
--release`. The layout is the same at every run of one commit. On later commits `make OUTLINE=1.0`
builds release 1.0's outline again, but its sign-off belongs to its own commit.

Release 1.5, the default, is built by the flow from copies of `design.json`, `rtl/` and `tb/` in
`build/src` with the RTL and test patches of releases 1.4 and 1.5 applied in order (`patches/`);
`rtl/` and `tb/` stay release 1.3's and locked. Release 1.3 is built again from the present commit
with `make signoff RELEASE=1.3` and `signoff run signoff/lanyard_ntb.toml -D release=1.3`, whose
final layout is the same as at its own commit. Release 1.4 was a metal-only change on release 1.3's
final layout; its scripts, design description, sign-off part and spare inventory stay in `eco/`,
outside the build and CI, and they run at commit 391ec8d (`make signoff RECORD=1` there, as r21 ran
it).

Release 1.5 is the present one. It mends two faults of releases 1.3 and 1.4 (plan, Release 1.5):

- A `SHIFT` write with headers in flight could give a header the window index of one value and the
  page mask of the other, so that it left translated up to seven pages past its window. Each header
  now carries the value that it used at A to W3, so a header in flight takes the old or the new
  value, whole (interface specification, Where requests meet).
- Misses to one set pending together could share one way once the set had no invalid way left,
  since fill slots come exactly 8 cycles apart and every fill then fell back to the same phase of
  the way counter. Each PTT entry now also keeps the ways still open to it, and the fill's way is
  chosen when its entry is read for the fill: misses to one set pending together fill different
  ways, up to eight, whatever the set held.

The second mend needs 8 flops in each of the 52 PTT entries, more than the 117 spare flops of
release 1.4's base layers, so release 1.5 is a layout of its own in release 1.1's outline and grid.
The `CTRL` register of release 1.4 is synthesized with the rest of the RTL. The bench's `control`
run holds the new tests (`SHIFT` changes with headers in flight, and pending fills to a set that
holds 0 to 8 valid ways, with each PTT entry as the last fill of a full set); both faults fail it
on release 1.4's RTL. Its release run r23, from a fresh clone of 14c0549, gave SIGNOFF PASS in
`make signoff RECORD=1` (29 checks passed, the own checks 11 of 11, every hand-off check but the
SS timing model's, which failed on pessimism), and `signoff run --release` SIGNOFF PASS (30 checks
passed, record 30 of 30, nothing open). The commits after 14c0549 change documents, run records,
log excerpts, a probe (`make joint-inputs`) and the session that writes the timing models, which
now takes the inputs of a gate that carry one signal one by one, as sign-off does
(tools/README.rst). The layout is r23's; from a fresh clone of 023b956 `make signoff` passed every
hand-off check and the sign-off command, and exited with 0 (r25).

Release 1.4 (391ec8d) added the `CTRL` register with `FILL_OFF` as a metal-only change on release
1.3's base layers, from 41 spares (r21). Release 1.3 (860f615) laid down those base layers: 1,200
spare cells in 40 clusters and 49,207 decap cells, with both clock trees on SLVT buffers (r19).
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

Figures at the slow corner (SS) for setup and the fast corner (FF) for hold, from release 1.5's
release run r23, with release 1.4's (r21) beside them. Run records are in [runs/](runs/runs.rst).

| target | specification | release 1.5 (r23) | release 1.4 (r21) |
|---|---|---|---|
| clock | 666.7 ps (1.5 GHz) | setup +2.7 ps at SS in func and bist (fabric input `fab_rx_hdr[118]` into `u_f2h.u_ingress.a_header`); shift at 10 ns, +5.2 ns | +25.8 ps; shift +5.1 ns |
| hold | 8 ps uncertainty, SS, TT and FF | +15.6 ps at FF in every mode; +25.0 ps at TT, +31.6 ps at SS | +13.2 ps at FF (+12.9 in shift) |
| hold margin kept for integration | 10 ps at FF in every mode (plan) | sign-off 15.6 / 15.6 / 15.6 ps; own check 16.1, 16.1, 16.1 ps | 13.2 / 13.2 / 12.9; 16.3, 16.3, 12.9 ps |
| timing models against the block | within the integration margin | hold at most +5.8 ps optimistic at SS, +3.9 ps at FF, at most 3.8 / 3.4 ps pessimistic; insertion within 3.4 ps; passing (models of the present commit, r25) | +5.1 / +3.4 ps; passing |
| port budgets | 270 ps host, 330 ps fabric, 1.6 ns register port | met (sign-off `sdc`, `slack`, `clocks`) | met |
| port registers | within 30 ps of the mean clock arrival | 8.8 ps at SS | 7.8 ps |
| hit throughput | 1 header per cycle per direction | 1.0000 both directions, also with the stall queue occupied | same |
| throughput, one invalidation per 64 cycles | at least 0.95 | 0.9686 both directions | same |
| hit latency | at most 8 cycles | 7 cycles both directions | same |
| revisiting stream, `FILL_OFF` 0 and 1 (reported, not a goal) | release 1.4 | 1.0000 and 0.1348 (h2f), 1.0000 and 0.1344 (f2h) headers per cycle | same |
| pending fills to one set | release 1.5: different ways, whatever the set held | all 8 new pages hit with 0 to 8 ways valid, and with each of the 26 PTT entries as the last fill of a full set | 1 to 7 of 8 lost with 1 to 8 ways valid |
| `SHIFT` change with headers in flight | release 1.5: each header takes one value whole | every header of four changes a direction translated under the old or the new value | translated outside its window |
| March C- on all 46 macros | within 20,000 cycles | 2,577 cycles, every macro done, no fail | same |
| SLVT share | at most 35% of cells | 9.0% | 9.7% |
| macro path setup slack | at least 30 ps | 93.4 ps at SS | 79.1 ps |
| scan | 16 chains within 10% | 16 chains of 1,653 or 1,654 flops (26,454), each shifted through | 1,626 to 1,628 (26,024) |
| utilization | 66% at RTL freeze, aspect 1.3 | 74.7% against the outline's 73.3% +/- 3, aspect 1.300 | 75.3% |
| die area | release 1.1: at most 72,000 um2 (10% below release 1.0) | 71,990 um2, 235.332 x 305.910 um | same |
| power | release 1.2: at most 335 mW in the miss burst | 331.7 mW in the burst | 330.6 mW |
| static IR drop | 3% per rail; the block keeps 2.5% (integration notes) | 1.31% VDD, 1.78% VSS at the miss burst | 1.31% / 1.13% |
| cells | about 82,000 | 106,356 placed; 88,337 from synthesis, 26,458 registers | 101,650; 86,457 |
| mutants and coverage | 85% of 30, 70% of 20 in control; 90% of lines and branches | 30 of 30, 20 of 20, no survivor; 98.9% lines, 98.5% branches | 30 of 30, 20 of 20; 98.8% / 98.5% |

## Status

Closed: the RTL at `PTT_ENTRIES` = 26, with release 1.2's change of the memory wrappers and the
window enable for power (the plan, Clocks and Power), release 1.4's `CTRL` register and release
1.5's two mends (the plan, Release 1.5); the testbench (ten runs on release 1.3's `tb/`, twelve on
the patched copy of releases 1.4 and 1.5, all passing); both protocol models; the flow from
synthesis to GDS at full size with every mode timed and repaired at SS and FF and no router marker;
equivalence of the final netlist with the RTL; the hand-off views with all their checks (r25);
the integration notes; releases 1.0 (r12), 1.1 (r15), 1.2 (r17), 1.3 (r19), 1.4 (r21) and 1.5
(r23). Release 1.5's first layout stopped at the clock tree, where a hold buffer had become a leaf
driver of the test clock mux; the tree stage now frees the hold buffers only for timing repair
(r22). The list of open items (`signoff/pending`) is empty.

Open, or passed with little to spare:

- Synthesis ties two or more inputs of one gate to one net in 16,389 cells. Such inputs switch
  together, which moves the gate's delay off its tables; the sign-off timer and the timing models
  take them one by one, and the router's own timing, which the flow repairs with, takes them as
  switching together. In the router's timing the two readings move the block's worst setup and
  hold in func by at most 2.0 ps (setup at FF), but the falling hold of `host_ats_tx_ready`, behind
  an OA331 with two inputs on one net, reads 62.9 ps at SS and 29.1 ps at FF switching together,
  against 77.1 and 36.9 ps one by one, so the models, like sign-off, give that port's hold arc
  14.2 ps (SS) and 7.7 ps (FF) more than the switching-together reading (run r25, tools/README.rst
  and integration notes). No check of the project compares the two readings.
- The SS timing model's most optimistic hold arc, at the register port input `reg_wdata[15]`
  (falling), is +5.8 ps against the model check's bound of 6.0 ps (r25; +4.9 ps with the models
  of ad3bcb9).
- Setup at SS is +2.7 ps in func and bist, on the fabric input `fab_rx_hdr[118]`, whose 330 ps
  budget carries three hold cells; the flow's own timing read the fabric inputs at +15.9 ps or more,
  with another register as the ports' mean arrival. Release 1.4 had +25.8 ps on the same kind of
  path. The worst slew is 315.8 ps against 320 ps, at a hold buffer.
- The equivalence program proves release 1.5's final netlist equal to its RTL (CI runs it), but its
  own fault run, one gate of that netlist changed, gave no answer within its 900 s budget, so the
  check is seen to catch a fault only on release 1.3's netlist (tools/README.rst). The sign-off
  command's `equiv` and `rtl` checks pass on release 1.5.
- Power is 3.3 mW under the goal of at most 335 mW. The address and write data registers of the
  memory wrappers hold by their load enables, so their flops are clocked in every cycle (run r16).
  The whole workload's power was not run on releases 1.3 to 1.5 (release 1.2: 240.2 mW, measured
  with `make whole-power`, not signed off).
- A port input's hold launches from the register that the constraints take as the mean arrival,
  and each timer picks its own: the own hold check read the fabric ATS inputs up to 4.2 ps worse
  than the flow on release 1.3 (run r18), so the ECO stage repairs hold to 15.5 ps, which costs
  those paths setup.
- One control mutant, a cache tag memory's write data load enable stuck at 1
  (`rtl/ntb_ram_256x64.sv`), only changes the memory's pins while it is idle, and the sign-off
  command set it aside by rule, without proof. It costs power only.
- The way choice of release 1.5 gives pending fills to one set different ways up to eight; a ninth
  miss to the set pending with them shares a way (interface specification, Where requests meet).
- The decap cells have no Liberty view, so their leakage and capacitance are in no power or drop
  figure, and the supply step from idle to the burst (memories idle when no header comes) is not
  judged by the static drop analysis (integration notes).
- The spare inventory gives places and distances, not timing: a change that uses spares is timed
  on its own, and NAND2 and NOR2 spares drive more weakly than the INVx1 that sets the cluster
  pitch. The chip's own check for registers without a clock will list the 120 unused spare flops.
- The sign-off DRC samples 149 of the die's 744 windows a draw, favouring windows with many
  signal wires: ten further draws on release 1.3's GDS reached 412 windows together (55.4%), 87% of
  the middle band and under a third of the macro rows (r19); release 1.5's layout was drawn once.
  The rest of the die is not checked.
- Releases 1.1 to 1.5 ask the chip for M8 straps every 25.6 um over the block (integration notes),
  against 40 um for release 1.0.
- The SRAM macros have typical timing views and no layout, so their timing, power and drop are
  estimates, and DRC and LVS take them as black boxes.

## Use

The test command, which CI runs after installing what it needs (`.ci/run`), is:

    bash scripts/check_all.sh

It makes the patched copies of the sources, runs the sign-off command on the design, the bench,
coverage and the mutants of releases 1.3 and 1.5 (release 1.5's on the patched copies), the flow at
full size through detailed routing to GDS on release 1.5's RTL, the equivalence check of the flow's
final netlist against that RTL, the early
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
| `make release-sources`, `make release-bench` | the patched copies of `design.json`, `rtl/` and `tb/` in `build/src/`, and release 1.5's testbench on them |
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
| `patches/` | the RTL and test patches of releases 1.4 and 1.5, which make applies in order to copies of `rtl/` and `tb/`, and release 1.5's design description |
| `eco/` | release 1.4's metal-only change: its layout and picture scripts, design description, sign-off part and spare inventory, which run at commit 391ec8d and are outside the build and CI |
| `tb/` | testbench of release 1.3, reference model, macro models |
| `tests/cases/` | inputs of the project's own checks, good and bad |
| `model/` | Murphi models of the protocol |
| `constraints/` | constraints of the modes `func`, `shift`, `bist` and the flow's own |
| `flow/` | one layout script per stage |
| `tools/` | everything that names the flow's programs |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | plan, interface specification, design review, protocol models, integration notes |
| `runs/` | run table and records |
