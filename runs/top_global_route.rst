===============================================================================
top-route-25 to -28, top-signoff-4, own-checks-10: the top's global routing
===============================================================================

Global routing of the signed-off top (top-route-24, flow of commit 51e0d34)
ended its first route with 200 tracks over the router's adjusted capacity
on 198 gcell edges. This record reads where those tracks went, removes the
two causes found, and signs the top off again. Global routing of the new top
(top-route-28, flow of commit f266ef4) ends with no track over, both at the
end of the first route and after the stage's repairs. The tile and the RTL
are unchanged (tile-route-8; RTL frozen at commit 7e64b7a).

Two figures of the earlier records need a correction:

- The 200 tracks were the first route's. The repairs of the global-route
  stage (setup, then hold) update the routes incrementally, and in
  top-route-24 that update ended with 933 tracks over on 931 gcell edges;
  detailed routing started from those routes.
- The flow's stage message gave the last rip-up round's count, not the
  router's final report. The tile's "1 track" was such a count; its final
  report has none over (tile-route-8). The message now prints the final
  report's total and the count after the repairs
  (``tools/grt_overflow.awk``).

1. What took the tracks
=======================

Read from the first route's guides and congestion report of top-route-24:

- The strip between the tile rows spans y = 58.32 to 119.88 um. Measured
  in bands of 2.28 um, the horizontal layers (M2, M4, M6) carried 40 to 49%
  of their tracks from y = 59 to 70 um and from 100 to 118 um, and under 3%
  from 77 to 91 um. The middle of the strip was nearly empty.
- The overflowed edges were horizontal edges next to the tile rows, most of
  them on the M7 strap columns. Over 90% of the nets that crossed them were
  driven by buffers, and the cells that each joined lay 10 to 100 um apart
  along the tile row (median about 40 um).
- Those buffers belonged to the trees of ``spine_data``. Each of its 1,024
  bits runs from its register to the same pin of all eight tiles, four on
  each side of the strip, the four columns' pins at the same x. Placement
  repair buffers each bit for its most critical pins: its registers stood
  by the tile that feeds them, at the strip's edge, and so did its trees.
  After placement 15,869 of the top's repair buffers stood within 17 um of
  a tile row, against 2,568 in the middle, and each bit's trunk ran along a
  tile row (spine_data[352], for one, ran 300 um along the lower row at
  y = 62 um, with one branch up to each upper tile).
- The grid's stacks from the rails to the M7 straps: under each strap,
  every rail of its net had a stack whose M3 and M5 landings (486 and
  492 nm long) closed 13 M3 and 10 M5 tracks, and whose M4 and M6 landings
  lay off the tracks, the M6 one 54 nm high, which the kit spaces 72 nm
  from other M6 shapes. No wire crossed a strap column upright below M7,
  a tile pin under a strap left the strip's edge only sideways, and each
  strap column closed two or three horizontal tracks at every rail. With
  the router's reserve cut from 25% to 5% (a diagnostic, not a setting),
  that grid still ended with 6 tracks over, all on upright edges at strap
  columns by the tile rows; a grid of single-cut stacks on the tracks ended
  with none. Removing every M7 to M8 via changed nothing (runs/hold_closure.rst,
  section 4): the M8 mesh's connections take no track that matters.
- The router: its rip-up rounds roughly halve the overflow, and it ends at
  the first round that gains nothing once no edge is short of physical
  tracks. Layouts that differ only slightly end anywhere from 20 to 490
  tracks over; the overflow after the first round of rip-up follows the
  changes steadily, and is the better measure of a change.

2. Trials
=========

Global routing alone (top-grt-trials, about 50 runs): the clock-tree
database of top-route-24 with its grid rebuilt, routed as the flow's
global-route step does, with the reserve of 25% on every layer unless
noted. Overflow is in tracks at the end of the first route.

.. list-table::
   :header-rows: 1

   * - Grid
     - Overflow
   * - As built (arrays of seven cuts on V2 to V4 and V6, one V5 cut)
     - 200
   * - No rail stacks at all (not a grid; for the bound)
     - 42
   * - M4 and M6 landings on the tracks
     - 201
   * - M3 to M6 landings on the tracks
     - 188
   * - At most two, or four, cuts a row
     - 279, 210
   * - Single cuts on the tracks from V2 to V5, arrays on V6
     - 99
   * - The same, with two more single-cut stacks beside each
     - 145
   * - No M2 rails in the strip (M2 has 16% more tracks)
     - 211
   * - No rails or stacks within 1.62, 3.24 or 5.4 um of the tile rows
     - 191, 217, 130
   * - Stacks over the strip on every second or third strap column only
     - 210, 199
   * - Stacks over the strip on alternate columns row by row
     - 136
   * - As built, reserve 20%, 15%, 10%, 5% (diagnostic)
     - 149, 29, 14, 6
   * - Single cuts on the tracks, reserve 15%, 5% (diagnostic)
     - 19, 0

Floorplan to global route (top-flow-trials 1 to 18), each on a copy of the
top's synthesis results with one change to the flow; overflow at the end
of the first route, with the overflow after the first round of rip-up in
brackets (as built: 200 [24,129]).

.. list-table::
   :header-rows: 1

   * - Change
     - Overflow [after one round]
     - Worst slow setup at global route
   * - As built (repeats top-route-24)
     - 200 [24,129]
     - -3.2 ps
   * - Placement density 0.45, 0.35 (from 0.60)
     - 1,518 [27,422], 462 [22,012]
     - +28.7, +25.0 ps
   * - Placement aiming lower on congestion, three settings
     - 375, 425, 820 [15,942 to 24,477]
     - -1.8 to +41.3 ps
   * - Spine registers kept to a band at y = 70 to 108 um
     - 325 [60,380]
     - -43.0 ps
   * - Spine registers in a band at 84 to 94 um (the strip's middle)
     - 55 [5,987]
     - -11.8 ps
   * - The same band, 82 to 96 um
     - 151 [7,088]
     - +11.5 ps
   * - Band 84 to 94 um, single-cut stacks on the tracks
     - 20 [2,572]
     - +6.0 ps
   * - The same, with two more stacks beside each
     - 40 [2,956]
     - -10.5 ps
   * - Band 86 to 92 um, single-cut stacks and two more beside each
     - 170 [6,363]
     - +7.2 ps
   * - Band 84 to 94 um holding the spine's field registers too
     - 284 [5,728]
     - +5.9 ps
   * - Band 86 to 92 um, grid as built
     - 490 [10,558]
     - +15.7 ps
   * - Band 84 to 94 um, spine_data trees with one tap per tile column on
       the strip's centre line, three single-cut stacks
     - 1,792 [18,160]
     - -32.7 ps
   * - The same, the taps of each bit on a line of its own, the lines
       spread over the strip
     - 2 [1,533]
     - +0.8 ps
   * - Trees with spread lines, no band, three single-cut stacks
     - 20 [808]
     - +11.9 ps
   * - Trees with spread lines and the band, grid as built
     - 784 [5,043]
     - -4.9 ps

The register band moved the trunks' start into the middle, but the trees
still ran to the tile rows; and all 1,024 taps on the centre line packed the
middle instead. With each bit's taps on a line of its own, spread over the
strip, every band of the strip carries 23 to 37% of its horizontal tracks
(without the register band), and the first route's overflow falls by two
orders. The band is then no longer needed, and the registers stay by the
tiles that feed them.

Two more changes to the grid came from reading the last of the overflow,
which lay on strap columns: the single-cut stack's M6 landing was still
54 nm high, and its V5 was a generated via whose M6 end was 54 nm high too.
With the kit's own V5 via (32 nm high on M6) and the landing cut back to
32 nm, the M6 tracks at the strap columns come back (M6 resources in the
router's report from 768,751 to 829,853, against 834,244 with no stacks at
all), and the same placement ended with 1 track over instead of 20.

3. Candidate layouts
====================

Each built through the whole flow at 8 threads on a scratch checkout:

- top-route-25: spine registers in the band at 84.1 to 94.1 um, single-cut
  stacks and two more beside each. Global routing ended with 24 tracks
  over (19 after the repairs); detailed routing left 1,332 violations, all
  of the kit's rule that M5 shapes be plain rectangles, on the grid: where
  a stack's M4 and M6 tracks lie apart, the grid builder draws its M5 as a
  narrow run and a wider pad that only abut.
- top-route-26: the same, each stack's M5 pieces merged into their
  bounding rectangle. Global routing 279 tracks over (211 after the
  repairs); detailed routing clean. A partial sign-off run passed
  placement, electrical, slack and grid, and IR without the tiles' currents
  (top-route-26-partial); the candidate was set aside for the next.
- top-route-27: the flow of commit f266ef4 (below). Global routing ended
  with no track over, and none after the repairs; detailed routing and
  the extracted-layout stage clean.
- top-route-28: the same flow in the working checkout; its DEF is identical
  to top-route-27's.

The flow of commit f266ef4:

- Rail stacks (``flow/vce_top/pdn.tcl``, ``flow/vce_top/rail_stacks.tcl``):
  below M6 a single cut on each layer, on the routing tracks at the minimum
  width, V5 the kit's own via; the M6 landing cut back to 32 nm; each
  stack's M5 one rectangle; and two more stacks beside each at 0.144 um
  along the rail (four M3 and three M5 tracks), landing on the same M6 bar.
  By the sign-off's via resistances (V2 and V3 17.2 ohm, V4 and V5 11.8,
  V6 8.2) one stack of single cuts is about 58 ohm and one array stack
  about 20 ohm, of which its single V5 cut is 11.8; three single-cut stacks
  in parallel are about 20.5 ohm.
- ``spine_data`` trees (``flow/vce_top/spine_trees.tcl``, after placement,
  ahead of repair): each bit's repair buffers are taken out (17,495 in
  all), one tap buffer per tile column at the pins' x drives both tiles of
  the column, the register drives the four taps, and the taps of bit *b*
  stand on the line at y = 62.32 + 53.56 (*b* + 0.5) / 1,024 um, 4 um
  clear of the tile rows. Repair then buffers the trunks and sizes the taps.

.. list-table:: top-route-24 against top-route-28 (flow's reports and own checks)
   :header-rows: 1

   * - Figure
     - top-route-24
     - top-route-28
   * - Overflow, first route / after the repairs (tracks)
     - 200 / 933
     - 0 / 0
   * - Overflow after the first round of rip-up (tracks)
     - 24,129
     - 128
   * - Router violations after detailed routing and the ECO stage
     - 0
     - 0
   * - Cells / cell area
     - 36,897 / 4,315.9 um2
     - 37,166 / 3,895.9 um2
   * - Repair buffers (rebuffer) / hold buffers
     - 19,856 / 3,289
     - 4,251 / 2,998, with 4,096 spine taps
   * - Setup slow / fast (flow's final report)
     - +14.6 / +197.5 ps
     - +10.4 / +196.4 ps
   * - Hold slow / fast (flow's final report)
     - +19.7 / +7.9 ps
     - +17.9 / +7.8 ps
   * - Flat timing, func slow setup / worst hold (own checks)
     - +28.3 / +6.6 ps (own-checks-9)
     - +18.3 / +7.1 ps (own-checks-10)
   * - Skew across the unit; tile clock pins apart (SS)
     - 44.1 ps; 5.1 ps (own-checks-9)
     - 17.7 ps; 2.4 ps (own-checks-10)
   * - Port to register, core_clk / csr_clk (late, SS)
     - 518.7 / 536.6 ps
     - 506.1 / 551.3 ps
   * - SLVT share, top / unit
     - 16.3% / 3.3%
     - 11.3% / 2.4%

4. Sign-off
===========

The whole sign-off run of the new top, ``signoff run signoff/vce_top.toml
--record`` in the working checkout at commit f266ef4 (layout
top-route-28, 12 jobs), gave SIGNOFF PASS for vce_top in
50 min 13 s (top-signoff-4): 29 checks passed, with frozen, antenna,
rebuilt, faults and record not applicable (the record written, not
compared). Its figures replace the top's in ``runs/signoff.csv``. The
tile's whole run (tile-signoff-3) stands, on the same tile layout.

.. list-table:: top-signoff-3 (top-route-24) against top-signoff-4 (top-route-28)
   :header-rows: 1

   * - Figure
     - top-signoff-3
     - top-signoff-4
   * - Setup, func, SS / TT / FF
     - +11.1 / +152.5 / +201.9 ps
     - +11.6 / +143.2 / +192.8 ps
   * - Hold, func, SS / TT / FF
     - +21.1 / +12.8 / +4.0 ps
     - +17.4 / +11.6 / +3.1 ps
   * - Setup, shift, SS / TT / FF
     - +947.1 / +961.6 / +971.5 ps
     - +945.8 / +960.7 / +970.9 ps
   * - Hold, shift, SS / TT / FF
     - +21.1 / +12.8 / +2.6 ps
     - +17.4 / +11.6 / +3.1 ps
   * - Virus power, unit as the check counts it (expand, TT)
     - 100.2 mW
     - 96.9 mW
   * - Worst drop at 1.0x, VDD / VSS (limit 1.9%)
     - 1.30% / 1.51%
     - 1.27% / 1.48%
   * - Worst drop at 1.25x, VDD / VSS (limit 2.375%; top-ir-6, top-ir-7)
     - 1.629% / 1.886%
     - 1.582% / 1.853%
   * - Wire length
     - 987,758 um
     - 933,760 um
   * - DRC, LVS
     - clean
     - clean (213 of 1,062 windows drawn by the command; 221,049 markers
       in the 14 rules that stock blocks break too, not judged)

The worst hold path is now a tile's ``up_data`` into the spine's source
register (``u_tile_3/up_data[53]`` to ``u_spine.g_source[3].chunk[53]``,
FF, both modes). The worst drops lie at the tiles' current points, as
before. The sign-off command's RTL check noted that 2 of the top's 19,818
compare points (``u_pointer.row_offset[54]`` and ``[55]``) rest on 20,000
random cycles rather than a proof; whether earlier runs gave that note was
not recorded.

The project's own checks on tile-route-8 and top-route-28 passed
(own-checks-10, ``make own-checks``, 1 min 55 s at 3 threads): 36 chains
shift, the four-state reset check passes on the RTL and the netlists, the
clock check and flat timing find no miss. Their planted faults each fail
their check on the same layouts (own-faults-4).

The sign-off command's release run on the same layout, at commit c274d4f
(``--release``, 10 jobs), gave SIGNOFF PASS with nothing open in 55 min
53 s, its figures within 2% of the record (top-release-2). ``make signoff``
on a clean clone of commit 9fe1f1b beside the locked limits (8 threads,
86 min 53 s) rebuilt both levels to DEFs identical to the working build's, gave
SIGNOFF PASS for vce_tile and vce_top with their figures compared with the
record, and the own checks passed (make-signoff-3). No new release is
tagged: release 1.0 (commit 3a370b8) holds the earlier top. ``make
handoff`` builds the 22 files from the new layouts. CI on a clean clone at
commit c274d4f, with an empty HOME, gave 9 passed, 0 failed in 21 min 12 s
(4 threads, beside the release run).
