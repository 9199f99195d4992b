Lanyard-NTB protocol models
===========================

The translation protocol of one direction is checked with two Murphi models before its RTL is
written. The first is a model of the ATS messages between the block and the domain that owns its
translations, with every event atomic. The second is a model of the pipeline from C1 to the egress
register, cycle by cycle, with the PTT, the stall queue, the cache slots and the invalidation
engine. The two directions are independent, so one is enough.

``make model`` builds both with rumur into ``build/model/`` and runs them with four threads. It
fails if a model reports an error, does not report "No error found", or runs past five minutes.
``make model-faults`` builds every seeded fault listed below and fails unless the model reports
it. Neither target runs in CI.

The rules that the models settle are in "Rules for the RTL" below. Where they add to the interface
specification (Lanyard-NTB interface) or the plan (Lanyard-NTB plan), the difference is listed in
"Changes to the specification".

What the models check
---------------------

Both models carry ghost values that the block never sees. The owner bumps a generation number of a
page on every mapping change, and an Invalidation Request carries the first generation that stays
valid. Every translation also carries the page that the owner translated. The checks are:

- Ownership. A header that waits, and a match registered at C3, always refer to a PTT entry of
  their own page. An entry's waiter count equals the headers that wait on it, and no entry is
  released with a waiter. A fill's entry stays allocated until the fill has passed C1.
- Data. A header leaves with its own page's translation, and never with one that a clear removed
  before the header read the cache. No cache way holds such a translation, and one page takes at
  most one way. The merge search never offers a result that a received invalidation has retired,
  and finds at most one entry per page.
- Order. No header leaves after the Invalidation Completion of the translation it carries, and
  Invalidation Completions reach the owner in the order of its requests.
- Messages. A Translation Completion of the current epoch for an entry that does not wait for one,
  an Invalidation Completion for an ITag that the owner does not have outstanding, a completion of
  an earlier use of an ITag, and a request tag reused while its completion is in flight are errors.
- Deadlock. Every accepted header leaves and every Invalidation Request is completed.

Header order within a direction is not checked as a property. Both models hold the waiting headers
in one FIFO, and the pipeline model takes the bypass to the egress register only with the queue
empty and the register free, so order holds by construction there and must be tested in the bench.

Model of the ATS messages
-------------------------

``model/ats_messages.m`` has one rule per event: a header is accepted and looks up the cache and
the PTT, the queue head leaves, an entry sends its Translation Request, the block takes a message
from its receive port, a cache slot is used (a fill, or an invalidation's read and clear together),
an Invalidation Completion is sent, a core reset runs with its scrub, and the owner changes a
mapping.

The owner answers a Translation Request at once with its mapping of that moment. The completion
then waits in the receive channel for as long as the checker likes, so any answer time is covered.
The channel keeps the PCIe order rules: an Invalidation Request may pass an earlier Translation
Completion, completions may pass each other, and nothing passes an Invalidation Request. An
Invalidation Completion reaches the owner when it is sent.

A core reset clears the block, scrubs the cache and advances the epoch in one step, since every
port is held not ready until the scrub ends. The owner is told at once. It treats its outstanding
invalidations as void and frees a void ITag when that ITag's own completion arrives, or when the
completion of an invalidation sent after the reset arrives (see "Changes to the specification").

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - pages, all in one cache set
     - 2
   * - cache ways
     - 2
   * - PTT entries
     - 2
   * - stall queue
     - 3
   * - Invalidation Request queue
     - 1
   * - ITags and tracker entries
     - 2
   * - mapping changes by the owner
     - 2
   * - core resets, epoch values
     - 1, 2
   * - receive channel
     - 4 messages

Deadlock is checked with rumur's liveness property: from every reachable state, a state with an
empty block, a free PTT and no open invalidation must be reachable. Rumur also reports any state
that has no way forward.

Model of the pipeline
---------------------

``model/ptt_pipeline.m`` fires rule ``clock`` once per edge. The state holds the C1, C2 and C3
registers, the egress register, the bypass register from T, the PTT, one cache set, the stall
queue with a flag per entry for the head buffer, the slot FIFO, the Invalidation Request queue, the
clear mask, the ITag tracker, the receive channel and the owner. Each edge decides from the
registered state and then loads every register at once:

- C2. A header reads the cache at the edge at which it enters C2. Its PTT search runs during C2 on
  the registered table, leaving out entries that are released in that cycle, and the hit and the
  match vector register at C3.
- T. A hit goes to the egress register if the stall queue is empty and the register is free, and
  is enqueued otherwise. A miss merges with its registered match, else with the entry allocated at
  the previous edge if the key is the same (bypass), else allocates a free entry.
- Egress. The header in the egress register leaves when ready is 1. The queue head moves into the
  register once it is in the head buffer and its entry holds a result, and takes the result then.
  One queue entry a cycle enters the head buffer, so an entry can move no earlier than the cycle
  after it was enqueued.
- Cache slots. Only C2 reads or writes the cache. A slot enters at C1 in place of a header. The
  clear of an invalidation waits until its read's compare has been registered.
- ATS receive. At most one message an edge: a Translation Completion always, an Invalidation
  Request while the invalidation queue has space and the tracker has an entry.
- ATS transmit. At most one message an edge, an Invalidation Completion ahead of a Translation
  Request (the interface leaves this order free). The owner answers a request at once, and the
  completion waits in the channel.

At every edge the checker chooses what enters C1 (a header to either page, a bubble, the next cache
slot, or a fill of a page outside the model, which evicts a way), the egress ready, which eligible
ATS message is taken, and the way of the free-running counter. The free choice of slot timing
covers the window stages and the register port's window slots.

.. list-table::
   :header-rows: 1

   * - item
     - size
   * - pages, all in one cache set
     - 2
   * - cache ways
     - 2
   * - PTT entries
     - 2
   * - stall queue, head buffer included
     - 3
   * - Invalidation Request queue
     - 1
   * - ITags and tracker entries
     - 2
   * - mapping changes and fills of another page, together
     - 2
   * - receive channel
     - 3 messages

Rumur's own liveness pass was far too slow at this size: after exploring 5.6 M states it proved
about 4,000 states a second with 5.4 M left. Instead, rule ``drain check`` takes every reachable
state, stops new headers and mapping changes, holds the egress ready, takes the owner's messages
as soon as the port allows, and requires the block to be empty, with every invalidation completed,
within ``DRAIN`` cycles. It restores the state afterwards, so it adds no states. The longest drain
found is 17 cycles (a bound of 16 fails at once, 17 passes), and ``DRAIN`` is 24. This is a
stronger property than rumur's liveness, since it bounds the time, and a counterexample shows the
schedule that fails.

Runs
----

Measured with four threads on the shared machine, at a load average of about 17. ``make model``
takes about five and a half minutes with the C compilation, and ``make model-faults`` about two.

.. list-table::
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
   * - ``ats_messages``
     - 6,677,238
     - 26,866,055
     - 132 to 135 s
   * - ``ptt_pipeline``
     - 7,216,243
     - 38,812,493
     - 166 to 187 s

Sizes that were tried and cut:

- The message model with three core resets and four epoch values did not finish in 30 minutes and
  took 23 GB. With one reset and two epoch values, and the owner taking messages as they are sent
  instead of from a transmit channel, it has 6.7 M states.
- The pipeline model with three pages exceeded 40 M states in 15 minutes. With two pages and a
  free number of evictions it exceeded 31 M, and with one eviction and two mapping changes it had
  31 M states and took 14 minutes. Sharing one budget of two events between mapping changes and
  evictions gives 7.2 M states and still covers two invalidations, or one invalidation and one
  eviction.

What the models leave out
-------------------------

- The window table, window errors and the error codes other than a failed translation.
- The window stages A to W3. A header and a slot enter at C1, and the free choice of slot timing
  stands for their delay and for the register port's slots.
- Global invalidations, and more than one cache set.
- The candidate way vector of DR-04. A fill takes the first invalid way, else any way.
- The sequence number given at C2. The tracker counts the headers in the block at the clear, which
  is what the sequence compare decides.
- The head buffer's three-cycle turnaround. Longer latency at the head is covered by egress
  back-pressure.
- Back-pressure on the ATS transmit port.
- Core resets in the pipeline model. They are in the message model, atomic, with two epoch values
  instead of sixteen. Fault 6 shows the recurrence that the 4-bit epoch pushes out to 16 resets.
- An owner that breaks the protocol (a duplicate ITag, a completion for a request not sent). The
  block drops such messages, as the interface specification says, but the models treat them as
  errors of the block.

Rules for the RTL
-----------------

These are the rules that both models check. ``e`` is a PTT entry.

PTT release
~~~~~~~~~~~

``e`` is released at an edge when, in the cycle before it, all of these hold on registered state:

- ``e`` holds its result, a success or a failure.
- Its registered waiter count is 0, so ``e`` is released no earlier than one cycle after its last
  waiter has moved from the head buffer into the egress register.
- Its fill, if it has one, has reached C3, whether it was written or dropped, so ``e`` is released
  no earlier than two edges after the fill's C2 edge.
- The match vector registered at C3 for a header that missed does not point at ``e``.

In that same cycle ``e`` is left out of the C2 search. Allocation at T takes only an entry that is
free at the start of the cycle.

Merge search and bypass
~~~~~~~~~~~~~~~~~~~~~~~

The C2 search compares the key with every entry that is allocated, is not stale with a result, and
is not released in this cycle. At T a header that missed merges with its registered C3 match. With
no match it merges with the entry allocated at the previous edge if the key is the same, and
otherwise it allocates. No other entry needs a bypass, since an entry allocated two edges earlier is
in the table when the header's search runs.

Stale entries
~~~~~~~~~~~~~

- At the edge at which an Invalidation Request is taken, every allocated entry with its key that is
  not already stale is marked stale. An entry without a result also records the invalidation's ITag,
  and the first mark is kept. An entry allocated at that same edge is not marked, since its request
  leaves later.
- A Translation Completion taken for a stale entry without a result is discarded: the stale bit
  and the record are cleared, and the entry sends its request again with the same tag. Its waiters
  stay.
- A stale entry that holds its result keeps it. Its waiters leave with it, including a header
  whose C3 match registered before the mark, since all of them read the cache before the clear.
  It is out of the merge search and sends nothing.
- A fill whose entry is stale while the fill is at C1 is not written. The RTL takes the mark one
  cycle before the fill reaches W3 instead. That is safe, since an invalidation marked later gets
  its read slot after the fill's slot, and its clear removes the fill.

Cache slots
~~~~~~~~~~~

Fills and invalidation reads and clears are kept in one FIFO in the order in which their ATS
messages were taken. A successful completion for an entry that is not stale adds one fill, and an
Invalidation Request adds its read and its clear. The clear takes its slot only after its read's
compare has been registered, and no later slot passes a waiting clear.

Invalidation Completion and ITag tracker
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tracker is a FIFO in receive order with one entry per ITag. Only its head may complete, when:

- Its clear has been written.
- Every header that read the cache before the clear has left the block.
- No entry without a result is still stale with this invalidation recorded.

The receive port always takes Translation Completions. It takes an Invalidation Request while the
invalidation queue has space, and that queue drains by cache slots alone.

Request tags and epoch
~~~~~~~~~~~~~~~~~~~~~~

A tag is the entry number and the epoch. A completion whose epoch is not the current one is
dropped. The message model shows that with ``N`` epoch values a completion sent before up to
``N - 1`` resets is dropped, and that after ``N`` resets its tag matches a new request (fault 6).

Ingress credits
~~~~~~~~~~~~~~~

A header is taken only when the stall queue has an entry and the PTT a free entry for it and for
every header between A and T. An entry that waits to be released counts as used.

Counterexamples and seeded faults
---------------------------------

Each row is a fault seeded with the ``FAULT`` constant of the model, which ``make model`` leaves
at 0, and ``make model-faults`` runs every row. The column "reported as" gives the first error
that ``make model-faults`` prints. The bench test for each is given as ``+test=NAME`` and case
label.

.. list-table::
   :header-rows: 1
   :widths: 8 24 38 14 16

   * - fault
     - broken rule
     - counterexample
     - reported as
     - bench test
   * - pipeline 1 (DR-01)
     - released at the fill's C2 edge, with no C3 guard and no search mask
     - The last waiter of an entry moves to the egress register. A header that missed the cache one
       cycle before the fill's write registers a match on the entry at C3. The fill is written and
       the entry is released at the edge at which the header merges. With the assertion removed the
       header waits forever on the free entry, or a miss to another page takes it.
     - released PTT entry has a waiter
     - ``misses``, ``fill_vs_free``
   * - pipeline 2 (R2-1)
     - released without the C3 guard
     - After a failed completion, the entry's last waiter moves to the egress register at edge n
       while a header's match on the entry registers at C3. The entry is released at n+1 as the
       header merges.
     - released PTT entry has a waiter
     - ``misses``, ``failed_release_vs_merge``
   * - pipeline 3 (R2-1)
     - released entry not masked in the search
     - The failed entry is released while a header to its page is at C2. The header's match
       registers at C3 on a free entry, and the header merges into it at T.
     - header merges into a released PTT entry
     - ``misses``, ``release_cycle_search``
   * - pipeline 4 (R2-2)
     - a stale entry with a result stays in the merge search
     - An entry holds page 0's result for a waiter queued behind a miss. An invalidation of page 0
       marks it and clears the cache. A header that read after the clear merges into it and leaves
       with the invalidated translation.
     - merge search holds current results (without that invariant, header leaves with a
       translation cleared before it read the cache)
     - ``invalidation``, ``stale_with_result``
   * - pipeline 5 (R2-2)
     - a stale entry without a result keeps its completion
     - The Invalidation Request passes the old completion and marks the entry. A header that read
       after the clear merges. The old completion is taken as the result and the header leaves
       with it.
     - header leaves with a translation cleared before it read the cache
     - ``invalidation``, ``inval_passes_completion``
   * - pipeline 6 (DR-02)
     - stale mark made at the clear, and a fill may take a slot while the clear waits
     - The Invalidation Request is taken just before the page's completion, and the read finds the
       set empty. The fill takes the slot ahead of the waiting clear and is written. The clear
       removes nothing and the old translation stays cached.
     - merge search holds current results (without it, cached translation is current)
     - ``invalidation``, ``inval_then_completion``
   * - pipeline 8
     - no drop at C1, and invalidation slots ahead of earlier fills
     - A completion is taken before the Invalidation Request of its page, but its fill is written
       after the clear.
     - cached translation is current
     - ``invalidation``, ``completion_then_inval``
   * - pipeline 9 (DR-03)
     - a failed entry waits for a fill that never comes
     - Failed entries are never released, so the PTT fills and the block cannot drain.
     - block does not drain
     - ``errors``, ``failed_flood``
   * - pipeline 10 (DR-06)
     - one tracker entry fewer than ITags, and the receive port held while it is full
     - A header to page 0 misses, and invalidations of page 1 and page 0 follow. The first waits for
       the header, the header's completion is behind the second in the channel, and the second
       waits for a tracker entry.
     - block does not drain
     - ``invalidation``, ``long_miss_40_invalidations``
   * - pipeline 11
     - no bypass from T
     - Two headers to one page miss back to back and allocate two entries.
     - one searchable entry per page
     - ``misses``, ``back_to_back_same_page``
   * - pipeline 12
     - Invalidation Completion sent without waiting for earlier headers
     - A header merged into an entry with the old translation before the clear leaves after the
       Invalidation Completion.
     - header leaves after the Invalidation Completion of its translation
     - ``invalidation``, ``completion_after_old_headers``
   * - messages 1 (DR-06)
     - as pipeline 10
     - The same deadlock at the message level.
     - deadlock
     - as pipeline 10
   * - messages 2 (DR-07)
     - tags without the epoch
     - A request is outstanding at a core reset. After the scrub its completion is taken as current
       by the entry it names, which is free here. Had a new request been waiting on that entry, it
       would have been filled with the old page's translation.
     - unexpected Translation Completion
     - ``core_reset``, ``core_reset_outstanding``
   * - messages 3 (DR-07)
     - no scrub at a core reset
     - An invalidation is voided by the reset and its page stays cached.
     - cached translation is current
     - ``core_reset``, ``core_reset_outstanding``
   * - messages 4 (DR-03)
     - as pipeline 9
     - Failed entries are never released and the PTT fills.
     - deadlock
     - ``errors``, ``failed_flood``
   * - messages 5 (R2-2)
     - as pipeline 4
     - A header merges into a stale entry that holds the retired result.
     - merge search holds current results
     - ``invalidation``, ``stale_with_result``
   * - messages 6
     - as many resets as epoch values
     - A request is outstanding across two resets with two epoch values. Its completion then carries
       the current epoch again and is taken by the entry it names, or a new request of that entry
       reuses the tag while the completion is in flight.
     - unexpected Translation Completion, or request tag reused while its completion is
       outstanding
     - ``core_reset``, ``epoch_wrap``
   * - messages 7
     - the owner reuses the ITags of void invalidations at once
     - An Invalidation Request is in flight at a core reset. The block takes it after the scrub and
       completes it, and the owner gets a completion for an ITag it has freed or reused.
     - unexpected Invalidation Completion
     - ``core_reset``, ``stray_invalidation_after_reset``

Every fault above was caught. Three seeded faults were not, and they are not in ``make
model-faults``:

- Pipeline 7, no drop at C1 (7.6 M states, no error). With slots in receive order a fill of an
  entry that was marked by a later invalidation comes before that invalidation's read, and the
  clear removes it. The drop only matters when slots leave receive order (fault 8).
- Pipeline 13 and messages 8, the Invalidation Completion not waiting for marked entries without a
  result (no error in either model). The discard already keeps the old completion from being used.
  The wait stays, since it also means that no completion sent before the invalidation is still
  on its way to the block when the Invalidation Completion leaves.
- Two more variants of fault 6 pass: the stale mark made at the clear with slots in strict order,
  and a fill passing the waiting clear with the mark made at receive. Each of the two parts of the
  DR-02 fix is enough alone. Both stay, and the drop at C1, since each covers a slip in the
  other.

Changes to the specification
----------------------------

- Core reset and ITags. The integration notes let the owning domain reuse the ITags of void
  invalidations at once. An Invalidation Request that is in flight at the reset is taken after the
  scrub and completed, so the owner can get a completion for an ITag that it has freed or reused
  (messages fault 7), and a reused ITag can arrive while the old one is still tracked and be
  dropped as outstanding. The owner must not reuse a void
  ITag until it has received that ITag's completion or the completion of an invalidation sent after
  the reset. Invalidation Requests and Completions keep their order, so no completion of a void
  invalidation arrives after that. The interface specification should also say that only the
  invalidations taken before the reset are void.
- PTT release. The plan and the interface specification give the conditions but not the cycle. We
  use the registered waiter count, so an entry is released one cycle after its last waiter leaves,
  and two edges after its fill's write at the earliest.
- A completion for an entry that does not wait for one never reaches the block from an owner that
  keeps the protocol. The drop in the interface specification covers only a faulty owner.
