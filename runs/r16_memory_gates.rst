r16: the first gated memory clock layouts
=========================================

Release 1.2's memory clock gates on release 1.1's outline (71,990 um2), built with
``MEMORY_CLOCK=gated`` (commits 1d74e6c to 145848d), before the gated form became the
default (layouts a to c), and then as the default (layout d, commit ee6843f). In layouts a to c each
cache and window memory wrapper had three clock gates: the macro's, the address register's and the
write data register's; in layout d the address and write data registers hold by their load enables
and only the macro's gate is left. Layouts c and d were routed and judged by sign-off checks run
one by one (``signoff run --only``), the own checks and the hand-off checks. Layout d is release
1.2's: the release run r17 rebuilt it from a fresh clone of ee6843f.

Release 1.1's figures for comparison are the release run's (r15) and, for the whole workload, a
power check run on r15's build with no window (``-D power_window=whole``).

Layouts
-------

.. list-table::
   :header-rows: 1

   * - layout
     - what changed
     - judged at
     - figures
     - what limited it
   * - a
     - gates where global placement put them, delay cells set on the mean lead (50 ps at FF)
     - the clock tree
     - lead at FF on global routes 50.2 ps mean; on placement estimates 27.1 mean, 7.7 least
       (tag and window memories, 84 um of wire after the gate); 1,621 hold cells at the tree;
       macro setup 35.0 ps (flow, with the 30 ps macro margin)
     - the least lead, which bounds the hold cells on the inputs of the tag and window memories;
       not routed
   * - b
     - gates placed at their column's foot (``flow/place.tcl``)
     - placement
     - the south columns' gates were put at the north columns' foot, 173 to 215 um from their pins
     - the column's foot was taken over macros of both halves of the core; fixed in 145848d, not
       carried on
   * - c
     - gates at the foot of their own column, in line with the pin (44 um from a data memory's
       pin, 86 um from a tag or window memory's); delay cells set the least lead to 30 ps at FF
       on global routes (6 cells, mean 60.7)
     - routed, sign-off checks one by one, own checks, hand-off
     - see below
     - the timing model check at SS (hold 7.3 ps optimistic, over 6.0)
   * - d
     - the address and write data registers hold by their load enables, with no clock gates of
       their own (ee6843f); gates and lead as in c (7 delay cells, least lead 23.8 ps and mean
       44.8 ps at FF on global routes)
     - routed, sign-off checks one by one, hand-off
     - setup +16.7 ps at SS, hold +13.8 ps at FF (sign-off ``slack``); 331.6 mW in the burst;
       drop 1.15% VDD, 1.13% VSS; model hold at most 4.5 ps optimistic at SS and 2.7 ps at FF
       (every hand-off check passing)
     - released (r17); power 3.4 mW under the goal, since the wrapper registers' flops are clocked
       in every cycle again

Layout c
--------

Flow, final layout: setup +14.2 ps at SS, hold +12.1 ps at FF (func), 98,331 placed cells, cell area
16,571 um2, utilization 74.6%, no router marker, 0 overflow. Final DEF sha256 1936aaec..., rebuilt
with the same hash from a fresh clone of 3e3b513.

Sign-off checks on it, ``signoff run --only slack,clocks,electrical,power,ir``: all passed.

- slack: setup +5.8 ps at SS (``fab_rx_hdr[74]`` to ``u_f2h.u_ingress.a_header[74]``; release 1.1
  +29.4), hold +11.7 ps at FF in func and bist, +13.7 in shift (release 1.1 10.047 / 13.6).
- clocks: port skew 17.3 ps at SS of 33.3 allowed (release 1.1 9.7).
- power 324.04 mW in the miss burst (release 1.1 359.4); drop 1.28% VDD, 1.13% VSS (1.99% / 2.01%).
- Own checks: hold margin func 11.2, bist 11.2, shift 13.9 ps at FF (at least 10); macro slack
  53.7 ps at SS, out of ``u_f2h.u_cache.g_way[3].u_data`` (at least 30; release 1.1 67.6).
- Hold repair cells (``scripts/hold_cells.tcl``, func at FF): 6,609 cells, 462 um2, against release
  1.1's 3,672 and 250 um2; 4,372 of them on register paths (release 1.1 2,210). The tree behind the
  80 new gates of the flops' tree spread the arrivals: skew 41.6 ps at SS (release 1.1 20.3), port
  spread 14.9 / 21.0 ps at SS west / east (6.5 / 9.2), mean latency 497.9 ps at SS (452.4), macro
  lead at SS 238 ps on average (196), which lengthens the hold that the reads' capture registers
  need at SS.
- Hand-off: the SS timing model's hold check failed: the model reads hold 7.3 ps optimistic at
  ``host_ats_rx_msg[26]`` (at most 6.0) and 16.2 ps pessimistic at ``host_ats_tx_ready`` (at least
  -15.0), against +1.0 and -12.3 ps for the host inputs in release 1.1. Both ports' budgets count
  from the reference register at the mean arrival, which sits behind a PTT clock gate; the spread
  follows where each port register's branch leaves the reference's, which the gated branches moved.
  ``make handoff`` stops there, so layout c cannot be released.

Per memory at the final layout (``build/flow/reports/memory_clock_final.txt``, extracted wires):

.. list-table::
   :header-rows: 1

   * - memories
     - clock pin late at FF (ps)
     - mean lead at FF (ps)
     - least lead at FF (ps)
     - input hold at FF (ps, flow)
     - read setup at SS (ps, flow, with the 30 ps margin)
   * - 16 tag (84 um after the gate)
     - 156.9 to 163.8
     - 61.7 to 69.3
     - 59.5
     - 62.3
     - 35.2
   * - 8 window (84 um)
     - 158.2 to 166.8
     - 63.8 to 71.8
     - 55.9
     - 60.9
     - 26.1
   * - 16 data (44 um)
     - 165.5 to 172.8
     - 55.5 to 61.5
     - 48.3
     - 52.2
     - 23.0
   * - 12 regfile ports
     - 167.6 to 177.4
     - 48.1 to 57.9
     - 43.5
     - 45.4
     - 28.6

On the extracted wires the long clock wires after the gates run on the upper layers and the tag and
window memories get the most lead, the reverse of the placement estimate, on which the delay cells
were set.

Power by group
--------------

The sign-off power check's instance table by group (``scripts/power_groups.py``), at TT; the
sign-off figure adds the specification's 91.2 mW of macro power to the instances'.

.. list-table::
   :header-rows: 1

   * - group
     - release 1.1, burst
     - layout c, burst
     - release 1.1, whole workload
     - layout c, whole workload
   * - 256x64 memories (32)
     - 133.9
     - 129.2
     - 133.7
     - 76.0
   * - 256x128 memories (8)
     - 33.3
     - 8.8
     - 33.3
     - 5.7
   * - 128x64 regfiles (6)
     - 47.4
     - 47.5
     - 20.2
     - 20.2
   * - flops
     - 30.5
     - 24.8
     - 26.9
     - 21.2
   * - clock tree buffers
     - 14.1
     - 12.2
     - 13.9
     - 12.0
   * - clock gates
     - 0.8
     - 2.2
     - 0.6
     - 1.6
   * - hold cells
     - 0.5
     - 0.7
     - 0.3
     - 0.4
   * - other logic
     - 7.7
     - 7.5
     - 4.4
     - 4.3
   * - all instances
     - 268.2
     - 232.8
     - 233.2
     - 141.4
   * - sign-off power (mW)
     - 359.4
     - 324.0
     - 324.4
     - 232.6

Enabled share of the cycles (``ce_in`` high) and clocked share, from the activity of each run:

.. list-table::
   :header-rows: 1

   * - memories
     - burst, enabled
     - burst, clocked (1.1 / c)
     - whole workload, enabled (1.1 / c)
     - whole workload, clocked (1.1 / c)
   * - cache ways 0 to 7, tag and data
     - 0.958 to 0.988
     - 1.000 / 0.958 to 0.987
     - 0.548 to 0.569
     - 1.000 / 0.548 to 0.568
   * - window memory 0 of each direction
     - 1.000 (1.1) / 0.958 to 0.964 (c)
     - 1.000 / 0.958 to 0.963
     - 1.000 / 0.554
     - 1.000 / 0.553
   * - window memories 1 to 3
     - 0
     - 1.000 / 0
     - 0.009
     - 1.000 / 0.009
   * - stall queue regfile ports
     - 0.958 to 0.964
     - unchanged (gated since release 1.0)
     - 0.399
     - unchanged

The window memory 0 of each direction, which index bits 9:8 select for every header of the
workload, was enabled in every cycle in release 1.1, with or without a header; qualified by an
accepted header or a register access it is enabled in 95.8 to 96.4% of the burst's cycles and
55.4% of the whole workload's.

Layout d
--------

The 80 gates of the address and write data registers stood in the flops' tree. Layout d holds
those registers by their load enables instead (commit ee6843f), and its SS model check passed
(+4.5 ps at ``reg_wdata[8]``, -12.1 ps at ``fab_tx_ready``). Its flops' tree is still not release
1.1's: the tree builder made 1,149 leaf buffers and paths 6 to 8 deep (release 1.1: 970, 5 to 7),
with 29 to 33 ps of skew at its own estimate against 14, and the mean latency at SS is 502.5 ps
(452.4). A trial of layout d's RTL with the gates left where placement put them, built to the
tree only, gave 1,098 leaf buffers, depth 6 to 7 and 29 ps, so the gates' place at the column feet
is not the cause; what is was not established. The sign-off setup at SS is +16.7 ps against
release 1.1's +29.4 ps, at the fabric inputs as before.

Instance power of layout d in the burst (TT): 256x64 memories 129.2 mW, 256x128 memories 8.8,
regfiles 47.5, flops 30.4, clock tree buffers 14.3, clock gates 1.9, hold cells 0.5, other logic
7.8; 240.4 mW of instances and 331.6 mW signed off. Against layout c, the flops and their tree take
back 7.7 mW. The release run's figures are in r17.
