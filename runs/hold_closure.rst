===============================================================================
tile-route-5 to -8, top-route-17 to -24, own-checks-7 and -8: hold at its cause
===============================================================================

The first full pass closed hold by margin. About 56,000 of the unit's
255,848 cells were hold buffers: 4,884 in each tile, where the scan chains
were stitched by location before the clock tree and nearly every shift path
crossed from one clock-gate branch to another, and 17,395 in the top, whose
register trees were balanced to the tiles on global-route estimates and
padded with a 25 ps hold margin for the difference. This pass removes each
cause, rebuilds both levels and signs them off again. The RTL is unchanged
(frozen at commit 7e64b7a).

1. Tile: scan chains along the clock tree
=========================================

After the clock tree is built, the chains are stitched again
(``flow/scripts/scan_order.tcl``). Each scan flop is grouped by the clock
gate above its leaf buffer and then by the leaf buffer itself. Gates are
taken west to east by their centroid, the leaf groups of a gate in a
nearest-neighbour walk, and the flops of a leaf in a nearest-neighbour
walk. The sequence is then cut into four chains of 1,451 flops, whose
ports stay on the west edge. In tile-route-8 the 5,804 flops fall into 49
gate groups (48 clock gates and the ungated root) and 214 leaf groups, so
a chain steps from one leaf buffer to another 213 times in all.

Two more changes belong to the same cause:

- Hold repair after the tree and on the global routes pads only the ends
  that miss the margin. The router's own repair after global routing
  padded every end that met hold narrowly, for its own allowance for
  coupling, which the margin covers already (267 buffers in the tile, 4,957
  in the top where 174 ends missed). That repair is replaced by the same
  steps without the padding (``flow/scripts/grt_repair.tcl``).
- The kit's delay cells (HB1xp67 to HB4xp67) may be used for hold repair.
  The stock dont-use list bars them by its pattern for the thinnest cells.
  HB1xp67 is slower than a BUFx2 in 80% of its area.

Of the 874 hold buffers that remain in tile-route-8, 403 chains of them
start at an input port or its port buffer (mostly ``rd_data`` and
``rd_mask``, which count from the mean arrival with no minimum delay) and
308 at a register. 40 pad a shift path, and none of those joins two flops
on the same leaf buffer. An earlier build of the pass, with the tile's 8 ps
margin on the inputs too, had one such path, ``u_pack.up_count[3]`` to
``u_pack.up_count[4]`` on the buffer below the row gate. Its report at FF,
from the flow's final extraction, shows why it took a delay cell: the SI
pin's hold time and the uncertainty come to 17.9 ps, and the two clock
pins on the same leaf lie 18.9 ps apart in the analysis through the 5%
derate on the early and late trees, of which 18.0 ps comes back as common
path.

.. code-block:: text

   110.0 ^ u_pack.up_count[3]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
   137.0 v u_pack.up_count[3]$_DFF_P_/QN    27.0 ps clock to output
   150.3 v hold3124/Y (HB1xp67_ASAP7_75t_L) 13.4 ps
   150.4 v u_pack.up_count[4]$_DFF_P_/SI
   128.9 ^ u_pack.up_count[4]$_DFF_P_/CLK
   10.0 clock uncertainty, -18.0 reconvergence pessimism, 7.9 library hold time
   required 128.7, arrival 150.4, slack +21.6 ps

Without the delay cell the slack is +8.2 ps, which meets the 8 ps margin
on the final extraction but not on the global-route estimate that the
repair used.

2. Top: register roots balanced on extracted wires
==================================================

The top's register trees are balanced to the tiles' registers twice before
detailed routing, on placement and on global-route estimates. Both run
slower than the extraction. In top-route-17 the routed and extracted
layout put the top's core_clk registers at a mean of 442.3 ps (slow) and
282.8 ps (fast), against 469.1 ps and 300.0 ps for the tiles' registers:
26.8 ps and 17.2 ps early, where the global routes had shown them
balanced. With a 5 ps hold margin the routed top then missed hold by
10.8 ps at FF (TNS -3,984.5 ps).

A new stage runs after detailed routing (``flow/vce_top/eco.tcl``, make
target ``eco-top``). It extracts the routed top, measures both register
groups against the tiles' registers at both corners, pads each root with
the smallest buffer while that brings them nearer, repairs setup and then
hold on the extracted wires, places the new cells with every other cell
locked, routes the changed nets again and extracts once more. A pad that
would leave the registers later than the tiles' at the slow corner stays
out, and the fast corner's hold is left to the repair. The first trial,
with two BUFx4f pads (about 18 ps each at SS), left the registers 5.8 ps
late and missed setup by 12.5 ps on the spine paths into the tiles; one
BUFx2 that left them 3.5 ps late still missed setup by 1.9 ps at sign-off
(top-route-22).

The hold margin of the stage is the measured difference between its own
extraction and the sign-off command's. With a margin of 5 ps, a
timing-only sign-off run missed hold by 0.5 ps at FF on
``u_tile_3/up_data[20]`` into ``u_spine.g_source[3].chunk[20]``, a path
that the stage gave +7.6 ps. On the ten worst hold paths of that run the
two extractions differ by 7.2 to 8.2 ps on the paths from the tiles into
the gated spine registers, all of it in the spine's register tree, so the
stage repairs hold to 8 ps. The layout's own hold margin before routing is
5 ps (25 ps before), the difference that the routed layout showed against
the global routes once its registers were balanced again.

The last layout of the pass (top-route-24) needed no pad. Its stage
report:

.. code-block:: text

   ECO routed  core_clk slow registers at  458.3 ps, tiles' registers at  460.2 ps
   ECO routed  core_clk fast registers at  282.4 ps, tiles' registers at  295.6 ps
   ECO routed   fast setup   197.6 ps  hold    -5.0 ps  hold tns    -308.6 ps
   ECO repaired fast setup   197.6 ps  hold     8.1 ps  hold tns       0.0 ps
   ECO: 828 new cells, 1170 nets routed again
   ECO: 0 router violations
   ECO final    slow setup    14.6 ps  hold    19.7 ps  hold tns       0.0 ps
   ECO final    fast setup   197.6 ps  hold     8.0 ps  hold tns       0.0 ps

Two faults of the balance steps were found on the way. A pad ahead of the
trunk's root, on the net from the clock mux, delayed the register roots as
well, so a late register tree now delays the trunk at its first buffer.
And when the gap changed sign from pad to pad, the balance padded the
register root and the trunk in turn up to its limit of 24 pads (tiles'
registers at 677 ps on the global routes of top-route-23); both steps now
pad one side only and take back a pad that overshoots.

3. Hold at the unit's ports and across the tile edge
====================================================

The flat timing of the unit (own-checks-7) failed where the tiles' and the
top's analyses each passed. Three causes were found and mended:

- The flat script read the constraints before the parasitics, so the
  register nearest the mean arrival, which every port budget takes as its
  reference, was chosen on wires without delay. It took a spine register
  that lay 32 ps ahead of the tiles' registers at FF once the wires were
  in. The constraints are now read after the parasitics
  (``scripts/flat_timing.tcl``). The planted fault of the flat timing
  check still fails it (own-faults, section 6).
- Inside the unit a tile input is timed from a register in another clock
  branch, so the trunk's 5% derate applies in full, where the tile alone
  shares its root with the reference. With the tile's 8 ps margin alone,
  ``rd_data[415]`` into tile 3 missed hold by 2.8 ps. The tile's layout
  constraints now take its inputs' minimum delays 10 ps earlier
  (``TILE_INPUT_HOLD_MARGIN`` in ``flow/flow.mk``); the sign-off
  constraints are unchanged.
- The csr_clk registers hang on a root of twenty pad buffers, which slow
  down from the fast corner to the slow one far more than the tiles' trunk
  wires do, so they lie up to 54 ps from the tiles' registers at one corner
  or the other. In shift mode the AXI4-Lite ports count from test_clk's
  mean arrival over the unit, and missed hold by up to 19.8 ps. The top's
  layout margins (``flow/vce_top/margins.sdc``) now repair paths within
  csr_clk with 75 ps of hold uncertainty, and keep 50 ps between the
  register and the top's own scan outputs (``scan_out[32]`` had missed by
  4.5 ps).

A stamp fault of the flow came to light with the last change: a stage's
stamp held its input database but not the constraints that come with it,
so a change to the layout margins stopped at the floorplan. Each stamp now
holds both.

4. Global routing of the top
============================

Global routing of top-route-16 ended with 1,346 tracks over on 1,288 gcell
edges, all in the strip. Global-route trials on that layout showed that
the M8 mesh's connections take no M7 track that matters: M7 was used to 8%
and had no overflow, and removing every M7 to M8 via changed nothing
(1,126 tracks in a route without timing). The tracks are taken by the
15,586 via stacks from the M2 rails to the M7 straps (12,724 of them in
the strip): each had arrays of seven cuts on V2 to V4 and V6, with a
0.5 um pad on M4 and a 522 x 54 nm pad on M6, off the track grid. Removing
the stacks in the strip took the overflow to 104. The overflow lies on the
horizontal layers at the strip's edges next to the tile rows (y = 60 to
75 um and 105 to 120 um).

A trial grid (single cuts on the tracks from V2 to V5, each M6 landing cut
back to the 32 nm bar of its vias, M5 pieces merged into rectangles) cut
the overflow to 34 tracks on the first pass's layout and to 65 on this
pass's, with router DRC 0. It raised the worst VDD drop at 1.0 times
virus power from 1.395% to 1.696% (limit 1.9%), at a clock root buffer
fed through one single-cut stack of about 59 ohm, and its edited shapes
were not run through the deck's DRC. It is not adopted.

With the old grid, this pass's top has fewer buffers in the strip, and
global routing ends with 200 tracks over on 198 gcell edges (top-route-24);
every edge has free tracks before the router's 25% reserve, and detailed
routing ends with no violation. A route without timing on the placed top
gave 226 tracks with the stock reserve on every layer and 66 with 15% on
every layer, so the overflow is demand at the strip's edges within the
reserve. Zero overflow is not reached. That stays open.

5. Verification
===============

The bench now ends with a fatal error after ``BENCH FAIL``, so its exit
code is non-zero on any failure; ``make bench-fault`` shows it on a planted
fault that holds a stalled lane one cycle longer (exit 1). The write-stall
latency window ends at the interface's bound, ``STAGE_DEPTH`` + 1 cycles
after ``wr_ready`` returns; the design stays well inside it (at most two
cycles), which the bench does not hold it to. Of the survivors of the
first pass, the tile's mutant 96 is caught by a new ``source_pause`` case
(an expand group whose first row has no active element, with row 1 held
back), and mutants 4 and 95 (the same line in the carry path, top and
tile draws) and 26 (top) are proved invisible at the ports by formal
proofs under the interface's input rules. The sign-off command still
counts 4, 26 and 95 as survivors, since it knows nothing of the proofs.
doc/verification.rst gives the runs, the proofs and their limits.

6. Before and after
===================

The table below compares the first pass's signed-off layouts with this
pass's. Sign-off figures come from whole runs (tile-signoff-2 and
top-signoff-2 before; tile-signoff-3 and top-signoff-3 of make-signoff-2
after), cell and hold-buffer counts from the final databases, global-route
overflow from the flow's log, and flat timing from own-checks-6 and
own-checks-9.

.. list-table:: Before and after (first pass / this pass)
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - vce_tile
     - vce_top
   * - Hold buffers
     - 4,884 / 874
     - 17,395 / 3,289
   * - Cells, final
     - 25,731 / 21,716
     - 50,000 / 36,897
   * - Utilization (sign-off)
     - 60.7% / 56.2%
     - 5.3% / 4.2% of the core around the tiles
   * - Virus power, TT
     - compress 9.84 / 9.60 mW; expand 9.72 / 9.49 mW
     - expand, tiles at their compress run: 106.0 / 100.2 mW
   * - Worst drop at 1.25x, VDD
     - 0.490% / 0.326%
     - 1.744% / 1.629%
   * - Worst drop at 1.25x, VSS
     - 0.394% / 0.339%
     - 1.985% / 1.886%
   * - Setup func, SS / TT / FF (ps)
     - +81.2 / +139.9 / +158.3; +62.6 / +130.3 / +157.2
     - +30.8 / +135.7 / +181.2; +11.1 / +152.5 / +201.9
   * - Hold func, SS / TT / FF (ps)
     - +25.2 / +12.9 / +6.6; +22.9 / +12.9 / +6.6
     - +39.7 / +20.9 / +8.6; +21.1 / +12.8 / +4.0
   * - Setup shift, SS / TT / FF (ps)
     - +4,255.7 / +4,461.3 / +4,574.7; +4,248.2 / +4,463.4 / +4,576.2
     - +952.4 / +965.1 / +974.1; +947.1 / +961.6 / +971.5
   * - Hold shift, SS / TT / FF (ps)
     - +25.2 / +12.9 / +6.6; +22.9 / +12.9 / +6.6
     - +6.6 / +17.8 / +7.1; +21.1 / +12.8 / +2.6
   * - Global-route overflow (tracks)
     - 8 / 1
     - 1,346 / 200
   * - Router DRC, deck DRC
     - 0, clean / 0, clean
     - 0, clean / 0, clean

Across the unit, flat timing (own-checks-6 / own-checks-9) gives setup
+34.6 / +28.3 ps and worst hold +1.0 / +6.6 ps, and the unit holds 255,848
/ 210,625 cells.

7. Sign-off
===========

``make signoff`` ran on a clean clone of commit 51e0d34, beside the
project's locked limits, with an empty HOME and 12 threads
(make-signoff-2). A first call with ``--record --release`` built both
levels (6 min 36 s) and stopped at the sign-off command, which writes a
record only in a run of its own. The second call, with ``--record``,
reused the layouts and ran the command whole on the tile and then on the
top, and the own checks, in 64 min 9 s. Both levels give SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS vce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   figures: ... cell_area_um2=3844.2 power_mw=9.6048 setup_slack_ns=0.062571 hold_slack_ns=0.006616
   SIGNOFF PASS vce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: ... cell_area_um2=4315.9 power_mw=100.25 setup_slack_ns=0.011142 hold_slack_ns=0.00256

The tile's run took 1,142 s (tile-signoff-3) and the top's 2,643 s, most
of it in the deck's DRC (top-signoff-3). Their figures are recorded in
runs/signoff.csv. The DEFs built in the clone and in the working build
are the same, and the own checks (own-checks-9) gave the figures of
own-checks-8: 36 chains shift, no control output unknown after either
reset, and the clock and flat-timing checks pass (section 6). The
planted fault of each own check still fails it (own-faults on the same
layouts). Worst drop at 1.0x virus power: tile 0.261% (VDD) and 0.271%
(VSS), top 1.303% and 1.509% (tile-ir-2, top-ir-6, the IR maps of
doc/images).

8. Not run or not met
=====================

- Global routing of the top does not end with zero overflow (200 tracks,
  section 4).
- The trial grid of section 4 was not run through the deck's DRC, and is
  not used.
- The tile's power under the expand virus (tile-power-2) comes from a
  power check alone on a copy of the tile's configuration with only the
  workload changed, not from a whole run.
- The formal proofs run outside make and CI. The proof of mutants 4 and 95
  assumes the spine rules of the specification; a proof at the unit level
  without them ended with no verdict after 12 minutes and was stopped.
