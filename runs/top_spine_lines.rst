===============================================================================
top-line-trials, top-route-30 to -34: spine lines by free tracks
===============================================================================

The top of release 1.1's first cut (top-route-29, flow of commit 78f0832)
ended global routing with 2 tracks over the router's adjusted capacity
(6 at the end of the first route), in the control cluster near the middle
of the strip (runs/spare_cells.rst, section 3). Earlier trials had moved
the spare islands, and every plan left a few edges over somewhere there.
This record finds the cause, removes it, and signs the new top off. The
tile, the RTL and the island sites are unchanged (tile-route-9; RTL frozen
at commit 7e64b7a).

1. Where the tracks went
========================

Read from the global routes of top-route-29 (as repeated by the trial
``base`` below, whose routes are identical): each guide on M2, M4 and M6
longer than one gcell was charged to the gcell rows that it spans, over
x = 150 to 450 um, and each net to the register or port at the root of its
buffer tree. In tracks per gcell row, averaged over those 300 um:

.. list-table:: Horizontal demand by gcell row (top-route-29 and top-route-30)
   :header-rows: 1

   * - y (um)
     - spine_data trunks, top-route-29
     - All nets, top-route-29
     - spine_data trunks, top-route-30
     - All nets, top-route-30
   * - 66.1
     - 10.6
     - 11.8
     - 12.1
     - 12.8
   * - 80.9
     - 10.3
     - 10.4
     - 13.9
     - 14.4
   * - 94.6
     - 14.2
     - 14.4
     - 15.9
     - 16.2
   * - 104.9
     - 11.6
     - 19.3
     - 9.0
     - 17.2
   * - 108.3
     - 9.2
     - 19.2
     - 6.3
     - 15.8
   * - 109.4
     - 9.9
     - 19.6
     - 5.6
     - 14.8
   * - 114.0
     - 10.7
     - 13.6
     - 6.5
     - 8.1

The 1,024 spine_data trunks took 10 to 14 tracks in every row, as their
evenly spread tap lines meant them to. On top of them, the rows from
y = 102 to 112 um carried 5 to 10 tracks more: the buffered trees of the
spine's half registers (``u_spine.g_half[*].offset`` and ``count``, 2 to
5 tracks a row there and almost none elsewhere) and the nets of the
pointers, prefix and sequencer around them (2 to 6). Those rows held the
edges over, in every site plan of the islands; the spares' cells and tie
nets only decided which edge came last.

2. Trials
=========

Each trial ran from the floorplan to the end of the global-route stage on
the synthesis results and tile of release 1.1, at 8 threads, with one
change; where noted, the placer's random seed was 2 or 3 instead of the
flow's 1, as a second and third draw of the same settings. Overflow is in
tracks over the adjusted capacity at the end of the first route and of the
stage, with the overflow after the first round of rip-up in brackets; the
fullest area is the router's estimate, as a share of what detailed routing
can fill; setup is the stage's slow-corner worst slack (top-line-trials).

.. list-table:: Top line trials (top-line-trials)
   :header-rows: 1
   :widths: 40 20 10 10 10

   * - Change
     - Overflow [after one round]
     - Fullest area
     - Setup SS
     - Cells
   * - None (repeats top-route-29), seeds 1, 2, 3
     - 6 / 2 [167]; 3 / 4 [377]; 105 / 51 [29,250]
     - 97%; 99%; 104%
     - +15.2; +1.0; -6.8 ps
     - 38,350; 36,451; 35,320
   * - Placer's routability target lowered from 1.0 to 0.9 of the
       capacity, seeds 1, 2, 3
     - 1 / 0 [84]; 1 / 3 [198]; 194 / 343 [5,162]
     - 92%; 95%; 104%
     - +2.7; -13.5; +25.7 ps
     - 36,850; 36,569; 35,601
   * - A placement density screen of 30% over the control cluster
     - detailed placement stopped: the fixed islands and row-end cells lie
       under the screen
     - 
     - 
     - 
   * - Strip widened to 63 um (die 582.768 x 180.36 um), seeds 1, 2, 3
     - 0 / 0 [92]; 3 / 0 [122]; 3 / 5 [243]
     - 97%; 92%; 98%
     - +10.6; +15.4; +4.2 ps
     - 36,982; 36,399; 36,348
   * - Strip widened to 65 um (die 582.768 x 182.52 um), seeds 1, 2
     - 0 / 0 [96]; 0 / 0 [127]
     - 93%; 94%
     - +6.4; -29.8 ps
     - 36,221; 36,792
   * - Tap lines by free tracks (below), seeds 1, 2, 3
     - 0 / 0 [44]; 0 / 0 [84]; 142 / 209 [11,732]
     - 87%; 91%; 104%
     - +26.7; -12.0; +8.9 ps
     - 37,368; 36,251; 35,294
   * - The same, and each spine register with its output inverter moved
       onto its bit's line, seeds 1, 3
     - 0 / 0 [71]; 0 / 1 [76]
     - 87%; 96%
     - +6.0; +15.6 ps
     - 35,782; 35,661

A wider strip would serve, as the plan foresaw (design review, DR-12), but
both widths put the die over its area goal of 103,900 um2 (105,108 and
106,367 um2), so neither is used. The lower routability target halved the
overflow after one round at the flow's seed but not at the others.

3. The change
=============

``flow/vce_top/spine_trees.tcl`` now places the tap lines by the tracks
that the top's other nets leave. After placement and before repair, with
each spine_data bit's buffers taken out, it estimates every other net's
horizontal demand from its pins' bounding box over the taps' span (the
box's width spread evenly over the placement rows that the box spans; nets
of more than 40 pins, which repair buffers as trees, are left out), and
fills the rows up to one level with lines, one track a line, in the bits'
order. The lines stay between 4 um from each tile row, and no row above
that level gets a line. In top-route-30 the rows from y = 104 to 115 um
got 5.6 to 9 tracks of trunks instead of 10 to 12 (table above), and the
busiest row of all nets fell from 19.6 to 17.2 tracks.

4. top-route-30
===============

The flow of commit cd4afea, built whole in a new build folder at
8 threads (4 min 48 s for both levels; the tile's DEF is identical to
tile-route-9's). Figures from the flow's stage reports:

.. list-table:: top-route-29 against top-route-30
   :header-rows: 1

   * - Figure
     - top-route-29
     - top-route-30
   * - Overflow, first route / end of the stage (tracks)
     - 6 / 2
     - 0 / 0
   * - Overflow after the first round of rip-up (tracks)
     - 167
     - 44
   * - Fullest area at the end of the stage
     - 96%
     - 87%
   * - Router violations after detailed routing and the ECO stage
     - 0
     - 0
   * - Cells (spares besides) / cell area
     - 38,894 / 4,165.0 um2
     - 37,727 / 4,101.2 um2
   * - Hold buffers
     - 3,645
     - 3,643
   * - Setup slow / fast (flow's final report)
     - +39.2 / +203.2 ps
     - +20.5 / +201.2 ps
   * - Hold slow / fast (flow's final report)
     - +19.3 / +7.8 ps
     - +16.1 / +7.8 ps

5. Hold at sign-off
===================

A whole sign-off run with ``--record`` on top-route-30 (top-signoff-6,
37 min 49 s) failed two checks, and its record was not kept:

.. code-block:: text

   FAIL  slack   fail hold/func/FF: -6.3e-05 ns (at least 0), u_tile_7/up_data[89] to u_spine.g_source[7].chunk[89]$_DFF_P_/D
   FAIL  levels  fail vce_tile: no run of its own has judged this GDS
   SIGNOFF FAIL vce_top (not signed off): 27 passed; failed: slack, levels

The levels check wants a sign-off run of the tile in the same build
folder; the new folder had none, and the runs below put the tile's run
first. The hold miss is the extraction's: the layout's own timing left
this path at +7.9 ps, the margin of the extracted-layout stage being
8 ps, but the sign-off extraction takes the spine's gated capture tree
18.7 ps slower and the tile's clock path 9.7 ps slower, which costs the
path 10.1 ps in all. Each margin below was tried on the same routed
top, with the sign-off command's slack and electrical checks alone
(3 min each):

.. list-table:: Hold margins of the extracted-layout stage
   :header-rows: 1
   :widths: 34 14 52

   * - Margin (layout)
     - Cells
     - Sign-off slack checks
   * - 8 ps on every path (top-route-30)
     - 37,727
     - hold -0.06 ps at FF on the path above (top-signoff-6)
   * - 10 ps on every path (top-route-31)
     - 37,877
     - hold -0.1 ps at FF on the same path (top-slack-1)
   * - 12 ps on every path (top-route-32)
     - 38,157
     - setup -3.6 ps at SS from the input ``rd_data_valid[7]`` into
       tile 7: a hold buffer at the port, put there for a path into one of
       the top's registers, delays the tile's input too (top-slack-2)
   * - 12 ps on paths into the top's registers, 8 ps elsewhere
       (top-route-33)
     - 38,070
     - setup -3.9 ps at SS on the same input (top-slack-3)
   * - 12 ps on paths into the spine's registers, 8 ps elsewhere
       (top-route-34)
     - 38,010
     - pass: setup +15.8 ps at SS, hold +3.1 ps at FF (top-slack-4)

The stage now repairs hold with 8 ps on every path and then once more
with 12 ps on the paths into the spine's 2,248 registers
(``ECO_REGISTER_HOLD_MARGIN``, ``ECO_REGISTER_HOLD_CELLS``), the extra
4 ps set as a higher hold uncertainty on those registers' clock pins for
that repair alone (``flow/vce_top/eco.tcl``, commit 6ed13c8). Global
routing is the same as top-route-30's, since the stages before it did not
change.

6. Weakness left
================

The third draw shows what the change does not cover: there the placer
packed the spine's data registers near the upper tile row at x = 390 to
430 um, each trunk ran along its register's row before reaching its line,
and global routing ended 209 tracks over whatever the lines did. Moving
each register and its output inverter onto its line cleared that draw
(1 track over) but cost the flow's draw 20 ps of slow setup at global
routing, so it is not used. The flow's own draw is clean; a change that
moves the top's placement must be judged at global routing again.
