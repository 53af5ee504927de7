=====================================================
top-place-10: top after the handshake paths were cut
=====================================================

Top-place-9 missed the -50 ps aim by 66 ps. Of its 212 failing endpoints,
104 were the lane counts of the start logic and the completion counts of
the sequencer, 45 were spine offsets and counts at the pins of the end
tiles, and 26 were scan ports timed on core_clk in functional mode.

.. code-block:: text

   u_start.data_unclaimed[3][4]$_DFF_P_/D  942.1 1058.6 -116.5 (VIOLATED)
   u_sequencer.lane_pending[7][4]$_DFF_P_/D  947.4 1056.5 -109.1 (VIOLATED)
   u_tile_0/spine_offset[4] (vce_tile)   373.5  468.0  -94.5 (VIOLATED)
   scan_out[14] (output)                 470.0  571.1 -101.1 (VIOLATED)

The read handshakes arrive 450 ps into the cycle from ports up to 290 um
from the start logic, and each count's next value waited for the start
decision of all eight lanes and then an adder. The counts now move with
the registered start, so a handshake only feeds its own count and the
start decision, and the row offered for the next start is chosen from
registers. The completion counts likewise decide from their registered
values. The spine offsets, counts and row fields, the start register and
the window advance are kept in a west and an east copy, which halves the
wire to the far tiles. The functional budget of the scan ports is 200 ps,
since a test controller beside the unit holds them in functional use.

The four-entry micro-op queue that the new start timing needs passed all
eleven bench runs before this placement.

.. list-table:: Top placement before and after
   :header-rows: 1

   * - Run
     - Worst slack (ps)
     - TNS (ps)
     - Failing endpoints
     - Cells
     - SLVT (%)
   * - top-place-9
     - -116.5
     - -12,528.4
     - 212
     - 32,475
     - 19.8
   * - top-place-10
     - +22.0
     - 0.0
     - 0
     - 32,078
     - 13.4

The worst path is now a spine offset to tile 3 (+22.0 ps), followed by the
top bits of the 32-bit counters (+24.2 ps). As before, the figures rest on
the tiles' placed timing views with ideal clocks. Hold, the clock trees,
global routing and the congestion of the strip were not run again.
