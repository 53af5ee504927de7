==============================================================
scan-shift-1, own-checks-1 to -3: the project's own checks
==============================================================

The project's own checks measure what the sign-off command leaves out: a
scan shift through every chain, a four-state reset check, the clock
insertion, skew and SLVT share, and flat timing across the hierarchy. The
tile was its final database (``6_final.odb``) in every run. Until the top
had a final database, the runs took ``OWN_STAGE = latest``, and the
routed-stage targets stopped with "no routed database of vce_top".

1. Scan shift on the first clock tree of the top
================================================

Scan-shift-1 ran on the top's first clock-tree database (``4_cts.odb``)
with the routed tile. The top's own four chains shifted, but all 32 chains
through the tiles stayed unknown at their far ends:

.. code-block:: text

   chain  0  length    -1  expected  1451  inverts 1  bits  256  mismatches  256  FAIL
   chain 32  length   685  expected   685  inverts 1  bits  256  mismatches    0  pass
   scan shift: 36 chains, 32 failed, 1723 cycles at 100 MHz

The tiles' clock pins hung on the fishbone trunk, whose root buffer was
driven from the ``core_clk`` port ahead of the test clock multiplexer
(``clkbuf_0_core_clk`` takes ``core_clk`` itself). In shift mode
``core_clk`` is stopped, so no tile register saw ``test_clk``. The same
netlist passed all 36 chains when the testbench drove ``core_clk`` from
the test clock, which confirmed the cause. The clock tree was rebuilt from
a source buffer behind each multiplexer, and every later database passed.

2. Results on the routed and final top
======================================

Own-checks-1 ran on the top's routed database (``5_route.odb``, before the
final stage) and own-checks-2 on its final database (``6_final.odb``), both
with the routed tile. Own-checks-2 ran with ``OWN_STAGE = routed``, the
default. The figures are given in the table below. Times are at the slow
corner. Insertion is checked on the late arrival with the constraints' 5%
derate, and skew on the middle of the early and late arrivals.

.. list-table:: Own checks on the routed tile and top
   :header-rows: 1
   :widths: 40 16 16 12 16

   * - Figure
     - own-checks-1
     - own-checks-2
     - Limit
     - Result
   * - Scan chains of the tile, shifted and compared
     - 4 of 4
     - 4 of 4
     - all
     - pass
   * - Scan chains of the unit, shifted and compared
     - 36 of 36
     - 36 of 36
     - all
     - pass
   * - Control outputs unknown from the refusal edge, RTL and netlists
     - 0 of 13
     - 0 of 13
     - 0
     - pass
   * - Insertion inside the tile, clk pin to register
     - 224.6 ps
     - 224.6 ps
     - 350 ps
     - pass
   * - Skew within the tile
     - 17.5 ps
     - 17.5 ps
     - 80 ps
     - pass
   * - core_clk port to register, through the hierarchy
     - 502.5 ps
     - 481.5 ps
     - 600 ps
     - pass
   * - csr_clk port to register
     - 501.1 ps
     - 484.2 ps
     - 710 ps
     - pass
   * - Skew across the unit (core_clk)
     - 32.9 ps
     - 55.3 ps
     - 100 ps
     - pass
   * - SLVT share of the top
     - 17.0%
     - 23.6%
     - 28%
     - pass
   * - SLVT share of the unit (tile 0.9%)
     - 3.6%
     - 5.5%
     - 28%
     - pass
   * - Flat setup, worst of both modes and corners
     - +2.6 ps
     - +0.7 ps
     - 0
     - pass
   * - Flat hold, worst of both modes and corners
     - -19.7 ps
     - -20.5 ps
     - 0
     - FAIL

The tile's mean insertion is 199.0 ps, 101 ps below the plan's 300 ps. In
the final top the tile clock pins are reached at 236.3 to 240.3 ps, within
4.0 ps of each other, against the plan's 240 ps and 10 ps. Neither is a
limit. The final top holds 5,278 more SLVT cells than the routed database
of own-checks-1, which brings its share to 23.6%, 4.4 points under the
limit.

3. Flat hold misses
===================

Flat timing reads the top's netlist and the tile's eight times, each copy
with its extracted parasitics. Its worst paths on the final top are given
in the table below.

.. list-table:: Flat timing of own-checks-2, worst slack (ps)
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Setup across a tile edge
     - Hold
     - Hold across a tile edge
   * - func, slow
     - +0.7
     - +0.7
     - -20.0
     - +20.9
   * - func, fast
     - +210.7
     - +255.7
     - -4.1
     - -4.1
   * - shift, slow
     - +952.2
     - +4,506.0
     - -20.5
     - +20.3
   * - shift, fast
     - +974.0
     - +4,705.4
     - -4.3
     - -4.3

Two kinds of path miss hold, in both runs:

.. code-block:: text

   hold  all       slack    -20.0 ps  FAIL u_counters.ops_count[10]$_DFFE_PP_/QN -> u_csr.s_axil_rdata[10]$_DFF_P_/D
   hold  boundary  slack     -4.1 ps  FAIL rd_data[400] -> u_tile_3/u_read.g_source[1].entry[16]$_DFF_P_/D

The first, at the slow corner, is inside the top. The counter registers
launch on the core_clk tree (early arrival 358.2 ps), while the read-data
registers of the AXI4-Lite port sit behind the read clock gate, at the end
of the csr_clk root's pad buffers, and capture at a late arrival of 475.2
ps. The second, at the fast corner, enters at a bank port with its 0 ps
minimum input delay, counted from the unit's mean clock arrival, and ends at
a staging entry behind a clock gate inside tile 3, whose branch is among the
latest of the tile. Only flat timing shows this path, because the tile is
timed alone against its own mean arrival. In own-checks-1 the same kind of
path, from ``rd_data[934]`` into tile 7, missed by 15.5 ps.

4. A later final top
====================

Own-checks-3 ran on the next final database of the top, from a later layout
run, with the same tile. Every check but flat
timing passed, and two figures moved close to their limits:

.. code-block:: text

   skew across the unit                   93.8  limit  100.0  pass core_clk registers 387.6 to 481.4 ps
   SLVT share of the top (%)              25.4  limit   28.0  pass 12278 of 48357 cells
   setup all       slack    -23.1 ps  FAIL uop_valid -> u_sequencer.outstanding[4]$_DFF_P_/D
   setup boundary  slack    -18.7 ps  FAIL u_tile_0/u_pack.up_count[0]$_DFF_P_/QN -> u_pointer.row_offset[54]$_DFF_P_/D
   hold  all       slack     -2.2 ps  FAIL s_axil_wstrb[0] -> u_csr.ctrl_mode$_DFFE_PP_/D

The tile clock pins are reached at up to 274.6 ps, 35 ps later than in
own-checks-2, while the top's own registers arrive 4 ps earlier. The tiles'
registers are therefore up to 94 ps behind the top's, which takes setup
time from paths out of the tiles and gives it to paths into them. Setup
misses at the slow corner in functional mode (TNS -93.4 ps), on the
micro-op input and on the tile counts into the pointer, and both hold
misses of own-checks-2 are gone.

5. Planted faults
=================

Each check was seen to fail on a planted fault, and for the planted reason,
on the databases of own-checks-2:

.. list-table:: Planted faults
   :header-rows: 1
   :widths: 22 44 34

   * - Target
     - Fault
     - Result
   * - ``scan-shift-fault``
     - Scan enable of one tile flop tied low in the netlist
     - chain 1 FAIL, 1 of 4 chains failed
   * - ``reset-xcheck-fault``
     - ``s_axil_bvalid`` not reset, in a copy of the RTL
     - ``s_axil_bvalid`` unknown in 24 of 57 checks, 1 of 13 outputs failed
   * - ``clock-check-fault``
     - Six delay cells on the clock of one tile register
     - skew within the tile 347.9 ps, FAIL
   * - ``flat-timing-fault``
     - ``spine_valid`` of ``u_tile_0`` behind 12 delay cells in the top
     - setup across a tile edge -570.6 ps, FAIL

6. Not run or not checked
=========================

- Insertion and skew at the fast corner. The limits are checked at SS only.
- A through-hierarchy insertion measured flat. The clock check adds the
  tile's own insertion, timed with its constraints' driving cell on
  ``clk``, to each tile pin's arrival in the top.
- Timed simulation. The scan shift and the netlist reset check run at zero
  delay, without SDF.
- A transfer in the first cycle after a reset. The reset check holds every
  data input unknown and every valid low once its domain leaves reset, so it
  also shows that no control output depends on data while its valid is low.
  The testbench covers the transfers.

7. Own-checks-4 on the signed-off tile and the final top
========================================================

Own-checks-4 ran on the final databases that the tile's passing sign-off
run and the top's sign-off run read (commit bfc6637). Every scan chain
shifts (4 in the tile, 36 through the unit), and no control output is
unknown after either reset, on the RTL and on the netlists. The other
figures are given in the table below.

.. list-table:: Own-checks-4
   :header-rows: 1
   :widths: 46 18 14 22

   * - Figure
     - Measured
     - Limit
     - Result
   * - Tile insertion from its clk pin (late, SS)
     - 219.8 ps
     - 350 ps
     - pass
   * - Skew within the tile
     - 10.9 ps
     - 80 ps
     - pass
   * - Skew across the unit (core_clk registers 404.5 to 444.1 ps)
     - 39.6 ps
     - 100 ps
     - pass
   * - SLVT share of the tile, the top and the unit
     - 0.8%, 28.6%, 5.6%
     - 28%
     - the top alone misses
   * - Flat setup, func at SS
     - +40.0 ps
     - 0
     - pass
   * - Flat hold, func and shift at SS
     - -12.3 ps, -13.5 ps
     - 0
     - miss

.. code-block:: text

   hold  all       slack    -12.3 ps  FAIL u_counters.holds_count[1]$_DFFE_PP_/QN -> u_csr.s_axil_rdata[1]$_DFF_P_/D
   hold  boundary  slack     13.2 ps  pass rd_data[694] -> u_tile_5/u_read.g_source[5].entry[54]$_DFF_P_/D
   skew across the unit                   39.6  limit  100.0  pass core_clk registers 404.5 to 444.1 ps
   SLVT share of the top (%)              28.6  limit   28.0  FAIL 12291 of 43010 cells

The hold miss lies inside the top, on the core_clk to csr_clk read path of
the counters, and paths across the tile edges meet hold by 8.6 ps or more.
The top's own sign-off run read +4.0 ps there with the sign-off command's
parasitics; this check uses its own extraction. Both misses stand in
signoff/pending.
