Runs
====

Setup slack is at SS and hold slack at FF. Slacks before routing use estimated wires. Area is the
standard cell area without the macros (35,393 um2). Router violations are the markers that the
router left; sign-off DRC counts the rule faults that the sign-off command found in the GDS, where
it ran. Each run that decided something has a record beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - router violations
     - sign-off DRC
     - cells, area (um2)
   * - r01
     - 9f846f0
     - synthesis, 64 PTT entries
     - -264.5 (estimate)
     - -54,579
     - 
     - 
     - 
     - 
     - 133,910, 19,912
   * - r02
     - d2e01a1
     - placement, 26 entries
     - -30.6
     - -138
     - +24.3 (ideal clocks)
     - 0
     - 
     - 
     - 81,975, 15,382 with taps
   * - r03
     - 294a401
     - placement
     - -26.1
     - -41.5
     - +16.0 (ideal clocks)
     - 0
     - 
     - 
     - 82,810 synthesized
   * - r04
     - 1ebb774
     - GDS
     - +11.0
     - 0
     - +7.7
     - 0
     - 0
     - 
     - 98,144, 16,326
   * - r05
     - 1ebb774 layout
     - whole sign-off
     - +3.1
     - 0
     - +7.6
     - 0
     - 0
     - 0
     - 98,144, 16,326
   * - r06
     - 837bfc9
     - GDS
     - +3.1
     - 0
     - +7.2
     - 0
     - 0
     - 
     - 100,299, 16,743
   * - r07
     - f216bb6
     - whole sign-off, RTL freeze
     - +16.9
     - 0
     - +6.5
     - 0
     - 0
     - 44 (M7 width)
     - 97,858, 16,524
   * - r08
     - bcb6da6
     - stopped in sign-off
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r09
     - f8a18d6
     - whole sign-off, SIGNOFF PASS
     - +19.5
     - 0
     - +4.8 (+0.3 in shift)
     - 0
     - 0
     - 0
     - 98,730, 16,725
   * - r10
     - 3f805ba
     - GDS, trial (flow figures)
     - +12.2
     - 0
     - +13.1 in every mode
     - 0
     - 0
     - 
     - 101,768
   * - r11
     - 6d4eeb9
     - whole sign-off, SIGNOFF PASS
     - +12.9
     - 0
     - +13.0 in every mode
     - 0
     - 0
     - 0
     - 101,768, 16,842
   * - r12
     - 89f6f95 (release 1.0)
     - release: whole sign-off and ``--release``, SIGNOFF PASS
     - +12.9
     - 0
     - +13.0 in every mode
     - 0
     - 0
     - 0
     - 101,768, 16,842
   * - r13
     - f4c973c
     - release 1.1's outline (71,990 um2), five layouts; c signed off as a trial (record and VSS
       drop 2.53% over the 2.5% share), hand-off model check failed at SS
     - +6.7 (c, sign-off)
     - 0
     - +13.3 in every mode (c, sign-off)
     - 0
     - 1 (a, b), 0 (c, d, d4)
     - 0 (c)
     - 95,257, 16,171 (c)
   * - r14
     - 1d5b1b2
     - release 1.1's layout f: GDS, hand-off model checks, own checks, power and drop
     - +26.9 (flow)
     - 0
     - +14.1 (flow)
     - 0
     - 0
     - 
     - 94,479
   * - r15
     - b110950 (release 1.1)
     - release: whole sign-off and ``--release``, SIGNOFF PASS, die 71,990 um2
     - +29.4
     - 0
     - +10.0 (+13.6 in shift)
     - 0
     - 0
     - 0
     - 94,479, 16,139
   * - r16
     - 145848d, ee6843f
     - release 1.2's memory clock gates, layouts a to d: a judged at the tree, b stopped at
       placement, c and d routed with sign-off slack, power and drop and the hand-off checks
     - +5.8 (c), +16.7 (d)
     - 0
     - +11.7 (c), +13.8 (d)
     - 0
     - 0 (c, d)
     - 
     - 98,331, 16,571 (c); 100,313, 16,918 (d)
   * - r17
     - ee6843f (release 1.2)
     - release: whole sign-off and ``--release``, SIGNOFF PASS, 331.6 mW in the burst
     - +16.7
     - 0
     - +13.8 in every mode
     - 0
     - 0
     - 0
     - 100,313, 16,918
   * - r18
     - e0e59aa to 47caf47
     - release 1.3's base layers: the clock tree trials on release 1.2's placement, the first trial
       with spares, the candidate with spares, decap and SLVT trees (whole sign-off: hold margin
       9.6 ps in the own check, faults)
     - +27.6 (candidate, sign-off)
     - 0
     - +11.6 (candidate, sign-off)
     - 0
     - 0
     - 0
     - 101,085, 16,920 (candidate)
   * - r19
     - 860f615 (release 1.3)
     - release: whole sign-off and ``--release``, SIGNOFF PASS, spare cells and decap fill, ten
       further DRC draws
     - +25.8
     - 0
     - +13.0 (+12.3 in shift)
     - 0
     - 0
     - 0
     - 101,650, 16,954
   * - r20
     - a787bf9 to a705bf3
     - release 1.4's change mapped onto spares on r19's database, six trials; the candidate's whole
       sign-off: 29 checks passed, frozen, equiv and rtl among them, faults (one fault's netlist not
       copied) and record (new figures) failed
     - +25.8 (new endpoints +37.2)
     - 0
     - +12.9 (new endpoints +16.3)
     - 
     - 0
     - 0
     - 101,650, 16,954
   * - r21
     - 391ec8d (release 1.4)
     - release: whole sign-off and ``--release``, SIGNOFF PASS, frozen passing, DRC draws on the
       changed wires' windows
     - +25.8
     - 0
     - +13.2 (+12.9 in shift)
     - 
     - 0
     - 0
     - 101,650, 16,954

   * - r22
     - 5583153 to ed95ebb
     - release 1.5's first layouts, three trials (release 1.4's RTL as a layout, a stop at the clock
       tree, the kept layout) and a trial release run: SIGNOFF PASS, one hand-off model check
       failed, three own checks failed on a make race
     - +13.1 (sign-off +2.7)
     - 0
     - +16.1 (sign-off +15.6)
     - 0
     - 0
     - 0
     - 106,356, 17,434
   * - r23
     - 14c0549 (release 1.5)
     - release: whole sign-off and ``--release``
     - +13.1 (sign-off +2.7)
     - 0
     - +16.1 (sign-off +15.6)
     - 0
     - 0
     - 0
     - 106,356, 17,434
   * - r24
     - 300d75b
     - the test command on a fresh clone: 20 steps passed (release 1.5's layout of r23)
     - +13.1
     - 0
     - +16.1
     - 0
     - 0
     - 
     - 106,356, 17,434
   * - r25
     - 023b956
     - ``make signoff`` on a fresh clone, exit 0: SIGNOFF PASS, every hand-off check passed with the
       models taken input by input (release 1.5's layout of r23)
     - +13.1
     - 0
     - +16.1
     - 0
     - 0
     - 
     - 106,356, 17,434

``layout.png`` is release 1.5's ``build/flow/final.png`` of r23, reduced three times by
``scripts/shrink_picture.py``. ``signoff.csv`` holds the figures that r23 recorded with
``--record``, against which the sign-off command's ``record`` check compares later runs.
