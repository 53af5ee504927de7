======================================================
Ammannia-VCE vector compress/expand unit: verification
======================================================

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
write stall seen in cycle ``s`` may hold the pipeline from ``s + 2``,
and a stall after which ``wr_ready`` is high again in cycle ``r`` may
hold it until ``r + STAGE_DEPTH + 1`` and no later, which is exactly
the interface's bound. A watchdog ends a run that stops making progress.
A run ends with ``BENCH PASS`` and exit status 0, or with ``BENCH FAIL``
and a non-zero exit status.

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
     - Random ``wr_ready`` per lane, stalls at a group's last row, one-cycle stalls of each lane at mode boundaries
     - DR-3, R2-1
   * - ``group_stall``
     - Back-to-back groups with one active element in row 1, stalls at the last row, then two short stalls of one lane at full rate with 24 spacings
     - DR-3, R2-1, R2-4
   * - ``lane_skew``
     - Independent random valids on every stream of every lane, both modes
     - DR-6, R2-5
   * - ``source_pause``
     - Banks withholding a row while a carry is pending, or right after an expand group's first row, also after a first row with no active element; streams ahead of each other; a compress group whose data run 20 cycles ahead of its masks after an expand group that left 15 source rows unread, which must take its 16 data beats in 16 cycles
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
runs ``write_stall`` and ``group_stall`` at each depth.

2. Planted faults
=================

The bench is seen to fail on a planted fault of the RTL.
``make bench-fault`` copies ``rtl/`` into the build folder, applies
``tests/faults/bench_hold_tail.tcl``, which keeps each tile's hold
request up for nine cycles after it would fall, builds the bench on the
copy and runs ``write_stall``. It passes only if the run prints
``BENCH FAIL`` and exits with a non-zero status, and it failed as it
should with ``BENCH_TEST=csr_reset``, a run without write stalls. The
run of ``write_stall`` at depth 8 gave the lines below.

.. code-block:: text

   bench_hold_tail write_stall: exit 1, BENCH FAIL, 40 errors shown
   BENCH ERROR cycle 41 seed 1 lane 2 row 2 uop 0 (stall mix): byte 0 took 22 cycles from the read of row 2, limit 21

The fault ends the hold at most 11 cycles after ``wr_ready`` returns,
inside the window of the bench of commit b26ae04, which ended
``STAGE_DEPTH`` + 4 cycles after it. That bench passed ``write_stall``
and ``group_stall`` on the same faulty copy and exited with status 0.

3. Mutants
==========

Before this change the sign-off command's mutant draws left four
survivors: mutants 4 and 26 of the top's draw and mutants 95 and 96 of
the tile's. The table below gives the outcome for each.

.. list-table:: Survivors of the mutant draws
   :header-rows: 1
   :widths: 14 44 42

   * - Mutant
     - Change
     - Outcome
   * - Tile 96
     - ``stage3_valid`` in ``vce_tile_pack.sv`` stuck at 1
     - Caught by ``source_pause``: an expand group whose first row has no active element, with row 1 withheld for 1 or for 20 cycles
   * - Tile 95, top 4
     - ``~carry_alone`` dropped from ``carry_take_next`` in ``vce_tile_write.sv`` (tile 0 in the tile's draw, tile 4 in the top's)
     - Proved to change nothing under the spine rules (section 4, ``carry_tile``)
   * - Top 26
     - Bit 1 of byte 14's prefix forced to 1 in its compare with packed slot 11, in tile 5's compaction
     - Proved to change no port of the unit (section 4, ``prefix_slot``)

With ``stage3_valid`` held at 1 the pack stage repeats its last load in
every cycle until the next row starts. In compress it reloads
``up_data`` with the same packed bytes, since the stage 3 registers only
change at a start. In expand the repeat only counts while a group's first
row stays in stage 3, that is, while the next row is late. The repeated
prime then asks the data queue for one more source row. The queue has
none to give until row 1 starts, so the request waits, as a late
advance does, and loads source row 1 into ``up_data`` at row 1's start.
After a first row with any active element the window advances
(specification, section 2.6), and that advance asks for the same load,
so the two cannot be told apart at the ports. That is why the mutant
survived the earlier bench, in which every expand group with a late
row 1 had active elements in row 0. A first row with no active element
leaves the read pointer at 0 and no advance follows, so the window must
keep source row 0. The mutant loads row 1 instead, and every byte of row
1 that comes from tile 0's part of the window is wrong. The new
``source_pause`` cases fail on the mutant with wrong bytes from row 1 on.

Mutants 4 and 95 act only when a pending carry is written alone while
the row in stage 8 has a next part. A carry is written alone at a
micro-op's first row, after a row that ended exactly at a row boundary,
at an expand row, or when no row is in stage 8 (specification, section
2.5). Expand rows have no next part, and in the first two cases the row
starts at byte 0 and cannot have one.

Mutant 26 adds byte 14 into packed slot 11 when byte 14's prefix is 9,
and slot 11 is then at or beyond the tile's count. The top puts the
whole chunk on the spine, and every tile's merge covers only the first
``count`` bytes of a chunk. In expand, ``up_data`` is loaded from the
data queue before the window uses it.

3.1 Release 1.3's draws
-----------------------

The RTL of release 1.3 moved the sign-off command's draws. In the whole
runs of release 1.3 (tile-signoff-9, top-signoff-9) the tile's bench
caught 30 of 30 mutants and 19 of 20 in control logic, and the top's 29
of 30 and 16 of 20. The bench was then locked, so no survivor could get
a better test, and each stands below with its reason.

.. list-table:: Survivors of release 1.3's draws
   :header-rows: 1
   :widths: 14 44 42

   * - Mutant
     - Change
     - Outcome
   * - Tile 96, top 4
     - ``~carry_alone`` dropped from ``carry_take_next`` in ``vce_tile_write.sv``
     - The survivor of earlier draws, proved to change nothing under the spine rules (section 4, ``carry_tile``)
   * - Top 97, top 106
     - The chunk clock gate's enable forced on, by ``chunk_length != 0`` stuck at 1 in ``chunk_any`` (tile 0) or ``chunk_any[0]`` stuck at 1 (tile 3)
     - Invisible at the ports by construction: the register then loads in every valid cycle, as in release 1.2, and loads zero when the chunk covers no byte; only the power changes
   * - Top 100, top 103
     - ``chunk_live`` without its reset to 1 (tiles 2 and 3)
     - Not seen because the bench starts every register at zero, so ``chunk_live`` and the chunk register agree from the start. From another start the register can hold bytes that the merge then takes. The sign-off command's gate-level runs start the final netlist from three random states and from all ones and pass, so the layout's reset holds; the RTL bench cannot show the mutant

Tile 90 and top 25 and 96 were set aside by the command, and tile 9 was
proved equivalent by it.

3.2 Release 1.4's draws
-----------------------

Release 1.4's RTL (the counter refusal and a staging depth of 2) moved
the tile's draw again. In the whole runs of release 1.4 (tile-signoff-11,
top-signoff-11) the tile's bench caught 29 of 30 mutants and 19 of 20 in
control logic, and the top's 29 of 30 and 17 of 20. The survivors and
their outcome are given in the table below.

.. list-table:: Survivors of release 1.4's draws
   :header-rows: 1
   :widths: 14 44 42

   * - Mutant
     - Change
     - Outcome
   * - Tile 96, top 4
     - ``~carry_alone`` dropped from ``carry_take_next`` in ``vce_tile_write.sv``
     - Proved to change nothing under the spine rules (section 4, ``carry_tile``)
   * - Tile 30
     - ``start`` stuck at 1 in ``start_compress`` of ``vce_tile_read.sv``
     - Caught by the mode-boundary case of ``write_stall``, added for it
   * - Top 97
     - ``chunk_length != 0`` stuck at 1 in ``chunk_any`` (tile 0)
     - Changes only the power, as in release 1.3
   * - Top 100, top 103
     - ``chunk_live`` without its reset to 1 (tiles 2 and 3)
     - Not seen because the bench starts every register at zero, as in release 1.3

With ``start`` held at 1 in that term, the tile's read stage acts on the
compress mode as soon as the start register holds it, while a hold
still keeps the compress group's first start back. That happens when a
hold begins in the cycle in which that row is claimed. The stage then
releases the source rows claimed by the expand group before it and
moves its head past them, and when the hold ends, the expand group's
delayed window advance loads from the wrong queue entry, so the expand
group's last row writes bytes of the compress group's source data. The
bench had no stall at that point of a mode boundary.

``write_stall`` now ends with a case of one-cycle stalls at mode
boundaries. A group of 8 rows is followed at once by a group of 4 rows
in the other mode, every row fully active with random data, while one
lane's ``wr_ready`` is low for one cycle, from 2 cycles before to 3
cycles after the read of the second group's first row. It runs for
every lane in SEW 64 and SEW 8 with expand first, and for lanes 0 and 4
with compress first. On a copy of the RTL with the mutant, ``write_stall``
fails at seeds 1, 2 and 3 (at seed 1 with 4,081 errors, the first
``lane 0 row 7 ... (expand SEW 64 then compress, lane 0 onset 1): byte 0
is 28, expected 99``), every lane failing at onset +1, and on the RTL
every run of the bench passes (bench-boundary-1). The compress-first
order does not show the mutant. The case takes ``write_stall`` from
1,047 to 2,795 cycles. With it, the tile's bench caught 30 of 30 of the
same draw in the whole sign-off of make-signoff-11.

Tile 9 and top 25 were proved equivalent by the command, and tile 90 and
top 96 and 106 were set aside by it.

4. Proofs
=========

A survivor that no port can show is proved with SymbiYosys (engine
``abc pdr``) on a wrapper in ``tb/formal/``. The wrapper instantiates
the RTL in function mode and computes, beside it, the mutated expression
or the places where the mutated value can differ from the RTL's. It
asserts that the mutated value either equals the RTL's or is never
used. A pass therefore shows that the mutant's outputs, and every
register outside those places, follow the RTL's in every cycle, from a
start with every register at 0, which is how the sign-off command
starts its own mutant proofs.

The flat model keeps the kit's clock gate as a box, and
``formal_model.py`` turns each gate into a register enable on the gate's
own clock, since the engine steps every register on one clock. Each job
then replaces some internal signals with free values (cut points). A cut
only adds behaviour, so a pass holds for the RTL. The jobs are given in
the table below.

.. list-table:: Proof jobs
   :header-rows: 1
   :widths: 16 16 68

   * - Job
     - Mutants
     - Design and free values
   * - ``prefix_slot``
     - Top 26
     - The unit, reset for its first seven cycles and free afterwards. Free: CTRL.MODE, the hold, the start decision's queue levels, tile 5's mask head and the other tiles' counts, each count at most 16
   * - ``carry_tile``
     - Tile 95, top 4
     - One tile with free inputs and a free ``tile_id`` that does not change, under the spine rules of the specification (sections 2.2 and 2.5): the offsets follow the counts, a compress group starts at byte 0 of row 0, and each later row of it starts where the row before it ended

The proofs run with ``tb/formal/run_proofs.sh`` (``PROOFS`` selects
jobs, and ``FAULT`` applies a planted fault to the wrapper), outside
``make ci``. Any verdict other than PASS fails the script, including a
time-out. Each job was
also seen to fail on a planted fault. The results are given in the
table below.

.. list-table:: Proof results
   :header-rows: 1
   :widths: 40 20 40

   * - Run
     - Verdict
     - Time
   * - ``prefix_slot``
     - PASS
     - 13 s
   * - ``prefix_slot`` with ``tests/faults/proof_visible_slot.tcl`` (byte 14 also in slot 11 at prefix 10, which the ports show)
     - FAIL at step 17
     - 17 s
   * - ``carry_tile``
     - PASS
     - 593 s (407 s and 565 s in two earlier runs of the same model)
   * - ``carry_tile`` with ``tests/faults/proof_carry_current.tcl`` (``carry_alone`` dropped from ``carry_take_current`` instead)
     - FAIL at step 4
     - 4 s
   * - ``carry_tile`` with ``tests/faults/proof_spine_rule.tcl`` (a compress row may start anywhere)
     - FAIL at step 14
     - 29 s

The second fault of ``carry_tile`` shows that the proof rests on the
spine rules. The top's pointer stage is built to keep them
(specification, section 2.2), and the bench checks every written byte
against the model, but no proof covers the top's side. A proof of
mutants 4 and 95 on the whole unit, without the rules and with counts,
masks, the hold and the start decision cut, ran for 12 minutes without
a verdict and was stopped.

5. Results
==========

The sign-off command's whole runs of make-signoff-2 (commit 51e0d34,
tile-signoff-3 and top-signoff-3) gave the figures in the table below,
against bars of 90% for coverage and of 85% (all) and 70% (control) for
mutants. Runs of design, bench, coverage and mutants alone on the bench
of that commit had given the same figures. The top's whole run on its later layout
(top-signoff-4, commit f266ef4, RTL and bench unchanged) gave the same
figures for the top: 12 runs pass, ``group_cycles`` 24, coverage 100% of
529 lines and 214 branches, mutants 28 of 30 (survivors 4 and 26) and 20
of 20. The whole runs on the layouts with spare cells (tile-signoff-4,
commit 14c21b2, and top-signoff-5, commit 78f0832, RTL and bench
unchanged) gave the same coverage and mutant figures at both levels, the
tile's survivor being 95, and so did the whole runs of release 1.1
(tile-signoff-5 and top-signoff-7, commit 6ed13c8, RTL and bench
unchanged).

.. list-table:: Sign-off runs of the bench
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Tile (``vce_tile.toml``)
     - Top (``vce_top.toml``)
   * - Bench
     - 11 runs pass, ``group_cycles`` 24 to 25, ``beat_gaps`` 0
     - 12 runs pass, ``group_cycles`` 24 to 25, ``beat_gaps`` 0
   * - Coverage
     - 100% of 257 lines and 97 branches
     - 100% of 529 lines and 214 branches
   * - Mutants, all
     - 30 of 30 caught, one more proved equivalent by the command
     - 28 of 30 caught, survivors 4 and 26 (proved, section 4)
   * - Mutants, control
     - 19 of 20 caught, survivor 95 (proved, section 4)
     - 20 of 20 caught

The sign-off command timed the simulation of the runs at 1.39 s (tile,
eleven runs) and 1.81 s (top, twelve runs), against 1.52 s and 1.95 s
in its runs before this change. ``make depths`` passed ``write_stall``
and ``group_stall`` at depths 2, 3 and 8. All twelve runs passed seeds
1 to 25 at depths 8 and 2, built as the sign-off command builds the
bench. At commit 10b327b all twelve runs passed seeds 1 to 40.

6. Register change of release 1.2
=================================

Release 1.2 answers a write to STATUS with SLVERR and adds the sticky
error flag STATUS.ERR (interface, sections 5.1 and 5.3). In release 1.2
the bench of this change was the frozen bench with the change's patch
applied to a copy in the build folder. From release 1.3 the patch is
taken into ``tb/`` and ``rtl/`` as it stood. The runs below named eco-*
ran on the patched copy of release 1.2, whose files equalled those of
release 1.3. The bench checks every
write response against the SLVERR rule and every STATUS read against
its own model of ERR, built from its log of the requests: ERR is set at
the edge of every request answered with SLVERR, cleared by every STATUS
read taken after that edge and by every csr reset released after it. A
STATUS read taken during a csr reset is not checked for ERR. During a
core reset STATUS must read as ERR alone.

The directed cases are given in the table below. Each case also states
the ERR value that its STATUS reads must return, apart from the model.

.. list-table:: Directed cases of STATUS.ERR
   :header-rows: 1
   :widths: 14 46 40

   * - Run
     - Case
     - Check
   * - ``axi``
     - Write of all ones to STATUS
     - SLVERR, the next STATUS read returns ERR 1, every other register reads as before
   * - ``axi``
     - Read of an unmapped offset (0x14), read of a misaligned offset (0x06), write to an unmapped offset (0x14), write to STATUS, each alone
     - The next STATUS read returns ERR 1 and the one after it returns 0
   * - ``axi``
     - OKAY writes and reads with ERR 0, then with ERR 1 and a second error among them
     - ERR stays 0, then stays 1
   * - ``axi``
     - STATUS read taken at the edge that performs a STATUS write, ERR 0 before
     - The read returns 0, the next returns 1 and the one after 0
   * - ``axi``
     - STATUS read taken at the edge that performs a write to an unmapped offset (0x44), ERR 1 before
     - The read returns 1, the next returns 1 and the one after 0
   * - ``axi``
     - STATUS read taken at the edge that performs a CTRL write, ERR 1 before
     - The read returns 1 and the next returns 0
   * - ``axi``
     - Write to an unmapped offset (0x3C), then a csr reset of 12 cycles
     - The first STATUS read after the reset returns 0
   * - ``core_reset``
     - Read of an unmapped offset (0x1C), then a core reset of 24 cycles
     - A STATUS read during the reset returns 0x4, the next returns 0

Each case that meets at one edge fails unless the bench saw the write
performed at the edge that took the read address.

The patched bench was also run by hand on five copies of the patched
RTL, each with one change in ``vce_top_csr.sv``, built with Verilator
(eco-bench-faults). Every copy failed ``axi``, as the table below
gives.

.. list-table:: Planted faults of the change
   :header-rows: 1
   :widths: 30 20 50

   * - Fault
     - Runs failed
     - First error
   * - RTL of release 1.1
     - ``axi``, ``core_reset``
     - write at 0x04 got bresp 0
   * - A STATUS read clears ERR even at the edge of a new error
     - ``axi``
     - STATUS.ERR 0 at edge 197, expected 1
   * - No reset of ``status_error``
     - ``axi``
     - STATUS.ERR 1 at edge 1019, expected 0
   * - Every read clears ERR
     - ``axi``
     - STATUS.ERR 0 at edge 181, expected 1
   * - Reads of unmapped offsets do not set ERR
     - ``axi``, ``core_reset``
     - STATUS.ERR 0 at edge 105, expected 1

From release 1.3 those five faults and six more are kept as patches of
``vce_top_csr.sv`` in ``tests/faults/status_*.patch``, and the top's
sign-off configuration lists each as a planted fault that must fail the
bench's ``axi`` run. The sign-off command's faults check plants each in a
copy of the project and runs the bench; all eleven failed ``axi`` as
planted, with the first errors of the table above for the first five
(faults-1). The six more are given in the table below.

.. list-table:: Further planted faults of the change
   :header-rows: 1
   :widths: 40 20 40

   * - Fault
     - Runs failed
     - First error
   * - A STATUS write gets OKAY, and still sets ERR
     - ``axi``
     - write at 0x04 got bresp 0
   * - A STATUS write also loads CTRL
     - ``axi``
     - CTRL read at edge 81 gave 00000001, expected 0
   * - A STATUS write gets SLVERR but does not set ERR
     - ``axi``
     - STATUS.ERR 0 at edge 77, expected 1
   * - An unmapped write gets SLVERR but does not set ERR
     - ``axi``
     - STATUS.ERR 0 at edge 117, expected 1
   * - A STATUS read returns ERR from after its own edge
     - ``axi``
     - STATUS.ERR 1 at edge 193, expected 0
   * - STATUS bit 2 always reads 0
     - ``axi``, ``core_reset``
     - STATUS.ERR 0 at edge 77, expected 1

The fault without a reset of ``status_error`` is caught only by the
STATUS read after the csr reset near the end of ``axi``, since the
simulator starts every register at 0 in these runs.

The sign-off command's design, bench, coverage and mutant checks were
run on the change's configuration of release 1.2 in
eco-bench-signoff-1, and the design and bench checks on the release's
own configuration in eco-bench-base-1, to show that the frozen bench
still passes on the frozen RTL. The results are given in the table
below. The command's draw of 30 and 20 mutants put none on the new
logic, which is why the planted faults above were run.

.. list-table:: Sign-off runs of the change
   :header-rows: 1
   :widths: 22 39 39

   * - Check
     - Change (eco-bench-signoff-1)
     - Release (eco-bench-base-1)
   * - Bench
     - 12 runs pass, ``group_cycles`` 24 to 25, ``beat_gaps`` 0
     - 12 runs pass
   * - Coverage
     - 100% of 533 lines and 216 branches
     - not run
   * - Mutants, all
     - 28 of 30 caught, survivors 4 and 26 (proved, section 4)
     - not run
   * - Mutants, control
     - 20 of 20 caught
     - not run

Release 1.2's ``make eco-sim`` ran ``axi``, ``core_reset`` and ``csr_reset`` of the
patched bench in the four-state simulator (eco-sim-1), and all three
passed. The sign-off command ran the twelve bench runs on the
synthesized netlist of the patched RTL and on the changed top's final
netlist, and all 24 passed (top-eco-signoff-3, within make-signoff-7).

7. Known weaknesses
===================

The items below are open in the verification and are not covered by
another test.


- Mutants 4 (top) and 95 (tile) are proved only under the spine rules
  (section 4). That the top keeps these rules rests on the bench.
- The proofs start with every register at 0 and model the clock gate as
  an enable. They do not cover a power-up state of the data registers
  other than 0, nor the gate's latch.
- The interface's write-stall bound is looser than the design. At most
  two slices reach the staging queue after a stall (specification,
  section 2.3), so the hold ends at most 2 cycles after ``wr_ready``
  returns, while the bound allows ``STAGE_DEPTH`` + 1. A bench whose
  window ended 2 cycles after ``wr_ready`` returns passed all twelve
  runs at seeds 1 to 8 at depth 8, and one whose window ended a cycle
  earlier failed ``write_stall``, ``group_stall`` and ``axi``. A hold
  that lasts up to ``STAGE_DEPTH`` - 1 cycles too long (7 at depth 8)
  therefore passes the bench. Only at full rate, after the scripted
  stalls of ``group_stall``, does the bench check that the stalled
  lane's write port drains within ``STAGE_DEPTH`` + 2 cycles after
  ``wr_ready`` returns. The HOLDS counter is checked only as a range.
- Coverage counts procedural lines and branches only, so the
  continuous assignments of the data path are not measured.
- The RTL's assertions are not held off before the first reset, so an
  RTL run from a random start stops on them. The bench runs start from
  zero.
- Removing the queue term from the tile's hold request loses no data
  and adds no latency in any traffic that was tried, including random
  single-lane stalls of 1 to 4 cycles at depth 2. The hold then ends
  before the drain that the interface (section 3.4) requires, and only
  the drain check of ``group_stall`` detects it, at depths 2, 3 and 8.
  This was found before this change and was not tried again with the
  exact window.
- Built with Verilator, the bench's counter history keeps only the core
  resets when a counter write that counts comes before a later core
  reset in the same run, and every read of that counter then fails. A
  write to one counter also enters the history of another counter that
  gets a write of its own later. The four-state simulator passes the same
  runs. The cause is in how Verilator 5.046 compiles the bench, not in
  the RTL, whose read values are the same in both simulators.
  ``build_counter_history`` appends to arrays of queues by a variable
  index (``set_edge[which].push_back``, and the same for ``set_from``,
  ``set_value``, ``set_write`` and ``set_known``). Verilator builds each
  such statement on a temporary queue of its own, cleared once per call
  and never loaded from the element, and copies that temporary over the
  element after every append. Each history therefore holds what its last
  append statement gathered, carried across the loop over the counters.
  Verilator's issue tracker has this pattern open as "Variable index into
  queue array" and as a report on ``push_back`` into an array of queues.
  ``tests/cases/queue_array_push.sv`` holds the pattern alone, and
  ``make queue-case`` runs it: the four-state simulator passes it and
  Verilator fails it. The distribution's older Verilator (5.032, in
  ``/usr/bin``) fails the case as well, and with it the bench's
  ``csr_reset`` and ``axi`` runs fail their counter reads (ci-r13-1), so
  CI puts the machine's tools in ``/usr/local/bin`` first. The bench now
  keeps the counter history in one flat queue and no longer uses the
  pattern; the case stays as a listed miss of the simulator.
