=============================================
tile-synth-1: tile size against staging depth
=============================================

The tile was synthesized at the slow corner (SS, LVT with SLVT allowed) at
every staging depth from 2 to 8 but 7, with the first tile RTL and
``STAGE_DEPTH`` set in a copy of the package in the build folder. Registers keep their RTL
names and polarity, and plain flops map to DFFHQN cells, so the counts below
are those that the floorplan is sized from.

Each entry of the staging queue adds about 290 cells and 150 registers. The
counts at each depth are given in the table below.

.. list-table:: Tile synthesis by staging depth
   :header-rows: 1

   * - STAGE_DEPTH
     - Cells
     - Registers
     - Area (um2)
     - SLVT (%)
   * - 2
     - 16,748
     - 4,862
     - 2,753.4
     - 2.2
   * - 3
     - 17,009
     - 5,013
     - 2,812.7
     - 2.6
   * - 4
     - 17,310
     - 5,165
     - 2,873.5
     - 2.1
   * - 5
     - 17,492
     - 5,316
     - 2,928.1
     - 2.1
   * - 6
     - 17,707
     - 5,467
     - 2,987.0
     - 2.5
   * - 8
     - 18,453
     - 5,770
     - 3,112.2
     - 3.3

No depth comes near the planned 26,000 cells. Depth 8 is nearest, still 29%
short, and the choice is left to the architects. The revised tile RTL gives
17,254 cells, 5,199 registers and 2,864.1 um2 at depth 4. The top, with the
tile as a black box, gives 7,616 cells, 2,611 registers and 1,154.3 um2,
against the planned 12,000.

Not checked: depth 7, and the slack of these runs, which synthesis estimates
with ideal clocks and wires by fan-out alone.
