Lanyard-NTB integration notes
=============================

These notes are for the chip team that places eight copies of ``lanyard_ntb`` beside the host ports
of the fabric switch. The ports, formats and registers are in the interface specification
(Lanyard-NTB interface), and the structure and budgets in the plan (Lanyard-NTB plan).

Placement and pins
------------------

- The block is 235.332 um wide and 305.910 um tall (71,990 um2), 1.3 times as tall as wide. Host-side headers and the host domain's ATS
  port are on the west edge, fabric-side ones on the east edge, and ``clk``, ``rst_n``, the register
  port, scan and memory test pins on the south edge, with ``clk`` at the centre of the south edge.
- Pins are on M4 and M6 (west and east) and M5 (south). The block routes signals on M1 to M7. M8 and
  M9 over the block belong to the chip grid and may carry chip signals and straps.
- A copy may be mirrored about its vertical axis (host side east) only if the chip also mirrors which
  port it connects: the timing views are the same.

Pin map
~~~~~~~

The table gives each port's side, layers, pin count and the span of its pins' centres along the
edge, from the die's lower left corner: y on the west and east edges, x on the south edge. The
abstract holds every pin's exact rectangle. Each pin's place is checked against the final layout by
the abstract's check (see Checks of the views), and ``make handoff`` fails while this table differs
from the final layout's.

.. include:: pin_map.rst

Power
-----

- The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, 0.544 um wide, a pair every
  10.8 um, with two more pairs beside each stall queue column. The chip's M8 straps cross them. The
  block's drop is analysed with a feed point at every crossing of an M8 strap of the chip grid,
  with M8 straps of each rail every 25.6 um over the block: ``VDD`` at y = 8.0 + 25.6k um and
  ``VSS`` at y = 20.8 + 25.6k um (k = 0 to 11) in the block's coordinates. That gives twelve M8 rows
  of each rail over the block's 28 M7 straps of that rail, 336 feed points a rail. The chip grid
  must put its M8 straps there. Elsewhere, or coarser, the drop inside the block rises.
- The pitch and offsets follow the outline, which releases 1.2 and 1.3 keep with the same grid. In release
  1.1 the worst drop lay beside the lower end of the f2h stall queue column (y = 88.7 um) and
  beside the upper end of the h2f column (y = 217.2 um), and
  the rows stand a ``VDD`` strap 4 um from each and a ``VSS`` strap within 9 um. Release 1.0's
  taller die (322.65 um) was analysed with M8 straps every 40 um, ``VDD`` at y = 20 + 40k um and
  ``VSS`` at y = 40 + 40k um. On release 1.1's 305.91 um die that grid leaves seven ``VSS`` rows,
  and at 36 um the nearest ``VSS`` row lay 17 um from the hot spot, where the drop reached 2.53%.
  With the memories clocked only when accessed, release 1.5's worst drop is 1.31% on ``VDD``, at
  the write port clock gate of an f2h stall queue regfile (y = 122.3 um), and 1.78% on ``VSS``, at
  a leaf buffer of a memory clock beside the same column (y = 91.8 um) (run r23); the grid is kept
  as it is, since the stall queue columns' load
  is unchanged.
- Static IR drop adds across the levels. Of the 3% of the supply allowed for each rail, the block
  keeps 2.5% for its own drop from the M8 crossings, and the chip grid's drop down to the M8 straps
  must fit in the remaining 0.5%. The block's measured figures are below (Power and drop).
- Macro power in the specification is 1.8 mW per 256x64, 3.0 mW per 256x128 and 1.6 mW per 128x64
  macro. The sign-off analysis adds these figures to the power that the macros' Liberty views give
  for the workload, mostly their clock pin energy, so its macro power and drop are above what the
  specification's figures alone give.

Clocks and resets
-----------------

- ``clk`` is 1.5 GHz. Port budgets are 270 ps (``host_*``) and 330 ps (``fab_*``) outside the block,
  in and out, counted from the mean clock arrival at the block's registers. The timing view gives the
  block's insertion delay, which the chip's tree must balance against its own flops at each port.
- ``reg_clk`` is 250 MHz and asynchronous to ``clk``. The register port budget is 1.6 ns in and out.
- ``rst_n`` and ``reg_rst_n`` are asynchronous, active low, each with a minimum length of 8 cycles of
  its clock. Either may be asserted alone.
- A core reset voids every Invalidation Request that the block had taken and not completed: no
  Invalidation Completion is sent for it. A request still on its way at the reset may be taken after
  the scrub and is then completed as usual. The owning domain must treat a core reset of the bridge
  as the loss of all its cached translations, and reuses a voided ITag only after that ITag's own
  completion arrives or after the completion of an invalidation that it sent after the reset. An
  earlier reuse can meet a completion of the old request, or be dropped as a duplicate ITag.
- The owning domain must answer a Translation Request within 2.7 us, or the request epoch may
  recur after 16 core resets and an old completion could match a new request.
- After a core reset, software reprograms ``SHIFT`` and the window table: the reset scrubs every
  window valid bit.

Memory clock gates
~~~~~~~~~~~~~~~~~~

From release 1.2 every cache and window memory, like every stall queue regfile port, is clocked
through a clock gate inside the block that opens only in a cycle that reads, writes, clears, scrubs
or tests it. Nothing of this shows at the ports: the gates hang on the block's own macro tree, their
test enable is ``scan_en``, and the timing models, constraints and insertion delays below include
them. For the chip the difference is in the supply current, which now follows the traffic: with no
headers and no register access, the 40 memories draw only their leakage and the specification's
figures, and a burst of headers starts up to 17 memories a direction in one cycle. The drop is
signed off at the busiest sustained activity (Power and drop); the chip's decoupling must take the
step from idle to that activity, which the static analysis does not judge.

Insertion delay and the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chip's tree must clock the flops at the far end of each port at the block's port registers'
arrival, since the port budgets count from there. The figures are from the hand-off timing check
on release 1.5's layout (run r23), all without derates and behind the constraints'
driving cell of ``clk`` (``BUFx4``): the models' insertion delay as the models give it, and the arrivals at the block's
registers in its own timing. The model's insertion agrees with the block's own within 3.4 ps.

.. list-table::
   :header-rows: 1

   * - clock, figure
     - SS (ps)
     - FF (ps)
   * - ``clk`` insertion in the model, earliest to latest
     - 218.5 to 405.1
     - 142.8 to 237.3
   * - ``clk`` at the host port registers (654), mean
     - 382.5
     - 221.8
   * - ``clk`` at the fabric port registers (654), mean
     - 382.2
     - 221.7
   * - ``clk`` at all 26,370 registers, earliest to latest (mean)
     - 344.5 to 421.8 (383.4)
     - 197.8 to 245.8 (221.9)
   * - ``clk`` at the 46 macros, earliest to latest (mean)
     - 204.4 to 281.1 (238.0)
     - 132.6 to 172.0 (151.2)
   * - ``reg_clk`` insertion in the model, earliest to latest
     - 120.6 to 128.8
     - 69.6 to 75.5
   * - ``reg_clk`` at the 84 register port registers, mean
     - 124.5
     - 71.5

Both trees take SLVT buffers (run r18). Against release 1.4 (run r21) the port registers' mean
arrival is 43 ps earlier at SS and 20 ps earlier at FF, and the registers' spread is 77 ps at SS
against 117 ps; release 1.4's latest register was the answer flop of read data bit 0, which its
metal-only change clocked through a spare buffer. The 120 unused spare flops have tied clocks and
are in none of these figures. The macros' arrivals are their clock pins', behind the memory clock
gates.

The chip balances to the port registers' mean arrival, not to the spread of the core's registers.
The models carry the insertion delay of ``clk`` as the latency of the clock pin, so a tree built
against the models sees it.

Hold margin kept for integration
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every mode holds at least 10 ps at FF in the block's own timing (the plan, Hold margin for
integration): the models read hold at most a few ps more optimistic than the block itself, and flat
timing at the top reads hold inside a block up to 6 ps worse than alone. On release 1.5's layout (run r23)
the worst hold at FF is 16.1 ps in func, bist and shift in the project's hold margin check, and
15.6 ps in every mode in the sign-off timing. The models, written from that layout by the present
commit, read hold at most 3.9 ps optimistic at FF and 5.8 ps at SS, and at most 3.4 ps (FF) and
3.8 ps (SS) pessimistic (the hand-off timing check, run r25). Release 1.4 (run r21) gave 16.3,
16.3 and 12.9 ps, 13.2, 13.2 and 12.9 ps, and 3.4 and 5.1 ps optimistic.

The models time the inputs of a gate that carry one signal one by one, as the block's sign-off
does. Synthesis ties two or more inputs of one gate to one net in 16,389 cells, and such inputs
switch together in the silicon, which moves the gate's delay off its tables. The layout program can
time them so: on the block's func paths from its ports the largest such effect in the models is at
``host_ats_tx_ready``, whose inverted copy drives inputs A2 and A3 of one OA331, where the falling
input's hold reads 62.9 ps at SS and 29.1 ps at FF with the inputs switching together, against
77.1 ps and 36.9 ps one by one (run r25, the tools notes on timing models). Read with the inputs
switching together, that port's hold slack is 14.2 ps (SS) and 7.7 ps (FF) less than the models
give, and the hold and setup slack of ``fab_tx_ready`` and ``host_tx_ready`` 3.6 to 10.1 ps less at
SS; every other port arc moves by about 1 ps or less (run r25). The 29.1 ps at FF stays above the
10 ps kept for integration.

The most optimistic arcs are the register port's inputs at both corners and host ATS inputs at SS,
whose short paths sit right behind the ports. A port input's hold check launches from the
register that the constraints take as the mean arrival, and each timer picks its own, so the
block's own readings of those paths differ by up to about 4 ps; the layout is repaired to 15.5 ps
in its own flow timing so that every reading keeps the 10 ps. The chip may use up to 10 ps of that hold for its own effects
at the ports and inside the block.

The models hold the block's arcs without derates. The chip applies its own cell and net derates to
them (5% early and late, as the block's constraints do); without derates, the models' output arcs
read up to about 35 ps optimistic at SS on r09 (the hand-off timing record in runs/).

Port hold assumption
~~~~~~~~~~~~~~~~~~~~

The specification's port budgets give every functional input a minimum delay of 0, counted from the
port registers' mean clock arrival (the insertion table above). The chip must therefore hold each
input steady until that arrival at the block: its launching flop's clock-to-output and the wire to
the block's pin must cover the chip's clock skew between that flop and the block's port registers,
in the chip's own timing with its derates.

The block meets hold against an input that changes at the mean arrival, so every input path carries
delay: 1,153 hold cells stand behind the input ports in release 1.5 (``scripts/hold_cells.tcl``, func
at FF, on the layout of r23; 886 in releases 1.3 and 1.4, 1,044 in release 1.2, 846 in release 1.1).
This costs setup at SS. In release 1.5's sign-off timing (run r23) the worst setup path is the
fabric input ``fab_rx_hdr[118]`` into ``u_f2h.u_ingress.a_header``, at +2.7 ps, where two
``HB1xp67`` and a ``BUFx2`` hold cell take 113 ps; in release 1.4's (r21) it was another fabric
input into the same register, at +25.8 ps. The worst hold at FF in func is at a scan input,
``u_h2f.u_header_pipe.c3_header[48]/SI`` (15.6 ps). A chip that guarantees a minimum input delay
above 0 gives the block that much setup back, but the block's views assume 0.

Which view serves which mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - the chip times the block from
   * - ``func``
     - the timing models ``lanyard_ntb_SS.lib`` and ``lanyard_ntb_FF.lib`` (straps and ``scan_en`` at
       0); the chip's constraints carry the four-period bound on ``mbist_done`` and ``mbist_fail``
       and the bounds on the resets, which a model can't hold
   * - ``shift``
     - flat: ``lanyard_ntb.v``, ``lanyard_ntb.spef`` and ``lanyard_ntb_shift.sdc``
   * - ``bist``
     - flat: ``lanyard_ntb.v``, ``lanyard_ntb.spef`` and ``lanyard_ntb_bist.sdc``

The handed-off constraints of each mode read clean on the handed-off netlist and SPEF at SS and FF
(see Checks of the views).

Sequences
---------

.. list-table::
   :header-rows: 1

   * - sequence
     - steps
   * - functional start
     - ``scan_mode``, ``scan_en`` and ``mbist_mode`` at 0; ``rst_n`` low for at least 8 ``clk``
       cycles and ``reg_rst_n`` low for at least 8 ``reg_clk`` cycles, released in any order; the
       scrub then takes 256 ``clk`` cycles, during which every header and ATS port is not ready and a
       register access waits; ``STATUS[0]`` reads 1 once it ends; then program ``SHIFT`` and the
       window table
   * - change of a strap
     - ``rst_n`` low, and ``reg_rst_n`` low as well for ``scan_mode``; change the strap; hold
       ``rst_n`` low for at least 8 ``clk`` cycles and ``reg_rst_n`` for at least 8 ``reg_clk``
       cycles after the change; release
   * - memory test
     - ``rst_n`` low, ``mbist_mode`` 1, ``rst_n`` high; write ``MBIST_START`` with the controllers'
       bits (0xFF starts all eight together); wait for ``mbist_done`` or poll ``MBIST_STATUS`` until
       every done bit is 1; read ``MBIST_DONE_LO``, ``MBIST_DONE_HI``, ``MBIST_FAIL_LO`` and
       ``MBIST_FAIL_HI`` while ``mbist_mode`` is still 1; then ``rst_n`` low, ``mbist_mode`` 0,
       ``rst_n`` high, whose scrub clears the test's patterns. March C- takes 10 ``clk`` cycles a
       word; a whole run of all eight controllers took 2,577 ``clk`` cycles from the start
       write in the bench's memory test run. The memory test description lists every controller's
       accesses, and each status bit's macro, place and fail flop
   * - scan
     - ``rst_n`` and ``reg_rst_n`` low, ``scan_mode`` 1; then shift with ``scan_en`` 1 and capture
       with ``scan_en`` 0, every functional pin and both resets held steady while the chains
       shift. ``scan_mode`` clocks the register port from ``clk`` and bypasses the reset
       synchronizers
   * - scan tester timing
     - ``clk`` period 10 ns in shift; ``scan_in`` and ``scan_en`` change up to 3 ns after the
       tester's clock edge, and ``scan_out`` is strobed 3 ns before the next one, counted from the
       mean clock arrival at the block's registers (``lanyard_ntb_shift.sdc``)
   * - scan chains
     - 16 chains, ``scan_in[n]`` to ``scan_out[n]``: in release 1.5 chains 2, 5, 7, 10, 13 and 15
       of 1,654 flops and the other ten of 1,653 (26,454 in all); in release 1.3 chains 3, 6, 9, 12
       and 15 of 1,627 and the other eleven of 1,626 (26,021). The scan flops have only QN, so bits alternate
       in polarity along a chain, and the scan description gives each flop's load and unload
       inversion

Power and drop
--------------

Figures of release 1.5 (run r23) at TT, 0.7 V, from the sign-off power and static drop analysis of
the bench's workload run, with the chip grid above. The whole workload's figure, the same power
check with no window (``make whole-power``), was measured on release 1.2's layout (run r16) and not
run again:

.. list-table::
   :header-rows: 1

   * - window
     - power (mW)
     - worst drop VDD
     - worst drop VSS
   * - miss burst, 7,063.9 to 9,731.9 ns of the run (signed off)
     - 331.7
     - 1.31% (9.1 mV)
     - 1.78% (12.5 mV)
   * - whole workload, 0 to 22,981.8 ns (power only, release 1.2)
     - 240.2
     - not analysed
     - not analysed

The busiest window is the workload's miss burst, in which every stall queue regfile writes and
reads in about 96% of the cycles and every cache memory is accessed in 96 to 99% of them; the drop
is signed off there, and the block's share of each rail is 2.5%. The worst VDD point lies at the
write port clock gate of an f2h stall queue regfile, beside the west column (17.8, 122.3 um), and
the worst VSS point at a leaf buffer of a memory clock beside the same column (17.1, 91.8 um).
Releases 1.3 and 1.4 (r19, r21) gave 330.6 mW and 1.31% / 1.13%, with the worst VSS point at an
f2h cache tag memory. Release 1.2 gave 331.6 mW and 1.15% / 1.13% on the same grid;
the spare cells and their tie cells take under 0.05 mW, and the decap cells, which have no Liberty
view, are in none of these figures. Release 1.1 gave 359.4 mW in the burst and 324.4 mW over the
whole workload, with 1.99% / 2.01%: from release 1.2 each cache and window memory is clocked only
in the cycles that access it (Memory clock gates). Under the specification's macro figures alone,
without the Liberty views' clock pin energy on top (``make spec-reading``), release 1.2's burst gave
146.7 mW and a drop of 1.03% on VDD and 0.93% on VSS; it was not run on later releases. The whole
workload's power is measured, not signed off.

Spare cells and decap fill
--------------------------

From release 1.3 the base layers hold spare cells and decap fill, so that a later functional fix
can be made in the metal layers alone (plan, Metal-only changes). Nothing of this shows at the
ports or in the timing views.

- 1,200 spare cells stand in 40 clusters among the logic, one for each 28 um square of the core
  that holds logic. Their names, and those of their 1,200 tie cells, begin with ``spare_``. The
  inputs of each spare are tied low through one ``TIELOx1`` of that spare's own, and an unused
  spare's output is open.
- Release 1.5 uses none of the spares. A metal-only change cuts the inputs of the spares that it
  uses from their tie nets, and they keep their names.
- The unused spare flops (``SDFHx1``) have their clock pins tied, so they are on no scan chain and
  not in the scan description. The chip's own check for registers without a clock will list their
  clock pins: 120. The block's flop lists and its hand-off constraint check leave a flop out by its
  tied clock pin, not by its name, so a spare flop that a metal-only change clocks counts as a
  register of the design, and a register clock pin that is neither clocked nor constant still
  fails.
- The hand-off netlist holds the spare and tie cells, which take under 0.05 mW (Power and drop).
- The empty sites hold 47,416 decap cells (DECAPx10 down to DECAPx1, 8,434.5 um2, 89.7% of the
  filled sites) and fillers in the rest. They are in no power or drop figure (What rests on
  estimates).

Each release keeps its own inventory, generated from its final layout by
``scripts/spare_inventory.tcl`` (``make spare-inventory``), and ``make handoff`` of a release
fails while its inventory differs from the layout's. The inventory of a metal-only change lists
the spares that it uses, with the net that each drives, and counts the rest. A change picks its
cells from the nearest cluster, and connects a used spare flop's clock to the cluster's nearest
free-running leaf, which has no clock gate between it and ``clk``, unless the change needs a gated
clock. Release 1.5's inventory:

.. include:: spare_inventory_1.5.rst

Release 1.3's inventory is ``doc/spare_inventory_1.3.rst``, and release 1.4's, which lists the 41
spares that its change used, ``eco/spare_inventory_1.4.rst``.

What rests on estimates
-----------------------

- The SRAM macros have only typical timing views. The block times them at SS and FF with the
  typical view under wider derates (10% on their delays and checks), and the models and the
  sign-off slack carry that estimate.
- The SRAM macros are black boxes in DRC and LVS: the kit has no layout for them, so the GDS holds
  empty cells at their places and only their abstracts' pins and obstructions are checked.
- The decap cells have no Liberty view, so their leakage and capacitance are in no power or drop
  figure, and the step from idle to the burst is not judged.
- The sign-off DRC reads 149 of the die's 744 windows, as the command samples them, not the whole
  die. On release 1.3's GDS ten further draws, each passing, reached 412 windows together (55.4%):
  293 of the middle band's 336, where every row stands, and 119 of the 408 over the macro rows
  (run r19).
- Macro power is the specification's figure plus the views' clock pin energy, the more
  pessimistic reading; the drop under the specification's figures alone is given above.
- The drop assumes the chip's M8 straps at the feed points above; it says nothing of the chip grid's
  own drop down to M8, which must fit the remaining 0.5%.

Hand-off views
--------------

``make handoff`` writes every view from the final layout into ``build/handoff/``. The flow is run
first if it is out of date, as ``make finish`` would. Each view is written in a session of
its own and again only when the layout or its script changes.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``lanyard_ntb.gds``
     - layout; the SRAM macros are empty cells, since the kit has no layout for them
   * - ``lanyard_ntb.lef``
     - abstract: signal pins on M4, M5 and M6, ``VDD`` and ``VSS`` on the M7 straps, M1 to M7
       blocked over the whole block
   * - ``lanyard_ntb_SS.lib``, ``lanyard_ntb_FF.lib``
     - timing models in the functional mode, with the routed parasitics and the clock insertion
       delay
   * - ``lanyard_ntb.v``
     - final netlist, without taps and fillers
   * - ``lanyard_ntb.spef``
     - routed parasitics; the flow extracts once, and the one file serves both corners
   * - ``lanyard_ntb_func.sdc``, ``lanyard_ntb_shift.sdc``, ``lanyard_ntb_bist.sdc``
     - constraints of each mode, for the final netlist
   * - ``lanyard_ntb_scan.txt``
     - scan chains
   * - ``lanyard_ntb_bist.txt``
     - memory test

Each timing model is written with its own corner's libraries alone, since with both loaded the FF
model would take the SS clock-to-output and hide hold misses at the top. The models are made from
the functional constraints without ``set_driving_cell``, which would add the driver's delay to every
arc of the clock port. They hold ``scan_mode``, ``scan_en`` and ``mbist_mode`` at 0, so the test
pins have no arcs, and they leave out the four-period bound on ``mbist_done`` and ``mbist_fail``,
which the chip's constraints must carry. There is no TT model, since TT serves only the power
analysis.

The constraints are written from a session with the final layout, not copied from the project, so
that they are plain SDC. Each port budget names the register whose clock arrival is nearest the
mean (``-reference_pin``) where the project's constraints compute it, and ``set_driving_cell``
names no library, so the file serves at either corner.

The scan description has one record a line, with fields separated by spaces. Instance names are
those of ``lanyard_ntb.v`` without the Verilog escape.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``design``
     - top module
   * - ``chains``, ``flops``
     - number of chains, number of scan flops
   * - ``clock``
     - shift clock port (``clk``; ``scan_mode`` takes the register port's flops onto it)
   * - ``scan_enable``, ``scan_mode``
     - port, value while the chains shift
   * - ``chain``
     - index, scan-in port, scan-out port, length, 1 if ``scan_out`` gives the complement of the
       bit shifted in
   * - ``flop``
     - chain, position (1 next to ``scan_in``), instance, 1 if the flop holds the complement of
       the bit at ``scan_in`` (load), 1 if ``scan_out`` gives the complement of the bit that the
       flop holds (unload)

The scan flops have only a QN output, so each flop passes its bit on inverted, and an inverter on
a link inverts it again. After a chain of length L has shifted L bits, position L holds the first
bit. The description is traced from the layout, and its writing stops on a chain that is broken or
does not end at its own ``scan_out``, on a scan flop that is on no chain, and on a ``scan_en`` that
does not reach every scan flop's SE pin with one polarity.

The scan shift simulation (``make scanshift``) takes everything it assumes from this file and the
hand-off netlist: the values of ``scan_mode`` and ``scan_en``, and each chain's ports, length, flop
order and inversions. Every scan flop of the netlist must be listed once. It shifts twelve windows
of the longest chain's length into all chains. Window w loads bit w of each flop's position number
into the flop, through the described load inversion, and the last window loads 0, so that any two
flops of a chain hold different bits in some window. After each window every flop is read by its
instance name and must hold its loaded bit. During the next window ``scan_out`` must give those bits
in the described order with the described unload inversions, and also the bit applied one chain
length earlier with the chain's inversion.

The memory test description has the same form.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``design``, ``macros``, ``controllers``, ``clock``
     - top module, 46, 8, ``clk``
   * - ``mode_port``, ``summary_port``
     - port, active value, and for a summary its meaning
   * - ``register``
     - name, address, access, then the bits and name of each field
   * - ``step``
     - number, action of the test sequence (``pin``, ``write``, ``poll`` or ``read``)
   * - ``controller``
     - index, direction, group, instance prefix, number of macros, words, floorplan region, extent
       of its macros (x0 y0 x1 y1 in um), its bit of ``MBIST_START``, its done and fail bits of
       ``MBIST_STATUS``
   * - ``access``
     - controller, number, ``write``, register, address and data; or ``poll``, register, address,
       mask and the value awaited; or ``read``, register, address, the mask of the controller's
       bits and their value after a passing test
   * - ``macro``
     - bit, instance, master, direction, group, controller, floorplan region, x and y of the lower
       left corner of the placed macro in um, orientation as the DEF gives it, its bits of the done
       and fail registers, its fail flop

March C- takes 10 ``clk`` cycles a word, and a few more to start and finish. Bit numbers are those
of the interface specification (Lanyard-NTB interface, Memory test numbering), and each is checked
in the netlist: the start bit must reach its controller, the controller must drive the registers at
the pins of its macros and of no others, and each macro's fail flop and its controller's done flop
must reach the macro's bit of the read data. The writing stops on any miss.

A macro whose centre lies in the top quarter of the die is in the north row (``north_row``), in the
bottom quarter in the south row (``south_row``), and otherwise in the middle band, on the side of the
die's centre where it stands (``middle_band_east``, ``middle_band_west``). All macros of a controller
lie in one region, and the writing stops otherwise. Each controller's accesses start it alone, poll
its done bit and read its macros' done and fail bits. Controllers run together when their start bits
are written in one word, and their masks then add.

Checks of the views
-------------------

``make handoff`` checks the abstract and the two test descriptions after writing them, and fails
when a check fails. The logs are in ``build/handoff/logs/``, and the scan shift's in
``build/scanshift/``.

.. list-table::
   :header-rows: 1

   * - check
     - compares
   * - ``scripts/check_lef.py``
     - the abstract against the final DEF and the GDS: size and origin, pin names, directions and
       uses, every pin rectangle and its layer (also the GDS pin shapes and labels, and drawn metal
       under each connected pin), the side of each pin, and that pins lie on M1 to M7. Every metal
       layer that the GDS, the DEF's wiring or a placed macro's view uses must be obstructed over all
       its shapes, and no other. Nothing in the abstract, the DEF or the GDS may use V7, M8, V8, M9 or
       V9.
   * - ``make scanshift``
     - the scan description against the hand-off netlist in simulation, as above
   * - ``scripts/check_bist.tcl``
     - the memory test description against the 46 macros of the final DEF (instance, master,
       place, orientation, region, and each controller's region and extent), against the register
       table and the memory test numbering of the interface specification (addresses, access, field
       bits, each macro's bit and controller, each controller's accesses and the test sequence), and
       against the bench's memory test run, whose register accesses and expected values must follow
       from the description's accesses in the description's order of steps
