Lanyard-NTB design review
=========================

The plan was reviewed against the requirements before any RTL was written, by readers who had no
part in it. They worked concrete cases through it and reported only faults they could show. A
second reading of the plan added five cases (R2-1 to R2-5). The clock gates of the stall queue
regfiles and the grid changes made at RTL freeze had a review of their own (R3-1 to R3-5), and so
had the area recovery of release 1.1 before its work began (AR-1 to AR-5), and the power recovery
of release 1.2, the memory clock gates, before its work began (PR-1 to PR-4), and release 1.3's
spare cells, decap fill and port setup recovery (ER-1 to ER-10), and release 1.4's metal-only
change, the ``CTRL`` register with ``FILL_OFF`` made from spares (EC-1 to EC-13). Each row gives the
failing case, its severity, the fix now in the plan or the interface specification, and the test or run that covers
it. Bench tests are runs of the testbench (``+test=NAME``) and the case label inside that run.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A PTT entry is released at its fill's write. A header that registered a match on it one
       cycle earlier merges into it at T after a miss to another page has taken it, and leaves with
       that page's translation or never leaves.
     - serious
     - An entry is released only when its last waiter has left and its fill has passed T.
     - bench ``misses``, case ``fill_vs_free``
   * - DR-02
     - An Invalidation Request for a pending page is received one cycle before the page's
       completion. The fill is written after the invalidation's read, and after the Invalidation
       Completion a header hits the old translation.
     - serious
     - The PTT stale compare is made in the receive cycle; cache slots are granted in receive
       order; a fill whose entry is stale at C1 is dropped.
     - bench ``invalidation``, case ``inval_then_completion`` (offsets 0 to 10)
   * - DR-03
     - Failed completions never release their entries, and after ``PTT_ENTRIES`` of them ingress
       stays not ready.
     - serious
     - A failed completion is not cached, and its entry is released when its last waiter has left.
     - bench ``errors``, case ``failed_flood``
   * - DR-04
     - Eight misses to one set on a cold cache all fill way 0.
     - minor
     - Each PTT entry keeps its candidate way vector, and every fill to the set removes its way. The
       fix covered a cold set only: once the invalid ways were taken, every fill fell back to one
       counter way. From release 1.5 each entry also keeps the ways still open to it, and a fill
       without a candidate takes the first open way at or after the counter.
     - bench ``misses``, case ``one_set_eight_ways``; release 1.5's bench ``control``, cases
       ``full_set with N ways valid`` (N from 0 to 8), ``full_set with 8 ways valid, completions
       N cycles apart`` (N 9 and 10) and ``full_set, the last fill by each entry`` (each of the 26
       entries as the last of eight fills to a full set, at eight release times)
   * - DR-05
     - A 32-bit register write to one word of a window entry rewrites all 128 bits.
     - minor
     - 128-bit staging register committed on the last word; whole-entry holding register for reads.
     - bench ``registers``, case ``window_word_writes``
   * - DR-06
     - A long miss, invalidations every 64 cycles, a small tracker and queue: the receive port
       blocks the completion that would release the queue.
     - serious
     - Completions are always taken; invalidations wait only for cache work; a 32-entry ITag
       tracker holds their completions.
     - bench ``invalidation``, case ``long_miss_40_invalidations``
   * - DR-07
     - A core reset alone with tag 0 outstanding; a late completion fills a new page with the old
       translation, and a dropped invalidation leaves a stale way.
     - serious
     - A core reset clears the tables and scrubs every window and cache valid bit; request tags
       carry an epoch that the reset advances; open invalidations are void.
     - bench ``core_reset``, case ``core_reset_outstanding``
   * - DR-08
     - ``mbist_mode`` rises with headers in flight and in the stall queue.
     - serious
     - The test modes are straps that change only under ``rst_n``; the reset that ends a test
       scrubs the tables.
     - bench ``bist``, the full test sequence followed by traffic
   * - DR-09
     - The macros' 50 ps hold at every corner, with the macro clock late, misses by 40 to 75 ps at
       4,336 macro inputs.
     - serious
     - Macro clock pins are clocked about 50 ps before the registers that drive them.
     - placed and routed timing at FF in every mode (runs/)
   * - DR-10
     - The queue head path, from the macro output through the PTT result select to the output
       register, misses the 30 ps macro slack.
     - serious
     - A flop buffer at the queue head, with the read address advancing on space in it.
     - placed and routed timing at SS (runs/) and bench ``misses``, case ``drain_full_queue``
   * - DR-11
     - The shift constraints hold ``scan_en`` at 1, so no gated register is timed and the chains get
       no hold repair.
     - serious
     - The flow's constraints hold only ``scan_mode`` and leave ``scan_en`` free.
     - sign-off timing in ``shift`` at FF after routing (runs/)
   * - DR-12
     - Turning the north row by 180 degrees gives MX and R180, which an R0 or MY rule forbids.
     - minor
     - Macros may be R0, MY, MX or R180, never turned by 90 degrees.
     - the floorplan check in CI, and placed timing of f2h read paths against h2f
   * - R2-1
     - An entry with a failed completion loses its last waiter in the cycle in which another
       header's match on it registers at C3. The entry is released and the header merges into a
       free or reused entry.
     - serious
     - An entry is released only when no match registered at C3 or travelling to T refers to it,
       and leaves the search in the cycle in which it is released.
     - bench ``misses``, case ``failed_release_vs_merge``
   * - R2-2
     - An entry that holds its result is marked stale. A later header merges into it and leaves
       with the invalidated translation, or the entry requests again and is released with a
       request outstanding.
     - serious
     - A stale entry that holds its result serves only its present waiters, leaves the merge
       search and requests nothing more.
     - bench ``invalidation``, case ``stale_with_result``
   * - R2-3
     - A two-entry head buffer with a four-cycle turnaround drains an occupied queue at half a
       header a cycle.
     - serious
     - Four entries, with reads in flight counted against the space.
     - bench ``workload``, hit rate with the stall queue occupied
   * - R2-4
     - The shift constraints at sign-off hold ``scan_en`` at 1, so a hold miss between gated scan
       flops shows in no mode.
     - serious
     - The sign-off ``shift`` constraints hold ``scan_mode`` at 1 and leave ``scan_en`` free.
     - sign-off timing in ``shift`` at FF after routing (runs/)
   * - R2-5
     - A 2-bit epoch recurs after three short core resets, well inside one ATS round trip, and a
       late completion translates another page.
     - serious
     - A 4-bit epoch that advances only when a scrub completes, and a stated bound on the answer
       time of the owning domain.
     - bench ``core_reset``, case ``epoch_wrap``
   * - R3-1
     - The block's M7 straps are 1.088 um wide. The kit allows at most 0.64 um on M7, and all 46
       straps break that rule.
     - serious
     - M7 straps of 0.544 um, the kit's widest, with the feed points moved to them.
     - sign-off ``drc`` (rule M7.W.2 failed in r07)
   * - R3-2
     - The static drop passes only while the stall queue is idle. With both regfile ports clocked
       every cycle, as in a burst of misses, each regfile takes 8.1 mW again, and with legal M7
       straps the drop at the queue reaches about 3.7% on VSS.
     - moderate
     - The grid over the stall queues: three M7 pairs over each queue column in place of one,
       and six M5 pairs 1.08 um wide over each queue regfile (plan, Floorplan, Power). The drop is
       signed off over the busiest window (the miss burst); the figures are in the README.
     - sign-off ``ir`` over the miss burst of bench ``workload``, in which every regfile writes
       and reads in about 96% of the cycles (``make bench`` fails below 90%)
   * - R3-3
     - The queue grid's single VDD strap at the east column's pin edge is never drawn, so the
       plan and the script describe a strap that does not exist.
     - minor
     - The strap is dropped from the script and the plan. The M5 blockage alone keeps M5 off the
       pin edge, and every supply stripe has three M4 to M5 vias.
     - the flow's router check (no marker) and sign-off ``grid``
   * - R3-4
     - The feed points hold for one placement of the chip's M8 straps, which the integration notes
       did not state, nor the block's share of the 3% drop.
     - minor
     - The integration notes give the M8 straps' positions and the block's share, 2.5%.
     - review of the integration notes
   * - R3-5
     - A stopped read port holds its last word, where the macro model gave X on every idle edge, so
       a capture one cycle late is no longer seen by X: about 1,960 of 6,928 headers still come
       out right.
     - moderate
     - A bench assertion that every capture of the queue's head buffer follows a read edge of each
       regfile.
     - ``make bench``, every run (the queue capture check), among the own checks in CI
   * - AR-1
     - At 72,000 um2 the core is about 69,670 um2, and the frozen design fills about 73% of it,
       where the specification sets 66% at RTL freeze and the floorplan check allows 66 +/- 3%.
     - serious
     - Release 1.0's outline met the 66% at freeze. Release 1.1 recovers area above it for die
       cost: its outline file states 73.3%, the floorplan check takes that figure for that
       release, and the README shows both.
     - the floorplan check on release 1.1's placed layout (own checks of run r15); the README's
       table
   * - AR-2
     - Twelve 16.72 um columns take 200.64 um, so with channels of at least 5.0 um (5.04 um in
       whole M4 tracks) this arrangement cannot go below 71,894 um2, and 72,000 um2 leaves
       channels of 5.04 um against release 1.0's 6.96 um.
     - serious
     - The channels of release 1.0 were measured first (scripts/channel_use.tcl): the only
       vertical layer held inside a channel, M3, carries at most 139 wires, 5.0 um of tracks. The
       M5 and M7 wires beside them may cross the macros. The derivation is in the plan
       (Floorplan).
     - channel use of r12 and of release 1.1's layout, and the router's result on it (runs r13,
       r14)
   * - AR-3
     - A goal of 72,000 um2 in the sign-off configuration, or a shared flow change, while main's
       default build is still release 1.0's, makes main's ``make signoff`` fail or moves its figures.
     - serious
     - Every change of release 1.1 stays behind ``OUTLINE=1.1`` (flow/outline_1.1.tcl and the
       sign-off part signoff/outline_1.1.toml) until its outline signs off. One commit then makes it
       the default.
     - release 1.0's layout rebuilt at the default after the change, with the same final DEF
       (run r13), and the release run of 1.1 (r15)
   * - AR-4
     - The 216 feed points of each rail belong to a 322.65 um tall die. At about 305.9 um the VSS
       row at y = 320 falls outside, and about 175 VSS points are left for the same 363 mW in a
       smaller die.
     - serious
     - The feed points are generated from each outline's own layout (make feed-points, checked by
       make handoff). For release 1.1 the chip's M8 straps stand every 25.6 um, VDD at
       y = 8 + 25.6k and VSS at y = 20.8 + 25.6k, twelve rows of each rail placed from the drop's
       hot spots (integration notes). At 36 um, eight rows a rail, the drop reached 2.53% on VSS.
     - sign-off ``ir`` at the miss burst on release 1.1's layout (runs r13, r14, r15)
   * - AR-5
     - The port groups are centred on the halves of the band. On a 133 um band about 86 of the 162
       ``fab_rx`` pins face the h2f stall queue column, on the way to the worst setup path
       (``u_f2h.u_ingress.a_header``).
     - minor
     - Each ingress group is centred on the part of its edge that no stall queue column faces
       (flow/floorplan.tcl, ``ingress_beside_queue``).
     - final timing at SS of the ingress paths (the five worst setup paths in run r15's record);
       the pin map
   * - PR-1
     - The tag memories are written by single-page clears, global clears and the reset scrub as well
       as by fills, with write data 0 unless a fill, and the window scrub writes zeros through the
       same register. A write data register that loads only on fills and register writes would
       leave cleared ways valid and scrub stale words.
     - serious
     - Each wrapper's address register loads whenever the memory is accessed, and its write data
       register whenever it is written (``func_ce & func_we``, or ``bist_ce & bist_we`` in the
       memory test), whatever writes it.
     - the bench's invalidation, core_reset, registers and bist runs on the gated form (r16 and the
       release run r17), the reset X check (``make xcheck``), sign-off ``equiv`` and ``rtl`` on the
       final netlist (r17)
   * - PR-2
     - A pending row makes ``make signoff`` end SIGNOFF OPEN and ``--release`` fail, so a missed
       power goal or a mutant survivor listed as pending would leave the job unable to cut a
       release.
     - serious
     - The power goal (at most 335 mW) was added with the commit that made the gates the default,
       after layout r16 had met it. The mutant that survives within the bars is written in the
       README's open items with the test that would catch it, and has no pending row.
     - the release run r17; the mutant check's table (r17)
   * - PR-3
     - A memory's clock pin is 42 or 84 um from the nearest row, inside a channel under placement
       blockage, so a gate cannot stand at the pin, and the clock tree script corrected only the
       mean lead. Every cache and window memory read takes the gate's delay at SS.
     - serious
     - Each gate is placed at the foot of its column in line with the pin, with nothing between
       gate and pin; the delay cells set the least lead over the macro clock pins (30 ps at FF on
       global routes) in place of the mean, with up to 16 cells; the flow writes the lead at FF
       and the read slack at SS of every macro clock pin at the tree, after routing and on the
       final layout.
     - the per-memory clock reports of r16 and r17, the macro slack and hold margin checks, sign-off
       ``slack`` (r17)
   * - PR-4
     - The window enable (``scrub | index[9:8] == m``) is not qualified by an accepted header or a
       register access, so window memory 0 of each direction is enabled in every burst cycle and,
       with no traffic, the memory that the stale index selects stays clocked.
     - serious
     - The enable is qualified by a header accepted at A (``token_a[TOKEN_HEADER]``), a register
       access at A or the scrub.
     - the power check's instance table and each window memory's enabled share over the burst and
       the whole workload (r16: window memory 0 enabled in 55.4% of the whole workload's cycles,
       against 100% in release 1.1)
   * - ER-1
     - A spare flop's clock pin is tied, so it has no arrival and the timer gives a figure above
       1e29. With every register clock pin in the flow's flop list, one spare makes the core mean at
       the test clock mux loop about 4e24 ps, the loop never settles, and the latency, skew and
       port spread figures are meaningless.
     - serious
     - Every flop list of the flow leaves the spares out by their prefix (``spare_``). The first
       trial with spares kept release 1.2's tree and was held to its mux offset, latency and skew
       before the port setup item was judged.
     - the clock figures at the tree and the final layout; the first trial in r18
   * - ER-2
     - The hand-off constraint check fails on every line of ``check_setup -no_clock``, which lists
       the tied clock pins, and the scan description writer takes every SDFH cell as a scan flop
       and stops on flops on no chain, so the hand-off and CI's scan shift fail.
     - serious
     - The constraint check counts constant register clock pins apart and still fails on an
       unconnected one (bad input ``handoff_sdc_open_clock``); the scan writer, the scan shift's
       flop list, the scan check and the shift scan input check leave the prefix out; the
       integration notes give the number of spare flops that the chip's unclocked register check
       will list.
     - ``make handoff`` and the scan shift simulation; the fault ``handoff_sdc_open_clock``
   * - ER-3
     - Fill after detailed routing, and around the ECO stage's own routing, leaves the decap cells'
       inner M1 unseen by the router, so the sign-off routing check and LVS find spacing faults
       and shorts.
     - serious
     - Decap and fill go in after the last detailed placement and ahead of detailed routing, in the
       route and ECO stages alike.
     - sign-off ``routing``, ``lvs`` and ``drc`` on the layout with decap (r19)
   * - ER-4
     - The nearest leaf to a spare flop may lie behind one of the clock gates (the register block's
       capture, staging and holding registers, each PTT entry's registers), where a new control
       bit would be clocked only while that gate is open.
     - serious
     - A used spare flop takes its clock from the nearest leaf with no gate between it and the
       clock port, or from a leaf of the gate whose enable the change needs; the inventory gives
       each cluster's nearest free-running leaf and its distance, which bounds the cluster pitch.
     - the spare inventory in the integration notes; the plan (Metal-only changes)
   * - ER-5
     - The kit's fill list names the fillers ahead of the decap cells.
     - minor
     - The flow's fill list holds the decap cells first, widest first, then the fillers.
     - none needed
   * - ER-6
     - The reset X check reads only the RTL, so it says nothing of the spares in the netlist.
     - minor
     - The netlist simulations and the scan shift simulation run with the spares in the netlist.
     - sign-off ``gatesim``; the scan shift simulation (r19)
   * - ER-7
     - Decap cells have no Liberty view and the netlist leaves them out, so the power check does
       not see them, and their leakage is not measured.
     - minor
     - The integration notes say that the decap cells' leakage and capacitance are not judged.
       The spare and tie cells are in the netlist, and the power check's instance table gives
       their power.
     - the power check's instance table (r19)
   * - ER-8
     - The DRC draw favours windows with more signal wires, so further draws mostly repeat the
       dense windows and reach the sparse rows, where most decap cells stand, least.
     - minor
     - The union of the draws' windows is counted from their own files, and its share and the
       bias are stated.
     - the DRC draws' record (r19)
   * - ER-9
     - The tree-only trial of run r16 removed 51 of the 179 extra leaf buffers and the eighth
       level, with the skew still at 29 ps, so it does not show that the gates' place plays no part.
     - minor
     - The gates' place explains part at most; the cause was looked for on release 1.2's placed
       layout with the tree builder's settings one at a time.
     - the port setup item's record (r18)
   * - ER-10
     - The spare kinds had no hold cell, while hold at FF binds and a used spare flop sits on
       another leaf than its data source.
     - minor
     - Each cluster holds two HB1xp67 and two HB3xp67.
     - the spare inventory
   * - EC-1
     - The used spare flops keep SE and SI tied, so once they count as registers the own scan checks find
       an unchained scan flop and a constant SI, the scan description stops, and the fill enable's
       cone loses capture coverage.
     - serious
     - Each used spare flop is stitched into a chain by metal (SE on the far flop's ``scan_en`` branch, SI
       and QN between two neighbouring chain flops, the chain's inversion recorded), chains 1,626 to
       1,628 flops, hold at FF on the new links kept above the ECO margin with the clusters' HB1.
       Unused spares are found by their tied clock pin, not by name.
     - the own scan and shift SI checks and the scan shift simulation on the ECO layout, the scan
       description written from it (r21)
   * - EC-2
     - With only the RTL in ``eco/``, the new tests would change ``tb/`` in place, so CI's ``lock`` fails,
       and after a lock update the ``CTRL`` test errs on release 1.3's RTL.
     - serious
     - The RTL change and every test change are one patch, ``patches/release_1.4.patch``, applied to
       copies in ``build/src`` (release 1.5's patch after it); the release's configuration names them
       through its design description; ``rtl/``, ``tb/`` and ``design.json`` stay release 1.3's.
     - CI at every landing; release 1.4's bench on the patched copies (r21), release 1.5's (r23)
   * - EC-3
     - ``make handoff`` compares the layout's spare inventory with one committed file, which can match only
       one release.
     - serious
     - One inventory a release, chosen by ``RELEASE`` as the feed points are by ``OUTLINE``:
       ``doc/spare_inventory_1.3.rst`` and ``doc/spare_inventory_1.5.rst``, and release 1.4's in
       ``eco/``.
     - ``make handoff`` of each release
   * - EC-4
     - The fill condition lies on the paths into the cache memory wrappers' registers, which the macro
       slack check does not time.
     - minor
     - The run record gives those endpoints' worst setup at SS beside the release before
       (``scripts/fill_paths.tcl``).
     - release 1.4's and release 1.5's run records (r21, r23)
   * - EC-5
     - A throughput figure for misses to distinct pages is the same at either ``FILL_OFF``, since such a
       stream never hits.
     - minor
     - A stream that revisits a small set of pages runs at both values, each with a FIGURE.
     - bench ``control``, its revisiting stream
   * - EC-6
     - The surviving control mutant (the window memory's memory-test write-data load enable inverted) had
       no defined better test, and the sign-off bench sees the ports only.
     - minor
     - A memory test whose data changes in the first write cycle, a controller started again during a March
       element, seen at the ports.
     - bench ``bist_restart``; release 1.4's mutants (r21)
   * - EC-7
     - Each spare has one tie cell on all its inputs, not one for each input, so using one input cuts a
       shared tie net.
     - minor
     - The used inputs are cut from the tie net, the unused stay on it, and the tie net is routed again.
     - sign-off ``routing``, ``lvs``, ``frozen`` (r21)
   * - EC-8
     - M1 wiring was allowed to change while the plan allowed V1 to M7, and nothing proved the kept layers
       unchanged.
     - minor
     - ``[frozen] layers`` lists V0, V7, M8, V8 and M9. M1 keeps every wire but gains the VIA12 landings of
       the changed pins, which the plan states with its reason.
     - sign-off ``frozen`` (r21)
   * - EC-9
     - White-box checks bound into the RTL hierarchy cannot run on the ECO netlist.
     - minor
     - Each check runs where it ran for release 1.3: white-box checks on the RTL, the rest on RTL and
       netlist.
     - release 1.4's bench and ``gatesim`` (r21)
   * - EC-10
     - The own checks read ``rtl/``, ``build/flow/final.def`` and its SPEF at fixed paths, so under release
       1.4 they would judge release 1.3.
     - minor
     - They follow ``RELEASE``: in release 1.4 the patched RTL and the ECO layout, from release 1.5 the
       patched RTL and the flow's layout.
     - the own checks of release 1.4's ``make signoff`` (r21)
   * - EC-11
     - A new address needs a 16-bit decode and a change of the error logic, beyond the plan's field-bit
       case.
     - minor
     - The plan's table gains the case; release 1.4 took 15 gates and a flop for the decode, 2 for the
       error answer and 5 for the read data, from clusters c15, c16, c20 and c21 by the register
       block.
     - the spare list of release 1.4's run record (r21)
   * - EC-12
     - A gate on the cache's fill input sits on ``fill_write``, whose fan-out reaches the macro input
       paths; an OR at the stale condition is one gate off that fan-out but also drops the PTT's
       way-candidate update.
     - minor
     - The fill is dropped as a stale one at the D of ``fill_stale``, where the path had more than 90 ps;
       the entry's release follows ``fill_consume`` either way (plan, Cache fills off).
     - bench ``control``; release 1.4's timing (r21)
   * - EC-13
     - The sign-off DRC samples 149 of 744 windows, favouring dense ones, so the changed wires' windows may
       go unchecked.
     - minor
     - The run record says which windows with changed wires the sign-off draw and further draws reached;
       the ``routing`` check covers the technology LEF's rules on every wire.
     - release 1.4's run record (r21)
