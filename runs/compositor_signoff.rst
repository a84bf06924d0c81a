Partition sign-off
==================

The partition was taken from placement through the clock tree, routing on Metal1 to Metal5, antenna repair, fill and one ECO round of hold repair, merged to GDS, and signed off with every check in both modes and at every corner.

The first routed partition filled 58.5% of the 1,040 x 1,561 um core, because the clock tree (692 buffers), hold buffers and port buffers add about a tenth to the synthesized area.
The outline was then frozen at 53% of that routed area, 1,093.44 x 1,640.52 um, and the partition rebuilt.
Its first chain also ended on a colour register without reset, which left ``scan_out[1]`` unknown after reset in the four-state run, so the stitcher now ends every chain on a flop with a live reset.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,040 x 1,561 um core
     - 1,093 x 1,641 um core
   * - utilization with the macros, routed
     - 58.5%
     - 53.3%
   * - setup slack, func, slow corner
     - +0.508 ns
     - +0.309 ns
   * - hold slack, fast corner
     - +0.143 ns
     - +0.137 ns
   * - clock latency and skew, slow corner
     - 1.60 ns, 0.169 ns
     - 1.60 ns, 0.178 ns
   * - static IR drop at virus power (limit 0.6%)
     - 0.030%
     - 0.027% (0.32 mV)
   * - virus power
     - 45.3 mW
     - 45.5 mW
   * - DRC markers, router violations
     - 0, 0
     - 0, 0
   * - placed cells
     - 22,893
     - 22,811

The second run signed off (commit f74e5b2).
After the RTL change that opens the clock gates during reset (see :doc:`top_signoff`), a third run on the frozen RTL passed again with setup +0.301 ns, hold +0.135 ns, IR drop 0.026% and 52.8% utilization (commit 97efbb1, recorded in ``runs/signoff.csv``).
Its verdict and the checks that take longest:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          10 of 10 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed, 775 s
   SIGNOFF PASS compositor: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Coverage through the top's bench was 99.6% of lines and 98.8% of branches, and 93% of mutants (90% in control logic) were caught.
The mutants that survived are listed below as open.

Open
----

- Global routing left five edges one track over the reserved capacity at the corners of ray bank 1; detailed routing is clean.
- The ECO round added 564 hold buffers for three endpoints just under the 0.1 ns margin.
- The port antenna diodes guard nets that neither the router nor sign-off can see from inside the partition.
- Mutants that survived at the partition level are listed with their reasons in :doc:`bench_mutants`.
- Density rules were not run (sign-off leaves them out unless asked), and the SRAMs are black boxes in DRC and LVS.
