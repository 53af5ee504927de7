===============================================================================
top-eco-1 to top-eco-5 and release 1.2: STATUS error change in metal only
===============================================================================

Release 1.2 changes the top's AXI4-Lite slave after tape-out of release
1.1 (commit 5f8134b). A write to STATUS (offset 0x04) gets SLVERR and
changes nothing, where it got OKAY, and STATUS bit 2 becomes ERR, a
sticky flag that every request answered with SLVERR sets and a read of
STATUS clears (interface, section 5). The RTL and bench change is a patch
in ``eco/`` that make applies to a copy, so that the frozen sources still
build release 1.1 (specification, section 9). The layout change is made
in metal only on release 1.1's spare cells by the scripted stage
``make spare-eco`` (``flow/vce_top/spare_eco.tcl``). The tile is
unchanged. The patch, the stage, its picture and the targets named here
stand in release 1.2's commit 0809a28; release 1.3 carries the change in
``rtl/`` and ``tb/`` and builds new base layers (``runs/power_recovery.rst``).

1. Base
=======

The change starts from release 1.1's routed top, which the frozen
sources build again on any clean clone. ``make release-base`` copies the
rebuilt hand-off files of both levels beside each other and compares them
with release 1.1's hand-off manifest, committed as
``runs/release_1_1.manifest``. The GDS differs from build to build only in
the time stamps of its library and structure records, so its checksum is
taken with those set to zero, against ``runs/release_1_1_gds.manifest``,
which the same script wrote from release 1.1's hand-off folder
(handoff-3).

.. list-table:: Release 1.1 rebuilt against its manifest
   :header-rows: 1

   * - Run
     - Build
     - Files the same
   * - release-base-1
     - the working build
     - 22 of 22 (both GDS the same, time stamps aside)
   * - release-base-2
     - clean clone of commit ad65817, empty build folder (make-signoff-7)
     - 22 of 22 (both GDS the same, time stamps aside)

``make release-base-fault`` changes the top DEF's checksum in a copy of
the manifest and passes only if the comparison then fails on that file
alone, which it did in both builds. The rebuilt DEFs are those of release
1.1 (tile 1bd6d48483486712964602faca4fcc8f, top
81c82790597356500ff27ca84bc62f56).

2. Mapping onto spare cells
===========================

No tool computes the patch. The released netlist names its gates and nets
by number, so the stage names each net that it taps together with the
gate that drives it, and stops if either differs. The taps were read from
the released netlist around the slave's registers: the write's fire, its
mapped decode and address bits 2 and 3, the read take and its unmapped
decode, the read address decode of STATUS, the reset, the scan enable,
the csr_clk leaf and the old read data bit 2 before its inverter.

.. list-table:: Spare cells in use (top-eco-5)
   :header-rows: 1

   * - Island
     - Cells
     - Function
   * - 23, west end above the write-address registers (3.9, 137.2 um)
     - nand2_0, nand2_1
     - STATUS write decode, new write_error next value
   * - 23
     - aoi22_0, oai21_0, inv_0, nor2_0
     - ERR set, hold and clear, reset
   * - 23
     - buf_0, xor2_0, xnor2_0, inv_1
     - hold delay ahead of the new register (section 4)
   * - 23
     - flop_0
     - the ERR register, on leaf ``clknet_leaf_1__03840_`` of csr_clk
   * - 01, west end below the read-data registers (9.3, 104.2 um)
     - inv_0, nor2_0
     - STATUS read decode, ERR clear
   * - 01
     - oai21_0
     - read data bit 2 (ERR when the read address is STATUS)

The XOR and XNOR gates hold their second input on the island's tie-low
net. Two released gates move a pin: the write_error register's AO32
takes the new next value, and the first hold buffer of read data bit 2
takes the new OAI21. Their former drivers (an INV each) are left without
load. The spare flop joins scan chain 35 ahead of ``csr_reset_n``, the
nearest register on the same clock leaf, so its shift path needs no hold
delay; chain 35 grows from 686 to 687 registers. The equivalence check
pairs the spare flop with the RTL's ``u_csr.status_error`` unaided.

3. Routing and masks
====================

The stage opens an incremental global route, makes the edits, and routes
the changed nets with the other wires kept. Each tapped net is routed
anew, so the first runs showed which layers the change needs:

.. list-table:: Layout trials of the change
   :header-rows: 1

   * - Run
     - What changed
     - Result
   * - top-eco-1
     - the logic alone, routed on the flow's M2 to M7
     - 0 router violations; hold at the new register -69.9 ps (fast,
       layout constraints)
   * - top-eco-2
     - a buffer and an XOR gate ahead of the register
     - hold -44.7 ps on the layout's margins; sign-off timing passed, the
       register's data +18.2 ps (eco-timing-1); two tapped nets took M6
       and M7
   * - top-eco-3
     - changed nets held to M2 to M4 (the router's hook)
     - frozen check failed on V4 and M5 (eco-frozen-1): three tapped nets
       (read take, reset, scan enable) had lost their M5 wiring, and each
       new V1 counts on M1
   * - top-eco-4
     - taps moved to copies of those signals that lie on M4 and below:
       the delayed read take that enables the read clock gate, the reset's
       first hold buffer, the scan enable tree's trunk
     - frozen check passed (eco-frozen-2); the project's flat timing held
       the register's data by 3.6 ps in shift mode at the slow corner
   * - top-eco-5
     - an XNOR gate and an inverter added to the delay
     - frozen check passed (eco-frozen-3); release 1.2

In top-eco-5, 32 nets differ from release 1.1: the 14 new nets of the
change, 15 released nets that gained or lost a pin, the two spare islands'
tie nets, and one neighbour (``net20891``) that the router moved on M2
and M3 to make way. No other wire moved. The table lists them.

.. list-table:: Nets that differ from release 1.1 (top-eco-5)
   :header-rows: 1
   :widths: 30 70

   * - Kind
     - Nets
   * - New nets of the change
     - ``eco_write_status_n``, ``eco_write_error_next``, ``eco_error_set_n``,
       ``eco_read_status_n``, ``eco_error_clear``, ``eco_error_next``,
       ``eco_error_next_n``, ``eco_status_error_next``,
       ``eco_status_error_delayed``, ``eco_status_error_later``,
       ``eco_status_error_d_n``, ``eco_status_error_d``,
       ``eco_status_error_n``, ``eco_read_data_2``
   * - Released nets that gained a pin
     - ``_09252_``, ``_09256_``, ``_09261_``, ``_09269_`` (write decode and
       fire), ``net56532`` (delayed read take), ``_09273_``, ``_09274_``,
       ``_08091_`` (read decodes and take), ``net55867`` (reset),
       ``_08100_`` (old read data bit 2), ``net21783`` (scan enable),
       ``clknet_leaf_1__03840_`` (csr_clk leaf), ``net55899`` (scan chain
       35 ahead of ``csr_reset_n``)
   * - Released nets that lost their load
     - ``_09262_``, ``_08101_``
   * - Spare tie nets
     - ``spare_23_tie_low``, ``spare_01_tie_low``
   * - Neighbour moved by the router
     - ``net20891``

The masks that differ are M1 (the enclosures of the new V1 cuts on cell
pins), V1, M2, V2, M3, V3 and M4. V4 and every layer above, and every
layer below V1, are as released. The stage took about 25 seconds, and
its route ended with no violation.

4. Timing of the new logic
==========================

The AXI4-Lite inputs reached the new register's data through four gates
alone. With the layout's hold uncertainty of 75 ps on csr_clk, which
covers the ports' budgets in shift mode, that missed hold by 69.9 ps at
the fast corner. Spare gates give 4 to 12 ps each, so the four of the
delay bring the miss to 19.8 ps on the layout's margins and leave it
well clear at sign-off, whose uncertainty is 10 ps. Setup has over
200 ps to spare on every new path. The table gives the sign-off slack of
the endpoints that the change feeds (top-eco-signoff-3).

.. list-table:: New paths at sign-off, worst slack in ps (top-eco-signoff-3)
   :header-rows: 1

   * - Endpoint
     - func SS setup / hold
     - func TT
     - func FF
     - shift SS
     - shift TT
     - shift FF
   * - ERR register data (from s_axil_araddr[4])
     - +237.4 / +95.4
     - +466.0 / +63.6
     - +590.7 / +43.0
     - +4258.3 / +73.4
     - +4459.8 / +65.3
     - +4568.4 / +59.4
   * - ERR register scan input
     - +1702.1 / +166.0
     - +1785.8 / +114.1
     - +1832.3 / +80.7
     - +9702.1 / +166.0
     - +9785.8 / +114.1
     - +9832.3 / +80.7
   * - write_error data (STATUS write decode)
     - +175.8 / +198.1
     - +423.4 / +133.7
     - +561.8 / +96.3
     - +4196.7 / +176.2
     - +4417.2 / +135.4
     - +4539.6 / +112.7
   * - read data bit 2
     - +387.0 / +167.8
     - +561.2 / +112.0
     - +659.8 / +78.2
     - +4407.8 / +145.8
     - +4555.0 / +113.7
     - +4637.5 / +94.6
   * - ``csr_reset_n`` scan input (from the ERR register)
     - +1841.9 / +68.5
     - +1882.0 / +45.6
     - +1905.1 / +30.1
     - +9841.9 / +68.5
     - +9882.0 / +45.6
     - +9905.1 / +30.1

5. Before and after
===================

The table compares release 1.1 (top-signoff-7, own-checks-12) with
release 1.2 (make-signoff-7: top-eco-signoff-3 and own-checks-15). The
tile is the same layout in both.

.. list-table:: Release 1.1 against release 1.2
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Top spare cells in use / left
     - 0 / 864
     - 14 / 850 (inv 3, nand2 2, nor2 2, oai21 2, buf, aoi22, xor2,
       xnor2, flop 1 each)
   * - Tile spare cells in use / left
     - 0 / 378
     - 0 / 378
   * - Worst distance from a top register to a spare of each kind
     - 23.6 um (aoi22, flop)
     - as placed 23.6 um; to an unused spare 51.8 um (oai21), 34.4 um
       (xor2), 34.1 um (xnor2), 33.9 um (inv), 33.8 um (buf), 33.7 um
       (nand2, aoi22), 33.4 um (flop), each from the ERR register; 23.5 um
       or less for the other kinds
   * - Cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0 (frozen check)
   * - Nets rerouted
     - 
     - 32 (frozen check)
   * - Masks changed
     - 
     - M1, V1, M2, V2, M3, V3, M4; V4 to Pad held (frozen check, 20 of 20)
   * - Top setup, func SS / TT / FF (ps)
     - +15.8 / +152.6 / +198.1
     - +15.7 / +152.5 / +198.0
   * - Top hold, func SS / TT / FF (ps)
     - +24.6 / +15.0 / +3.1
     - +24.6 / +15.0 / +3.1
   * - Top setup, shift SS / TT / FF (ps)
     - +945.1 / +959.7 / +970.6
     - +945.4 / +960.3 / +970.8
   * - Top hold, shift SS / TT / FF (ps)
     - +22.4 / +14.5 / +3.1
     - +23.1 / +14.5 / +3.1
   * - Flat timing, setup / hold (ps)
     - +25.9 / +6.1
     - +26.4 / +6.0 (both from paths the change does not touch)
   * - Virus power, unit (mW, TT)
     - 97.674
     - 97.676
   * - IR drop at 1.25x, top VDD / VSS
     - 1.690% / 1.861%
     - 1.690% / 1.861%
   * - Router DRC, deck DRC
     - 0, clean
     - 0, clean
   * - LVS
     - pass
     - pass
   * - Scan registers, chain 35
     - 49,173, 686
     - 49,174, 687

The worst top hold, +3.1 ps at the fast corner, is the same path as in
release 1.1 (``u_tile_7/up_data[75]`` into the spine); the change does not
touch it.

6. Sign-off
===========

``make signoff`` ran on a clean clone of commit ad65817 with an empty
build folder (make-signoff-7, 8 threads). The flow rebuilt both levels
and the change in 4 min 17 s, to release 1.1's DEFs and to the same DEF
of the change as the working build (6ccde7945a51f6665e5a16cf22e50e26).
The sign-off command then ran whole with ``--record`` on the tile
(tile-signoff-7, SIGNOFF PASS, 27 passed, 16 min 37 s) and on the
changed top (top-eco-signoff-3, SIGNOFF PASS, 30 passed, 40 min 52 s, of
which the deck's DRC took most), and the own checks passed (own-checks-15,
55 s): 58 min 24 s after the flow. Lines from the top's run:

.. code-block:: text

   PASS  frozen       20 of 20 items passed, 184 s
   PASS  equiv        6 of 6 items passed, 454 s
   PASS  rtl          6 of 6 items passed, 645 s
   PASS  gatesim      24 of 24 items passed, 730 s
   PASS  drc          3 of 3 items passed, 2446 s
   figures: ... power_mw=97.676 period_ns=1 setup_slack_ns=0.015749 hold_slack_ns=0.003142 ...
   SIGNOFF PASS vce_top-eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The equivalence check proved 2,742 of 2,742 registers' next states
against the synthesized patched RTL, the spare flop paired with
``u_csr.status_error``, and the RTL check the same against the patched
RTL. The own checks gave 36 chains with no fault (chain 35 at 687), the
reset check on the patched RTL and both netlists, the clock check
(csr_clk port to register 548.7 ps late, against 547.9 in release 1.1)
and flat timing with no miss.

CI on a clean clone of commit ad65817, with an empty HOME and no other
environment, gave 11 passed, 0 failed in 28 min 6 s at 4 threads
(ci-ad65817), beside make-signoff-7.

Release 1.2 is commit 0809a28, which differs from ad65817 in records and
documents only. In the same clone, after ``git pull``, the release runs
passed with nothing open and their figures compared with the record:
tile-release-4 (SIGNOFF PASS, 28 passed, record 18 of 18, 12 min 1 s)
and top-eco-release-1 (SIGNOFF PASS, 31 passed, record 19 of 19, 25 min
30 s). ``make handoff`` wrote 22 files with a manifest naming 0809a28
(handoff-4), kept as ``runs/release_1_2.manifest`` with its GDS checksums
without time stamps (``runs/release_1_2_gds.manifest``), the base of any
later change. The tile's ten files but the GDS equal release 1.1's by
checksum, and its GDS with the time stamps set to zero. The IR maps
drawn again from the release runs are byte for byte those of the record
runs, and the power is the same (tile 9.63 mW, unit 97.68 mW).

7. Checks removed, and what was not checked
===========================================

The project's own base-layer comparison (``scripts/base_layers.py`` and
its make targets ``base-layers`` and ``base-layers-trials``) copied a
check that the sign-off command makes, and is removed: the sign-off
command's frozen check judges the change against release 1.1's routed
top (``signoff/vce_top_eco.toml``). Its earlier trials (base-layers-1 to
-4) stay in the run table as history.

- The spare-distance limit of 25 um holds for the islands as placed. The
  ERR register is the flop of island 23, at the strip's north-west
  corner, and the next islands stand over 30 um away, so it has no unused
  spare flop, inverter, buffer, NAND2, AOI22, OAI21, XOR2 or XNOR2 within
  25 um (own-checks-15). The check prints those distances and does not
  judge them.
- top-eco-signoff-1 was stopped when the layout under it was drawn again
  (top-eco-5); its results were not used.
- The mutant draws of the changed configuration (eco-bench-signoff-1 and
  the sign-off runs) did not land on the new logic. Five faults planted by
  hand in copies of the patched RTL (the release 1.1 slave, a STATUS read
  that clears a new error at its own edge, no reset on ``status_error``,
  every read clearing ERR, unmapped reads not setting it) each failed the
  ``axi`` run; those copies are not kept.
