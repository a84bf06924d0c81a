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

Release run
-----------

In run release-2 (commit 894ae71) ``make signoff`` ran every project check on the release layouts, and all passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - scan shift
     - 2 chains of 1,949 flops in the partition, 8 chains of 2,448 flops (2,447 in chain 7) at the top
   * - four-state run after reset, RTL and top netlist
     - no control output unknown over 800 core cycles after the resets
   * - flat timing, func
     - slow: setup +0.008 ns, hold +0.238 ns; fast: setup +3.009 ns, hold +0.043 ns
   * - flat timing, shift
     - slow: setup +8.166 ns, hold +0.230 ns; fast: setup +9.255 ns, hold 0.000 ns
   * - outlines
     - partition core 1,093.44 x 1,640.52 um at 2:3, top channels 39.84 um
   * - virus ranking
     - the virus first in power, 0.9% behind the first in weighted switching activity
   * - IR figure through both levels
     - 11.61 mV on VSS and 11.39 mV on VDD at 1.25 times virus power, limit 24 mV
   * - worst-path tables
     - every level's slacks equal to sign-off's within 1 ps

``make check-faults`` in the same clone saw all ten damaged inputs rejected for the expected reason, five of them new: a partition's pins 50 mV low and a cut line for the IR figure, a shifted slack and a cut line for the worst-path tables, and a late input for the hand-off's read-back.

Flat timing has little in hand: its worst setup path is 24 cells in the plane input, and its worst hold path runs from ``reg_wdata[19]`` in the shift mode, where sign-off reads +0.216 and +0.066 ns.
