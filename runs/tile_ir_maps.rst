==========================================
tile-ir-1: tile IR maps at 1.25x power
==========================================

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
cells sit under those rows was not traced. The top's map is not
drawn, because its IR check did not run (signoff/pending).
