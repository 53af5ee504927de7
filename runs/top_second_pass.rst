===========================================================================
top-route-10 to -16, top-ir-1 to -4, own-checks-5 and -6: the unit rebuilt
===========================================================================

Both levels were built again from an empty build folder. The tile's flow
was unchanged since the tile's passing sign-off run but for a comment, and
it gave the same layout (tile-route-4): 25,731 cells, setup +78.5 ps at SS,
hold +6.6 ps at FF in the flow's final report, and the same DEF. The top's
layout took about three and a half minutes a run, so each change below was
judged on a whole run to GDS.

1. Changes to the top's flow
============================

- **Clock trunk.** The fishbone of top-route-9, with its near taps padded
  by buffers, put the tile clock pins 4.3 ps apart at SS and 21.1 ps
  apart at FF. top-route-10 kept the fishbone with two trunk buffers
  between columns, to cut the wire share of the far taps: the pins came
  to 7.0 ps (SS) and 10.7 ps (FF) apart, but at 291 to 298 ps, and the
  far column still needed 11 pads at the near one. That was dropped. In
  top-route-11 and -12 the trunk runs from the west-edge root to a split
  halfway between the second and third columns, and a west and an east
  branch each drive the taps of their two columns from the point halfway
  between them. Every tap sees the same cells and wire, and no tap needs
  a pad.
- **V6 spacing.** The via stacks from the top's M2 rails to its M7 straps
  get a cut pitch of 0.078 um.
- **test_clk.** A buffer is inserted beside the port, ahead of the two
  clock multiplexers, since the flow's port buffering skips inputs held
  by case analysis.
- **Bump list.** The grid step now writes the bump list after the grid is
  built, from the M9 straps as drawn. It gives the same points as the
  sign-off configuration (VDD at x = 26.88 um, VSS at 23.68 um in the
  first column).
- **Vt recovery.** On the routed layout, with extracted wires, SLVT cells
  off the clock network whose outputs keep over 80 ps of setup slack go
  to their LVT twins, and any that then fall under 25 ps go back.
- **Hold margins.** The flow repairs hold between core_clk and csr_clk
  with 25 ps more than the constraints' 10 ps, and the top's hold margin
  went from 8 to 25 ps (top-route-12), for the reason below.

2. Runs
=======

.. list-table:: Top runs of this pass (flow's final report, both corners loaded)
   :header-rows: 1

   * - Run
     - Trunk
     - Tile pins SS / FF (ps)
     - Setup SS (ps)
     - Hold SS / FF (ps)
     - SLVT before / after recovery
     - Cells
   * - top-route-10
     - fishbone, two buffers a column
     - 291.2 to 298.2 / 175.9 to 186.6
     - +42.8
     - +2.2 (worst)
     - 27.7% / 27.7% (no swap: a fault of the script, since mended)
     - 47,871
   * - top-route-11
     - split and branches, hold margin 8 ps
     - 254.8 to 259.0 / 171.8 to 175.0
     - +47.6
     - +10.1 / **-9.7** (TNS -4,664.9)
     - 30.9% / 5.7%
     - 41,452
   * - top-route-12
     - split and branches, hold margin 25 ps
     - 255.2 to 259.5 / 172.1 to 175.3
     - +46.2
     - +8.7 / +3.4
     - 27.8% / 7.7%
     - 45,793

top-route-11 missed hold at FF after detailed routing on the inputs into
the tiles (``rd_data``, ``rd_mask``, ``scan_in``, ``wr_ready`` and the
AXI4-Lite write data), by up to 9.7 ps, where global routing had shown
+8.2 ps. The input budgets count from the mean arrival at the top's
registers, and the routed register trees came out about 20 ps faster than
the global-route estimate that the registers were balanced on (core_clk
registers at a mean of 424.6 ps at SS, routed, against 444.0 ps estimated
at the tree), so the tiles' registers sit about 24 ps after them. The
larger hold margin of top-route-12 pays for that with 4,397 more buffers.
Balancing the registers on the extracted trees would save them; that is
left as it is.

Global routing of top-route-12 ended with 260 tracks over on 259 gcell
edges, all in the strip, and detailed routing ended with no violation.

3. Clock figures of top-route-12
================================

From the final report (extracted wires):

.. code-block:: text

   core_clk   slow  registers  2649  min  410.4  mean  428.8  max  441.0  spread  30.6  latest  472.8 ps
   core_clk   slow  blocks        8  min  255.2  mean  257.5  max  259.5  spread   4.3  latest  278.5 ps
   core_clk   fast  registers  2649  min  258.3  mean  267.4  max  275.7  spread  17.3  latest  294.2 ps
   core_clk   fast  blocks        8  min  172.1  mean  173.9  max  175.3  spread   3.2  latest  187.9 ps
   csr_clk    slow  registers    92  min  484.9  mean  485.8  max  487.2  spread   2.3  latest  521.9 ps
   csr_clk    fast  registers    92  min  278.2  mean  279.8  max  282.1  spread   3.9  latest  301.0 ps

The tile pins are reached 15 to 20 ps later than the plan's 240 ps,
within the caps of 600 ps (core_clk) and 710 ps (csr_clk) from port to
register.

4. Own checks (own-checks-5)
============================

``make own-checks`` on the final databases of the tile (tile-route-4) and
the top (top-route-12), flow of commit a27713e. Every check passed.

.. code-block:: text

   scan shift: 4 chains, 0 failed, 1723 cycles at 100 MHz                      (tile)
   scan shift: 36 chains, 0 failed, 1723 cycles at 100 MHz                     (unit, 49,173 flops)
   reset xcheck: reset both / core_first / csr_first, 0 of 13 outputs failed   (RTL and netlists)
   insertion from clk pin (late)         219.8  limit  350.0  pass
   skew within the tile                   10.9  limit   80.0  pass
   SLVT share of the tile (%)              0.8  limit   28.0  pass 194 of 25731 cells
   tile clock pins apart                   4.3  plan     10.0  on   (not a limit)
   core_clk port to register (late)      498.3  limit  600.0  pass top and tile registers
   skew across the unit                   50.5  limit  100.0  pass core_clk registers 410.4 to 460.8 ps
   csr_clk port to register (late)       521.9  limit  710.0  pass
   SLVT share of the top (%)               7.7  limit   28.0  pass 3516 of 45793 cells
   SLVT share of the unit (%)              2.0  limit   28.0  pass 5068 of 251641 cells

.. list-table:: Flat timing of own-checks-5, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Setup across a tile edge
     - Hold
     - Hold across a tile edge
   * - func, slow
     - +22.1
     - +25.1
     - +25.0
     - +59.4
   * - func, fast
     - +194.1
     - +239.6
     - +7.8
     - +26.5
   * - shift, slow
     - +952.7
     - +4,472.8
     - +7.2
     - +53.9
   * - shift, fast
     - +974.3
     - +4,688.9
     - +2.5
     - +24.9

.. code-block:: text

   setup all       slack     22.1 ps  pass wr_ready[5] -> u_sequencer.lane_pending[5][4]$_DFF_P_/D
   setup boundary  slack     25.1 ps  pass wr_ready[1] -> u_tile_1/u_write.up_hold$_DFF_P_/D
   hold  all       slack      7.8 ps  pass u_tile_4/u_read.g_source[12].entry[92]$_DFF_P_/QN -> u_tile_4/u_read.g_source[14].entry[92]$_DFF_P_/SI
   hold  all       slack      2.5 ps  pass u_csr.s_axil_rdata[17]$_DFF_P_/QN -> s_axil_rdata[17]
   hold  boundary  slack     24.9 ps  pass wr_ready[2] -> u_tile_2/u_write.wr_valid$_DFFE_PP_/D

The flat hold miss of own-checks-4 (-12.3 ps, counters to the AXI4-Lite
read data) is closed: the worst hold of the unit is +2.5 ps, in shift at
the fast corner, on a read-data output. Setup across the unit fell from
+40.0 to +22.1 ps at SS, on the bank handshake inputs, because the tiles'
clock now arrives about 15 ps later than at top-route-9.

5. IR drop and the top's grid (top-route-13 to -16)
===================================================

The sign-off command's power and IR checks were run alone (``--only
power,ir``, each in a folder of its own) on the final tops below. The
tiles count with the 9.841 mW of the tile's own sign-off run, once that
run has finished; top-ir-1 ran while it had not, so the tiles drew
nothing there.

.. list-table:: IR runs of the top (TT, 1.0 times virus power)
   :header-rows: 1

   * - Run
     - Layout and grid
     - Power
     - VDD drop
     - VSS drop
   * - top-ir-1
     - top-route-12: one pair of 1.6 um M9 straps under each bump column, M8 pairs every 25 um
     - 23.9 mW (top cells only)
     - **2.03%** at a clock buffer in the strip
     - under 1.9%
   * - top-ir-2
     - top-route-13: M8 and M9 meshes of alternating 1.8 um straps, 6 um pair pitch
     - 105.3 mW
     - **2.07%** (14.5 mV) at the middle of tile 2
     - under 1.9%
   * - (none)
     - top-route-14: M7 at half the pitch over every tile
     - 
     - not run: the top's register clock tree, which crosses the tiles on M7, came out 100 ps slower (registers at 543 ps mean at SS) and the balance delayed the tiles' trunk to match
     - 
   * - top-ir-3
     - top-route-15: M7 over each tile laid from the tile's origin with a pair over its middle
     - 103.4 mW
     - **19.1%** (134 mV) in the north band above tile 7
     - passed
   * - top-ir-4
     - top-route-16: the top's regular M7 straps, and one more M7 pair over each tile column's middle
     - 103.8 mW
     - 1.35% (9.47 mV) at the middle of tile 2
     - 1.57% (11.0 mV) at the middle of tile 1

In top-ir-1 the drop was about 8 mV on average across the whole unit, with
a quarter of the power: with a rail's bumps 100 um apart along each 1.6 um
M9 strap, the straps themselves dropped it. The meshes of top-route-13 cut
that part, and the worst point moved to the tiles. The current file of
top-ir-2 shows how the analysis feeds a tile: its current enters at the
middle of each of its ten M6 supply pins (0.288 um wide) and runs along
that strap to the nearest M7 strap of the top, 4.7 and 6.2 um away at
tile 2, which added about 6 mV there. A real tile draws its current along
the whole length of its pins. An M7 pair over each tile column's middle
(top-route-16) takes the current up where the analysis puts it.

In top-route-15 a macro grid laid the M7 straps over each tile, and the
grid builder then cut the top's straps over the bands above and below the
tiles into short pieces that overlapped the M8 straps by 28 nm, where no
via fits (PDN-0110 warnings along the north edge). The north band's cells
were left hanging on their rails, hence the 19.1%.

The meshes took the setup slack at SS to +24.7 to +32.5 ps (the grid's
M7 to M8 vias move some M7 signal routes), and the cells to 50,008 in
top-route-16, with 5,920 SLVT (11.8%) after the Vt recovery.

6. Own checks on top-route-16 (own-checks-6)
============================================

``make own-checks`` on the final databases of tile-route-4 and
top-route-16, flow of commit 8a4db16. Every check passed.

.. code-block:: text

   scan shift: 4 chains, 0 failed, 1723 cycles at 100 MHz                      (tile)
   scan shift: 36 chains, 0 failed, 1723 cycles at 100 MHz                     (unit)
   reset xcheck: reset both / core_first / csr_first, 0 of 13 outputs failed   (RTL and netlists)
   insertion from clk pin (late)         219.8  limit  350.0  pass
   skew within the tile                   10.9  limit   80.0  pass
   latest tile clock pin                 259.3  plan    240.0  off  (not a limit)
   tile clock pins apart                   4.2  plan     10.0  on   (not a limit)
   core_clk port to register (late)      497.4  limit  600.0  pass top and tile registers
   skew across the unit                   33.2  limit  100.0  pass core_clk registers 427.4 to 460.6 ps
   csr_clk port to register (late)       523.7  limit  710.0  pass
   SLVT share of the top (%)              11.8  limit   28.0  pass 5920 of 50000 cells
   SLVT share of the unit (%)              2.9  limit   28.0  pass 7472 of 255848 cells

.. list-table:: Flat timing of own-checks-6, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Setup across a tile edge
     - Hold
     - Hold across a tile edge
   * - func, slow
     - +34.6
     - +34.6
     - +25.0
     - +55.1
   * - func, fast
     - +183.5
     - +238.6
     - +7.8
     - +21.1
   * - shift, slow
     - +952.3
     - +4,478.7
     - +2.9
     - +54.6
   * - shift, fast
     - +974.1
     - +4,683.7
     - +1.0
     - +20.4

.. code-block:: text

   setup all       slack     34.6 ps  pass wr_ready[1] -> u_tile_1/u_write.up_hold$_DFF_P_/D
   hold  all       slack      7.8 ps  pass u_tile_6/u_read.g_source[12].entry[92]$_DFF_P_/QN -> u_tile_6/u_read.g_source[14].entry[92]$_DFF_P_/SI
   hold  all       slack      2.9 ps  pass s_axil_rready -> u_csr.s_axil_rvalid$_DFF_P_/D
   hold  all       slack      1.0 ps  pass u_csr.s_axil_rdata[16]$_DFF_P_/QN -> s_axil_rdata[16]
   hold  boundary  slack     20.4 ps  pass wr_ready[7] -> u_tile_7/u_write.wr_valid$_DFFE_PP_/D

The unit's worst hold, +1.0 ps in shift at the fast corner, is on the
AXI4-Lite read data outputs, whose budget counts from the mean csr_clk
arrival.

``make own-faults`` ran on the same databases after top-signoff-2, and
each planted fault failed its check for the planted reason:

.. code-block:: text

   chain  1  length    -1  expected  1451  inverts 1  bits  256  mismatches  256  FAIL
   s_axil_bvalid    checked  57  unknown  24  not refusing   0  first fault after core edge   9  FAIL
   skew within the tile                  349.0  limit   80.0  FAIL
   setup boundary  slack   -616.3 ps  FAIL u_spine.g_half[0].valid$_DFFE_PP_/QN -> u_tile_0/u_network.g_stage6_chunk[5].u_chunk_gate.u_icg/ENA

The new ``make check-bumps`` was seen to fail with one source point of the
top's configuration moved by 0.1 um ("power.sources ... differ from the
grid step's bump list"), and ``scripts/bump_sources.py`` on a bump list
with a short line ("line 2 does not parse").

7. Whole sign-off runs (tile-signoff-2, top-signoff-2)
======================================================

Both levels signed off, one whole run at a time, with ``--record``:

- tile-signoff-2: ``signoff run signoff/vce_tile.toml`` at commit 3e66c57
  on the layout of tile-route-4. SIGNOFF PASS, 26 checks passed. An
  earlier whole run at commit a27713e was stopped during its timing audit
  once the mutant check had shown the survivor that the bench of 3e66c57
  catches, and is not counted.
- top-signoff-2: ``signoff run signoff/vce_top.toml`` at commit 3bdde76
  on the layout of top-route-16, with the expand virus as the workload.
  SIGNOFF PASS, 29 checks passed, in 67 minutes. An earlier whole run at
  commit 8a4db16 with the compress virus was stopped after ten minutes,
  when top-power-1 showed expand to be the worse virus.

.. code-block:: text

   SIGNOFF PASS vce_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   drop/VDD: 1.395 % (at most 1.9), 9.76 mV at clkbuf_7_0__f__03814_ (348.03, 1.35)
   drop/VSS: 1.5879 % (at most 1.9), 11.1 mV at u_tile_1 (223.884, 31.05)
   total: 106 mW on the run test=virus_expand, mode func, corner TT
   setup/func/SS: 0.030766 ns (at least 0), wr_ready[1] to u_tile_1/wr_ready
   hold/shift/SS: 0.006565 ns (at least 0), s_axil_rready to u_csr.s_axil_rvalid$_DFF_P_/D
   deck: ran 258 rules; markers in .../signoff/vce_top/drc/violations.txt
   mutants all: 93.333 % (at least 85), 28 of 30 caught
   lines: 100 % (at least 90), 529 of 529 covered
   branches: 100 % (at least 90), 214 of 214 covered

.. list-table:: Worst slack of each level, mode and corner (ps, sign-off)
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - vce_tile, func
     - +81.2
     - +139.9
     - +158.3
     - +25.2
     - +12.9
     - +6.6
   * - vce_tile, shift
     - +4,255.7
     - +4,461.3
     - +4,574.7
     - +25.2
     - +12.9
     - +6.6
   * - vce_top, func
     - +30.8
     - +135.7
     - +181.2
     - +39.7
     - +20.9
     - +8.6
   * - vce_top, shift
     - +952.4
     - +965.1
     - +974.1
     - +6.6
     - +17.8
     - +7.1

The top's deck run counted 288,831 markers in rules that stock blocks
break too (the tile's: 16,060), which the command does not judge, and
none in any other rule. Counted over the deck's window reports (where
windows overlap a marker counts twice), most lie in the rules that a via
be as wide as the metal above it (V7.M8.AUX.2 the most, then V5.M6,
V6.M7, V2.M3 and V4.M5). Global routing of top-route-16 ended
with 1,346 tracks over on 1,288 gcell edges (top-route-12: 260), and
detailed routing with none: the M8 mesh's vias to the M7 straps take M7
tracks. The tile's global routing ended with 8 tracks over, and its
detailed routing with none.

8. make signoff on a clean clone (make-signoff-1)
=================================================

``make signoff`` ran on a fresh clone of commit 5b2c243 with an empty build
folder and an empty HOME, 8 threads, in 101 min 26 s. The flow rebuilt
both levels to final DEFs identical (same checksums) to those of
tile-route-4 and top-route-16, the bump list check passed, both whole
sign-off runs passed, and so did the project's own checks:

.. code-block:: text

   SIGNOFF PASS vce_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   scan shift: 36 chains, 0 failed, 1723 cycles at 100 MHz
   clock check vce_top: 0 misses
   flat timing shift fast: 0 misses

The lock check is not applicable in such a clone, which stands apart from
the folder of locked limits; in the working checkout it passed in both
runs of section 7.
