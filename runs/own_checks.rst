Project checks on the signed-off layouts
========================================

The checks that sign-off does not make were run on the final layouts of top-signoff-2 and compositor-signoff-3, each with the parasitics that sign-off extracted.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift, partition
     - 2 chains of 1,949 flops, the pattern out after exactly the chain length
   * - scan shift, top with the partitions inside
     - 8 chains of 2,448 flops (2,447 in chain 7)
   * - four-state run after reset, RTL and top netlist
     - no control output unknown over 800 core cycles after the resets
   * - flat timing, func
     - slow: setup +0.707 ns, hold +0.328 ns; fast: setup +3.111 ns, hold +0.093 ns
   * - flat timing, shift
     - slow: setup +8.440 ns, hold +0.296 ns; fast: setup +9.357 ns, hold +0.093 ns
   * - partition outline
     - 52.8% utilization with the macros, core 1,093.44 x 1,640.52 um, height over width 1.500
   * - top channels
     - 39.84 um between each pair of partitions, all four in one row

``make check-faults`` ran each check on a damaged input and saw it fail for the expected reason: two chain bits swapped and a scan enable tied low, the pixel drain's reset left open in a copy of the RTL, one partition net stretched to 500 times its resistance, and a partition moved 60 um.
Before the chains were made to end on a flop with a live reset, the four-state run of the top netlist failed on ``scan_out[1,3,5,7]``.

Weaknesses: the scan simulation runs with zero delay, so it shows connectivity and enables and not shift timing, and the four-state run holds every input idle after the resets.
