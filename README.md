# Ammannia-VCE vector compress/expand unit

Ammannia-VCE packs the mask-active elements of a vector register group
into consecutive slots (compress) and spreads packed elements back to
the active positions (expand). It takes one 1,024-bit source beat per
cycle at 1.0 GHz in ASAP7. Eight identical lane tiles (`vce_tile`, 128
bits each) sit in two rows about the top's spine strip (`vce_top`),
which holds the global prefix, the pointers, the spine register, the
micro-op sequencer and the AXI4-Lite registers. The specification is in
[doc/specification.rst](doc/specification.rst), the ports and registers
in [doc/interface.rst](doc/interface.rst) and what chip integration
needs in [doc/integration.rst](doc/integration.rst).

![Routed unit: tiles 4 to 7 (mirrored) above the spine strip, tiles 0 to 3 below](doc/images/vce_top_small.png)

**Work toward release 1.4, not yet released.** Commits d164448 to the
head make three changes on new base layers of both levels: counter reads
and writes while the core domain is in reset get SLVERR and set
STATUS.ERR (interface, section 4.2), `STAGE_DEPTH` is 2, what the staging
queue must hold (specification, section 2.3), and the top hands off
timing models of the shift mode beside the functional ones (integration,
section 10). The tile shrinks to 127.656 x 51.030 um (181 rows, 51.1% at
the floorplan) and the unit to 553.392 x 171.720 um, whose bump array
holds 33 bumps. Both levels were laid out from commit 324d756 on the
working build (tile-route-11, top-route-39) and signed off whole without
--record: tile-signoff-10 passed every check but the record (27 passed;
its figures moved: setup +37.7 ps, hold +7.0 ps, 8.05 mW), and
top-signoff-10 passed every check but levels and the record (29 passed;
setup +6.2 ps, hold +5.6 ps, unit 83.51 mW, 12 of 12 planted faults
caught, IR and DRC passed). Levels fails only because the tile's report
says FAIL on its record. Open: the sign-off runs with --record, the own
checks on this layout other than the clock check (clock-check-17
passed), `make signoff` on a clean clone, the release runs, `make
handoff` with its manifest, the IR maps and power breakdown, the layout
pictures, and the figures of the table below, which are still release
1.3's. The testbench is no longer locked; its core_reset run fails on
release 1.3's RTL (37 errors).

**Release 1.3: commit dd4d273, power recovery on new base layers.** Release 1.3
carries release 1.2's STATUS error change in the RTL and draws 84.53 mW
under the expand virus, as the top's sign-off counts the unit, against
release 1.2's 97.68 mW: 13.5% less, where 10% (87.9 mW) was required. Each
tile draws 8.20 mW (9.63 mW), and the top's own cells 18.95 mW
(20.65 mW). The cuts follow a breakdown of release 1.2's power by class
of cell ([runs/power_recovery.rst](runs/power_recovery.rst)):

- The tile's 1,024 chunk registers are clocked only while their chunk
  covers a byte of the tile or still holds one, and the rotators of
  chunks that cannot reach the tile stand at zero (an RTL change after
  the freeze, with the power report as its reason; specification,
  section 9).
- The spine's trunks are buffered on M6's wire values, which carry them,
  and then held: 7,200 repeaters and 4,096 taps, against 15,321 and
  4,096.
- Buffers with more than 60 ps of setup slack go to the smallest drive
  at the top's global routes (2,157).

Both levels were signed off whole with their figures recorded on the
working build at commit bc33046 (tile-signoff-9, SIGNOFF PASS, 27 passed;
top-signoff-9, SIGNOFF PASS, 30 passed), with the own checks
(own-checks-16, all pass). The testbench passed; every
island of spare cells gained a hold-delay cell; the top's configuration
plants eleven faults of the STATUS error logic, and the bench fails on
each. The top's global routing ends with no track over at the flow's
placer seed and 3 tracks over at seed 3 (top-seed3-1). On a clean clone
of commit 1425218 with an empty build folder, `make signoff` rebuilt both
layouts byte for byte (the same DEFs), and the sign-off command passed
whole on each with its record compared (tile 28 passed, record 18 of 18;
top 31 passed, record 19 of 19) and the own checks passed:
make-signoff-8, 50 min 56 s, 3 min of it the flow at 8 threads. CI on a
clean clone of commit 154b2ab with an empty HOME passed 9 of 9 in
15 min 41 s at 4 threads (ci-154b2ab). At the release commit dd4d273 the
sign-off command's release runs passed with nothing open and their
figures compared with the record (tile-release-5, 28 passed, 9 min 54 s;
top-release-5, 31 passed, 23 min 11 s), and `make handoff` wrote the 22
hand-off files with a manifest naming the commit (handoff-5, kept as
`runs/release_1_3.manifest`). The IR maps and power drawn again from the
release runs are the same: the maps byte for byte, the unit at
84.527 mW and each tile at 8.197 mW. Release 1.3 is signed off, and
`signoff/pending` is empty. Commits after dd4d273 change records only;
CI on a clean clone of b41bd7e passed 9 of 9 in 8 min 21 s at 12 threads
(ci-b41bd7e).

**Release 1.2: commit 0809a28.** The STATUS error change request made
after release 1.1 in metal only: a write to STATUS gets SLVERR and
changes nothing, and STATUS bit 2 is ERR, a sticky flag that every
request answered with SLVERR sets and a read of STATUS clears
(interface, section 5). Its stage put 14 spare cells of release 1.1's
routed top to use and held V4 and every layer above as released
(top-eco-5; [runs/status_error_eco.rst](runs/status_error_eco.rst)). Its
`make signoff` on a clean clone (make-signoff-7), release runs
(tile-release-4, top-eco-release-1) and hand-off (handoff-4, kept as
`runs/release_1_2.manifest`) passed. To build it again, clone the
repository, `git checkout 0809a28`, link `build/` to an empty folder and
run `make signoff` and `make handoff`: its flow rebuilds release 1.1's
layouts, applies the patch to a copy and makes the change on them.

**Release 1.1: commit 5f8134b**, with spare cells in both levels and no
change on them (tile-route-9, top-route-34;
[runs/spare_cells.rst](runs/spare_cells.rst)). Its release runs,
hand-off (handoff-3) and `make signoff` on two clean clones passed
(make-signoff-5 at 6ed13c8, make-signoff-6 at 5f8134b). To build it
again, clone the repository, `git checkout 5f8134b`, link `build/` to an
empty folder and run `make signoff` and `make handoff`. The first cut of
release 1.1, commit 0d86487 (top-route-29), is replaced and builds again
the same way.

**Release 1.0: commit 3a370b8**, with no spare cells and the earlier top
(tile-route-8, top-route-24; [runs/release_1_0.rst](runs/release_1_0.rst)).
To build it again, clone the repository, `git checkout 3a370b8`, link
`build/` to an empty folder and run `make signoff` and `make handoff`; its
flow rebuilds the same layouts from the committed files.

## Targets and results

The table gives each target with the measured figure and the run that
made it (records in `runs/`, every run in `runs/runs.csv`). Tile figures
come from the whole run tile-signoff-9 (layout tile-route-10), top
figures from top-signoff-9 (layout top-route-38), and unit figures from
own-checks-16 on both, all on the working build at commit bc33046.
Release 1.2's figures follow in brackets where they moved.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Virus power, unit under expand, as the top's check counts it (TT) | 87.9 mW, 10% under release 1.2 | 84.53 mW (97.68) | top-signoff-9 |
| Virus power, tile (its worse virus, now expand) / top's own cells | goal 8.5 mW / | 8.20 mW (9.63, compress) / 18.95 mW (20.65) | tile-signoff-9, top-signoff-9 |
| Setup, SS, 5% OCV, 30 ps, func | slack >= 0 | tile +76.4 ps, top +27.1 ps, flat +7.8 ps (+75.3, +15.7, +26.4) | sign-off, own-checks-16 |
| Hold, every corner, both modes | slack >= 0 | tile +7.7 ps (FF), top +3.3 ps (FF, func) and +2.3 ps (FF, shift), flat +8.6 ps (FF) (+6.9, +3.1, +6.0) | sign-off, own-checks-16 |
| Group of 16 rows, first read to last write | <= 27 cycles | 24 to 25 | bench, both runs |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 232.4 ps (late, SS); mean 206.3 ps | own-checks-16 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 513.0 / 548.7 ps | own-checks-16 |
| Tile clock pins apart (plan) | 10 ps | 1.2 ps SS, 1.1 ps FF, at 260.6 to 261.8 ps (plan 240) | own-checks-16, top-route-38 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 21.6 / 31.4 ps (14.2 / 15.8) | own-checks-16 |
| SLVT share | <= 28% of cells | tile 1.0% (216 of 22,047), top 2.5% (770 of 31,166), unit 1.2% (2,498 of 207,542) | own-checks-16 |
| Tile utilization | 52% | 51.2% at floorplan, 56.5% final, spares counted (sign-off: 56.9%) | tile-route-10, tile-signoff-9 |
| Channels between tiles | <= 12 um | 10.15 um | outline unchanged since top-route-8 |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile VDD 0.279%, VSS 0.291%; top VDD 1.378%, VSS 1.597% | sign-off, tile-ir-6, top-ir-11 |
| DRC, LVS | no marker beyond a stock block's | clean at both levels | sign-off |
| Router DRC | zero | 0 at both levels | tile-route-10, top-route-38 |
| Global-route overflow, end of the first route / of the stage | zero | tile 0 / 0 tracks; top 0 / 0 tracks at the flow's seed, 3 / 3 at seed 3 | tile-route-10, top-route-38, top-seed3-1 |
| Spare cells: an unused one of each kind within 25 um of every register | <= 25 um | tile 13.6 um, top 21.8 um (worst kind, xor2); 16 kinds, a hold-delay cell among them | own-checks-16 |
| Coverage, lines and branches | >= 90% | 100% at both levels | sign-off |
| Mutants caught, all / control | >= 85% / 70% | tile 30 of 30 / 19 of 20; top 29 of 30 / 16 of 20 (survivors in doc/verification.rst, section 7) | sign-off |
| Planted faults of the STATUS error logic | each fails the bench | 11 of 11 | top-signoff-9 |
| Hold buffers, tile / top | | 696 / 4,275 (722 / 3,926) | tile-signoff-9, top-signoff-9 |
| Cells, tile (plan 26,000) | estimate | 18,408 synthesized, 21,648 final with 399 spare cells besides | tile sign-off, tile-route-10 |
| Cells, top (plan 12,000) | estimate | 8,190 synthesized, 30,254 final with 912 spare cells besides (38,010) | top-signoff-9, top-route-38 |
| Cells, unit (plan about 220,000) | estimate | 203,438 final, 207,542 with the spares | own-checks-16 |
| Outline | goal on die area | tile 135.0 x 54.0 um (7,290 um2, goal 7,300); unit 582.768 x 178.2 um (103,849 um2, goal 103,900), strip 61.56 um | sign-off |

The tile is smaller than planned at every staging depth. Release 1.3
and earlier set `STAGE_DEPTH` to 8, the depth nearest the plan; it is now
2, what the staging queue must hold. The top holds 21,811
buffers (top-route-38): 4,096 taps and 7,200 trunk repeaters of the
`spine_data` trees, which carry the 1,024-bit row to all eight tiles,
about 4,460 buffers of timing repair, 4,275 hold buffers, the port
buffers and the clock trees; that is why it comes to more than twice its
planned cells. How hold came down from about 56,000 buffers to about
10,000 is in [runs/hold_closure.rst](runs/hold_closure.rst), how the
top's global routing came to zero overflow in
[runs/top_global_route.rst](runs/top_global_route.rst) and again with the
spares in [runs/top_spine_lines.rst](runs/top_spine_lines.rst), what the
spare cells changed in [runs/spare_cells.rst](runs/spare_cells.rst), and
where the power went and what cut it in
[runs/power_recovery.rst](runs/power_recovery.rst).

IR maps at 1.25 times virus power, coloured from no drop (blue) to the
level's limit (red), drawn from the IR checks of tile-signoff-9 and
top-signoff-9 (tile-ir-6, top-ir-11):

| Map | Worst drop at 1.25x | Limit |
|---|---|---|
| [tile VDD](doc/images/vce_tile_ir_VDD.png) | 0.279% (1.95 mV) | 0.625% |
| [tile VSS](doc/images/vce_tile_ir_VSS.png) | 0.291% (2.04 mV) | 0.625% |
| [top VDD](doc/images/vce_top_ir_VDD.png) | 1.378% (9.64 mV) | 2.375% |
| [top VSS](doc/images/vce_top_ir_VSS.png) | 1.597% (11.18 mV) | 2.375% |

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants, every survivor killed,
proved invisible at the ports or listed with its reason; RTL of both
levels, with the STATUS error change request (release 1.2: a patch and a
metal-only change on release 1.1's top; release 1.3: in `rtl/` and `tb/`)
and the tile's power gating; constraints of both modes; synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the
extracted-layout stage and GDS of both levels; spare cells in both levels
with a hold-delay cell in every island and their distance check; global
routing with no track over at both levels; the power recovery to
84.53 mW; whole sign-off of both levels; the project's own scan shift
(36 chains), four-state reset, clock, SLVT, flat-timing and
spare-distance checks, and the power breakdown; IR maps of both levels;
`make signoff`, the hand-off views (`make handoff`), releases 1.0, 1.1
and 1.2.

Open, and noticed:

- Sign-off's extraction takes the tiles' clock trunk and taps about
  16 ps slower at the fast corner than the flow's extracted-layout stage
  does (top-signoff-8: the tile clock pin at 204.4 against 188.1 ps). The
  stage now repairs hold on paths into the tiles with 16 ps, and into the
  spine's registers with 12 ps, where sign-off alone would need less; the
  two extractions are not correlated. The top's worst hold at sign-off is
  +2.3 ps (FF, shift, `scan_in[16]` into `u_tile_4/scan_in[0]`).
- The flat timing's setup slack is +7.8 ps (`rd_data_valid[0]` into tile
  0's `rd_data_ready`, own-checks-16), against +26.4 ps in release 1.2.
- Built with Verilator, the bench's counter history keeps only the core
  resets when a counting counter write comes before a later core reset
  in the same run. The cause is Verilator's build of the bench's appends
  to an array of queues by a variable index, not the RTL
  (doc/verification.rst, section 7); `make queue-case` keeps the pattern
  alone and fails in Verilator. No bench run has such a write under
  Verilator 5.046, but the distribution's older 5.032 in `/usr/bin` fails
  the `csr_reset` and `axi` runs' counter reads, so CI puts
  `/usr/local/bin` first. The bench's counter history now lives in one
  flat queue, so the bench no longer uses the pattern.
- Top mutants 100 and 103 (`chunk_live` without its reset) survive
  because the bench starts every register at zero; 97 and 106 change only
  power (doc/verification.rst, section 3.1).
- The tile's pins moved along their edges with release 1.3's RTL, as the
  pin placer orders them by the placement; the top follows them. The
  outline, the power grid and the pins' edges and count are unchanged.
- The top's spare cells are 11.1% of its synthesized cells, not about
  2%: its control registers are scattered over the western strip, the
  bands and the channels, and an island within 25 um of each takes 48
  islands.
- The top's global routing is clean at the flow's placer seed and ended
  3 tracks over at seed 3 (top-seed3-1); release 1.2's top ended 209
  over at seed 3. A change that moves the top's placement must be judged
  at global routing again.
- The `spine_data` trees are drawn by the flow's own script after
  placement; later repairs may buffer their trunks and size their taps, but
  a change to the tile's pin order or to the strip would need the script's
  rules (one column of pins per tile column) to hold again.
- The sign-off IR check draws each tile's current at the middle of its
  supply pins; an M7 pair over each tile column's middle serves that
  model more than the real tile.
- The tile clock pins are reached 20.6 to 21.8 ps later than the plan's
  240 ps (top-route-38); the port-to-register caps hold.
- The `~carry_alone` mutant (top 4 and tile 96 in release 1.3's draws,
  top 4 and tile 95 before) and top 26 of release 1.2's draw survive the
  bench and are proved invisible at the ports by formal proofs run
  outside make; the proof of the first assumes the specification's spine
  rules, which only the bench shows the top to keep. The bench checks
  write-stall latency against the interface's bound, which is far looser
  than the design's two cycles.
- The sign-off command's RTL check of the earlier tops' final netlists
  rested on 20,000 random cycles, not a proof, for 2 of their 19,818
  compare points (`u_pointer.row_offset[54]` and `[55]`; noted by
  top-signoff-4 and top-signoff-5); top-signoff-7, top-eco-signoff-3 and
  top-signoff-9 noted none.
- Release 1.0's README gave the tile's SLVT share as 1.2%, the share of
  its synthesized netlist; its own checks gave 0.5% (115 of 21,716 cells)
  on the routed tile. The figures above are each checked against the
  output of the run named.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks on the RTL, the tile flow through global placement with its
landing checks, the equivalence of that netlist to the RTL, the sign-off
command's early checks on both levels, and the floorplan and scan check
with its planted fault. Other targets:

| Target | What it builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command whole on the tile and then the top, and the own checks; fails if any step failed |
| `make handoff` | GDS, routed database and DEF, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of the tile and the top in `build/handoff/`, with a manifest of checksums and the commit |
| `make bench`, `make bench-fault` | the bench runs on the RTL, as the sign-off command runs them, and the bench on a planted fault |
| `make depths` | the bench at staging depths 2, 3 and 8 |
| `make synth`, `make place`, `make cts`, `make route`, `make eco-top`, `make final` | the layout stages of both levels |
| `make views`, `make pictures` | the abstract and timing views of both levels, and the layout, unit and clock pictures |
| `make own-checks`, `make own-faults` | scan shift, reset check, clocks, flat timing and spare distance on the tile and the top, and their planted faults (the power breakdown's among them) |
| `make ir-maps` | IR maps of both levels at 1.25 times virus power, from their sign-off runs |
| `make power-breakdown` | virus power of both levels by class of cell, from their sign-off runs |
| `make queue-case` | the bench's queue pattern alone in both simulators (fails in Verilator, a listed miss) |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make check-bumps` | that the top's sign-off sources match the grid step's bump list |

Stages restart from the first one whose inputs changed in content.
Results go to `build/`, which is not committed. The formal proofs of the
mutants that no port shows run outside make and CI, with
`tb/formal/run_proofs.sh` (about ten minutes).

The project needs the installed sign-off command `signoff` (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator, SymbiYosys and the synthesis, layout,
simulation and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | bench, reference model, formal proofs, depth runs, planted faults |
| `constraints/` | SDC of each level and mode |
| `flow/`, `tools/` | layout flow by stage, and the tool layer |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, integration notes, verification |
| `runs/` | run table and records |
| `scripts/` | the project's own checks |
