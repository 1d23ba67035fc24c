Bench assertions
================

The tile's implementation SDC gives paths from ``scan_en`` and ``test_mode``
a setup multicycle of eight core cycles (hold seven), so that placement does
not size the scan-enable tree for the core clock. It holds only while each
change of the two pins is followed by at least eight quiet ``clk`` cycles,
which a tester's shift clock of 10 ns gives (8 x 1.1765 ns = 9.41 ns). The
bench (``tb/abe_tb.sv``) asserts this on the top's pins at every ``clk`` edge
of every run. In function mode both pins stay at 0, and the signed-off modes
hold them by case analysis, so the multicycle is used only by the flow.

The assertion was seen to fail on a bad input: a scratch copy of the bench
that raised ``scan_en`` for 3.6 ns at 200 ns failed all twelve runs
(``scripts/run_bench.sh``, commit 146e20d with the assertion added)::

    [204.000 ns] %Error: abe_tb.sv:130: Assertion failed in abe_tb: scan_en or test_mode changed 2 clk cycles after their last change

The unchanged bench passes all twelve runs with the assertion in place.
