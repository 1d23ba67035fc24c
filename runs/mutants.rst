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
12         test enable stuck at 0 on the    The gate's SE input is ``scan_en`` or
           clock gate of dQ word 18         ``test_mode``, and both are 0 in function
                                            mode (held by ``[[inserted]]``). The mutant
                                            differs from the cell only while a test
                                            enable is high.
94, 103    ``nan | a_infinite`` stuck at 0  The product register then loads the
           (and lane 1's ``nan`` stuck at   mantissa product in place of zero, but the
           0) in the gradient lane's        same edge sets ``product_nan`` or the
           zeroing condition (line 102)     infinity flags, which travel with the value
                                            and make the tail replace it with NaN or an
                                            infinity. Every key starts with the
                                            accumulator and the sticky flags cleared.
95         reset lost on ``valid`` of the   A legal core reset lasts at least three
           score lane (line 29)             ``hclk`` periods, so at least six ``clk``
                                            edges, and ``dot`` is forced low from the
                                            first, so the unreset shift register empties
                                            within five edges. A shorter reset lets a
                                            false valid through, but each register it
                                            touches is cleared by the next key or
                                            rewritten before the first update cycle.
=========  ===============================  ===========================================

For 94, 103 and 95 the claim was also tried in scratch simulations outside the
bench: NaN and infinite dO in both lanes of tile 0 for 94 and 103, and core
resets of 1, 2, 3, 4 and 7 cycles with the score lane full for 95. The
mutated register changed, while the tile's return bus and every top output
matched the unmutated design cycle by cycle. These are simulations of chosen
inputs, not proofs.

Top
---

Run ``signoff run signoff/abe_top.toml --only bench,mutants -j 4`` on the
same RTL. Two survivors are now caught, and three change no output under any
legal input:

=============  =========================  ==========================
draw           before                     after
=============  =========================  ==========================
all            28 caught, 1 equivalent,   same
               survivors 12 and 22
control        17 caught, survivors 92,   19 caught, survivor 92
               97 and 99
=============  =========================  ==========================

Survivor 99 (``abe_dot_lane.sv`` line 90, ``|a[6:0]`` inverted in the NaN test
of the score lane's a operand in tile 5) takes an infinite q for a NaN. A
fourth chunk of the special case puts -inf and +inf in q[36] of row 5, which
tile 5 holds, against a positive k[36] on every key::

    output beat 1960 of 2560 (case special, chunk 3 block 0 dQ row 5 elements 0 to 7)
    mismatch: element 0 expected 00000000, actual 7fc00000

Survivor 97 (``abe_sequencer.sv`` line 128, ``update_start`` stuck at 1 in the
hold of the schedule) freezes the schedule as soon as the dQ slot at the
allocation pointer is busy, in the middle of key 2's update phase instead of
at key 3's start. It changes timing only. The backpressure run now adds a
workload job with ``out_ready`` held low for 55 cycles at the first dQ beat of
each block, and checks that row loads stay within 2,150 cycles of each other::

    row loads of blocks 1 and 2 are 2166 cycles apart after 55-cycle out_ready holds, more than 2150

The design keeps 2,138 cycles a block for holds of up to 75 cycles, and the
mutant exceeds 2,150 from 40 cycles. The 55-cycle bound rests on the dQ
read-out rate of this RTL, which the specification does not state.

=========  ===============================  ===========================================
survivor   mutant                           why no output can change
=========  ===============================  ===========================================
12         ``delay_last[LAST_DELAY]`` reads The changed bit is the last flag of the
           index 0 in the tree adder        index-0 token. The accumulator reads
           (line 124)                       ``sum_last`` only with a write, and a write
                                            needs the index-3 token. Tree commands come
                                            every four cycles, so tokens never overlap.
22         the in-stream's look-ahead       ``row_ahead[3]`` is read only with three
           reads position 1 for 3           rows reserved, which fill positions 0 to 2,
           (line 148)                       so position 1 is always a row. The two
                                            differ only when position 3 is a K/V beat,
                                            which follows row 65 of a chunk's last
                                            block, and taking that row ends the phase.
92         ``dot_load`` of the K/V buffer   ``dot_read`` is reset too, so the only
           keeps loading in reset           change is one extra load of the key and
           (line 160)                       value words during reset. Every later use
                                            of them follows a load of its own.
=========  ===============================  ===========================================

For 12, 22 and 92 a scratch simulation outside the bench hashed every output
in every ``clk`` and ``hclk`` cycle of all twelve runs, and swept a core reset
over 64 cycles of the compute phase. The mutated designs matched the
unmutated one throughout. This is evidence for the reasoning, not a proof.
The tile's draw gave the same result as before with the new cases (46 caught,
survivors 12, 94, 95 and 103).
