===========================================================
flow-ci-1 to -5: tile through global placement, with checks
===========================================================

Every landing runs the tile from synthesis through global placement and then
checks the placed database in a session of its own. The check reads the
functional constraints with every object query counted, and fails on a query
that returns nothing, on an unconstrained endpoint, on a block that is not
fixed, lies outside the core, is turned or overlaps another, on a supply pin
without a net, and on a supply net whose grid is not joined. A report line
that it does not understand also fails it.

The first run (flow-ci-1) failed on two counts. The four ``scan_out``
buffers that the chain stitch adds had no supply net, because they were made
after the supplies were connected. The stitch now connects them. The grid
check also failed, on the supply pins of cells that global placement leaves
off their rows. The grid is now judged as at the floorplan, and the cells'
supply pins by the netlist.

.. code-block:: text

   check constraint_matches       pass 0 queries found nothing
   check unconstrained_endpoint   pass 0 endpoints
   check macro_placement          pass 0 macros, 0 faults
   check supply_pins              pass 0 supply pins without a net
   check supply_grid_VDD          pass joined
   check supply_grid_VSS          pass joined
   check supply_nets              pass 2 supply nets
   result pass 0 checks failed

Each check was seen to fail on a bad input. Constraints with one output delay
removed and a false path to a port that does not exist failed two checks
(flow-ci-2). A copy of the top's globally placed database with tile 1 moved
onto tile 0 and the VDD vias removed failed the block and grid checks
(flow-ci-3). Both databases predate the stitch fix, so the supply pin check
failed on them as well. The first version of the endpoint check also failed
on the top, on a line of the top's report that it did not parse.

The runs are compared in the table below.

.. list-table:: Landing checks
   :header-rows: 1

   * - Run
     - Input
     - Failed checks
     - Time from a clean build (s)
   * - flow-ci-1
     - tile, first check
     - supply pins, VDD grid, VSS grid
     - 19.6
   * - flow-ci-2
     - tile, bad constraints
     - constraint matches, unconstrained endpoint, supply pins
     - not timed
   * - flow-ci-3
     - top, moved tile and cut vias
     - macro placement, supply pins, VDD grid
     - not timed
   * - flow-ci-4
     - tile, depth 4 RTL
     - none
     - 18.5
   * - flow-ci-5
     - tile, depth 8 RTL
     - none
     - 17.4

Not covered: the equivalence of the placed netlist, which the landing runs
separately, and the top, whose flow the landing does not run.
