==================================================
top-floorplan-1 to -3: tiles, rows and supply pins
==================================================

The top's floorplan failed once and came out wrong twice before it held. All
three runs used the tile views of the placed tile and the 60 um strip.

In the first run the scan swap stopped: it counts every sequential cell that
has no scan twin, and the eight tiles are sequential cells in their timing
view. Blocks are now left out of that count.

In the second run the rows ran up to the tiles' north and south edges, so the
outer rails of the bands lay on the tiles' M1 and M2 obstruction, and the
grid reported eight rails on the tiles. The flow's default macro halo also
put 10 um soft blockages round every tile, which would have emptied the
10 um channels and the 2 um bands. The rows now stop one row (0.27 um) short
of the tiles, and no placement halo is kept.

In the third run core and die were one rectangle, so every rail and M8 strap
touched the die edge and became a supply pin on M1, M2 and M8 beside the M9
straps. A margin of 1.08 um now separates core and die, as in the tile, and
the only supply pins are the M9 straps.

.. code-block:: text

   Top die 582.336 x 174.690 um: bands 2.160, tiles 135.000 x 54.000, channels 10.044, strip 60.210
   u_tile_0   lane 0  R0    11.124    3.240  146.124   57.240
   u_tile_4   lane 4  MX    11.124  117.450  146.124  171.450

The three faults and their fixes are listed in the table below.

.. list-table:: Top floorplan faults
   :header-rows: 1

   * - Run
     - Fault
     - Fix
   * - top-floorplan-1
     - Scan swap stops on the tiles
     - Blocks left out of the check
   * - top-floorplan-2
     - Rails on the tiles, 10 um soft blockages
     - Rows 0.27 um off the tiles, no halo
   * - top-floorplan-3
     - Supply pins on M1, M2 and M8
     - 1.08 um margin between core and die

The lines above come from the final outline, at ``STAGE_DEPTH`` = 8. Not checked here: the grid's vias against the design rules,
and the drop on the grid.
