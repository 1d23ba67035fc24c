Measured outlines
=================

The die and core outlines of both levels, read from the placed databases of
runs tile-place-1 and top-route-1 (commit 2e36f0f). Routing does not move
them. Coordinates are in µm from the die's lower left corner.

========  =================  ============================  ====================================  ======
level     die (µm)           die box                       core box                              aspect
========  =================  ============================  ====================================  ======
abe_tile  107.730 x 107.730  (0, 0) to (107.730, 107.730)  (1.080, 1.080) to (106.650, 106.650)  1.000
abe_top   555.066 x 308.340  (0, 0) to (555.066, 308.340)  (1.080, 1.080) to (553.986, 307.260)  1.800
========  =================  ============================  ====================================  ======

The tile's starting utilization is 59.8% of its core. In the top, the tiles
stand in a 4 x 2 array with 8 µm channels.
