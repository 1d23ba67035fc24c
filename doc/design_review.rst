Paros-ABE design review
=======================

The architecture plan of Paros-ABE was reviewed before any design work, by
reviewers who had no part in it and were given only the requirements and the
plan. Concrete cases were worked through the plan step by step, and only faults
that could be shown with a failing case were reported. The plan was then fixed,
and the specification follows the fixed plan. A second review of the fixed plan
found three more cases (DR-20 to DR-22).

Each result comes from a real run at commit 1b8737a: the bench runs of
``make bench``, the sign-off tool's function checks, and the placement records
in ``runs/``. Figures from placement use ideal clocks and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 16 8

   * - finding
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-1
     - The K/V buffer holds one chunk, and the next chunk's 256 K/V beats could
       enter only after the current chunk's last block. A block interval across
       a chunk boundary was then about 2,134 + 256 = 2,390 cycles, so with
       QBLOCKS = 1 every interval missed the 2,150-cycle goal.
     - serious
     - K/V beat n of the next chunk is written during the last block once word
       n has had its last read (V after the dot phase of key n/8, K after its
       update phase). The goal is a mean over a job of two or more chunks, and
       the longest interval is printed as well.
     - ``+test=workload`` against the goal ``bench_block_cycles``, and
       ``+test=chunks``
     - pass: mean and longest interval 2,138 cycles in ``+test=workload``; ``+test=chunks`` passes
   * - DR-2
     - At a chunk end the drain sent all of dK before dV while the next chunk's
       first block wrote the accumulators. The drain and the tree met on the
       single-port dV memory for about 28 cycles, and the tree overwrote the dV
       of key 0 about 60 cycles after the drain read it, or before the drain
       read it at all when ``out_ready`` stalled.
     - serious
     - The drain goes key by key, eight dK beats and then eight dV beats. The
       tree's first-block write of key j waits until the drain has read key j,
       and the tree wins a port conflict.
     - ``+test=backpressure``, with ``out_ready`` low for 1,000 cycles or more
       across a chunk end and dK and dV compared bit for bit
     - pass
   * - DR-3
     - Sending dQ row by row through a tile's two read ports took 256
       cycles, while the next block's first update rewrites dQ about 115 cycles
       after the block ends. Under output back-pressure nothing held the update
       back, and unread dQ was overwritten.
     - serious
     - At block end every tile sends its dQ over the return bus at once into
       eight free words of its own ring, and the rings are read out in turn.
       The next block's first update waits for the staging, and the staging
       waits until the previous block's dQ has left.
     - ``+test=backpressure``, with long stalls at block ends and dQ compared
       bit for bit, and ``+test=workload`` for the cycles added
     - pass
   * - DR-4
     - At ``LANES`` = 4 a 16-cycle update phase wrote a ring word every cycle
       while the tree read one every two cycles, 24 accesses in 16 cycles on a
       single-port memory. Widening every port with ``LANES`` also made the dQ
       file four-read and four-write, where the requirements ask for two of
       each.
     - serious
     - ``LANES`` widens only the dot phase and the tree. The update side, the
       128-bit return bus and the dQ file stay at two elements a cycle (one at
       ``LANES`` = 1), and at ``LANES`` = 4 ring writes and tree reads
       alternate every cycle.
     - the resource table of the specification, ``+test=workload`` at the
       built ``LANES``, and elaboration at ``LANES`` 1, 2 and 4 in CI
     - pass: both levels elaborate at 1, 2 and 4 (``make lint``); the workload holds the cadence at 2
   * - DR-5
     - The fabric judged START and configuration writes by a BUSY that reached
       ``hclk`` 5 to 7.5 ns later. A SCALE write right after START changed
       SCALE while the core copied it, a second START was accepted, a START just
       after ``rst_n`` fell was lost with OKAY, and BUSY and DONE could be read
       torn.
     - serious
     - A busy flag in the ``hclk`` domain is set by the START write and follows
       the core once the core acknowledges. The START data phase waits for the
       acknowledgement or for CORE_IN_RESET, which has its own ``hclk``
       synchronizer from ``rst_n``. STATUS crosses as one word qualified by a
       change toggle.
     - ``+test=ahb`` (START then each configuration write, START then START,
       STATUS read every cycle across a job's end) and ``+test=core_stopped``
       (START as ``rst_n`` falls, and while it is low with ``clk`` stopped)
     - pass
   * - DR-6
     - With ``hresetn`` passed through a two-flop synchronizer, the fabric side
       stayed in reset for two ``hclk`` edges after AHB-Lite had released it. A
       transfer in the first cycle after reset ended with OKAY and was lost.
     - serious
     - ``hresetn`` is synchronous to ``hclk`` as AHB-Lite defines it, is used
       directly as a synchronous reset, and has the 1.1 ns AHB-Lite input
       budget.
     - ``+test=fabric_reset``, with a write and a read in the first ``hclk``
       cycle after ``hresetn`` rises, in mid-traffic
     - pass
   * - DR-7
     - START was accepted with QBLOCKS = 0 or CHUNKS = 0. The sequencer then
       counted down from zero through the plan's 32-bit count, 2^32 - 1
       blocks, or drained accumulators that no block had written.
     - serious
     - Both registers reset to 1, and a START with either at zero gets ERROR
       and starts nothing.
     - ``+test=ahb``, with START at each zero count and then a normal job
     - pass
   * - DR-8
     - The rings stood in mirrored pairs with their pin edges facing one common
       channel of 15 to 20 µm. That put 1,042 pins on every M4 track from both
       sides, and 420 to 635 µm² of flops and hold buffers per pair into 702 to
       936 µm² of channel.
     - serious
     - All eight rings stand in one row across the south band, each with a
       channel of about 20 µm of its own, and no two pin edges face each other.
       The memory clocks are 20 to 40 ps early to save hold buffers.
     - the floorplan check in CI (pin edges, channel widths), and global-route
       overflow around the rings in the first routed top, recorded in
       ``runs/``
     - open: the floorplan check passes on the placed top; the placement's global-route trial overflowed 1,592 edges over the rings under the tree adder (top-route-1), and six of the twelve memories land 31 to 176 ps behind their 30 ps lead after the top's tree
   * - DR-9
     - About 6,200 flops per tile in four chains gave 1,550 flops a chain, just
       under the limit of 1,600, and about 1,780 a chain at ``LANES`` = 4.
     - serious
     - Six chains per tile, about 1,050 flops each, fixed before the tile's
       ports froze.
     - the chain-length check in CI, and the scan shift simulation through
       every chain
     - partial: the tile's six chains hold 1,160 or 1,161 flops, pass the floorplan check, and shift correctly through the top's ports in the scan shift simulation on the placed netlists; the final netlists are not yet simulated
   * - DR-10
     - The eight tiles are identical, and none could pick its own (LSE, D) pair
       out of a common beat, and SCALE had no way into a tile.
     - minor
     - A strap (``ld_pair``) gives each tile the position of its pair in the
       pair beat, and SCALE reaches every tile in a SCALE beat of the
       broadcast.
     - ``+test=smoke``, whose cases give every row its own LSE and D
     - pass
   * - DR-11
     - Writing the first key's product straight into dQ stores -0 for a -0
       product, where ``add32(+0, -0)`` gives +0.
     - minor
     - dQ starts each block at +0, and the first product goes through the
       adder.
     - ``+test=special``, with a -0 product on the first key
     - pass
   * - DR-12
     - The plan had the two phases overlap only while the tail runs, but the
       update phase of key j overlaps the dot phase of key j+1.
     - minor
     - The wording was corrected (Key cadence, in the specification).
     - none needed
     - not applicable
   * - DR-13
     - BF16 products reach 2^254 and 2^-254, and partials are then not exact
       in FP32. Two tiles with partials of +2^140 and -2^140 overflow to
       opposite infinities, and the tree gives NaN.
     - minor
     - Partials overflow to infinity and flush below 2^-126 like any FP32
       result, and the tree's rules for infinities apply.
     - ``+test=special``, with overflowing partials
     - pass
   * - DR-14
     - ``test_mode`` had no function and was an unread input at both levels.
     - minor
     - ``test_mode`` holds every memory disabled during test.
     - the ``signoff`` structure check, and the scan shift simulation
     - not yet run
   * - DR-15
     - The SDFH Liberty keeps its setup and hold arcs on D in shift mode, so
       paths between ``hclk`` and ``clk`` are timed there too and had no
       constraint.
     - minor
     - The shift-mode SDC keeps the same ``set_max_delay`` and
       ``set_false_path -hold`` pairs as the functional one.
     - ``signoff`` timing and crossing checks in shift mode
     - partial: the early sign-off run passes sdc, constrained and exceptions in both modes on the synthesized top; timing in shift after routing is not yet run
   * - DR-16
     - After a core reset alone, neither stream partner knew where the framing
       resumed.
     - minor
     - Both partners restart their framing with the next job, and the upstream
       drops the rest of the job that it was sending.
     - ``+test=core_reset``, with a core reset in mid-traffic and a full job
       after it
     - pass
   * - DR-17
     - The tile side of 82 µm assumed 0.082 µm² for every cell other than a
       flop.
     - minor
     - The side was estimated again at about 85 µm and the die at about
       455 x 253 µm, both to be derived from the first synthesis.
     - the first synthesis and placement records in ``runs/``
     - done: 54,594 cells and a 107.7 um side at the first synthesis and placement, against the planned 85 um (tile size and tile placement records)
   * - DR-18
     - An accumulate loop (exponent compare, 40-bit shift, 40-bit add) came to
       about 1,180 ps in RVT cells, against about 930 ps left after flops,
       uncertainty and OCV.
     - minor
     - The loops are built in LVT and SLVT cells and placed tightly, within the
       SLVT limit of 32%.
     - placed and flat timing of the loops, and the SLVT count
     - placed tile: accumulate loops +154.7 ps at SS with SLVT at 0.2% of cells (estimate, ideal clocks); flat timing not yet run
   * - DR-19
     - The tile's IR run fed its M5 straps along their whole length, while the
       top feeds them only where its M8 straps cross. The drop along a strap
       between landings was counted at neither level.
     - minor
     - The top's M8 pitch over the tiles is 30 µm or less, and the tile's IR
       run is fed at those landing points.
     - the tile and top IR runs
     - partial: the tile's feed points are the top's 360 landings on one tile (``signoff/abe_tile.sources.toml``), longest unfed strap 8.2 µm; neither level's IR run has been made
   * - DR-20
     - ``out_ready`` is held low for 2,000 cycles from the drain of key 28 at a
       chunk end. The tree waits for the drain, so the first block of the next
       chunk fills all four slots of every ring with keys 28 to 31. At the
       block end, staging wrote dQ over eight words of partials that the tree
       had not read.
     - serious
     - Staging waits until a slot of every ring has been read completely by
       the tree, and that slot is reserved for dQ until its last word has been
       read out (Block end and dQ staging, in the specification).
     - ``+test=backpressure``, with a 2,000-cycle ``out_ready`` stall late in
       a drain
     - pass
   * - DR-21
     - ``hresetn`` is asserted alone during a job, and START is written after
       it. The reset had cleared the ``hclk`` busy flag and the handshake
       state, so the START was accepted while the old job still ran, and the
       old acknowledge level looked like a new acknowledgement.
     - serious
     - The ``hclk`` copy of the core's status word and its handshake state are
       cleared only by the core reset, and the busy check includes the
       mirrored BUSY.
     - ``+test=fabric_reset``
     - pass
   * - DR-22
     - The acknowledgement of START and BUSY crossed separately. A STATUS read
       right after START could show DONE from the previous job.
     - serious
     - The acknowledgement travels in the same status word as BUSY, and the
       START data phase ends only when that word shows BUSY = 1. DONE reads 0
       while the busy flag is set.
     - ``+test=ahb``
     - pass

A later change to the architecture is reviewed in the same way, and its
findings are added to this table.
