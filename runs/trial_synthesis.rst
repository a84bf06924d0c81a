Trial synthesis and the choice of SAMPLES
=========================================

The partition was synthesized from the full RTL at each allowed value of ``SAMPLES``, with the slow corner's Liberty, scan-ready flops and every register kept by name.
The plan expects 16,000 cells a partition.

.. list-table::
   :header-rows: 1

   * - SAMPLES
     - Cells
     - Registers
     - Cell area (um2, with both ray banks)
     - Estimated slack (ns)
   * - 1
     - 13,150
     - 3,289
     - 780,703
     - +0.10
   * - 2
     - 18,254
     - 3,898
     - 853,316
     - +0.11
   * - 3
     - 23,414
     - 4,587
     - 931,259
     - +0.17

Two samples a step come nearest the plan's 16,000 (14% over, against 18% under with one), so ``SAMPLES`` stays at its default of 2.
The cell count includes the two SRAMs and the three clock gates.
About 1,150 registers carry colour, opacity and position through the 18 stages between the ray-state read and the write, and about 1,100 hold the slab windows and response buffers.
Keeping every register by name, which the equivalence and RTL checks need, costs about 5%.

The estimated slack is synthesis's own figure with ideal clocks and fan-out wires.
The latest path at ``SAMPLES`` = 1 runs from the sampler's line-pair register to a ray bank's write enable through the stall logic, so the SRAM enables deserve a look after the clock tree.
At 2 it ends in the sampler's position adder, and at 3 in the blender's colour multiply.
