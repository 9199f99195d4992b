r17: release 1.2
================

The release run of commit ee6843f (release 1.2), from a fresh clone with ``build/`` linked to an
empty folder and the lock beside it, in two steps on the same build:

1. ``make signoff RECORD=1``: 87 minutes (10 for the flow to GDS, then the hand-off views and their
   checks, the sign-off command and 3 minutes of own checks). SIGNOFF PASS, 29 checks passed, and
   frozen, antenna, rebuilt, levels and record had nothing to judge (``--record`` renewed
   ``runs/signoff.csv`` with 24 figures). The own checks passed 11 of 11, and every hand-off view
   passed its check. Exit status 0.
2. ``signoff run signoff/lanyard_ntb.toml --release``: 67 minutes, SIGNOFF PASS, 30 checks passed
   (frozen, antenna, rebuilt and levels had nothing to judge), record 26 of 26 figures within 2%,
   nothing open. Exit status 0. A first ``--release`` run on the same build, started right after
   step 1, ended SIGNOFF FAIL in ``faults`` alone (``burst_without_misses``: the command fails
   without the fault): the fault's own bench build was stopped from outside while it ran, by a
   clean-up of another run's processes on the machine. The run was started again, untouched, and
   passed.

The flow gave r16's layout d again: the same final DEF (sha256 a35d6bad...), 100,313 placed cells.
The layout picture of the run is ``runs/layout.png``.

Excerpts of the sign-off output::

    PASS  equiv        6 of 6 items passed, 301 s
    PASS  rtl          6 of 6 items passed, 449 s
    PASS  lvs          7 of 7 items passed, 470 s
    PASS  slack        63 of 63 items passed, 988 s
    PASS  power        4 of 4 items passed, 1458 s
    PASS  gatesim      20 of 20 items passed, 1746 s
    PASS  ir           2 of 2 items passed, 1796 s
            drop/VDD 1.1521 % (at most 3), 8.06 mV at u_f2h.u_queue.g_buffer[2].content[34]$_DFF_P_ (17.739, 120.15)
            drop/VSS 1.1327 % (at most 3), 7.93 mV at u_f2h.u_cache.g_way[1].u_tag.u_macro (126.092, 23.4)
    PASS  routing      6 of 6 items passed, 2074 s
    PASS  drc          3 of 3 items passed, 2520 s
            note: the deck ran on 149 of the die's 744 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 2656 s
            all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
            control 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
            note: survivor 92 (control): rtl/ntb_ram_256x128.sv:37: 'bist_ce && bist_we' inverted in
            'mbist_mode ? bist_ce && bist_we : func_ce && func_we', in the logic of
            u_h2f.u_window.g_macro[1].u_table.write
    PASS  clocks       21 of 21 items passed, 2731 s
            port_skew/func/SS/clk 0.018561 ns (at most 0.033335), 0 of 1334 port registers over
    PASS  goals        10 of 10 items passed, 0 s
            die_area_um2 71990 (at most 80100); die_area_um2 71990 (at most 72000); power_mw 331.64 (at most 335)
    PASS  faults       19 of 19 items passed, 643 s
    SIGNOFF PASS lanyard_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks: bench with its white-box checks, reset X check (6,886 checks), scan shift (16 chains,
every flop in its described place and inversion), floorplan (74.0% against the outline's 73.3%
+/- 3, aspect 1.300), scan chains (1,626 to 1,627 flops), macro slack (74.8 ps at SS, out of
``u_f2h.u_cache.g_way[0].u_tag``, at least 30), SI hold in shift (13.9 ps), the hold margin at FF
(13.9 ps in func, bist and shift, at least 10) and SLVT share (9.1%).

The surviving mutant is within the bars; the README lists it with the test that would catch it.

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r15)
     - release 1.2 (r17)
   * - die
     - 235.332 x 305.910 um, 71,990 um2
     - same
   * - power in the miss burst (mW, signed off)
     - 359.4
     - 331.6 (goal at most 335)
   * - power over the whole workload (mW, measured)
     - 324.4
     - 240.2
   * - static drop VDD / VSS at the miss burst
     - 1.99% / 2.01%
     - 1.15% / 1.13%
   * - specification-only reading of macro power (``make spec-reading``)
     - not run (release 1.0: 149.3 mW, 1.30% / 1.31%)
     - 146.7 mW, 1.03% / 0.93%
   * - setup slack at SS, func and bist (ps)
     - +29.4
     - +16.7
   * - hold slack at FF, func / bist / shift (ps)
     - +10.0 / +10.0 / +13.6
     - +13.8 / +13.8 / +13.8
   * - hold slack at TT, func / bist / shift (ps)
     - +19.6 / +19.6 / +19.6
     - +18.0 / +18.0 / +20.2
   * - hold slack at SS, func / bist / shift (ps)
     - +19.4 / +19.4 / +26.5
     - +16.5 / +16.5 / +26.2
   * - own hold margin check at FF, func / bist / shift (ps)
     - 11.2 / 11.2 / 14.1
     - 13.9 / 13.9 / 13.9
   * - timing models, most optimistic hold at FF / SS (ps)
     - +3.6 / +5.5
     - +2.7 / +4.5
   * - macro path setup slack at SS (ps, own check)
     - 67.6
     - 74.8
   * - port register skew at SS (ps)
     - 9.7
     - 18.6
   * - clock latency at SS, mean over the registers (ps)
     - 420.1 (hand-off check)
     - 465.9
   * - utilization of the core (floorplan check)
     - 73.3%
     - 74.0%
   * - synthesized cells; placed cells, cell area (um2)
     - 83,089; 94,479, 16,139
     - 86,537; 100,313, 16,918
   * - hold repair cells (``scripts/hold_cells.tcl``, func at FF)
     - 3,672, 250 um2
     - 4,426, 324 um2
   * - SLVT share
     - 8.0%
     - 9.1%
   * - wire length (um)
     - 1,244,989
     - 1,262,687
   * - mutants caught, all / control; coverage of lines / branches
     - 30 of 30 / 20 of 20; 98.8% / 98.4%
     - 30 of 30 / 19 of 20; 98.8% / 98.5%
   * - sign-off DRC, router markers
     - 0, 0
     - 0, 0

Power by group
--------------

The sign-off power check's instance table by group (``scripts/power_groups.py``) at TT. The
sign-off figure adds the specification's 91.2 mW of macro power to the instances'. The whole
workload's columns are the same check with no window (``-D power_window=whole``, ``make
whole-power``): release 1.1's on r15's build, release 1.2's on the build of r16's layout d, whose
final DEF equals this run's.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1, burst
     - release 1.2, burst
     - release 1.1, whole workload
     - release 1.2, whole workload
   * - 256x64 memories (32, cache tags and data)
     - 133.9
     - 129.2
     - 133.7
     - 76.1
   * - 256x128 memories (8, window tables)
     - 33.3
     - 8.8
     - 33.3
     - 5.7
   * - 128x64 regfiles (6, stall queues)
     - 47.4
     - 47.5
     - 20.2
     - 20.2
   * - flops
     - 30.5
     - 30.4
     - 26.9
     - 26.9
   * - clock tree buffers
     - 14.1
     - 14.3
     - 13.9
     - 14.1
   * - clock gates
     - 0.8
     - 1.9
     - 0.6
     - 1.3
   * - hold cells
     - 0.5
     - 0.5
     - 0.3
     - 0.3
   * - other logic
     - 7.7
     - 7.8
     - 4.4
     - 4.5
   * - all instances
     - 268.2
     - 240.4
     - 233.2
     - 149.0
   * - sign-off power (mW)
     - 359.4
     - 331.6
     - 324.4
     - 240.2

Each memory's share of the cycles with ``ce_in`` high (enabled) and with its clock pin rising
(clocked), from the activity of each run (release 1.1 clocked every memory in every cycle):

.. list-table::
   :header-rows: 1

   * - memories
     - burst, enabled, release 1.1 / 1.2
     - burst, clocked, release 1.2
     - whole workload, enabled, release 1.1 / 1.2
     - whole workload, clocked, release 1.2
   * - cache ways 0 to 7, tag and data, both directions
     - 0.958 to 0.988 / same
     - 0.958 to 0.987
     - 0.548 to 0.569 / same
     - 0.548 to 0.568
   * - window memory 0 of each direction
     - 1.000 / 0.958 and 0.964
     - 0.958 and 0.963
     - 1.000 / 0.554
     - 0.553 and 0.554
   * - window memories 1 to 3 of each direction
     - 0 / 0
     - 0
     - 0.009 / 0.009
     - 0.009
   * - stall queue regfile ports (gated since release 1.0)
     - 0.958 to 0.964 / same
     - 0.958 to 0.963
     - 0.399 / same
     - 0.399

Against the power report that opened release 1.2: the window memories give back 24.5 mW in the
burst (33.3 to 8.8) and the cache memories 4.7 mW, while the wrappers' address and write data
registers, which now hold by their load enables, take about what they took before (flops 30.4 mW
against 30.5).

Memory clocks
-------------

Per memory on the final layout (``build/flow/reports/memory_clock_final.txt``, the flow's
extraction): the clock pin's late arrival at FF, the lead at FF over the flops that drive the
macro, the input hold at FF, and the read setup at SS with the flow's 30 ps macro margin.

.. list-table::
   :header-rows: 1

   * - memories
     - clock pin late at FF (ps)
     - mean lead at FF (ps)
     - least lead at FF (ps)
     - input hold at FF (ps)
     - read setup at SS (ps)
   * - 16 tag memories (84 um after the gate)
     - 166.0 to 174.9
     - 55.4 to 63.2
     - 52.3
     - 58.8
     - 44.8
   * - 8 window memories (84 um)
     - 165.0 to 174.6
     - 55.1 to 64.1
     - 52.8
     - 56.7
     - 130.9
   * - 16 data memories (44 um)
     - 174.8 to 182.0
     - 49.1 to 54.8
     - 45.5
     - 47.9
     - 59.3
   * - 12 stall queue regfile ports
     - 181.0 to 184.2
     - 43.3 to 49.6
     - 40.6
     - 40.9
     - 69.6

Every macro clock pin keeps at least 40.6 ps of lead at FF, so no macro input needed hold cells
beyond 11 (``scripts/hold_cells.tcl``), and the worst read keeps 44.8 ps at SS beyond the 30 ps
margin; the own macro slack check, without the margin, reads 74.8 ps at the worst macro path.

Worst paths
-----------

The five worst setup paths at SS and the worst hold path at FF of each mode, from the sign-off
timing reports (``scripts/worst_paths.py``). A capture clock earlier than the launch is the port
register's arrival against the mean arrival that the port budgets count from.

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
     - ``fab_rx_hdr[56]``
     - ``u_f2h.u_ingress.a_header[56]_DFF_P_``
     - 16.7
     - input delay 330 ps; 2 hold buffers, 132 ps; 1 other cells, largest BUFx2 64 ps; capture clock -70 ps from launch
   * - func
     - setup 2
     - ``fab_rx_hdr[98]``
     - ``u_f2h.u_ingress.a_header[98]_DFF_P_``
     - 18.8
     - input delay 330 ps; 2 hold buffers, 131 ps; 1 other cells, largest BUFx2 61 ps; capture clock -71 ps from launch
   * - func
     - setup 3
     - ``fab_ats_rx_msg[18]``
     - ``u_h2f.u_ats_rx.completion_result[3]_DFF_P_``
     - 19.8
     - input delay 330 ps; 2 hold buffers, 86 ps; 1 other cells, largest BUFx2 60 ps; capture clock -76 ps from launch
   * - func
     - setup 4
     - ``fab_rx_hdr[29]``
     - ``u_f2h.u_ingress.a_header[29]_DFF_P_``
     - 20.6
     - input delay 330 ps; 3 hold buffers, 173 ps; 1 other cells, largest BUFx6f 33 ps; capture clock -70 ps from launch
   * - func
     - setup 5
     - ``fab_rx_hdr[57]``
     - ``u_f2h.u_ingress.a_header[57]_DFF_P_``
     - 20.7
     - input delay 330 ps; 2 hold buffers, 126 ps; 1 other cells, largest BUFx2 58 ps; capture clock -77 ps from launch
   * - func
     - hold
     - ``u_h2f.u_window.request_write_SDFFE_PP0P_``
     - ``u_h2f.u_window.w1_slot_SDFF_PP0_``
     - 13.8
     - 2 other cells, largest SDFHx4 28 ps; capture clock +35 ps from launch
   * - bist
     - setup 1
     - ``fab_rx_hdr[56]``
     - ``u_f2h.u_ingress.a_header[56]_DFF_P_``
     - 16.7
     - input delay 330 ps; 2 hold buffers, 132 ps; 1 other cells, largest BUFx2 64 ps; capture clock -70 ps from launch
   * - bist
     - setup 2
     - ``fab_rx_hdr[98]``
     - ``u_f2h.u_ingress.a_header[98]_DFF_P_``
     - 18.8
     - input delay 330 ps; 2 hold buffers, 131 ps; 1 other cells, largest BUFx2 61 ps; capture clock -71 ps from launch
   * - bist
     - setup 3
     - ``fab_ats_rx_msg[18]``
     - ``u_h2f.u_ats_rx.completion_result[3]_DFF_P_``
     - 19.8
     - input delay 330 ps; 2 hold buffers, 86 ps; 1 other cells, largest BUFx2 60 ps; capture clock -76 ps from launch
   * - bist
     - setup 4
     - ``fab_rx_hdr[29]``
     - ``u_f2h.u_ingress.a_header[29]_DFF_P_``
     - 20.6
     - input delay 330 ps; 3 hold buffers, 173 ps; 1 other cells, largest BUFx6f 33 ps; capture clock -70 ps from launch
   * - bist
     - setup 5
     - ``fab_rx_hdr[57]``
     - ``u_f2h.u_ingress.a_header[57]_DFF_P_``
     - 20.7
     - input delay 330 ps; 2 hold buffers, 126 ps; 1 other cells, largest BUFx2 58 ps; capture clock -77 ps from launch
   * - bist
     - hold
     - ``u_h2f.u_window.request_write_SDFFE_PP0P_``
     - ``u_h2f.u_window.w1_slot_SDFF_PP0_``
     - 13.8
     - 2 other cells, largest SDFHx4 28 ps; capture clock +35 ps from launch
   * - shift
     - setup 1
     - ``scan_en``
     - ``u_h2f.u_ptt.g_entry[19].u_entry.key[36]_DFF_P_``
     - 5298.8
     - input delay 3000 ps; 17 other cells, largest BUFx5 117 ps; capture clock -72 ps from launch
   * - shift
     - setup 2
     - ``scan_en``
     - ``u_h2f.u_ptt.g_entry[10].u_entry.key[36]_DFF_P_``
     - 5299.7
     - input delay 3000 ps; 17 other cells, largest BUFx5 117 ps; capture clock -71 ps from launch
   * - shift
     - setup 3
     - ``scan_en``
     - ``u_h2f.u_ptt.g_entry[9].u_entry.key[36]_DFF_P_``
     - 5303.0
     - input delay 3000 ps; 17 other cells, largest BUFx5 117 ps; capture clock -68 ps from launch
   * - shift
     - setup 4
     - ``scan_en``
     - ``u_h2f.u_queue.g_buffer[3].content[15]_DFF_P_``
     - 5303.8
     - input delay 3000 ps; 17 other cells, largest BUFx5 117 ps; capture clock -76 ps from launch
   * - shift
     - setup 5
     - ``scan_en``
     - ``u_h2f.u_queue.g_buffer[3].content[18]_DFF_P_``
     - 5304.3
     - input delay 3000 ps; 17 other cells, largest BUFx5 117 ps; capture clock -76 ps from launch
   * - shift
     - hold
     - ``u_h2f.u_window.request_write_SDFFE_PP0P_``
     - ``u_h2f.u_window.w1_slot_SDFF_PP0_``
     - 13.8
     - 2 other cells, largest SDFHx4 28 ps; capture clock +35 ps from launch

Hand-off views
--------------

``make handoff`` wrote every view from the final layout, and every check passed (timing models:
hold at most +2.7 ps optimistic at FF and +4.5 ps at SS, setup at most +2.8 ps, latency within
3.4 ps; 4,860 port arcs compared at each corner).

.. list-table::
   :header-rows: 1

   * - view
     - file
     - bytes
   * - layout
     - ``lanyard_ntb.gds``
     - 177,138,220
   * - abstract
     - ``lanyard_ntb.lef``
     - 212,425
   * - timing models
     - ``lanyard_ntb_SS.lib``, ``lanyard_ntb_FF.lib``
     - 3,447,832, 3,387,120
   * - netlist
     - ``lanyard_ntb.v``
     - 13,847,833
   * - parasitics
     - ``lanyard_ntb.spef``
     - 180,904,443
   * - constraints
     - ``lanyard_ntb_func.sdc``, ``lanyard_ntb_bist.sdc``, ``lanyard_ntb_shift.sdc``
     - 569,011, 569,011, 255,967
   * - scan description
     - ``lanyard_ntb_scan.txt``
     - 1,635,914
   * - memory test description
     - ``lanyard_ntb_bist.txt``
     - 14,030
   * - pin map and feed points (checked against the committed ones)
     - ``pin_map.rst``, ``feed_points.toml``
     - 4,412, 16,209

Release check
-------------

``signoff run signoff/lanyard_ntb.toml --release`` on the same build::

    PASS  slack        63 of 63 items passed, 1565 s
    PASS  ir           2 of 2 items passed, 2053 s
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       19 of 19 items passed, 690 s
    PASS  record       26 of 26 items passed, 0 s
    SIGNOFF PASS lanyard_ntb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The CI script on a fresh clone of bbde209 (the release commit with the plan's correction after
it; empty home folder, ``CI=true``) passed 17 steps of 17 in 1,338 s.
