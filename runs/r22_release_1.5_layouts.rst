r22: release 1.5's first layouts
================================

Release 1.5 mends two faults of the RTL (the ``SHIFT`` value of a header in flight and the way
choice of pending fills to a full set; plan, Release 1.5). The second mend adds 8 flops to each of
the 52 PTT entries, against 117 spare flops in release 1.4's base layers, so the release is laid
out again by the flow rather than changed in metal. The trials ran ``make flow`` with 8 threads on
the working tree, each from synthesis, and were judged on the flow's final reports; the whole
sign-off of the result is run r23.

.. list-table::
   :header-rows: 1

   * - trial
     - RTL and flow
     - result
     - what followed
   * - t0
     - release 1.4's RTL (patched copies), as a layout of its own
     - final setup +20.0 ps at SS, hold +15.5 ps at FF
     - the flow lays out the 1.4 RTL with margin, so the new layout's figures can be read against
       it
   * - t1
     - release 1.5's RTL
     - stopped at the tree stage: "test clock mux takes clk from no buffer of the tree"
     - the tree builder had driven the leaf net of the test clock mux (``clkbuf_leaf_0_clk``) with an
       ``HB1xp67`` delay cell, since the hold buffers were freed at the top of the stage; they are
       freed only for timing repair now (commit 6c15dc3)
   * - t2
     - release 1.5's RTL, with that fix
     - routed to GDS, figures below
     - kept; its handoff views and a whole sign-off were then run on it

Trial t2, from the flow's final reports (SS for setup, FF for hold unless named):

- Synthesis: 88,383 cells, 26,458 registers (release 1.4's RTL: 86,503 and 26,028), SLVT 3.9% of
  the synthesized cells.
- Tree: 7 clock delay cells, the test clock mux 3.3 ps from the mean arrival at FF, skew 18.8 ps and
  mean latency 412.9 ps at SS; hold repair added 1,826 cells.
- Final: setup +13.1 ps at SS in the flow's own timing (``scan_in[3]`` into a compare
  result register's scan input; the fabric input paths +15.9 to +18.8 ps), hold +16.1 ps at FF and
  +26.6 ps at SS, shift setup +5,112 ps; macro setup 63.2 ps, macro hold 28.9 ps at FF.
- 106,356 cells, 17,434 um2 of standard cells, utilization 75.8%, 47,416 decap cells.
- Run times: tree stage 308 s, routing 130 s, the flow about 8 minutes after synthesis.

The handoff views of t2 were written and checked by ``make handoff``. The timing model check at
SS failed: the model's hold at ``host_ats_tx_ready`` (fall) is 17.6 ps more pessimistic than the
flat block's, against a bound of 15.0 ps, while the most optimistic arc, +5.6 ps at
``host_ats_rx_msg[15]`` (rise), stays within the 6.0 ps allowed. The path runs from the port
through a ``BUFx2``, an inverter and an ``OA331`` with two inputs on one net into
``u_f2h.u_ats_tx.ats_tx_valid``, whose flat hold slack at SS is 68.3 ps rising and 77.0 ps falling.
The model's fall check is about 5 ps above its rise check, where the flat block's is 8.7 ps below.
The check bounds pessimism whatever the slack, and a pessimistic hold figure costs the chip at most
hold buffers that it does not need, so it stays as it is and the miss is listed in the README. At
FF the model check passed (pessimism at most 10.8 ps, optimism +3.6 ps).

A whole sign-off of t2 (``-j 8``) passed placement, size, structure, grid, design, equiv, lvs,
crossings, rtl, bench, electrical, parasitics, slack, corners, coverage and macros before the run
was stopped; the rest was not reached.

Trial release run
-----------------

``make signoff RECORD=1`` on a fresh clone of ed95ebb, with ``build/`` linked to an empty folder:
110 minutes, exit status 2. It rebuilt t2's layout and gave:

- SIGNOFF PASS, 29 checks passed (frozen, antenna, rebuilt, levels and record had nothing to
  judge). The sign-off timing reads setup +2.7 ps at SS in func and bist, on ``fab_rx_hdr[118]``
  into ``u_f2h.u_ingress.a_header[118]``, where the flow's own timing had the fabric inputs at
  +15.9 ps or more: the sign-off constraints take another register as the ports' mean arrival
  (``u_f2h.u_ptt.read_select[13]``, 413.0 ps). Hold +15.6 ps at FF in every mode.
- The mutant check passed (29 of 30 and 20 of 20) with one survivor in the new way choice: bit 7 of
  PTT entry 19's open ways hidden from the fill read in h2f. The bench's full-set cases released
  their completions back to back, so every fill chose its way at one phase of the way counter, and
  no case gave one entry a single open way as the last fill. The bench then gained the spaced
  completions and the last fill by each entry (commit 606336a); on copies of the sources, the
  control run fails with that mutant, in exactly the cases where entry 19 fills last, and passes
  on the design. ``signoff run --only lock,design,bench,coverage,mutants`` with the new bench:
  30 of 30 and 20 of 20, no survivor.
- The hand-off model check at SS failed as on t2 (17.6 ps pessimistic, bound 15.0).
- Own checks: 8 passed, 3 failed. The bench, the reset X check and the scan shift each found
  ``build/src`` being emptied and patched by the others: the key of the patched copies lay inside
  the folder that its recipe empties, so every make call copied them again, and the three start
  side by side. The key moved beside the folder (commit 14c0549). With that make file on the same
  build, ``make equiv`` proved the final netlist equal to the release RTL (exit 0, 20 s, 2.2 GB).

Run r23 is the release run of 14c0549.
