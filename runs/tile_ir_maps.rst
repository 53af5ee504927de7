====================================================
tile-ir-1, top-ir-5: IR maps of both levels at 1.25x
====================================================

The maps are drawn by ``make ir-maps`` from the pin voltages of the IR check
in the tile's passing sign-off run (compress virus, typical corner, 0.7 V,
fed over the tile's M6 pins). Static drop is linear in current, so each pin's
drop is drawn at 1.25 times the analysed value. The colours run from blue at
no drop to red at the tile's limit of 0.625% (its 0.5% share at 1.0x).

.. code-block:: text

   VDD  worst drop at 1.25x    3.429 mV   0.490%  limit  0.625%  within
   VSS  worst drop at 1.25x    2.757 mV   0.394%  limit  0.625%  within

The maps are doc/images/vce_tile_ir_VDD.png and doc/images/vce_tile_ir_VSS.png.
On VDD the highest drops lie along rows near the south edge at its east
end; the rows under the network along the north edge stay lower. Which
cells sit under those rows was not traced. The tile's sign-off run of
commit 3e66c57 gave the same figures on the same layout.

The top's maps (top-ir-5) come the same way from the IR check of the
top's whole sign-off run of commit 3bdde76 (expand virus, 106.0 mW as the
check counts it, fed at one point a bump on the M9 straps), at 1.25 times
the analysed drop, against the top's limit of 2.375% (its 1.9% share at
1.0x):

.. code-block:: text

   VDD  worst drop at 1.25x   12.206 mV   1.744%  limit  2.375%  within
   VSS  worst drop at 1.25x   13.894 mV   1.985%  limit  2.375%  within

The maps are doc/images/vce_top_ir_VDD.png and doc/images/vce_top_ir_VSS.png.
The check gives each tile one point in the top's grid, so the tiles show
black on the map but for that point. The worst VDD drop (9.8 mV at 1.0x)
lies in the south band of rows, at x = 348 um, where clock and port
buffers of the bank ports sit. The worst VSS drop (11.1 mV) lies at the
middle of tiles 1 and 5: in that column the extra M7 pair's VSS strap
would have stood 0.08 um from a regular VDD strap, so the grid builder
left it out, and the tiles' VSS current there runs 2.2 um along their
pins to the regular strap.
