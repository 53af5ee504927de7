===============================================================================
tile-route-11 to top-signoff-11: counter requests, staging depth, shift models
===============================================================================

Release 1.3 (commit dd4d273) had three faults whose repair changes the
RTL and the flow. All three are made in one new layout of both levels,
from synthesis, which is then signed off again. This record gives each
fault with its test, the one miss of the new layout and its fix, and the
figures against release 1.3.

1. Counter requests during a core reset
=======================================

OPS, ROWS and HOLDS are core_clk registers reset by ``core_rst_n``.
Release 1.3's AXI4-Lite slave chose its response from the offset alone
and sent the counter write strobes whatever the core domain's state, so
a counter write in a core reset was answered OKAY and then lost to the
reset, and a read was answered OKAY with 0. The slave now refuses every
read and write of the three counters while ``counters_ready`` is low:
the core reset register, the tiles' reset and the core reset input
together (``vce_top.sv``). A refused request is answered SLVERR, sets
STATUS.ERR and changes nothing (interface, sections 4.2 and 5.3).

The bench's ``core_reset`` run gained the case of a counter write and a
counter read well inside a core reset, for each counter, and a sweep of
requests across the reset's edges against the refusal window. Release
1.3's slave is kept as the planted fault
``tests/faults/counter_reset_release_1_3.patch`` of the top's
configuration. The sign-off command's fault check of top-signoff-11 ran
it and the run failed with 37 bench errors, the first of them::

    BENCH ERROR cycle 48 seed 1 lane 0 row 0: write at 0x08 got bresp 0

The RTL passes the same run in tile-signoff-11 and top-signoff-11.

2. Staging depth
================

``STAGE_DEPTH`` was 8, chosen as the depth nearest the plan's cell count.
By specification section 2.3 the staging queue never holds more than two
entries, so the depth is now 2. The tile's outline follows the smaller
netlist: ``TILE_ROWS`` is 181 and the die width is rounded up to the pin
pitch. The cells and outlines are given in the table below.

.. list-table:: Tile and unit at staging depths 8 and 2
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3, depth 8
     - Depth 2
   * - Tile, synthesized cells
     - 18,408 (tile-signoff-9)
     - 17,132 (tile-signoff-11)
   * - Tile, placed cells with spares
     - 22,047 (tile-route-10)
     - 20,755 (tile-route-11)
   * - Tile outline
     - 135.0 x 54.0 um, 7,290 um2, 192 rows
     - 127.656 x 51.030 um, 6,514 um2, 181 rows
   * - Unit outline
     - 582.768 x 178.2 um, 103,849 um2
     - 553.392 x 171.720 um, 95,028 um2
   * - Bumps, VDD and VSS
     - 24 and 24
     - 17 and 16

The bench's ``write_stall`` and ``group_stall`` runs at depths 2, 3 and 8
(``make depths``) are given in the README with the run that made them.

3. Timing models of the shift mode
==================================

Release 1.3 handed off the top's models of the functional constraints
only. In them ``scan_in`` and ``scan_out`` are timed against core_clk
and csr_clk, and test_clk has no arc, so chip-level shift timing with
those models checks no scan port. The views step now also writes
``vce_top_shift_ss.lib``, ``_tt`` and ``_ff`` from the shift constraints,
one corner a session, and ``make handoff`` carries them. In the shift
models every ``scan_in`` and ``scan_out`` arc refers to test_clk, as read
from the Liberty files of top-route-40. test_clk's insertion at the top's
registers is 447.6 ps mean at SS (434.1 to 489.2) and 276.7 ps at FF
(268.0 to 286.4) in those views, and 533.7 ps late from the port to any
register in the own clock check (own-checks-18).

4. The flat timing miss
=======================

On the first layout of the new RTL (tile-route-11, top-route-39) both
levels met timing at sign-off without the record (tile-signoff-10, setup
+37.7 ps; top-signoff-10, setup +6.2 ps), but the own flat timing check
failed (own-checks-17)::

    setup all       slack     -2.1 ps  FAIL rd_data_valid[0] -> u_tile_0/u_read.rd_data_ready$_DFF_P_/D
    flat timing func slow: 2 misses

Tiles 3 and 2 missed by 1.5 and 0.8 ps on the same path. The input
budgets count from the register nearest the mean clock arrival. In the
flat timing every tile register counts in that mean, and the chosen
register arrived at 455.0 ps at SS. The layout and the top's sign-off see
the tiles as timing models, so their mean is that of the top's registers,
which the eco stage put 7.0 ps before the tiles' registers at SS
(435.8 against 442.8 ps in top-route-40). On the top's side the path passed a delay
cell that an earlier repair had used as a buffer, and a hold buffer.

The top's layout-only constraints (``flow/vce_top/margins.sdc``) now
repair the core_clk inputs against 20 ps more input delay. The tile is
unchanged. The results are given in the table below.

.. list-table:: Top layout before and after the input margin
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - top-route-39
     - top-route-40
   * - Flat setup, SS (own check)
     - -2.1 ps (own-checks-17)
     - +14.3 ps (own-checks-18)
   * - Top setup at sign-off
     - +6.2 ps (top-signoff-10)
     - +21.6 ps (top-signoff-11)
   * - Top hold at sign-off
     - +5.6 ps (top-signoff-10)
     - +2.9 ps (top-signoff-11)
   * - Global route, tracks over (first route / stage)
     - 1 / 0
     - 0 / 0
   * - Cells, final
     - 31,384
     - 31,001

The top's worst hold, +2.9 ps at FF in shift mode, is the path from
``rd_data_valid[2]`` into tile 2 (+4.6 ps in the functional mode). The
flat timing, which reads the tiles' netlists, gives every path across
the boundary at least 14.0 ps of hold at FF (own-checks-18).

5. Figures against release 1.3
==============================

The sign-off figures of both layouts are given in the table below. The
new figures come from tile-signoff-11 and top-signoff-11 (whole runs with
``--record``), own-checks-18 and the IR maps and power breakdown drawn
from those runs; release 1.3's from tile-signoff-9, top-signoff-9 and
own-checks-16.

.. list-table:: Release 1.3 and the new layout
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.3
     - New layout
   * - Cells, tile / top, synthesized
     - 18,408 / 8,190
     - 17,132 / 8,184
   * - Cells, tile / top / unit, placed with spares
     - 22,047 / 31,166 / 207,542
     - 20,755 / 31,913 / 197,953
   * - Setup at SS, tile / top / flat
     - +76.4 / +27.1 / +7.8 ps
     - +37.7 / +21.6 / +14.3 ps
   * - Hold, tile / top / flat
     - +7.7 / +2.3 / +8.6 ps
     - +7.0 / +2.9 / +8.4 ps
   * - IR at 1.25x, tile VDD / VSS (limit 0.625%)
     - 0.279% / 0.291%
     - 0.327% / 0.327%
   * - IR at 1.25x, top VDD / VSS (limit 2.375%)
     - 1.378% / 1.597%
     - 1.852% / 2.176%
   * - Virus power, unit / tile / top's own cells (TT, expand)
     - 84.527 / 8.197 / 18.954 mW
     - 82.927 / 8.048 / 18.544 mW
   * - Sign-off verdicts
     - PASS, 27 and 30 passed
     - PASS, 27 and 30 passed
   * - Mutants caught, tile / top (all; control)
     - 30 of 30, 19 of 20 / 29 of 30, 16 of 20
     - 29 of 30 (30 of 30 with the case of section 7, make-signoff-11), 19 of 20 / 29 of 30, 17 of 20

The tile's worst setup path is now the input ``ctl_sew[1]`` into
``u_pack.up_count[3]``, at +37.7 ps against +76.4 ps in release 1.3. The
cause of the loss was not traced. The tile's drop rose with its power density, and the top's
with the unit's smaller bump array (33 bumps against 48). Both stay
within their shares.

6. Clean build and release runs
===============================

On clean clones with empty build folders the flow at 8 threads rebuilt
both layouts with the same DEFs. The runs are given in the table below.

.. list-table:: Clean builds and release runs
   :header-rows: 1
   :widths: 24 16 60

   * - Run
     - Commit
     - Result
   * - make-signoff-9
     - c6c4b7c
     - Pass: tile 28 passed, record 18 of 18; top 31 passed, record 19 of 19; own checks pass (33 min 20 s, sign-off at 12 jobs)
   * - make-signoff-10
     - 425b800
     - Failed: tile 28 passed, record 18 of 18, mutants 30 of 30; the top stopped by the kernel for memory in its fault check at 12 jobs, after every other check passed
   * - make-signoff-11
     - 425b800
     - Pass at 8 jobs: tile 28 passed; top 31 passed, record 19 of 19, faults 12 of 12; own checks pass (47 min 36 s)
   * - tile-release-7, top-release-7
     - 425b800
     - Pass with ``--release``: 28 and 31 passed, records compared, nothing open
   * - handoff-6
     - 425b800
     - 25 files, the top's shift models among them; ``runs/release_1_4.manifest``
   * - ir-maps-release-6
     - 425b800
     - IR maps byte for byte those of tile-ir-7 and top-ir-12; unit 82.927 mW, tile 8.048 mW

The top's fault check builds one bench a job, about 2.8 GB each, so at
12 jobs the top's sign-off ran out of the machine's 48 GB, as did
top-release-6 at 05cbd28 with other builds beside it.

7. Unchecked and open
=====================

- Tile mutant 30 (``start`` stuck at 1 in ``start_compress`` of
  ``vce_tile_read.sv``) survived the bench in tile-signoff-11. A proof
  job on the whole unit found it visible at the bank write port, where
  reasoning had taken it for invisible, and ``write_stall`` gained a case
  of one-cycle stalls at mode boundaries on which it fails
  (``doc/verification.rst``, section 3.2; bench-boundary-1). The sign-off
  runs named above ran the bench without that case.
- The top's worst hold is +2.9 ps. It rests on the tiles' timing
  models; the flat timing gives the boundary at least 14.0 ps.
