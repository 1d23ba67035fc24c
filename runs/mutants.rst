Mutant survivors
================

``signoff`` draws its mutants in the RTL of each level and counts one as caught
when a run of the bench fails or hangs. Each survivor of the tile's draw
(instance ``dut.g_tile[0].u_tile``) was traced through the RTL to the top's
outputs. One was caught by a stronger case, and the other four change no output
under any input that the interface allows.

Tile
----

Run ``signoff run signoff/abe_tile.toml --only bench,mutants -j 4`` on the
RTL of commit 5dabb5b, with the bench of commit 146e20d:

=================  ========  ==========  ========
bench              caught    equivalent  survived
=================  ========  ==========  ========
before 146e20d     45        2           5
146e20d            46        2           4
=================  ========  ==========  ========

The draw's bars are 26 of 30 over all modules and 14 of 20 in control logic.
The run reached 29 of 30 and 17 of 20.

Survivor 107 (``abe_dot_lane.sv`` line 91, ``|b[6:0]`` stuck at 0 in the NaN
test of the gradient lane's b operand) read a NaN in V as a number with
exponent 255. The special case had no NaN in V where it meets dO in dot lane 0
of tile 0. Its third chunk now puts NaN in V on three keys, in even columns,
with row 0 otherwise finite, and the mutant fails the run::

    BENCH FAIL: special: 10 errors, the first: output beat 1280 of 1920 (case special,
    chunk 2 block 0 dQ row 0 elements 0 to 7) mismatch: element 0 expected 7fc00000, actual 6fab5b00

The remaining survivors:

=========  ===============================  ===========================================
survivor   mutant                           why no output can change
=========  ===============================  ===========================================
7          reset value of ``feed_count``    ``feed_count`` keeps its reset value only
           in ring 6 is 2 instead of 0      while ``feed_run`` is low, and then the
           (``abe_ring.sv`` line 230)       feed register's clock gate opens only on
                                            ``tree_load``. In that cycle ``feed_data``
                                            takes slice 0 of ``read_data`` by priority,
                                            not ``capture[feed_slice]``, and
                                            ``tree_load`` sets the count to 1. The reset
                                            value is therefore never read in function
                                            mode (``scan_en`` and ``test_mode`` low).
=========  ===============================  ===========================================

Survivor 7 is not observable in function mode, by the argument above, which
was made by reading ``abe_ring.sv``. As evidence beside it, a scratch
simulation outside the repository compared every output of the unmutated and
the mutated top over all twelve bench runs and over a sweep of 48 runs that
release the core reset at different cycles: the outputs were identical
throughout. In test mode the gate is open every cycle, so the reset value
does reach ``feed_data``; the bench does not run the core in test mode, and
the scan shift simulation overwrites the count by shifting. A weakness found
while reading it: with the count at its reset value of 0 and the gate held
open in test mode, ``feed_slice`` is 3 and the feed register reads
``capture[255:192]``, past the 192 bits of the capture register. It happens
only in test mode, where the value is not used, and it is listed in
``signoff/pending`` as a lint-level weakness of the ring.
