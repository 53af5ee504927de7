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

**Release 1.3 is in progress:** a new base-layer release that carries
release 1.2's STATUS error change in the RTL and must bring the unit's
virus power 10% below release 1.2's, to 87.9 mW or less, with every
other target held. At this commit `rtl/` and `tb/` hold the change
exactly as release 1.2's patch made it, and `tb/` equals the locked
bench. The patch, the changed top's configuration and the metal-only
stage have left the tree. The layouts are built again from this RTL, and
the figures below remain release 1.2's until release 1.3's runs replace
them.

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
come from the whole run tile-signoff-7 (layout tile-route-9), top figures
from top-eco-signoff-3 (layout top-eco-5, the change on top-route-34),
and unit figures from own-checks-15 on both, all within make-signoff-7 on
a clean clone of commit ad65817.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup, SS, 5% OCV, 30 ps, func | slack >= 0 | tile +75.3 ps, top +15.7 ps, flat +26.4 ps | sign-off, own-checks-15 |
| Hold, every corner, both modes | slack >= 0 | tile +6.9 ps (FF), top +3.1 ps (FF, both modes), flat +6.0 ps (FF, shift) | sign-off, own-checks-15 |
| Group of 16 rows, first read to last write | <= 27 cycles | 24 to 25 | bench, both runs |
| Beat gaps at full rate | 0 | 0 | bench |
| Byte latency, read to write | <= 10 cycles | 10 worst | bench, every run |
| Insertion inside a tile | <= 350 ps | 229.3 ps (late, SS); mean 204.2 ps | own-checks-15 |
| Root to register, core_clk / csr_clk | <= 600 / 710 ps | 512.3 / 548.7 ps | own-checks-15 |
| Tile clock pins apart (plan) | 10 ps | 1.4 ps SS, 1.1 ps FF, at 262.6 to 264.0 ps (plan 240) | own-checks-15, top-route-34 |
| Skew within a tile / across the unit | <= 80 / 100 ps | 14.2 / 15.8 ps | own-checks-15 |
| SLVT share | <= 28% of cells | tile 0.5% (101 of 21,933), top 11.8% (4,587 of 38,874), unit 2.5% (5,395 of 214,338) | own-checks-15 |
| Tile utilization | 52% | 51.8% at floorplan, 56.3% final, spares counted (sign-off: 56.6%) | tile-route-9, tile-signoff-7 |
| Channels between tiles | <= 12 um | 10.15 um | outline unchanged since top-route-8 |
| Static IR drop at 1.25x virus power | 0.625% tile, 2.375% top | tile VDD 0.435%, VSS 0.331%; top VDD 1.690%, VSS 1.861% | sign-off, tile-ir-5, top-ir-10 |
| Virus power (TT) | | tile 9.63 mW compress; unit 97.7 mW under expand, as the top's check counts it | sign-off |
| DRC, LVS | no marker beyond a stock block's | clean at both levels | sign-off |
| Router DRC | zero | 0 at both levels | tile-route-9, top-eco-5 |
| Global-route overflow, end of the first route / of the stage | zero | tile 0 / 0 tracks; top 0 / 0 tracks | tile-route-9, top-route-34 |
| Spare cells within 25 um of every register, each kind | <= 25 um | tile 13.9 um, top 23.6 um (worst kind), islands as placed; after the change, top 51.8 um from the ERR register to the nearest unused OAI21 (not judged) | own-checks-15 |
| Metal-only change against release 1.1 | no instance added, removed, moved or re-mastered; V4 and above as released | 0 cells added, removed, resized or moved; 32 nets rerouted; frozen check 20 of 20 | top-eco-signoff-3 |
| Coverage, lines and branches | >= 90% | 100% at both levels | sign-off |
| Mutants caught, all / control | >= 85% / 70% | tile 30 of 30 / 19 of 20; top 28 of 30 / 20 of 20 on the patched RTL (survivors 4, 26 and 95 proved invisible at the ports) | sign-off, doc/verification.rst |
| Hold buffers, tile / top | | 722 / 3,926 (4,884 / 17,395 in the first pass) | tile-route-9, top-route-34 |
| Cells, tile (plan 26,000) | estimate | 18,305 synthesized, 21,555 final with 378 spare cells besides | tile sign-off, tile-route-9 |
| Cells, top (plan 12,000) | estimate | 8,190 synthesized from the patched RTL, 38,010 final with 864 spare cells besides, 14 of them in use | top-eco-signoff-3, top-eco-5 |
| Cells, unit (plan about 220,000) | estimate | 210,450 final, 214,338 with the spares | own-checks-15 |
| Outline | goal on die area | tile 135.0 x 54.0 um (7,290 um2, goal 7,300); unit 582.768 x 178.2 um (103,849 um2, goal 103,900), strip 61.56 um | sign-off |

The tile is smaller than planned at every staging depth, so
`STAGE_DEPTH` is 8, the depth nearest the plan. The top holds 29,547
buffers (top-route-34): 4,096 taps and the trunk repeaters of the
`spine_data` trees, which carry the 1,024-bit row to all eight tiles,
4,132 buffers of timing repair, 3,926 hold buffers, the port buffers
and the clock trees; that is why it comes to three times its planned
cells. How hold came down from about 56,000 buffers to
about 10,000 is in [runs/hold_closure.rst](runs/hold_closure.rst), how
the top's global routing came to zero overflow in
[runs/top_global_route.rst](runs/top_global_route.rst) and again with the
spares in [runs/top_spine_lines.rst](runs/top_spine_lines.rst), and what
the spare cells changed in [runs/spare_cells.rst](runs/spare_cells.rst).

IR maps at 1.25 times virus power, coloured from no drop (blue) to the
level's limit (red), drawn from the IR checks of tile-signoff-7 and
top-eco-signoff-3 (tile-ir-5, top-ir-10; the tile's maps are byte for
byte release 1.1's, and the top's worst drops are the same). Drawn again
from the release runs, all four are byte for byte the same:

| Map | Worst drop at 1.25x | Limit |
|---|---|---|
| [tile VDD](doc/images/vce_tile_ir_VDD.png) | 0.435% (3.04 mV) | 0.625% |
| [tile VSS](doc/images/vce_tile_ir_VSS.png) | 0.331% (2.31 mV) | 0.625% |
| [top VDD](doc/images/vce_top_ir_VDD.png) | 1.690% (11.83 mV) | 2.375% |
| [top VSS](doc/images/vce_top_ir_VSS.png) | 1.861% (13.02 mV) | 2.375% |

## Closed and open

Closed: specification, interface and design review; reference model and
self-checking bench with coverage and mutants, every survivor killed or
proved invisible at the ports; RTL of both levels, frozen; constraints of
both modes; synthesis, floorplan, power grid, scan, placement, clock
trees, routing, the extracted-layout stage and GDS of both levels; spare
cells in both levels with their distance check; global routing with no
track over at both levels; the STATUS error change request (in release
1.2 a patch and a metal-only change on release 1.1's top with its frozen
check, and now in `rtl/` and `tb/`); whole sign-off of the tile and of
release 1.2's changed top; the project's own scan shift (36 chains), four-state reset, clock,
SLVT, flat-timing and spare-distance checks; IR maps of both levels;
`make signoff`, the hand-off views (`make handoff`), releases 1.0, 1.1
and 1.2.

Open, and noticed:

- Release 1.3: the layouts of both levels are not yet built again from
  the RTL with the change, and the power recovery has not started.

- The top's spare cells are 10.5% of its synthesized cells, not about
  2%: its control registers are scattered over the western strip, the
  bands and the channels, and an island within 25 um of each takes 48
  islands.
- After the change, the ERR register (island 23's flop, at the strip's
  north-west corner) has no unused spare flop, inverter, buffer, NAND2,
  AOI22, OAI21, XOR2 or XNOR2 within 25 um: the nearest unused OAI21 is
  51.8 um away, the others 33.4 to 34.4 um (own-checks-15). The 25 um
  reach is judged for the islands as placed; islands 01 and 23 have 15
  and 7 spare cells left.
- The sign-off command's mutant draws of the changed configuration put
  no mutant on the new logic. Five faults planted by hand in copies of
  the patched slave each failed the bench's `axi` run, but those copies
  are not kept, so no committed check shows the bench catching a fault
  in the new logic (doc/verification.rst, section 6).
- Built with Verilator, the bench's counter history keeps only the core
  resets when a counting counter write comes before a later core reset
  in the same run; no run has such a write, and the four-state simulator
  passes it. The cause was not traced. The bench is locked for release
  1.3.
- The top's worst hold slack at sign-off is +3.1 ps (FF, both modes,
  from `u_tile_7/up_data[75]` into the spine's source register
  `u_spine.g_source[7].chunk[75]`), and the unit's in flat timing +6.0 ps
  (shift, FF, from `rd_data_valid[7]` into `u_start.data_queued[7][4]`;
  own-checks-15; +6.1 ps in release 1.1). Sign-off's extraction takes such paths from the tiles
  into the spine about 10 ps slower than the layout's own, so the flow
  repairs hold into the spine's registers with 12 ps of margin and 8 ps
  elsewhere; a margin of 12 ps everywhere cost 3.6 ps of setup at an
  input ([runs/top_spine_lines.rst](runs/top_spine_lines.rst), section 5).
- The top's global routing is clean at the flow's placer seed; another
  draw (seed 3) packed the spine's data registers by one tile row and
  ended 209 tracks over. A change that moves the top's placement must be
  judged at global routing again
  ([runs/top_spine_lines.rst](runs/top_spine_lines.rst), section 6).
- The `spine_data` trees are drawn by the flow's own script after
  placement; later repairs may buffer their trunks and size their taps, but
  a change to the tile's pin order or to the strip would need the script's
  rules (one column of pins per tile column) to hold again.
- The sign-off IR check draws each tile's current at the middle of its
  supply pins; an M7 pair over each tile column's middle serves that
  model more than the real tile.
- The tile clock pins are reached 22.6 to 24.0 ps later than the plan's
  240 ps (top-route-34); the port-to-register caps hold.
- Mutants 4 and 26 of the top's draw and 95 of the tile's survive the
  bench and are proved invisible at the ports by formal proofs run
  outside make; the proof of 4 and 95 assumes the specification's spine
  rules, which only the bench shows the top to keep. The bench checks
  write-stall latency against the interface's bound, which is far looser
  than the design's two cycles.
- The sign-off command's RTL check of the earlier tops' final netlists
  rested on 20,000 random cycles, not a proof, for 2 of their 19,818
  compare points (`u_pointer.row_offset[54]` and `[55]`; noted by
  top-signoff-4 and top-signoff-5); top-signoff-7 and top-eco-signoff-3
  noted none.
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
| `make own-checks`, `make own-faults` | scan shift, reset check, clocks, flat timing and spare distance on the tile and the top, and their planted faults |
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
