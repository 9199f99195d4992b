Lanyard-NTB plan
================

Lanyard-NTB is the non-transparent bridge between one x16 host port of the fabric switch and the
fabric. It translates request headers in both directions: host to fabric (h2f) and fabric to host
(f2h). Each direction looks the address up in a window table, which gives a remote I/O virtual
page, and then looks that page up in an 8-way translation cache. Misses wait in a pending-translation
table (PTT) while an ATS Translation Request goes to the domain that owns the page. The block is one
flat level, ``lanyard_ntb``, with 46 SRAM macros, in ASAP7 at 1.5 GHz. The switch holds eight
copies, so its area is paid eight times.

The ports, header formats, ATS messages, registers and the outcome of every collision are in the
interface specification (Lanyard-NTB interface). This note gives the structure behind them, the
clocking, the floorplan and the budgets.

Targets
-------

.. list-table::
   :header-rows: 1

   * - item
     - target
   * - core clock ``clk``
     - 666.7 ps (1.5 GHz, three header slots per 500 MHz Gen6 x16 flit)
   * - register clock ``reg_clk``
     - 4 ns, asynchronous to ``clk``
   * - scan shift
     - 10 ns on ``clk``
   * - hit throughput
     - 1 header per cycle per direction
   * - throughput under invalidation
     - at least 0.95 per cycle with one single-page invalidation every 64 cycles per domain
   * - hit latency
     - at most 8 cycles, accepted to presented
   * - timing corners
     - SS 0.63 V 100 C for setup, FF for hold, 5% OCV, uncertainty 20 ps setup and 8 ps hold
   * - port budgets
     - 270 ps on ``host_*``, 330 ps on ``fab_*``, 1.6 ns on the register port, in and out
   * - SLVT share
     - at most 35% of cells
   * - static IR drop
     - 3% per rail
   * - scan
     - 16 chains within 10% of each other in length
   * - outline
     - 1.3 times as tall as wide, 66% utilization at RTL freeze, signals on M1 to M7

Hit pipeline
------------

Each direction accepts one header a cycle. After acceptance the pipeline never stalls, and every
header reaches T seven edges later, where it either leaves, is enqueued, or both.

.. list-table::
   :header-rows: 1

   * - edge
     - stage
     - work
   * - 0
     - A
     - header accepted into the ingress register
   * - 1
     - W1
     - window index selected by ``SHIFT``, which the header carries to W3, window address register
   * - 2
     - W2
     - the one window macro that index bits 9:8 select read
   * - 3
     - W3
     - entry selected by index bits 9:8, checked and registered
   * - 4
     - C1
     - IOVA page and key formed, cache address registers
   * - 5
     - C2
     - 8 tag and 8 data macros read, PTT searched with the C1 key
   * - 6
     - C3
     - each way's 128 bits compared at the foot of its column, hit and PTT match registered
   * - 7
     - T
     - one-hot way select, address rewrite, bypass or enqueue, output register

A hit is presented 7 cycles after acceptance, one under the limit. Every register that drives a
macro pin takes the memory test's selection at its D input, so only wire lies between it and the
pin.

A way is 128 bits, split over its tag and data macros: valid, the 74-bit key tag (the 82-bit key
less the 8 set bits), the 40-bit translated page, and R, W, X, privileged and N. Both macros of a way
are read in the same cycle, and the compare takes bits from both.

Miss path
---------

Stall queue
~~~~~~~~~~~

Three 128x64 two-port macros per direction hold 128 entries of 192 bits: header, sideband, PTT
index, a wait bit and an error bit. Once any header waits, every later header of its direction is
enqueued behind it, translated if it hit. The macros read ahead into a four-entry flop buffer at the
head, and the PTT result passes a register of its own before the rewrite. The read address
advances whenever the buffer, counting the reads still in flight, has space.
The turnaround from a departure to the next read landing in the buffer is three cycles, so four
entries keep an occupied queue draining at one header a cycle. No macro output path and no dequeue
decision share a cycle with the PTT result select.

Pending-translation table
~~~~~~~~~~~~~~~~~~~~~~~~~

``PTT_ENTRIES`` fully associative entries hold the key, state, result, position of its last waiter, a stale bit and
the candidate way vector. A miss that matches an entry merges with it. The search at C2 also sees the
entry allocated in the previous cycle through a bypass from T, so back-to-back misses to one page
send one request.

- Waiters are tracked by the stall queue position of the last header that merged. An entry is
  released when that header has left, its fill (if any) has passed T, and no match
  registered at C3 or travelling to T refers to it. It leaves the search in the cycle in which it is
  released. The fill guard alone is not enough, because a failed completion, or a fill whose way was
  evicted, has no fill for the guard to wait on.
- A failed completion fills nothing. Its waiters leave with error code 3, and the entry is released
  by the rule above.
- Fills choose an invalid way from the valid vector that the missing lookup read, else the first
  way at or after a free-running counter that no fill to the set has taken since the allocation.
  Every fill to a set takes its way out of both vectors of the other entries of that set, so
  misses to one set that are pending together fill different ways (Release 1.5 below).
- Ingress credits keep a stall queue entry and a PTT entry for every header between A and T, so no
  header arrives to a full table.

Request tags are ``{epoch, entry}``. The 4-bit epoch is not reset. It advances each time a core
reset's scrub completes, which takes at least 256 cycles, so a value recurs after 16 completed
scrubs, at least 2.73 us. A completion to a request sent before a reset is then dropped, and the
owning domain's answer time is bounded accordingly in the interface specification. A 2-bit epoch
would recur after three short resets and 0.8 us, well inside one ATS round trip.

Miss bandwidth is ``PTT_ENTRIES`` over the 2 us ATS round trip, 32 M misses/s at 64 entries.

Cache slots
~~~~~~~~~~~

Only C2 reads or writes the cache. A fill, an invalidation read, an invalidation clear, a window
commit and a window load each take a slot by holding ``*_rx_ready`` low for one cycle at A, so the
bubble reaches the macros at the right edge. Invalidation slots are granted in the order of their
requests, and a clear always follows its read by three slots. Fills are granted by lowest entry
index. Their order against invalidations does not need the receive order: an entry is marked stale
in the cycle in which the invalidation is received, a fill whose entry is stale one cycle before W3
is dropped, and an invalidation compared after that takes its read slot after the fill, so its clear
removes the fill. The message model shows that marking at receipt is enough alone, so the RTL keeps
it, the drop of a stale fill and the strict order of invalidation slots, and leaves fills in entry
order (Lanyard-NTB protocol models). The window macro has no write mask, so a window entry is
written from a 128-bit staging register when the last of its four words is written, and is read
whole into a holding register.

Invalidation
~~~~~~~~~~~~

A single-page Invalidation Request costs two slots, a read of the set and a write that clears the
matching ways. It marks matching PTT entries stale in the cycle in which it is received, so every
completion received after it sees the mark, and a fill whose entry is stale one cycle before the
fill reaches W3 is dropped. A stale entry without a result discards its completion and requests again, and its waiters
are translated with the new result. A stale entry that already holds its result keeps it for its
present waiters, since they read the cache before the clear, and leaves the merge search, so a
later miss allocates a new entry. A global invalidation scrubs all 256 sets.

The Invalidation Completion leaves when the last header that read the cache before the clear has
left the block, and when no entry that it marked stale still awaits a completion. A sequence number
given at C2 tracks this without a slot. Invalidation Requests wait in a four-entry queue that the
engine drains by cache work alone, and each then waits for its completion in a tracker with one entry
per ITag (32), so the receive port is never held by a header that waits on a translation.

One single-page invalidation every 64 cycles costs two slots in 64, so a direction carries
62/64 = 0.969 headers a cycle. The throughput test invalidates pages that the header stream is not
using, since a later access to an invalidated page is a miss in any design.

Memories and memory test
------------------------

.. list-table::
   :header-rows: 1

   * - use
     - macro
     - per direction
     - size (um)
     - group
   * - window table
     - ``fakeram_256x128``
     - 4
     - 16.72 x 84.0
     - win
   * - cache tag and data, ways 0 to 3
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - way_lo
   * - cache tag and data, ways 4 to 7
     - ``fakeram_256x64``
     - 8
     - 16.72 x 42.0
     - way_hi
   * - stall queue
     - ``fakeregfile_128x64`` (one read, one write port)
     - 3
     - 8.36 x 33.6
     - queue

The macros take 35,393 um2: 8 x 1,404.5 + 32 x 702.2 + 6 x 280.9.

Eight memory test controllers on ``clk``, four a direction, run March C- (10N) on all the macros of
their group at once: 2,560 cycles for 256 words and 1,280 for 128, about 2,700 with start and
readback against the 20,000-cycle limit. Each macro's read data is compared with the expected
background right at its outputs, beside the functional path, and a done and a sticky fail bit are
kept for each macro. The register port starts each controller and reads the 46 results.

Clocks, resets and test
-----------------------

- ``clk`` enters at the south edge centre. The registers get a buffered tree, and port registers on
  the west and east edges stay within 30 ps of the mean arrival. The 46 macros get a tree of their own
  from the clock port, and delay cells ahead of the register tree make the macro clock pins at least
  30 ps earlier than the registers that drive them, at the fast corner, where hold binds (about
  50 ps on average). The macros'
  50 ps hold (55 ps derated) plus 8 ps uncertainty then needs only about 15 ps from the launching
  flop, and the read paths gain the lead. The macro tree is mostly wire, so at the slow corner the
  lead grows to about 200 ps. That costs setup on the write side into the macros, which has over
  400 ps to spare, and about 12 ps on the port paths, since the derate applies to the whole latency.
  Hanging the macro clock pins on leaves of the register tree failed: the pins of the 84 um and 42 um
  macros lie a long wire from the nearest row, and fifty such loads overloaded the tree near its
  root.
- Both trees take their buffers from the SLVT library. The input delays count from the mean
  arrival at the registers, and the timer derates that launch and the port register's capture over
  their whole length with no reconvergence credit, so each picosecond of latency costs about 0.1 ps
  of setup at every port register. Left to pick, the tree builder took RVT buffers on release 1.2's
  layout, and its flops' tree was two levels deeper and about 100 ps later than release 1.1's SLVT
  tree, which took 12.7 ps of setup at the fabric inputs (run r18).
- Each port of a stall queue regfile is clocked through a clock gate enabled by the registered read
  or write enable that goes to the macro in the same cycle. The queue is idle while the pipeline
  hits, and its two ports clocked every cycle took 8 mW per regfile in the power run, five times
  the macro's budget. A read port whose clock is stopped holds its last output, which is never used
  without a read.
- Release 1.2 clocks every cache and window memory the same way, for release 1.1's power report:
  the kit's views of these memories charge 1.345 pJ on each edge of the clock pin whatever
  ``ce_in`` is, and the 40 memories clocked in every cycle took 161.4 mW in the miss burst, six of
  the eight window memories for no read. Each wrapper clocks its macro through a clock gate opened by
  the registered enable that goes to ``ce_in`` in the same cycle. Its address register loads only
  when the memory is accessed, and its write data register only when it is written (fills,
  single-page and global clears and the reset scrub, window register writes, and memory test
  writes), since the clears and the scrub write through that register too; both hold by their load
  enables, since clock gates of their own, 80 in all, spread the flops' tree (run r16). A window
  memory is enabled only for the scrub, or for a header accepted at A or a register access whose
  index selects it. The memory test runs at speed through the same gates.
- The memories' gates hang on the macros' tree in place of the macro pins. A memory's clock pin lies
  at its outer end, 42 um (data) or 84 um (tag, window) from the nearest row, in a channel under
  placement blockage, so each gate stands at the foot of its column in line with the pin, beside the
  tree's leaves, and drives the pin with nothing between them. The wire after the gate then differs
  by class, so the delay cells set the least lead over the macro clock pins to 30 ps at FF on
  global routes, in place of a mean of 50 ps, and the clock tree's report per memory
  (``build/flow/reports/memory_clock_*.txt``) gives each pin's lead at FF and its read slack at SS
  at the tree, after routing and on the final layout.
- ``reg_clk`` clocks the register port block only. The request and acknowledge levels cross with
  two-flop synchronizers, with address, data and read data held stable under them.
- Registers use a synchronous reset from each domain's reset synchronizer. The synchronizer flops are
  the only asynchronous-reset flops. In ``scan_mode`` the synchronizers are bypassed, so the reset is
  controlled from ``rst_n`` during test.
- A core reset clears the pipelines, PTTs, stall queues and trackers, then scrubs the valid bits of
  all windows and cache ways (256 cycles, all macros of a group written at once) while every port
  stays not ready. Its minimum length of 8 cycles covers the two-flop synchronizer and leaves the
  synchronous reset asserted for at least five edges. A register reset leaves the core running, and
  the handshake restarts from idle on both sides.
- ``scan_mode`` and ``mbist_mode`` are straps that change only while ``rst_n`` is 0. The core reset
  that ends a test starts the scrub. BIST results are read through the register port while
  ``mbist_mode`` is still 1.
- Full scan on 16 chains of about 1,650 flops each. In ``scan_mode`` a test clock mux clocks the
  register domain from ``clk``, so every chain is on one clock. Clock gates are ``ICGx1`` cells with
  SE on ``scan_en``.
- Constraints per mode: ``func`` holds ``mbist_mode``, ``scan_mode`` and ``scan_en`` at 0; ``bist``
  holds ``mbist_mode`` at 1; ``shift`` holds ``scan_mode`` at 1 with ``clk`` at 10 ns and leaves
  ``scan_en`` free, with the tester's delays. A clock gate whose SE is held at 1 passes no edge in
  the timer, so holding ``scan_en`` would leave every gated scan flop untimed in shift, in the flow
  and at sign-off alike.
- Synthesis and placement time ``func`` and ``bist`` merged, with ``mbist_mode`` bounded as a strap
  and both scan straps at 0. From the clock tree on, each stage of the layout times and repairs the
  three modes with their own constraints at SS and FF, six scenes in all, and ``func`` and ``bist``
  also carry the macro margin (paths into and out of the macros timed 30 ps short).
- After the tree the chains are ordered again leaf by leaf, so that few scan links cross between
  clock leaves: 2,459 links cross in place of 18,688, and hold repair needs 7,708 cells in place of
  11,658. The links between the register port's tree and the core's each carry a delay cell. A
  chain that starts at a register port flop carries two at its scan input, since the tester drives
  ``scan_in`` at the core's mean arrival and the register tree lies behind the test clock mux.

Floorplan
---------

Release 1.0's outline followed from the area at RTL freeze, and release 1.1 recovers area below it
(Release 1.1 outline). The frozen design's placed layout (run r07) holds 51,046 um2 of cells, taps
and macros, of which 35,393 um2 are macros. At 66% utilization that asks for a core of 77,342 um2. With the die 1.3 times as tall as wide, a 2.16 um
margin for the pins on every side, and the core in whole sites (0.054 um) and rows (0.27 um), the
core is 243.918 by 318.330 um and the die 248.238 by 322.650 um, 80,094 um2.

- North row, h2f. The 20 large macros stand along the north edge, 84 um tall: the four window macros
  at the west end, where h2f headers enter, then eight columns of a tag macro over its data macro,
  one column per way. Columns face each other in pairs across a 5 to 7 um routing channel. Pins are
  on M4 on one vertical edge, so macros are placed R0, MY, MX or R180 and never turned by 90 degrees.
  Twelve macro widths of 16.72 um and six channels take about 237 um of the 246.
- South row, f2h. The same row turned 180 degrees about the die centre (MX or R180), windows at the
  east end, so read data leaves each macro on the side facing the middle band as in the north row.
- Middle band, about 150 um tall. The h2f logic fills its upper half from ingress at the west edge to
  egress, the stall queue and the PTT near the east edge, where its ATS port is. The f2h logic is the
  same turned 180 degrees. Capture and compare registers sit at the foot of each column pair. The
  register block and the memory test sequencing sit at the centre.
- Channels between macros carry wires only, under a placement blockage, since rows under 14 um get no
  taps. Signals cross the macros on M5 to M7, which the macros leave free. South pins reach the middle
  band over the south row the same way.
- About 584 signal pins sit on each of the west and east edges and about 125 on the south edge.

Release 1.1 outline
~~~~~~~~~~~~~~~~~~~

Release 1.1 recovers area on the frozen design for die cost, in a die of at most 72,000 um2, 10%
below release 1.0. The arrangement stays as above, so the macro rows set the floor:

- Twelve columns of 16.72 um take 200.64 um of the core's width. A channel must be at least 5.0 um,
  and in whole M4 tracks (0.048 um) that is 5.04 um, so the core is at least 230.88 um wide. In
  whole sites, with the 2.16 um margins and the die 1.3 times as tall as wide, the smallest die of
  this arrangement is 235.224 by 305.640 um, 71,894 um2.
- The largest die within 72,000 um2 is 235.332 by 305.910 um, 71,990 um2 (core 231.012 by 301.590 um,
  69,671 um2). It leaves 5.04 um channels, against 6.96 um in release 1.0, and 0.13 um at the end of
  each row. The frozen design's 51,046 um2 fill 73.3% of the core, above the 66% that set release
  1.0's outline at RTL freeze.
- Channels. In release 1.0's layout (r12) the router filled its 6.96 um channels: the densest cut
  carried 139 wires on M3, 113 on M5 and 79 on M7 (scripts/channel_use.tcl). Only M3 is held inside a
  channel, since the macros obstruct M1 to M4, and 139 M3 wires take 5.0 um of tracks. M5 and M7 also
  run over the macros, where r12 already had about 52 mm of M5 and 28 mm of M7 a row. At 5.04 um
  (run r14) the densest cut carries 106 M3 wires of 139 tracks, 83 M5 wires of 96 and 61 M7 wires
  of 74, with about 59 mm of M5 and 31 mm of M7 a row over the macros. The channels need no more than
  5.04 um, so the macros keep their arrangement.
- The middle band is 231 by 133 um instead of 244 by 150 um. Less the stall queue columns, its cell
  density rises from 48% to about 56%, and global routing of release 1.1 has no overflow.
- The stall queue columns (three regfiles, 100.8 um) now reach past the middle of the band. Each
  ingress group is therefore centred on the 32.6 um of its edge that no queue column faces, next to
  the row of its own direction's caches (``host_rx`` at the top of the west edge, ``fab_rx`` at
  the bottom of the east edge).
- The kit's hold buffers (HB1xp67 to HB4xp67) are allowed. They give about twice a BUFx4's delay
  in the same area, and the router reaches their pins. The register port's input buffers stay as
  inserted, since a hold buffer there put the timing model's hold arcs 6.3 ps from the block's own.
- Each stall queue column's M5 grid and the core straps that end below it stand 0.3 um apart, where
  release 1.0 had them one strap spacing apart and a via at the strap's end broke the spacing.
- The chip grid's M8 straps stand every 25.6 um a rail for this outline, twelve rows of each rail
  placed from the drop's hot spots at the stall queue columns' ends (integration notes).

What limits the outline is the width of the macro rows: a smaller die needs a new arrangement of the
columns, not narrower channels.

Power
~~~~~

M1 and M2 rails, M5 and M6 straps over the whole core including the macros (whose supply pins are M4
stripes), and M7 straps as the block's top supply layer and power pins. M8 and M9 belong to the chip
grid, whose M8 straps cross the block's M7 straps at the pitch given in the integration notes.
Macro power is 91.2 mW (8 x 3.0 + 32 x 1.8 + 6 x 1.6) and logic about 40 mW, so each rail carries
about 190 mA at 0.7 V and may drop 21 mV (3%). The chip's own grid drop adds to this.

- M5 and M6 straps are 0.12 and 0.288 um wide, a VDD and VSS pair every 5.4 um. M7 pairs of
  0.544 um straps, the widest that the kit allows on M7, stand every 10.8 um, symmetric about the
  core, so that the macro columns at both edges lie under a whole pair.
- A stall queue regfile is 8.36 um wide, so the core's M5 pairs cross it at most twice. Each gets a
  macro grid of its own with six M5 pairs 1.08 um apart, from every M4 supply pin to M6.
- Each stall queue column gets three M7 pairs in place of one, at the closest pitch, over the
  core's whole height, so each rail has three straps over the column and each strap its own feed
  points. With one pair, the column's current ran up to 20 um along a single M7 strap to the
  nearest feed point.
- The lowest signal pin of a regfile lies next to the end of a supply stripe, where a via from M5
  would short it. In the east column, whose pins face west, the macro grid starts 2.16 um from the
  pin edge, and an M5 blockage one strap wide stands along that edge, so the router reaches those
  pins on M4.
- The drop is signed off at the busiest sustained activity: the workload's miss burst, in which
  every stall queue regfile writes and reads in about 96% of the cycles (``power.from_ns`` and
  ``power.to_ns``). On r09's grid that window gave 2.51% on VDD and 3.57% on VSS at the h2f stall
  queue, against 1.86% and 2.04% over the whole workload. The run records give the figures of the
  present grid.
- The sign-off analysis adds the specification's macro figures to the power that the macros' Liberty
  views give from the workload, which is the more pessimistic of the two readings of the
  specification's macro power, since the regfile views charge 1.3 pJ for each clock edge. Each
  regfile port is therefore clocked only when it reads or writes (see Clocks). The run records give
  the drop under both readings.
- Release 1.2 clocks each cache and window memory only in the cycles that access it (see Clocks),
  and loads its address and write data registers only when they are used. The memory clock pins'
  energy is most of the instances' power: in release 1.1's miss burst the 40 memories took
  167.2 mW of 268.2 mW, though the cache memories are enabled in 95.8 to 98.8% of its cycles and
  three window memories of each direction in none. Release 1.2 holds the burst's power to at most
  335 mW (a goal of its own, against 359.4 mW in release 1.1). The run records give the instance
  table by group, each memory's enabled and clocked shares, and the power over the whole workload
  as well as over the burst (``make whole-power``).

Timing budget
-------------

At SS, 666.7 ps, 20 ps uncertainty and 5% OCV. The macros have a typical view only, so their delays
carry a 10% derate.

.. list-table::
   :header-rows: 1

   * - path
     - budget
   * - macro read to C3 or W3 register
     - 218 ps access, 240 ps derated, then a 128-bit compare and up to 84 um of wire; about 165 ps of
       slack with the macro clock 50 ps early
   * - register to macro pin
     - flop, wire to the column pair and 55 ps setup, less the 50 ps of early clock; over 400 ps spare
   * - C3 to T
     - 8 hit bits and 8 x 47 result bits over up to 150 um, AND-OR, rewrite, egress mux; about 80 ps
   * - queue head to output
     - from the head buffer's flops: PTT result select, rewrite, egress mux
   * - PTT search
     - C1 key to ``PTT_ENTRIES`` 82-bit compares, match vector registered at C3
   * - ports
     - 270 or 330 ps outside leave about 375 or 315 ps to the first register, which sits at the edge

Functional paths into and out of every macro keep at least 30 ps of setup slack. Memory test mode
meets timing at 1.5 GHz.

Hold margin for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip times each of the eight copies from the block's timing models in ``func``, and flat from
the netlist, SPEF and SDC of the mode in ``shift`` and ``bist``. Either way it reads hold at the
block's ports or inside it a little differently from the block's own timing, so the block keeps a
hold margin at FF in every mode.

- The models read hold at most 3.2 ps more optimistic than the block's own timing of the same
  ports at FF on r09 (the hand-off timing record in runs/), 3.4 ps on r11, 3.6 ps on release
  1.1's layout (r15) and 3.9 ps on release 1.5's, with the models of the present commit (r25).
- Flat timing of an ASAP7 top read hold inside a block 4 to 6 ps worse than the block timed alone
  (the sign-off tool's notes on closing, ASAP7 at 20,000 cells and more). The plan takes 6 ps.
- 3.6 + 6 = 9.6 ps, rounded up to 10 ps; release 1.5's 3.9 ps gives 9.9 ps, still within it.
  Every mode must hold at least 10 ps at FF, and the project's own hold margin check
  (``scripts/check_hold_margin.tcl``) fails the layout otherwise.
- Repair aims above it: 12 ps on placement and global routes, where detailed routing still takes
  up to 9 ps away, and 15.5 ps on the extracted wires. A port input's hold check launches from the
  register that the constraints take as the mean arrival, and each timer picks its own: on release
  1.3's first candidate the own check read the fabric ATS inputs 4.2 ps worse than the flow, while
  internal paths read alike (run r18).

Metal-only changes
------------------

Release 1.3 lays down base layers that later metal-only changes use: spare cells among the logic
and decap cells in the empty sites. A change after tape-out may then touch V1 to M7, the block's own
routing layers, and keeps every device, the outline, the pins and the M7 supply straps. M8 and M9
belong to the chip grid and are never touched. M1 keeps every wire, but it gains and loses the
landings of V1 vias: the router reaches each cell pin with a VIA12, whose lower enclosure lies on
M1, so every pin that a change connects, and every pin of a net that it routes again, has its via
landing drawn anew. A change therefore touches the M1 mask at via landings only.

Spare cells
~~~~~~~~~~~

We size the spares from the changes that this block can be expected to need after tape-out:

.. list-table::
   :header-rows: 1

   * - change
     - what it takes
   * - a control bit or a field bit added in the register block or a direction's registers
     - a flop, two AO22 and an inverter as its load mux, and a NAND2 or NOR2 into the read data
   * - a new register address, with its decode, its error outcome and its read data
     - about 15 gates for the 16-bit decode and a flop for its select, 2 for the error answer and
       3 to 5 for the read data (release 1.4 took 15, 2 and 5)
   * - a changed condition in a pipeline stage's control
     - a flop and two to four gates (NAND2, NOR2, AOI21, OAI21, inverters)
   * - an enable inverted, qualified or gated
     - an inverter, or a NAND2 or NOR2 with an inverter
   * - a counter's increment condition changed
     - an AOI or OAI gate and an XOR2
   * - a new net longer than a cluster's reach, or a new flop on another leaf than its data
     - a BUFx4, and HB1xp67 or HB3xp67 hold buffers, since hold at FF binds

A cluster covers two field bits, a changed condition, an enable and a counter condition at once:
3 flops (SDFHx1, the design's own type), 4 AO22x1, 4 INVx1, 3 NAND2x1, 3 NOR2x1, 2 AOI21x1,
2 OAI21x1, 1 AOI22x1, 1 OAI22x1, 2 XOR2x2, 1 BUFx4 and 2 each of HB1xp67 and HB3xp67, 30 cells, all
RVT. The customary share is 1 to 2% of the placed cells.

- Reach. A spare's new net should need no repeater at 1.5 GHz. At SS an INVx1 (6.4 ps/fF) on the
  flow's signal wire (32.3 ohm/um, 0.173 fF/um) takes 1.11 ps/um plus 0.0028 ps/um2, so 28 um costs
  33 ps, 5% of the 666.7 ps period, with a slew far under the library's limit. The clusters
  therefore stand one in each 28 um square of the core that holds logic, at the centroid of its
  logic cells. Port buffers at the die's edge lie farthest from a cluster; the spare inventory
  gives the greatest distances.
- Regions. ``flow/place.tcl`` finds them by query after global placement: it bins the core into
  28 um squares and counts the placed logic cells in each, and every square with 50 or more gets a
  cluster. The spares go in after the scan chains are stitched and before the clock tree and
  repair, and are legalized with the design.
- Ties. Every input of a spare, a spare flop's D, SI, SE and CLK included, is tied through one
  TIELOx1 that belongs to that spare alone. A change cuts the inputs that it uses from the tie net
  and leaves the others on it; every output is open until a change uses it. The spares, their tie
  cells and tie nets carry ``dont_touch``, so repair, resizing and the ECO stage keep them, and every
  stage summary counts them. All their names begin with ``spare_``.
- Clock. A spare flop's clock pin is tied, so the tree builder never sees it, the scan chains leave
  it out and the timer gives it no arrival. Every flop list of the flow, the hand-off and the own
  checks leaves out the spare flops whose clock pin is tied, found by that pin and not by the
  name, so a spare flop that a change clocks counts as a register of the design. A change that uses a spare flop connects its clock to the nearest
  leaf of the flops' tree that has no clock gate between it and the clock port, or to a leaf of the
  gate whose enable the change needs. The register block's capture, staging and holding registers
  and each PTT entry's registers sit behind gates, so their leaves serve only changes under the
  same enable. The spare inventory (integration notes) gives each cluster's nearest free-running
  leaf and its distance.

Decap fill
~~~~~~~~~~

The empty sites are filled with the kit's decap cells, DECAPx10 down to DECAPx1, widest first, and
what is left with fillers. A decap cell carries metal of its own (DECAPx10 has inner M1 0.04 um
from its edges), so the fill goes in after the last detailed placement and ahead of detailed
routing, in the route stage and again in the ECO stage, which takes it out for its own repair and
puts it back before it routes. The kit gives the decap cells no Liberty view and the netlist leaves
them out, so the power and drop analyses do not see their leakage or their capacitance, and the
supply step from idle to the miss burst is still not judged.

Making a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~

- The RTL change goes in as a patch in ``patches/``, which make applies to a copy after the
  patches of the releases before it, and the released RTL and scripts stay as they are, so that
  make still rebuilds the released database.
- The change is mapped by hand onto spares of the nearest cluster (the spare inventory), and written
  as a script on the released database: lift ``dont_touch`` from the spares that it uses,
  disconnect their inputs from their tie cells, connect them and their outputs, connect a used spare flop's clock as above, add hold buffers from the
  cluster where the hold check at FF asks for them, then route the changed nets again with
  everything else in place.
- The patched netlist is proved equal to the patched RTL by the equivalence check, and the change
  gets a sign-off configuration of its own with the same limits, a ``[frozen]`` table that keeps
  the base layers (every cell, fill included, in its place), the pins and the outline, and proves
  V0, V7, M8, V8 and M9 unchanged. M1 cannot be listed, since its via landings change as said above.

Cache fills off
~~~~~~~~~~~~~~~

Each direction has a ``CTRL`` register (interface specification, Registers), whose ``FILL_OFF``
bit stops Translation Completions from being written into that direction's translation cache.
Release 1.4 made it from 41 spares of release 1.3's layout (``eco/``, run r20); from release 1.5
it is synthesized with the rest of the RTL, from the same patch (``patches/``).

- Fill gate. The fill is dropped as a stale one: the bit joins the stale term at the D of each
  direction's ``fill_stale`` flop. The fill's slot, the entry's release after the slot and the
  recent-fill bypass follow unchanged, and the PTT's way update is dropped with the write, as for a
  stale fill. The other place, a gate on the cache's fill input, would sit on ``fill_write``, whose
  fan-out reaches the wrapper registers ahead of every cache memory.
- Decode. The address is decoded from the held address registers into a select flop of its own.
  The decode of release 1.3 has no term for ``0x3C`` and makes the access an error, so the select
  clears the error at the answer flop instead of changing that decode.
- Write and read. The write enable is ``EXECUTE`` (the answer gate's enable), the write bit and the
  select. The bit's read term joins bit 0 of the read value after the zeroing of errors.

Release 1.5: one ``SHIFT`` a header and ways for a full set
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 mends two faults of releases 1.3 and 1.4 and is laid out again, since the second mend
needs 8 flops in each of the 52 PTT entries, far more than the 117 spare flops of release 1.4's
base layers.

- ``SHIFT`` is used at A, where it picks the window index, and at W3, where it masks the address
  bits below it into the IOVA page. Each header carries the value that it used at A to W3 (6 flops
  at W1 and 6 at W2), so a header in flight when ``SHIFT`` changes takes the old value or the new
  one, whole. No other register value is used at more than one stage of a header: the window entry
  is read once at W2 and carried, ``FILL_OFF`` acts on fills at one flop, and the window registers
  act on slots, not headers.
- Way choice. Each PTT entry keeps, beside its candidates (the invalid ways that its lookup saw),
  the ways still open to it: every way at allocation less the recent fills that the cache takes
  out, and less the way of every later fill to its set. The fill's way is chosen when the entry is
  read for its fill and registered with it: the first candidate, else the first open way at or
  after the free-running counter, else the counter. Misses to one set that are pending together
  therefore fill different ways, up to eight, whatever the set held. Only one fill lies between
  its choice and its write, and its way update reaches the entries before the next fill is read.
  The choice moves off the fill's path into the cache memories, which now decodes a registered
  way.
- The tree builder took an HB1xp67 delay cell for a leaf of the flops' tree on the first layout of
  release 1.5, since the hold buffers were freed before the trees were built. They are freed only
  for timing repair now.

Size
----

About 38,000 cells a direction at 64 entries, of which the PTT is about 25,000, plus about 4,000
for the register block, synchronizers and resets: about 80,000 cells and 26,000 flops.
``PTT_ENTRIES`` (24 to 64) is set after the first synthesis to come nearest 82,000 cells. The
first synthesis gave 133,910 cells at 64 entries, since an entry costs about 730 cells in each
direction rather than 390: 153 flops with the output inverters that ASAP7's flops need, two 82-bit
compares (search and invalidation) and read ports of about 230 bits. 26 entries give 81,975 cells,
nearest the target (24 give 78,878 and 28 give 85,466), so ``PTT_ENTRIES`` is 26 and the miss
bandwidth is 13 M misses/s per direction. The run records give the counts.

The size target is this plan's, about 82,000 cells. The specification's ``cells`` limit is a
ceiling on the synthesized count, set at twice the estimate because synthesis settings alone move
the count by about half, and the size check allows 1.5 times it.
