Release 2.1
===========

Release 2.1 fixes design review S7 in the RTL and lays out both levels anew from one commit, the partition first and then the top against that partition's own abstract and timing views.
The partition's layout is recorded in "Partition layout of release 2.1" and the top's in "Top layout of release 2.1".
This record holds the S7 runs, the whole run of record-2.1 and the comparison with release 2.0.

Design review S7
----------------

The specification now places a ray's samples by exact sums, gives a sample outside the plane the value 0, and lets a step with no sample inside fetch nothing (implementation plan, sections View and Ray step).
The reference model changed first, then the sampler: stage 3 keeps each sample's line and sample position in 13 bits, an inside bit a sample follows from a few compares, ``decide_valid`` drops when no sample is inside, and an outside sample's four neighbours read zero.
Synthesis gave 18,610 cells with 6 registers more, against 18,712 for release 2.0's RTL.

``+test=edges`` renders S7's own ray (``origin_line`` at 62.6 lines, the normal view, ``adv_line`` +9, the last column of partition 3 past line 127 in plane 3), its mirror in partition 0 below line -128, and rows that pass sample 255 and -256 with their lines inside the plane, on a volume lit everywhere and brightest on its edges.
The partition bench adds exact edges and clamped views, and counts slab requests where none are allowed.
Run s7-2.0 ran sign-off's bench of the top (``signoff run signoff/lourmarin_vr.toml --only design,bench``) on commit 8d0630a, which holds the new model and benches with release 2.0's RTL:

.. code-block:: text

   FAIL  bench        16 of 17 items passed, 103 s
           fail run/test=edges: BENCH FAIL with 10 errors
   ERROR at 121807.7 ns: image 0 pixel (126, 0) is 695f422c, model 00000000
   edges past line 127: 128 samples wrap, 128 pixels differ from the model
   edges below line -128: 128 samples wrap, 128 pixels differ from the model

Every wrong pixel is in columns 126 and 127 of image 0 and columns 0 and 1 of image 1, the rays that sampled the opposite edge line.
The sample-direction wraps gave the same image under both rules, since the window already read zero there.
In the project's simulator the same test failed at the top with the same pixels, and the partition's ``+test=edges`` failed with 516 errors, among them 48 and 32 slab requests for rays with no sample inside.
Run s7-2.1 repeated the bench on commit 8803d7e, with the new sampler: 17 of 17 runs passed.
``make check-bench-four-state`` then passed all 25 runs of both benches, ``+test=edges`` among them.
Four partition runs changed their images against the old model (``+test=views``, both ``slab_random`` seeds, ``+test=resets``), all in views beyond the limit: 365 steps with a wrap and 82 steps whose far sample had been clamped onto an edge line.

Run record-2.1
--------------

Record-2.1 took a fresh clone of commit 7d68c3f with an empty build folder through ``make signoff SIGNOFF_ARGS=--record`` in 153 minutes, on a machine that ran a second top sign-off beside it for the first hour.
Every one of its 18 steps passed: the partition's layout, equivalence and sign-off (``SIGNOFF PASS``), its views, the top's layout and sign-off (``SIGNOFF PASS``, with ``routing`` under ``patience = 3``), the scan shift through every chain, the four-state checks, flat timing (+0.870 ns setup, +0.026 ns hold), the outline check (53.4%), the virus ranking, the IR maps and budget, the worst paths, the fetch and read-path models, all 25 runs of both benches in the four-state simulator and the drift run.
The record check was not compared, since the run wrote ``runs/signoff.csv``.

Release run
-----------

Run release-8 took a fresh clone of commit e18de5f with an empty build folder through ``make signoff SIGNOFF_ARGS=--release`` in 128 minutes, beside the port-band trials of "Top layout of release 2.1" for its first 80 minutes.
Both levels gave ``SIGNOFF PASS`` with the release bars and both outline goals, the record check passed at both levels, and every one of the 18 steps passed:

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every step passed

Both final DEFs equal record-2.1's byte for byte (``49730f5d...`` and ``0a689316...``), and every figure of ``runs/signoff.csv`` came out equal to the six digits that the file keeps.
Flat timing (+0.870 ns setup, +0.026 ns hold), the IR budget (12.56 mV on ``VDD``, 12.17 mV on ``VSS``), the outline (53.4%) and the read-path model's figures (every plane 2,073 cycles from start to done, every read 4 cycles) read as in record-2.1.
The top's ``routing`` check took 4,039 s under ``patience = 3``.

In the same clone, with a clean tree throughout:

- ``make check-faults`` passed in 13 minutes, each of its 40 faulty inputs rejected with the message it expects, the hand-off's late ``plane_valid`` view among them. Its density target stops in a build with no finished density run of the partition, so ``make density-compositor`` was started beside ``make check-faults`` for that reason, and finished three minutes before the target began. Commit cf20281 lets the target make that run itself.
- ``make ir-before``, ``make handoff`` and ``make check-handoff`` passed (``PORT BUDGET PASS``, 30 groups and corners). The manifest names commit e18de5f with a clean tree (record "Hand-off views and their read-back", section Release 2.1).
- ``make density`` measured the GDS of both levels (section Density below).

Density
~~~~~~~

``make density`` in release-8's clone (three threads; the top's deck took 1,511 s beside a trial's sign-off), excerpts of ``build/density/compositor.txt`` and ``build/density/lourmarin_vr.txt``:

.. code-block:: text

   AFil.g     global Activ density                                  36.12%    min 35%  PASS     0        deck         die
   TM2.c      global TopMetal2 density                              0.00%     min 25%  FAIL     1        deck         die
   density compositor: 37 rules, 1 over their limits (TM2.c), every figure agrees with the deck's markers

.. code-block:: text

   AFil.g     global Activ density                                  36.02%    min 35%  PASS     0        deck         die
   TM2.d      global TopMetal2 density                              66.86%    max 70%  PASS     0        deck         die
   density lourmarin_vr: 37 rules, 0 over their limits (none), every figure agrees with the deck's markers

The partition's TopMetal2 minimum is the one row of ``signoff/pending``; every other rule passes at both levels, as in density-6.

Release 2.0 against 2.1
-----------------------

Slack, power and drop come from sign-off's figures (``report.json``) of release-7 for 2.0 and of record-2.1 for 2.1, drop at virus power; density from ``make density`` on each run's GDS, and cell counts from the final DEF (logic without fill, decap, antenna and spare cells; spares with their ties).

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition, 2.0
     - Partition, 2.1
     - Top, 2.0
     - Top, 2.1
   * - setup, func, slow / typ / fast (ns)
     - +0.200 / +1.146 / +1.681
     - +0.463 / +1.292 / +1.761
     - +1.049 / +2.782 / +3.462
     - +0.856 / +2.727 / +3.451
   * - setup, shift, slow / typ / fast (ns)
     - +47.200 / +48.146 / +48.681
     - +47.463 / +48.292 / +48.761
     - +8.045 / +8.806 / +9.215
     - +7.854 / +8.674 / +9.128
   * - hold, func, slow / typ / fast (ns)
     - +0.331 / +0.189 / +0.103
     - +0.281 / +0.170 / +0.083
     - +0.288 / +0.165 / +0.055
     - +0.265 / +0.149 / +0.063
   * - hold, shift, slow / typ / fast (ns)
     - +0.331 / +0.189 / +0.103
     - +0.336 / +0.184 / +0.083
     - +0.288 / +0.165 / +0.055
     - +0.265 / +0.149 / +0.059
   * - power at virus activity
     - 47.21 mW
     - 47.25 mW
     - 215.84 mW
     - 215.91 mW
   * - worst drop, VDD / VSS
     - 0.50 / 0.34 mV
     - 0.35 / 0.25 mV
     - 10.60 / 9.50 mV
     - 11.48 / 9.49 mV
   * - global Activ density
     - 36.05%
     - 36.12%
     - 32.34%
     - 36.02%
   * - hot spots at 1.25 times virus power
     - none
     - none
     - the partitions' points, and six ``VSS`` tiles of the slab channel (8.05 to 9.35 mV, 20.0 to 21.3% above their neighbours)
     - the partitions' points only
   * - global route, edges over capacity, first route and after repair
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - logic cells
     - 22,647
     - 22,630
     - 21,169
     - 21,588
   * - spare cells and ties
     - none
     - 220 and 88
     - none
     - 540 and 216
   * - decap cells
     - 29,521
     - 29,522
     - none
     - 184,882
   * - fill cells
     - 41,395
     - 40,628
     - 361,246
     - 197,149

Six ``VSS`` tiles beside upper bank 5 were hot spots in 2.0. In record-2.1, at 1.25 times virus power against the mean worst drop of their neighbours with pins:

.. code-block:: text

   tile (x, y um)    VSS 2.0 (release-7)          VSS 2.1 (record-2.1)
   2,480, 2,400      8.93 mV, 21.3% above         7.43 mV, 10.2% above
   2,520, 2,400      9.35 mV, 21.2%               7.65 mV, 10.1%
   2,560, 2,400      9.35 mV, 20.8%               7.87 mV, 11.9%
   3,240, 2,400      8.16 mV, 20.0%               7.05 mV, 10.1%
   3,320, 2,400      8.05 mV, 20.8%               6.84 mV,  8.6%
   3,360, 2,400      8.07 mV, 20.9%               6.76 mV,  7.4%

The channel row's highest tile on ``VSS`` is (2,680, 2,400) um at 8.21 mV, 16.3% above its neighbours, and on ``VDD`` (1,720, 2,400) um at 12.3%; none reaches the rule's 20%.
The top's worst drop rose from 10.60 to 11.48 mV on ``VDD`` (0.956% against the top's 1.0%), on the port band's rail at y = 1,784 um, where a kept pair meets every other rail and the crossbar's cells draw most (record "Top layout of release 2.1").
``make check-ir-budget`` gives 12.56 mV on ``VDD`` and 12.17 mV on ``VSS`` through both levels, against 24 mV.

.. image:: ../doc/images/ir_lourmarin_vr_VSS_before.png
   :width: 640

.. image:: ../doc/images/ir_lourmarin_vr_VSS_after.png
   :width: 640

The maps are the top's ``VSS`` drop at 1.25 times virus power before the hot-spot repair (``make ir-before``) and after it.
They were drawn from a sign-off of the top in a second build of commit 7d68c3f (run top-signoff-2.1), whose ``final.def`` is byte for byte record-2.1's (digest 0a689316...), and ``make ir-before`` ran in that build.
Before the repair, the channels between partitions 0 and 1 and between partitions 2 and 3 hold hot spots at the partitions' port edges (x = 1,120 and 3,400 um, y = 1,640 um: 12.32 and 12.42 mV on ``VSS``, 12.93 and 13.00 mV on ``VDD``, 29 to 49% above their neighbours), as in every release since closure-c; the repair stage carries the channels' straps north and clears them.

Worst paths
-----------

``make worst-paths`` wrote record-2.1's tables into ``runs/paths/``, each level timed again from its sign-off run's inputs and the flat tables from the run's flat timing; record-2.3 has renewed them since.
The partition's worst setup path is now ``rst_n`` into the step clock gate's enable (+0.463 ns, within the input's budget), and ``scan_en`` into a clock gate's test enable follows at +0.614 ns.

Pending rows
------------

``signoff/pending`` loses two rows: ``ir_channel_hot_spots``, since no channel tile is a hot spot in record-2.1's maps, and ``density_activ_top``, since run density-6 measured the top's global Activ at 36.02%.
``density_topmetal2_partition`` stays, at 0% against the kit's 25% minimum, because the partition leaves TopMetal2 to the top's straps.

Not run
-------

- Commit cf20281, which lets the density fault target run the partition's deck itself, was not part of a release run. It ran once in a build with no density run: ``make check-fault-density`` ran the partition's deck first and then saw all four faulty inputs rejected.
- Before release-8, ``make check-faults`` ran in parts in other builds (the second build of top-signoff-2.1 and a third one), where the hand-off's fault target stopped before its faulty input because that build's top had failed its record check; release-8 ran it whole.
- The port-band grid that lowered the top's worst ``VDD`` drop to 9.94 mV in trial port-band-2 (record "Top layout of release 2.1", section Port-band trials) is not in release 2.1. That trial passed a whole sign-off in its scratch build but for the record, and brought back a channel hot spot on ``VSS`` (20.3%).
