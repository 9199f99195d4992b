r11: every mode closed with margin, the drop signed off at the miss burst
========================================================================

``make signoff RECORD=1`` at commit 6d4eeb9, from a fresh clone with ``build/`` linked to an empty
folder. The layout is r10's (the flow is deterministic at its pinned thread counts: the same stage
figures, 101,768 cells and the same pin map): every mode timed and repaired at SS and FF from the
clock tree on, hold repaired to the plan's margin for integration, and three M7 pairs over each
stall queue column with six M5 pairs over each queue regfile. The RTL and the outline are those of
the freeze (r07).

The run took 105 minutes: 10 for the flow to GDS, 18 for the hand-off views and their checks, 74
for the sign-off command and 3 for the own checks.

The sign-off command gives SIGNOFF PASS: 29 checks passed, and frozen, antenna, rebuilt, levels and
record had nothing to judge (``--record`` renewed ``runs/signoff.csv`` with 24 figures). Excerpts
of its output::

    PASS  slack        63 of 63 items passed, 1396 s
    PASS  electrical   19 of 19 items passed, 1388 s
    PASS  power        4 of 4 items passed, 1709 s
    PASS  ir           2 of 2 items passed, 2154 s
            drop/VDD 1.8169 % (at most 3), 12.7 mV at clkbuf_leaf_36_macro_clock (61.56, 88.83)
            drop/VSS 2.0406 % (at most 3), 14.3 mV at u_f2h.u_cache.g_way[3].u_tag.u_macro (92.838, 23.448)
    PASS  mutants      2 of 2 items passed, 2504 s
    PASS  drc          3 of 3 items passed, 2782 s
    PASS  routing      6 of 6 items passed, 3760 s
    PASS  faults       18 of 18 items passed, 686 s
    SIGNOFF PASS lanyard_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The own checks (``scripts/own_checks.sh``), run by the same command after it: 11 passed, 0 failed.
Bench with its white-box checks, reset X check, scan shift (16 chains, 26,021 flops, each in its
described place and inversion), floorplan, scan chains, macro slack (50.4 ps at SS, at least 30),
shift hold at the scan inputs (13.2 ps), the hold margin in each mode at FF (func 10.9 ps, bist
10.9 ps, shift 13.2 ps, at least 10) and SLVT share (7.7%).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09
     - r11
   * - setup slack at SS, func and bist (ps)
     - +19.5
     - +12.9
   * - hold slack at FF, func / bist / shift (ps)
     - +4.8 / +4.8 / +0.3
     - +13.0 / +13.0 / +13.0
   * - hold slack at TT, func / bist / shift (ps)
     - +8.4 / +8.4 / +8.4
     - +15.8 / +15.8 / +20.6
   * - hold slack at SS, func / bist / shift (ps)
     - +10.4 / +10.4 / +16.2
     - +11.3 / +11.3 / +15.2
   * - own hold margin check at FF, func / bist / shift (ps)
     - not run
     - 10.9 / 10.9 / 13.2
   * - static drop VDD / VSS, signed-off window
     - 1.85% / 2.04% (whole workload)
     - 1.82% / 2.04% (miss burst)
   * - power in the signed-off window (mW)
     - 322 (whole workload)
     - 363 (miss burst)
   * - clock skew / port register skew at SS (ps)
     - 32.9 / 16.8
     - 26.8 / 13.8
   * - mean ``clk`` arrival at the registers, SS / TT / FF (ps)
     - 416.5 / 294.2 / 225.2
     - 451.3 / 318.7 / 243.7
   * - placed cells, standard cell area (um2)
     - 98,730, 16,725
     - 101,768, 16,842
   * - SLVT share of cells
     - 9.6%
     - 7.7%
   * - wire length (um)
     - 1,310,790
     - 1,301,091
   * - router markers / sign-off DRC
     - 0 / 0
     - 0 / 0
   * - mutants caught
     - 30 of 30
     - 30 of 30

The worst hold at FF is 13.0 ps in every mode in the sign-off timing and 10.9 ps in func in the
project's own check, which reads the flow's extracted wires; both are at or above the plan's 10 ps.
The worst VSS drop is now at a cache tag macro in the f2h direction, not at the stall queue: on
r09's grid the same burst gave 3.57% on VSS at the h2f stall queue (see r10's record).

Power at the two readings of macro power
----------------------------------------

``make spec-reading`` ran the sign-off power and drop checks again on this layout and window, in a
folder of their own (``build/spec_reading``), with macro views that give no power of their own, so
that each macro counts only the specification's figure.

.. list-table::
   :header-rows: 1

   * - reading
     - total power (mW)
     - macro power (mW)
     - drop VDD
     - drop VSS
   * - specification's figure plus the views' power (signed off)
     - 363.2
     - 305.9
     - 1.82%
     - 2.04%
   * - specification's figure alone
     - 149.3
     - 92.0
     - 1.30%
     - 1.31%

Hand-off views
--------------

``make handoff`` wrote the views from this layout and passed every check on them: the timing
models against the flat block at SS and FF (``model_setup``, ``model_hold``, ``model_latency``,
``model_arcs``), each mode's constraints on the handed-off netlist and SPEF at SS and FF, the
abstract against the final DEF and GDS, the memory test description against the DEF, the register
map and the bench, and the scan description through the scan shift simulation.

.. list-table::
   :header-rows: 1

   * - check
     - SS
     - FF
   * - model hold, most optimistic / most pessimistic (ps)
     - +4.5 (``reg_wdata[8]``) / -13.2 (``host_ats_tx_ready``)
     - +3.4 (``fab_ats_tx_msg[56]``) / -10.2 (``host_ats_tx_ready``)
   * - model setup, most optimistic / most pessimistic (ps)
     - +4.4 / -6.7
     - +3.4 / -4.8
   * - model ``clk`` insertion against the flat block (ps)
     - +5.1
     - +4.0
   * - port arcs compared
     - 4,864
     - 4,864

.. list-table::
   :header-rows: 1

   * - view
     - bytes
   * - ``lanyard_ntb.gds``
     - 196,775,166
   * - ``lanyard_ntb.lef``
     - 212,650
   * - ``lanyard_ntb_SS.lib``
     - 3,308,799
   * - ``lanyard_ntb_FF.lib``
     - 3,291,791
   * - ``lanyard_ntb.v``
     - 13,674,006
   * - ``lanyard_ntb.spef``
     - 184,923,010
   * - ``lanyard_ntb_func.sdc``, ``lanyard_ntb_bist.sdc``
     - 585,825 each
   * - ``lanyard_ntb_shift.sdc``
     - 256,429
   * - ``lanyard_ntb_scan.txt``
     - 1,629,514
   * - ``lanyard_ntb_bist.txt``
     - 14,030

Not run or not judged here: DRC ran on 165 of the die's 825 windows, as the command samples them,
and which of them cross the stall queue regfiles' M5 grids was not established; the SRAM macros
are black boxes in DRC and LVS and have typical timing views only, so their paths, power and drop
are estimates; the drop is static. The whole workload's average power was not part of this run
(the sign-off power check reads the burst window only).
