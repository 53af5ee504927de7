======================================================
tile-place-1 to -4: tile floorplan, scan and placement
======================================================

The tile's outline is taken from its synthesized cell area, with every plain
flop counted at the size of its scan twin, at 52% utilization inside a die of
2.5:1. The spine and up ports are on the north edge, the bank ports on the
south edge, and clock, reset, test and row control on the west edge, with
``clk`` at its north end. Scan flops replace the plain ones after the
floorplan, and four chains are stitched by location after global
placement. Placement is timing driven at SS with the 5% derates and 30 ps of
setup uncertainty of the functional constraints.

The first placement of the RTL (tile-place-1) met the clock by 92 ps with the
stock placement steps alone. From tile-place-2 on, a setup repair runs on the
detailed placement. It swaps thresholds only on paths that still miss, which
none in the tile do. Tile-place-2 held 3,531 of the thin cells that the flow
bars, because the stock floorplan and detailed placement steps size cells
without the list. The outline and repair hooks bar them from tile-place-3 on.
In tile-place-3 the die was 2.43:1, since only the core had been sized at
2.5:1, and the outline now sizes the die. Tile-place-4 is the RTL at
``STAGE_DEPTH`` = 8.

.. code-block:: text

   Tile cell area with scan flops 3518.0 um2
   Tile core 132.840 x 51.840 um, 192 rows of 2460 sites, utilization 51.1%
   Tile die 135.000 x 54.000 um, aspect 2.500
   scan_in[0] to scan_out[0]   1451 flops
   scan_en_tree     105 buffers and inverters, 5852 sinks, fanout 67
   u_pack.g_prefix[13].prefix[3]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  946.7  855.8   90.9 (MET)

The north edge holds 1,262 pins, 740 on M3 (0.036 um pitch) and 522 on M5
(0.048 um pitch), the south edge 299 and the west edge 22 on M4 and M6. The
worst path runs from ``ctl_sew[1]`` (300 ps budget) through 16 logic levels
of the prefix count to ``u_pack.g_prefix[13].prefix[3]``. Without a fence the
network's registers settle in the northern half of the tile, and the write
side along the south edge.

The placed figures of each run are given in the table below.

.. list-table:: Tile placements
   :header-rows: 1

   * - Run
     - RTL
     - Die (um)
     - Cells
     - Flops
     - Cell area (um2)
     - Worst slack (ps)
     - SLVT (%)
   * - tile-place-1
     - first, depth 4
     - 127.170 x 52.380
     - 19,559
     - 5,165
     - 3,447.8
     - +92.2
     - 2.4
   * - tile-place-2
     - first, depth 4
     - 127.170 x 52.380
     - 19,559
     - 5,165
     - 3,427.7
     - +107.3
     - 2.6
   * - tile-place-3
     - revised, depth 4
     - 127.062 x 52.380
     - 19,359
     - 5,199
     - 3,437.6
     - +99.1
     - 0.8
   * - tile-place-4
     - revised, depth 8
     - 135.000 x 54.000
     - 20,534
     - 5,804
     - 3,716.3
     - +90.9
     - 0.9

The tile keeps 90 ps in hand on ideal clocks. Not checked: hold, which waits
for the clock tree, the drop on the grid, and routing. The views are written
from this placement, so the top sees no clock insertion in the tile yet.
