First placement of the partition
================================

The partition was floorplanned at the plan's 1,040 x 1,560 um core (1,040.16 x 1,561.14 um after snapping to the rows), with both ray banks against the west edge and every port on the north edge.
Synthesis gave 18,254 cells, which fill 52.5% of the core together with the macros.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Utilization
   * - detailed placement
     - +0.430
     - 0
     - -0.681 (ideal clocks)
     - 57.1%
   * - clock tree, hold repaired (slow and fast)
     - +0.341
     - 0
     - +0.100
     - 

The worst placed path is ``scan_en`` into the scan-enable pins, since the functional mode no longer fixes ``scan_en`` and the flow times and repairs the scan paths too.
The worst register-to-register path runs from the ray-state read register into the sampler's position adder, about 32 cells deep, with +0.82 ns.
All hold misses before the tree were at the SRAM inputs, and the tree step repaired them with 507 buffers.

What failed on the way
----------------------

- A partial placement blockage meant to keep the ray-state channel for hold buffers was treated as a hard one by the legalizer, which pushed every cell out of the channel.
  The path from a ray bank's output to its read register then missed by 1.37 ns.
  The read registers are now placed beside their SRAM output pins before global placement, and the blockage is gone.
- Metal1 rails and Metal5 straps both run east to west, so Metal5 straps over the logic made no connection to the rails.
  The rails now join the TopMetal1 straps directly, and Metal5 straps run only over the ray banks, across their Metal4 supply pins.
- The clock tree builder spent 730 ps of skew on timing.
  The tree is now bounded at 300 ps.

Not run
-------

Routing, extraction, IR drop and sign-off's full run were not part of this pass.
