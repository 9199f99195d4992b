Lanyard-NTB interface
=====================

Lanyard-NTB joins a host port of the fabric switch to the fabric. Headers from the host enter on
``host_rx_`` and leave translated on ``fab_tx_`` (direction h2f). Headers from the fabric enter on
``fab_rx_`` and leave on ``host_tx_`` (direction f2h). Each direction takes its translations from the
domain that its ATS port faces: h2f from the fabric domain over ``fab_ats_``, f2h from the host
domain over ``host_ats_``. This note gives everything that is seen at the ports and registers.

Ports
-----

Every stream is valid/ready. A transfer happens on a rising edge of ``clk`` where both are 1. A
source that has raised valid holds it and its data until the transfer.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - clock
     - use
   * - ``host_rx_valid``, ``host_rx_ready``, ``host_rx_hdr``, ``host_rx_sb``
     - in, out, in, in
     - 1, 1, 128, 32
     - west
     - ``clk``
     - headers from the host into h2f
   * - ``host_tx_valid``, ``host_tx_ready``, ``host_tx_hdr``, ``host_tx_sb``
     - out, in, out, out
     - 1, 1, 128, 32
     - west
     - ``clk``
     - translated headers from f2h to the host
   * - ``host_ats_tx_valid``, ``host_ats_tx_ready``, ``host_ats_tx_msg``
     - out, in, out
     - 1, 1, 128
     - west
     - ``clk``
     - f2h's Translation Requests and Invalidation Completions to the host domain
   * - ``host_ats_rx_valid``, ``host_ats_rx_ready``, ``host_ats_rx_msg``
     - in, out, in
     - 1, 1, 128
     - west
     - ``clk``
     - Translation Completions and Invalidation Requests from the host domain for f2h
   * - ``fab_rx_valid``, ``fab_rx_ready``, ``fab_rx_hdr``, ``fab_rx_sb``
     - in, out, in, in
     - 1, 1, 128, 32
     - east
     - ``clk``
     - headers from the fabric into f2h
   * - ``fab_tx_valid``, ``fab_tx_ready``, ``fab_tx_hdr``, ``fab_tx_sb``
     - out, in, out, out
     - 1, 1, 128, 32
     - east
     - ``clk``
     - translated headers from h2f to the fabric
   * - ``fab_ats_tx_valid``, ``fab_ats_tx_ready``, ``fab_ats_tx_msg``
     - out, in, out
     - 1, 1, 128
     - east
     - ``clk``
     - h2f's Translation Requests and Invalidation Completions to the fabric domain
   * - ``fab_ats_rx_valid``, ``fab_ats_rx_ready``, ``fab_ats_rx_msg``
     - in, out, in
     - 1, 1, 128
     - east
     - ``clk``
     - Translation Completions and Invalidation Requests from the fabric domain for h2f
   * - ``reg_req``, ``reg_write``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - in
     - 1, 1, 16, 32
     - south
     - ``reg_clk``
     - register request
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_err``
     - out
     - 1, 32, 1
     - south
     - ``reg_clk``
     - register acknowledge
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - south
     - 
     - core clock (1.5 GHz) and core reset, active low, asynchronous
   * - ``reg_clk``, ``reg_rst_n``
     - in
     - 1, 1
     - south
     - 
     - register clock (250 MHz, asynchronous to ``clk``) and register reset, active low, asynchronous
   * - ``scan_mode``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, in, in, out
     - 1, 1, 16, 16
     - south
     - ``clk``
     - scan test, 16 chains
   * - ``mbist_mode``
     - in
     - 1
     - south
     - 
     - memory test strap
   * - ``mbist_done``, ``mbist_fail``
     - out
     - 1, 1
     - south
     - ``clk``
     - memory test summary

``scan_mode`` and ``mbist_mode`` are straps. They change only while ``rst_n`` is 0, and ``scan_mode``
only while ``reg_rst_n`` is 0 as well. In functional use ``scan_mode``, ``scan_en`` and
``mbist_mode`` are 0 and ``scan_in`` is ignored. While ``scan_mode`` is 1 the register port is
clocked from ``clk`` and ``reg_clk`` is unused, so a tester drives and strobes the register port on
``clk``.

Request header
--------------

The same 128-bit layout is used on every ``*_hdr`` port, in and out.

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - on a translated header
   * - 63:0
     - address (byte address, bits 11:0 are the page offset)
     - 63:52 are 0, 51:12 are the translated page, 11:0 unchanged
   * - 79:64
     - requester ID
     - the window's requester ID
   * - 99:80
     - PASID
     - the window's PASID
   * - 100
     - PASID valid
     - the window's PASID valid bit
   * - 101
     - write (1) or read (0)
     - unchanged
   * - 102
     - execute requested
     - unchanged
   * - 103
     - privileged mode requested
     - unchanged
   * - 104
     - no snoop
     - set if the translation's N bit is set, else unchanged
   * - 105
     - translated
     - 1 (an input value is ignored)
   * - 113:106
     - target domain (routing ID)
     - the window's target domain
   * - 127:114
     - other header fields (length, tag, attributes)
     - unchanged

A header that is not translated leaves with all 128 bits as it came in, except bit 105, which is 0.

Sideband
--------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - error: the header was not translated
   * - 3:1
     - error code (below); 0 when bit 0 is 0
   * - 31:4
     - carried through unchanged

Bits 3:0 of an input sideband are ignored. The error codes are checked in this order, and the first
that applies is given.

.. list-table::
   :header-rows: 1

   * - code
     - name
     - cause
   * - 1
     - window invalid
     - the selected window entry has its valid bit at 0
   * - 2
     - window permission
     - a read to a window without its read enable, or a write without its write enable
   * - 3
     - translation failed
     - the owning domain answered the Translation Request with an unsuccessful completion
   * - 4
     - translation permission
     - a read without R, a write without W, an execute request without X, or a privileged request
       without the privileged bit in the translation

Translation
-----------

Each direction has a register ``SHIFT`` (S, 12 to 47). The window index is address bits
``[S+9:S]``; address bits above ``S+9`` are not used. The window entry gives the target domain,
requester ID, PASID and a remote I/O virtual page (IOVA bits 56:12, 45 bits). The IOVA page is the
entry's page ORed with address bits ``[S-1:12]`` placed at page bits ``[S-13:0]``. Software keeps the
entry's page aligned to the window size, so the OR is a concatenation.

The translation key is requester ID, PASID, PASID valid and IOVA page (82 bits), all from the window.
A key that is in the translation cache is a hit, and the header leaves translated with the cached
result. Otherwise the header waits for the owning domain's Translation Completion, in order behind
every earlier header of its direction.

Window entry
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 0
     - valid
   * - 1
     - read enable
   * - 2
     - write enable
   * - 10:3
     - target domain
   * - 26:11
     - requester ID
   * - 46:27
     - PASID
   * - 47
     - PASID valid
   * - 92:48
     - remote IOVA page (IOVA bits 56:12)
   * - 127:93
     - reserved, written as 0 and read back as written

ATS messages
------------

Every ``*_ats_tx_msg`` and ``*_ats_rx_msg`` is 128 bits with the message type in bits 3:0. Fields not
listed are 0 on transmit and ignored on receive.

.. list-table::
   :header-rows: 1

   * - type
     - message
     - port
     - fields
   * - 1
     - Translation Request
     - tx
     - tag [13:4], requester ID [29:14], PASID [49:30], PASID valid [50], IOVA page [95:51]
   * - 2
     - Translation Completion
     - rx
     - tag [13:4], success [14], translated page [54:15] (physical address bits 51:12),
       R [55], W [56], X [57], privileged [58], N [59]
   * - 3
     - Invalidation Request
     - rx
     - ITag [8:4], global [9], requester ID [29:14], PASID [49:30], PASID valid [50], IOVA page [95:51]
   * - 4
     - Invalidation Completion
     - tx
     - ITag [8:4], requester ID [29:14] (copied from the request)

The tag of a Translation Request is ``{epoch[3:0], entry[5:0]}``: the pending-translation table
(PTT) entry that waits for it and the request epoch. The owning domain returns the tag unchanged in
its completion. A completion is matched to its entry by the whole tag.

A single-page Invalidation Request (global 0) invalidates the translation whose key equals its
requester ID, PASID, PASID valid and IOVA page. A global one (global 1) invalidates every translation
of the direction. The ITag is 5 bits, so the owning domain has at most 32 invalidations outstanding.

Dropped messages
~~~~~~~~~~~~~~~~

These received messages are taken from the port, have no other effect, and count in ``ATS_DROPS``:

- a message of a type other than 2 or 3;
- a Translation Completion whose tag names no entry that waits for a completion, which includes a
  completion to a request sent before a core reset (other epoch) and a second completion to one
  request (a completion that a stale entry discards before requesting again is not counted);
- an Invalidation Request whose ITag is still outstanding (taken, and its Invalidation Completion
  not presented on ``*_ats_tx`` by the cycle after this request is taken).

A request epoch advances by one each time a core reset's scrub completes. It is not cleared by the
reset. A completion to a request made 16 completed scrubs earlier can therefore match a new
request again, so the owning domain must answer a Translation Request within 2.7 us (16 scrubs take
at least 16 x 256 cycles of 666.7 ps, 2.73 us), or not across more than 15 core resets. The epoch
powers up unknown, so a four-state simulation starts it from a random two-state value.

Port rules
~~~~~~~~~~

- A message is received in the cycle after its transfer, from a register at the port. The
  invalidation compare and the completion's update of the PTT act in that cycle.
- ``*_ats_rx_ready`` is 1 while the direction is running, except while four Invalidation Requests
  are held (the queue and the port register). That queue drains by cache work alone and never waits
  on headers or completions, so the port is held for a bounded time: a single-page invalidation
  leaves the queue when its read slot reaches W3, a global one at its last clear.
- Invalidation Completions take priority over Translation Requests on ``*_ats_tx``, and Translation
  Requests leave at most one every three cycles.
- Translation Requests and Invalidation Completions share ``*_ats_tx``. Their order is free except
  as the invalidation rules below require.
- Translation Completions may arrive in any order.

Registers
---------

The register port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with
``reg_write``, ``reg_addr`` and ``reg_wdata`` and holds them until ``reg_ack`` is 1. ``reg_rdata``
and ``reg_err`` are valid while ``reg_ack`` is 1. The host then lowers ``reg_req``, and the block
lowers ``reg_ack``. The host raises ``reg_req`` again only after ``reg_ack`` has fallen. An access
takes about 6 ``reg_clk`` cycles with a host that answers in one cycle, since it crosses into
``clk`` and back. ``reg_rdata`` is 0 on the acknowledge of a write. Accesses are done one at a time,
in order.

Addresses are byte addresses of 32-bit registers. ``reg_err`` is 1, with ``reg_rdata`` 0 and no
effect, for an address that is not listed, an address with bits 1:0 not 0, a write to a read-only
register, a read of a write-only register, a ``SHIFT`` value outside 12 to 47, and a write to
``MBIST_START`` while ``mbist_mode`` is 0. Fields not listed read 0 and are ignored on write.
Every register is cleared by a core reset unless stated.

While ``mbist_mode`` is 0, an access waits until the core is ready (reset and scrub done), so
``STATUS[0]`` reads 1 whenever it can be read. While ``mbist_mode`` is 1, an access waits only for
the end of a core reset, and a window commit or load is acknowledged without error and changes
neither the table nor the holding register, since the memory test owns the macros.

Global registers
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x4E544231
   * - 0x0004
     - ``STATUS``
     - RO
     - [0] ready (core reset and scrub done; in memory test mode, reset done), [1] ``mbist_mode``, [2] h2f invalidation queue full,
       [3] f2h invalidation queue full
   * - 0x0008
     - ``PARAMS``
     - RO
     - [6:0] PTT entries per direction, [15:8] stall queue entries per direction
   * - 0x0300
     - ``MBIST_START``
     - WO
     - [7:0] start controller n (0 to 3 h2f, 4 to 7 f2h), only while ``mbist_mode`` is 1
   * - 0x0304
     - ``MBIST_STATUS``
     - RO
     - [7:0] done per controller, [15:8] fail per controller
   * - 0x0308
     - ``MBIST_DONE_LO``
     - RO
     - done of macros 31 to 0
   * - 0x030C
     - ``MBIST_DONE_HI``
     - RO
     - [13:0] done of macros 45 to 32
   * - 0x0310
     - ``MBIST_FAIL_LO``
     - RO
     - fail of macros 31 to 0
   * - 0x0314
     - ``MBIST_FAIL_HI``
     - RO
     - [13:0] fail of macros 45 to 32

Direction registers
~~~~~~~~~~~~~~~~~~~

h2f at base 0x0100, f2h at base 0x0200.

.. list-table::
   :header-rows: 1

   * - offset
     - name
     - access
     - fields
   * - 0x00
     - ``SHIFT``
     - RW
     - [5:0] S, 12 after reset; the range check reads bits 5:0 alone
   * - 0x04
     - ``WIN_INDEX``
     - RW
     - [9:0] window entry for the next commit or load
   * - 0x08
     - ``WIN_LOAD``
     - WO
     - writing any value reads entry ``WIN_INDEX`` into the holding register; the ack follows the read
   * - 0x10, 0x14, 0x18, 0x1C
     - ``WIN_DATA0`` to ``WIN_DATA3``
     - RW
     - write: words 0 to 3 (entry bits 31:0 to 127:96) of the staging register; writing
       ``WIN_DATA3`` commits all 128 bits to entry ``WIN_INDEX``, and the ack follows the macro
       write. Read: words of the holding register
   * - 0x20
     - ``CNT_ACCEPTED``
     - RO
     - headers accepted
   * - 0x24
     - ``CNT_HITS``
     - RO
     - headers that hit the translation cache
   * - 0x28
     - ``CNT_MISSES``
     - RO
     - headers that missed the cache and waited for a completion. A header with a window error
       (code 1 or 2) looks nothing up and counts in neither ``CNT_HITS`` nor ``CNT_MISSES``
   * - 0x2C
     - ``CNT_ERRORS``
     - RO
     - headers that left with the error bit
   * - 0x30
     - ``CNT_INVALIDATIONS``
     - RO
     - Invalidation Completions sent
   * - 0x34
     - ``ATS_DROPS``
     - RO
     - received ATS messages dropped
   * - 0x38
     - ``OCCUPANCY``
     - RO
     - [6:0] PTT entries in use, [23:16] headers in the stall queue, waiting or not: its 128
       entries, the reads in flight and the four-entry head buffer (together at most four), and the
       head stage, at most 133. A waiting header and the headers behind it take at most 132
   * - 0x3C
     - ``CTRL``
     - RW
     - [0] ``FILL_OFF``: no Translation Completion is written into the direction's translation
       cache (below), 0 after reset. New in release 1.4

Counters are 32 bits and wrap.

``CTRL`` exists from release 1.4 on. In release 1.3 (``make RELEASE=1.3``), which does not list
offset 0x3C, an access to 0x013C or 0x023C answers with ``reg_err``. Every other address keeps
its decode and its error outcome in both releases.

Memory test numbering
~~~~~~~~~~~~~~~~~~~~~

Macro n of direction d (0 h2f, 1 f2h) is bit ``23*d + n`` of the done and fail registers.

.. list-table::
   :header-rows: 1

   * - n
     - macro
     - controller (group)
   * - 0 to 3
     - window table 0 to 3 (256x128)
     - ``4*d + 0`` (win)
   * - 4 to 7
     - tag of ways 0 to 3 (256x64)
     - ``4*d + 1`` (way_lo)
   * - 8 to 11
     - data of ways 0 to 3 (256x64)
     - ``4*d + 1`` (way_lo)
   * - 12 to 15
     - tag of ways 4 to 7 (256x64)
     - ``4*d + 2`` (way_hi)
   * - 16 to 19
     - data of ways 4 to 7 (256x64)
     - ``4*d + 2`` (way_hi)
   * - 20 to 22
     - stall queue 0 to 2 (128x64 two-port)
     - ``4*d + 3`` (queue)

A controller runs March C- over all macros of its group at once: write 0 up; read 0 and write 1 up;
read 1 and write 0 up; read 0 and write 1 down; read 1 and write 0 down; read 0. Data is all zeros
or all ones. Its done bits are set when it finishes and its fail bits when any read differs. A start
clears the done and fail bits of its own group only, and a core reset clears them all.
``mbist_done`` is 1 when all eight controllers are done and ``mbist_fail`` is 1 when any macro
failed; both are registered, one cycle after the controllers, and are 0 while ``mbist_mode`` is 0.

The test sequence is: ``rst_n`` low, ``mbist_mode`` 1, ``rst_n`` high, write ``MBIST_START``, wait
for ``mbist_done`` or poll ``MBIST_STATUS``, read the results while ``mbist_mode`` is still 1, then
``rst_n`` low, ``mbist_mode`` 0, ``rst_n`` high. That last reset scrubs the tables, since the test
leaves patterns in them. While ``mbist_mode`` is 1 every header and ATS port is not ready and no
scrub runs.

Normal operation
----------------

- Each direction accepts one header a cycle and presents a hit 7 cycles after acceptance, with no
  contention. Every accepted header leaves exactly once, and each direction keeps strict order.
- A miss sends one Translation Request for its key, unless a request for that key is already
  pending, in which case it waits for that one. Every header that waits on a request is translated
  with its completion, or leaves with error code 3 if it failed.
- ``*_rx_ready`` is held low for one cycle for each cache or window slot: a fill, each of the two
  slots of a single-page invalidation, each of the 256 of a global one, a window commit and a
  window load. It is also low while the stall queue or PTT could not take every header in flight,
  during a core reset and its scrub, and while ``mbist_mode`` is 1. ``*_tx_valid`` never waits on
  ``*_rx_valid``.
- Fills take their slots one at a time, in entry order, at most one every 8 cycles.

Invalidation
~~~~~~~~~~~~

- An Invalidation Request takes effect in the PTT in the cycle in which it is received: every pending
  entry with its key (every entry, if global) is marked stale. A completion received later for a
  stale entry that has no result yet is discarded and the entry requests again, so its waiters get
  the new translation. A stale entry that already holds its result gives that result to the
  headers waiting on it, takes no new header and sends no new request.
- In the cache, the invalidation reads the set and then clears every matching way.
- Its Invalidation Completion is sent no earlier than the cycle in which the last header that read
  the cache before the clear leaves the block, and no stale entry still waits for a completion (any stale entry, which is
  slightly more than needed). Invalidation Completions leave in the order of their requests.
- A header that reads the cache after the clear misses, and gets a translation requested after the
  invalidation.
- Until the Invalidation Completion, headers to the page may leave with the old or the new
  translation, in any order.

Fills off (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~

``CTRL.FILL_OFF`` lets system software run one direction without cached translations, so that
every header that does not hit takes the ATS path, for example while a fault in the translation
cache or in invalidation handling is isolated, without new base layers. The other direction is not
affected.

While ``FILL_OFF`` is 1, no Translation Completion is written into that direction's translation
cache:

- Every header that waits on a request is still translated with its completion, or leaves with
  error code 3 if it failed.
- A later header to the same page misses. It merges into the PTT entry that holds the page while
  there is one, and otherwise sends a new Translation Request. As at ``FILL_OFF`` 0, an entry is
  held while a header that waits on it is still in the stall queue, and is released a few cycles
  after the last one has left the queue and the fill slot has passed. A header that reaches the
  PTT around that time may merge or request again. Such a header counts in ``CNT_MISSES`` and never
  in ``CNT_HITS``.
- Translations already in the cache keep hitting until an invalidation clears them. No way is
  replaced, since nothing is written.
- The fill still takes its slot and the entry is released when it would have been, so the cycle
  timing is the same at either value. At ``FILL_OFF`` 0 the block behaves as it would without
  the register.

The cost is one Translation Request and one round trip for every visit to a page whose entry has
been released, with every later header of the direction held behind it in order. Headers that
reach a page while its entry is still held merge and cost nothing, so a stream that keeps a few
pages' entries occupied runs as fast at either value. A stream that comes back to each page only
after its entry has been released shows the whole cost, for example one that takes more pages in
turn than the direction can hold headers (132 behind a waiting header). The testbench runs such a
stream, all hits at ``FILL_OFF`` 0, and reports its throughput at both values. A stream of misses to distinct pages
costs the same at either value, since it never hits.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - two headers to one page, back to back, both missing
     - the second merges with the first's request through the bypass from T; one Translation Request
   * - a miss to a page whose request is pending
     - merges and waits; headers leave in acceptance order
   * - misses to different pages of one set, pending together
     - their fills go to different ways: an invalid way the lookup saw, else the first way at or
       after a free-running counter that no fill to the set has taken since the miss, with each fill
       to the set taking its way out of the others' choices. More than eight such misses can share a
       way
   * - a header and a fill of its page
     - a header that reads the cache before the fill's slot misses and merges into the entry; one
       that reads it after hits
   * - a fill and a header that matched its entry, around the entry's release
     - the entry is released only when its last waiter has left, its fill has passed T, and no match
       registered at C3 refers to it; the header always gets its own page's translation
   * - an Invalidation Request and a completion of the same page, in either order
     - a completion received after the invalidation is discarded and requested again. One received
       before it is either filled and then cleared, or not filled, since a fill whose entry is stale
       one cycle before W3 is dropped and an invalidation compared later takes its read slot after
       the fill. After the Invalidation Completion the outcome is the same: the old translation is
       gone
   * - an Invalidation Request and an entry whose Translation Request has not been sent
     - the entry is marked stale unless it was allocated at that edge. Its completion is discarded
       and it requests again, so its waiters get a translation requested after the invalidation
   * - a fill of another page of the set between an invalidation's read and its clear
     - a fill into a way that the read matched is cleared with it, and its page misses and is
       requested again
   * - an invalidation and headers in flight
     - headers that read the cache before the clear may leave with the old translation, and the
       Invalidation Completion follows them; headers that read after the clear miss
   * - an invalidation of a pending entry that holds its result
     - its waiters leave with that result before the Invalidation Completion; later headers allocate a
       new entry
   * - a failed completion
     - nothing is cached; every waiter leaves with error code 3; the entry leaves the merge search,
       so a later header to the page requests again; the entry is released when its last waiter has
       left
   * - a completion with an unknown tag, another epoch, or for an entry that already has its result
     - dropped and counted
   * - an Invalidation Request with an outstanding ITag
     - dropped and counted; no completion is sent for it
   * - a window commit and headers
     - headers accepted before the commit's slot use the old entry, headers accepted after it the new
       one; every header accepted after ``reg_ack`` uses the new entry
   * - a ``SHIFT`` write and headers
     - the order is free for headers in the pipeline when the write is made, and each of them uses
       the old value or the new one, whole; headers accepted after ``reg_ack`` use the new value
   * - a ``CTRL`` write and fills in flight (release 1.4)
     - which value a fill obeys is free while the write is in progress; every fill whose slot comes
       after ``reg_ack`` obeys the new value, which includes the fill of every completion received
       after ``reg_ack``. The waiters of each completion are translated with it either way
   * - an invalidation while ``FILL_OFF`` is 1
     - the same as at ``FILL_OFF`` 0 (Invalidation above), since the cache clear and the stale
       marks do not depend on it. A page cached before ``FILL_OFF`` rose misses once its clear is
       done, and is not cached again while ``FILL_OFF`` stays 1
   * - ``FILL_OFF`` set with cached entries of the page
     - the cached entries keep hitting until an invalidation clears them
   * - ``FILL_OFF`` cleared after misses to the page
     - the page is not cached, since those completions were not written. Its next miss after its
       entry is released requests again, and that completion fills as usual. Cached entries are not
       touched by either write
   * - ``MBIST_START`` for a controller that is running
     - the controller starts March C- again from its first element and clears its group's done and
       fail bits; compares of reads made before the start are dropped
   * - a window load and a commit to the same entry
     - register accesses are done one at a time, in order
   * - a register access during a core reset or its scrub
     - the access waits and is done when the core is ready
   * - a full PTT or stall queue
     - ``*_rx_ready`` is low until an entry frees; no header is accepted that could not be held

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - what it does alone
   * - ``rst_n``
     - 8 ``clk`` cycles
     - clears both pipelines, the PTTs, stall queues, invalidation queues and trackers, the counters,
       the direction registers and the memory test results; then scrubs the windows and cache tags in
       256 cycles (every window entry and tag word is written with 0; no scrub runs while
       ``mbist_mode`` is 1). Every
       header and ATS port is not ready (``*_rx_ready`` 0, ``*_tx_valid`` 0) from the cycle after
       ``rst_n`` falls until the scrub ends. The request epoch advances when the scrub ends.
       Invalidations that the block had taken and not completed are void: no completion is sent
       for them, and the owning domain reuses their ITags only as the integration notes say. A register
       access waits for the end of the scrub. An access whose ``reg_ack`` rises more than 4.5
       ``reg_clk`` cycles after ``rst_n`` falls is made again after the scrub, so a write takes
       effect after the reset and a read returns the value after it. One acknowledged earlier was
       made before the reset, and a read returns the value from before it. A write acknowledged
       within 4.5 ``reg_clk`` cycles after ``rst_n`` falls may also be made again after the scrub.
       The register port is not reset.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles
     - returns the register port to idle with ``reg_ack`` 0, and takes no request while it is 0. The
       host holds ``reg_req`` at 0 while ``reg_rst_n`` is 0. An access already passed to the core is
       completed there and its answer is dropped. The core keeps running, and the next request is
       taken once the core has finished the earlier one.

Both lengths cover the two-flop reset synchronizers and a pending register handshake. Both resets
may be asserted at any time, alone or together, and are released in any order.
