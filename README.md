# Ammannia-VCE vector compress/expand unit

Ammannia-VCE packs the mask-active elements of a vector register group
into consecutive slots (compress) and spreads packed elements back to
the active positions (expand). It takes one 1,024-bit source beat per
cycle at 1.0 GHz in ASAP7. Eight identical lane tiles (`vce_tile`, 128
bits each) sit in two rows about the top's spine strip (`vce_top`),
which holds the global prefix, the pointers, the spine register, the
micro-op sequencer and the AXI4-Lite registers. The specification is in
[doc/specification.rst](doc/specification.rst) and the ports and
registers in [doc/interface.rst](doc/interface.rst).

![Routed unit: tiles 4 to 7 (mirrored) above the spine strip, tiles 0 to 3 below](doc/images/vce_top_small.png)

**State: both levels sign off (SIGNOFF PASS): the tile at commit
3e66c57 and the top at commit 3bdde76, on layouts that the flow of commit
8a4db16 builds. The project's own checks pass on the same layouts. The
RTL is frozen at commit 7e64b7a.** `signoff/pending` is empty. `make
signoff` on a clean clone of commit 5b2c243 rebuilt both levels to the
same layouts and passed whole (make-signoff-1, 101 minutes).

## Targets and results

The table gives each target with the measured figure and the run that
made it (records in `runs/`, the run table in `runs/runs.csv`). Sign-off
figures come from the whole runs tile-signoff-2 (commit 3e66c57, layout
tile-route-4) and top-signoff-2 (commit 3bdde76, layout top-route-16);
own checks from own-checks-6 on the same layouts.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, 5% OCV, 30 ps, func | slack >= 0 | tile +81.2 ps, top +30.8 ps, flat +34.6 ps | sign-off, own-checks-6 |
| Hold, every corner, both modes | slack >= 0 | tile +6.6 ps (FF), top +6.6 ps (shift, SS), flat +1.0 ps (shift, FF) | sign-off, own-checks-6 |
| Group of 16 rows, first read to last write | <= 27 cycles | 24 to 25 | bench, both runs |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 219.8 ps (late, SS); mean 195.3 ps | own-checks-6 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 497.4 / 523.7 ps | own-checks-6 |
| Tile clock pins apart (plan) | 10 ps | 4.2 ps SS, 3.3 ps FF, at 255 to 259 ps (plan 240) | own-checks-6, top-route-16 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 10.9 / 33.2 ps | own-checks-6 |
| SLVT share | <= 28% of cells | tile 0.8%, top 11.8%, unit 2.9% | own-checks-6 |
| Tile utilization | 52% | 51.1% at floorplan, 60.7% final (hold buffers) | tile sign-off |
| Channels between tiles | <= 12 um | 10.15 um | top-route-8 (outline unchanged since) |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile VDD 0.490%, VSS 0.394%; top VDD 1.744%, VSS 1.985% | sign-off, tile-ir-1, top-ir-5 |
| Virus power (TT) | | tile 9.84 mW compress, 9.72 expand; unit 103.8 mW compress, 105.1 expand | sign-off, tile-power-1, top-power-1 |
| DRC, LVS | no marker beyond a stock block's | clean at both levels | sign-off |
| Router DRC, global-route overflow | | 0 and 8 tracks (tile), 0 and 1,346 tracks (top, cleared by detailed routing) | tile-route-4, top-route-16 |
| Coverage, lines and branches | >= 90% | 100% at both levels | sign-off |
| Mutants caught, all / control | >= 85% / 70% | tile 30 of 30 / 18 of 20; top 28 of 30 / 20 of 20 | sign-off |
| Cells, tile (plan 26,000) | estimate | 18,301 synthesized, 25,731 final | tile sign-off |
| Cells, top (plan 12,000) | estimate | 8,184 synthesized, 50,000 final | top sign-off |
| Cells, unit (plan about 220,000) | estimate | 255,848 final | own-checks-6 |
| Outline | | tile 135.0 x 54.0 um; unit 582.768 x 178.2 um (103,849 um2), strip 61.56 um | sign-off |

The tile is smaller than planned at every staging depth (16,748 cells at
depth 2 to 18,453 at depth 8), so `STAGE_DEPTH` is 8, the depth nearest
the plan, and the planned sizes are corrected in the specification. The
top holds 41,359 buffers (19,453 placed by the repair's rebuffering,
17,395 hold buffers, 2,542 port buffers), which
is how the unit comes to 255,848 cells. Mutant
survivors, two in each level's draw, are described in
[doc/verification.rst](doc/verification.rst).

IR maps at 1.25 times virus power, coloured from no drop (blue) to the
level's limit (red):

| Map | Worst drop at 1.25x | Limit |
|---|---|---|
| [tile VDD](doc/images/vce_tile_ir_VDD.png) | 0.490% (3.43 mV) | 0.625% |
| [tile VSS](doc/images/vce_tile_ir_VSS.png) | 0.394% (2.76 mV) | 0.625% |
| [top VDD](doc/images/vce_top_ir_VDD.png) | 1.744% (12.21 mV) | 2.375% |
| [top VSS](doc/images/vce_top_ir_VSS.png) | 1.985% (13.89 mV) | 2.375% |

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants; RTL of both levels, frozen;
constraints of both modes; synthesis, floorplan, power grid, scan,
placement, clock trees, routing and GDS of both levels; whole sign-off of
both levels; the project's own scan shift (36 chains), four-state reset
check, clock, SLVT and flat-timing checks; IR maps of both levels and the
review of the IR split; `make signoff` and the hand-off views of both
levels (`make handoff`).

Open, and noticed:

- The unit's worst hold slack is small: +6.6 ps in the top's sign-off
  (shift, SS) and +1.0 ps in flat timing (shift, FF, on the AXI4-Lite read
  data outputs).
- The top's registers are balanced to the tiles on the global routes, and
  routed trees come out about 20 ps faster, so the top's hold margin is 25
  ps, and 17,395 of the top's cells are hold buffers. The tile needs about 4,800
  hold buffers because chains stitched by location cross clock-gate
  branches.
- The sign-off IR check draws each tile's current at the middle of its
  supply pins; an M7 pair over each tile column's middle serves that
  model more than the real tile.
- The tile clock pins are reached 15 to 19 ps later than the plan's
  240 ps; the port-to-register caps hold.
- Two mutants survive in each level's draw; no proof was run for them.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design, bench, mutant and coverage
checks, the tile flow through global placement with its landing checks,
the equivalence of that netlist to the RTL, the sign-off command's early
checks on both levels, and the floorplan and scan check with its planted
fault. A clean clone at commit 5212068 gave 9 passed, 0 failed in 20 min
41 s with 4 threads beside a sign-off run. Other targets:

| Target | What it builds |
|---|---|
| `make signoff` | both levels to GDS, the sign-off command whole on the tile and then the top, and the own checks; fails if any step failed |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlist, SPEF and SDC of both levels in `build/handoff/` |
| `make bench` | the bench runs on the RTL, as the sign-off command runs them |
| `make depths` | the bench at staging depths 2, 3 and 8 |
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the layout stages of both levels |
| `make views`, `make pictures` | the abstract and timing views of both levels, and the layout pictures |
| `make own-checks`, `make own-faults` | scan shift, reset check, clocks and flat timing, and their planted faults |
| `make ir-maps` | IR maps of both levels at 1.25 times virus power, from their sign-off runs |
| `make check-floorplan` | the floorplan and scan check on both placed levels |
| `make check-bumps` | that the top's sign-off sources match the grid step's bump list |

Stages restart from the first one whose inputs changed in content.
Results go to `build/`, which is not committed.

The project needs the installed sign-off command `signoff` (the
project's sign-off), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, OpenROAD, Verilator and the synthesis, layout, simulation
and equivalence tools listed with their versions and steps in
[tools/README.rst](tools/README.rst).

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/`, `tests/` | bench, reference model, depth runs, planted faults |
| `constraints/` | SDC of each level and mode |
| `flow/`, `tools/` | layout flow by stage, and the tool layer |
| `signoff/` | sign-off configurations, locked limits, pending items |
| `designs/` | design descriptions read by the sign-off command |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table and records |
| `scripts/` | the project's own checks |
