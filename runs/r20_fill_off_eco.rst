r20: release 1.4's change mapped onto spares
============================================

Release 1.4 adds the ``CTRL`` register and its ``FILL_OFF`` bit as a metal-only change on release
1.3's final database (run r19, final DEF sha256 ``4bfd283e...``). ``eco/fill_off.tcl`` maps the
change by hand onto spares and routes the changed nets. The trials below ran the script on a copy
of r19's database, each in about 25 s with 8 threads, and were judged on the extracted wires of
the changed layout, the flow's own timing in every mode at SS and FF. The whole sign-off of the
result is run r21.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - mapping
     - worst new setup (ps, SS)
     - worst new hold (ps, FF)
     - what followed
   * - 1
     - decode combinational from the address registers into the error flop, the write enables
       and the read data; greedy choice of NAND2 and NOR2 spares only
     - not routed
     - 
     - the decode reached cluster c10 and c11, 45 um west of the register block, once the NAND2
       of c15 and c16 were taken: OAI21 and AOI21 now stand in for NAND2 and NOR2
   * - 2
     - as 1, routed
     - -140.0 at the f2h ``FILL_OFF`` flop, -85.4 at ``error``, -33.4 at ``rdata[0]``
     - 16.4
     - the address registers sit behind the capture gate (clock at 459 ps, QN 139 ps later on
       SDFHx1), and ten x1 gates with hops of 20 to 40 um followed
   * - 3
     - decode into a spare flop of its own, like the select; the error cleared at the answer flop;
       the ``FILL_OFF`` flops by the register block
     - -31.5 at ``rdata[0]``
     - 7.9 on the new scan link from the select flop
     - the read term was an AO22 after the NOR2 that ends bit 0 of the read value
   * - 4
     - an OAI21 in place of that NOR2; HB1 spares on new links under the ECO margin
     - -0.2 at ``rdata[0]``
     - 16.2
     - the OAI21 stands 11 um from the AND5 ahead of it (84.8 ps against 67.3 on that stage)
   * - 5
     - the answer flop of bit 0 clocked through the nearest spare BUFx4
     - +37.3 at ``rdata[0]``
     - 8.8 at ``rdata[0]/SI``, which the endpoint list left out
     - the changed flop's own pins joined the list
   * - 6
     - as 5, with an HB1 on ``rdata[0]/SI``
     - +37.2 at ``rdata[0]``
     - 16.3 on the select flop's SI
     - kept; trial 7 added reports only and gave the same DEF

Trial 2's worst path, from the register block's report (SS, func)::

   458.9 ^ u_regs.access_addr[6]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   597.5 ^ u_regs.access_addr[6]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
   663.5 v spare_c16_nand2_2/Y (NAND2x1_ASAP7_75t_R)
   ...
  1169.8 v spare_c17_ao22_1/Y (AO22x1_ASAP7_75t_R)
  1190.0 ^ spare_c17_nor2_0/Y (NOR2x1_ASAP7_75t_R)
  -140.0   slack (VIOLATED)

Trial 3's worst path ends in the read value's own cone, which starts at the ``direction`` flop
and was already the block's longest into ``rdata[0]`` (about +35 ps on r19)::

   936.6 ^ _140452_/Y (AND5x1_ASAP7_75t_R)
  1021.4 ^ _145592_/Y (AND5x1_ASAP7_75t_R)
  1059.1 v spare_c21_oai21_1/Y (OAI21x1_ASAP7_75t_R)
    -0.2   slack (VIOLATED)

The worst setup of the whole layout stayed at +19.9 ps at SS in the flow's reading, at the fabric
ATS input ``u_h2f.u_ats_rx.itag_select[1]``, the same path and figure as on r19's database, and
the worst hold at FF moved from 16.4 ps (r19, a scan link of the ATS receiver) to 16.3 ps (the
select flop's scan input).

Result
------

Trial 6, built again by ``make RELEASE=1.4 eco-finish`` on release 1.3's database rebuilt from the
repository (final DEF equal to r19's by sha256), gave the same DEF.

- 41 spares: 3 SDFHx1, 7 AO22x1, 6 NAND2x1, 6 NOR2x1, 5 OAI21x1, 5 AOI21x1, 4 INVx1, 1 AOI22x1,
  1 XOR2x2, 1 BUFx4 and 2 HB1xp67, from clusters c15 (19), c16 (9), c20 (6), c21 (6) and c17 (1).
- 142 pins connected, 117 nets touched in the first routing round and 6 in the second, 139 nets
  with changed wires (the others are neighbours that the router moved), no router marker, no
  open net.
- New endpoints at SS and FF, worst of the three modes:

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup SS (ps)
     - hold FF (ps)
   * - ``u_h2f.u_ptt.fill_stale`` D
     - 100.7
     - 106.9
   * - ``u_f2h.u_ptt.fill_stale`` D
     - 91.1
     - 117.7
   * - ``u_regs.rdata[0]`` D / SI
     - 37.2 / 448.7
     - 53.3 / 41.6
   * - ``u_regs.err`` D
     - 328.3
     - 58.4
   * - control select flop D / SI (``spare_c15_sdfh_2``)
     - 251.2 / 483.2
     - 72.7 / 16.3
   * - h2f ``FILL_OFF`` flop D / SI (``spare_c15_sdfh_1``)
     - 94.2 / 480.3
     - 117.6 / 16.9
   * - f2h ``FILL_OFF`` flop D / SI (``spare_c20_sdfh_1``)
     - 137.8 / 515.6
     - 72.9 / 25.6
   * - far flops of the three new scan links
     - 394.5 or more
     - 22.7 or more

- The fill paths into the cache memory wrappers' registers (``eco/fill_paths.tcl``, SS, func):
  through ``fill_stale`` 89.1 ps in h2f on both layouts and 103.3 ps in f2h (103.6 on r19); the
  worst wrapper register 77.9 ps in h2f on both and 72.9 ps in f2h (73.3 on r19).

Checks on trial 6
-----------------

A scratch configuration with release 1.4's files ran the sign-off command's ``frozen``, ``equiv``,
``rtl`` and ``structure`` checks:

- ``equiv``: 26,080 registers' next states, 620 outputs and 4,388 macro inputs proved equal to the
  patched RTL's synthesis; ``rtl`` the same against the patched RTL.
- ``frozen``: base layers, pins and outline unchanged; ``cells_added`` 0, ``cells_removed`` 0,
  ``cells_resized`` 0, ``cells_moved`` 0, ``nets_rerouted`` 139. With ``layers = ["M1"]`` it failed
  with 123 changes, every one a VIA12 (``_002943_ (VIA12 new at 100.143 100.323)`` and 122 more):
  the router reaches each pin of a routed net with a VIA12 whose lower enclosure is M1 metal. A
  comparison of the two DEFs found no M1 wire changed, only these via landings. The kept layers
  are V0, V7, M8, V8 and M9, and the plan says why M1 is not among them.
- ``structure`` passed: the NOR2 that the OAI21 replaced drives no load, which is not one of the
  check's findings.
- The equivalence program of ``tools/`` did not conclude on the changed netlist against the patched
  RTL, with the stages of release 1.3's synthesis as hints (680 s) or of the patched synthesis
  (670 s): it found no partner for the three spare flops, which keep their spare names, and ran out
  of its 900 s budget. The sign-off command's ``equiv`` and ``rtl`` proved the netlist, and stand.

Whole sign-off of the candidate
-------------------------------

Commit a705bf3 (release 1.4 behind ``RELEASE``), on release 1.3's database rebuilt from the
repository: ``make RELEASE=1.4 handoff`` (13 minutes, every view built from the changed layout and
passing its check, release 1.4's spare inventory equal to the layout's, the abstract byte-equal to
r19's), then ``signoff run signoff/lanyard_ntb.toml -D release=1.4 -j 8`` (54 minutes) and the own
checks under ``RELEASE=1.4`` (11 of 11 passed). The sign-off command passed 29 checks, frozen
included, and failed two::

    PASS  frozen       8 of 8 items passed, 212 s
    PASS  equiv        6 of 6 items passed, 768 s
    PASS  rtl          6 of 6 items passed, 785 s
    PASS  mutants      2 of 2 items passed, 2564 s
    ERROR faults       19 of 20 items passed, 644 s
            error slvt_share: the command fails without the fault: FAIL slvt: no readable netlist given (build/synth/lanyard_ntb.v)
    FAIL  record       24 of 26 items passed, 0 s
            fail listed: 4 figures are not in runs/signoff.csv (--record writes them): bench_f2h_revisit_rate_fill_off, ...

- ``faults``: the project is over 3 GB, so the command copies a built file of over 1 MB into a
  fault's copy only if the run reads it or the fault lists it under ``needs``. Release 1.4's run
  reads the patched synthesis, not release 1.3's netlist, which the SLVT fault damages and checks.
  The fault now lists that netlist (commit 59492b5).
- ``record``: the new bench figures and one more excepted endpoint than r19 recorded are release
  1.4's own; the release run records them with ``--record``.

Mutant 92 of the control draw, the survivor of releases 1.2 and 1.3 (the window memory's memory
test write enable of its write data register inverted), was caught by the new ``bist_restart``
run: control 20 of 20. The sign-off DRC draw and two further draws (seeds 11 and 12, each passing)
reached 35 of the 39 windows that hold changed wires (26 in the sign-off draw); windows (10, 9),
(12, 8), (14, 13) and (15, 13) were not drawn.
