=================================================
top-place-1 to -9: top placement and setup repair
=================================================

The top places the eight tiles as fixed blocks from their abstract and SS
timing view, with its own logic in the strip, the bands and the channels.
The stock placement steps run no setup repair, and the first placement
(top-place-1) missed by 307 ps. Its worst paths ran from the bank ports to
the top's counters over long wires that carried only slew buffers.

The stock post-placement repair closed to -9 ps (top-place-2), but it moved
12,040 cells to SLVT, 37.6% of the top, past the 28% share. The repair now
runs in two passes: the first without threshold swaps, the second allowed
only threshold swaps on the paths that still miss. This gave -21.9 ps at
2.8% SLVT (top-place-4). A further full pass gained nothing.

Two ideas were judged at placement and rejected. A higher price of period
against area, since the top's core is under 5% used, gave -75.1 ps
(top-place-7). A region holding the start and sequencer registers at the
strip's centre gave -200.9 ps (top-place-8), because it pushed the spine
registers aside and their paths to the end tiles failed.

The same setup reads -54.2 ps on the revised RTL at depth 4 and -116.5 ps at
depth 8, where the die is 582 um wide. The worst ends all belong to logic
that reduces a handshake of all eight lanes in one cycle:

.. code-block:: text

   u_start.data_unclaimed[3][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.1 1058.6 -116.5 (VIOLATED)
   u_start.ctl_mode$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  941.8 1057.9 -116.1 (VIOLATED)
   u_sequencer.occupancy[1]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  942.1 1051.1 -109.1 (VIOLATED)
   u_sequencer.lane_pending[7][4]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  947.4 1056.5 -109.1 (VIOLATED)

The worst path starts at ``rd_data_valid[3]`` (450 ps input budget) and
passes 12 logic cells and 10 repeaters to ``u_start.data_unclaimed[3][4]``.
The row start of the specification (section 2.4) counts the handshakes of
the same cycle in all eight lanes, whose ports lie along 580 um of boundary.
The micro-op completion (``wr_ready`` to ``u_sequencer.lane_pending``) has
the same shape. Of the 212 ends that miss, 104 are these counters. The rest
are scan ports timed at core_clk in the functional mode (26), spine and
control pins of the end tiles with their 250 ps and 300 ps budgets (58), and
other registers of the start, sequencer and pointer logic (24).

The placed figures of each run are given in the table below.

.. list-table:: Top placements
   :header-rows: 1

   * - Run
     - Change
     - WNS (ps)
     - TNS (ps)
     - SLVT (%)
     - Cells
   * - top-place-1
     - stock steps
     - -306.8
     - -41,555.0
     - 4.8
     - 32,210
   * - top-place-2
     - stock post-placement repair
     - -9.1
     - -15.7
     - 37.6
     - 29,913
   * - top-place-3
     - repair without threshold swaps
     - -66.6
     - -3,931.1
     - 1.7
     - 31,143
   * - top-place-4
     - threshold swaps on missing paths
     - -21.9
     - -161.3
     - 2.8
     - 31,143
   * - top-place-5
     - barred cells kept out, revised tile
     - -31.5
     - -283.1
     - 4.0
     - 31,280
   * - top-place-6
     - 1.08 um core margin
     - -54.2
     - -1,919.2
     - 14.2
     - 31,056
   * - top-place-7
     - higher price of period
     - -75.1
     - -2,234.4
     - 12.9
     - 30,848
   * - top-place-8
     - region at the strip's centre
     - -200.9
     - -34,641.2
     - 6.6
     - 33,984
   * - top-place-9
     - depth 8, tile 135 x 54 um
     - -116.5
     - -12,528.4
     - 19.8
     - 32,475

The top misses the -50 ps aim by 66 ps. The fix lies in the RTL: register
each lane's handshakes beside its port before the eight lanes are reduced,
or reduce them over two cycles. Not checked: hold, the clock tree and
routing. Slacks rest on the tiles' timing views without clock insertion.
