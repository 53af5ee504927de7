==================================================
tile-power-1: power virus in compress and expand
==================================================

The power workload is the worse of the two virus runs. The tile's passing
sign-off run measured the compress virus, and tile-power-1 ran the sign-off
command's power and IR checks on the same routed tile with the expand virus
(a copy of the tile's configuration with only the workload changed).

.. code-block:: text

   PASS  ir           2 of 2 items passed, 593 s
   figures: power_mw=9.7216

The results are given in the table below, at the typical corner.

.. list-table:: Tile power by virus
   :header-rows: 1

   * - Virus
     - Power (mW)
     - Energy over the window (nJ)
     - Static drop at 1.0x
   * - compress
     - 9.84
     - 4.90
     - 0.392%
   * - expand
     - 9.72
     - 4.88
     - 0.392%

Compress is the worse by 1.2%, so it stays the power workload of both
levels. The top was measured with the compress virus only.
