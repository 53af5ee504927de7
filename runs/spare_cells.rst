===============================================================================
tile-route-9, top-route-29, top-route-34 and release 1.1: spare cells
===============================================================================

Release 1.0 (commit 3a370b8) held no spare cells, so any logic change
after it needed new base layers in the tile and the top. Both levels now
carry islands of spare cells, placed and fixed ahead of placement, so that
a later logic change can be made in metal only (specification, section
10). The RTL is unchanged (frozen at commit 7e64b7a). The layouts are
tile-route-9 and top-route-29, built by the flow of commit 78f0832, at
the first cut of release 1.1 (commit 0d86487, the first that carried
their sign-off records). Its top ended global routing 2 tracks over, so
the top was drawn again: top-route-34, flow of commit 6ed13c8, whose
global routing ends with none over (section 3 and runs/top_spine_lines.rst).
Release 1.1 is tile-route-9 and top-route-34 (section 5). The project's
base-layer comparison that this record describes was removed at release
1.2, since the sign-off command's frozen check makes that check
(runs/status_error_eco.rst, section 7).

1. Islands
==========

Every island holds the same 18 cells: two INVx2, a BUFx2, two each of
NAND2x1 and NOR2x1, one each of NAND3x1, NOR3x1, AOI21x1, AOI22x1,
OAI21x1, OAI22x1, XOR2x2 and XNOR2x2, an SDFHx1 (the scan flop that every
register of the design uses), a TIEHIx1 and a TIELOx1, all LVT. Every
input, the flop's clock included, is on the island's tie-low net, and all
outputs are open. The islands are placed after the power grid by
``flow/scripts/spare_cells.tcl`` on free sites of the two rows nearest each
site, fixed and marked dont-touch.

.. list-table:: Spare cells per level and kind (final layouts)
   :header-rows: 1

   * - Level
     - Islands
     - inv, nand2, nor2
     - buf, nand3, nor3, aoi21, aoi22, oai21, oai22, xor2, xnor2, flop,
       tiehi, tielo
     - Spare cells
     - Of synthesized cells
   * - vce_tile
     - 21 (7 by 3 grid)
     - 42 each
     - 21 each
     - 378
     - 2.1% of 18,305
   * - vce_top
     - 48
     - 96 each
     - 48 each
     - 864
     - 10.5% of 8,200
   * - unit
     - 216
     - 
     - 
     - 3,888
     - 

The tile's islands are about 2% of its synthesized cells, as planned. The
top's are five times that. The top's own registers are few (2,741, of
which 2,040 are the spine's data registers and previous source beat), but
placement scatters its control registers over the western strip, the
bank bands and the channels between the middle tiles, wherever their
paths between the ports and the tiles' pins take them. An island near
each of them takes 48 islands; 9 islands, 2% of the top's cells, would
leave most of them over 50 um from a spare.

2. Distances
============

``make spare-distance`` measures, on each level's final DEF, the straight
line from each register's origin to the nearest spare of each kind, and
fails past 25 um (own-checks-11). Its planted fault, the tile with only
its four corner islands, fails at 59.4 um (own-faults-5).

.. list-table:: Worst distance from a register to a spare, by kind (um)
   :header-rows: 1

   * - Kind
     - vce_tile (5,804 registers)
     - vce_top (701 registers)
   * - inv / buf
     - 12.7 / 12.7
     - 22.8 / 23.1
   * - nand2 / nor2
     - 12.5 / 12.6
     - 22.6 / 22.7
   * - nand3 / nor3
     - 12.6 / 13.3
     - 22.5 / 22.8
   * - aoi21 / aoi22
     - 12.8 / 12.7
     - 23.5 / 23.6
   * - oai21 / oai22
     - 12.8 / 13.1
     - 23.0 / 22.9
   * - xor2 / xnor2
     - 13.9 / 13.7
     - 22.1 / 22.3
   * - flop
     - 12.8
     - 23.6
   * - tiehi / tielo
     - 13.5 / 13.7
     - 22.4 / 22.3

The top's worst registers are lane handshake registers
(``u_start.mask_queued[0][1]``, ``u_sequencer.lane_pending[5][3]``).

3. The top's sites and global routing
=====================================

The first site plan followed the top's registers as top-route-28 had
placed them: 20 islands at the groups' centres. With the islands in, the
same registers stood elsewhere (``u_start.data_queued[7][2]`` 78 um from
any island) and global routing ended with 8 tracks over. The plan since
covers the areas where the top's control registers can stand. Each
trial below ran from the floorplan to global routing on the same tile;
overflow is in tracks over the router's adjusted capacity, at the end of
the first route and at the end of the stage, with the overflow after the
first round of rip-up in brackets, the measure that follows a change
steadily (runs/top_global_route.rst).

.. list-table:: Top site plans (top-spare-trials)
   :header-rows: 1

   * - Plan
     - Overflow [after one round]
     - Worst distance
   * - 20 islands at the groups of top-route-28
     - 8 / 8 [163]
     - 80.8 um
   * - 46 islands over strip, bands and channels (earlier tile)
     - 0 / 0 [115]
     - 22.6 um
   * - The same on the tile with its port buffer back
     - 0 / 3 [incremental updates only]
     - 
   * - The same, last route from scratch
     - 4 / 10 [142]
     - 
   * - Strip columns shifted half a pitch; at a 30 um pitch
     - 1 / 1 [126]; 3 / 7 [178]
     - 
   * - Strip and band islands between M7 strap columns
     - 1 / 2 [100]
     - 25.6 um
   * - The same with cells padded 2 or 4 sites in global placement
     - 3 / 3 [228]; 3 / 5 [96]
     - 
   * - The same with an island at the strip's west edge, by the ports
     - 212 / 239
     - 
   * - First strip column in the first strap gap, by the west ports
       (top-route-29)
     - 6 / 2 [167]
     - 23.6 um

Two causes were found and fixed. An island under an M7 strap column
overflowed the edges beside it, where the rail stacks take horizontal
tracks (capacity 15 to 18 against 20 to 24 elsewhere), so strip and band
islands stand in the middle of the gaps between strap columns. The
incremental updates after the stage's repairs reroute only the touched
nets, and left edges over after hold repair, so the stage now ends with a
route from scratch. An island at the strip's west edge stood among the
ports' pins and overflowed there.

What is left is not a cause but the router's spread: every plan leaves a
few edges over in the control cluster by the middle of the strip (x = 230
to 300 um), where the pointers, prefix and sequencer meet the spine's
trunks and the router fills 93 to 98% of what detailed routing can, as it
did in top-route-28 (93%). Layouts that differ only in the islands end
anywhere from 0 to 10 tracks over, and the count after one round of
rip-up (96 to 228) stays near top-route-28's 128. top-route-29 ends with
2 tracks over the adjusted capacity on 2 edges at x = 270 um, y = 108 and
111 um, both with free tracks; detailed routing and the extracted-layout
stage end with no violation. The target of no track over was not met at
the top by any site plan.

The cause was found later, and was not the islands: the buffered trees of
the spine's half registers and the control nets add 5 to 10 tracks a
gcell row in the control cluster on top of the spine_data trunks, which
the evenly spread tap lines had laid there as everywhere else. The tap
lines now follow the tracks that the other nets leave, and the top's
global routing ends with no track over with the same islands
(top-route-30 and top-route-34, runs/top_spine_lines.rst).

Two more findings came with the tile. Timing-driven global placement had
taken out the buffer that port buffering put on the tile's ``ctl_start``,
which the sign-off command's electrical check failed; a data input that
meets logic directly now gets a buffer again at its pin
(``flow/scripts/port_buffers.tcl``). And the top's floorplan stamp now
takes the tile's FF view, which the top's layout reads, so a new fast view
redoes the top.

4. Before and after
===================

Release 1.0 is tile-route-8 and top-route-24; top-route-28 is the top
after it (runs/top_global_route.rst). Sign-off figures come from whole
runs (tile-signoff-3 for the tile of release 1.0, top-signoff-3,
top-signoff-4, tile-signoff-4 and top-signoff-5 for the first cut of
release 1.1, tile-signoff-5 and top-signoff-7 for release 1.1), cells
and hold buffers from the final databases, flat timing from the own
checks.

.. list-table:: Release 1.0, top-route-28, the first cut of release 1.1 and release 1.1
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - Figure
     - Release 1.0 (tile-route-8, top-route-24)
     - top-route-28
     - First cut of 1.1 (tile-route-9, top-route-29)
     - Release 1.1 (tile-route-9, top-route-34)
   * - Spare cells, tile / top
     - none
     - none
     - 378 / 864
     - 378 / 864
   * - Cells without spares, tile / top / unit
     - 21,716 / 36,897 / 210,625
     - 21,716 / 37,166 / 210,894
     - 21,555 / 38,894 / 211,334 (215,222 with the spares)
     - 21,555 / 38,010 / 210,450 (214,338 with the spares)
   * - Tile utilization, floorplan / final (cell area over the core, spares
       counted)
     - 51.2% / 55.8%
     - 51.2% / 55.8%
     - 51.8% / 56.3%
     - 51.8% / 56.3%
   * - Top utilization, floorplan / final (over the core outside the tiles)
     - 3.25% / 9.83%
     - 3.25% / 8.88%
     - 3.49% / 9.49%
     - 3.49% / 9.38%
   * - Hold buffers, tile / top
     - 874 / 3,289
     - 874 / 2,998
     - 722 / 3,645
     - 722 / 3,926
   * - Tile setup, func, SS / TT / FF
     - +62.6 / +130.3 / +157.2 ps
     - (same tile)
     - +75.3 / +135.3 / +157.8 ps
     - +75.3 / +135.3 / +157.8 ps
   * - Tile hold, func and shift, SS / TT / FF
     - +22.9 / +12.9 / +6.6 ps
     - (same tile)
     - +23.2 / +13.8 / +6.9 ps
     - +23.2 / +13.8 / +6.9 ps
   * - Tile setup, shift, SS / TT / FF
     - +4,248.2 / +4,463.4 / +4,576.2 ps
     - (same tile)
     - +4,258.0 / +4,467.5 / +4,581.9 ps
     - +4,258.0 / +4,467.5 / +4,581.9 ps
   * - Top setup, func, SS / TT / FF
     - +11.1 / +152.5 / +201.9 ps
     - +11.6 / +143.2 / +192.8 ps
     - +31.1 / +153.8 / +202.1 ps
     - +15.8 / +152.6 / +198.1 ps
   * - Top hold, func, SS / TT / FF
     - +21.1 / +12.8 / +4.0 ps
     - +17.4 / +11.6 / +3.1 ps
     - +20.6 / +11.2 / +3.8 ps
     - +24.6 / +15.0 / +3.1 ps
   * - Top setup, shift, SS / TT / FF
     - +947.1 / +961.6 / +971.5 ps
     - +945.8 / +960.7 / +970.9 ps
     - +949.7 / +965.0 / +972.5 ps
     - +945.1 / +959.7 / +970.6 ps
   * - Top hold, shift, SS / TT / FF
     - +21.1 / +12.8 / +2.6 ps
     - +17.4 / +11.6 / +3.1 ps
     - +20.6 / +11.2 / +3.8 ps
     - +22.4 / +14.5 / +3.1 ps
   * - Flat timing, func slow setup / worst hold
     - +28.3 / +6.6 ps (own-checks-9)
     - +18.3 / +7.1 ps (own-checks-10)
     - +32.8 / +7.3 ps (own-checks-11)
     - +25.9 / +6.1 ps (own-checks-12)
   * - Skew across the unit; tile clock pins apart at SS
     - 44.1 ps; 5.1 ps
     - 17.7 ps; 2.4 ps
     - 35.7 ps; 2.0 ps
     - 15.8 ps; 1.4 ps
   * - Virus power, tile (compress) / unit as the top's check counts it
       (expand), TT
     - 9.60 / 100.2 mW
     - 9.60 / 96.9 mW
     - 9.63 / 97.4 mW
     - 9.63 / 97.7 mW
   * - Worst drop at 1.25x, tile VDD / VSS (limit 0.625%)
     - 0.326% / 0.339% (tile-ir-2)
     - (same tile)
     - 0.435% / 0.331% (tile-ir-3)
     - 0.435% / 0.331% (tile-ir-4)
   * - Worst drop at 1.25x, top VDD / VSS (limit 2.375%)
     - 1.629% / 1.886% (top-ir-6)
     - 1.582% / 1.853% (top-ir-7)
     - 1.587% / 1.856% (top-ir-8)
     - 1.690% / 1.861% (top-ir-9)
   * - Global-route overflow, first route / end of the stage (tracks),
       tile; top
     - 0 / 0; 200 / 933
     - 0 / 0; 0 / 0
     - 0 / 0; 6 / 2
     - 0 / 0; 0 / 0
   * - Router DRC; deck DRC
     - 0; clean
     - 0; clean
     - 0; clean (tile 16,329 and top 221,205 markers in the rules that
       stock blocks break too, not judged)
     - 0; clean (tile 16,329 and top 218,193 markers in the rules that
       stock blocks break too, not judged)

The spares add 45.3 um2 to the tile and 103.6 um2 to the top, and their
leakage is in the power figures: the tile leaks 0.033 mW of its 9.63 mW.
The tile lost 152 hold buffers and gained 12.7 ps of setup at SS from a
different placement; its worst drop on VDD rose to 0.435% at 1.25x, at a
port buffer on the south edge, within the 0.625% share. The skew across
the unit rose from 17.7 to 35.7 ps (limit 100 ps): the tiles' registers
now sit 17 ps after the top's mean at SS, and the top's worst hold is
+3.8 ps at FF, from ``u_pointer.row_offset[55]`` into the spine's offset
register.

In release 1.1 the tile is the same layout and its figures repeat. The
top of top-route-34 ends global routing with no track over; it has 884
fewer cells than top-route-29 but 281 more hold buffers, from the 12 ps
of hold margin into the spine's registers (runs/top_spine_lines.rst,
section 5), and its final cell area is 4,117.6 um2 (leakage 0.084 mW).
Its registers are balanced to the tiles' again: the tiles' registers sit
0.7 ps before the top's mean at SS and 3.0 ps after it at FF, and the
skew across the unit fell to 15.8 ps. The top's setup at SS fell to
+15.8 ps (from ``rd_data_valid[3]`` into tile 3) and its worst hold is
+3.1 ps at FF, from ``u_tile_7/up_data[75]`` into the spine's source
register. The top's worst drop on VDD rose to 1.690% at 1.25x, within
the 2.375% share.

5. Sign-off and release
=======================

``signoff run --record`` ran whole on each level in a worktree of the
repository beside the locked limits: the tile at commit 14c21b2 (8 jobs,
30 min 18 s, tile-signoff-4) and the top at commit 78f0832 (12 jobs,
48 min 34 s, top-signoff-5). The tile's flow is the same at both commits,
and its DEF is the same. Both gave SIGNOFF PASS with their figures
written to ``runs/signoff.csv``:

.. code-block:: text

   SIGNOFF PASS vce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

No check of the sign-off command needed an entry for the spares: the
structure, equivalence, RTL, clock and constraint checks passed with the
spare flops unclocked and every spare output open. The top's RTL check
again noted that 2 of its 19,818 compare points
(``u_pointer.row_offset[54]`` and ``[55]``) rest on 20,000 random cycles.

The project's own checks passed on the same layouts (own-checks-11,
``make own-checks``, 2 min 8 s at 3 threads): 36 chains shift, with 21
spare flops in each tile and 48 in the top off the chains; the four-state
reset check, the clock check and flat timing pass; every register is
within 25 um of each kind. Each planted fault fails its check
(own-faults-5), the spare-distance fault at 59.4 um.

The base-layer comparison passed an unchanged copy of each level and
failed a cell moved by one site, an added cell and a cell given another
master, each under its own category and on the GDS layers below V1
(base-layers-1, ``make base-layers-trials``, 7 min 49 s). A second build
of commit 78f0832 on a clean clone (8 threads) gave DEFs identical to the
first at both levels, and ``make base-layers`` found no difference
between the two builds (base-layers-2, 1 min 34 s).

CI on a clean clone of commit 78f0832 with an empty HOME gave 9 passed,
0 failed in 25 min 42 s (4 threads, beside the top's sign-off run).

The sign-off command's release runs ran whole at the release commit,
0d86487, in the same worktree and build, first the tile and then the top,
with 14 jobs. Each compares its figures with ``runs/signoff.csv`` and
allows no open item; ``signoff/pending`` is empty.

.. code-block:: text

   SIGNOFF PASS vce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       18 of 18 items passed (tile), 19 of 19 (top)

.. list-table:: Release runs and hand-off
   :header-rows: 1
   :widths: 22 18 20 40

   * - Run
     - Commit
     - Time
     - Verdict
   * - tile-release-2
     - 0d86487
     - 26 min 47 s
     - SIGNOFF PASS, 28 checks passed, the record among them
   * - top-release-3
     - 0d86487
     - 43 min 21 s
     - SIGNOFF PASS, 30 checks passed, the record among them
   * - handoff-2
     - 0d86487
     - 1 min 47 s
     - 22 files, ``MANIFEST`` naming the commit
   * - make-signoff-4
     - 0d86487
     - 11 min 29 s flow, 64 min 20 s sign-off and own checks
     - SIGNOFF PASS at both levels, records compared; own checks pass

The IR maps at 1.25 times virus power (doc/images) and the power figures
of the documents come from tile-signoff-4 and top-signoff-5, on the same
layouts as the release runs.

``make signoff`` ran on a clean clone of 0d86487 beside the locked limits:
its layout stages first (``make THREADS=8 views-tile final-top
check-bumps``, 11 min 29 s, beside the release runs), which gave DEFs
identical to the working build's at both levels, and then ``make
THREADS=8 SIGNOFF_ARGS="-j 14" signoff`` (64 min 20 s), which found the
layouts up to date, ran the sign-off command whole on the tile and then
the top, each comparing its figures with the record, and the own checks.
Both levels gave SIGNOFF PASS (28 and 30 checks passed), and every own
check passed.

5.2 Release 1.1 on top-route-34
-------------------------------

With the top drawn again (runs/top_spine_lines.rst), ``make signoff`` ran
on a clean clone of commit 6ed13c8 with an empty build folder, beside the
locked limits, with the record written (``make THREADS=8
SIGNOFF_ARGS="-j 14 --record" signoff``, make-signoff-5, 43 min 58 s).
Its flow rebuilt both levels in 3 min 52 s, and the DEFs are byte for
byte those of the earlier builds of the same flow (tile-route-9 and
top-route-34). It then ran the sign-off command whole on the tile
(tile-signoff-5, 14 min 34 s) and the top (top-signoff-7, 24 min 28 s),
each writing its figures to ``runs/signoff.csv``, and the own checks
(own-checks-12, 54 s):

.. code-block:: text

   SIGNOFF PASS vce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS vce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   scan shift: 36 chains, 0 failed, 1723 cycles at 100 MHz
   skew across the unit                   15.8  limit  100.0  pass core_clk registers 459.1 to 474.9 ps
   setup all       slack     25.9 ps  pass rd_data_valid[5] -> u_tile_5/u_read.rd_data_ready$_DFF_P_/D
   flat timing func slow: 0 misses
   hold  all       slack      6.1 ps  pass rd_data_valid[7] -> u_start.data_queued[7][4]$_DFFE_PP_/D
   flat timing shift fast: 0 misses
   SPARE DISTANCE PASS

The worst spare distance is 13.9 um in the tile (XOR2) and 23.6 um in the
top (AOI22 and the scan flop).

The top's levels check passed, the tile's run having come first in the
same build folder. Its RTL check noted no compare point resting on random
cycles this time.

The base-layer comparison's trials ran again on the release's layouts
(base-layers-3, ``make base-layers-trials`` at one thread, 10 min 49 s):
at each level it passed the unchanged copy and failed the cell moved by
one site, the added cell and the changed master, each under its own
category and on the GDS layers below V1 (tile 14, 8 and 6 layers
differing; top 14, 8 and 7).

The release commit is 5f8134b, which differs from 6ed13c8 in documents
and run records only. Its release runs ran whole in the same clone, after
``git pull``, on the same build, whose stages found their inputs unchanged
(tile first, then the top, 14 jobs). Each compares its figures with
``runs/signoff.csv`` and allows no open item; ``signoff/pending`` is
empty.

.. code-block:: text

   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vce_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS vce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The IR maps drawn from the release runs are byte for byte those of
tile-ir-4 and top-ir-9, and their power figures are the record's (tile
9.63 mW under compress, unit 97.7 mW under expand as the top's check
counts it).

.. list-table:: Release runs and hand-off of release 1.1
   :header-rows: 1
   :widths: 22 18 20 40

   * - Run
     - Commit
     - Time
     - Verdict
   * - make-signoff-5
     - 6ed13c8
     - 3 min 52 s flow, 43 min 58 s in all
     - SIGNOFF PASS at both levels, figures recorded; own checks pass
   * - tile-release-3
     - 5f8134b
     - 14 min 19 s
     - SIGNOFF PASS, 28 checks passed, the record among them
   * - top-release-4
     - 5f8134b
     - 22 min 9 s
     - SIGNOFF PASS, 30 checks passed, the record among them
   * - handoff-3
     - 5f8134b
     - 17 s
     - 22 files, ``MANIFEST`` naming the commit
   * - make-signoff-6
     - 5f8134b
     - 3 min 30 s at 8 threads flow, 38 min 52 s in all
     - SIGNOFF PASS at both levels, records compared; own checks pass
   * - base-layers-4
     - 5f8134b
     - 1 min 16 s
     - the builds of make-signoff-5 and make-signoff-6 the same at both
       levels

``make signoff`` ran again on a second clean clone, of the release
commit, with an empty build folder (``make THREADS=8 SIGNOFF_ARGS="-j 14"
signoff``, make-signoff-6): the DEFs are again those of tile-route-9 and
top-route-34, both levels gave SIGNOFF PASS with their figures compared
with the record, and every own check passed. ``make base-layers`` found
no instance and no layer below V1 differing between its build and
make-signoff-5's (base-layers-4).

6. Not run
==========

- Another draw of the top's placer (seed 3) packs the spine's data
  registers by one tile row and ends global routing 209 tracks over,
  whatever the tap lines do (runs/top_spine_lines.rst, section 6); the
  flow's own draw is clean, and a change that moves the top's placement
  must be judged at global routing again.
- The spare cells have not been used in a trial change: no metal-only
  patch was made and routed, so how many spares a real change finds near
  its logic, and whether its routes stay clear of V1 enclosure changes,
  is untried.
- The distances are measured between cell origins on the final layouts
  of this release; another placement moves the top's registers, and the
  check must be run again on it.
