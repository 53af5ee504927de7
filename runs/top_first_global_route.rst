=================================================
top-route-1 and -2: first global route of the top
=================================================

The strip between the tile rows starts at 60 um, and its width is set by the
first global route of the placed top. The route ran on M2 to M7 with the
flow's 25% reduction of every layer's capacity, from the placed database of
top-place-4 (top-route-1) and again from top-place-9 at depth 8 (top-route-2).

In both runs some gcell edges exceed the reduced capacity, and none exceeds
the full capacity. Nearly all of the excess is horizontal, and more than half
lies within 5 um of the tiles' spine edges, where the spine and up ports of
eight tiles meet the strip. The middle of the strip carries the rest. A wider
strip would add tracks to its middle, which is not where the excess lies, so
the strip stays at 60 um. Detailed routing will show whether the pin rows
route. Spreading the spine pins over the whole north edge of the tile is the
step that follows if they do not.

The excess of top-route-2 is placed in the table below, in tracks over the
reduced capacity.

.. list-table:: Excess over the reduced capacity, top-route-2
   :header-rows: 1

   * - Place
     - Gcell edges
     - Tracks
   * - Strip, within 5 um of the south tiles
     - 92
     - 105
   * - Strip, middle 50 um
     - 107
     - 112
   * - Strip, within 5 um of the north tiles
     - 137
     - 162
   * - Tiles and bands
     - 2
     - 3

The two runs are compared in the table below.

.. list-table:: First global routes
   :header-rows: 1

   * - Run
     - Placement
     - Edges over
     - Tracks over
     - WNS (ps)
     - TNS (ps)
   * - top-route-1
     - top-place-4
     - 2,210
     - 2,287
     - -185.4
     - -19,552.3
   * - top-route-2
     - top-place-9
     - 380
     - 382
     - -264.7
     - -74,995.7

Setup on global routes reads about 150 ps worse than on the placement, with
TNS growing six times at depth 8. No clock tree was built, the clock nets were
routed as signals, and detailed routing was not run.
