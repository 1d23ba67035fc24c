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
           (``abe_ring.sv`` line 228)       feed register's clock gate opens only on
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

Top
---

Run mutants-r11, ``signoff run signoff/abe_top.toml --only mutants`` at
commit ea26949, drew its mutants over every module of the top, the tiles
included:

=========  ======  ==========  ========  =======  =====
draw       caught  equivalent  survived  reached  bar
=========  ======  ==========  ========  =======  =====
all        27      1           3         90 %     85 %
control    20      0           0         100 %    70 %
=========  ======  ==========  ========  =======  =====

Survivor 7 of this draw is the reset value of ``feed_count`` in ring 6, in the
table above. Survivors 12 and 22 change no output under any input that the
interface allows, so the bench was left as it is:

=========  ===============================  ===========================================
survivor   mutant                           why no output can change
=========  ===============================  ===========================================
12         ``load_last`` reads              The mutated read is selected only while
           ``delay_last[0]`` instead of     ``delay_valid[2]`` is high, and then the
           ``delay_last[2]``                token has index 0. The last flag reaches an
           (``abe_tree_adder.sv`` line      output only through ``written_valid``, which
           124, address bit 1 inverted)     rises only after a token of index 3.
22         bit 1 of ``read_next + 3``       ``row_ahead[3]`` is read only in the row
           stuck at 0 in ``row_ahead[3]``,  phase with three rows in flight. Entry
           so entry ``read_next + 1`` is    ``read_next + 1`` is then one of those
           read in place of                 rows, and entry ``read_next + 3`` is the
           ``read_next + 3`` when           block's next row, so both flags are 0.
           ``read_next`` is 0 or 3
           (``abe_in_stream.sv`` line 148)
=========  ===============================  ===========================================

Survivor 12 changes the read at line 124 of ``abe_tree_adder.sv`` from address
``LAST_DELAY`` = 2 (line 72) to 0, so ``load_last`` takes the command's last
flag of one cycle ago instead of three. That term is selected only while
``delay_valid[2]`` is high, and in the same cycle ``load_index`` is 0 (line
120). Tokens 1 to 3 of a word take ``expand_last``, which line 109 loads
through its own read at address 2. The flag travels with its token through
``last`` (lines 164 to 177) to ``sum_last`` (line 207), whose only load is the
accumulator (``abe_top.sv`` line 511). There it reaches ``request_report``
(``abe_accumulator.sv`` lines 154 and 227), and ``request_report`` is used
only in ``written_valid <= write & write_report`` (line 279). At ``LANES`` = 2,
(3 + 3) mod 4 is 2, so ``WRITE_STAGE`` is 0 (line 37) and ``write`` and
``write_report`` are ``write_request`` and ``request_report`` themselves (lines
267 and 269). Both are loaded from the same token, and ``write_request`` rises
only after a token of index 3 (``word_done``, lines 214 and 221). The flag of a
token of index 0 is therefore never read. The argument holds for every input,
test mode included.

Survivor 22 acts on ``row_ahead[3]`` (``abe_in_stream.sv`` line 148 with k =
3). For ``read_next`` of 0 or 3 the mutated index is ``read_next + 1``, and for
1 or 2 it is unchanged. The only load of ``row_ahead`` is ``take_row``
(``abe_sequencer.sv`` line 140), which reads bit ``reserved`` in
``PHASE_ROWS`` alone. Bit 3 is read when rows were taken in each of the last
three cycles and none of them has been popped, because ``reserved`` counts
``issue_row``, ``row_delay_2`` and ``row_delay_3`` (lines 139 to 150) and the
pop of a row is ``row_load`` in ``abe_kv_buffer.sv`` (line 177), in the cycle
of ``row_delay_3``. ``row_ahead`` is registered from the next state (lines 141
to 151 of ``abe_in_stream.sv``), so when it is read it describes the present
head and count. A K/V beat pops only with ``head_kv`` high
(``abe_kv_buffer.sv`` line 72), which cannot happen while a taken row is at the
head, so the three rows in flight are the entries at ``read_next`` to
``read_next + 2``. Entry ``read_next + 1`` is one of them, and the mutant
gives ``count > 3``. The sequencer has taken ``row`` rows of the block, at most
65 in ``PHASE_ROWS`` (lines 168 to 175), and the three in flight are rows
``row - 3`` to ``row - 1``. Entry ``read_next + 3``, when present, is the next
beat of the stream, which is row ``row`` of the same block, because every
block has 66 row beats and the K/V flag of an entry is set by the port's
framing (lines 48 to 82 and 106 to 109), not by the data. The unmutated design
gives ``count > 3`` as well.

The argument for survivor 22 needs ``scan_en`` and ``test_mode`` low, as the
interface requires in function. With ``test_mode`` high the framing gate (line
41) and the entry gates (line 99) are open in every cycle, so the entry flags
no longer follow the transfers. That case was not simulated.

As evidence, a scratch simulation outside the repository ran the unchanged
bench around two copies of the top on the same inputs: the unmutated RTL,
which drove the bench, and the draw's own mutated netlist with one mutant
selected. Every output of the top was compared 10 ps after each edge of
``clk`` and ``hclk``. Besides the twelve bench runs, it ran stalls with seeds
3 to 18, chunks with seeds 1, 2 and 4 to 17 and core_reset with seeds 2 to 17.
A scratch copy of the bench added the workload case under heavy and light
random stalls and the special case under heavy stalls, with seeds 1 to 8 each.
Every run ended in BENCH PASS. Control mutant 90 (``row_ahead[reserved]``
stuck at 0) differed in 1,879 samples of the smoke run and 25,020 of the
backpressure run, so the comparison does see a change.

=========  ====  ==========  ==========  ==================================
mutant     runs  clk cycles  mismatches  mutated logic exercised
=========  ====  ==========  ==========  ==================================
12         84    801,035     0           ``load_last`` changed in 23
                                         cycles, and ``last[0]`` of the
                                         two designs differed in 23
22         84    801,035     0           ``row_ahead`` differed in 235
                                         cycles, none of them read at bit
                                         3 in the row phase. Bit 3 was read
                                         with ``read_next`` at 0 or 3 and a
                                         full buffer in 4,497 cycles
=========  ====  ==========  ==========  ==================================

Lines from the backpressure run with survivor 22 selected, the second one
wrapped::

    BENCH PASS
    COMPARE mutant 22: 62307 samples over 21187 clk cycles, 0 output mismatches;
    delay_last read differs 1, last[0] differs 0; row_ahead differs 16, of them
    read at bit 3 0; bit 3 read through the mutated index 220

The draw's own repeat of each survivor (``mutants/runs/12.log.cmd`` and
``22.log.cmd``, the backpressure run) ends in BENCH PASS, and so do all twelve
bench runs with either mutant on the draw's build. Neither survivor was given
to a formal tool beyond the draw's own proofs, which left both undecided, so
the verdict rests on the argument above and the simulation.
