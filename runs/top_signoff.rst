Top sign-off and random power-up
================================

The top was taken from placement through its clock tree, routing up to TopMetal1, fill, an ECO round and the GDS merge with the routed partitions, and signed off with every check.

First whole run
---------------

Every layout, timing and deck check passed on the first whole run (commit 41456b0's flow, with the RTL before the fix below): setup +0.202 ns, hold +0.114 ns, no DRC or router marker, LVS clean, IR drop 0.81% at virus power against the top's 1.0%.
Two checks failed:

.. code-block:: text

   gatesim  synth/test=workload fail  fails from seed3: BENCH FAIL, after: ERROR at 1000000.0 ns: watchdog, test workload did not finish
   gatesim  synth/test=framing fail   fails from seed3: BENCH FAIL, after: ERROR at 427922.0 ns: 0 images received, 1 expected
   record   error  runs/signoff.csv has no row for lourmarin_vr

Nine of twelve runs hung from one random start on the synthesized netlist, and others on the final netlist.
The RTL did the same from a random start (``+test=framing``, seed 6).
A trace showed partitions 2 and 3 never reporting their plane done, because the step pipeline's stall was stuck from power-up.
The synchronized core reset was low from the first instant, so it had no falling edge, and the operation flags behind the closed step-pipeline clock gate kept their random values until a clock edge that never came.
Every clock gate is now also open while the core reset is asserted, so each flop behind it sees a clock edge under reset.
Forty-eight random-start runs of four tests then passed in RTL, and the RTL was frozen on that change.

IR drop
-------

With TopMetal2 straps of 10 um at a 100 um pitch the drop was 1.25%, over the top's 1.0%.
Straps of 24 um at an 80 um pitch (60% TopMetal2 density, inside the kit's 25 to 70%) brought it to 0.81%.

Second whole run
----------------

On the frozen RTL the top passes every check (commit d2c0cdf, recorded in ``runs/signoff.csv``).

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - setup slack, slow corner
     - +0.202 ns
     - +0.544 ns
   * - hold slack
     - +0.114 ns
     - +0.110 ns
   * - IR drop at virus power
     - 0.81%
     - 0.80% (9.65 mV)
   * - virus power
     - 203.7 mW
     - 202.1 mW
   * - gatesim
     - 9 runs hang from a random start
     - 24 of 24 items pass

.. code-block:: text

   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed, 1034 s
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS lourmarin_vr: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing of the top with the partitions' netlists and parasitics gives +0.707 ns setup (func, slow) and +0.093 ns hold (fast), both modes passing.

Open
----

- Sign-off models each partition as one current point at its centre, so part of the top's IR drop rests on that model.
- About 60 rebuffer cells sit in series on the core reset after timing-driven placement, and that recovery path was once the worst path at +0.077 ns.
- The kit's stricter antenna deck, run by hand on the first signed-off GDS, found no marker; it is not part of ``make``.
