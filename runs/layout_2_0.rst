Layout of release 2.0
=====================

Release 2.0 lays the partition out anew by the flow from the RTL with the new slab fetch and the window reset, in its locked outline, with its pins, scan chains, clock tree, power grid, timing ECO round and fill.
The top keeps release 1.2's layout byte for byte in the DEF, since its RTL and scripts did not change.
Its flow reads release 1.2's partition abstract, which make builds from release 1.3's commit, and ``make check-release-base`` holds that partition's and the top's DEF digests to release 1.2's.
Sign-off, flat timing and the hand-off read the new partition.

The figures below come from run record-2.0, which wrote ``runs/signoff.csv`` at both levels in the working build (partition commit fa834b3), unless a row names the release run.

Partition
---------

Synthesis gives 18,710 cells (18,250 in release 1.2): the earlier decide stage, the second queue push and the bypass add about 460 cells, and the window reset and two more queue entries a port add registers.
Global routing ends with no gcell edge over the adjusted capacity, before and after the repair, and detailed routing with no violation and no antenna fault.
The timing ECO round adds no cell.

Decap cells go into the row gaps after global routing and before detailed routing (``flow/compositor/route.tcl``), so that the router keeps its Metal1 clear of theirs.
``insert_decap`` places them where the grid drops most, up to 1 nF, which took 29,521 cells (``sg13g2_decap_8`` and ``_4``) and 44% of the gap sites in the trial density-4.
The ECO round removes only plain fill before it repairs, since the kit's LEF marks the decap cells as spacers too, and plain fill takes the gaps left after routing.
In the trial density-4 on release 1.2's netlist, the ECO round with a hold margin of 0.3 ns added 5,555 buffers among the decaps with no displacement and no routing fault, so the decaps leave the repair room.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-6)
     - Release 2.0 (record-2.0)
   * - Global Activ density (kit's deck, minimum 35%)
     - 33.34%
     - 36.05% (run density-5)
   * - Power at virus activity, typical corner
     - 46.05 mW
     - 47.21 mW
   * - Static drop at virus power, VDD and VSS
     - 0.292 and 0.284 mV
     - 0.495 and 0.343 mV (0.041%, share 0.6%)
   * - DRC, router violations, antenna, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 27 of 30, 20 of 20 (19 of 20 by the design's own bench)
   * - Coverage, lines and branches
     - 99.6%, 98.8%
     - 99.6%, 98.8%

The drop rose with the decap cells, and the trial density-4 showed why: on the same layout without them sign-off's IR analysis read 0.292 and 0.286 mV, as in release 1.3, and with them its mesh has twice the resistors while the decaps draw about 19 uA.
The worst points are a clock leaf buffer and a repair buffer beside the ray banks' pins, and the partition's map has no hot spot.

Slack in every mode and corner, from the sign-off reports (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3
     - Release 2.0
   * - setup, func, slow / typ / fast
     - +0.556 / +1.352 / +1.811
     - +0.200 / +1.146 / +1.681
   * - setup, shift, slow / typ / fast
     - +47.556 / +48.352 / +48.811
     - +47.200 / +48.146 / +48.681
   * - hold, func, slow / typ / fast
     - +0.275 / +0.151 / +0.062
     - +0.331 / +0.189 / +0.103
   * - hold, shift, slow / typ / fast
     - +0.367 / +0.210 / +0.095
     - +0.331 / +0.189 / +0.103

The worst setup path of 2.0 runs from ``scan_en`` into a scan flop's enable in the functional mode, within the input's budget.
The worst paths through the new logic, timed again from sign-off's inputs:

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Setup, func, slow
     - Hold, func, fast
   * - the decide stage's registers (``u_sampler.line_at``, ``sample_at``), through the line sum, the fetch's decision and ``advance``
     - the ray banks' read clock gate enable
     - +1.820 ns
     - +0.148 ns
   * - ``pushed``
     - the ray banks' read clock gate enable
     - +5.193 ns
     - +0.187 ns
   * - the response input registers' valid bits
     - ``scan_out[0]`` at setup, a buffer entry's scan input at hold
     - +1.293 ns
     - +0.215 ns
   * - the response input registers' data, through the bypass
     - the window registers
     - +7.489 ns
     - +0.118 ns

No timing exception covers any of them.

Top
---

The top's flow rebuilt release 1.2's layout from release 1.2's partition abstract, and ``make check-release-base`` found the frozen partition's ``7_eco.def`` and the top's ``7_eco.def`` and ``final.def`` equal to release 1.2's digests.
The top's sign-off (``signoff/lourmarin_vr_eco.toml``, with the frozen check of the IR ECO) read the new partition's timing views, GDS and current and passed in record-2.0.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (release-6)
     - Release 2.0 (record-2.0)
   * - setup, func, slow / typ / fast
     - +1.156 / +2.782 / +3.462 ns
     - +1.049 / +2.782 / +3.462 ns
   * - setup, shift, slow / typ / fast
     - +35.514 / +40.835 / +44.020 ns
     - +35.122 / +40.586 / +43.858 ns
   * - hold, both modes, slow / typ / fast
     - +0.288 / +0.165 / +0.055 ns
     - +0.288 / +0.165 / +0.055 ns
   * - power at virus activity, partitions included
     - 210.9 mW
     - 215.8 mW
   * - static drop at virus power, VDD and VSS
     - 0.867% (10.4 mV), 0.773% (9.27 mV)
     - 0.883% (10.6 mV), 0.791% (9.50 mV)

The top's worst setup path now ends at a partition's slab response pin (``u_slab.g_bank[0].read_register[23]`` to ``u_compositor_3/slab_even_resp_data[23]``, +1.049 ns), the crossbar's longest wire against the new partition's view, which takes the response register's input a little later than release 1.3's.
The worst drop stays at the same clock leaf buffer and rose 0.2 mV with the partitions' power.

Not checked
-----------

- The IR maps of the top use one current point a partition, as before.
- The decap count was not tuned, and the partition's GDS merge adds no Activ fill inside the rows.
