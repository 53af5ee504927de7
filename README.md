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

**State: the tile signs off (SIGNOFF PASS); the top is routed and meets
timing alone, but its sign-off fails on three items, so the unit is not
signed off.** The open items stand in `signoff/pending`.

## Targets and results

The table gives each target of the specification with the measured
figure and the run that made it (records in `runs/`). The sign-off
figures come from the final databases built by the flow of commit
bfc6637 (one comment of a clock-tree script changed after the tile's
run), the RTL of commit 7e64b7a and the bench of 7e64b7a. Own checks
(own-checks-4) ran on the same databases.

| Target | Limit | Measured | Run |
|---|---|---|---|
| core_clk setup, SS, 5% OCV, 30 ps | slack >= 0 | tile +81.2 ps, top +35.2 ps, flat +40.0 ps | tile and top sign-off, own-checks-4 |
| Hold, SS and FF, both modes | slack >= 0 | tile +6.6 ps, top +4.0 ps; flat **-12.3 ps** (func) and **-13.5 ps** (shift), inside the top | sign-off, own-checks-4 |
| Group of 16 rows, first read to last write | <= 27 cycles | 25 | bench |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 219.8 ps (late, SS) | own-checks-4 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 459 / 500 ps | top-route-8 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 10.9 / 39.6 ps | own-checks-4 |
| SLVT share | <= 28% of cells | tile 0.8%, **top 28.6%**, unit 5.6% | own-checks-4 |
| Tile utilization | 52% | 51.1% at floorplan, 60.7% final (hold buffers) | tile sign-off |
| Channels between tiles | <= 12 um | 10.15 um | top-route-8 |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile 0.49% (0.39% at 1.0x); **top not measured** (sources off the straps) | tile and top sign-off |
| Virus power (TT) | | tile 9.84 mW compress, 9.72 mW expand; unit 102.1 mW compress | tile and top sign-off, tile-power-1 |
| DRC, LVS | no marker beyond a stock block's | tile clean; **top 38,442 V6 spacing markers** | sign-off |
| Cells, tile (plan 26,000) | estimate | 18,301 synthesized, 25,731 final | tile sign-off |
| Cells, top (plan 12,000) | estimate | 8,192 synthesized, 43,010 final | top sign-off |
| Cells, unit (plan about 220,000) | estimate | 248,858 final | own-checks-4 |
| Outline | | tile 135.0 x 54.0 um; unit 582.8 x 178.2 um, strip 61.6 um | sign-off |

The tile is smaller than planned at every staging depth (16,748 cells at
depth 2 to 18,453 at depth 8), so `STAGE_DEPTH` is 8, the depth nearest
the plan, and the planned sizes are corrected in the specification. The
sign-off bench passed 12 runs, coverage reached 100% of lines and
branches, and mutants were caught 28 of 30 and 20 of 20; the two
survivors show at no port (doc/verification.rst).

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants; RTL of both levels;
constraints of both modes; synthesis, floorplan, power grid, scan,
placement, clock trees and routing of both levels; the tile's sign-off;
the scan shift through all 36 chains and the four-state reset check; the
CI steps listed below.

Open:

- Top sign-off: V6 via spacing in the top grid, IR drop not measured, a
  buffer on `test_clk` (signoff/pending).
- Flat hold inside the top (-12.3 ps) and the top's SLVT share (28.6%).
- The tiles' clock pins differ by 21.1 ps at FF against the
  specification's 10 ps.
- The top's IR map at 1.25 times virus power (the tile's maps are in
  doc/images), and the review of the IR split on the top's figure. The
  expand virus was measured at the tile only (1.2% below compress).
- `make signoff` for both levels, the hand-off views of both levels
  (only the tile's LEF and Liberty are built), RTL freeze.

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
| `make synth`, `make place`, `make cts`, `make route`, `make final` | the layout stages of both levels |
| `make views`, `make pictures` | the tile's LEF and Liberty, and the layout pictures |
| `make own-checks`, `make own-faults` | scan shift, reset check, clocks and flat timing, and their planted faults |
| `make ir-maps` | the tile's IR maps at 1.25 times virus power, from its sign-off run |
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
