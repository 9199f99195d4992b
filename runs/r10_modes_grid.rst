r10: every mode in the layout, the hold margin, and the grid at the miss burst
============================================================================

Trial layouts at commit 3f805ba and its two parents. The whole sign-off run of this layout has not
been made yet.

Causes
------

- r09 met hold in shift at FF by 0.3 ps, on ``u_regs.rdata`` into the ``reg_rdata`` flops, because
  the flow timed ``func`` and ``bist`` merged and never saw ``shift``. From the clock tree on, each
  stage now times the three modes with their own constraints at SS and FF, six scenes in all, and
  the multicycle on ``scan_en`` is gone.
- The block now keeps a 10 ps hold margin at FF for integration (plan, Hold margin for
  integration). Repair aims at 12 ps before routing and 11.5 ps on the extracted wires. The first
  trial with the new grid ended at -9.6 ps of setup, on a path from ``u_f2h.u_window.w2_macro[0]``
  into ``w3_page[16]`` that the ECO's hold cells had lengthened, so the ECO's hold repair now keeps
  15 ps of setup.
- The workload now holds a miss burst in which every stall queue regfile writes and reads in about
  96% of the cycles. On r09's grid that window dropped 2.51% on VDD and 3.57% on VSS at the h2f
  stall queue, since each queue column lay under one M7 pair. Each column now has three M7 pairs
  and each regfile six M5 pairs at 1.08 um.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r09 (sign-off)
     - r10 trial
   * - setup at SS
     - +19.5 ps
     - +12.2 ps (flow)
   * - hold at FF, func and bist
     - +4.8 ps
     - +13.1 ps (flow), +10.9 ps in func (own hold margin check)
   * - hold at FF, shift
     - +0.3 ps
     - +13.1 ps (flow)
   * - cells after routing
     - 98,730
     - 101,768
   * - drop at the miss burst, VDD and VSS
     - 2.51%, 3.57%
     - about 2.0% each on trial drop maps, not yet from the sign-off command

A trial of the mode scenes alone, on r09's grid, gave sign-off slack +30.6 ps setup and +12.6 ps
hold (``signoff run --only slack,electrical``). Not run on r10: the whole sign-off run, the hand-off
views and the own checks other than the hold margin in func.
