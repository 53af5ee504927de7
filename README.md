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

**Release 1.0: commit 3a370b8.** Both levels sign off: the sign-off
command's release runs pass with nothing open (tile-release-1,
top-release-1), `make signoff` on a clean clone of commit 51e0d34
rebuilt both levels and passed whole with the project's own checks
(make-signoff-2), and `make handoff` builds the hand-off views with a
manifest of checksums ([runs/release_1_0.rst](runs/release_1_0.rst)).
Every figure below comes from the layouts built at commit 51e0d34; the
later commits up to the release change documents and run records only.
The RTL is frozen at commit 7e64b7a, and `signoff/pending` is empty.

## Targets and results

The table gives each target with the measured figure and the run that
made it (records in `runs/`, every run in `runs/runs.csv`). Sign-off
figures come from the whole runs tile-signoff-3 and top-signoff-3 of
`make signoff` on a clean clone of commit 51e0d34 (make-signoff-2), own
checks from the same run (own-checks-9), on the layouts tile-route-8 and
top-route-24.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, 5% OCV, 30 ps, func | slack >= 0 | tile +62.6 ps, top +11.1 ps, flat +28.3 ps | sign-off, own-checks-9 |
| Hold, every corner, both modes | slack >= 0 | tile +6.6 ps (FF), top +2.6 ps (shift, FF), flat +6.6 ps (FF) | sign-off, own-checks-9 |
| Group of 16 rows, first read to last write | <= 27 cycles | 24 to 25 | bench, both runs |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 230.2 ps (late, SS); mean 205.1 ps | own-checks-9 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 518.7 / 536.6 ps | own-checks-9 |
| Tile clock pins apart (plan) | 10 ps | 5.1 ps SS, 4.0 ps FF, at 253 to 258 ps (plan 240) | own-checks-9, top-route-24 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 13.4 / 44.1 ps | own-checks-9 |
| SLVT share | <= 28% of cells | tile 0.5%, top 16.3%, unit 3.3% | own-checks-9 |
| Tile utilization | 52% | 56.2% final (51.1% at floorplan, tile-place-4) | tile sign-off |
| Channels between tiles | <= 12 um | 10.15 um | outline unchanged since top-route-8 |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile VDD 0.326%, VSS 0.339%; top VDD 1.629%, VSS 1.886% | sign-off, tile-ir-2, top-ir-6 |
| Virus power (TT) | | tile 9.60 mW compress, 9.49 mW expand; unit 100.2 mW under expand, as the top's check counts it | sign-off, tile-power-2 |
| DRC, LVS | no marker beyond a stock block's | clean at both levels | sign-off |
| Router DRC, global-route overflow | | tile 0 and 1 track; top 0 and 200 tracks, cleared by detailed routing | tile-route-8, top-route-24 |
| Coverage, lines and branches | >= 90% | 100% at both levels | sign-off |
| Mutants caught, all / control | >= 85% / 70% | tile 30 of 30 / 19 of 20; top 28 of 30 / 20 of 20 (survivors 4, 26 and 95 proved invisible at the ports) | sign-off, doc/verification.rst |
| Hold buffers, tile / top | | 874 / 3,289 (4,884 / 17,395 before) | tile-route-8, top-route-24 |
| Cells, tile (plan 26,000) | estimate | 18,305 synthesized, 21,716 final | tile sign-off |
| Cells, top (plan 12,000) | estimate | 8,192 synthesized, 36,897 final | top sign-off |
| Cells, unit (plan about 220,000) | estimate | 210,625 final | own-checks-9 |
| Outline | goal on die area | tile 135.0 x 54.0 um (7,290 um2, goal 7,300); unit 582.768 x 178.2 um (103,849 um2, goal 103,900), strip 61.56 um | sign-off |

The tile is smaller than planned at every staging depth, so
`STAGE_DEPTH` is 8, the depth nearest the plan. The top holds 28,188
buffers, most of them repeaters that the repair places along the spine's
1,024-bit buses to the far tiles, which is why it comes to three times its
planned cells. How hold came down from about 56,000 buffers to about
10,300 is in [runs/hold_closure.rst](runs/hold_closure.rst).

IR maps at 1.25 times virus power, coloured from no drop (blue) to the
level's limit (red):

| Map | Worst drop at 1.25x | Limit |
|---|---|---|
| [tile VDD](doc/images/vce_tile_ir_VDD.png) | 0.326% (2.29 mV) | 0.625% |
| [tile VSS](doc/images/vce_tile_ir_VSS.png) | 0.339% (2.38 mV) | 0.625% |
| [top VDD](doc/images/vce_top_ir_VDD.png) | 1.629% (11.40 mV) | 2.375% |
| [top VSS](doc/images/vce_top_ir_VSS.png) | 1.886% (13.20 mV) | 2.375% |

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants, every survivor killed or
proved invisible at the ports; RTL of both levels, frozen; constraints of
both modes; synthesis, floorplan, power grid, scan, placement, clock
trees, routing, the extracted-layout stage and GDS of both levels; whole
sign-off of both levels; the project's own scan shift (36 chains),
four-state reset, clock, SLVT and flat-timing checks; IR maps of both
levels; `make signoff`, the hand-off views (`make handoff`) and release 1.0.

Open, and noticed:

- The top's worst hold slack at sign-off is +2.6 ps (shift, FF). Its
  registers are left about 13 ps ahead of the tiles' at FF rather than
  miss setup on the spine paths into the tiles, and the fast corner's
  hold is repaired instead.
- Global routing of the top ends with 200 tracks over, at the strip's
  edges, within the router's reserve; detailed routing clears them. The
  cause is the via stacks from the rails to the M7 straps; a grid that
  thins them cut the overflow to 65 but raised the VDD drop by 0.3
  points and is not used ([runs/hold_closure.rst](runs/hold_closure.rst),
  section 4).
- The sign-off IR check draws each tile's current at the middle of its
  supply pins; an M7 pair over each tile column's middle serves that
  model more than the real tile.
- The tile clock pins are reached 13 to 18 ps later than the plan's
  240 ps; the port-to-register caps hold.
- Mutants 4 and 26 of the top's draw and 95 of the tile's survive the
  bench and are proved invisible at the ports by formal proofs run
  outside make; the proof of 4 and 95 assumes the specification's spine
  rules, which only the bench shows the top to keep. The bench checks
  write-stall latency against the interface's bound, which is far looser
  than the design's two cycles.
- The release runs ran on the working build, whose layouts are the same
  as the clean clone's; the clean clone ran the same checks without
  `--release`, since the sign-off command records only in a run of its own.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the tile flow through global placement with its landing checks,
the equivalence of that netlist to the RTL, the sign-off command's early
checks on both levels, and the floorplan and scan check with its planted
fault. A clean clone at commit 51e0d34 gave 9 passed, 0 failed in 16 min
33 s with 4 threads beside a layout build, and one at commit 6633df7 the
same in 14 min 34 s with 8 threads. Other targets:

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
