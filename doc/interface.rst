===================================================
Ammannia-VCE vector compress/expand unit: interface
===================================================

1. Overview
===========

The unit (``vce_top``) connects to eight register-bank lanes, to vector
issue and to a register bus. Each lane has a read port that delivers
128-bit data beats and 16-bit mask beats, and a write port that accepts
128-bit slices with byte enables. Vector issue sends 64-bit micro-ops.
Software sets the operating mode and reads counters over AXI4-Lite.

Every port of this document is sampled on the rising edge of its clock.
A transfer on a valid/ready pair takes place in a cycle in which both
are high (a handshake). Once a sender raises valid, it holds valid and
the payload unchanged until the handshake. Every ready driven by the
unit comes from a register, so that no output of the unit depends on an
input of the same cycle.

2. Operation
============

2.1 Register groups, rows and lanes
-----------------------------------

A register group holds up to 16 rows of 1,024 bits. Row ``r`` is the
``r``-th beat of the group. Byte ``b`` of a row (0 to 127) belongs to
lane ``b / 16``, which reads and writes it as byte ``b % 16`` of its
128-bit slice. Element width (SEW) is 8, 16, 32 or 64 bits, so a row
holds 128, 64, 32 or 16 elements and a lane holds 16, 8, 4 or 2.

The mask has one bit per element. The mask beat of lane ``t`` for row
``r`` carries the bits of the elements in that lane's slice, element
``e`` of the slice in bit ``e``. A lane uses bits 0 to ``16 / w - 1``
of its mask beat, where ``w`` is the element width in bytes. The other
bits are ignored. Element ``e`` covers bytes ``e * w`` to
``e * w + w - 1`` of the slice, and a byte is active when its element's
mask bit is 1.

Bytes are numbered through a group in row order. Byte ``b`` of row
``r`` is group byte ``128 * r + b``.

2.2 Compress
------------

A compress micro-op of ``R`` rows reads ``R`` source rows with their
masks and packs the active bytes, in group byte order, into consecutive
destination bytes from destination byte 0. The ``k``-th active byte of
the source group is written to destination byte ``k``, which is byte
``k % 128`` of destination row ``k / 128``. Destination bytes at or
beyond the number of active bytes are not written.

2.3 Expand
----------

An expand micro-op of ``R`` rows reads ``R`` mask rows and ``R`` packed
source rows. The ``k``-th active byte of the mask group, in group byte
order, is written with packed source byte ``k`` (byte ``k % 128`` of
source row ``k / 128``). Inactive destination bytes are not written, so
they keep their old contents in the bank. Packed source bytes beyond
the number of active bytes are read and discarded.

2.4 Micro-ops
-------------

Micro-ops run in the order in which they are accepted. A micro-op takes
its mode from CTRL.MODE (section 5) at the core_clk edge that accepts
it, and its element width and row count from the micro-op itself.
Micro-ops of any mode and width follow each other with no idle cycle.
The format is given in the table below.

.. list-table:: Micro-op fields (``uop_data``)
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - SEW
     - Element width: 0 for 8 bits, 1 for 16, 2 for 32, 3 for 64
   * - 5:2
     - ROWS
     - Number of rows in the group, minus one (0 to 15)
   * - 63:6
     - reserved
     - Must be zero. The unit ignores them

``uop_done`` is high for one cycle for each micro-op, in order, two
cycles after the last lane completes the write that carries ``wr_last``
for it, or in the cycle after the previous micro-op's ``uop_done``,
whichever is later.

3. Ports of the unit
====================

3.1 Port list
-------------

The ports of ``vce_top`` are given in the table below. Lane ``t`` uses
bits ``[128*t +: 128]`` of ``rd_data`` and ``wr_data``, ``[16*t +: 16]``
of ``rd_mask`` and ``wr_be``, ``[4*t +: 4]`` of ``wr_row``, and bit
``t`` of each single-bit lane signal.

.. list-table:: Ports of vce_top
   :header-rows: 1
   :widths: 24 8 10 14 44

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 1
     -
     - Core clock, 1.0 GHz
   * - ``csr_clk``
     - in
     - 1
     -
     - Register clock, 500 MHz, divided from core_clk outside the unit and rising with every second core_clk edge
   * - ``test_clk``
     - in
     - 1
     -
     - Scan shift clock, 100 MHz, asynchronous to both
   * - ``core_rst_n``
     - in
     - 1
     - async
     - Reset of the core_clk domain, active low
   * - ``csr_rst_n``
     - in
     - 1
     - async
     - Reset of the csr_clk domain, active low
   * - ``rd_data``
     - in
     - 1024
     - core_clk
     - Data beats, 128 bits per lane
   * - ``rd_data_valid``
     - in
     - 8
     - core_clk
     - Data beat offered, per lane
   * - ``rd_data_ready``
     - out
     - 8
     - core_clk
     - Data beat accepted, per lane
   * - ``rd_mask``
     - in
     - 128
     - core_clk
     - Mask beats, 16 bits per lane
   * - ``rd_mask_valid``
     - in
     - 8
     - core_clk
     - Mask beat offered, per lane
   * - ``rd_mask_ready``
     - out
     - 8
     - core_clk
     - Mask beat accepted, per lane
   * - ``wr_data``
     - out
     - 1024
     - core_clk
     - Write slices, 128 bits per lane
   * - ``wr_be``
     - out
     - 128
     - core_clk
     - Byte enables, 16 per lane
   * - ``wr_row``
     - out
     - 32
     - core_clk
     - Destination row of the write, 4 bits per lane
   * - ``wr_last``
     - out
     - 8
     - core_clk
     - Last write of the micro-op in this lane
   * - ``wr_valid``
     - out
     - 8
     - core_clk
     - Write offered, per lane
   * - ``wr_ready``
     - in
     - 8
     - core_clk
     - Write accepted, per lane
   * - ``uop_valid``
     - in
     - 1
     - core_clk
     - Micro-op offered
   * - ``uop_ready``
     - out
     - 1
     - core_clk
     - Micro-op accepted
   * - ``uop_data``
     - in
     - 64
     - core_clk
     - Micro-op (section 2.4)
   * - ``uop_done``
     - out
     - 1
     - core_clk
     - One micro-op completed
   * - ``s_axil_*``
     - both
     -
     - csr_clk
     - AXI4-Lite slave, 8-bit address, 32-bit data (section 5)
   * - ``test_mode``
     - in
     - 1
     - static
     - Selects test_clk for every register
   * - ``scan_en``
     - in
     - 1
     - test_clk
     - Scan shift enable
   * - ``scan_in``
     - in
     - 36
     - test_clk
     - Scan chain inputs (32 tile chains, 4 top chains)
   * - ``scan_out``
     - out
     - 36
     - test_clk
     - Scan chain outputs

The AXI4-Lite port has the signals ``s_axil_awaddr[7:0]``,
``s_axil_awvalid``, ``s_axil_awready``, ``s_axil_wdata[31:0]``,
``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``,
``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``,
``s_axil_araddr[7:0]``, ``s_axil_arvalid``, ``s_axil_arready``,
``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid`` and
``s_axil_rready``. It has no protection signals.

3.2 Read port
-------------

Each lane has two independent streams, data and mask, each with its own
handshake. For every micro-op, each stream of each lane carries exactly
one beat per row of the group, in row order, and the beats of one
micro-op follow those of the previous one. In expand the data stream
carries the packed source rows 0 to ``R - 1``, whatever the number of
active bytes. The two streams of a lane, and the streams of different
lanes, may run ahead of each other by any number of cycles. The unit
pairs the ``n``-th beat of every stream.

The unit starts a row once every lane has delivered that row's data
and mask beats. ``rd_data_ready`` and ``rd_mask_ready`` fall when the
lane's queue is full, which happens when another lane or the other
stream lags, while a write stall holds the unit, or while beats wait for
their micro-op. With every lane offering both beats in every cycle
and no write back-pressure, every beat is taken in the cycle it is
offered.

3.3 Write port
--------------

A lane offers at most one write per cycle. The payload is ``wr_data``,
``wr_be``, ``wr_row`` and ``wr_last``. Bytes whose enable is 0 carry no
meaning. ``wr_valid`` does not depend on ``wr_ready`` in the same
cycle, and the bank may hold ``wr_ready`` low for any number of cycles.

Within one lane and one micro-op the writes obey these rules:

- ``wr_row`` never decreases from one write to the next.
- Two writes never enable the same byte of one row, so the order in
  which the bank applies writes to one row does not change the result.
- The last write of the micro-op has ``wr_last`` set, and no other
  write has. A lane that receives no byte of a compress micro-op still
  makes one write, with no enables and ``wr_last`` set.
- In expand, a lane writes every row from 0 to ``R - 1`` exactly once,
  in order, with the active bytes of its slice enabled and ``wr_last``
  on row ``R - 1``.
- In compress, a lane writes only rows in which it has at least one
  destination byte, apart from the final write without enables. A row
  can be written more than once, with disjoint enables.

Writes of different lanes are not ordered against each other. The
writes of one micro-op in one lane all come before those of the next
micro-op in that lane.

3.4 Latency and throughput
--------------------------

A byte's read cycle is the latest cycle in which any lane completed the
handshake of its row's data or mask beat, or the cycle after the row's
micro-op is accepted, or the cycle after the previous row's read cycle,
whichever is latest, and the first cycle after the hold if a write stall
holds the unit in that cycle. In expand the row is the
destination row, and its data beat is the packed source row of the same
index. Counted from the read cycle to the cycle of the byte's write
handshake, both included, every byte takes at most 10 cycles while
``wr_ready`` is high. A byte that is written directly takes 9 cycles,
and one that waits in the carry-over register (compress, and any write
that meets another write due in the same cycle) takes 10.

A write stall in any lane holds the whole unit. The hold starts in the
second cycle after the stall is first seen and lasts until the stalled
lane's write port and staging queue have drained, which is at most
``STAGE_DEPTH`` + 1 cycles (3 at the unit's depth of 2) after ``wr_ready``
returns. If ``wr_ready`` is
high again in cycle ``r``, no cycle after ``r + STAGE_DEPTH + 1`` is
held by that stall. A byte whose way from read to write meets such a
hold is delayed by the hold's cycles.

With every lane offering its data and mask beats in every cycle and
``wr_ready`` high, the unit takes one beat of each stream in every
cycle, across micro-op boundaries of any mode and width, and a group of
16 rows takes at most 27 cycles from its first row's read cycle to its
last write handshake, both included.

4. Clocks, resets and test
==========================

4.1 Clocks
----------

core_clk clocks the data path, the micro-op port and the counters.
csr_clk clocks the AXI4-Lite port and CTRL. The two are timed together,
and a csr_clk edge always coincides with a core_clk edge. In test mode
both are replaced by test_clk inside the unit.

4.2 Resets
----------

Both resets are asynchronous inputs. Each is synchronized by two
registers of its own clock and then applied, from a register, as a
synchronous reset to the control registers of its domain. Data
registers have no reset. The table below gives the cycles, counted in
the domain's own clock from the first rising edge that samples the
reset input low.

.. list-table:: Reset timing
   :header-rows: 1
   :widths: 40 30 30

   * - Event
     - core_rst_n
     - csr_rst_n
   * - Ports refuse transfers, at the latest after edge
     - 5
     - 4
   * - Ports accept transfers again, at the earliest after edge (counted from the first edge that samples the input high)
     - 5
     - 4

Before the refusal edge the domain still runs, and a transfer accepted
then is carried out or lost with the rest of the domain's state.

A core reset alone abandons every micro-op in flight. Writes not yet
handshaken are lost, and no ``uop_done`` is given for the abandoned
micro-ops. With a core reset, the banks and vector issue drop the
abandoned micro-ops, so that each read stream starts again with row 0 of
the first micro-op accepted after the reset. While the core domain is in
reset, ``rd_data_ready``, ``rd_mask_ready``, ``uop_ready``, ``wr_valid``
and ``uop_done`` are low, and ``wr_be`` is zero. The csr domain goes on
running and reads STATUS.BUSY and STATUS.HOLD as 0. CTRL and STATUS.ERR
keep their values, and ERR is set and cleared as in normal operation.

A read or write of OPS, ROWS or HOLDS taken at a csr_clk edge that
coincides with core_clk edge 3 of the core reset or a later one
(integration notes, section 7) is refused. It is answered with SLVERR,
sets STATUS.ERR, returns 0 for a read and changes no counter. Counter
requests are performed again from the csr_clk edge that coincides with
core_clk edge 5 of the release, counted from the first edge that samples
core_rst_n high, or a later one. A write taken then loads the counter at
the next two core_clk edges, both after the release. A write taken at an
earlier csr_clk edge, whose load would meet the release, is refused. A
counter write taken before the refusal edge is performed and then lost
with the reset.

A csr reset alone returns CTRL and STATUS.ERR to their reset values at
the refusal edge. A micro-op accepted at that edge or earlier takes the
mode that CTRL held, and one accepted after it runs in compress. The core domain goes on running, and micro-ops already
accepted keep their mode. While the csr domain is in
reset, ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``,
``s_axil_bvalid`` and ``s_axil_rvalid`` are low. A response that was
pending is dropped. csr_rst_n is the reset of the AXI4-Lite port, so the
register master is reset with it.

4.3 Test
--------

With ``test_mode`` high, test_clk clocks every register of the unit,
and ``scan_en`` selects the shift path of every scan register. Each
tile has four scan chains, ``scan_in[4*t +: 4]`` to
``scan_out[4*t +: 4]`` for tile ``t``, and the top has four, bits 32 to
35. In functional use ``test_mode`` and ``scan_en`` are low.

5. Registers
============

5.1 Register map
----------------

The registers are 32 bits wide and lie at the byte offsets given in the
table below.

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 12 10 12 56

   * - Offset
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - CTRL
     - RW
     - 0
     - Bit 0, MODE: 0 compress, 1 expand. Other bits read 0
   * - 0x04
     - STATUS
     - RO
     - 0
     - Bit 0, BUSY: a micro-op is accepted and not done. BUSY is 1 from the cycle after the edge that accepts a micro-op, and a micro-op counts as done from the cycle in which its ``uop_done`` is high. Bit 1, HOLD: the pipeline is held by write back-pressure. Bit 2, ERR: a request was answered with SLVERR since ERR was last cleared. A read of STATUS clears ERR. Other bits read 0
   * - 0x08
     - OPS
     - RW
     - 0
     - Micro-ops completed (``uop_done`` pulses)
   * - 0x0C
     - ROWS
     - RW
     - 0
     - Rows started
   * - 0x10
     - HOLDS
     - RW
     - 0
     - core_clk cycles in which the pipeline was held

OPS counts the cycles in which ``uop_done`` is high, ROWS counts the
cycles in which the unit starts a row, and HOLDS counts the cycles in
which the pipeline is held. Counters wrap from 0xFFFFFFFF to 0. A write
updates the bytes whose WSTRB bit is set. OPS, ROWS, HOLDS,
STATUS.BUSY and STATUS.HOLD are reset by core_rst_n, and CTRL and
STATUS.ERR by csr_rst_n.

Every request gets OKAY, except those listed below, which get SLVERR
and change no register other than STATUS.ERR:

- a read of an offset that is not in the table, or not a multiple of 4,
  which returns 0,
- a write to such an offset,
- a write to STATUS,
- a read or write of OPS, ROWS or HOLDS while the core domain is in
  reset (section 4.2), which returns 0.

STATUS.ERR is set at the csr_clk edge at which the slave takes a request
that it answers with SLVERR. For a write this is the edge that performs
the write (section 5.2), and for a read it is the edge that takes the
read address. ERR then stays 1 until a read of STATUS clears it, at the
edge that takes that read's address. The read returns ERR as it was
before that edge. No other request clears ERR, and further errors while
it is 1 leave it at 1.

The SLVERR answer to a STATUS write and STATUS.ERR belong to release
1.2. Release 1.1 and earlier answered a write to STATUS with OKAY and
read STATUS bit 2 as 0. The refusal of counter requests during a core reset
belongs to release 1.4. Release 1.3 and earlier answered them with OKAY,
read the counters as 0 and dropped a counter write.

5.2 Handshakes
--------------

The slave takes a write address and write data separately, each while
its ready is high, and performs the write at the edge that takes the later of the
two. ``s_axil_bvalid`` rises in the next cycle and stays high until
``s_axil_bready``. No new write address or data is taken while a write
response is pending. A read address is taken while ``s_axil_arready``
is high, the register is sampled at that edge, and ``s_axil_rvalid``
rises in the next cycle and stays high until ``s_axil_rready``. No new
read address is taken while a read response is pending.

5.3 Requests that meet
----------------------

The outcome of requests that meet on one register is given in the
table below.

.. list-table:: Concurrent requests
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Read and write of one register at the same csr_clk edge
     - The read returns the value before the write
   * - Counter read while it counts
     - The value held just before the csr_clk edge that takes the read address
   * - Counter write while it counts
     - The counter holds the written bytes from the first core_clk edge after the write, so a read taken at the next csr_clk edge returns them. Events in the two core_clk cycles of that csr_clk cycle are not counted
   * - CTRL write while a micro-op runs
     - The running micro-op keeps its mode. A micro-op accepted at a core_clk edge after the edge that completes the write takes the new mode
   * - Micro-op offered during a CTRL write
     - A micro-op accepted at the edge that completes the write takes the old mode
   * - STATUS read taken at the edge that performs a write answered with SLVERR (to STATUS or to an unmapped offset)
     - The read returns ERR from before the edge. The error wins over the read's clear, so ERR is 1 after the edge and the next STATUS read reports the error
   * - STATUS read taken at the edge that performs a write answered with OKAY
     - The read returns ERR from before the edge, and ERR is 0 after it
   * - STATUS read while the core domain is in reset
     - BUSY and HOLD read 0. ERR is returned and cleared as in normal operation
   * - Counter read or write while the core domain is in reset
     - Refused from the csr_clk edge that coincides with core_clk edge 3 of the reset, and performed again from the one that coincides with core_clk edge 5 of the release (section 4.2). A refused request gets SLVERR, sets ERR and changes no counter, and a refused read returns 0
