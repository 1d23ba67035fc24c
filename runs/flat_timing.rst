Flat timing of the engine
=========================

``scripts/flat_timing.sh`` times ``abe_top`` with all eight ``abe_tile``
instances in one OpenSTA session a mode and corner. Clocks propagate from the
top's clock ports through both levels' trees. Every memory figure is an
estimate, since the memories have a typical view alone.

Run flat-timing-3 (final netlists of top-route-9 and tile-signoff-8)
--------------------------------------------------------------------

The top's final netlist and SPEF of run top-route-9 (``build/abe_top/6_final.v``
and ``6_final.spef``, the flow's one extraction for both corners, of the routed
database without the ECO stage, 582 router violations left) and the tile's
sign-off netlist and SPEF of run tile-signoff-8 at each corner, read under every
tile instance. Command, beside the top's sign-off run on four threads::

    FLAT_TOP_NETLIST=build/abe_top/6_final.v FLAT_TOP_SPEF=build/abe_top/6_final.spef \
        FLAT_THREADS=4 scripts/flat_timing.sh

The four sessions took 486, 489, 548 and 513 s (2,036 s in all). Excerpt with
the loop report and the worst loop path in full: ``runs/excerpts/flat-timing-3.txt``.

Accumulate-loop report, func mode at SS, the session's first output: the S and
dP loops of all eight placed tile instances under the top's tree. All 16 loops
are positive::

    instance           loop registers     all (ps) feedback (ps)
    g_tile[0..7]       dP         114        134.7         192.7
    g_tile[0..7]       S          114        168.0         194.4
    all registers of the accumulator:      all 16 loops positive, worst 134.7 ps in g_tile[1].u_tile dP
    accumulator bits to accumulator bits:  all 16 loops positive, worst 192.7 ps in g_tile[1].u_tile dP

Every instance gives the same figures, since the loop's launch and capture
registers hang on the same branch of the tile's own tree; the worst path runs
from ``u_gradient_accumulator/shift[2]`` to ``accumulator[39]``.

===========  =========  ===========  =======  ========  ===========  =======
run          setup WNS  setup TNS    failing  hold WNS  hold TNS     failing
===========  =========  ===========  =======  ========  ===========  =======
func, SS     -241.2     -6,660.6     101      -28.8     -248.6       33
func, FF     -47.9      -149.0       5        -56.8     -10,430.6    1,404
shift, SS    +972.9     0            0        -28.8     -248.6       33
shift, FF    +1,076.2   0            0        -56.8     -10,430.6    1,404
===========  =========  ===========  =======  ========  ===========  =======

Worst paths, func mode at SS (slack in ps)::

    setup:
         -241.2  g_tile[6].u_tile/u_row_store/g_word[6].value[229]$_DFF_P_/QN -> scan_out[36]
         -232.2  scan_in[46] -> g_tile[7].u_tile/data[231]$_DFF_P_/SI
         -229.8  u_broadcast.bc_upd_index[4]$_DFF_P_/QN -> g_tile[7].u_tile/update_index[4]$_DFF_P_/D
    hold:
         -28.8  g_tile[4].u_tile/u_return_packer/rt_data[11]$_DFF_P_/QN -> g_ring[1].u_ring.return_data[11]$_DFF_P_/D

Against the earlier run on top-route-2 below, the broadcast data into tile 7
(-302.9 ps there) is no longer among the five worst setup paths, which are all
-196.4 ps or worse; its planned tree has not been built, and which change of
top-route-7 (resistance-aware layers, repair on the global route) moved it was
not traced. The broadcast's update index into tile 7 (-229.8 ps) and the scan
ports of tiles 6 and 7, which are timed in function mode against their budget
of 588.2 ps and cross the die, are left. Hold has gone from -135.9 ps at SS and -134.8 ps at FF
(2,935 endpoints) to -28.8 ps and -56.8 ps (1,404 endpoints); what is left is
one class, the tiles' return data into the rings' return registers, the
tile-boundary class of finding 2 (records top-route-8 and top-route-9).

Earlier run (final netlists of top-route-2 and tile-signoff-3)
--------------------------------------------------------------

The top's final netlist and SPEF of run top-route-2 and the tile's sign-off
netlist and SPEF of run tile-signoff-3 at each corner. The top was routed with
the router held to one pass (81,254 violations left) against the tile's early
abstract, so these are the figures of a dirty first layout.

Accumulate loops of the earlier run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The session's first output, func mode at SS: the S and dP loops of every tile
instance under the top's tree. All 16 loops are positive::

    all registers of the accumulator:      all 16 loops positive, worst 132.9 ps in g_tile[4].u_tile dP
    accumulator bits to accumulator bits:  all 16 loops positive, worst 194.4 ps in g_tile[1].u_tile S

Every instance gives the same figures (dP 132.9 ps over all 114 registers of
the loop, 196.1 ps bit to bit; S 160.9 and 194.4 ps), since the tile's clock
pin is driven from the top and the loop paths stay inside the tile.

Slack by mode and corner of the earlier run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=========  =========  ===========  =======  ========  ===========  =======
run        setup WNS  setup TNS    failing  hold WNS  hold TNS     failing
=========  =========  ===========  =======  ========  ===========  =======
func, SS   -302.9     -14,049.0    218      -135.9    -37,061.6    1,314
func, FF   -30.1      -56.5        3        -134.8    -105,096.9   2,935
shift, SS  +962.5     0            0        -135.9    -37,044.5    1,313
shift, FF  +1,069.7   0            0        -134.8    -104,999.4   2,934
=========  =========  ===========  =======  ========  ===========  =======

Each session took 14 to 15 minutes on four threads (917, 885, 826 and 813 s).
The shift sessions ran in a second invocation beside the first
(``FLAT_RUNS="shift:ss shift:ff" FLAT_OUT=build/flat_timing_shift``), to save
time; the script runs its sessions one after another.

Worst paths, func mode at SS (slack in ps)::

    setup:
         -302.9  u_broadcast.bc_data[212]$_SDFF_PN0_/QN -> g_tile[7].u_tile/data[212]$_DFF_P_/D
         -227.4  _90742_/QN -> u_drain.u_position_gate.u_icg/ENA
    hold:
         -135.9  scan_in[58] -> u_accumulator.drained_data[62]$_DFF_P_/SI
         -107.5  g_ring[3].u_ring.chain_data[195]$_DFF_P_/QN -> u_out.g_entry[2].data[195]$_DFF_P_/D
         -106.9  g_tile[6].u_tile/u_return_packer/rt_stage$_SDFF_PP0_/QN -> g_ring[5].u_ring.tap_stage$_SDFF_PN0_/D
    setup out of the tiles: -120.2 (tile 3's return data to scan_out[22])
    hold into the tiles: +12.3; hold out of the tiles: -106.9

At FF the worst hold paths are the rings' chain registers into u_out
(-134.8 ps), tile 6's return stage into ring 5 (-127.4 ps) and the rings'
capture registers into their memories (-120.7 ps, an estimate).

The broadcast into the far tile is the worst setup path, as in the top's own
timing, and flat timing reads it 111 ps worse than the top's own timing with
the tile's early view (-192.0 ps there); the difference was not traced in
this run. Hold out of the tiles misses by up to 107 ps:
tile 6 is clocked 48 ps ahead of its target in the top's tree, and the rings
capture the tiles' return data on late branches.

flat-timing-4 (top-route-10)
----------------------------

``make flat-timing`` on the sign-off netlists and SPEFs of top-signoff-3 (the final top
of top-route-10) and tile-signoff-8 (excerpt ``runs/excerpts/flat-timing-4.txt``). All 16
accumulate loops are positive at SS, worst +134.7 ps (dP of every tile; S +168.0 ps),
as in flat-timing-3, since the tiles are the same. Function mode: setup -390.9 ps at SS
on 91 endpoints (into the tiles -390.9 ps, the broadcast), hold -54.9 ps at FF on 1,607
endpoints (the worst on a memory path, an estimate); shift mode setup +942.9 ps.

flat-timing-5 (top-route-13)
----------------------------

``make flat-timing``, run by ``make signoff`` on the sign-off netlists and SPEFs of
top-signoff-4 (the routed top of top-route-13, without the ECO stage) and tile-signoff-9
(excerpt ``runs/excerpts/flat-timing-5.txt``). All 16 accumulate loops are positive at
SS, worst +134.7 ps (dP of every tile; S +168.0 ps), as before, since the tiles are the
same. Function mode at SS: **setup +1.3 ps, no endpoint failing** (-390.9 ps on 91 in
flat-timing-4), into the tiles +75.2 ps, out of the tiles +178.9 ps, memories +141.0 ps;
hold -3.9 ps on 9 endpoints. At FF: setup +293.0 ps; hold -13.6 ps on 158 endpoints
(1,607 and -54.9 ps in flat-timing-4), into the tiles +20.5 ps, **out of the tiles
-4.5 ps**, memories -1.6 ps (an estimate). Shift mode: setup +951.3 ps at SS, hold
-3.9 ps at SS and -13.6 ps at FF on the same endpoints as function mode. Sessions: 469 s
at SS and 510 s at FF in function mode on four threads, 1,888 s for the four.
