Lanyard-NTB integration notes
=============================

These notes are for the chip team that places eight copies of ``lanyard_ntb`` beside the host ports
of the fabric switch. The ports, formats and registers are in the interface specification
(Lanyard-NTB interface), and the structure and budgets in the plan (Lanyard-NTB plan).

Placement and pins
------------------

- The block is a rectangle 1.3 times as tall as wide. Host-side headers and the host domain's ATS
  port are on the west edge, fabric-side ones on the east edge, and ``clk``, ``rst_n``, the register
  port, scan and memory test pins on the south edge, with ``clk`` at the centre of the south edge.
- Pins are on M4 and M6 (west and east) and M5 (south). The block routes signals on M1 to M7. M8 and
  M9 over the block belong to the chip grid and may carry chip signals and straps.
- A copy may be mirrored about its vertical axis (host side east) only if the chip also mirrors which
  port it connects: the timing views are the same.

Power
-----

- The block's supply pins are its M7 straps, ``VDD`` and ``VSS``, 0.544 um wide, a pair every
  10.8 um. The chip's M8 straps cross them. The block's drop is analysed with a feed point at every
  crossing of an M8 strap of the chip grid, with M8 straps of each rail every 40 um over the block:
  ``VDD`` at y = 20 + 40k um and ``VSS`` at y = 40 + 40k um in the block's coordinates (184 points a
  rail). The chip grid must put its M8 straps there. Elsewhere, or coarser, the drop inside the block
  rises.
- Static IR drop adds across the levels. Of the 3% of the supply allowed for each rail, the block
  keeps 2.5% for its own drop from the M8 crossings, and the chip grid's drop down to the M8 straps
  must fit in the remaining 0.5%. The block's measured figure is in the run records.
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

Test
----

- ``scan_mode`` and ``mbist_mode`` are straps. Change them only while ``rst_n`` is 0.
- Scan: 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``, shifted at 10 ns on ``clk`` with
  ``scan_en`` at 1. The scan description lists the chains, their lengths and inversions.
- Memory test: the sequence is in the interface specification. Results are read through the
  register port while ``mbist_mode`` is still 1, and the core reset that ends the test scrubs the
  tables.

Hand-off views
--------------

We write every view from the final layout with ``make handoff``, into ``build/handoff/``. The flow
is run first if it is out of date, as ``make finish`` would. Each view is written in a session of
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
