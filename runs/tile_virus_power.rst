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

Compress is the worse by 1.2%, so it stays the power workload of the
tile.

top-power-1: the top under both viruses
=======================================

The sign-off command's power check ran alone on the final top of
top-route-16 (flow of commit 8a4db16), once with the compress virus (in
the IR run top-ir-4) and once with a copy of the top's configuration whose
only change was the expand virus. The tiles count in both with their own
run's power (9.841 mW each, compress). The top's own cells are the sum of
the other instances in the check's ``power/instances.tsv``.

.. list-table:: Top power by virus (TT)
   :header-rows: 1

   * - Virus
     - Top's own cells (mW)
     - As the check counts it, tiles at 9.841 mW (mW)
     - Unit, each tile at its own virus (mW)
   * - compress
     - 25.04
     - 103.76
     - 103.8
   * - expand
     - 27.29
     - 106.01
     - 105.1

In expand the top also moves the source window and its register every
row, so its own cells draw 9% more. Expand is the worse virus for the
top and for the unit, by 1.2%, and is the top's power workload from
commit 3bdde76 on; the tile's stays compress.
