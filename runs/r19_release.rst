r19: release 1.3
================

The release run of commit 860f615 (release 1.3), from a fresh clone with ``build/`` linked to an
empty folder and the lock beside it, in two steps on the same build:

1. ``make signoff RECORD=1``: 84 minutes (13 for the flow to GDS, then the hand-off views and their
   checks, the sign-off command and 3 minutes of own checks). SIGNOFF PASS, 29 checks passed, and
   frozen, antenna, rebuilt, levels and record had nothing to judge (``--record`` renewed
   ``runs/signoff.csv`` with 24 figures). The own checks passed 11 of 11, and every hand-off view
   passed its check. Exit status 0.
2. ``signoff run signoff/lanyard_ntb.toml --release``: 59 minutes, SIGNOFF PASS, 30 checks passed
   (frozen, antenna, rebuilt and levels had nothing to judge), record 26 of 26 figures within 2%,
   nothing open. Exit status 0.

A first release run of commit 33d43ca, whose ECO stage repaired hold to 11.5 ps, was stopped
after its flow: the candidate of r18 with the same layout had failed the own hold margin check
(9.6 ps), and commit 860f615 raised the ECO's margin to 15.5 ps.

The final DEF's sha256 begins 4bfd283e; 101,650 placed cells, of which 1,200 are spare cells and
1,200 their tie cells. The layout picture of the run is ``runs/layout.png``.

Excerpts of the sign-off output of step 1::

    PASS  rtl          6 of 6 items passed, 484 s
    PASS  lvs          7 of 7 items passed, 530 s
    PASS  equiv        6 of 6 items passed, 639 s
    PASS  slack        63 of 63 items passed, 897 s
    PASS  power        4 of 4 items passed, 1701 s
    PASS  routing      6 of 6 items passed, 1978 s
    PASS  ir           2 of 2 items passed, 2063 s
            drop/VDD 1.3117 % (at most 3), 9.18 mV at u_f2h.u_queue.g_macro[1].u_regfile.u_write_gate.u_cell (17.82, 122.31)
            drop/VSS 1.1323 % (at most 3), 7.93 mV at u_f2h.u_cache.g_way[1].u_tag.u_macro (126.092, 23.4)
    PASS  gatesim      20 of 20 items passed, 2262 s
    PASS  clocks       21 of 21 items passed, 2765 s
            port_skew/func/SS/clk 0.0077994 ns (at most 0.033335), 0 of 1334 port registers over
    PASS  drc          3 of 3 items passed, 2838 s
            note: the deck ran on 149 of the die's 744 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2918 s
            all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    PASS  goals        10 of 10 items passed, 0 s
            die_area_um2 71990 (at most 72000); power_mw 330.63 (at most 335)
    PASS  faults       20 of 20 items passed, 696 s
    SIGNOFF PASS lanyard_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The routing check runs the router's checker with fixed wires over the decap cells, which went in
ahead of detailed routing: no marker, no short. LVS traced every wire to the cells' pins, decap
cells included, and found no open or short. The equivalence and netlist simulations ran with the
spare cells in the netlist, and ``faults`` includes the new bad input of the hand-off constraint
check (``handoff_sdc_open_clock``: a register port flop's clock left unconnected).

Own checks: bench with its white-box checks, reset X check (6,886 checks), scan shift (16 chains,
26,021 flops, every flop in its described place and inversion, the 120 spare flops left out),
floorplan (74.3% against the outline's 73.3% +/- 3, aspect 1.300, spares counted as placed cells),
scan chains (1,626 to 1,627 flops, 26,021 of 26,021 chained), macro slack (79.1 ps at SS, out of
``u_h2f.u_cache.g_way[1].u_tag``, at least 30), SI hold in shift (12.9 ps), the hold margin at FF
(12.8, 12.8 and 12.9 ps in func, bist and shift, at least 10) and SLVT share (9.7%).

Release 1.2 and release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (r17)
     - release 1.3 (r19)
   * - die, pins, chip grid, RTL
     - 235.332 x 305.910 um, 71,990 um2
     - same
   * - setup slack at SS, func and bist (ps)
     - +16.7
     - +25.8
   * - hold slack at FF, func / bist / shift (ps)
     - +13.8 / +13.8 / +13.8
     - +13.0 / +13.0 / +12.3
   * - hold slack at TT, func / shift (ps)
     - +18.0 / +20.2
     - +14.5 / +24.9
   * - hold slack at SS, func / shift (ps)
     - +16.5 / +26.2
     - +16.7 / +21.3
   * - own hold margin check at FF, func / bist / shift (ps)
     - 13.9 / 13.9 / 13.9
     - 12.8 / 12.8 / 12.9
   * - timing models, most optimistic hold at FF / SS (ps)
     - +2.7 / +4.5
     - +3.3 / +5.1
   * - port register skew at SS, func (ps)
     - 18.6
     - 7.8
   * - clock latency at SS, mean over the registers (ps)
     - 465.9
     - 426.2
   * - capture clock against launch at the worst fabric input (ps)
     - -70
     - -65
   * - macro path setup slack at SS (ps, own check)
     - 74.8
     - 79.1
   * - power in the miss burst (mW, signed off)
     - 331.6
     - 330.6 (goal at most 335)
   * - static drop VDD / VSS at the miss burst
     - 1.15% / 1.13%
     - 1.31% / 1.13%
   * - utilization of the core (floorplan check)
     - 74.0%
     - 74.3%
   * - synthesized cells; placed cells, cell area (um2)
     - 86,537; 100,313, 16,918
     - 86,537; 101,650, 16,954
   * - spare cells, tie cells
     - none
     - 1,200, 1,200 in 40 clusters
   * - decap cells, area, share of the filled sites
     - none
     - 49,207, 8,928 um2, 90.3% of 9,883 um2
   * - hold repair cells (``scripts/hold_cells.tcl``, func at FF)
     - 4,426, 324 um2
     - 3,923, 277 um2 (886 behind input ports)
   * - clock tree buffers of ``clk`` (leaf buffers), delay cells ahead of the flops' tree
     - 1,513 (1,149), 7
     - 1,061 (989), 9
   * - SLVT share
     - 9.1%
     - 9.7%
   * - wire length (um)
     - 1,262,687
     - 1,262,286
   * - mutants caught, all / control; coverage of lines / branches
     - 30 of 30 / 19 of 20; 98.8% / 98.5%
     - 30 of 30 / 19 of 20; 98.8% / 98.5%
   * - sign-off DRC, router markers
     - 0, 0
     - 0, 0

The drop on VDD rose from 1.15% to 1.31%, now at the write port clock gate of an f2h stall queue
regfile beside the west column, within the block's 2.5%. The setup slack at SS is +25.8 ps against
the +25 ps that the issue of the setup loss expected once its cause was fixed (r18): the fabric
inputs' capture clock is 65 ps ahead of the launch, against 70 ps, and the port register skew fell
to 7.8 ps. The fabric ATS inputs into ``u_h2f.u_ats_rx.itag_select``, which carry the hold cells
of the ECO stage's 15.5 ps margin, are the second and third worst setup paths (+26.0 and +26.7 ps;
the flow's own timing read them at +19.9 ps).

Power by group
--------------

The sign-off power check's instance table by group (``scripts/power_groups.py``) at TT, in the miss
burst. The sign-off figure adds the specification's 91.2 mW of macro power to the instances'.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.2 (mW)
     - release 1.3 (mW)
   * - 256x64 memories (32, cache tags and data)
     - 129.2
     - 129.2
   * - 256x128 memories (8, window tables)
     - 8.8
     - 8.8
   * - 128x64 regfiles (6, stall queues)
     - 47.5
     - 47.4
   * - flops
     - 30.4
     - 30.4
   * - clock tree buffers
     - 14.3
     - 13.4
   * - clock gates
     - 1.9
     - 1.9
   * - hold cells
     - 0.5
     - 0.5
   * - other logic
     - 7.8
     - 7.7
   * - spare and tie cells (2,400)
     - none
     - 0.0 (under 0.05)
   * - all instances
     - 240.4
     - 239.4
   * - sign-off power
     - 331.6
     - 330.6

The decap cells have no Liberty view and are in no row of this table. The whole workload's power
(``make whole-power``) was not run on release 1.3.

Memory clocks
-------------

Per memory class on the final layout (``build/flow/reports/memory_clock_final.txt``, the flow's
extraction): the clock pin's late arrival at FF, the lead at FF over the flops that drive the
macro, and the worst input hold at FF.

.. list-table::
   :header-rows: 1

   * - memories
     - clock pin late at FF (ps)
     - mean lead at FF (ps)
     - least lead at FF (ps)
     - input hold at FF (ps)
   * - 16 tag memories
     - 159.9 to 169.5
     - 54.0 to 64.6
     - 52.9
     - 58.2
   * - 8 window memories
     - 159.7 to 164.8
     - 59.7 to 66.3
     - 57.3
     - 62.0
   * - 16 data memories
     - 167.7 to 174.4
     - 50.7 to 57.8
     - 49.4
     - 48.9
   * - 12 stall queue regfile ports
     - 169.6 to 177.8
     - 46.7 to 55.2
     - 44.7
     - 46.0

Worst paths
-----------

The five worst setup paths at SS and the worst hold path at FF of each mode, from the sign-off
timing reports of step 1 (``scripts/worst_paths.py``).

.. list-table::
   :header-rows: 1

   * - mode
     - path
     - start
     - end
     - slack (ps)
     - limited by
   * - func
     - setup 1
     - ``fab_rx_hdr[62]``
     - ``u_f2h.u_ingress.a_header[62]_DFF_P_``
     - 25.8
     - input delay 330 ps; 2 hold buffers, 128 ps; 1 other cells, largest BUFx2 62 ps; capture clock -65 ps from launch
   * - func
     - setup 2
     - ``fab_ats_rx_msg[8]``
     - ``u_h2f.u_ats_rx.itag_select[1]_DFF_P_``
     - 26.0
     - input delay 330 ps; 2 hold buffers, 76 ps; 5 other cells, largest OR3x2 39 ps; capture clock -64 ps from launch
   * - func
     - setup 3
     - ``fab_ats_rx_msg[8]``
     - ``u_h2f.u_ats_rx.itag_select[13]_DFF_P_``
     - 26.7
     - input delay 330 ps; 2 hold buffers, 76 ps; 5 other cells, largest OR3x2 39 ps; capture clock -64 ps from launch
   * - func
     - setup 4
     - ``fab_rx_hdr[60]``
     - ``u_f2h.u_ingress.a_header[60]_DFF_P_``
     - 27.4
     - input delay 330 ps; 2 hold buffers, 128 ps; 1 other cells, largest BUFx2 62 ps; capture clock -65 ps from launch
   * - func
     - setup 5
     - ``fab_rx_hdr[90]``
     - ``u_f2h.u_ingress.a_header[90]_DFF_P_``
     - 30.6
     - input delay 330 ps; 3 hold buffers, 116 ps; 1 other cells, largest BUFx2 63 ps; capture clock -68 ps from launch
   * - func
     - hold
     - ``scan_in[1]``
     - ``u_f2h.u_cache.g_way[6].u_data.macro_wdata[59]_DFFE_PP_``
     - 13.0
     - input delay 0 ps; 2 hold buffers, 31 ps; 1 other cells, largest HB1xp67 26 ps; capture clock +37 ps from launch
   * - bist
     - setup 1
     - ``fab_rx_hdr[62]``
     - ``u_f2h.u_ingress.a_header[62]_DFF_P_``
     - 25.8
     - input delay 330 ps; 2 hold buffers, 128 ps; 1 other cells, largest BUFx2 62 ps; capture clock -65 ps from launch
   * - bist
     - setup 2
     - ``fab_ats_rx_msg[8]``
     - ``u_h2f.u_ats_rx.itag_select[1]_DFF_P_``
     - 26.0
     - input delay 330 ps; 2 hold buffers, 76 ps; 5 other cells, largest OR3x2 39 ps; capture clock -64 ps from launch
   * - bist
     - setup 3
     - ``fab_ats_rx_msg[8]``
     - ``u_h2f.u_ats_rx.itag_select[13]_DFF_P_``
     - 26.7
     - input delay 330 ps; 2 hold buffers, 76 ps; 5 other cells, largest OR3x2 39 ps; capture clock -64 ps from launch
   * - bist
     - setup 4
     - ``fab_rx_hdr[60]``
     - ``u_f2h.u_ingress.a_header[60]_DFF_P_``
     - 27.4
     - input delay 330 ps; 2 hold buffers, 128 ps; 1 other cells, largest BUFx2 62 ps; capture clock -65 ps from launch
   * - bist
     - setup 5
     - ``fab_rx_hdr[90]``
     - ``u_f2h.u_ingress.a_header[90]_DFF_P_``
     - 30.6
     - input delay 330 ps; 3 hold buffers, 116 ps; 1 other cells, largest BUFx2 63 ps; capture clock -68 ps from launch
   * - bist
     - hold
     - ``scan_in[1]``
     - ``u_f2h.u_cache.g_way[6].u_data.macro_wdata[59]_DFFE_PP_``
     - 13.0
     - input delay 0 ps; 2 hold buffers, 31 ps; 1 other cells, largest HB1xp67 26 ps; capture clock +37 ps from launch
   * - shift
     - setup 1
     - ``scan_en``
     - ``u_h2f.u_cache.g_way[5].u_tag.u_macro_gate.u_cell``
     - 5141.9
     - input delay 3000 ps; 16 other cells, largest BUFx5 128 ps; capture clock -295 ps from launch
   * - shift
     - setup 2
     - ``scan_en``
     - ``u_h2f.u_cache.g_way[4].u_tag.u_macro_gate.u_cell``
     - 5142.0
     - input delay 3000 ps; 16 other cells, largest BUFx5 128 ps; capture clock -295 ps from launch
   * - shift
     - setup 3
     - ``scan_en``
     - ``u_h2f.u_cache.g_way[5].u_data.u_macro_gate.u_cell``
     - 5173.5
     - input delay 3000 ps; 16 other cells, largest BUFx5 128 ps; capture clock -268 ps from launch
   * - shift
     - setup 4
     - ``scan_en``
     - ``u_h2f.u_window.w2_sideband[13]_DFF_P_``
     - 5198.6
     - input delay 3000 ps; 18 other cells, largest BUFx5 123 ps; capture clock -70 ps from launch
   * - shift
     - setup 5
     - ``scan_en``
     - ``u_h2f.u_ptt.g_entry[4].u_entry.key[36]_DFF_P_``
     - 5202.5
     - input delay 3000 ps; 18 other cells, largest BUFx5 120 ps; capture clock -64 ps from launch
   * - shift
     - hold
     - ``scan_in[1]``
     - ``u_f2h.u_cache.g_way[6].u_data.macro_wdata[59]_DFFE_PP_``
     - 12.3
     - input delay 0 ps; 2 hold buffers, 31 ps; 1 other cells, largest HB1xp67 26 ps; capture clock +38 ps from launch

Hand-off views
--------------

``make handoff`` wrote every view from the final layout, and every check passed (timing models:
hold at most +3.3 ps optimistic at FF and +5.1 ps at SS, setup at most +2.8 ps, latency within
3.3 ps; 4,860 port arcs compared at each corner; the constraint check left out 120 constant
register clock pins, the spare flops', in every mode; the spare inventory, pin map and feed points
equal to the layout's).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - layout
     - ``lanyard_ntb.gds``
     - 163,452,818
   * - abstract
     - ``lanyard_ntb.lef``
     - 212,425
   * - timing models
     - ``lanyard_ntb_SS.lib``, ``lanyard_ntb_FF.lib``
     - 3,459,477, 3,293,500
   * - netlist
     - ``lanyard_ntb.v``
     - 13,969,786
   * - parasitics
     - ``lanyard_ntb.spef``
     - 182,770,528
   * - constraints
     - ``lanyard_ntb_func.sdc``, ``lanyard_ntb_bist.sdc``, ``lanyard_ntb_shift.sdc``
     - 590,629, 590,629, 256,561
   * - scan description
     - ``lanyard_ntb_scan.txt``
     - 1,635,914
   * - memory test description
     - ``lanyard_ntb_bist.txt``
     - 14,030
   * - pin map, feed points and spare inventory (checked against the committed ones)
     - ``pin_map.rst``, ``feed_points.toml``, ``spare_inventory.rst``
     - 4,412, 16,209, 10,709

Spare cells and decap fill
--------------------------

1,200 spare cells in 40 clusters (3 SDFHx1, 4 AO22x1, 4 INVx1, 3 NAND2x1, 3 NOR2x1, 2 AOI21x1,
2 OAI21x1, 1 AOI22x1, 1 OAI22x1, 2 XOR2x2, 1 BUFx4, 2 HB1xp67 and 2 HB3xp67 each), every one with
its own TIELOx1. Every register lies within 27.7 um of a spare flop, every logic cell within
44.9 um of a cluster's centre (a port buffer at the die's edge), and every cluster within 18.7 um
of a free-running leaf of the flops' tree (the spare inventory in the integration notes).

Decap cells by size, all three flavours: DECAPx10 16,646 (5,339 um2), DECAPx6 5,789 (1,182),
DECAPx4 5,811 (847), DECAPx2 11,574 (1,013), DECAPx1 9,387 (548); 49,207 cells, 8,928 um2, 90.3%
of the filled sites. 45,768 fillers take the remaining 955 um2.

DRC draws
---------

Ten further draws of the sign-off DRC on the release's GDS (``make drc-draws`` with ``DRC_SEEDS``
11 to 20, two at a time with 4 cores each, 21 to 24 minutes and 3.7 GB a draw, each with its own
``--out``), read together by ``scripts/drc_draws.py``::

    seed 11: drc pass, 107290 markers (0 judged, 107290 stock), 149 of 744 windows checked
    seed 12: drc pass, 111384 markers (0 judged, 111384 stock), 149 of 744 windows checked
    seed 13: drc pass, 110018 markers (0 judged, 110018 stock), 149 of 744 windows checked
    seed 14: drc pass, 109837 markers (0 judged, 109837 stock), 149 of 744 windows checked
    seed 15: drc pass, 109001 markers (0 judged, 109001 stock), 149 of 744 windows checked
    seed 16: drc pass, 113516 markers (0 judged, 113516 stock), 149 of 744 windows checked
    seed 17: drc pass, 108740 markers (0 judged, 108740 stock), 149 of 744 windows checked
    seed 18: drc pass, 110761 markers (0 judged, 110761 stock), 149 of 744 windows checked
    seed 19: drc pass, 109863 markers (0 judged, 109863 stock), 149 of 744 windows checked
    seed 20: drc pass, 110612 markers (0 judged, 110612 stock), 149 of 744 windows checked
    union of 10 draws: 412 of 744 windows (55.4%), grid 24 x 31

Every draw passed, with no marker outside the rules that stock blocks break. The windows are
10 um squares, 24 across and 31 up. By band:

.. list-table::
   :header-rows: 1

   * - rows
     - y (um)
     - windows reached
     - share
   * - 0 to 7, south macro row
     - 0 to 79
     - 51 of 192
     - 27%
   * - 8 to 21, middle band
     - 79 to 217
     - 293 of 336
     - 87%
   * - 22 to 30, north macro row
     - 217 to 306
     - 68 of 216
     - 31%

The draw favours windows with many signal wires, so the middle band, where every row and so every
spare and decap cell stands, got 24 to 127 of the draws' picks a row, and the macro rows 2 to 18.
The middle band's windows that no draw reached are 43; the union does not show whether they are
its sparsest. The draws' own window files give each window's place (the script finds the grid
square that a cut's shapes touch, and fails on a marker outside its windows).

Release check
-------------

``signoff run signoff/lanyard_ntb.toml --release`` on the same build::

    PASS  slack        63 of 63 items passed, 896 s
    PASS  drc          3 of 3 items passed, 2184 s
    PASS  ir           2 of 2 items passed, 2254 s
    PASS  mutants      2 of 2 items passed, 2255 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       20 of 20 items passed, 554 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS lanyard_ntb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The CI script on a fresh clone of 91dc96a (the release commit with the records after it; empty home
folder, ``CI=true``) passed 17 steps of 17 in 714 s.
