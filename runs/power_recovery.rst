===============================================================================
Release 1.3: power recovery under the power virus
===============================================================================

Release 1.2 (commit 0809a28) draws 97.68 mW under the expand virus as the
top's sign-off counts it: the top's own cells 20.65 mW and each tile
9.63 mW under the compress virus, counted eight times (top-eco-release-1,
tile-release-4, at TT). Release 1.3 is a new base-layer release that
carries release 1.2's STATUS error change in the RTL and must bring the
unit to 87.9 mW or less, 10% below, with every other target held. The
testbench is locked, so the workloads that give the figures cannot move.

1. Where the power goes
=======================

``make power-breakdown`` sorts the power check's per-instance figures
(``power/instances.tsv``) of each level's sign-off run into classes
(``scripts/power_breakdown.py``). The clock network is every cell behind
a clock pin of a register, a clock gate or a tile, the spine's
distribution is every buffer from a spine data register to the tiles'
pins, and the tile's rotating network is the logic in the fan-in of the
network's registers. Other buffers go by the step that named them. The
registers' clock pins are priced apart, at the internal energy of one
clock transition of the registers whose clock runs while their data
stands still (0.63 fJ, from 24 to 140 such registers a run), times each
register's clock rate in the run. The classes must add up to the run's
figure for the level's own cells. The tables below give release 1.2
(tile-release-4 and top-eco-release-1), in mW; the command gives internal
and switching power for each instance.

.. list-table:: Release 1.2, tile under the compress virus (tile-release-4)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - Register clock pins (estimate)
     - 5,804
     - 2.385
     - 0
     - 2.385
     - 24.8%
   * - Registers, the rest
     - 5,804
     - 1.513
     - 0.422
     - 1.952
     - 20.3%
   * - Clock tree buffers
     - 273
     - 0.493
     - 0.837
     - 1.332
     - 13.8%
   * - Clock gates
     - 48
     - 0.034
     - 0.010
     - 0.044
     - 0.5%
   * - Rotating network logic
     - 6,031
     - 0.551
     - 0.724
     - 1.280
     - 13.3%
   * - Other logic
     - 6,369
     - 0.407
     - 0.578
     - 0.990
     - 10.3%
   * - Timing and slew repair buffers
     - 737
     - 0.064
     - 0.563
     - 0.629
     - 6.5%
   * - Hold buffers
     - 722
     - 0.182
     - 0.089
     - 0.272
     - 2.8%
   * - Port buffers
     - 1,571
     - 0.235
     - 0.507
     - 0.744
     - 7.7%
   * - Tile
     - 
     - 5.864
     - 3.731
     - 9.628
     - 100%

Leakage is 0.034 mW in the tile and 0.084 mW in the top, under 0.5% of
each, and is left inside the rows. The tile's clock network, pins, tree
and gates, is 39% of its power. Among its registers, the 1,024 chunk
registers of the network (1.19 mW) were clocked in 84% of cycles while
their outputs changed in 3%: a chunk that covers no byte of the tile
loads zero, and most chunks cover none. The 2,304 registers of the source
buffer draw 0.86 mW with their clocks gated to 5% of cycles, since every
beat on ``rd_data`` moves the data pins of all 18 entries.

.. list-table:: Release 1.2, top's own cells under the expand virus (top-eco-release-1)
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Class
     - Cells
     - Internal
     - Switching
     - Total
     - Share
   * - Register clock pins (estimate)
     - 2,741
     - 2.268
     - 0
     - 2.268
     - 11.0%
   * - Registers, the rest
     - 2,741
     - 0.727
     - 0.260
     - 0.994
     - 4.8%
   * - Clock tree buffers
     - 314
     - 0.864
     - 1.063
     - 1.928
     - 9.3%
   * - Clock gates
     - 25
     - 0.023
     - 0.007
     - 0.031
     - 0.1%
   * - Other logic
     - 4,619
     - 0.361
     - 0.468
     - 0.834
     - 4.0%
   * - Spine taps
     - 4,096
     - 0.564
     - 1.368
     - 1.939
     - 9.4%
   * - Spine trunk repeaters
     - 15,321
     - 2.279
     - 5.538
     - 7.846
     - 38.0%
   * - Timing and slew repair buffers
     - 4,410
     - 1.299
     - 1.902
     - 3.231
     - 15.7%
   * - Hold buffers
     - 3,926
     - 0.229
     - 0.170
     - 0.400
     - 1.9%
   * - Port buffers
     - 2,540
     - 0.504
     - 0.669
     - 1.175
     - 5.7%
   * - Top's own cells
     - 
     - 9.119
     - 11.445
     - 20.648
     - 100%

The spine's distribution, taps and trunk repeaters, is 47% of the top's
own power, and 70% of that is switching: each spine_data bit runs from
its register across the strip to four taps and eight tile pins, and that
wire is set by the floorplan and the data. The buffers are not: the
repair cut every trunk each 44 um on the kit's mean signal wire, which
gave about 14 repeaters a bit where slew needs about four. On the
signed-off layout, with the sign-off parasitics, slew on these nets at SS
was 43 ps at the median and 122 ps at worst, against the library's
320 ps.

Ordered by size over the unit, the classes are the tiles' registers with
their clock pins (8 x 4.34 = 34.7 mW), the tiles' clock trees (10.7 mW),
the tiles' rotating networks (10.2 mW), the spine's distribution
(9.8 mW), the tiles' other logic (7.9 mW) and port buffers (6.0 mW), and
the top's timing-repair buffers (3.2 mW). Hold buffers come to 2.2 mW in
the tiles and 0.4 mW in the top.

2. Cuts
=======

Each cut answers a cause in the breakdown, largest first. The power
check reads parasitics extracted from the routed wires, and was not
tried on a placed database. The tile's flow reaches its routed layout in
about two minutes, so each tile trial ran the flow from synthesis to
routing and the power check alone (``--only power``). The top's spine
changes were first judged at placement, with the power of the placed
database under the virus's activity in a scratch session
(top-spine-trials), and its trials at global routing on the flow's
timing and overflow, then confirmed by the power check on the routed
layout. The table in section 3 gives every trial.

2.1 Chunk registers clocked while they hold
-------------------------------------------

Cause: the tile's chunk registers were clocked whenever a row was valid,
and loaded zero for every chunk that covers no byte of the tile, in most
cycles. Change (RTL, ``vce_tile_network``): each chunk's clock gate opens
only while the chunk covers a byte or its register still holds bytes from
its last load. A register a chunk (``chunk_live``, reset to 1) holds
whether the last load covered a byte, so a register that holds zero is
not loaded again with zero. The first trial took the enable from the
byte decode of the coverage (tile-recover-1): 8.65 mW, but the tile's setup
requirement at its offset and count inputs grew by 65 and 121 ps, and
the top then missed setup into the tiles by 17.7 ps. The enable now
comes from the offset's slice bits and the range's end: a chunk covers a
byte when it starts in the tile's slice and has one, or passes byte 127
by one or more; in expand, when the tile's offset lies in its slice or,
unless it is a slice's first byte, in the slice before it. A looser test
on the slice bits alone (tile-recover-3) clocked the registers in 43% of
cycles and gained only 0.73 mW.

2.2 Rotators of chunks that the tile drops
------------------------------------------

Cause: all eight chunks' four-level rotators followed the spine's data in
every tile, though a chunk of at most 16 bytes covers bytes of a tile
only when it starts in the tile's slice or the slice before it. Change
(RTL): the rotator's first level gives zero for a chunk that starts in
neither, by two select terms a chunk in place of the multiplexer's select,
so that the three later levels of the other chunks stand still. The
rotating network fell from 1.28 to 0.83 mW a tile (tile-recover-4 against
tile-recover-3), with no cell added.

2.3 The spine's trunk repeaters
-------------------------------

Cause: the repair after the spine trees are drawn cut every trunk each
44 um, on the kit's mean signal wire of 32 ohm/um, while the trunks run
on M5 and M6 (about 12 ohm/um on M6). Change (``flow/vce_top/place_repair.tcl``):
that repair uses the wire values of SPINE_TRUNK_LAYER (M6), the kit's
values are set again after it, and the trees, nets and buffers, are then
held with dont_touch. Without the hold, later setup repair rebuilt the
trees in short steps with 11,000 to 13,600 new buffers and the top rose
by 1.3 mW at placement; with the trees held at the 44 um steps and their
buffers at the smallest drive, spine_data missed setup by 7 ps. Held
after the M6 repair, the trees keep 10,263 buffers, 4,096 taps among
them, against 19,417, and spine_data keeps about 100 ps of setup slack
at placement.

2.4 Buffers sized beyond their paths' need
------------------------------------------

Cause: repair sizes buffers up for the paths that are worst when it runs,
and later steps leave many with far more slack than they need: on
release 1.2's routed top, 9,574 buffers with more than 60 ps could take
the smallest drive and still keep 25 ps, for 1.05 mW (a what-if on the
signed-off layout, top-drive-whatif). Change (``flow/scripts/drive_recover.tcl``,
at the top's global routes): every buffer off the clock network and the
held trees whose outputs keep more than DRIVE_RECOVER_SLACK (60 ps) goes
to BUFx2 of its threshold voltage, those that fall under 25 ps go back,
and the stage fails if setup, hold, slew or load limits get worse. With
the trees held, most of the what-if's trunk share is gone, and 2,157
buffers change.

2.5 Judged and not cut
----------------------

- Smaller drives in the tile, which has about 75 ps of setup slack: its
  timing-repair buffers draw 0.06 mW of internal power, the rest of their
  0.63 mW is the switching of the nets they drive, and all but about 200
  of its logic cells are at the smallest drive already. Drive recovery is
  set at the top alone.
- Tile clock trees with smaller buffers (BUFx4f and BUFx6f in place of
  BUFx12f, tile-recover-2): 485 buffers against 275 and 0.09 mW more, since
  the tree's power is the wire and the registers' pins, not the buffers.
- The top's clock tree with leaves of BUFx6f at most: 0.18 mW in a
  what-if on release 1.2's top, which took the fast-corner hold from
  +3.1 to -0.05 ps, so the balance and the hold repair would have to be
  done again. Not tried.
- Hold buffers: 0.27 mW a tile and 0.40 mW at the top. The layout's own
  margins (8 ps in the tile, 8 and 12 ps at the top, 75 ps of hold
  uncertainty on csr_clk) buy at most about 0.1 mW of them at the top.
  Not cut; section 5 gives the margin that this release adds.
- Port buffers (0.74 mW a tile): every port needs one at sign-off, and
  they are already the smallest drive.
- The source buffer's data pins (0.86 mW a tile): a write moves the data
  pins of all 18 entries. Holding them still takes a gate on each of the
  2,304 data pins, which would outgrow the tile's outline.
- The router's own power recovery (``repair_timing -recover_power``) on
  the top's global routes took out 17,005 buffers, put in 8,188, resized
  31,611 cells, 7,388 of them to another threshold voltage, and rebuilt
  241 cones of logic, with setup 14.5 ps short in a scratch session. It
  acts on the whole netlist at once and was not used.

3. Trials
=========

Every trial below ran on the RTL with the STATUS error change, at 8
threads or fewer. The tile's figures are the power check's on the routed
trial layout, in mW, with the classes of section 1; the tile's setup
requirement is the slow view's at the first table entry of the pin
named.

.. list-table:: Tile trials (power check alone, compress virus)
   :header-rows: 1
   :widths: 16 32 9 9 9 9 16

   * - Run
     - Change
     - Power
     - Clock pins
     - Rotating network
     - Clock tree
     - Setup requirement, spine_offset[35] / spine_count[3] / rd_data_valid
   * - tile-release-4
     - release 1.2
     - 9.628
     - 2.385
     - 1.280
     - 1.332
     - 382 / 247 / 172 ps
   * - tile-recover-1
     - chunk gate from the byte decode
     - 8.645
     - 1.714
     - 1.249
     - 0.986
     - 447 / 368 / 175 ps
   * - tile-recover-2
     - as tile-recover-1, clock tree of BUFx4f and BUFx6f
     - 8.730
     - 1.714
     - 1.261
     - 1.016
     - 411 / 355 / 161 ps
   * - tile-recover-3
     - chunk gate from the slice bits alone
     - 8.897
     - 1.860
     - 1.275
     - 1.016
     - 380 / 312 / 192 ps
   * - tile-recover-4
     - as tile-recover-3, rotators of far chunks at zero
     - 8.359
     - 1.866
     - 0.833
     - 1.035
     - 403 / 271 / 176 ps
   * - tile-recover-5
     - chunk gate from the slice bits and the range's end, rotators of far chunks at zero (release 1.3's RTL)
     - 8.163
     - 1.714
     - 0.827
     - 1.032
     - 385 / 281 / 177 ps

tile-recover-3 ended global routing one track over at the end of the
stage, and tile-recover-4 and -5 took 193 rows, a die of 7,365 um2 over
the 7,300 um2 goal, since the outline's search started one row high; the
tile now keeps the released 192 rows (``TILE_ROWS``), and with them
tile-route-10 has release 1.3's RTL and layout.

The top's trials ran the whole top flow on the tile of the line named.

.. list-table:: Top trials
   :header-rows: 1
   :widths: 16 40 22 22

   * - Run
     - Change
     - Flow's setup and hold at the end
     - Top's own cells, power check
   * - top-recover-1
     - the RTL with the change, the flow of release 1.2, on tile-recover-1
     - setup -23.7 ps (rd_data_valid[0] into u_tile_0), -17.7 ps on spine_offset
     - not run
   * - top-recover-2
     - trunks on M6's wire values and held, drive recovery, on tile-recover-3
     - stopped twice at the drive recovery: a method name, then clock buffers taken for data buffers (setup -67.8 ps, hold -78.6 ps after the swap, which the stage refused)
     - not run
   * - top-recover-3
     - as top-recover-2, the clock network traced from the clock pins
     - setup +5.4 ps, hold +8.1 ps; 1,621 buffers to BUFx2
     - 19.013 mW (against 20.648)
   * - top-route-35
     - as top-recover-3, on tile-route-10
     - setup +43.6 ps, hold +6.9 ps; 2,157 buffers to BUFx2
     - 18.974 mW (top-signoff-8)

4. Release 1.3 against release 1.2
==================================

Release 1.3's layouts are tile-route-10 and top-route-38, signed off
whole with their figures recorded (tile-signoff-9, top-signoff-9, SIGNOFF
PASS) on the working build at commit bc33046, with the own checks
(own-checks-16). The trials were judged on power and timing; IR drop,
DRC and LVS were judged on the final layouts alone. The table below
gives the figures that the cuts moved.

.. list-table:: Before and after
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Unit under the expand virus, as the top counts it
     - 97.68 mW (top-eco-release-1)
     - 84.53 mW (top-signoff-9), 13.5% less
   * - Tile, its worse virus
     - 9.63 mW, compress (tile-release-4)
     - 8.20 mW, expand (tile-signoff-9); 8.13 mW under compress (tile-signoff-8)
   * - Top's own cells, expand
     - 20.65 mW
     - 18.95 mW
   * - Setup, SS, tile / top / flat
     - +75.3 / +15.7 / +26.4 ps
     - +76.4 / +27.1 / +7.8 ps
   * - Hold, FF, tile / top / flat
     - +6.9 / +3.1 / +6.0 ps
     - +7.7 / +2.3 / +8.6 ps
   * - Cells final, tile / top (spares besides)
     - 21,555 / 38,010
     - 21,648 / 30,254
   * - Buffers at the top: taps, trunk repeaters, timing repair, hold
     - 4,096, 15,321, 4,410, 3,926
     - 4,096, 7,200, 4,456, 4,275
   * - Hold buffers in the tile
     - 722
     - 696
   * - IR at 1.25x, tile VDD / VSS
     - 0.435% / 0.331%
     - 0.279% / 0.291% (tile-ir-6)
   * - IR at 1.25x, top VDD / VSS
     - 1.690% / 1.861%
     - 1.378% / 1.597% (top-ir-11)
   * - SLVT share, tile / top / unit
     - 0.5% / 11.8% / 2.5%
     - 1.0% / 2.5% / 1.2%

The breakdown by class before and after is given below, each level
under the expand virus, the tile's workload from release 1.3 and the
top's throughout. Release 1.2's tile was run under expand for this
table by the power check alone (tile-r12-expand-1); under compress it
drew 9.63 mW.

.. list-table:: By class under the expand virus, mW (tile-r12-expand-1, tile-signoff-9, top-eco-release-1, top-signoff-9)
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - Class
     - Tile, 1.2
     - Tile, 1.3
     - Top, 1.2
     - Top, 1.3
   * - Register clock pins (estimate)
     - 2.115
     - 1.560
     - 2.268
     - 2.269
   * - Registers, the rest
     - 1.866
     - 1.932
     - 0.994
     - 1.032
   * - Clock tree buffers and gates
     - 1.253
     - 0.909
     - 1.959
     - 1.711
   * - Rotating network logic
     - 1.695
     - 1.229
     -  
     -  
   * - Other logic
     - 0.930
     - 0.892
     - 0.834
     - 0.794
   * - Spine taps
     -  
     -  
     - 1.939
     - 3.266
   * - Spine trunk repeaters
     -  
     -  
     - 7.846
     - 5.505
   * - Timing and slew repair buffers
     - 0.614
     - 0.653
     - 3.231
     - 2.708
   * - Hold buffers
     - 0.277
     - 0.294
     - 0.400
     - 0.582
   * - Port buffers
     - 0.778
     - 0.726
     - 1.175
     - 1.085
   * - Level's own cells
     - 9.528
     - 8.197
     - 20.648
     - 18.954

The taps draw more than before because the trunk's longer steps load
them with more wire; taps and repeaters together fall from 9.79 to
8.77 mW. The top's hold buffers rose by 349 and 0.18 mW with the margin
of section 5.

5. Hold at the tiles' inputs
============================

The first whole run of the top (top-signoff-8, on top-route-35) missed
hold at the fast corner by 2.4 ps (func) and 3.4 ps (shift), on 47 and
64 endpoints, all on paths from the ports into the tiles (``rd_data[210]``
into ``u_tile_1/rd_data[82]`` worst). The run was stopped. On that path
sign-off's extraction reaches the tile's clock pin at 204.4 ps, the
extracted-layout stage at 188.1 ps: the trunk's stages from the clock
root to the tap are 1 to 9 ps slower each at sign-off. The ports'
inputs count from the registers' mean arrival, which moves 6 ps the
same way, so the stage saw the path about 10 ps better than sign-off,
beyond its 8 ps margin. The tiles of release 1.3 also ask for about
11 ps more hold at their ``rd_data`` pins than release 1.2's (68.6
against 57.3 ps at the fast corner's first table entry).

The stage now adds a round of hold repair with ECO_TILE_HOLD_MARGIN at
the tiles' clock pins (``flow/vce_top/eco.tcl``). The margin was judged
by ``--only slack`` on the routed top: 20 ps took the flow's setup to
+11.9 ps (top-route-36, not signed off), 14 ps gave setup +27.1 and hold
+1.3 ps at sign-off (top-route-37), and 16 ps +27.1 and +2.3 ps
(top-route-38) with 163 more cells. The two extractions remain
uncorrelated; the margin answers the gap measured on this layout.

6. The top's global routing at two seeds
========================================

At the flow's placer seed the top's global routing ended with no track
over at the end of the first route and of the stage (top-route-38). At
seed 3 it ended 3 tracks over at both (top-seed3-1), with setup +8.6 ps
at the stage against +12.5 ps; release 1.2's flow ended 209 tracks over
at seed 3. The held trunks, with about half the buffers, leave the strip
more tracks.

7. Pins, abstract and grid
==========================

The tile's outline (135.0 x 54.0 um), its power grid and the edges and
count of its 1,584 pins are as in release 1.2. The pins moved along their
edges, 1,576 of them, by up to 69 um, and some between M3 and M5: the
flow's pin placer orders them by the placement, and the chunk gating
changed the tile's netlist. The top's floorplan check and its spine
trees follow the pins, and the tile's abstract and timing views are
written again, one corner a session. The top's outline, grid and bumps
are unchanged.

8. Spare cells
==============

Every island of both levels holds a hold-delay cell (HB4xp67) besides
its 18 cells, placed and fixed ahead of placement: 21 islands of 19 cells
in the tile and 48 in the top, 4,104 spare cells in the unit. The
spare-distance check judges every register's reach to an unused spare of
each of the 16 kinds: 13.6 um in the tile and 21.8 um at the top at
worst (own-checks-16), and it fails with 17 of the tile's islands taken
(own-faults-2).

9. Sign-off and release
=======================

The runs of the release are given in the table below. Every run at both
levels ended SIGNOFF PASS with nothing open.

.. list-table:: Sign-off and release runs
   :header-rows: 1
   :widths: 22 48 30

   * - Run
     - What
     - Verdict and time
   * - tile-signoff-9, top-signoff-9
     - whole, with --record, on the working build at commit bc33046
     - PASS, 27 and 30 passed; 12 min 54 s and 29 min 6 s
   * - make-signoff-8
     - clean clone of commit 1425218 with an empty build folder: the flow of both levels (the same DEFs), then the sign-off command whole on each with the record compared, and the own checks
     - PASS, 28 and 31 passed, records 18 of 18 and 19 of 19; 50 min 56 s in all
   * - ci-154b2ab
     - CI on a clean clone with an empty HOME
     - 9 passed, 0 failed; 15 min 41 s at 4 threads
   * - tile-release-5, top-release-5
     - --release at commit dd4d273, on the clean clone of make-signoff-8
     - PASS, 28 and 31 passed, records compared; 9 min 54 s and 23 min 11 s
   * - handoff-5
     - ``make handoff`` at dd4d273
     - 22 files, kept as ``runs/release_1_3.manifest``

The IR maps and the power breakdown drawn again from the release runs
are the same as those of tile-signoff-9 and top-signoff-9: the maps byte
for byte, the unit at 84.527 mW and each tile at 8.197 mW.
