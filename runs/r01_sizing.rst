r01: first synthesis and the PTT size
=====================================

The first full synthesis of the RTL (commit 9f846f0) at 64 PTT entries, slow corner, with the
registers kept, gave 133,910 cells, 63% more than the 82,000 planned. The same RTL was then synthesized
at three sizes to set ``PTT_ENTRIES``.

.. list-table::
   :header-rows: 1

   * - PTT entries
     - cells
     - synthesis estimate of WNS (ps)
   * - 64
     - 133,910
     - -264.5
   * - 28
     - 85,466
     - -366.6
   * - 26
     - 81,975
     - -404.9
   * - 24
     - 78,878
     - -328.0

An entry costs about 730 cells in each direction, against the plan's 390. Each entry has 153 flops,
each flop needs an output inverter (ASAP7's flops have QN only), and each entry has two 82-bit
compares (the search and the invalidation) and about 230 bits of read ports. The plan did not
count the second compare or the inverters.

Decision: ``PTT_ENTRIES`` is 26 (commit 384b923), nearest to 82,000 cells. The miss bandwidth is
then 13 M misses/s per direction over a 2 us round trip.

The synthesis estimate of WNS uses ideal clocks and wires by fan-out, before any repair. Its worst
paths were the ingress credit counter behind ``fab_rx_valid`` (-405 ps) and the ATS receive
register into every PTT entry (-280 ps). Both went to the RTL work of r03.
