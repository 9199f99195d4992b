r21: release 1.4
================

The release run of commit 391ec8d (release 1.4, the default from that commit), from a fresh clone
with ``build/`` linked to an empty folder and the lock beside it, in two steps on the same build:

1. ``make signoff RECORD=1``: 97 minutes (release 1.3's flow to GDS, the metal-only change
   on its final database with its GDS, picture and changed-net reports, the synthesis of the
   patched RTL, the hand-off views from the changed layout and their checks, the sign-off command
   and the own checks). SIGNOFF PASS, 30 checks passed, frozen among them, and antenna, rebuilt,
   levels and record had nothing to judge (``--record`` renewed ``runs/signoff.csv`` with 28 figures). The own
   checks passed 11 of 11, and every hand-off view passed its check. Exit status 0.
2. ``signoff run signoff/lanyard_ntb.toml --release -j 8``: 54 minutes, SIGNOFF PASS,
   31 checks passed (antenna, rebuilt and levels had nothing to judge), frozen among them, record 30 of 30 figures within 2%, nothing open. Exit status 0.

Release 1.3's final DEF, rebuilt by the same run, has the sha256 of r19's (``4bfd283e...``); the
changed layout's begins ``e210df71``, the same as the candidate's of r20, and its GDS is the same
layout as the candidate's (KLayout's layout comparison; the files differ in their time stamps).
The layout picture of the run is ``runs/layout.png``; ``runs/r21_changed_nets.png`` draws only the
139 nets whose wires the change altered, over the layout (``make eco-changes`` on the same layout,
since the run's own picture took a layer name for each net and drew none; commit 6c2840b).

Excerpts of the sign-off output of step 1::

    PASS  frozen       8 of 8 items passed, 313 s
    PASS  lvs          7 of 7 items passed, 494 s
    PASS  equiv        6 of 6 items passed, 912 s
    PASS  rtl          6 of 6 items passed, 1103 s
    PASS  slack        63 of 63 items passed, 604 s
    PASS  bench        16 of 16 items passed, 1246 s
    PASS  power        4 of 4 items passed, 1345 s
    PASS  ir           2 of 2 items passed, 1829 s
    PASS  routing      6 of 6 items passed, 2339 s
    PASS  gatesim      24 of 24 items passed, 2427 s
    PASS  clocks       21 of 21 items passed, 2651 s
    PASS  drc          3 of 3 items passed, 2864 s
    PASS  mutants      2 of 2 items passed, 2906 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       20 of 20 items passed, 666 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lanyard_ntb: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check compared the changed layout with release 1.3's final DEF of the same run: no cell
added, removed, resized or moved (fill and spares included), pins and outline unchanged, no change
on V0, V7, M8, V8 or M9, and 139 nets rerouted. ``equiv`` proved the changed netlist against the
patched RTL's synthesis and ``rtl`` against the patched RTL, register by register. The bench and
the netlist simulations ran the twelve runs of release 1.4's bench (``control`` and
``bist_restart`` new), on the synthesized and on the changed netlist.

Own checks (``RELEASE=1.4``): bench on the patched copies with its white-box checks, reset X check
on the patched RTL, scan shift (16 chains, 26,024 flops, every flop in its described place and
inversion, the three used spare flops among them), floorplan on the changed layout (75.3% against
the outline's 73.3% +/- 3, aspect 1.300), scan chains (1,626 to 1,628 flops, 26,024 of 26,024
chained), macro slack (79.1 ps at SS), SI hold in shift (12.9 ps), the hold margin at FF (16.3,
16.3 and 12.9 ps in func, bist and shift, at least 10) and SLVT share (9.7%).

The change
----------

41 spares from clusters c15 (19), c16 (9), c20 (6), c21 (6) and c17 (1), as r20 lists them, picked
and connected by ``eco/fill_off.tcl``; ``doc/spare_inventory_1.4.rst`` lists each with the net that
it drives and its loads. The changed nets: 122 touched by the change (117 in the first routing round,
6 in the second for the two hold buffers, one of them in both) and 17 neighbours that the router
rerouted to make room, a clock leaf net (``clknet_leaf_3__029601_``) among them, 139 in all
(``build/eco/reports/changed_nets.txt``; by layer M1 125, VIA12 landings only, M2 132, M3 127, M4
72, M5 52, M6 39, M7 17).

New flops, from ``build/eco/reports/eco_flop_clocks.txt``: arrival at the clock pin, skew against
the launch of the worst path into D and against the capture of the worst path out of QN (positive:
capture later), and hold at FF at D.

.. list-table::
   :header-rows: 1

   * - flop
     - role
     - leaf
     - late SS / early FF (ps)
     - skew against data / fan-out (ps)
     - hold at D (ps)
   * - ``spare_c15_sdfh_2``
     - control select
     - ``clknet_leaf_401_clk``
     - 452.6 / 223.3
     - -150.5 / +5.7
     - 72.7
   * - ``spare_c15_sdfh_1``
     - h2f ``FILL_OFF``
     - ``clknet_leaf_398_clk``
     - 458.3 / 225.0
     - -172.6 / 0.0
     - 117.6
   * - ``spare_c20_sdfh_1``
     - f2h ``FILL_OFF``
     - ``clknet_leaf_427_clk``
     - 457.5 / 224.5
     - -108.1 / -0.8
     - 72.9

The data of the control select and of the bits launches from the address, write and data
registers behind the register block's capture gate, which are clocked 108 to 173 ps later than
these free-running leaves; those paths have 94 ps or more of setup. The new endpoints' setup at SS
and hold at FF are r20's table: setup 37.2 ps or more (the answer flop of read data bit 0), hold
16.3 ps or more (the select flop's scan input).

Fill paths into the cache memory wrappers' registers (``make fill-paths``, SS, func), which the
macro slack check does not time:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.3 (r19) (ps)
     - release 1.4 (r21) (ps)
   * - h2f, worst through ``fill_stale``
     - 89.1
     - 89.1
   * - h2f, worst wrapper register
     - 77.9
     - 77.9
   * - f2h, worst through ``fill_stale``
     - 103.6
     - 103.3
   * - f2h, worst wrapper register
     - 73.3
     - 72.9

Hand-off: every view written from the changed layout and checked against it. The abstract is
byte-equal to release 1.3's of r19 (``cmp`` of the two LEF files), so the pins and obstructions
are the same. The scan description lists 26,024 flops, the models' and constraints' checks pass
(the models' hold at most +3.4 ps optimistic at FF and +5.1 ps at SS), and release 1.4's spare
inventory equals the layout's.

DRC windows with changed wires
------------------------------

The changed wires reach 39 of the die's 744 windows. ``make drc-draws`` with ``CHANGED_WIRES`` on
the candidate's GDS of r20, the same layout:

the sign-off draw of r20's whole sign-off and seeds 11 to 14, each its own ``--out``, all five
passing with no judged marker. Together they checked 325 of the 744 windows (43.7%) and 37 of the
39 with changed wires; windows (12, 8) and (15, 13), by column and row of the 24 x 31 grid, were
not drawn.

.. list-table::
   :header-rows: 1

   * - draw
     - windows with changed wires
     - stock markers (not judged)
   * - sign-off draw (r20)
     - 26
     - 113,730
   * - seed 11
     - 19
     - 107,370
   * - seed 12
     - 26
     - 111,533
   * - seed 13
     - 18
     - 110,087
   * - seed 14
     - 21
     - 109,910

The sign-off ``routing`` check ran the router's checker on every wire of the changed layout with
the technology LEF's rules, and found no marker.

Release 1.3 and release 1.4
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (r19)
     - release 1.4 (r21)
   * - die, pins, chip grid, cells
     - 235.332 x 305.910 um, 71,990 um2, 101,650 placed cells
     - same cells in the same places (frozen)
   * - setup slack at SS, func and bist (ps)
     - +25.8
     - +25.8
   * - hold slack at FF, func / bist / shift (ps)
     - +13.0 / +13.0 / +12.3
     - +13.2 / +13.2 / +12.9
   * - hold slack at TT, func / shift (ps)
     - +14.5 / +24.9
     - +16.0 / +24.9
   * - hold slack at SS, func / shift (ps)
     - +16.7 / +21.3
     - +16.7 / +21.3
   * - own hold margin check at FF, func / bist / shift (ps)
     - 12.8 / 12.8 / 12.9
     - 16.3 / 16.3 / 12.9
   * - timing models, most optimistic hold at FF / SS (ps)
     - +3.3 / +5.1
     - +3.4 / +5.1
   * - port register skew at SS, func (ps)
     - 7.8
     - 7.8
   * - register skew at SS in shift, all registers (ps, at most 500)
     - 11.4
     - 40.4 (the answer flop of read data bit 0)
   * - macro path setup slack at SS (ps, own check)
     - 79.1
     - 79.1
   * - power in the miss burst (mW, signed off)
     - 330.6
     - 330.6
   * - static drop VDD / VSS at the miss burst
     - 1.31% / 1.13%
     - 1.31% / 1.13%
   * - synthesized cells
     - 86,537
     - 86,457 (the patched RTL; the layout keeps release 1.3's netlist and its spares)
   * - spares used, unused spare flops
     - 0, 120
     - 41, 117
   * - scan chains, flops
     - 1,626 to 1,627, 26,021
     - 1,626 to 1,628, 26,024
   * - SLVT share
     - 9.7%
     - 9.7%
   * - mutants caught, all / control; coverage of lines / branches
     - 30 of 30 / 19 of 20; 98.8% / 98.5%
     - 30 of 30 / 20 of 20; 98.8% / 98.5%
   * - bench runs; revisiting stream at ``FILL_OFF`` 0 / 1, h2f and f2h
     - 10; none
     - 12; 1.0000 / 0.1348 and 1.0000 / 0.1344
   * - sign-off DRC, router markers
     - 0, 0
     - 0, 0

The own hold margin check reads 16.3 ps in func and bist, at the control select flop's scan input,
where release 1.3's read 12.8 ps at the fabric ATS inputs; the sign-off timing reads those inputs
at 16.7 ps at SS and the worst func hold at FF at the scan input ``scan_in[1]`` (13.2 ps). A port
input's hold launches from the register that the constraints take as the mean arrival, and the
registers' arrivals changed with the three new flops and the later answer flop; the own check's
reading of the ports was not traced further. The worst paths:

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
     - input delay 330 ps; 2 hold buffers, 128 ps; 1 other cells, largest BUFx2 62 ps; capture clock -64 ps from launch
   * - func
     - setup 5
     - ``fab_rx_hdr[90]``
     - ``u_f2h.u_ingress.a_header[90]_DFF_P_``
     - 30.5
     - input delay 330 ps; 3 hold buffers, 116 ps; 1 other cells, largest BUFx2 63 ps; capture clock -68 ps from launch
   * - func
     - hold
     - ``scan_in[1]``
     - ``u_f2h.u_cache.g_way[6].u_data.macro_wdata[59]_DFFE_PP_``
     - 13.2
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
     - input delay 330 ps; 2 hold buffers, 128 ps; 1 other cells, largest BUFx2 62 ps; capture clock -64 ps from launch
   * - bist
     - setup 5
     - ``fab_rx_hdr[90]``
     - ``u_f2h.u_ingress.a_header[90]_DFF_P_``
     - 30.5
     - input delay 330 ps; 3 hold buffers, 116 ps; 1 other cells, largest BUFx2 63 ps; capture clock -68 ps from launch
   * - bist
     - hold
     - ``scan_in[1]``
     - ``u_f2h.u_cache.g_way[6].u_data.macro_wdata[59]_DFFE_PP_``
     - 13.2
     - input delay 0 ps; 2 hold buffers, 31 ps; 1 other cells, largest HB1xp67 26 ps; capture clock +37 ps from launch
   * - shift
     - setup 1
     - ``scan_en``
     - ``u_h2f.u_cache.g_way[5].u_tag.u_macro_gate.u_cell``
     - 5142.0
     - input delay 3000 ps; 16 other cells, largest BUFx5 128 ps; capture clock -295 ps from launch
   * - shift
     - setup 2
     - ``scan_en``
     - ``u_h2f.u_cache.g_way[4].u_tag.u_macro_gate.u_cell``
     - 5142.1
     - input delay 3000 ps; 16 other cells, largest BUFx5 128 ps; capture clock -295 ps from launch
   * - shift
     - setup 3
     - ``scan_en``
     - ``u_h2f.u_cache.g_way[5].u_data.u_macro_gate.u_cell``
     - 5173.6
     - input delay 3000 ps; 16 other cells, largest BUFx5 128 ps; capture clock -268 ps from launch
   * - shift
     - setup 4
     - ``scan_en``
     - ``u_h2f.u_window.w2_sideband[13]_DFF_P_``
     - 5198.7
     - input delay 3000 ps; 18 other cells, largest BUFx5 123 ps; capture clock -70 ps from launch
   * - shift
     - setup 5
     - ``scan_en``
     - ``u_h2f.u_ptt.g_entry[4].u_entry.key[36]_DFF_P_``
     - 5202.6
     - input delay 3000 ps; 18 other cells, largest BUFx5 120 ps; capture clock -64 ps from launch
   * - shift
     - hold
     - ``scan_in[1]``
     - ``u_f2h.u_cache.g_way[6].u_data.macro_wdata[59]_DFFE_PP_``
     - 12.9
     - input delay 0 ps; 2 hold buffers, 31 ps; 1 other cells, largest HB1xp67 26 ps; capture clock +37 ps from launch
