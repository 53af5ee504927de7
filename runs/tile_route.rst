======================================================
tile-route-1 to -3: tile clock tree, routing and views
======================================================

The tile's clock tree is built from the placement with a skew bound of
30 ps, and the functional constraints are read again once it stands, so that
the port budgets count from the mean arrival at the registers. Setup and hold
are then repaired at the slow and fast corners together, with 20 ps of setup
and 8 ps of hold margin. The layout works on a copy of the functional
constraints in which ``scan_en`` is free, so that the shift paths from each
``QN`` to the next ``SI`` are timed and padded for hold too. Signals route on
M2 to M6, and the views for the top are written from the routed and
extracted tile, one corner to a session, from constraints without
``set_driving_cell``.

The tree has 255 buffers in six levels. The tile's registers arrive at 195 ps
on average at SS, with 11 ps between the first and the last, and its leaf
buffers stand over every band of the tile, 28 of them along the north edge
under the network.

.. code-block:: text

   core_clk   slow  registers  5804  min  190.4  mean  195.3  max  201.3  spread  10.9  latest  219.8 ps
   core_clk   fast  registers  5804  min  113.8  mean  118.0  max  122.4  spread   8.7  latest  133.3 ps
     band 4    42.6 to   52.9 um    28 leaf buffers    768 registers

The insertion is under the specification's 300 ps. No delay was added to
bring it up, since the cap of 350 ps is met and the top balances its own
registers to the tiles' mean arrival. Hold repair added about 4,800
buffers, nearly one for each scan flop. The chains are stitched by location
across clock-gate branches, so a shift path often starts on one branch and
ends on another, and the 5% derates on the unshared part of the tree take
10 to 20 ps at the fast corner.

The first views (tile-route-1) were written after an extraction that did not
reach the timer, and gave an insertion of 130 ps in place of 181. The views
now read back the SPEF that the extraction writes.

The first top route failed at pin access on the tiles' west pins, which lay
on M4 and M6. The north row of the top is mirrored, and no origin of a
mirrored tile puts both layers' pins on the top's tracks, so the west pins
now keep to M4 (tile-route-2). The top's detailed route then left nine
end-of-line markers on M4 above tile 4, where ten bank pins stood two tracks
apart in 0.4 um. The pins now stand three tracks apart (tile-route-3), and
the top routes clean.

The routed tile of each run is given in the table below, with the flow's own
figures after extraction.

.. list-table:: Routed tile
   :header-rows: 1

   * - Run
     - Change
     - Cells
     - Cell area (um2)
     - Setup SS (ps)
     - Hold FF (ps)
     - Router DRC
     - Sign-off
   * - tile-route-1
     - first route
     - 25,171
     - 4,101.6
     - +58.6
     - +6.6
     - 0
     - FAIL (gatesim, record)
   * - tile-route-2
     - west pins on M4
     - 25,383
     - 4,127.2
     - +82.5
     - +5.4
     - 0
     - OPEN (gatesim)
   * - tile-route-3
     - pins three tracks apart
     - 25,731
     - 4,156.1
     - +78.5
     - +6.6
     - 0
     - PASS

The first sign-off run passed every check of layout and timing. It failed
gatesim, where the top's assertions on its queue counts fired at 2 ns from
random and all-ones starts, before the reset had acted, on the synthesized
netlist as on the routed one, and record, for want of a recorded row.

.. code-block:: text

   FAIL  gatesim      0 of 22 items passed, 537 s
   [2000] %Error: vce_top_start.sv:91: Assertion failed in vce_tb.dut.u_start.g_lane[0]: 'assert' failed.
   PASS  slack        30 of 30 items passed, 144 s
   PASS  ir           2 of 2 items passed, 912 s
   SIGNOFF FAIL vce_tile (not signed off): 25 passed; failed: gatesim, record

The assertions now wait for a reset held five cycles, and gatesim passed on
tile-route-3. Its first sign-off run failed only on the pending row that the
gatesim miss had left, which was then removed, and the second gave SIGNOFF
PASS.

.. code-block:: text

   PASS  slack        30 of 30 items passed, 139 s
   PASS  ir           2 of 2 items passed, 979 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS vce_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The sign-off figures of tile-route-1 and tile-route-3 are compared in the
table below.

.. list-table:: Tile sign-off figures
   :header-rows: 1

   * - Figure
     - tile-route-1
     - tile-route-3
   * - Setup slack, func SS (ps)
     - +62.4
     - +81.2
   * - Hold slack, func and shift FF (ps)
     - +5.1
     - +6.6
   * - Clock latency, SS (ps)
     - 192.1
     - 196.1
   * - Clock skew (ps)
     - 20.0
     - 11.4
   * - Port skew (ps)
     - 12.0
     - 5.3
   * - Clock slew (ps)
     - 27.9
     - 24.4
   * - Power, compress virus (mW)
     - 9.58
     - 9.84
   * - Static drop (% of supply)
     - 0.36
     - 0.39
   * - Utilization (%)
     - 59.9
     - 60.7

A whole run took 17 to 19 minutes. Not checked here: flat timing with the
top, and the tile's timing views against its own layout, which sign-off
does not compare.
