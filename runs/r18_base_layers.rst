r18: release 1.3's base layers and the port setup margin
========================================================

Release 1.3 puts spare cells and decap fill into release 1.2's layout, on the same outline, pins,
chip grid and RTL, and looks for the cause of the setup margin that release 1.2 lost at the
fabric inputs (+16.7 ps at SS against release 1.1's +29.4 ps). Every change stood behind
``BASE=1.3`` (commits e7c0a3e to 353a856) while release 1.2 stayed the default. The layouts below
were judged at the tree and after routing; the candidate was then routed, handed off and signed off
as a whole (end of this record), and the release run is r19.

Release 1.2's layout, measured
------------------------------

Free sites. The rows of release 1.2's final layout (r17) hold 9,919 um2 of fillers, by bands of
51 um from the south edge and quarters of 59 um from the west edge (um2):

.. list-table::
   :header-rows: 1

   * - band (um)
     - west
     - west centre
     - east centre
     - east
   * - 204 to 255
     - 480
     - 474
     - 224
     - 226
   * - 153 to 204
     - 1,183
     - 1,336
     - 748
     - 847
   * - 102 to 153
     - 617
     - 768
     - 741
     - 1,317
   * - 51 to 102
     - 175
     - 144
     - 202
     - 435

Ingress paths. The worst setup path at SS (sign-off ``slack``, r17) runs from ``fab_rx_hdr[56]``
to ``u_f2h.u_ingress.a_header[56]``, +16.7 ps. The input delay counts from the arrival at the
register that the constraints take as the mean (``u_regs.counter[169]``), and the timer derates
that launch clock late (1.05) and the capture clock early (0.95) over their whole length, with no
reconvergence credit between them, so the capture clock stands 70.6 ps ahead of the launch:

::

   launch  clk (in) 29.2, 7 delay cells 180 ps, tree 293 ps      at the reference pin 502.1 ps
   capture clk (in) 24.5, 7 delay cells 156 ps, tree 251 ps      at a_header[56]      431.6 ps
   data    input delay 330, HB1xp67 29.2, BUFx2 64.3, HB3xp67 103.0 ps

Every picosecond of mean clock latency therefore costs about 0.1 ps of setup at every port
register, and the hold buffers on the input paths pay for the same spread at FF.

Flops' tree. Release 1.1's tree (970 leaf buffers, depth 5 to 7, 223.8 to 237.9 ps after the tree
at the builder's estimate, skew 14.0 ps) is built of SLVT buffers with LVT leaves
(``BUFx16f_SL``, ``BUFx12f_SL``, ``BUFx6f_L``); release 1.2's (1,149 leaf buffers, depth 6 to 8,
320.9 to 353.6 ps, skew 32.7 ps) of RVT buffers (``BUFx16f_R``, ``BUFx12f_R``, ``BUFx10_R``). Both
flows gave the tree builder no cells and no library, and it reports the slew it aims at from the
library that it picked: 33.1 ps on release 1.1's layout, 37.5 ps on release 1.2's. The macros'
tree, built later in the same sessions, aimed at 33.1 ps in both. Why the builder picked another library on release 1.2's netlist
is not shown by its log.

Cause
-----

Trials of the tree alone on release 1.2's placed layout (``build/flow/5_place.odb`` of r17), one
setting at a time; figures from the builder's report for the flops' tree:

.. list-table::
   :header-rows: 1

   * - trial
     - leaf buffers
     - depth
     - latency (ps)
     - skew (ps)
   * - release 1.2 as built (r17)
     - 1,149
     - 6 to 8
     - 320.9 to 353.6
     - 32.7
   * - ``-no_timing``
     - 1,087
     - 7 to 8
     - 400.3 to 425.3
     - 25.0
   * - ``-max_skew 15``
     - 1,133
     - 7 to 10
     - 400.9 to 412.8
     - 11.9
   * - ``-max_slew 33.1`` (release 1.1's aim)
     - 1,183
     - 7 to 8
     - 323.0 to 352.0
     - 28.9
   * - placement density 0.62 in place of 0.72
     - 1,134
     - 6 to 7
     - 317.0 to 345.5
     - 28.5
   * - ``set_cts_config -library`` SLVT buffers
     - 981
     - 7 to 8
     - 234.7 to 250.4
     - 15.7
   * - release 1.1's layout as built (r15 rebuilt)
     - 970
     - 5 to 7
     - 223.8 to 237.9
     - 14.0

Only the library moves the tree back: with SLVT buffers the stage figures after the tree were a
mean latency of 473.8 ps at SS, skew 16.4 ps and port spread 7.8 / 6.7 ps west / east, against
524.3, 34.9 and 8.9 / 17.2 for release 1.2 and 472.6, 15.6 and 4.9 / 5.8 for release 1.1, with
1,477 hold cells at the tree (2,423; 1,478). The trial routed to +25.1 ps at SS and +12.5 ps at FF
in the flow's timing (release 1.2: +14.0, +13.9). The gates at the column feet (design review
ER-9) are not the cause: the tree comes back with them in place.

Fix: with ``BASE=1.3`` both trees take their cells from the SLVT buffer library
(``clock_tree_library`` in the flow settings, ``set_cts_config -library`` in ``flow/cts.tcl``).
The delay cells that give the macros their lead stay RVT. A faster macro tree would save some of
the nine delay cells ahead of the flops' tree, and so more latency; that was not tried.

First trial with spares
-----------------------

The spare cells (plan, Metal-only changes) with release 1.2's tree, judged at the tree against
release 1.2 (design review ER-1):

.. list-table::
   :header-rows: 1

   * - figure
     - spares, release 1.2's tree
     - release 1.2 (r17)
   * - test clock mux offset at FF (ps)
     - 4.7
     - 1.8
   * - mean latency at SS / FF (ps)
     - 487.9 / 228.1
     - 524.3 / 241.0
   * - skew at SS / FF (ps)
     - 29.2 / 19.5
     - 34.9 / 23.3
   * - port spread west / east at SS (ps)
     - 15.3 / 15.2
     - 8.9 / 17.2
   * - leaf buffers, delay cells, hold cells at the tree
     - 1,242, 6, 1,730
     - 1,149, 7, 2,423
   * - setup at SS, hold at FF, final (flow, ps)
     - +20.1, +13.0
     - +14.0, +13.9

The offset stays within the 8 ps that the mux loop allows and every clock figure is a real value,
so the spare flops are out of every mean. The tree is not the same tree: the spares take sites
among the logic and the legalized layout differs, and the builder made 93 more leaf buffers and one
delay cell less.

The first fill of that trial stopped in the route stage (DPL-0050, no filler for the SLVT implant):
the fill list named only the RVT decap cells and fillers, and a gap between LVT or SLVT cells takes
fill of its own flavour. The list now names every flavour (commit e0f9182).

Candidate
---------

Spares, decap fill ahead of detailed routing and SLVT clock trees together (commit 353a856,
``make BASE=1.3 flow`` on a fresh clone, 8 threads):

.. list-table::
   :header-rows: 1

   * - figure
     - candidate
     - release 1.2 (r17)
   * - leaf buffers, depth, latency after the tree (builder's estimate)
     - 989, 7 to 8, 230.0 to 247.6 ps
     - 1,149, 6 to 8, 320.9 to 353.6 ps
   * - delay cells ahead of the flops' tree, test clock mux offset at FF
     - 9, 5.0 ps
     - 7, 1.8 ps
   * - hold cells at the tree, on global routes, in the ECO stage
     - 1,381, 675, 1,038
     - 2,423, 1,416, 959
   * - mean latency / skew / port spread west, east at SS, final (ps)
     - 459.0 / 22.3 / 7.9, 9.7
     - 502.5 / 39.3 / 11.4, 20.5
   * - setup at SS / hold at FF, final (flow, ps)
     - +27.7 / +13.7 (+14.0 in shift)
     - +14.0 / +13.9
   * - macro setup at SS, least lead at FF, final (flow, ps)
     - 55.7, 46.7
     - 45.7, 43.3
   * - router markers, unrouted nets
     - 0, 0
     - 0, 0
   * - placed cells, cell area (um2), utilization (flow)
     - 101,085, 16,920, 75.1%
     - 100,313, 16,918, 75.1%
   * - spare cells, tie cells
     - 1,200, 1,200
     - none
   * - decap cells, area, share of the filled sites
     - 49,360, 8,967 um2, 90.4% of 9,917 um2
     - none

Decap cells by size (all three flavours): DECAPx10 16,737, DECAPx6 5,838, DECAPx4 5,794,
DECAPx2 11,578, DECAPx1 9,413. The rest of the filled sites, 950 um2, hold 45,555 fillers.

Candidate sign-off
------------------

The candidate's build (commit 47caf47 with ``BASE=1.3``, the same layout as 353a856) went through
``make handoff`` with every view check passing (spare inventory, pin map and feed points equal to
the layout's, timing models within bars: hold at most +5.0 ps optimistic at SS and +3.3 ps at FF,
constraint check "constant register clock pins left out: 120" in every mode, scan shift through
26,021 flops) and a whole ``signoff run``, which failed:

::

   FAIL  lock         1 of 2 items passed
   ERROR faults       19 of 20 items passed
         error hold_margin: the command fails without the fault
   SIGNOFF FAIL lanyard_ntb (not signed off): 28 passed; failed: lock, faults

``lock`` compared the clone with an old copy of the locked files beside it (the run's own
setting, not the design); the copy was renewed for the release run. ``faults`` and the own checks
failed on the hold margin:

::

   FAIL hold_margin: func hold 9.6 ps at FF, under 10 ps, at u_h2f.u_ats_rx.itag_select[14]$_DFF_P_/D
   FAIL hold_margin: bist hold 9.6 ps at FF, under 10 ps, at u_h2f.u_ats_rx.itag_select[14]$_DFF_P_/D

The flow's timing read the same endpoint at 13.7 ps and the sign-off at about 11.6 ps. Listed
endpoint by endpoint, the own check and the flow agree within 0.03 ps on internal paths, and the own
check reads the port input paths up to 4.17 ps worse (``fab_ats_rx_msg`` into ``u_h2f.u_ats_rx``):
their hold check launches from the register that the constraints take as the mean arrival, and
each timer picks its own. The ECO stage's hold margin went from 11.5 to 15.5 ps in the flow's
timing (commit 860f615), 32 endpoints of func at FF below it on the candidate. Every other check
passed; the figures of the candidate:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - candidate
     - release 1.2 (r17)
   * - setup at SS, func and bist (ps)
     - +27.6
     - +16.7
   * - hold at FF, func and bist / shift (ps)
     - +11.6 / +13.1
     - +13.8 / +13.8
   * - port register skew at SS (ps)
     - 11.4
     - 18.6
   * - mean clock latency at SS (ps)
     - 426.2
     - 465.9
   * - power in the burst (mW), drop
     - 330.6, 1.31%
     - 331.6, 1.15%
   * - placed cells, wire (um)
     - 101,085, 1,261,943
     - 100,313, 1,262,687
