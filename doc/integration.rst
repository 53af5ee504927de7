==========================================================
Ammannia-VCE vector compress/expand unit: integration notes
==========================================================

1. Placement in the core
========================

The unit is a hard macro of about 580 x 175 um (the measured outline is
in the README) with eight lane tiles in two rows about a central spine
strip. Each lane's register bank abuts the tile that serves it. Banks of
lanes 0 to 3 sit below the south row and banks of lanes 4 to 7 above
the north row, facing the tiles' bank edges. Micro-op, register, clock,
reset and test ports are on the west edge of the strip.

2. Connections
==============

2.1 Register banks
------------------

Each bank drives its lane's data and mask streams separately. For every
micro-op a bank sends one data beat and one mask beat per row of the
group, in row order, and in expand the data beats are the packed source
rows 0 to ``R - 1`` whatever the mask holds. The unit discards the
packed rows it does not need. The streams of one lane, and those of
different lanes, need not be aligned, but the unit reaches one row per
cycle only while every lane offers both beats in every cycle.

A bank applies each write to the row named by ``wr_row`` of the
register group that the micro-op writes, under ``wr_be``. The write
carrying ``wr_last`` ends the lane's part of the micro-op, and the next
write belongs to the next micro-op. Writes of one lane to one row never
overlap, so a bank may apply them in any order.

2.2 Vector issue
----------------

Vector issue sends each micro-op with its element width and row count,
and programs the banks' read and write register groups for it. The mode
comes from CTRL.MODE, so a change of mode between two micro-ops is a
CTRL write that completes before the second micro-op is offered.
``uop_done`` pulses once for each micro-op, in order.

2.3 Clocks and resets
---------------------

csr_clk must be derived from core_clk with its rising edge on every
second core_clk rising edge, and both must reach the unit balanced to
each other. The unit's clock insertion from port to register is at most
600 ps on core_clk and 710 ps on csr_clk, which the clocks of the banks
must match within the unit's port budgets. Both resets may be asserted
and released at any time, in either order (interface, section 4.2).

2.4 Test
--------

The 36 scan chains shift on test_clk at up to 100 MHz with
``test_mode`` and ``scan_en`` high. ``test_mode`` must stay static in
functional use.

3. Port budgets
===============

The budgets below count from the mean clock arrival at the unit's
registers, with a minimum delay of 0 on every port. The unit's side is
met at the slow corner with 5% derates and 30 ps of setup uncertainty.

.. list-table:: Port budgets of the unit
   :header-rows: 1
   :widths: 30 15 20 35

   * - Ports
     - Clock
     - Outside the unit
     - Driver and load assumed
   * - ``rd_*``, ``wr_*``
     - core_clk
     - 450 ps in and out
     - BUFx2_ASAP7_75t_L, 4 fF
   * - ``uop_*``
     - core_clk
     - 550 ps in and out
     - BUFx2_ASAP7_75t_L, 10 fF
   * - ``s_axil_*``
     - csr_clk
     - 1,000 ps in and out
     - BUFx2_ASAP7_75t_L, 10 fF

4. Power
========

Supply enters from bumps on a 50 um array over the whole unit,
alternating VDD and VSS, landing on the unit's M9 straps. M8 and M9
carry only power. The unit's static IR drop, measured from the bumps,
is reported in the README with the power virus it was measured at.

5. Views
========

The hand-off views of both levels are GDS, LEF, Liberty for the slow,
typical and fast corners, the netlist, SPEF and the SDC of each mode.
``make handoff`` builds them from the routed databases into
``build/handoff/vce_tile`` and ``build/handoff/vce_top``, each with a
``SHA256SUMS`` list:

.. list-table:: Hand-off files of one level (``vce_top`` shown)
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``vce_top.gds``
     - Layout, the tiles merged in
   * - ``vce_top.lef``
     - Abstract: outline, pins and obstructions
   * - ``vce_top_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing models, each written in a session with that corner alone and
       from constraints without ``set_driving_cell``, so that no driver is
       counted into the arcs
   * - ``vce_top.v``
     - Routed netlist, physical-only cells left out
   * - ``vce_top.spef``
     - Parasitics extracted from the routed wires; one set of extraction
       rules serves every corner
   * - ``vce_top.func.sdc``, ``vce_top.shift.sdc``
     - The unit's constraints of each mode. They source the sign-off
       command's SDC helper (``at_mean_arrival``) from its installed place,
       which the integrator needs too.

The unit's timing models carry the scan ports with ``scan_en`` left free,
as in the layout, so that they serve both modes.
