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

**Release 1.0: commit 3a370b8.** Both levels signed off there: the
sign-off command's release runs passed with nothing open (tile-release-1,
top-release-1), `make signoff` on a clean clone of commit 51e0d34 rebuilt
both levels and passed whole with the project's own checks
(make-signoff-2), and `make handoff` built the hand-off views with a
manifest of checksums ([runs/release_1_0.rst](runs/release_1_0.rst)).

**Since the release, the top's layout is new (flow of commit f266ef4).**
Its global routing ends with no track over: the `spine_data` trees now have
one tap per tile column, spread over the strip, and the grid's stacks from
the rails to M7 are single cuts on the routing tracks
([runs/top_global_route.rst](runs/top_global_route.rst)). The new top
passed a whole sign-off run (top-signoff-4, SIGNOFF PASS, with the figures
recorded), the sign-off command's release run with nothing open
(top-release-2, at commit c274d4f, its figures compared with the record)
and the project's own checks (own-checks-10). `make signoff` on a clean
clone of commit 9fe1f1b rebuilt both levels to DEFs identical to the
working build's and passed whole, both levels' figures compared with the
record, with the own checks (make-signoff-3, 86 min 53 s). No new release is
tagged.
The tile and the RTL are unchanged (tile-route-8, RTL frozen at commit
7e64b7a), and `signoff/pending` is empty.

## Targets and results

The table gives each target with the measured figure and the run that
made it (records in `runs/`, every run in `runs/runs.csv`). Tile figures
come from the whole run tile-signoff-3 of `make signoff` on a clean clone of
commit 51e0d34 (make-signoff-2, layout tile-route-8); top and unit figures
from the whole run top-signoff-4 and own-checks-10 on the layout
top-route-28 (flow of commit f266ef4).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, 5% OCV, 30 ps, func | slack >= 0 | tile +62.6 ps, top +11.6 ps, flat +18.3 ps | sign-off, own-checks-10 |
| Hold, every corner, both modes | slack >= 0 | tile +6.6 ps (FF), top +3.1 ps (FF, both modes), flat +7.1 ps (FF) | sign-off, own-checks-10 |
| Group of 16 rows, first read to last write | <= 27 cycles | 24 to 25 | bench, both runs |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 230.2 ps (late, SS); mean 205.1 ps | own-checks-10 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 506.1 / 551.3 ps | own-checks-10 |
| Tile clock pins apart (plan) | 10 ps | 2.4 ps SS, 2.1 ps FF, at 255.6 to 258.0 ps (plan 240) | own-checks-10, top-route-28 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 13.4 / 17.7 ps | own-checks-10 |
| SLVT share | <= 28% of cells | tile 0.5%, top 11.3%, unit 2.4% | own-checks-10 |
| Tile utilization | 52% | 56.2% final (51.1% at floorplan, tile-place-4) | tile sign-off |
| Channels between tiles | <= 12 um | 10.15 um | outline unchanged since top-route-8 |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile VDD 0.326%, VSS 0.339%; top VDD 1.582%, VSS 1.853% | sign-off, tile-ir-2, top-ir-7 |
| Virus power (TT) | | tile 9.60 mW compress, 9.49 mW expand; unit 96.9 mW under expand, as the top's check counts it | sign-off, tile-power-2 |
| DRC, LVS | no marker beyond a stock block's | clean at both levels | sign-off |
| Router DRC, global-route overflow | zero | tile 0 and 0 tracks; top 0 and 0 tracks, at the end of the first route and after the stage's repairs | tile-route-8, top-route-28 |
| Coverage, lines and branches | >= 90% | 100% at both levels | sign-off |
| Mutants caught, all / control | >= 85% / 70% | tile 30 of 30 / 19 of 20; top 28 of 30 / 20 of 20 (survivors 4, 26 and 95 proved invisible at the ports) | sign-off, doc/verification.rst |
| Hold buffers, tile / top | | 874 / 2,998 (4,884 / 17,395 in the first pass) | tile-route-8, top-route-28 |
| Cells, tile (plan 26,000) | estimate | 18,305 synthesized, 21,716 final | tile sign-off |
| Cells, top (plan 12,000) | estimate | 8,192 synthesized, 37,166 final | top sign-off |
| Cells, unit (plan about 220,000) | estimate | 210,894 final | own-checks-10 |
| Outline | goal on die area | tile 135.0 x 54.0 um (7,290 um2, goal 7,300); unit 582.768 x 178.2 um (103,849 um2, goal 103,900), strip 61.56 um | sign-off |

The tile is smaller than planned at every staging depth, so
`STAGE_DEPTH` is 8, the depth nearest the plan. The top holds 28,708
buffers: 4,096 taps and the trunk repeaters of the `spine_data` trees,
which carry the 1,024-bit row to all eight tiles, 4,251 repair buffers,
2,998 hold buffers and the clock trees; that is why it comes to three
times its planned cells. How hold came down from about 56,000 buffers to
about 10,000 is in [runs/hold_closure.rst](runs/hold_closure.rst), and how
the top's global routing came to zero overflow in
[runs/top_global_route.rst](runs/top_global_route.rst).

IR maps at 1.25 times virus power, coloured from no drop (blue) to the
level's limit (red):

| Map | Worst drop at 1.25x | Limit |
|---|---|---|
| [tile VDD](doc/images/vce_tile_ir_VDD.png) | 0.326% (2.29 mV) | 0.625% |
| [tile VSS](doc/images/vce_tile_ir_VSS.png) | 0.339% (2.38 mV) | 0.625% |
| [top VDD](doc/images/vce_top_ir_VDD.png) | 1.582% (11.08 mV) | 2.375% |
| [top VSS](doc/images/vce_top_ir_VSS.png) | 1.853% (12.97 mV) | 2.375% |

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants, every survivor killed or
proved invisible at the ports; RTL of both levels, frozen; constraints of
both modes; synthesis, floorplan, power grid, scan, placement, clock
trees, routing, the extracted-layout stage and GDS of both levels; whole
sign-off of both levels; global routing of both levels with no overflow;
the project's own scan shift (36 chains), four-state reset, clock, SLVT and
flat-timing checks; IR maps of both levels; `make signoff`, the hand-off
views (`make handoff`) and release 1.0.

Open, and noticed:

- Release 1.0 (commit 3a370b8) holds the earlier top, and no new release
  is tagged.
- The top's worst hold slack at sign-off is +3.1 ps (FF, both modes, from
  a tile's `up_data` into the spine's source register), and the unit's in
  flat timing +7.1 ps on the same path (own-checks-10).
- The `spine_data` trees are drawn by the flow's own script after
  placement; later repairs may buffer their trunks and size their taps, but
  a change to the tile's pin order or to the strip would need the script's
  rules (one column of pins per tile column) to hold again.
- The sign-off IR check draws each tile's current at the middle of its
  supply pins; an M7 pair over each tile column's middle serves that
  model more than the real tile.
- The tile clock pins are reached 16 to 18 ps later than the plan's
  240 ps; the port-to-register caps hold.
- Mutants 4 and 26 of the top's draw and 95 of the tile's survive the
  bench and are proved invisible at the ports by formal proofs run
  outside make; the proof of 4 and 95 assumes the specification's spine
  rules, which only the bench shows the top to keep. The bench checks
  write-stall latency against the interface's bound, which is far looser
  than the design's two cycles.
- The sign-off command's RTL check of the top's final netlist rests on
  20,000 random cycles, not a proof, for 2 of its 19,818 compare points
  (`u_pointer.row_offset[54]` and `[55]`; top-signoff-4's note). Whether
  the earlier runs gave the same note was not recorded.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the tile flow through global placement with its landing checks,
the equivalence of that netlist to the RTL, the sign-off command's early
checks on both levels, and the floorplan and scan check with its planted
fault. A clean clone at commit c274d4f, with an empty HOME, gave 9
passed, 0 failed in 21 min 12 s with 4 threads beside a sign-off run; the
later commits change run records and documents only. Other targets:

| Target | What it builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command whole on the tile and then the top, and the own checks; fails if any step failed |
| `make handoff` | GDS, routed database and DEF, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in `build/handoff/`, with a manifest of checksums and the commit |
| `make bench`, `make bench-fault` | the bench runs on the RTL, as the sign-off command runs them, and the bench on a planted fault |
| `make depths` | the bench at staging depths 2, 3 and 8 |
| `make synth`, `make place`, `make cts`, `make route`, `make eco-top`, `make final` | the layout stages of both levels |
| `make views`, `make pictures` | the abstract and timing views of both levels, and the layout, unit and clock pictures |
| `make own-checks`, `make own-faults` | scan shift, reset check, clocks and flat timing, and their planted faults |
| `make ir-maps` | IR maps of both levels at 1.25 times virus power, from their sign-off runs |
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
