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

**Release 1.4: commit 425b800, counter requests in a core reset,
staging depth 2 and shift-mode timing models, on new base layers.** Release 1.4 repairs
three faults of release 1.3 in one new layout of both levels, from
synthesis ([runs/release_1_4.rst](runs/release_1_4.rst)):

- A read or write of OPS, ROWS or HOLDS while the core domain is in
  reset is answered SLVERR, sets STATUS.ERR and changes nothing
  (interface, sections 4.2 and 5.3). The bench's `core_reset` run checks
  it and fails on release 1.3's slave with 37 errors, which the top's
  configuration keeps as a planted fault.
- `STAGE_DEPTH` is 2, what the staging queue must hold (specification,
  section 2.3). The tile shrinks to 127.656 x 51.030 um (181 rows, 51.1%
  at the floorplan) and the unit to 553.392 x 171.720 um, whose bump
  array holds 33 bumps.
- The top hands off timing models of the shift mode, written from the
  shift constraints, beside the functional ones (integration, section
  10), and test_clk's insertion is reported (section 4.1 there).

Tile mutant 30 of the new RTL's draw survived the bench in
tile-signoff-11 and is visible at the ports, so `write_stall` gained a
case of one-cycle stalls at mode boundaries, on which the mutant fails
(doc/verification.rst, section 3.2).

The first top layout of the new RTL failed the own flat timing by 2.1 ps
(own-checks-17), because the input budgets count from the mean clock
arrival of every register, the tiles' among them, which the layout does
not see. The top's layout now repairs the core_clk inputs against 20 ps
more input delay (top-route-40). Both levels were signed off whole with
their figures recorded on the working build (tile-signoff-11 at commit
a8929f7, SIGNOFF PASS, 27 passed; top-signoff-11 at commit 8ea3f93,
SIGNOFF PASS, 30 passed), with the own checks (own-checks-18, all pass;
own-faults-6, each planted fault fails). The unit draws 82.93 mW under
the expand virus, as the top's sign-off counts it (release 1.3:
84.53 mW). On a clean clone of commit c6c4b7c with an empty build folder,
the flow at 8 threads rebuilt both layouts byte for byte (the same DEFs),
and `make signoff` passed: the sign-off command whole on each level with
its record compared (tile 28 passed, record 18 of 18; top 31 passed,
record 19 of 19) and the own checks (make-signoff-9, 33 min 20 s with the
sign-off at 12 jobs). On a clean clone of the release commit 425b800,
whose bench has the mode-boundary case, the flow rebuilt the same DEFs
and `make signoff` passed at 8 jobs (make-signoff-11: tile 28 passed,
record 18 of 18, mutants 30 of 30; top 31 passed, record 19 of 19; own
checks pass; 47 min 36 s). At 425b800 the sign-off command's release
runs passed with nothing open and their figures compared with the record
(tile-release-7, 28 passed, 11 min 41 s; top-release-7, 31 passed,
33 min 14 s), and `make handoff` wrote the 25 hand-off files, the top's
shift models among them, with a manifest naming the commit (handoff-6,
kept as `runs/release_1_4.manifest`). The IR maps and power drawn again
from the release runs are the same: the maps byte for byte, the unit at
82.927 mW and each tile at 8.048 mW. Release 1.4 is signed off, and
`signoff/pending` is empty. Commits after 425b800 change records and
documents only.

**Release 1.3: commit dd4d273, power recovery on new base layers.** Release
1.3 carries release 1.2's STATUS error change in the RTL and cuts the
unit's virus power from release 1.2's 97.68 mW to 84.53 mW, 13.5% less,
where 10% was required. The tile's chunk registers are clocked only while
their chunk covers a byte of the tile or still holds one, the spine's
trunks are buffered on M6's wire values, and buffers with setup slack to
spare go to the smallest drive at the top's global routes
([runs/power_recovery.rst](runs/power_recovery.rst)). Its `make signoff`
on a clean clone (make-signoff-8), release runs (tile-release-5,
top-release-5) and hand-off (handoff-5, kept as
`runs/release_1_3.manifest`) passed. To build it again, clone the
repository, `git checkout dd4d273`, link `build/` to an empty folder and
run `make signoff` and `make handoff`.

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
layouts, applies the patch to a copy and makes the change on them. The
patch and the scripts of that change stay in the tree outside the build
and CI, and run only at commit 0809a28 ([eco/README.rst](eco/README.rst)).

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
come from the whole run tile-signoff-11 (layout tile-route-11), top
figures from top-signoff-11 (layout top-route-40), and unit figures from
own-checks-18 on both, all on the working build. Release 1.3's figures
follow in brackets where they moved.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Virus power, unit under expand, as the top's check counts it (TT) | 87.9 mW | 82.93 mW (84.53) | top-signoff-11 |
| Virus power, tile under expand / top's own cells | goal 8.5 mW / | 8.05 mW (8.20) / 18.54 mW (18.95) | tile-signoff-11, top-signoff-11 |
| Setup, SS, 5% OCV, 30 ps, func | slack >= 0 | tile +37.7 ps, top +21.6 ps, flat +14.3 ps (+76.4, +27.1, +7.8) | sign-off, own-checks-18 |
| Hold, every corner, both modes | slack >= 0 | tile +7.0 ps (FF), top +4.6 ps (FF, func) and +2.9 ps (FF, shift), flat +8.4 ps (FF) (+7.7, +3.3, +2.3, +8.6) | sign-off, own-checks-18 |
| Group of 16 rows, first read to last write | <= 27 cycles | 24 to 25 | bench, both runs |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 211.3 ps (late, SS); mean 187.5 ps | own-checks-18 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 486.8 / 512.8 ps (513.0 / 548.7) | own-checks-18 |
| Tile clock pins apart (plan) | 10 ps | 5.0 ps SS, at 252.8 to 257.8 ps (plan 240) | own-checks-18 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 12.0 / 27.9 ps (21.6 / 31.4) | own-checks-18 |
| SLVT share | <= 28% of cells | tile 0.6% (133 of 20,755), top 5.5% (1,760 of 31,913), unit 1.4% (2,824 of 197,953) | own-checks-18 |
| Tile utilization | 52% | 51.1% at floorplan, 57.1% at sign-off, spares counted | tile-route-11, tile-signoff-11 |
| Channels between tiles | <= 12 um | 10.152 um | top-route-40 |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile VDD 0.327%, VSS 0.327%; top VDD 1.852%, VSS 2.176% | sign-off, tile-ir-7, top-ir-12 |
| DRC, LVS | no marker beyond a stock block's | clean at both levels | sign-off |
| Router DRC | zero | 0 at both levels | tile-route-11, top-route-40 |
| Global-route overflow, end of the first route / of the stage | zero | tile 0 / 0 tracks; top 0 / 0 tracks at the flow's seed (not run at other seeds for this layout) | tile-route-11, top-route-40 |
| Spare cells: an unused one of each kind within 25 um of every register | <= 25 um | tile 12.6 um (xor2), top 24.3 um (xnor2); 16 kinds, a hold-delay cell among them | own-checks-18 |
| Coverage, lines and branches | >= 90% | 100% at both levels | sign-off |
| Mutants caught, all / control | >= 85% / 70% | tile 30 of 30 / 19 of 20 (29 of 30 before the mode-boundary case); top 29 of 30 / 17 of 20 (survivors in doc/verification.rst, section 3.2) | make-signoff-11, tile-signoff-11, top-signoff-11 |
| Planted faults of the register slave | each fails the bench | 12 of 12 | top-signoff-11 |
| Hold buffers, tile / top | | 768 / 4,921 (696 / 4,275) | power-breakdown-2 |
| Cells, tile (plan 26,000) | estimate | 17,132 synthesized (18,408), 20,356 final with 399 spare cells besides (21,648) | tile-signoff-11, tile-route-11 |
| Cells, top (plan 12,000) | estimate | 8,184 synthesized, 31,001 final with 912 spare cells besides (30,254) | top-signoff-11, top-route-40 |
| Cells, unit (plan about 220,000) | estimate | 193,849 final, 197,953 with the spares (207,542) | own-checks-18 |
| Outline | goal on die area | tile 127.656 x 51.030 um (6,514 um2, goal 7,300); unit 553.392 x 171.720 um (95,028 um2, goal 103,900), strip 61.02 um | sign-off |

The tile is smaller than planned at every staging depth, and
`STAGE_DEPTH` is 2, what the staging queue must hold; the bench's stall
runs pass at depths 2, 3 and 8 (depths-1). The top holds 4,096 taps and
7,111 trunk repeaters of the `spine_data` trees, which carry the
1,024-bit row to all eight tiles, 4,618 buffers of timing repair, 4,921
hold buffers, 2,549 port buffers and 235 clock-tree buffers
(power-breakdown-2); that is why it comes to more than twice its planned
cells. How hold came down from about 56,000 buffers to about 10,000 is
in [runs/hold_closure.rst](runs/hold_closure.rst), how the top's global
routing came to zero overflow in
[runs/top_global_route.rst](runs/top_global_route.rst) and again with the
spares in [runs/top_spine_lines.rst](runs/top_spine_lines.rst), what the
spare cells changed in [runs/spare_cells.rst](runs/spare_cells.rst),
where the power went and what cut it in
[runs/power_recovery.rst](runs/power_recovery.rst), and what release 1.4
changed in [runs/release_1_4.rst](runs/release_1_4.rst).

IR maps at 1.25 times virus power, coloured from no drop (blue) to the
level's limit (red), drawn from the IR checks of tile-signoff-11 and
top-signoff-11 (tile-ir-7, top-ir-12):

| Map | Worst drop at 1.25x | Limit |
|---|---|---|
| [tile VDD](doc/images/vce_tile_ir_VDD.png) | 0.327% (2.29 mV) | 0.625% |
| [tile VSS](doc/images/vce_tile_ir_VSS.png) | 0.327% (2.29 mV) | 0.625% |
| [top VDD](doc/images/vce_top_ir_VDD.png) | 1.852% (12.96 mV) | 2.375% |
| [top VSS](doc/images/vce_top_ir_VSS.png) | 2.176% (15.23 mV) | 2.375% |

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants, every survivor killed,
proved invisible at the ports or listed with its reason; RTL of both
levels, with the STATUS error change request (release 1.2: a patch and a
metal-only change on release 1.1's top; since release 1.3: in `rtl/` and
`tb/`), the tile's power gating and release 1.4's counter refusal in a
core reset and staging depth of 2; constraints of both modes; synthesis,
floorplan, power grid, scan, placement, clock trees, routing, the
extracted-layout stage and GDS of both levels; spare cells in both levels
with a hold-delay cell in every island and their distance check; global
routing with no track over at both levels; whole sign-off of both levels;
the project's own scan shift (36 chains), four-state reset, clock, SLVT,
flat-timing and spare-distance checks, and the power breakdown; IR maps
of both levels; `make signoff`, the hand-off views of both modes (`make
handoff`), releases 1.0 to 1.3. `signoff/pending` is empty.

Open, and noticed:

- Sign-off's extraction takes the tiles' clock trunk and taps slower at
  the fast corner than the flow's extracted-layout stage does
  (top-signoff-8: the tile clock pin at 204.4 against 188.1 ps). The
  stage repairs hold on paths into the tiles with 16 ps, and into the
  spine's registers with 12 ps, where sign-off alone would need less; the
  two extractions are not correlated. The top's worst hold at sign-off is
  +2.9 ps (FF, shift, `rd_data_valid[2]` into tile 2, top-signoff-11); the
  flat timing gives every path across the boundary at least 14.0 ps.
- The input budgets count from the register nearest the mean clock
  arrival. The layout and the top's sign-off see the tiles as timing
  models and take the mean of the top's registers; the flat timing takes
  every register's. The top's layout repairs the core_clk inputs against
  20 ps more input delay for that reason (own-checks-17, top-route-40).
- The tile's setup slack fell from +76.4 to +37.7 ps with the new
  outline (`ctl_sew[1]` into `u_pack.up_count[3]`); the cause was not
  traced.
- The top's IR drop at 1.25 times is 2.176% on VSS against 2.375%, with
  33 bumps over the smaller unit (release 1.3: 1.597% with 48).
- Top mutants 100 and 103 (`chunk_live` without its reset) survive
  because the bench starts every register at zero; 97 changes only
  power (doc/verification.rst, section 3.1).
- Built with Verilator, the bench's counter history kept only the core
  resets when a counting counter write came before a later core reset in
  the same run, because of Verilator's build of appends to an array of
  queues by a variable index (doc/verification.rst, section 7). The bench
  now keeps the history in one flat queue; `make queue-case` keeps the
  pattern alone and fails in Verilator, and CI puts `/usr/local/bin`
  first, since the distribution's older 5.032 failed other reads too.
- The top's spare cells are 11.1% of its synthesized cells, not about
  2%: its control registers are scattered over the western strip, the
  bands and the channels, and an island within 25 um of each takes 48
  islands.
- The top's global routing is clean at the flow's placer seed; other
  seeds were not run on this layout (release 1.3's top ended 3 tracks
  over at seed 3, top-seed3-1). A change that moves the top's placement
  must be judged at global routing again.
- The `spine_data` trees are drawn by the flow's own script after
  placement; later repairs may buffer their trunks and size their taps, but
  a change to the tile's pin order or to the strip would need the script's
  rules (one column of pins per tile column) to hold again.
- The sign-off IR check draws each tile's current at the middle of its
  supply pins; an M7 pair over each tile column's middle serves that
  model more than the real tile.
- The tile clock pins are reached 12.8 to 17.8 ps later than the plan's
  240 ps (own-checks-18); the port-to-register caps hold.
- The `~carry_alone` mutant (top 4 and tile 96) and top 26 of release
  1.2's draw survive the bench and are proved invisible at the ports by
  formal proofs run outside make; the proof of the first assumes the
  specification's spine rules, which only the bench shows the top to
  keep. The bench checks write-stall latency against the interface's
  bound, which is far looser than the design's two cycles.
- The top's whole sign-off needs more memory than the machine's 48 GB
  at 12 jobs with the present bench: its fault check builds one bench a
  job, about 2.8 GB each, and the kernel stopped it (make-signoff-10,
  top-release-6). At 8 jobs it passes (make-signoff-11), and `make
  signoff` takes `THREADS` as its job count.
- The sign-off command's RTL check of the top's final netlist rests on
  20,000 random cycles, not a proof, for 2 of its 19,821 compare points
  (`u_pointer.row_offset[54]` and `[55]`; top-signoff-11, as in
  top-signoff-4 and top-signoff-5).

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
| `make handoff` | GDS, routed database and DEF, LEF, Liberty (SS, TT, FF; the top also of the shift mode), netlist, SPEF and SDC of the tile and the top in `build/handoff/`, with a manifest of checksums and the commit |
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
