=======================================================
Ammannia-VCE vector compress/expand unit: specification
=======================================================

1. Design
=========

The unit packs the mask-active elements of a register group into
consecutive slots (compress) and spreads packed elements back to the
active positions (expand). It takes one 1,024-bit source beat per cycle
at 1.0 GHz in ASAP7 and is built as two levels. The lane tile
(``vce_tile``) handles one 128-bit lane and is hardened once and placed
eight times. The top (``vce_top``) holds the global prefix, the write
and read pointers, the registered spine, the source window for expand,
the micro-op sequencer and the AXI4-Lite registers. The ports, the
registers and the function seen at them are given in the unit's
interface document, which this document does not repeat.

A row flows from the register banks into the tiles, up to the top,
back down over the spine and out to the banks. In compress each tile
counts and compacts its own active bytes and sends the packed chunk
and its byte count north. The top computes each tile's destination
offset from the eight counts and the running write pointer, and
registers the eight chunks with their offsets and counts on the spine.
Each tile takes off the spine the packed bytes that land in its
16-byte slice of the destination and writes them to its bank at once,
with byte enables. Bytes that land in the next destination row wait
one cycle in the carry-over register and are merged with that row's
next bytes.

In expand each tile counts the active bytes of its mask and sends the
count north. The top computes each tile's source offset from the counts
and the running read pointer. It keeps a window of two packed source
rows, one in its own registers and one in the tiles' up registers, and
puts on the spine the 128 source bytes that start at the read pointer.
Each tile rotates the spine by its offset and spreads the packed bytes
to its active positions.

All counts, offsets and pointers are in bytes.

2. Pipeline
===========

2.1 Stages
----------

The stages of one row are given in the table below. Cycle 1 is the
row's read cycle (interface, section 3.4). A row starts in cycle 2 when
every lane's queues hold its beats. The cycle numbers are those of a
row that is not held.

.. list-table:: Pipeline of one row
   :header-rows: 1
   :widths: 8 8 84

   * - Cycle
     - Level
     - Work
   * - 1
     - tile
     - Data and mask beats enter the lane's data queue and mask queue. The top counts the handshakes of every lane and registers the start of the row (``ctl_start``) with its mode, width and first-row flag.
   * - 2
     - tile
     - The mask beat is popped. Element mask to byte mask by SEW, population count, and the local prefix of every byte. In compress the data beat is popped as well. The count is registered on ``up_count``.
   * - 3
     - top, tile
     - Top: global prefix over the eight counts, pointer update, offsets, row number and source advance registered. Tile: local compaction into ``up_data`` (compress), or the source window row loaded into ``up_data`` (expand).
   * - 4
     - top
     - Spine register: 1,024 data bits, eight offsets, eight counts and the row fields. In expand the top's source register takes ``up_data`` when the window advances.
   * - 5
     - tile
     - Network stage 1: each 16-byte chunk of the spine is rotated by its offset and its coverage of the tile's slice is decoded.
   * - 6
     - tile
     - Network stage 2: chunks merged into the slice's current-row and next-row bytes (compress) or into the packed source bytes (expand).
   * - 7
     - tile
     - Compress: the merged bytes split into the current-row and next-row parts. Expand: packed bytes spread to the active positions.
   * - 8
     - tile
     - Carry-over merge and the write slot (section 2.5). The slice is loaded into the write-port register, or into the staging queue while that register is busy or the queue holds entries.
   * - 9
     - bank
     - ``wr_valid`` high, write handshake.

A byte written directly is handshaken in cycle 9 and one that waits in
the carry-over register in cycle 10, so every byte meets the 10-cycle
latency of the interface. A stage added for timing must be taken out
elsewhere.

2.2 Pointer loop
----------------

The pointer update closes in one cycle in the top, from the registered
tile counts (``up_count``) to the registered pointer. At a micro-op's
first row the pointer starts from 0. In compress, tile ``i`` gets the
offset ``(P + C0 + ... + C(i-1)) % 128``, where ``P`` is the write
pointer, and the row's current destination row is ``P / 128``. In
expand the same sum over the read pointer gives source offsets, and the
destination row is the row's index in the group. The counts are sent in
cycle 2 in both modes, so that micro-ops of different modes can follow
each other with no idle cycle. The compress offsets wait one cycle in
the top's offset register and meet their chunks at the spine register.

2.3 Hold loop
-------------

A tile asks for a hold (``up_hold``, registered) while its write-port
register is stalled (``wr_valid`` high and ``wr_ready`` low) or its
staging queue holds an entry. The top ORs the eight requests into
``ctl_hold``, which every tile and the top register. While that
register is high, no register from the start of a row to the carry-over
changes, in any tile or in the top. The read queues go on filling, and
the staging queue and write port go on draining.

Each row produces at most one write per tile (section 2.5). A stall
seen in cycle ``t`` freezes the pipeline from cycle ``t + 2``, so at
most two slices reach the staging queue after it, and every stage
before the write slot stays frozen until the queue has drained, so the
queue never holds more than two entries. ``STAGE_DEPTH`` is therefore 2,
what the queue must hold. Every depth from 2 to 8 works, and a deeper
queue adds registers that are never used. Without write back-pressure the queue is bypassed and stays
empty, so no hold is raised and throughput does not depend on the
depth.

2.4 Lane-alignment loop
-----------------------

Each lane's bank can withhold either stream on its own. The top watches
the eight lanes' read handshakes at its ports and keeps, for each lane
and stream, the number of beats that are queued in the tile and not yet
taken by a started row. It starts a row, in all eight lanes at once,
only when every lane has a free data beat and a free mask beat,
counting the handshakes of the same cycle and leaving out the beats
that the registered start holds. In the aligned case this adds no
cycle. The queues absorb a lane or stream that runs ahead.

The handshakes arrive late in the cycle from ports up to 290 um away
(top-place-9), so they reach only the start decision and their own
lane's count. The counts and the sequencer move with the registered
start, and the row offered for the next start is chosen from registers alone. The start
register, and the spine's offsets, counts and row fields, are kept in
two copies, one for the west tiles (0, 1, 4, 5) and one for the east
tiles, to shorten the wires to the far tiles.

Each tile's queues give a registered ready from their own fill level.
The mask queue has ``MASK_DEPTH`` = 4 entries. The data queue has
``SOURCE_DEPTH`` = 18 entries, because it also holds the packed source
of an expand micro-op (section 2.6).

2.5 Write slot and carry-over
-----------------------------

Stage 8 of a tile offers at most one slice per cycle to the write
port. A row in stage 8 has a current part (bytes of its destination
row ``R``) and, in compress, a next part (bytes of row ``R + 1``, which
exist only when the row's packed bytes wrap past byte 127 inside this
tile's slice). The carry-over register holds at most one pending
write: data, enables, row and the last-write flag. A part is owed a
write even without enables when it is the last write of its micro-op,
or when it is an expand row. The slot is given by the rules below, in
order.

1. A pending carry of the same micro-op and row as the current part is
   merged with it, and the merged slice is written. The next part, if
   any, becomes the carry.
2. Otherwise a pending carry is written alone. The current part, if it
   has enables or is owed a write, becomes the carry. This happens at a
   micro-op's first row, when the previous row ended exactly at a row
   boundary, for every expand row that follows a pending carry, and in
   a cycle with no row in stage 8. A current part taken into the carry
   never has a next part, since its row starts at byte 0.
3. With no pending carry, the current part is written if it has
   enables or is owed a write, and the next part becomes the carry.

Every written byte thus waits at most one cycle in the carry-over
register, and a tile never needs two writes in one cycle. The
last-write flag travels with the part that holds the micro-op's final
bytes in the tile. ``wr_row`` is the part's destination row, and for a
compress write without enables it is the current row of the
micro-op's last row.

2.6 Source-advance loop (expand)
--------------------------------

In expand the data stream of a lane carries the packed source rows in
step with the mask rows, one per row of the group. A destination row
``m`` reads packed bytes from read pointer ``P`` onward, where
``P <= 128 * m``, so every source row that row ``m`` needs has been read
by the time it starts. The data queue keeps the source rows of the
running micro-op until they have been loaded into the window, and
releases the rest when the next micro-op's first row starts.

The window holds source row ``U = ceil(P / 128)`` in the tiles'
``up_data`` registers and row ``U - 1`` in the top's source register.
Spine byte ``j`` is taken from the top's register when ``P % 128`` is
not 0 and ``j >= P % 128``, and from ``up_data`` otherwise. After a row
with total count ``T``, the window advances by one row when ``P % 128``
is 0 and ``T`` is not 0, or when ``P % 128 + T > 128``. The advance is
decided in the pointer stage (cycle 3) and registered as
``ctl_advance``. At the closing edge of the next cycle the top's
register takes ``up_data``. Each tile loads its next source row into
``up_data`` at the end of the following row's cycle 3, which is the same
edge when the rows follow each other. When a lagging lane delays the
following row and the source row to load is that row's own data beat,
the load waits for it, because the beat is only certain to be queued once
the row has started. The following row then finds its window in its own
cycle 4. When the source row belongs to a row that has already started,
the tile loads it at once, at the end of the cycle that carries
``ctl_advance``, and frees its data-queue entry then.
At a micro-op's first row the tile loads the row's own data beat, which
is packed source row 0, into ``up_data`` at the end of cycle 3, since the
read pointer starts at 0. No advance is given after a micro-op's last
row.

The tile's rotation network serves both modes. In expand the eight
spine chunks are given the offsets ``(16 * i - O) % 128``, where ``O``
is the tile's source offset, so that the merge delivers spine bytes
``O`` to ``O + 15`` in order.

2.7 Micro-op sequencer
----------------------

The sequencer keeps a queue of four accepted micro-ops and issues their
rows in order, one row per start, with the mode, width, row index and
first-row and last-row flags of each row. A micro-op leaves the queue
when the start of its last row moves on, so four entries let one-row
micro-ops follow each other at one row a cycle. ``uop_ready`` is
registered and high while the queue has room. The top counts, per lane,
the write handshakes that carry ``wr_last``, and gives ``uop_done`` two
cycles after the last lane has completed the oldest micro-op's last
write.

3. Partition interface
======================

3.1 Tile ports
--------------

The tile's ports are grouped by edge in the table below. The bank ports
are those of one lane of the unit (interface, section 3.1).

.. list-table:: Ports of vce_tile
   :header-rows: 1
   :widths: 10 26 64

   * - Edge
     - Port
     - Function
   * - south
     - ``rd_data[127:0]``, ``rd_data_valid``, ``rd_data_ready``, ``rd_mask[15:0]``, ``rd_mask_valid``, ``rd_mask_ready``
     - Bank read port
   * - south
     - ``wr_data[127:0]``, ``wr_be[15:0]``, ``wr_row[3:0]``, ``wr_last``, ``wr_valid``, ``wr_ready``
     - Bank write port
   * - north
     - ``spine_data[1023:0]``, ``spine_offset[55:0]``, ``spine_count[39:0]``
     - Spine: eight chunks, eight 7-bit offsets and eight 5-bit counts, chunk ``i`` in bits ``[128*i +: 128]``
   * - north
     - ``spine_valid``, ``spine_mode``, ``spine_row[3:0]``, ``spine_first``, ``spine_last``
     - Row fields of the spine: a row is present, its mode, its destination row, first and last row of its micro-op
   * - north
     - ``up_data[127:0]``, ``up_count[4:0]``, ``up_hold``
     - Chunk or source row, active byte count, hold request
   * - west
     - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[3:0]``, ``scan_out[3:0]``
     - Clock (core_clk in func, test_clk in shift), synchronous reset from the top's reset register, test
   * - west
     - ``ctl_start``, ``ctl_mode``, ``ctl_sew[1:0]``, ``ctl_first``, ``ctl_advance``, ``ctl_hold``
     - Row start with its mode, width and first-row flag, window advance, hold
   * - west
     - ``tile_id[2:0]``
     - Tile index, tied at the top

3.2 Timing across the boundary
------------------------------

Every control and spine signal that the top sends comes from a top
register, except ``ctl_hold``, which is the OR of the eight registered
``up_hold`` bits. The table below gives, for one row, the cycle in
which each signal carries it. ``S`` is the cycle of ``ctl_start``.
While the hold register is high every signal of the table keeps its
value and the row stays where it is.

.. list-table:: Signals of one row
   :header-rows: 1
   :widths: 30 14 56

   * - Signal
     - Cycle
     - Meaning
   * - ``ctl_start``, ``ctl_mode``, ``ctl_sew``, ``ctl_first``
     - ``S``
     - The tile pops its mask queue (and in compress its data queue) at the end of ``S``
   * - ``up_count``
     - ``S + 1``
     - Active bytes of the tile's slice for the row
   * - ``up_data``
     - ``S + 2``
     - Compress chunk, or the expand window's newer source row
   * - ``ctl_advance``
     - ``S + 2``
     - The window moves at the end of this cycle (expand, not after a last row)
   * - ``spine_*``
     - ``S + 3``
     - The row on the spine
   * - ``wr_*``
     - ``S + 7``
     - Direct write, or ``S + 8`` after the carry-over

``up_hold`` rises in the cycle after a stall is seen, and every tile's
and the top's hold register follows one cycle later.

3.3 Port budgets of the tile
----------------------------

The tile is timed alone against the budgets below, which leave the top
the rest of each cycle. Like every port budget of the unit, they count
from the mean clock arrival at the tile's registers. The bank-port budget adds to the unit's 450 ps
the top's port buffer (about 25 ps at SS) and the 10 ps by which tile
clock pins may differ, with 10 ps of margin. The other budgets follow
the top's placement, in which the spine register and the prefix logic
sit in the strip that the tiles' north edges face. They are revised
from the top's placed paths.

.. list-table:: Tile port budgets (core_clk, 1,000 ps)
   :header-rows: 1
   :widths: 34 14 52

   * - Ports
     - Budget
     - Reason
   * - ``rd_*``, ``wr_*``
     - 495 ps
     - Unit budget 450 ps, port buffer 25 ps, clock pins 10 ps, margin 10 ps
   * - ``spine_*``
     - 250 ps in
     - Top register to tile pin across half the strip
   * - ``up_count``
     - 750 ps out
     - The top's prefix and pointer loop need most of the cycle
   * - ``up_data``
     - 600 ps out
     - Spine multiplexer and register in the top
   * - ``up_hold``, ``ctl_hold``
     - 650 ps out, 700 ps in
     - OR of eight requests in the top, then straight to the hold register
   * - ``ctl_start``, ``ctl_mode``, ``ctl_sew``, ``ctl_first``, ``ctl_advance``
     - 300 ps in
     - Top register to the tile's west edge
   * - ``rst_n``
     - 300 ps in
     - Top reset register to the tile's reset register
   * - ``tile_id``
     - 100 ps in
     - Tied at the top, so it never switches
   * - ``scan_in``, ``scan_out``
     - 700 ps in and out (func), 3,000 ps (shift, test_clk)
     - Top scan ports at 200 ps (func) and 2,500 ps (shift), plus wiring to the farthest tile column

4. Sizes
========

The plan gave 26,000 cells per tile and 12,000 in the top, or about
220,000 placed. The first synthesis (tile-synth-1) gave the tile counts
in the table below, so no staging depth comes near the plan.
``STAGE_DEPTH`` is 2, what the staging queue must hold (section 2.3), and
the tile synthesizes to 17,132 cells (tile-signoff-11). Releases 1.0 to
1.3 set the depth to 8, the depth nearest the plan, for 18,305 to 18,408
cells.
The top synthesizes to 8,184 cells (top-signoff-11). Placed
with scan flops, port buffers and repair, the unit held about 196,000
cells (tile-place-4, top-place-10). Routed, with the clock trees and
hold repair, it held 255,848 in the first full pass (25,731 a tile and
50,000 in the top, own-checks-6), most of the difference being hold
buffers, held 210,625 after the hold closure (21,716 a tile and 36,897
in the top, own-checks-8), held 210,894 once the spine_data trees were
drawn again (37,166 in the top, own-checks-10), held 215,222 with
the spare cells of section 10 (21,555 a tile and 38,894 in the top, with
378 and 864 spare cells, own-checks-11), held 214,338 with the
spine lines spread by free tracks (21,555 a tile and 38,010 in the top,
with the same spare cells, own-checks-12), and holds 197,953 at a
staging depth of 2 (20,755 a tile and 31,913 in the top, with 399 and
912 spare cells, own-checks-18).

.. list-table:: Tile cells by staging depth (tile-synth-1)
   :header-rows: 1

   * - STAGE_DEPTH
     - 2
     - 3
     - 4
     - 5
     - 6
     - 8
   * - Cells
     - 16,748
     - 17,009
     - 17,310
     - 17,492
     - 17,707
     - 18,453

Each staging entry adds about 290 cells. The data queue (18 entries of
128 bits, 2,304 of the tile's 5,804 registers in tile-route-4) is the
largest register array of the tile.

5. Floorplan
============

5.1 Tile
--------

A tile is a 2.5:1 rectangle at 52% utilization, its area taken from the
synthesized cell area with scan flops. At a staging depth of 2 this
gives a die of 127.656 x 51.030 um (181 rows, the width rounded up to
the 0.144 um pin pitch) with a core 1.08 um inside it, at 51.1%
utilization after the floorplan (tile-route-11). Spine and up ports are on the north long
edge, bank ports on the south long edge, and clock, test and control on
the west edge, with ``clk`` at the end of the west edge nearest the
spine strip. The read path runs south to north and the write path north
to south. Placement is not fenced. In the routed tile (tile-route-4)
the network's registers lie in the west half along the north edge, the
data queue fills most of the east half, and the staging queue lies
along the south edge of the west half. Tiles route signals on M1 to M6.

5.2 Unit
--------

The unit places tiles 0 to 3 in the south row and tiles 4 to 7 above
the spine strip, mirrored about the horizontal axis, so that every
spine edge faces the strip and every bank edge faces its lane. A
channel lies west of every tile, including tiles 0 and 4, and carries
the tiles' clock, test and control. Bands of rows along the north and
south boundaries hold the bank port buffers. The micro-op, AXI4-Lite,
clock, reset and test ports are on the west edge of the strip. The top
routes on M7 and above the tiles uses M7 only.

Each ``spine_data`` bit runs from its register, by the tile that feeds
it, to the same pin of all eight tiles, the four columns' pins at the same
x and each column's two pins facing each other across the strip. After
placement each bit's tree is drawn again (``flow/vce_top/spine_trees.tcl``):
one tap buffer per tile column, at the pins' x, drives both tiles of the
column, and the register drives the four taps, whose trunk repair then
buffers. The taps of bit *b* stand on a line of their own, and the lines
of the 1,024 bits are spread in order over the strip 4 um clear of the
tile rows. Left to placement repair, the trees followed the registers and
the most critical pins along the tile rows, which carried 40 to 49% of
their horizontal tracks while the middle of the strip carried under 3%,
and global routing overflowed there (runs/top_global_route.rst). With the
lines spread evenly, every band of the strip carried 23 to 37% (top-route-28);
but the rows of the control cluster, where the spine's half registers
send their buffered trees along the strip, then carried half as many
tracks again as the rest, and with the spare islands in, global routing
ended with edges over there (top-route-29). The lines are therefore
spread by the tracks that the top's other nets leave: the script
estimates each placement row's horizontal demand from the other nets'
bounding boxes and fills the rows with lines up to one level, so that
the trunks thin out where the control logic runs. Global routing then ends
with no track over (top-route-30 and later; runs/top_spine_lines.rst).

The built outline is given in the table below. Core and die are
1.08 um apart on every side.

.. list-table:: Unit outline (top-route-40)
   :header-rows: 1
   :widths: 40 20 40

   * - Dimension
     - Size (um)
     - Set by
   * - Tile
     - 127.656 x 51.030
     - Synthesized area at 52%, 2.5:1
   * - Channel west of each tile
     - 10.152
     - 10 um, grown to the M3 and M5 pin pitch
   * - Band at the north and south boundaries
     - 3.24
     - 2 um, grown to the M4 pin pitch
   * - Spine strip
     - 61.02
     - 60 um, grown to the M4 pin pitch of the mirrored row
   * - Unit
     - 553.392 x 171.720
     - 95,028 um2

The width is 2 x 1.08 + 4 x (10.152 + 127.656) = 553.392 um and the
height 2 x 1.08 + 2 x 3.24 + 2 x 51.03 + 61.02 = 171.72 um. The plan gave
582.3 x 174.7 um with 10.044 um channels, 2.16 um bands and a 60.2 um
strip, each the planned size rounded up to whole sites or rows. The
strip stayed at the 60 um that the first global route left it
(top-route-1, top-route-2), because its excess lay along the tiles'
edges and not in its middle.

The pin grid then set the outline. A tile's pins stand on the tile's
own tracks, and the top's first detailed route found no access point on
them, because the tile origins lay off the top's tracks (top-route-2).
The top's floorplan now grows each space until the pins land on the
top's tracks:

- The channel grows by sites until every tile's x lies on 0.144 um, the
  common pitch of the north and south pins on M3 (0.036 um) and M5
  (0.048 um). That is 188 sites, 10.152 um.
- The band grows by rows until the south row's origin lies on the
  0.048 um pitch of the west pins on M4, which gives 12 rows (3.24 um).
- The strip grows by rows until the mirrored north row's west pins meet
  the same M4 tracks, which gives 226 rows (61.02 um) with release
  1.4's tile.

The tiles' west pins keep to M4, since no origin of a mirrored tile puts
both M4 and M6 pins on the top's tracks (tile-route-2). The routes of
top-route-6 to top-route-38 used the outline of the 135.0 x 54.0 um
tile, and release 1.4's smaller tile gives the one above.

5.3 Layout pictures
-------------------

The pictures below are drawn by ``make pictures-units`` from the final
layout of each level. The placement pictures colour the standard cells
by RTL unit. Registers and clock gates take the unit of their instance
names, and every other logic cell takes the unit of the nearest named
cell in the netlist. Buffers that the layout tool added (port, repair,
hold and clock buffers), fill cells and tap cells are grey.

.. figure:: images/vce_tile_units.png
   :width: 100%

   Placed tile by unit: the prefix counts (``u_pack`` prefix registers,
   ``up_count`` and the network's expand prefix) in magenta, the data,
   mask and staging queues in yellow, the network in cyan, and the
   compaction, spread, carry-over and write port in green.

.. figure:: images/vce_tile_clock.png
   :width: 100%

   Tile clock tree: the clock nets in blue, the clock buffers marked by
   yellow squares, the clock gates (ICG cells) by red diamonds, and the
   other cells in faint grey, with the fill cells left out.

.. figure:: images/vce_top_units.png
   :width: 100%

   Placed unit by unit of the top: the spine register and source window
   in cyan, the global prefix and pointers in magenta, the sequencer and
   row start in yellow, and the AXI4-Lite registers and counters in
   green. The eight tiles are drawn as outlines.

.. figure:: images/vce_top_clock.png
   :width: 100%

   Top clock trees: the clock nets in blue, the clock buffers marked by
   yellow squares, the clock gates by red diamonds, the two clock
   multiplexers by green triangles, and the other cells in faint grey.
   The trees inside the tiles are not drawn.

6. Clocks and resets
====================

core_clk and csr_clk enter as ports and are timed together. Two clock
multiplexers in the top select test_clk in test mode, one for each.
Each tile has one clock port, which carries core_clk in ``func`` and
test_clk in ``shift``.

The insertion budget is given in the table below. The top's registers
are balanced to the mean arrival at the tiles' registers, not to the
tile clock pins.

.. list-table:: Clock insertion budget
   :header-rows: 1
   :widths: 50 50

   * - Segment
     - Budget
   * - core_clk port to each tile ``clk`` pin
     - 240 ps planned, 252.8 to 257.8 ps built (top-route-40); pins within 10 ps of each other
   * - Inside a tile, ``clk`` pin to register
     - about 200 ps, within 30 ps (cap 350 ps); 187.5 ps mean, 11.9 ps spread built (tile-route-11)
   * - core_clk port to any core_clk register
     - 600 ps cap, all registers within 100 ps
   * - csr_clk port to any csr_clk register
     - 710 ps cap
   * - Skew
     - 80 ps within a tile, 100 ps across the unit

The top's tree is rooted at the west edge and has one tap per tile
column. The plan was a fishbone along the strip with the near taps
padded by buffers to match the farthest. Padding cells speed up from
the slow corner to the fast one while the far taps' trunk wire does
not, and the routed fishbone put the tile pins 4.3 ps apart at SS but
21.1 ps apart at FF (top-route-9). The trunk therefore runs from the root along the
middle of the strip to a split halfway between the second and third
columns, and from there a west and an east branch each drive the taps
of their two columns from the point halfway between them. Every tap
sees the same cells and the same lengths of wire, and the root-to-tap
path is about as long as the fishbone's path to its last column. The
routed tree reaches the tile pins at 252.8 to 257.8 ps at SS, 12.8 to
17.8 ps over the plan's 240 ps, and within 5.0 ps at SS and 3.1 ps at FF
of each other (top-route-40, own-checks-18); the port-to-register caps
of the table still hold. csr_clk reaches only the top's registers.

The top's register trees are balanced to the mean arrival at the tiles'
registers (the tile pins' arrival plus the tile's own insertion) at
three points. After the tree and on the global routes, pads at the
register roots or at the trunk's first buffer bring the two within 6 ps
on the mean of both corners. Both estimates take the register trees
slower than the extraction does (by 26.8 ps at SS and 17.2 ps at FF in
top-route-17), so a last stage on the routed and extracted top measures
the gap again and pads the register roots with the smallest buffer, as
long as that leaves them no later than the tiles' registers at the slow
corner. It then repairs setup and hold on the extracted wires and routes
the changed nets. Its hold margin, 8 ps past the constraints' 10 ps, is
the measured difference between its extraction and the sign-off
command's on the spine's register tree (7.2 to 8.2 ps). Paths from the
tiles into the spine's registers differ by more, 10.1 ps on the worst
(top-signoff-6), so the stage repairs hold once more with 12 ps on the
paths into the spine's 2,248 registers alone; 12 ps on every path put a
hold buffer at an input that also feeds a tile and cost that input
3.6 ps of setup (runs/top_spine_lines.rst, section 5).

The input budgets count from the register nearest the mean arrival of
the registers that the timing sees. In the layout and the top's
sign-off the tiles are timing models, so that mean is the top's
registers', which lie 6.9 ps before the tiles' registers at SS
(top-route-40); in the flat timing every register counts. The top's
layout therefore repairs the core_clk inputs against 20 ps more input
delay, a margin of the layout alone (runs/release_1_4.rst, section 4).

The core reset is synchronized and registered once in the top, and that
register drives every tile's ``rst_n``. Each tile registers it again for
its own control registers, and the top's own core registers use a second
top register that follows the first, so that the top and the tiles
leave reset at the same edge.

Clock gates (the kit's integrated clock gate behind the wrapper
``vce_clock_gate``, test enable tied to ``scan_en``) gate every register
group that has a valid, such as the spine, the queue entries and the
carry-over. Each domain has its own reset, synchronized by two
registers and applied from a register as a synchronous reset to control
registers only. A control register that is reset sits on an ungated
clock, or its gate's enable includes the reset, so that a reset during
a hold or with a pending carry clears it. The write-port valid and byte
enables are reset, and other data registers are not.

7. Test
=======

Every register of the design is on a scan chain (spare registers, section
10, are not). Each tile has four chains and the
top four, and the 32 tile chains are brought out as top ports. Scan
registers replace plain ones after the floorplan and are stitched by
location after global placement. In the tile they are stitched again
after the clock tree, clock gate by clock gate and leaf buffer by leaf
buffer, into four chains of equal length, so that consecutive registers
share a clock branch and a shift path needs no hold buffer for skew. In ``shift``, ``test_mode`` and
``scan_en`` are 1 and test_clk runs at 100 MHz through the
multiplexers.

8. Power
========

Tiles carry M1 and M2 rails with M5 and M6 straps at a 5.4 um pitch, and
expose their M6 straps as power pins. The top adds M7 straps at a
10.8 um pair pitch, shared with its M7 signals, and one more M7 pair over
the middle of each tile column. M8 and M9 carry only power, as meshes of
alternating VDD and VSS straps 1.8 um wide at a 6 um pair pitch (the kit
allows 2 um at most). Bumps on a 50 um array, alternating VDD and VSS,
land on M9 and are the sources of the top's IR analysis: each bump feeds
one point, on the centre line of the M9 strap of its own net nearest the
bump's centre. The grid step writes that list, and the sign-off
configuration's sources are generated from it.

The top's rails reach its M7 straps through stacks of single cuts, one
per layer from V2 to V5, on the routing tracks and at the minimum width,
with a V6 array under the strap, and two more such stacks beside each
along the rail. Array stacks as wide as the strap laid bars across 13 M3
and 10 M5 tracks at every rail and pads off the M4 and M6 tracks, so that
no wire crossed a strap column upright below M7 and each column closed
two or three horizontal tracks at every rail. Three single-cut stacks in
parallel are about 20.5 ohm by the sign-off's via resistances, against
about 20 ohm for one array stack, most of it its single V5 cut.

The first grid had one pair of 1.6 um M9 straps under each bump column
and M8 pairs every 25 um. A rail's bumps then stand 100 um apart along
each strap, and the top dropped 2.03% on VDD with only its own cells
drawing power (top-ir-1). The meshes spread each bump's current both ways
under it. The sign-off analysis draws each tile's current at the middle
of each of the tile's M6 pins, which then runs along that 0.288 um strap
to the nearest M7 strap; the M7 pair over each tile column's middle
takes it up there (top-ir-2 to top-ir-4).

Static IR drop is linear in current, so the 3% limit at 1.25 times
virus power is 2.4% at 1.0 times. It is split as 1.9% for the top
(bumps to tile pins) and 0.5% for each tile (its pins to its cells).
The split was to be reviewed once the virus power was measured, with the
total unchanged. At 1.0 times the compress virus the tile drops 0.39%
(VDD) and 0.32% (VSS) at 9.84 mW (tile-signoff-2), and the top 1.40%
(VDD) and 1.59% (VSS) under the expand virus, at 106.0 mW for the unit as
the check counts it (top-signoff-2). The sums, 1.79% and 1.91%, are under
the 2.4% total, and each level is under its share, the tile by 0.11
points and the top by 0.31 points at the worse rail, so the split
stands. The layouts of the hold closure drop less, the tile 0.26% and
0.27% at 9.60 mW (tile-signoff-3) and the top 1.30% and 1.51% at
100.2 mW (top-signoff-3). The top with the spine_data trees drawn again drops 1.27% and
1.48% at 96.9 mW (top-signoff-4). With the spare cells of section 10 the
tile drops 0.35% and 0.26% at 9.63 mW (tile-signoff-4), its worst VDD
point a port buffer on the south edge, and the top 1.27% and 1.49% at
97.4 mW (top-signoff-5). In release 1.1 the tile repeats those figures
(tile-signoff-5) and the top drops 1.35% and 1.49% at 97.7 mW
(top-signoff-7). Release 1.3's figures stand in section 8.1.

The power virus streams random data with a fresh 50% mask every beat
through all lanes, once in compress and once in expand. The worse of
the two is each level's power workload. The tile draws 9.84 mW under
compress and 9.72 mW under expand (tile-power-1), so compress is the
tile's; the layout of the hold closure draws 9.60 and 9.49 mW
(tile-signoff-3, tile-power-2). The top's own cells and the tiles draw
100.2 mW under expand in that layout (top-signoff-3), 96.9 mW in the
top's layout after it (top-signoff-4), and 97.7 mW in release 1.1
(top-signoff-7). The top's own cells draw 25.0 mW under compress and 27.3 mW under
expand, where the top moves the source window every row (top-power-1), so
the unit draws 103.8 and 105.1 mW, and expand is the top's workload. The
plan expected the densest cells and the clock buffers under the network
along each tile's north edge and a grid refined there. The tile's
highest drops lie instead along rows near the south edge at its east
end, 0.39% against 0.5% (tile-ir-1), and the tile's grid is uniform.
Which cells sit under those rows was not traced.

8.1 Virus power of release 1.3
------------------------------

Release 1.3 must draw 10% less than release 1.2 under the virus, 87.9 mW
or less for the unit as the top's check counts it, and each level's
sign-off configuration holds a goal on its power: 8.5 mW for the tile
and 87.9 mW for the unit. The cuts and their causes are given in
``runs/power_recovery.rst``. With the chunk gating of section 9 the tile
saves more under compress than under expand, and draws 8.20 mW under
expand against 8.13 mW under compress (tile-signoff-9, tile-signoff-8),
so expand is now the tile's workload as well as the top's. The top's own
cells draw 18.95 mW under expand and 17.66 mW under compress
(top-signoff-9, top-recover-4).

Release 1.4's tile, at a staging depth of 2, draws 8.05 mW under expand
(tile-signoff-11), the top's own cells 18.54 mW and the unit 82.93 mW
(top-signoff-11). The compress virus was not run on these layouts. With
33 bumps over the smaller unit the top drops 1.48% on VDD and 1.74% on
VSS at 1.0 times, against its share of 1.9% (integration, section 8.2).

9. RTL freeze
=============

The RTL of both levels is frozen at commit 7e64b7a, the last commit that
changed ``rtl/``, and the freeze is declared with this section. The
layout runs of the first full pass called for no RTL change: their
misses were closed in the layout flow. Coverage in the sign-off
command's bench stood at 100% of lines and branches at the freeze. A
later change to ``rtl/`` needs a reason from a report, a review finding
or a failing test, named in its commit.

Two changes follow the freeze. The first is a change request on release 1.1 to
the top's register slave (``vce_top_csr``). A write to STATUS is
answered with SLVERR instead of OKAY, and STATUS bit 2 becomes ERR, a
sticky flag that every request answered with SLVERR sets and a read of
STATUS clears. The interface document gives the behaviour of release
1.2 (section 5). The change adds one register (``status_error``) with
its set and clear terms, one term to the write response and one bit to
the STATUS read value. Nothing else in the RTL changes.

Release 1.2 carried the change as a patch of the RTL and testbench,
applied to a copy in the build folder, and made it in metal only on the
spare cells of release 1.1 (section 10), so that the base layers of
release 1.1 stayed valid and only the metal and via masks were drawn
again.

Release 1.3 is a new base-layer release, so the change request of
release 1.2 is taken into ``rtl/`` and ``tb/`` exactly as its patch made
it. The netlist and layout of both levels are built again from it. Only
the limits files are locked. The testbench is the project's own and
gains tests with later changes.

The second change is release 1.3's power recovery in the tile's network
(``vce_tile_network``), whose reason is the power report of release 1.2
(``runs/power_recovery.rst``, section 1). Under the compress virus the
tile's 1,024 chunk registers were clocked in 84% of cycles while their
outputs changed in 3%, since a chunk that covers no byte of the tile
loads zero, and all eight chunks' rotators followed the spine's data,
although a chunk covers bytes of the tile only when its range starts in
the tile's slice or the slice before it. Each chunk register's clock gate
now opens only while the chunk covers a byte or the register still holds
bytes from its last load (one register a chunk, ``chunk_live``, reset to
1), and the first level of each rotator gives zero for a chunk that does
not start that near. The tile's outputs are unchanged in every cycle, and
the bench passes.

10. Spare cells
===============

Both levels carry spare cells, so that a later logic change can be made
in metal only. The spares stand in islands, and every island holds the
same cells, taken from the families that the synthesized netlists use,
in the drive that they use most, but for the inverters, which are x2 to
drive the longer wire of a change. The table below gives an island.

.. list-table:: Spare-cell island
   :header-rows: 1
   :widths: 16 30 8 46

   * - Kind
     - Cell
     - Count
     - Use
   * - inv
     - INVx2_ASAP7_75t_L
     - 2
     - polarity, small repeater
   * - buf
     - BUFx2_ASAP7_75t_L
     - 1
     - delay or fan-out
   * - nand2, nor2
     - NAND2x1_ASAP7_75t_L, NOR2x1_ASAP7_75t_L
     - 2 each
     - gating and decode
   * - nand3, nor3
     - NAND3x1_ASAP7_75t_L, NOR3x1_ASAP7_75t_L
     - 1 each
     - three-input terms
   * - aoi21, aoi22, oai21, oai22
     - AOI21x1, AOI22x1, OAI21x1, OAI22x1 (_ASAP7_75t_L)
     - 1 each
     - multiplexers and and-or terms
   * - xor2, xnor2
     - XOR2x2_ASAP7_75t_L, XNOR2x2_ASAP7_75t_L
     - 1 each
     - parity, compare and count terms
   * - delay
     - HB4xp67_ASAP7_75t_L
     - 1
     - hold delay ahead of a new register
   * - flop
     - SDFHx1_ASAP7_75t_L
     - 1
     - the scan flop that every design register uses
   * - tiehi, tielo
     - TIEHIx1_ASAP7_75t_L, TIELOx1_ASAP7_75t_L
     - 1 each
     - held inputs

An island is 19 cells in two rows, about 4.3 um wide. The delay cell
came with release 1.3: the hold repair of release 1.2's change spent an
XOR2, an XNOR2, an inverter and a buffer of one island as delay, so a
change now has a delay cell of its own and keeps its logic spares. The tile's
synthesis maps its three-input terms to AND and OR cells, so NAND3 and
NOR3 come from the kit's x1 drive like NAND2 and NOR2. All spares are
LVT, and the XOR and XNOR cells are the x2 drive, which is smaller than
x1 in this kit.

10.1 Connection
---------------

Every input of an island's cells, the flop's clock, data, scan-in and
scan-enable included, is tied to the island's tie-low cell. The tie-high
cell's output is open, for a change that needs a logic one, and every
other output is open. The spare flop's clock is therefore held low and
off the clock tree, and it is on no scan chain: the chains stitch the
design's registers only, and a change that puts a spare flop to use must
also stitch it into a chain (or list it as unscanned) and connect its
clock to a leaf of its domain's tree. The islands are placed and fixed
after the power grid and before global placement
(``flow/scripts/spare_cells.tcl``), on free sites of the rows nearest
each island's site, and every cell and tie net is marked dont-touch, so
that repair, sizing, threshold-voltage recovery and buffer removal leave
them as placed. Instance names are ``spare_NN_KIND_N`` and tie nets
``spare_NN_tie_low``.

10.2 Sites
----------

Every register of the tile, and every register of the top outside the
spine's data registers (``u_spine.g_spine`` and the previous source beat
``u_spine.g_source``), has an unused spare of each kind within about
25 um. The distance is measured in a straight line between cell origins
on each level's final DEF by ``make spare-distance``, which fails past
25 um. A spare counts as in use, and not as a spare, once one of its pins
is on a net other than its island's ties, and a spare flop in use counts
as a register.

- The tile has a grid of 7 by 3 islands over its core, one at the middle
  of each grid cell (``flow/vce_tile/spare_sites.tcl``).
- The top's control registers stand wherever placement takes them
  between the ports and the tiles' pins: the AXI4-Lite registers,
  counters and reset synchronizers by the west ports, the pointers,
  global prefix, sequencer and spine control in the western half of the
  strip, and each lane's handshake registers along the bank bands and in
  the channels between the middle tiles. Its 48 islands cover those
  areas: two rows over the strip at its quarter heights, 35 um apart from
  11.6 to 365 um, two in the west channel beyond the strip's ends, a row
  along each band 45 um apart from 105 to 465 um, and two in each channel
  between the tiles (``flow/vce_top/spare_sites.tcl``). Strip and band
  islands then move to the middle of the gap between M7 strap columns
  that holds them, since the rail stacks under a strap take horizontal
  tracks and an island under one overflowed global routing beside it.
  An island at the strip's west edge, among the ports' pins, overflowed
  global routing there, so the first strip column stands in the first
  strap gap instead.

The sizes and worst distances of the layouts of release 1.4 are given
in the table below (tile-route-11, top-route-40, own-checks-18). The
worst distance is the largest over the 16 kinds.

.. list-table:: Spare cells by level
   :header-rows: 1
   :widths: 20 16 16 24 24

   * - Level
     - Islands
     - Spare cells
     - Of synthesized cells
     - Worst distance
   * - vce_tile
     - 21
     - 399
     - 2.3% of 17,132
     - 12.6 um (xor2)
   * - vce_top
     - 48
     - 912
     - 11.1% of 8,184
     - 24.3 um (xnor2)
   * - Unit
     - 216
     - 4,104
     - 2.8% of 145,240
     - 

The tile's spares come to about 2% of its synthesized cells. The top's
come to five times that: its control registers are few but spread over
the western strip, the bands and the channels, and an island within
25 um of each takes 48 islands where 2% of its cells would fill 9.

10.3 Metal-only changes
-----------------------

In this kit every shape below V1 is drawn by a standard cell or by the
power grid: the front-end layers, V0 and M1 come only from the cells,
and M1 outside the cells only from the grid's follow-pin rails. The
router's lowest layer is M2, and it reaches the cells' M1 pins through V1
alone. A metal-only change may therefore redraw V1 and every layer above
it, and nothing below: no instance may be added, removed, moved, turned
or given another master, fill, tap and spare cells included. A change
that lands a V1 on a pin must keep the via's M1 enclosure inside the
pin's shape. The sign-off command's frozen check judges a change
against the routed database of the release that it patches.

