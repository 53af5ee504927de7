===========================================================
Ammannia-VCE vector compress/expand unit: integration notes
===========================================================

1. Placement in the core
========================

The unit is a hard macro (``vce_top``) of 553.392 x 171.720 um with eight
lane tiles (``vce_tile``) in two rows about a central spine strip. Each
lane's register bank abuts the tile that serves it. Banks of lanes 0 to
3 sit below the south edge and banks of lanes 4 to 7 above the north
edge. Micro-op, register, clock, reset and test ports are on the west
edge. The east edge has no pins. Signals route on M1 to M7, and M8 and
M9 carry only the supply meshes.

The tiles stand at the origins given in the table below (top-route-40).
Each tile is 127.656 x 51.030 um, and the north row is mirrored about the
horizontal axis so that its bank edge faces north.

.. list-table:: Tile placement in the unit
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Tile
     - Lane
     - x (um)
     - y (um)
     - Orientation
   * - ``u_tile_0`` to ``u_tile_3``
     - 0 to 3
     - 11.232 + 137.808 t
     - 4.320
     - R0
   * - ``u_tile_4`` to ``u_tile_7``
     - 4 to 7
     - 11.232 + 137.808 (t - 4)
     - 116.370
     - MX

2. Pin map
==========

2.1 Unit
--------

The signal pins of the unit are grouped by edge and layer in the table
below (top-route-16). The bank pins of each lane are kept to its tile's
width and the west pins to the strip. Within those spans the pin placer
sets the order, so exact positions belong to one layout.

.. list-table:: Signal pins of vce_top
   :header-rows: 1
   :widths: 12 38 14 14 22

   * - Edge
     - Ports
     - M3 / M4
     - M5 / M6
     - Span (um)
   * - south
     - Bank ports of lanes 0 to 3, 299 a lane
     - 661 (M3)
     - 535 (M5)
     - x = 19.884 to 140.121 for lane 0, + 145.152 a lane
   * - north
     - Bank ports of lanes 4 to 7, 299 a lane
     - 659 (M3)
     - 537 (M5)
     - x as for lanes 0 to 3
   * - west
     - ``uop_*`` (67)
     - 38 (M4)
     - 29 (M6)
     - y = 58.38 to 119.82
   * - west
     - ``s_axil_*`` (98)
     - 57 (M4)
     - 41 (M6)
     - as above
   * - west
     - ``core_clk``, ``test_clk``, ``csr_clk``
     - 1 (M4)
     - 2 (M6)
     - y = 118.9 to 119.3
   * - west
     - ``core_rst_n``, ``csr_rst_n``, ``test_mode``, ``scan_en``
     - 4 (M4)
     - 0
     - as above
   * - west
     - ``scan_in``, ``scan_out`` (72)
     - 40 (M4)
     - 32 (M6)
     - as above

A lane's 299 pins lie directly outside its tile's own bank pins, over
the tile's width. The west pins lie within the strip, between the two
tile rows.

The supply pins are the M9 straps of the top's mesh (section 8.1). No
other layer carries a supply pin.

2.2 Tile
--------

The tile's abstract is handed off with the unit. Its pins are grouped in
the table below (tile-route-4). Pins stand at least three tracks apart.

.. list-table:: Signal pins of vce_tile
   :header-rows: 1
   :widths: 12 48 12 12 16

   * - Edge
     - Ports
     - M3 / M4
     - M5
     - Span (um)
   * - north
     - ``spine_*``, ``up_*`` (1,262)
     - 723 (M3)
     - 539
     - x = 1.0 to 134.0
   * - south
     - ``rd_*``, ``wr_*`` (299)
     - 182 (M3)
     - 117
     - x = 8.65 to 128.89
   * - west
     - ``clk``
     - 1 (M4)
     - 0
     - y = 51.13
   * - west
     - ``rst_n``, ``scan_*``, ``ctl_*``, ``tile_id`` (20)
     - 20 (M4)
     - 0
     - y = 1.0 to 50.4

The tile's supply pins are ten VDD and ten VSS straps on M6, 0.288 um
wide and 132.84 um long (x = 1.08 to 133.92), at a pitch of 5.4 um.

3. Connections
==============

3.1 Register banks
------------------

Each bank drives its lane's data and mask streams separately. For every
micro-op a bank sends one data beat and one mask beat per row of the
group, in row order, and in expand the data beats are the packed source
rows 0 to ``R - 1`` whatever the mask holds. The unit discards the
packed rows it does not need. The streams of one lane, and those of
different lanes, need not be aligned, but the unit reaches one row per
cycle only while every lane offers both beats in every cycle.

A bank applies each write to the row named by ``wr_row`` of the
register group that the micro-op writes, under ``wr_be``. The write
carrying ``wr_last`` ends the lane's part of the micro-op, and the next
write belongs to the next micro-op. Writes of one lane to one row never
overlap, so a bank may apply them in any order.

3.2 Vector issue
----------------

Vector issue sends each micro-op with its element width and row count,
and programs the banks' read and write register groups for it. The mode
comes from CTRL.MODE, so a change of mode between two micro-ops is a
CTRL write that completes before the second micro-op is offered.
``uop_done`` pulses once for each micro-op, in order.

4. Clocks
=========

4.1 Arrival at the ports
------------------------

core_clk runs at 1.0 GHz and csr_clk at 500 MHz. csr_clk must be
derived from core_clk with its rising edge on every second core_clk
rising edge. Both are timed from their ports with coincident edges, so
any offset between them at the ports comes out of the 30 ps setup and
10 ps hold uncertainty. test_clk runs at up to 100 MHz and is
asynchronous to both.

Every port budget of section 5 counts from the mean clock arrival at
the top's own registers. The constraints take as reference the register
nearest that mean, through the sign-off command's SDC procedure
``at_mean_arrival``. The tiles are timing models in the top and do not
enter the mean. The chip's clock tree must therefore reach the unit's
clock port earlier than the registers that face the unit (banks, vector
issue and the register bus) by the insertion in the table below. Any
difference from that is taken from, or added to, the port budgets.

.. list-table:: Clock insertion of the unit (top-route-40, view sessions)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Period
     - Top's registers, mean at SS (range)
     - Mean at FF (range)
     - Port to any register, late at SS (limit)
   * - core_clk
     - 1,000 ps
     - 432.0 ps (419.9 to 443.6)
     - 269.0 ps (260.3 to 278.7)
     - 486.8 ps (600 ps)
   * - csr_clk
     - 2,000 ps
     - 473.2 ps (471.9 to 474.5)
     - 271.0 ps (269.4 to 272.1)
     - 512.8 ps (710 ps)
   * - test_clk
     - 10,000 ps
     - 447.6 ps (434.1 to 489.2)
     - 276.7 ps (268.0 to 286.4)
     - 533.7 ps (no limit)

The last column is the project's own clock check (own-checks-18), which
adds the tile's insertion to each tile pin's arrival, in shift mode for
test_clk. test_clk enters through a port buffer and the two clock
multiplexers and then takes the same trees as core_clk and csr_clk.

4.2 Tile clock pins
-------------------

Each tile has one clock pin, ``clk``, which carries core_clk in
functional use and test_clk in shift. The top's tree reaches the eight
pins from a trunk with one tap per tile column. The arrival at the pins
and the insertion inside the tile are given in the table below.

.. list-table:: Tile clock figures
   :header-rows: 1
   :widths: 40 20 20 20

   * - Segment
     - SS
     - FF
     - Run
   * - core_clk port to tile ``clk`` pins
     - 252.8 to 257.8 ps
     - 170.8 to 174.0 ps
     - top-route-40
   * - Tile ``clk`` pins apart (plan 10 ps)
     - 5.0 ps
     - 3.1 ps
     - top-route-40
   * - Tile ``clk`` pin to its registers, mean (range)
     - 187.5 ps (181.9 to 193.8)
     - 112.2 ps (104.2 to 116.3)
     - tile-route-11
   * - Tile ``clk`` pin to its registers, latest late (limit 350 ps)
     - 211.3 ps
     -
     - own-checks-18

The tiles' registers thus sit 6.9 ps after the top's mean at SS and
13.7 ps after it at FF (tile pins at 255.3 and 172.4 ps on average, plus
the tile's insertion), where the top's registers are balanced to the
tiles' on extracted wires and the fast corner's hold is repaired
(specification, section 6). The skew across the unit is 27.9 ps against
a limit of 100 ps (own-checks-18).

5. Port budgets
===============

The budgets below are the time outside the unit, counted from the mean
clock arrival of section 4.1, with a minimum delay of 0 on every port.
The unit's side is met at the slow corner with 5% derates and 30 ps of
setup uncertainty, and hold at both corners with 10 ps. Every input is
driven by the Y pin of a BUFx2_ASAP7_75t_L.

.. list-table:: Functional port budgets
   :header-rows: 1
   :widths: 30 14 22 34

   * - Ports
     - Clock
     - Outside the unit, in and out
     - Load on each output
   * - ``rd_*``, ``wr_*``
     - core_clk
     - 450 ps
     - 4 fF
   * - ``uop_*``
     - core_clk
     - 550 ps
     - 10 fF
   * - ``scan_in``, ``scan_out``
     - core_clk
     - 200 ps
     - 10 fF
   * - ``s_axil_*``
     - csr_clk
     - 1,000 ps
     - 10 fF

The scan ports get 200 ps in functional use because a test controller
beside the unit holds them. While shifting, the functional ports carry
no data, and each gets half the test period, as the table below gives.

.. list-table:: Shift port budgets (test_clk, 10,000 ps)
   :header-rows: 1
   :widths: 40 30 30

   * - Ports
     - Outside the unit, in and out
     - Load on each output
   * - ``scan_in``, ``scan_out``
     - 2,500 ps
     - 10 fF
   * - ``rd_*``, ``wr_*``
     - 5,000 ps
     - 4 fF
   * - ``uop_*``, ``s_axil_*``
     - 5,000 ps
     - 10 fF

The clock, reset and static ports (``core_clk``, ``csr_clk``,
``test_clk``, ``core_rst_n``, ``csr_rst_n``, ``test_mode``, ``scan_en``)
are checked with the same driver and a 10 fF load. The tile's own
budgets, which leave the top the rest of each cycle, are given in the
specification, section 3.3.

6. Timing exceptions
====================

The unit's constraints hold the exceptions given in the table below,
seven in functional mode and eight in shift mode. Each tile's
constraints hold one, the case of ``scan_en`` (0 in functional mode, 1
in shift).

.. list-table:: Timing exceptions of vce_top
   :header-rows: 1
   :widths: 34 12 54

   * - Constraint
     - Mode
     - Reason
   * - ``set_case_analysis 0 test_mode``
     - func
     - Static and low in functional use. It selects the functional input of both clock multiplexers, so no generated clock is needed
   * - ``set_case_analysis 0 scan_en``
     - func
     - Low in functional use, so every scan register takes its D input and every clock gate follows its enable
   * - ``set_case_analysis 0 test_clk``
     - func
     - Stopped in functional use
   * - ``set_case_analysis 1 test_mode``
     - shift
     - Static and high in test. It selects test_clk at both clock multiplexers
   * - ``set_case_analysis 1 scan_en``
     - shift
     - High while shifting, so every scan register takes its scan input and every clock gate is open
   * - ``set_case_analysis 0 core_clk``, ``0 csr_clk``
     - shift
     - Both stopped while shifting
   * - ``set_max_delay 1000 -ignore_clock_latency`` from ``core_rst_n`` and from ``csr_rst_n``
     - both
     - Each reset is asynchronous and feeds only its two-register synchronizer. The bound keeps the wire to the first stage within one core_clk cycle
   * - ``set_false_path -hold`` from ``core_rst_n`` and from ``csr_rst_n``
     - both
     - The synchronizer takes its reset at any time

The layout adds margins to the hold uncertainty while it repairs hold:
25 ps between core_clk and csr_clk, as a margin on the counters' read
path into the AXI4-Lite read data, 75 ps on every csr_clk path, and 50 ps
on ``scan_out[35:32]``. The sign-off and the hand-off constraints do not
carry them.

7. Resets
=========

Both resets are asynchronous and active low. Each is synchronized by
two registers of its own clock and then applied, from a register, as a
synchronous reset to the control registers of its domain. Data
registers have no reset. A reset is counted from the first rising edge
of its own clock that samples it low, so that clock must run while the
reset is asserted. The steps are given in the table below.

.. list-table:: Reset sequence, by rising edge of the domain's clock
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - core_rst_n (core_clk)
     - csr_rst_n (csr_clk)
   * - 1
     - First synchronizer register samples the reset
     - First synchronizer register samples the reset
   * - 2
     - Synchronizer output
     - Synchronizer output
   * - 3
     - Tile reset register, which drives every tile's ``rst_n``
     - csr reset register
   * - 4
     - Each tile's own reset register, and the top's core reset register
     - Control registers of the AXI4-Lite port and CTRL reset, ports refuse
   * - 5
     - Control registers of the tiles and the top reset, ports refuse
     -

Release runs through the same steps, counted from the first edge that
samples the input high, so the core ports accept transfers again at the
earliest after edge 5 and the register port after edge 4. The top and
the tiles enter and leave reset at the same edge. Either reset may be
asserted alone, at any time and in either order. What each does alone
is given in the interface document, section 4.2.

8. Power
========

8.1 Supply pins and bumps
-------------------------

The unit's supply pins are its M9 straps, which run the full height of
the core, from y = 1.071 um to 170.649 um (VDD) and 170.980 um (VSS).
They are given in the table below (top-route-40).

.. list-table:: Supply pins of vce_top
   :header-rows: 1
   :widths: 15 15 20 50

   * - Net
     - Layer
     - Straps
     - Centre lines
   * - VDD
     - M9
     - 92, 1.8 um wide
     - x = 5.08 + 6.0 k um, k = 0 to 91
   * - VSS
     - M9
     - 92, 1.8 um wide
     - x = 2.08 + 6.0 k um, k = 0 to 91

Supply enters from bumps on a 50 um array over the whole unit, 11
columns by 3 rows with centres at (25 + 50 c, 25 + 50 r) um. A bump is
VDD where c + r is even and VSS otherwise, 17 VDD and 16 VSS. The unit's IR
analysis feeds each bump at one point, on the centre line of the M9
strap of its own net nearest the bump's centre (for example, the VDD
bump at (25, 25) um lands on the strap at x = 23.08 um). The chip's bump
plan must put a bump of the right net over each of these points, or the
drop figures below do not hold. The points are listed with the sign-off
configuration of the unit and written by the grid step of the layout.

8.2 Static IR drop
------------------

The static drop limit is 3% per rail at 1.25 times the power virus,
which is 2.4% at 1.0 times, since the drop is linear in current. The
levels' drops add, so the limit is shared between them as 1.9% for the
top (bumps to tile pins) and 0.5% for each tile (tile pins to its
cells), at 1.0 times. The drop is counted from the bumps at 0.7 V and the typical
corner. The package and anything above the bumps are outside it. The
measured figures are given in the table below.

.. list-table:: Static IR drop by level
   :header-rows: 1
   :widths: 14 18 24 24 20

   * - Level
     - Share at 1.0x (1.25x)
     - Measured at 1.0x, VDD / VSS
     - At 1.25x, VDD / VSS
     - Runs
   * - Top
     - 1.9% (2.375%)
     - 1.48% / 1.74%
     - 1.852% / 2.176%
     - top-signoff-11, top-ir-12
   * - Tile
     - 0.5% (0.625%)
     - 0.26% / 0.26%
     - 0.327% / 0.327%
     - tile-signoff-11, tile-ir-7
   * - Sum
     - 2.4% (3.0%)
     - 1.74% / 2.00%
     - 2.179% / 2.503%
     -

The top's figure is taken under the expand virus, at 82.93 mW for the
unit as the check counts it, with 33 bumps (top-signoff-11). The tile's
is taken under the expand virus too, at 8.05 mW (tile-signoff-11); up to
release 1.2 the tile's worse virus was compress.

The top's analysis does not see inside the tiles. It counts each tile
at the power of the tile's own sign-off run (8.048 mW) and draws that
current at the middle of each of the tile's M6 supply pins, from where
it flows along the 0.288 um strap to the nearest M7 strap of the top.
One extra M7 pair runs over the middle of each tile column to take that
current up. A real tile draws its current along the whole length of its
pins, so the pair serves the analysis more than the tile.

9. Test
=======

9.1 Scan chains
---------------

Every register is on one of 36 scan chains, four in each tile and four
in the top's own logic. The top's chains are stitched by location after
global placement; the tile's are stitched again after the clock tree,
clock gate by clock gate and leaf buffer by leaf buffer, so that a shift
path rarely crosses from one clock branch to another. Lengths and order
belong to one layout. The
lengths of the released layouts are given in the table below.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 34 22 22 22

   * - Chains
     - Ports
     - Registers per chain
     - Run
   * - Tile ``t`` (t = 0 to 7), four chains
     - ``scan_in[4t]`` to ``scan_in[4t+3]``, same bits of ``scan_out``
     - 1,226
     - tile-route-11
   * - Top, chains 32 and 34
     - ``scan_in[32]``, ``scan_in[34]``
     - 685
     - top-route-40
   * - Top, chains 33 and 35
     - ``scan_in[33]``, ``scan_in[35]``
     - 686
     - top-route-40

The unit holds 41,974 scan registers (49,238 in release 1.3, at a
staging depth of 8). Loading or unloading every chain takes 1,226
test_clk cycles, 12.3 us at 100 MHz. A chain may invert its data from
end to end (chains 32 and 34 do in own-checks-18), and the project's
scan shift check traces each chain's inversion from the layout.

9.2 Shift
---------

The unit is shifted as follows:

1. ``test_mode`` is set high and held static for the whole test. Both
   clock multiplexers then pass test_clk to every register of the unit,
   the tiles included.
2. core_clk and csr_clk are held low.
3. ``scan_en`` is set high. Every scan register then takes its scan
   input, and every clock gate is open, since its test enable is
   ``scan_en``.
4. test_clk runs at up to 100 MHz. The registers shift on its rising
   edge, so ``scan_in`` is driven and ``scan_out`` sampled away from
   that edge (the project's check uses the falling edge).

The shift does not depend on any functional input or on the resets. The
project's check shifts with them left unconnected. ``test_mode`` must
stay low and static in functional use. Capture, with ``scan_en`` low and
``test_mode`` high, is not a timed mode of the unit. Only the functional
and shift modes were signed off.

10. Views
=========

The hand-off views of both levels are GDS, the routed database and DEF,
LEF, Liberty for the slow, typical and fast corners, the netlist, SPEF
and the SDC of each mode. ``make handoff`` builds them from the routed
databases into ``build/handoff/vce_tile`` and ``build/handoff/vce_top``
(release 1.2 handed off the top with the metal-only change of section 11),
and writes ``build/handoff/MANIFEST``, which lists every file with its
SHA-256 checksum under the commit that built it. Built again from the
same commit, every file but the GDS comes out byte for byte the same; the
GDS differs only in the time stamps of its library and cell records. The files of one level are given
in the table below.

.. list-table:: Hand-off files of one level (``vce_top`` shown)
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``vce_top.gds``
     - Layout, the tiles merged in
   * - ``vce_top.odb``, ``vce_top.def``
     - Routed database of the layout tool, and the same layout as DEF
   * - ``vce_top.lef``
     - Abstract: outline, pins and obstructions
   * - ``vce_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the functional mode, each written in a session with
       that corner alone and from constraints without ``set_driving_cell``,
       so that no driver is counted into the arcs. Their arcs refer to
       core_clk and csr_clk
   * - ``vce_top_shift_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models of the shift mode, written the same way from the shift
       constraints. Their arcs refer to test_clk, with core_clk and csr_clk
       at 0. The tile has one clock pin, so its models serve both modes
   * - ``vce_top.v``
     - Routed netlist, physical-only cells left out
   * - ``vce_top.spef``
     - Parasitics extracted from the routed wires. One set of extraction
       rules serves every corner
   * - ``vce_top.func.sdc``, ``vce_top.shift.sdc``
     - The unit's constraints of each mode. They source the sign-off
       command's SDC procedures (``at_mean_arrival``) from their installed
       place, which the integrator needs too

Chip-level timing of the functional mode uses the functional models, and
timing of scan shift uses the shift models. The functional models carry
the scan ports with ``scan_en`` left free, as in the layout, but time them
against core_clk, which is stopped while shifting.

11. Spare cells and metal-only changes
======================================

Both levels carry islands of spare cells for changes in metal only: 21
islands (378 cells) in each tile and 48 (864 cells) in the top, each
holding inverters, a buffer, NAND2, NOR2, NAND3, NOR3, AOI21, AOI22,
OAI21, OAI22, XOR2, XNOR2, a scan flop and tie cells (specification,
section 10). Their inputs are tied low and their outputs open; the spare
flops are off the clock trees and the scan chains. They are in the
netlists, the GDS, the timing models' leakage and the power figures, and
they change no pin or view of either level.

Release 1.2 puts 14 of the top's spares to use for the STATUS error
change (interface, section 5): 11 in island 23 and 3 in island 01, at the
strip's west end. Island 23's spare flop holds STATUS.ERR, on a leaf of
csr_clk's tree and in scan chain 35 (section 9.1). The change redraws M1
(the enclosures of new V1 cuts on cell pins), V1, M2, V2, M3, V3 and M4;
V4 and every layer above are as in release 1.1, and no pin or port
changes. The top's LEF and timing models are written again from the
changed layout.

A metal-only change may redraw V1 and every layer above it. It may not
add, remove, move, turn or change the master of any instance, fill, tap
and spare cells included, and must keep every shape below V1 as
released. The sign-off command's frozen check judges such a change
against the routed database of the release that it patches (as the
top's sign-off configuration of the change did at release 1.2). A
change inside a tile changes all eight copies, and its timing views must
be written again, one corner a session.

12. Known limitations and open items
=====================================

The items below are open at hand-off. Layout figures are those of the
named runs and move with every new layout.

- The top's worst hold slack at sign-off is +2.9 ps (FF, shift,
  top-signoff-11), from ``rd_data_valid[2]`` into tile 2, and the unit's
  in flat timing +8.4 ps (FF, own-checks-18). The unit's flat setup slack
  is +14.3 ps, at ``uop_ready``.
- The input budgets count from the register nearest the mean clock
  arrival of the registers that the timing sees (section 4.1). The top's
  timing models leave the tiles' registers out of that mean, and the
  flat timing counts them, which puts its reference about 7 ps later at
  SS (section 4.2). The top's layout repairs the core_clk inputs with
  20 ps to spare for that reason.
- The top's global routing ends with no track over at the flow's placer
  seed (top-route-40); other seeds were not run on this layout. A change
  that moves the top's placement must be judged at global routing
  again.
- The top's IR analysis models each tile's current at the middle of its
  supply pins (section 8.2).
- The tile clock pins are reached 12.8 to 17.8 ps later than the plan's
  240 ps (top-route-40). The port-to-register limits hold.
- Capture is not timed (section 9.2).
- The scan shift check and the four-state reset check run at zero delay,
  without timed simulation.
- The ``~carry_alone`` mutant (top 4 and tile 96 in the draws of
  releases 1.3 and 1.4) and top 26 of release 1.2's draw are shown
  invisible at the ports by formal proofs; the proof of the first assumes the spine rules of the
  specification, which only the bench shows the top to keep. Top mutants
  100 and 103 (``chunk_live`` without its reset) survive because the
  bench starts every register at zero (verification, section 3.1).
