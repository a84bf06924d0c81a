Hand-off views and their read-back
==================================

Run handoff-1 built the hand-off of both levels with ``make handoff`` from the signed-off layouts of top-signoff-2 and compositor-signoff-3, on commit 468193c with uncommitted changes in the work tree.
Every file was written except the IR maps, which no run had made yet, so the hand-off stopped at its last step and wrote no manifest.

Sources
-------

The hand-off copies each level's DEF and GDS and compares their digests with the inputs that the level's sign-off report lists.
During the run the partition's build folder was rebuilt by other work, and the guard refused it:

.. code-block:: text

   handoff: NOT SIGNED OFF build/h_handoff/work/compositor/final.def: differs from the final.def that build/signoff_compositor/report.json signed off
   handoff: NOT SIGNED OFF build/h_handoff/work/compositor/final.gds: differs from the final.gds that build/signoff_compositor/report.json signed off

The run was then pointed at copies of the signed-off files (``HANDOFF_TOP_BUILD``, ``HANDOFF_PARTITION_BUILD``, ``HANDOFF_PARTITION_VIEWS``), which passed the same comparison.
The routed databases and the netlists are written from the signed-off DEFs in a session of their own, since the flow's own partition database had been overwritten.
Both netlists hold the same lines as the flow's, in another order.

Top views
---------

The top's abstract and three timing views were written one corner a session, from the constraints without ``set_driving_cell``, with the partition's views of the same corner and sign-off's extraction of that corner.
Each session warned that the model leaves out exceptions with ``-to``, which are the clock-domain crossing bounds, and that some partition pins share a net and switch together.

Read-back
---------

The abstract and the three timing views were read back into one session and every port was compared with the locked port budgets of the functional mode.
The abstract's outline is the die, 4,551.84 x 3,046.68 um, and its pins, the views' pins and the netlist's ports agree.

A timing view does not give the mean clock arrival at the port registers that the budgets count from.
The check therefore takes, for each figure, the end of the view's clock insertion (``min_clock_tree_path`` or ``max_clock_tree_path``) that leaves less room, and reads the tables at 0.1 ns clock and data transition and at the budget's load.
"Outside may take" is the largest outside delay that the view allows for setup, and "outside must give" the least outside delay that it needs for hold, so the first must reach the budget and the second must not exceed 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Bits
     - Clock
     - Budget
     - Outside may take, slow / typ / fast (ns)
     - Outside must give, slow / typ / fast (ns)
   * - ``plane_*`` inputs
     - 67
     - ``core_clk``
     - 4.0
     - 5.182 / 6.842 / 7.813
     - -0.434 / -0.226 / -0.126
   * - ``plane_ready``
     - 1
     - ``core_clk``
     - 4.0
     - 7.243 / 8.208 / 8.772
     - -1.454 / -0.805 / -0.467
   * - ``pix_tready``
     - 1
     - ``core_clk``
     - 5.0
     - 5.780 / 7.247 / 8.066
     - -0.582 / -0.341 / -0.212
   * - ``pix_*`` outputs
     - 35
     - ``core_clk``
     - 5.0
     - 7.396 / 8.328 / 8.853
     - -0.754 / -0.426 / -0.240
   * - ``reg_*`` inputs
     - 34
     - ``reg_clk``
     - 22.0
     - 38.156 / 38.790 / 39.132
     - -0.495 / -0.293 / -0.168
   * - ``reg_*`` outputs
     - 33
     - ``reg_clk``
     - 22.0
     - 36.971 / 38.027 / 38.595
     - -2.175 / -1.338 / -0.858
   * - ``tap_tdo``
     - 1
     - ``test_clk``, falling edge
     - 40.0
     - 49.068 / 49.257 / 49.434
     - -50.434 / -50.282 / -50.131
   * - ``tap_tms``, ``tap_tdi``
     - 2
     - ``test_clk``
     - 50.0
     - 97.598 / 98.422 / 98.884
     - -0.668 / -0.358 / -0.193
   * - ``scan_in[7:1]``
     - 7
     - ``core_clk``
     - 5.0
     - 6.866 / 8.015 / 8.653
     - -0.543 / -0.285 / -0.146
   * - ``scan_out``
     - 8
     - ``core_clk``
     - 5.0
     - 6.730 / 7.918 / 8.498
     - -1.434 / -0.816 / -0.497

.. code-block:: text

   clocks: clk reg_clk tap_tck
   held by case analysis: scan_en test_mode
   asynchronous, bounded by set_max_delay: reg_rst_n rst_n tap_trst_n
   unread, allowed by the sign-off configuration: reg_wdata[24] ... reg_wdata[31]
   captured by another clock than their budget's, bounded as crossings: scan_in[0]
   PORT BUDGET PASS (30 groups and corners)

Every group keeps its budget at every corner.
The least room is hold on the plane inputs at the fast corner (0.126 ns) and setup on ``pix_tready`` at the slow corner (0.780 ns).
For ``plane_valid`` at the slow corner, a timing session of the same layout and parasitics with the budget constraints gave 1.221 ns of setup slack, against 1.182 ns here, so the check is a little stricter than the timing, as intended.

``make check-fault-handoff`` raised the setup constraint of ``plane_valid`` by 2 ns in a copy of the slow view, and the check failed as it must:

.. code-block:: text

   FAIL plane_* inputs at slow: outside may take 3.182 ns (budget 4.000), must give -0.434 ns (budget 0.000)
   PORT BUDGET FAIL (1 faults)
   EXPECTED FAILURE SEEN: "FAIL plane_* inputs at slow" (exit 1)

A pin list without ``pix_tvalid`` in the slow view, tried by hand, failed with ``pix_tvalid: output in the netlist, missing in the slow view``.

Constraints
-----------

The four stand-alone SDC files (both levels, ``func`` and ``shift``) were written back from a session with the final database and the slow parasitics.
Each port delay names the register nearest the mean clock arrival at the slow corner as its reference pin.
All four read back onto the final netlists with no warning, and none holds a variable, a condition or a path of this machine.

Not checked
-----------

- The IR maps before and after the hot-spot repair were missing, so the hand-off stopped before its manifest.
- The views are of the functional mode only, so the scan ports in ``shift`` are not compared; sign-off times them.
- ``scan_in[0]`` reaches a ``reg_clk`` register, so its view arc is against another clock than its budget and is not compared. The resets are asynchronous and have no budget in the view.
- The reference pins of the stand-alone SDC are chosen at the slow corner; sign-off chooses one at each corner.
- The partition's views were taken as the top's sign-off read them and were not read back here.

Release run
-----------

Run release-2 built the hand-off with ``make handoff`` from a fresh clone of commit 894ae71, after ``make signoff SIGNOFF_ARGS=--release`` and ``make ir-before`` in the same clone.
Every file was written, with the IR maps before and after the hot-spot repair, and the manifest lists 53 files with a clean tree.
``make check-handoff`` read the top's views back and ended ``PORT BUDGET PASS (30 groups and corners)``.
The least room is hold on the ``plane_*`` inputs at the fast corner (0.10 ns) and setup on ``pix_tready`` at the slow corner (0.63 ns).

Release 1.1
-----------

Run release-3 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit f32365b, which took 44 minutes and ended with make's exit status 2.
The partition passed with the release bars and the top failed:

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   FAIL  antenna      0 of 1 items passed, 183 s
   FAIL  drc          3 of 5 items passed, 1174 s
   SIGNOFF FAIL lourmarin_vr (not signed off): 29 passed; failed: antenna, drc; not applicable: frozen, rebuilt, faults
   make signoff: failed: signoff-lourmarin_vr

The project checks that follow the top's sign-off in ``make signoff`` all passed on the same layouts (scan shift, four-state reset, flat timing, outlines, virus ranking, IR maps and ``make check-ir-budget``, worst-path tables).

- Antenna. 14 input nets (``pix_tready``, ``rst_n``, ``reg_addr[3:1]``, ``reg_wdata[0]`` and ``reg_wdata[10:3]``) exceed the cumulative area ratio of 200 on Metal4 or Metal5, up to 1,260 on ``reg_wdata[5]``. The flow's own antenna report after the ECO round lists the same 14 nets.
- DRC. Two markers each of TV2.a and TV2.b lie at x = 2,259.70 um, y = 2,545.22 to 2,548.16 um. On release 1.1's grid the repair stage also finds the strap ends of the cut pairs at the top of the upper bank row and gives each a via (``ir repair: applied, 57 vias on strap ends with 1 TopMetal2 straps widened, 7 channel straps carried north with 119 vias``). Its list holds two ``VDD`` vias on the middle channel's strap at x = 2,259.70 um, a strap-end via centred at y = 2,547.11 um and the channel extension's via centred at y = 2,543.34 um, which overlap where the markers lie.

``make ir-before``, ``make handoff`` and ``make check-handoff`` were not run in release-3's clone.
``make handoff`` copies a level only when its sign-off report says ``PASS``, so it could not have handed off the top.
Release-3 therefore has no manifest, no views and no IR maps before the repair, and the last hand-off built from signed-off layouts is release-2's above.
