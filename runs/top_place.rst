First placement of the top
==========================

The top was synthesized with the partitions as black boxes, timed by their slow view from the placed partition, and placed with the four partitions along the south edge and the eight slab banks above them.

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - top's own cells after synthesis
     - 12,653 (4,048 registers, 36 clock gates)
   * - cells after placement
     - 19,862, mostly the reset and ``scan_en`` buffer trees
   * - die
     - 4,338.72 x 2,903.04 um (12.60 mm2)
   * - core utilization with the macros
     - 62.5%
   * - worst setup slack, func, slow corner
     - +0.163 ns, TNS 0
   * - worst hold slack, ideal clocks
     - -0.056 ns at SRAM data inputs, not yet repaired
   * - scan
     - eight chains of 499 top flops (498 in the last), each continued into its partition chain

The worst path runs from the slab's queue count to the plane input's queue count through the bank arbitration, 22 cells deep.
The next is the core reset's buffer chain from the synchronizer to partition 3's ``rst_n``, +0.262 ns.

What failed on the way
----------------------

- Placement regions for the stream, sequencing and drain logic made the placer pile their cells on the region edges, and the pixel port missed by 1.5 to 6.9 ns.
  Only the west region for the register port, TAP and clock and reset logic remains.
- Stream pins spread along the whole north edge put ``plane_valid`` and ``pix_tready`` over millimetres of wire, -2.5 ns.
  Each stream is now a compact group at a 10 um pitch, the plane stream just west of the middle and the pixel stream just east of it.
- The slab's memory-test controller in the west region left 0.046 ns on its compare tree across the eight banks, so it stays with the banks.
- The core reset synchronizer in the west region missed partition 3's reset by 0.283 ns, so it is placed freely among its loads.
- The TAP reset missed recovery at the falling-edge ``tap_tdo`` register by 1.79 ns in shift mode at half a period, and is now bounded as an asynchronous input in that mode too.
- Without timing-driven placement the worst slack was -2.58 ns.

Open
----

The partition views carry no clock insertion delay until they are written from the partition's routed database.
No clock tree, routing or IR drop of the top has run yet.
