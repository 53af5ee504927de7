=====================================================
Ammannia-VCE vector compress/expand unit: verification
=====================================================

1. Bench
========

The bench (``vce_tb``) drives the unit at its ports and checks every
write against a reference model written from the interface document.
The model gives, for each micro-op and lane, the bytes that must be
written and the source row that each byte comes from. Because the split
of bytes into writes depends on timing, the scoreboard checks the writes
by content and by the write rules of the interface (section 3.3): the
union of the writes equals the model's bytes, no byte is enabled twice,
``wr_row`` never decreases, ``wr_last`` ends every lane's writes of a
micro-op, and expand writes every row once. Every run checks the
latency of every byte (interface, section 3.4) and ``uop_done``. A
watchdog ends a run that stops making progress.

The runs are given in the table below. Runs in which every lane offers
both beats in every cycle and ``wr_ready`` stays high print
``FIGURE group_cycles`` and ``FIGURE beat_gaps`` and assert their bounds
(27 and 0).

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 18 52 30

   * - Run
     - Traffic
     - Design review items
   * - ``compress``
     - Every SEW, all-zero, all-one and random masks, groups of 1 to 16 rows
     - DR-1, DR-4, DR-5, DR-20
   * - ``expand``
     - Every SEW, the same masks
     - DR-2, DR-16, DR-17
   * - ``back_to_back``
     - Every pair of mode and SEW with no idle cycle, a CTRL write in the middle of a micro-op
     - DR-7, R2-2, R2-3
   * - ``write_stall``
     - Random ``wr_ready`` per lane, stalls at a group's last row
     - DR-3, R2-1
   * - ``group_stall``
     - Back-to-back groups with one active element in row 1, stalls at the last row, then two short stalls of one lane at full rate with 24 spacings
     - DR-3, R2-1, R2-4
   * - ``lane_skew``
     - Independent random valids on every stream of every lane, both modes
     - DR-6, R2-5
   * - ``source_pause``
     - Banks withholding a row while a carry is pending, or right after an expand group's first row; streams ahead of each other; a compress group whose data run 20 cycles ahead of its masks after an expand group that left 15 source rows unread, which must take its 16 data beats in 16 cycles
     - R2-2, R2-5, R2-6
   * - ``core_reset``
     - Core reset alone in mid-traffic, during a hold and with a pending carry, then an access in the first cycle allowed
     - DR-8, DR-18, DR-19
   * - ``csr_reset``
     - Register reset alone in mid-traffic, then a register access in the first cycle allowed
     - DR-18
   * - ``axi``
     - Register map, SLVERR, WSTRB, counters against the bench's own counts, requests that meet on one register, test_clk toggling
     -
   * - ``virus_compress``, ``virus_expand``
     - Power virus: random data and a fresh 50% mask every row in all lanes, 16-row groups back to back, full rate
     - DR-16

``make depths`` builds the bench with ``STAGE_DEPTH`` at 2, 3 and 8 and
runs ``write_stall`` and ``group_stall`` at each depth. All six pass.

2. Results
==========

At commit 3bdde76 every run passes in the top's whole sign-off run
(16 bench items). The figures are ``group_cycles`` 25 (compress) and 24
(expand), ``beat_gaps`` 0, and a worst byte latency of 10 cycles. The
sign-off command's coverage check found 100% of lines and branches
reached, in the tile's run (257 lines, 97 branches) and in the top's.
Mutants: the tile's run of commit 3e66c57 caught 30 of 30 over all of
the tile (one more proved equivalent) and 18 of 20 in control logic,
against bars of 85% and 70%; the top's run of commit 3bdde76 caught 28
of 30 over the whole unit and 20 of 20 in control logic, with the two
survivors given below. Earlier, at commit 10b327b, all twelve runs
passed seeds 1 to 40.

3. Known weaknesses
===================

The items below are open in the verification and are not covered by
another test.

- Mutants survive in both levels' draws of the sign-off command. The
  top's draw (mutants over the whole unit, run at commit 3bdde76) left
  two, the same two as in its earlier runs; the tile's draw (the tile
  alone, first run at commit a27713e) left three, of which the bench of
  commit 3e66c57 catches one:

  - Top's mutant 4 and tile's mutant 95 (``vce_tile_write.sv``,
    ``~carry_alone`` in ``carry_take_next``, the first stuck at 0 and the
    second at 1) survive. The term applies only when a pending carry is
    written alone while the row has a next part, which rule 2 of the
    specification's section 2.5 rules out, so no port shows it. No proof
    was run.
  - Top's mutant 26 (``vce_tile_pack.sv``, ``stage3_prefix`` of byte 14
    in the compaction select) survives. It adds a byte into packed slot
    11 beyond the tile's count, which no port shows. No proof was run.
  - Tile's mutant 96 (``vce_tile_pack.sv``, ``stage3_valid`` stuck at 1)
    survives. It repeats the compress load of a row already loaded and,
    in expand, the window's prime while the group's first row stays in
    stage 3. A copy of the RTL with that register held at 1 (and the
    row-valid assertion taken out) passed every bench run, including a
    new case that withholds the row after an expand group's first row
    for 20 cycles. Why the repeated prime leaves no mark at the ports
    was not worked out, and no proof was run.
  - Tile's mutant 30 (``vce_tile_read.sv``, ``start_compress`` stuck at
    0) never released the source rows that an expand group leaves
    unread, and survived the bench of commit a27713e. The new
    ``source_pause`` case (unread source rows released at the next
    micro-op) fails on it and passes on the RTL at seeds 1, 2, 3, 7, 11,
    19, 23, 31 and 40, and the tile's sign-off run of commit 3e66c57
    caught it.

- Coverage counts procedural lines and branches only, so the
  continuous assignments of the data path are not measured.
- Write-stall latency is checked against a window (interface, section
  3.4), and the HOLDS counter only as a range, because the queue drain
  is not visible at the ports in general. The window ends
  ``STAGE_DEPTH`` + 5 cycles after a stall, 3 cycles later than the
  interface's bound. Only at full rate, after the scripted stalls of
  ``group_stall``, does the bench check that the stalled lane's write
  port drains within ``STAGE_DEPTH`` + 2 cycles after ``wr_ready``
  returns.
- The RTL's assertions are not held off before the first reset, so an
  RTL run from a random start stops on them. The bench runs start from
  zero.
- Removing the queue term from the tile's hold request loses no data
  and adds no latency in any traffic that was tried, including random
  single-lane stalls of 1 to 4 cycles at depth 2. The hold then ends
  before the drain that the interface (section 3.4) requires, and only
  the drain check of ``group_stall`` detects it, at depths 2, 3 and 8.
