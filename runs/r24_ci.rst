r24: the test command on a fresh clone
======================================

The test command of the README (``.ci/run``, then ``scripts/check_all.sh``) on a fresh clone of
commit 300d75b with an empty ``HOME`` and ``build/`` made by the command itself: 20 steps passed,
none failed, 1,628 s (27 minutes). Release 1.5's design, RTL and layout are those of r23; the commit
changes only how CI compiles the bench.

Why: CI on commit b39f962 stopped the own bench at its 20-minute limit while the C++ compiler was
still building the model. Release 1.5's bench puts its tests in one coroutine of about 137,000
lines, and at -O1 its build and runs took 24 minutes 45 s alone on this machine (r23's own bench
took 19 minutes). At -O0 for the model and -O1 for Verilator's runtime they took 5 minutes 14 s
alone and 336 s in CI; the runs themselves take about four times longer than at -O1 (the control
run 70 s against 12 s).

The final DEF has r23's sha256 (``599500644a42...``). Step times of the run::

    sources      pass  start     0 s  ran     0 s
    place        pass  start     2 s  ran    34 s
    flow         pass  start    36 s  ran   801 s
    early        pass  start    36 s  ran  1012 s
    equiv        pass  start   838 s  ran    25 s
    function     pass  start     0 s  ran   246 s
    mutants      pass  start   247 s  ran   599 s
    function_1.5 pass  start   247 s  ran   470 s
    mutants_1.5  pass  start   846 s  ran   782 s
    bench        pass  start     2 s  ran   336 s
    xcheck       pass  start     2 s  ran     1 s
    scanshift    pass  start   838 s  ran    23 s
    floorplan    pass  start    36 s  ran    52 s
    scan         pass  start   838 s  ran    16 s
    macro_slack  pass  start   838 s  ran   242 s
    shift_si     pass  start   838 s  ran   137 s
    hold_func    pass  start   838 s  ran   177 s
    hold_bist    pass  start   838 s  ran   197 s
    hold_shift   pass  start   838 s  ran   147 s
    slvt         pass  start   838 s  ran     3 s
    total 1628 s
    20 passed, 0 failed
