Paros-ABE interface specification
=================================

The engine ``abe_top`` takes its work on a 256-bit input stream and gives its
results on a 256-bit output stream, both on the core clock ``clk``. A job is
configured and started through AHB-Lite registers on the fabric clock ``hclk``.
The eight tiles (``abe_tile``) connect to the top alone, and their ports are
given here as well, because each tile is hardened on its own.

Clocks and resets
-----------------

===========  ============================================================
signal       description
===========  ============================================================
``clk``      core clock, 850 MHz (period 1176.4 ps)
``hclk``     fabric clock for AHB-Lite, 400 MHz, asynchronous to ``clk``
``rst_n``    core reset, active low and asynchronous. It is synchronized
             to ``clk`` by two flops, and each unit of the core takes it
             from a register of its own after them as a synchronous reset,
             so the core's flops are reset at the fourth rising edge of
             ``clk`` after it falls and run again from the fourth after it
             rises (a tile's flops, behind the tile's input register, one
             edge later). A stream beat can still be transferred at that
             fourth edge after the fall.
``hresetn``  fabric reset, active low, synchronous to ``hclk`` as AHB-Lite
             defines it, and used directly as a synchronous reset
===========  ============================================================

A core reset alone ends the running job, clears BUSY and DONE, drops
``in_ready`` and ``out_valid``, and leaves the AHB registers alone. Both stream
partners restart their framing with the next job, and the upstream drops the
rest of the job that it was sending. STATUS.CORE_IN_RESET reads 1 from two
``hclk`` edges after ``rst_n`` falls until two ``hclk`` edges after it rises,
and is right while ``clk`` is stopped.

A fabric reset alone returns the AHB registers to their reset values and
leaves a running job and its copied configuration alone. STATUS keeps showing
the running job, or DONE of the last one, because the copy of the core's
status in the ``hclk`` domain is cleared only by the core reset. The first
transfer after ``hresetn`` rises is accepted.

No port accepts a transfer while the logic behind it is in reset:
``in_ready`` and ``out_valid`` are low while the core is in reset, and a START
write while the core is in reset gets an ERROR response. Between jobs
``in_ready`` and ``out_valid`` are low as well, and ``hrdata`` is zero outside
a read data phase.

A fabric reset during a START data phase abandons the bus transfer but keeps
the request to the core, so the job runs with the values copied at the START,
and STATUS reads BUSY = 1 until it ends. A fabric reset at the edge that ends
the START's wait state drops the START, and no job runs. Both resets together
act as each alone. ``rst_n`` must stay low for at least three periods of
``hclk``, and for at least two periods of ``hclk`` after the fourth rising
edge of ``clk`` that follows its fall, with ``clk`` running until that edge.

Top ports
---------

Every port is driven by BUFx2_ASAP7_75t_R and loaded with 4 fF.

================  ====  =====  ========  ===================================
port              dir   width  clock     description
================  ====  =====  ========  ===================================
``clk``           in    1                core clock
``rst_n``         in    1                core reset
``hclk``          in    1                fabric clock
``hresetn``       in    1      hclk      fabric reset
``hsel``          in    1      hclk      AHB-Lite select
``haddr``         in    32     hclk      address
``htrans``        in    2      hclk      transfer type
``hwrite``        in    1      hclk      write
``hsize``         in    3      hclk      size
``hburst``        in    3      hclk      burst (ignored, treated as SINGLE)
``hprot``         in    4      hclk      protection (ignored)
``hwdata``        in    32     hclk      write data
``hready``        in    1      hclk      bus ready
``hreadyout``     out   1      hclk      slave ready
``hrdata``        out   32     hclk      read data
``hresp``         out   1      hclk      response, 1 = ERROR
``in_valid``      in    1      clk       input stream valid
``in_data``       in    256    clk       input stream data
``in_ready``      out   1      clk       input stream ready
``out_valid``     out   1      clk       output stream valid
``out_data``      out   256    clk       output stream data
``out_ready``     in    1      clk       output stream ready
``scan_en``       in    1                scan shift enable, 0 in function
``test_mode``     in    1                test mode, 0 in function
``scan_in``       in    60               scan chain inputs
``scan_out``      out   60               scan chain outputs
================  ====  =====  ========  ===================================

Scan chains 0 to 47 belong to the tiles, six to a tile, with tile ``t`` on
chains ``6t`` to ``6t + 5``. Chains 48 to 59 are the top's own, and chain 59
holds the ``hclk`` flops. In the RTL, each tile chain's ``scan_in`` bit is
registered once on ``clk`` (``scan_in_stage``) before it reaches the tile,
``scan_out`` is driven low and ``scan_en`` reaches only the clock gates. The
chains are stitched after synthesis, and the stage register becomes the first
flop of its tile chain.

``test_mode`` holds every SRAM disabled (chip enable low) so that shifting never
writes a memory, and holds every clock gate open.

Streams
-------

Both streams transfer a beat in each cycle in which valid and ready are both
high at the rising edge of ``clk``. Once ``out_valid`` is high, ``out_data`` and
``out_valid`` hold until the beat is taken. ``out_data`` is zero while
``out_valid`` is low. The input may change ``in_valid`` and ``in_data`` freely
while ``in_ready`` is low.

Element ``i`` of a 256-bit beat of BF16 values lies in bits ``16i + 15 : 16i``,
and element ``i`` of a beat of FP32 values in bits ``32i + 31 : 32i``.

Input framing
~~~~~~~~~~~~~

For each chunk ``c`` of a job:

1. 256 K/V beats. Beat ``n`` holds K word ``n`` in bits 127:0 and V word ``n``
   in bits 255:128. Word ``n`` holds elements ``8 * (n mod 8)`` to
   ``8 * (n mod 8) + 7`` of key ``n / 8``, element ``i`` of the word in bits
   ``16i + 15 : 16i`` of its half.
2. For each query block, 66 row-load beats: for each row ``r`` from 0 to 7, four
   beats of q (elements ``16b`` to ``16b + 15`` in beat ``b``) and four beats of
   dO alike, and then two beats of (LSE, D) pairs. Pair ``p`` lies in bits
   ``64p + 63 : 64p`` of its beat, LSE in the lower half and D in the upper.
   The first pair beat holds rows 0 to 3 and the second rows 4 to 7.

The engine takes exactly ``CHUNKS * (256 + 66 * QBLOCKS)`` beats for a job.

Output framing
~~~~~~~~~~~~~~

For each chunk, for each block: 64 dQ beats, row by row, eight beats a row,
elements ``8b`` to ``8b + 7`` in beat ``b`` of a row. After the dQ of the
chunk's last block: for each key ``j`` from 0 to 31, eight beats of dK
(elements ``8b`` to ``8b + 7``), then eight beats of dV. The engine gives
exactly ``CHUNKS * (64 * QBLOCKS + 512)`` beats for a job.

The job is done (BUSY falls, DONE rises) when its last output beat has been
taken. With both clocks running, STATUS shows it to a read whose address
phase comes two ``clk`` periods and four ``hclk`` periods after that beat, or
later.

Throughput
~~~~~~~~~~

With the input always valid and the output always ready, consecutive blocks'
row loads start at most 2,150 cycles apart on average over a job of two or more
chunks, at ``LANES`` 2 and 4. The input buffer takes the first beats of a
row load early, so the interval is measured at the ports between the transfers
of consecutive blocks' last row-load beats. A row load then lasts exactly 66
cycles, so this equals the interval between starts.

Registers
---------

32-bit registers on AHB-Lite, word accesses only. Addresses are offsets from
the engine's base. ``haddr[31:5]`` is not decoded, and ``haddr[1:0]`` is
ignored on a word access.

======  ===========  ======  =====================  ============================
offset  name         access  reset                  fields
======  ===========  ======  =====================  ============================
0x00    ID           RO      0x41424501             engine identifier
0x04    CTRL         WO      0                      bit 0 START, reads return 0
0x08    STATUS       RO      0 after a core reset;  bit 0 BUSY, bit 1 DONE,
                             a fabric reset         bit 2 CORE_IN_RESET
                             leaves it
0x0c    SCALE        RW      0x3f800000             FP32 softmax scale
0x10    QBLOCKS      RW      1                      bits 15:0, query blocks per
                                                    chunk
0x14    CHUNKS       RW      1                      bits 15:0, chunks per job
======  ===========  ======  =====================  ============================

Unused bits read 0. Offsets 0x18 to 0x1c are unmapped.

START and BUSY
~~~~~~~~~~~~~~

A write of CTRL with bit 0 set is a START. It sets a busy flag in the ``hclk``
domain at once and raises a request to the core. The core copies SCALE,
QBLOCKS and CHUNKS, starts the job, and answers with a status word that shows
BUSY. The START data phase waits (HREADYOUT low) until that status word
arrives, or until the core is seen in reset, and then ends with OKAY or ERROR
respectively. The flag then follows the core's BUSY.

STATUS.BUSY is the flag. STATUS.DONE is 1 once a job has finished, until the
next START, and reads 0 while the flag is set. STATUS crosses from the core as
one word, so BUSY and DONE are never read torn.

A CTRL write with bit 0 clear does nothing and ends with OKAY. Every word
write of CTRL takes one wait state, in which bit 0 of ``hwdata`` is examined,
before its response (OKAY, the START wait, or ERROR). A CTRL write of another
size gets ERROR at once. Reads and other writes have no wait states.

ERROR responses
~~~~~~~~~~~~~~~

Every ERROR response is the two-cycle AHB-Lite response and changes no
register. These transfers get ERROR:

* any size other than a word (``hsize`` not 2)
* an unmapped offset, and any write to ID or STATUS
* START, or a write of SCALE, QBLOCKS or CHUNKS, while the flag is set
* START with QBLOCKS or CHUNKS at zero
* START while the core is in reset (seen at the request, or while waiting)

Requests that meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - START, then a configuration write in the next transfer
     - the write gets ERROR, and the job runs with the values copied at START
   * - START, then START
     - the second gets ERROR
   * - STATUS read in the cycle after START ends
     - BUSY = 1, DONE = 0
   * - START during a fabric reset's recovery while a job runs
     - ERROR, and the flag follows the core's BUSY, which ``hresetn`` never
       clears
   * - START as ``rst_n`` falls
     - OKAY if the core's acknowledgement reaches the fabric before
       CORE_IN_RESET does, else ERROR. The reset ends any job that the START
       began.
   * - tree and drain on one accumulator
     - the tree wins, and the drain's beat comes a cycle later
   * - packer, tree and dQ read-out on one ring
     - packer, then tree, then read-out

Tile ports
----------

Every tile input is captured by a flop next to its pin, and every output leaves
from a flop. ``LANES`` = 2 gives the widths below.

==================  ====  =====  =============================================
port                dir   width  description
==================  ====  =====  =============================================
``clk``             in    1      core clock
``rst``             in    1      synchronous reset, active high, from the
                                 top's synchronizer
``scan_en``         in    1      scan shift enable
``test_mode``       in    1      test mode, holds every clock gate open
``scan_in``         in    6      scan chain inputs
``scan_out``        out   6      scan chain outputs
``ld_load``         in    1      this tile takes the row beat on ``bc_data``
``ld_pair``         in    2      strap: position of this tile's (LSE, D) pair
                                 in its pair beat (tile index mod 4)
``bc_kind``         in    2      0 compute, 1 row beat, 2 pair beat,
                                 3 SCALE beat
``bc_beat``         in    3      row beat index: 0 to 3 q, 4 to 7 dO
``bc_dot``          in    1      dot cycle
``bc_dot_index``    in    6      dot cycle index within the key
``bc_upd``          in    1      update cycle
``bc_upd_index``    in    6      update cycle index within the key
``bc_first``        in    1      with ``bc_upd``: first key of the block
``bc_stage``        in    1      dQ staging cycle
``bc_stage_index``  in    5      staging cycle index
``bc_data``         in    256    beat data
``rt_valid``        out   1      return beat
``rt_stage``        out   1      with ``rt_valid``: dQ staging data
``rt_data``         out   128    return data (64 bits at ``LANES`` = 1)
==================  ====  =====  =============================================

Broadcast beats
~~~~~~~~~~~~~~~

A row beat (kind 1) is taken only when ``ld_load`` is high: ``bc_data`` is q
word ``bc_beat`` (0 to 3) or dO word ``bc_beat - 4``, in the input framing's
layout. A pair beat (kind 2) is taken when ``ld_load`` is high, from pair
position ``ld_pair``. A SCALE beat (kind 3) is taken by every tile from
``bc_data[31:0]``.

A compute beat (kind 0) may carry a dot cycle and an update cycle at once:

==============  =========================================================
bits            contents
==============  =========================================================
63:0            dot k elements ``c * LANES + l`` at ``16l + 15 : 16l``
127:64          dot v elements alike
159:128         update k elements ``u * U + l`` at ``128 + 16l + 15 :
                128 + 16l``, with ``U`` = 2 (1 at ``LANES`` = 1)
255:160         zero
==============  =========================================================

where ``c`` is ``bc_dot_index`` and ``u`` is ``bc_upd_index``. A staging cycle
(``bc_stage``) may come with a beat of any kind.

Rules that the top keeps
~~~~~~~~~~~~~~~~~~~~~~~~

* A key's dot cycles come on consecutive beats, in index order, and so do its
  update cycles and a block's staging cycles. At ``LANES`` = 4 the update
  phases fill the cadence, so a freeze can split a key's dot cycles. The tile
  holds its accumulators between dot cycles for that reason, at every size.
* The first update cycle of key ``j`` comes at least ``TAIL_GAP`` = 24 beats
  after its last dot cycle, and before the last dot cycle of key ``j + 1``.
* A block's staging cycles come after its last update cycle, and before the
  next block's first update cycle.
* Row and pair beats for a block come after its previous block's last update
  cycle.

What the tile guarantees
~~~~~~~~~~~~~~~~~~~~~~~~

* Row store reads by dot and update cycles, and writes by row and pair beats,
  happen in the same pipeline stage, so the broadcast order is the access
  order.
* The tail result of key ``j`` is ready for an update cycle that comes
  ``TAIL_GAP`` beats after the last dot cycle. The first update cycle of a key
  takes P16 and dS16 for the whole update phase.
* A dQ element is written back fewer than 30 cycles after its update cycle
  enters the tile.
* Each update cycle returns one beat: bits 31:0 dK partial of element
  ``2u``, 63:32 its dV partial, 95:64 and 127:96 those of element ``2u + 1``.
  Each staging cycle ``s`` returns dQ elements ``2s`` and ``2s + 1`` in bits
  31:0 and 63:32, with ``rt_stage`` high and bits 127:64 zero.
* Return beats leave in the order of the cycles that caused them, at a fixed
  latency.

Pin plan
--------

Every signal pin of ``abe_top`` is on the south or the west edge, and the north
and east edges have none. Coordinates are pin centers in µm from the south-west
corner of the die (555.066 x 308.340 µm), and every pin touches its edge.

=====  =====  ====  =============  ==========  ==============  =================
edge   layer  pins  size (µm)      pitch (µm)  order           first pin (x, y)
=====  =====  ====  =============  ==========  ==============  =================
south  M5     516   0.024 x 0.384  0.384       west to east    178.668, 0.192
west   M4     239   0.384 x 0.024  0.192       south to north  0.192, 4.092
=====  =====  ====  =============  ==========  ==============  =================

Pin ``k`` of an edge, counted from 0, lies ``k`` pitches from the first. The
stream pins are centered on the die, so the first is placed at half the die
width less 515 half pitches (178.653 µm). The west pins start 3 µm above the
south edge of the core (4.080 µm). Both starts are then snapped to the nearest
routing track (offset 0.012 µm, pitch 0.048 µm on M4 and M5). The layers and
pitches are derived in the Paros-ABE specification (Floorplan).

South edge
~~~~~~~~~~

The stream pins follow the interleaved byte lanes of the neighboring router.
Byte lane ``b`` holds byte ``b`` of ``in_data`` and then byte ``b`` of
``out_data``, each with its bits in ascending order, and the lanes run from 0
at the west end to 31. The valid and ready pins of the input stream take the
west end, and those of the output stream the east end.

============================  ====  =====================  =====================
group, from the west          pins  first x (µm)           last x (µm)
============================  ====  =====================  =====================
``in_valid``                  1     178.668
``in_ready``                  1     179.052
``in_data[8b+7:8b]``          8     179.436 + 6.144 ``b``  182.124 + 6.144 ``b``
``out_data[8b+7:8b]``         8     182.508 + 6.144 ``b``  185.196 + 6.144 ``b``
``out_valid``                 1     376.044
``out_ready``                 1     376.428
============================  ====  =====================  =====================

West edge
~~~~~~~~~

AHB-Lite, the clocks, the resets and the test ports enter on the west edge in
the order below. Buses have their bits in ascending order from the south.

======================  ====  ============  ===========
group, from the south   pins  first y (µm)  last y (µm)
======================  ====  ============  ===========
``hclk``                1     4.092
``hresetn``             1     4.284
``hsel``                1     4.476
``haddr``               32    4.668         10.620
``htrans``              2     10.812        11.004
``hwrite``              1     11.196
``hsize``               3     11.388        11.772
``hburst``              3     11.964        12.348
``hprot``               4     12.540        13.116
``hwdata``              32    13.308        19.260
``hready``              1     19.452
``hreadyout``           1     19.644
``hrdata``              32    19.836        25.788
``hresp``               1     25.980
``rst_n``               1     26.172
``clk``                 1     26.364
``scan_en``             1     26.556
``test_mode``           1     26.748
``scan_in``             60    26.940        38.268
``scan_out``            60    38.460        49.788
======================  ====  ============  ===========

The floorplan check derives both orders from these rules and the port widths,
and fails on the first pin that is out of place on either edge.

Every pin with its edge, layer and center coordinates is listed in
``doc/pin_table.txt``, generated by ``scripts/pin_table.py`` from the abstract LEF
of the final top (run top-route-9: 755 pins, 516 on the south edge and 239 on
the west edge). ``make check-targets`` writes the table again from the final
top's LEF and fails if it differs from the committed one, and the floorplan
check (``--pin-table``) fails if the table differs from the layout or breaks the
order above on either edge. Its self-test caught two stream pins of the second
byte lane swapped in the table, a pin moved 1 um and a missing table (34 of 34
bad inputs, on the placed top of run top-route-7).

Tile pins
~~~~~~~~~

The tile's signal pins are on its south edge on M5: the broadcast in the
middle, the return bus to one side and ``clk`` at the center.
