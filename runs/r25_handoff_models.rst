r25: the hand-off timing models taken input by input
====================================================

``make signoff`` (without ``RECORD``) on a fresh clone of commit 023b956, with ``build/`` linked to
an empty folder and the lock beside it: exit status 0 in 7,424 s (124 minutes). The final DEF has
r23's sha256 (``599500644a42...``), so the layout is release 1.5's of r23; only the timing models
of the hand-off are written differently.

Why: on commit ad3bcb9, ``make handoff`` and ``make signoff`` exited with 2 because the SS model
check failed on pessimism (hold at ``host_ats_tx_ready``, falling, 17.6 ps against the bound of
15.0 ps). The port's inverted copy drives inputs A2 and A3 of one OA331 (``_147875_``). The router,
which writes the models, times inputs of one gate on one net as switching together by default,
and so takes 13.1 to 14.4 ps off that gate's rising arc at SS; the open timer that the check and
sign-off use takes the inputs one by one. The model session now has the router take them one by
one too (tools/README.rst, Timing models).

What ran, in order:

1. The flow from synthesis to GDS, 13 minutes, to r23's final DEF.
2. The hand-off views and their checks. Every check passed: the abstract, both timing models, the
   constraints of func, shift and bist at SS and FF, the scan and memory test descriptions, the pin
   map, the feed points and the spare inventory. The model checks (hand-off logs
   ``check_model_SS.log`` and ``check_model_FF.log``)::

       SS PASS model_setup: most optimistic +3.2 ps at host_rx_hdr[79] rise (at most 6.0), most pessimistic -7.2 ps at host_ats_rx_msg[15] rise (at least -15.0)
       SS PASS model_hold: most optimistic +5.8 ps at reg_wdata[15] fall (at most 6.0), most pessimistic -3.8 ps at host_rx_hdr[79] rise (at least -15.0)
       SS PASS model_latency: largest difference +3.4 ps at clk latest (at most 6.0 either way)
       FF PASS model_setup: most optimistic +3.0 ps at host_rx_hdr[79] fall (at most 6.0), most pessimistic -4.0 ps at reg_wdata[15] fall (at least -15.0)
       FF PASS model_hold: most optimistic +3.9 ps at reg_wdata[15] fall (at most 6.0), most pessimistic -3.4 ps at host_rx_hdr[51] rise (at least -15.0)
       FF PASS model_latency: largest difference +3.2 ps at clk latest (at most 6.0 either way)

   The tables of both corners are in the hand-off timing record (runs/handoff_timing.rst, Release
   1.5 with the present models), with the models of ad3bcb9 on the same layout beside them.
3. The sign-off command, SIGNOFF PASS, 30 checks passed (frozen, antenna, rebuilt and levels had
   nothing to judge), ``record`` 30 of 30 against ``runs/signoff.csv``::

       PASS  slack        63 of 63 items passed, 1356 s
       PASS  sdc          30 of 30 items passed, 3801 s
       PASS  drc          3 of 3 items passed, 3956 s
       PASS  goals        10 of 10 items passed, 0 s
       PASS  faults       20 of 20 items passed, 989 s
       PASS  record       30 of 30 items passed, 0 s
       SIGNOFF PASS lanyard_ntb: 30 passed; not applicable: frozen, antenna, rebuilt, levels

4. The own checks, 11 of 11 passed in 326 s: the bench, the reset X check, the scan shift (26,454
   flops in 16 chains), floorplan (74.7%, aspect 1.300), scan chains, macro slack (93.4 ps),
   SI hold in shift (16.1 ps), the hold margin at FF (16.1 ps in func, bist and shift) and SLVT
   share (9.0%).

After the run, ``make joint-inputs`` on the same build (commit 652646f, which adds only that
target) gave ``tools/joint_inputs.txt``: 16,389 cells have two or more inputs on one switching net;
under the router's two readings the falling hold of ``host_ats_tx_ready`` is 62.91 against
77.14 ps at SS and 29.14 against 36.85 ps at FF, and the block's worst setup and hold in func move
by at most 2.04 ps (setup at FF, 146.39 against 148.43 ps).

Not run: ``signoff run --release`` (the layout and everything that the sign-off command reads are
r23's, which passed it) and ``RECORD=1`` (``runs/signoff.csv`` stays r23's, and the record check
found every figure equal to it).
