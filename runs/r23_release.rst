r23: release 1.5
================

The release run of commit 14c0549 (release 1.5, the default from that commit), from a fresh clone
with ``build/`` linked to an empty folder and the lock beside it, in two steps on the same build:

1. ``make signoff RECORD=1``: 124 minutes (the patched copies, synthesis, the flow to GDS, the
   hand-off views and their checks, the sign-off command and the own checks). SIGNOFF PASS, 29
   checks passed, and frozen, antenna, rebuilt, levels and record had nothing to judge (``--record``
   renewed ``runs/signoff.csv`` with 28 figures, the same file as r22's trial). The own checks
   passed 11 of 11. Every hand-off view was written and every hand-off check passed but the SS
   timing model's, below, so ``make`` ended with exit status 2.
2. ``signoff run signoff/lanyard_ntb.toml --release -j 8``: 86 minutes, SIGNOFF PASS, 30
   checks passed (frozen, antenna, rebuilt and levels had nothing to judge), record 30 of 30,
   nothing open. Exit status 0.

The final DEF has the sha256 of the trial release run's of r22 (``599500644a42...``), and the
synthesized netlist is the same file, so the figures of r22's trial and of this run come from one
layout. The layout picture of the run is ``runs/layout.png``.

Excerpts of the sign-off output of step 1::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         3 of 3 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 44 s
    PASS  placement    4 of 4 items passed, 58 s
    PASS  structure    7 of 7 items passed, 59 s
    PASS  grid         7 of 7 items passed, 93 s
    PASS  design       14 of 14 items passed, 215 s
    PASS  crossings    13 of 13 items passed, 282 s
    PASS  equiv        6 of 6 items passed, 378 s
    PASS  rtl          6 of 6 items passed, 405 s
    PASS  lvs          7 of 7 items passed, 476 s
    PASS  parasitics   3 of 3 items passed, 698 s
    PASS  electrical   19 of 19 items passed, 699 s
    PASS  slack        63 of 63 items passed, 712 s
    PASS  corners      14 of 14 items passed, 712 s
    PASS  coverage     3 of 3 items passed, 1232 s
    PASS  bench        16 of 16 items passed, 1632 s
    PASS  macros       15 of 15 items passed, 1762 s
    PASS  power        4 of 4 items passed, 1813 s
    PASS  ir           2 of 2 items passed, 2360 s
    PASS  gatesim      24 of 24 items passed, 2833 s
    PASS  routing      6 of 6 items passed, 2977 s
    PASS  exceptions   3 of 3 items passed, 3174 s
    PASS  clocks       21 of 21 items passed, 3177 s
    PASS  sdc          30 of 30 items passed, 3180 s
    PASS  constrained  26 of 26 items passed, 3190 s
    PASS  drc          3 of 3 items passed, 3404 s
    PASS  mutants      2 of 2 items passed, 3546 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       20 of 20 items passed, 896 s
    N/A   record       28 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lanyard_ntb: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Own checks (``RELEASE=1.5``): bench on the patched copies with its white-box checks (the twelve
runs pass; ``control`` 172,001 cycles), reset X check on the patched RTL, scan shift (16 chains,
26,454 flops, every flop in its described place and inversion), floorplan (74.7% against the
outline's 73.3% +/- 3, aspect 1.300), scan chains (1,653 to 1,654 flops, 26,454 of 26,454
chained), macro slack (93.4 ps at SS), SI hold in shift (16.1 ps), the hold margin at FF (16.1 ps
in func, bist and shift, at least 10) and SLVT share (9.0%).

The hand-off model check at SS fails as in r22 (hand-off log ``check_model_SS.log``)::

    host in          hold      520      -17.6       -3.5        5.6  host_ats_tx_ready fall / host_ats_rx_msg[15] rise
    FAIL model_hold: most optimistic +5.6 ps at host_ats_rx_msg[15] rise (at most 6.0), most pessimistic -17.6 ps at host_ats_tx_ready fall (at least -15.0)

The bound on pessimism stands, and the miss is listed in the README. Every other hand-off check
passed: the abstract, the constraints of each mode at SS and FF, the FF model (at most +3.6 ps
optimistic and 10.8 ps pessimistic), the insertion delays (within 3.4 ps), the test descriptions
and the spare inventory, which equals ``doc/spare_inventory_1.5.rst``.

Figures
-------

Sign-off timing, worst slack by mode and corner (ps; ``build/signoff/lanyard_ntb/timing``):

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - func, bist
     - +2.7
     - +99.8
     - +147.7
     - +31.6
     - +25.0
     - +15.6
   * - shift
     - +5,169
     - +5,770
     - +6,111
     - +31.6
     - +25.0
     - +15.6

The worst setup is the fabric input ``fab_rx_hdr[118]`` into ``u_f2h.u_ingress.a_header[118]``
(a ``BUFx2`` and three hold cells, 113 ps of them hold delay, behind the port); the worst hold at
FF is the scan input of ``u_h2f.u_header_pipe.c3_header[48]``. Port registers within 8.8 ps of
the mean arrival at SS (at most 33.3 ps); worst slew 315.8 ps at a hold buffer (at most 320 ps).

Release 1.5 beside release 1.4 (r21):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (r23)
     - release 1.4 (r21)
   * - synthesized cells
     - 88,337
     - 86,457
   * - placed cells, cell area
     - 106,356, 17,433.6 um2
     - 101,650, 16,953.9 um2
   * - utilization (floorplan check), aspect
     - 74.7%, 1.300
     - 75.3%, 1.300
   * - scan flops, chains
     - 26,454 in chains of 1,653 and 1,654
     - 26,024 in chains of 1,626 to 1,628
   * - hold cells behind the input ports
     - 1,153
     - 886
   * - decap cells
     - 47,416 (8,434.5 um2)
     - 49,207 (8,928 um2)
   * - power in the miss burst
     - 331.7 mW
     - 330.6 mW
   * - static drop VDD / VSS
     - 1.31% / 1.78%
     - 1.31% / 1.13%
   * - macro path setup
     - 93.4 ps
     - 79.1 ps
   * - SLVT share
     - 9.0%
     - 9.7%
   * - wire length
     - 1.297 m
     - 1.263 m

Fill paths into the cache memory wrappers' registers (``make fill-paths``, SS, func, on the same
layout in r22's build), which the macro slack check does not time:

.. list-table::
   :header-rows: 1

   * - path
     - release 1.4 (r21) (ps)
     - release 1.5 (ps)
   * - h2f, worst through ``fill_stale``
     - 89.1
     - 90.2
   * - h2f, worst wrapper register
     - 77.9
     - 90.1
   * - f2h, worst through ``fill_stale``
     - 103.3
     - 93.0
   * - f2h, worst wrapper register
     - 72.9
     - 81.2

Function
--------

The bench ran the twelve runs of release 1.5's patched copy (release 1.4's ten and ``control`` and
``bist_restart``); ``control`` now holds the ``SHIFT`` change cases and the full-set cases
(172,001 cycles at seed 9). The figures are release 1.4's: hit throughput 1.0000 and 0.9686 with
an invalidation every 64 cycles, hit latency 7 cycles, the revisiting stream 1.0000 and 0.1348 (h2f)
and 1.0000 and 0.1344 (f2h) at ``FILL_OFF`` 0 and 1, March C- in 2,577 cycles. Coverage 98.9% of
lines and 98.5% of branches. Mutants (``signoff run --release``'s draw, ``mutants.csv``): 30 of 30
caught, 2 more proved equivalent, and 20 of 20 in control logic, one more set aside by rule; no
survivor. Step 1's mutant check passed with no survivor noted (its report was replaced by step
2's). The survivor of r22's trial (entry 19's open way 7 hidden) is caught by the cases of the last
fill by each entry: it is mutant 3 of this draw, caught by ``control`` (seed 9).
