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

![Placed unit: tiles 4 to 7 (mirrored) above the spine strip, tiles 0 to 3 below](doc/images/vce_top_small.png)

**State: placed at both levels, not routed, not signed off.** No level
has a SIGNOFF PASS yet.

## Targets and results

The table gives each target of the specification with the measured
figure and the run that made it. Bench figures come from the RTL at
commit f8f3302, and layout figures from placement runs whose inputs
equal commit 61ebc56 (tile-place-4, top-place-10 in [runs/](runs/)).
Placement figures are at the slow corner with ideal clocks.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, tile (SS, 5% OCV, 30 ps) | slack >= 0 | +90.9 ps at placement | tile-place-4 |
| core_clk setup, top (SS, 5% OCV, 30 ps) | slack >= 0 | +22.0 ps at placement | top-place-10 |
| Hold at SS and FF, both modes | slack >= 0 | not run (no clock tree yet) | |
| Group of 16 rows, first read to last write | <= 27 cycles | 25 | bench, all runs that print it |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion delay, tile / core_clk / csr_clk | 350 / 600 / 710 ps | not run | |
| Skew, tile / unit | 80 / 100 ps | not run | |
| SLVT share | <= 28% of cells | tile 0.9%, top 13.4%, unit 2.9% | tile-place-4, top-place-10 |
| Tile utilization | 52% | 51.1% at floorplan, 54.0% placed | tile-place-4 |
| Tile outline | 2.5:1 | 135.0 x 54.0 um | tile-place-4 |
| Channels between tiles | <= 12 um | 10.04 um | top-place-10 |
| Static IR drop per rail at 1.25x virus power | <= 3% (tile 0.625%, top 2.375%) | not run | |
| Cells, tile (plan 26,000) | estimate | 18,305 synthesized, 20,534 placed | tile-place-4 |
| Cells, top (plan 12,000) | estimate | 8,200 synthesized, 32,078 placed with port buffers | top-place-10 |
| Cells, unit (plan about 220,000) | estimate | 196,350 placed | tile-place-4, top-place-10 |
| Unit outline | | 582.3 x 174.7 um, strip 60.2 um | top-place-10 |

The tile is smaller than planned at every staging depth (16,748 cells at
depth 2 to 18,453 at depth 8), so `STAGE_DEPTH` is 8, the depth nearest
the plan, and the planned sizes are corrected in the specification.

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench (eleven runs pass, and the depth runs at 2, 3 and 8);
RTL of both levels; constraints of both modes; synthesis, floorplan,
power grid, scan insertion and placement of both levels with placed
timing met; the CI steps listed below.

Open: clock trees, routing, GDS and the whole sign-off runs of both
levels; hold; flat timing across the hierarchy; insertion and skew;
the power virus's power and the IR maps; the scan-shift simulation and
the four-state reset check on netlists; coverage and mutants in the
sign-off command; the hand-off views; RTL freeze.

## Building and testing

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off command's lock, design and bench checks, the tile
flow through global placement with its landing checks, the equivalence
of that netlist to the RTL, the sign-off command's early checks on both
levels, and the floorplan and scan check with its planted fault. Other
targets:

| Target | What it builds |
|---|---|
| `make bench` | the bench runs on the RTL, as the sign-off command runs them |
| `make depths` | the bench at staging depths 2, 3 and 8 |
| `make synth`, `make place`, `make views`, `make pictures` | synthesis, placement, tile views and pictures of both levels |
| `make check-floorplan` | the floorplan and scan check on both placed levels |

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
