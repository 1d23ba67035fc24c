Top clock tree and routing
==========================

The top was rebuilt from synthesis with the committed scripts (RTL of commit
5dabb5b, ``make top-global-route``, six threads for the back end), since the
placed database left in the build folder came from a trial floorplan. Its
placement reproduced top-place-3 exactly (WNS +5.4 ps, hold -12.1 ps, 64,377
cells). The tiles were timed by their early views, written from the tile's
global route with estimated wires (``make tile-views-early``), so that the top
could start before the tile's detailed route ended. The top's sign-off reads
the views of the routed tile instead. Slack is at SS with 5% OCV, and hold at
FF; every figure on a memory path rests on the typical-only memory views and
is an estimate.

Clock tree
----------

Left to itself, the tree builder put the eight tiles and twelve memories on a
macro tree together with the 126 clock gates, grouped four at a time within
215 um, and reached the tiles 2.4 ns after the root::

    2450.85 network latency g_tile[5].u_tile/clk
    2226.22 skew

The tiles and memories now leave the tree while it is built. The clock gates
are grouped eight at a time within 40 um, which lowered the registers' mean
latency at SS from 870 to 786 ps. Each tile and memory then gets a BUFx12 of
its own beside its pin, driven from the tap of the register tree (the clk
port's net or a net of the tree's buffers, never behind a clock gate) whose
arrival puts the tile's registers on the top's mean, allowing for the tile's
insertion delay of 309 ps from its slow view, and each memory 30 ps ahead of
that mean (DR-8). The tap is looked for within 100 um of the buffer, and the
choice is corrected twice by the arrival measured with the buffer in place. A
first version that took taps up to 300 um away left the far sinks up to 347 ps
late, because the long branches also slowed the taps' own registers.

Where the sinks landed, at SS, against a register mean of 792.9 ps (a positive
figure is late):

==================================  =================================
sink                                from its target (ps)
==================================  =================================
tiles 0 to 7                        +0.5, -5.8, -34.6, -14.3, +27.5,
                                    -19.8, -37.4, +12.4
rings 0 to 7                        +64.4, -3.7, +32.7, +55.9, -8.7,
                                    +41.5, +31.3, -23.7
K/V key and value                   +78.6, +175.7
accumulator key and value           +77.8, +12.2
==================================  =================================

Six of the twelve memories land more than 20 ps behind their target, because
no tap within reach is early enough.

After the tree, setup repair left WNS -51.2 ps (TNS -217 ps) on tile scan
outputs to the top's scan_out ports. Hold repair found 9,027 endpoints, nearly
all scan inputs inside the accumulator and memory inputs, with WNS -171.7 ps,
and stopped at the resizer's buffer limit after 15,386 buffers (RSZ-0060) with
WNS -115.1 ps. The stage now goes on from there and the rest is reported.
