=======================================================
Ammannia-VCE vector compress/expand unit: design review
=======================================================

1. Scope
========

The implementation plan was reviewed against the requirements before
design work began, by working concrete cases through it. A second
reading of the plan later added six cases (R2-1 to R2-6). The
specification and the interface document of the unit carry
every fix below. Each finding names the bench run (``+test=NAME``) or
layout run that covers it. A run that is planned and has not yet been
made says so.

2. Findings
===========

The findings of the first review are listed in the table below.

.. list-table:: First review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - First compress row at SEW 8 with lanes 0 to 6 fully active: the offsets are the same whether lane 7 is fully active or empty, so tile 7 cannot tell whether to write bytes 112 to 127
     - serious
     - The spine carries the eight counts beside the eight offsets
     - ``compress``: that row with lane 7 active and inactive, at every SEW
   * - DR-2
     - Expand at SEW 8, row 0 fully active, row 1 fully active or half: the source advance is known a cycle too late, so it is combinational across the unit, speculative, or one cycle late per row crossing
     - serious
     - Counts go up in cycle 2, the advance is decided in the pointer stage and registered, and the window rows are loaded one cycle ahead of the spine. The packed source now streams in step with the mask (R2-2)
     - ``expand``: a fully active group within 27 cycles, and rows 0 to 2 active, row 3 empty, rows 4 to 6 active, at every SEW
   * - DR-3
     - Compress at SEW 8, row 1 with 8 active bytes and rows 2 to 16 fully active: row 16 completes a slice and leaves 8 bytes to flush, and a hold raised on queue occupancy throttled back-to-back groups
     - serious
     - At most one write per tile per cycle (R2-1), hold raised on a write stall and kept while the staging queue drains, queue bypassed when empty, every depth from 2 to 8 valid
     - ``write_stall``, and the depth runs at 2, 3 and 8 (tests/run_depths.sh)
   * - DR-4
     - Writing a slice only when complete: one active element per row leaves the first byte waiting 23 cycles
     - serious
     - Every row writes the bytes that land in each slice with byte enables; only next-row bytes wait one cycle
     - Latency assertion in every run, and the one-element-per-row group in ``compress``
   * - DR-5
     - A 650-byte compress gives lane 0 six writes and lanes 1 to 7 five, and a micro-op under 16 bytes gives lanes 1 to 7 none, so a bank cannot place the next micro-op's first write
     - serious
     - ``wr_row`` names the destination row and ``wr_last`` ends every lane's writes of a micro-op, with a write without enables where a lane got no byte
     - ``compress``: a 650-byte micro-op followed at once by another, and one under 16 bytes
   * - DR-6
     - Lane 5 withholds valid for one cycle at row 6: its chunk arrives with row 7 at the wrong offsets, or the others' chunks are overwritten
     - serious
     - Per-lane data and mask queues with registered readies; the top starts a row in all lanes only when every lane holds both beats
     - ``lane_skew``: independent random valids on every lane's data and mask streams, both modes
   * - DR-7
     - Compress at SEW 8 followed at once by expand at SEW 64: mode and width applied to the whole tile break one of the two
     - serious
     - Mode, width and row fields travel with every row; a CTRL write takes effect at the next micro-op accepted
     - ``back_to_back``: every mode and SEW pair, and a CTRL write in the middle of a micro-op
   * - DR-8
     - A core reset while tile 0's carry-over holds bytes: the carry's clock gate stays shut, and the first write after reset carries stale bytes
     - serious
     - Reset control registers sit on ungated clocks or their gate enables include the reset
     - ``core_reset``: reset during a hold and with a pending carry, each followed by an access in the first cycle after reset
   * - DR-9
     - Tiles 0 and 4 have no channel for their west-edge pins
     - serious
     - A 10 um channel west of every tile
     - Floorplan check script on the placed top: channels 10.04 um, every pin side passes (top-place-10); routed unit 10.15 um (top-route-16)
   * - DR-10
     - Top registers balanced to the tile clock pins lie about 300 ps ahead of the tile registers: skew, about 1,090 spine nets short of hold, pointer loop short of setup
     - serious
     - Top registers balanced to the mean arrival at tile registers; tile insertion 300 ps within 30; tile pins within 10 ps
     - Flat timing and the clock script on the routed unit (own-checks-12): skew 15.8 ps across the unit, tile pins within 1.4 ps (SS) and 1.1 ps (FF, top-route-34), paths across tile edges meet setup (+25.9 ps) and hold (+9.9 ps); the tile's own insertion is 204 ps, not the 300 ps of the fix, and the top's registers are balanced to that on extracted wires (specification, section 6)
   * - DR-11
     - A clock trunk to the middle of the strip misses the 240 ps share
     - serious
     - Fishbone from the west edge, one tap per tile column, near taps padded, tile ``clk`` at the west-edge end nearest the strip. Built instead: a trunk from the west edge to a split mid-strip and two branches to the taps, since the padded fishbone left the pins 21.1 ps apart at FF (specification, section 6)
     - Routed top (top-route-34, own-checks-12): root to register at most 512 ps on core_clk and 548 ps on csr_clk; tile pins at 263 to 264 ps, 23 to 24 ps over the 240 ps share, within 1.4 ps (SS) and 1.1 ps (FF)
   * - DR-12
     - A 45 um spine strip is full (about 1,155 usable tracks for about 1,200 wires)
     - serious
     - Strip planned at 60 to 65 um, set by the top's first global route
     - Top global route: 328 tracks over at a 61.56 um strip, cleared by detailed routing (top-route-9); 200 tracks over, cleared likewise (top-route-24); none over once the spine_data trees have one tap per tile column and the rail stacks are single cuts on the tracks (top-route-28, runs/top_global_route.rst), the strip unchanged; with spare-cell islands in the strip, 2 tracks over the adjusted capacity at the end of the stage, with free tracks, cleared by detailed routing (top-route-29, runs/spare_cells.rst); none over once the tap lines follow the tracks that the top's other nets leave (top-route-30 and top-route-34, runs/top_spine_lines.rst). A strip of 63 or 65 um also ended with none over at the flow's seed but puts the die over its area goal
   * - DR-13
     - The top's port buffer and the spread of tile clock pins eat 31 to 41 ps of a 20 ps tightening at the bank ports
     - serious
     - The tile's SDC holds its bank ports to 495 ps in and out
     - Flat timing across tile edges (own-checks-6): setup +34.6 ps, hold +20.4 ps; the top's own sign-off figure is in the README
   * - DR-14
     - The tile area estimate omitted scan flops
     - minor
     - Area taken from the trial synthesis with scan flops
     - Trial synthesis record in runs/
   * - DR-15
     - The IR split put the margin on the tile
     - minor
     - 1.9% for the top and 0.5% for each tile at 1.0 times virus power, revisited once virus power is measured
     - Reviewed on the measured figures (specification, section 8): at 1.0x the tile drops 0.39% (VDD) and 0.32% (VSS), the top 1.40% and 1.59% (top sign-off, expand virus); both levels are under their shares and the split stands. Maps at 1.25x in doc/images
   * - DR-16
     - At 50% density in expand about eight source beats a group are not needed, so counting source beats gives gaps
     - minor
     - In expand, beat gaps count mask beats
     - ``virus_expand`` prints ``beat_gaps``
   * - DR-17
     - A source beat read ahead in expand waits through empty rows
     - minor
     - Expand latency counts from the mask beat's read
     - Latency assertion in ``expand``
   * - DR-18
     - The readies stay high for some cycles after a reset port falls
     - minor
     - The interface gives the window (interface, section 4.2)
     - ``core_reset``, ``csr_reset``
   * - DR-19
     - Byte enables from data registers without reset are unknown after reset
     - minor
     - The write-port valid and byte enables are reset
     - ``core_reset``, and the four-state reset check on the RTL and the netlists (own-checks-4, and own-checks-6 on the signed-off layouts)
   * - DR-20
     - Latency counting was not defined
     - minor
     - Per byte, from the row's read cycle to the write handshake, both counted, at most 10
     - Latency assertion in every run
   * - DR-21
     - Setting the staging depth to reach a cell count adds registers with no function
     - major
     - The queue never holds more than two entries, since the hold freezes every stage before the write slot until it drains, so ``STAGE_DEPTH`` is 2, what the queue must hold
     - Every bench run at depth 2, and ``make depths`` at 2, 3 and 8

The cases of the second reading are listed in the table below. Each held
for the plan.

.. list-table:: Second review
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Compress at SEW 8, back-to-back 16-row groups, row 1 with only element 0 active and rows 2 to 16 fully active: tile 0 needs 17 writes in 16 cycles, so the queue grows by one slice a group and overflows at the fifth group with no stall to stop it
     - serious
     - One write per tile per cycle. A pending carry takes the write slot and the row's own bytes wait in the carry (specification, section 2.5)
     - ``write_stall``: that pattern over at least five groups, with and without back-pressure
   * - R2-2
     - Expand source rows carry no micro-op boundary: the unit uses about half of them at 50% density, and the leftover rows are taken as the next micro-op's source, or the next micro-op's rows are dropped
     - serious
     - The data stream carries one packed source row per row of the group, in step with the mask, and the tile keeps the running micro-op's source rows until its next micro-op starts (data queue of 18 entries). A skip signal to the banks was rejected, because its round trip leaves a gap at every expand boundary
     - ``expand``, ``back_to_back``, ``source_pause``
   * - R2-3
     - Compress followed at once by expand puts two counts on ``up_count`` in one cycle
     - serious
     - Counts go up in cycle 2 in both modes, and the compress offsets wait one cycle in the top
     - ``back_to_back``: every mode pair
   * - R2-4
     - At depth 2 a stall near a group end meets three slices for two entries
     - serious
     - One write per cycle (R2-1) limits the slices after a stall to two
     - Depth runs at 2 (tests/run_depths.sh)
   * - R2-5
     - Data and mask of one lane arrive in different cycles, and a unit that stores them as one entry pairs data with the wrong mask
     - serious
     - Separate data and mask queues with registered readies in both modes; the interface states that the streams are independent
     - ``lane_skew``, ``source_pause``
   * - R2-6
     - Compress bytes held in the carry-over wait 30 cycles when the banks pause
     - serious
     - A cycle with no row in the write stage writes a pending carry alone
     - ``source_pause``
