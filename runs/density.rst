Density rules on release 1.2
============================

The kit's density deck (``density.drc`` in the kit's KLayout rule decks) checks the global density of Activ, GatPoly, Metal1 to TopMetal2 and LBE over the die, the coverage of Activ and Metal1 to Metal5 in 800 um windows, and the slit density of every metal plate wider than 35 um.
Sign-off leaves it out, for the reasons given in :doc:`closure` (section Density), and until now it had last run on layouts built ahead of closure-b.
``make density`` runs the deck on both levels' final GDS and writes one table per level to ``build/density``.

How the table is made
---------------------

The deck is run as the kit's own runner runs it, with the kit's rule values (``sg13g2_tech_mod.json`` over the deck's defaults), the top cell named, and three threads.
``scripts/density.py`` then reads the deck's log and marker database and measures the same layers with KLayout's Python module: drawn, filler and mask shapes joined and slits taken away, as the deck derives them.

- Global rules take their figure from the density report that the deck prints. Our own area of each layer must agree with the deck's to 0.01 um2.
- Window rules print a figure only for a window that fails, so every window is measured here. The windows beyond the limit must be exactly those that the deck marks, and a marked window's figure must agree with the one the deck prints, within its rounding to 0.001%. The table gives the worst window and its lower left corner.
- Slit rules are measured on the plates that are left when the drawn metal is shrunk and grown back by 17.5 um. The table gives the lowest slit density of a plate, or "no plate".

The deck checks only windows that lie wholly inside the die, stepped by 400 um from its lower left corner, with one more row and column flush with the top and right edges.
We found that grid by running the deck on empty layouts of both outlines, where it marks every window: 8 windows in the partition and 77 in the top.

The target fails when the deck stops or writes an error, when a rule that it ran is missing from the table or has no output, when a line of its density report cannot be read, and when a figure disagrees with its markers.
A rule over its limit is a FAIL row and not a failed target.

The deck's slit rule is an antenna check of slit area against plate area, and it passes over a plate that carries no slit at all.
On a test layout with three 100 um plates, it marked the plate with 1% of slits and left the plate without slits unmarked.
The script therefore counts a plate without slits as a disagreement, so that such a plate fails the target instead of passing unseen.
Neither level of these layouts has a plate over 35 um on any metal. The widest straps, on TopMetal2 at the top, are 34 um, over the 30 um that the kit's extra rule Slt.c.TM2 allows without a slit, which this deck does not check; release 2.4 draws them 30 um wide, and ``make drc-extra`` runs the extra rules (``runs/release_2_4.rst``).

Layouts
-------

Both layouts are release 1.2's, rebuilt from commit d2ef75d, whose flow is that of the release commit 6407efb.
The rebuild was stopped while it merged the top's GDS, so the top's GDS was merged here by the flow's own GDS step (``flow/lourmarin_vr/gds.py``) from that rebuild's final DEF, the layout before the IR ECO first, whose Activ fill the final GDS keeps.
The partition's GDS is the rebuild's own.
The runs pointed ``DENSITY_BUILD`` at those folders.

Results
-------

.. list-table::
   :header-rows: 1

   * - Rule
     - Measures
     - Limit
     - Partition
     - Top
   * - AFil.g, AFil.g1
     - global Activ density
     - 35 to 55%
     - **33.34%, FAIL**
     - **32.34%, FAIL**
   * - AFil.g2, AFil.g3
     - Activ in a window, lowest and highest
     - 25 to 65%
     - 32.69%, 34.53%
     - 30.40%, 34.73%
   * - GFil.g
     - global GatPoly density
     - at least 15%
     - 25.50%
     - 27.95%
   * - M1.j, M1.k
     - global Metal1 density
     - 35 to 60%
     - 43.50%
     - 45.03%
   * - M2.j, M2.k
     - global Metal2 density
     - 35 to 60%
     - 43.25%
     - 44.09%
   * - M3.j, M3.k
     - global Metal3 density
     - 35 to 60%
     - 43.77%
     - 44.23%
   * - M4.j, M4.k
     - global Metal4 density
     - 35 to 60%
     - 47.28%
     - 46.76%
   * - M5.j, M5.k
     - global Metal5 density
     - 35 to 60%
     - 47.27%
     - 46.09%
   * - M1Fil.h, M1Fil.k
     - Metal1 in a window, lowest and highest
     - 25 to 75%
     - 39.50%, 45.08%
     - 39.20%, 47.40%
   * - M2Fil.h, M2Fil.k
     - Metal2 in a window
     - 25 to 75%
     - 39.89%, 45.58%
     - 39.56%, 46.39%
   * - M3Fil.h, M3Fil.k
     - Metal3 in a window
     - 25 to 75%
     - 41.61%, 45.29%
     - 40.31%, 47.16%
   * - M4Fil.h, M4Fil.k
     - Metal4 in a window
     - 25 to 75%
     - 46.27%, 48.11%
     - 44.32%, 48.78%
   * - M5Fil.h, M5Fil.k
     - Metal5 in a window
     - 25 to 75%
     - 46.70%, 48.61%
     - 40.68%, 48.61%
   * - TM1.c, TM1.d
     - global TopMetal1 density
     - 25 to 70%
     - 33.37%
     - 34.10%
   * - TM2.c, TM2.d
     - global TopMetal2 density
     - 25 to 70%
     - **0.00%, FAIL (TM2.c)**
     - 66.86%
   * - LBE.i
     - global LBE density
     - at most 20%
     - 0.00%
     - 0.00%
   * - Slt.i_M1 to Slt.i_TM2
     - slit density of plates over 35 um
     - at least 6%
     - no plate
     - no plate

Every figure agreed with the deck's markers at both levels: one marker each for AFil.g and TM2.c in the partition, one for AFil.g at the top, and none for the other rules.
From the partition's table:

.. code-block:: text

   AFil.g     global Activ density                                  33.34%    min 35%  FAIL     1        deck         die
   AFil.g2    lowest Activ density of 8 windows, 800 um square      32.69%    min 25%  PASS     0        measured     (303.04,0.00)
   TM2.c      global TopMetal2 density                              0.00%     min 25%  FAIL     1        deck         die
   density compositor: 37 rules, 2 over their limits (AFil.g TM2.c), every figure agrees with the deck's markers

and from the top's:

.. code-block:: text

   AFil.g     global Activ density                                  32.34%    min 35%  FAIL     1        deck         die
   AFil.g2    lowest Activ density of 77 windows, 800 um square     30.40%    min 25%  PASS     0        measured     (800.00,2000.00)
   TM2.d      global TopMetal2 density                              66.86%    max 70%  PASS     0        deck         die
   density lourmarin_vr: 37 rules, 1 over their limits (AFil.g), every figure agrees with the deck's markers

The failures are those found before closure-b, and the figures have moved little:

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before closure-b
     - Partition, release 1.2
     - Top before closure-b
     - Top, release 1.2
   * - Activ, global
     - 33.3%
     - 33.34%
     - 32.3%
     - 32.34%
   * - Metal1 to Metal5, global
     - 43.3 to 47.3%
     - 43.25 to 47.28%
     - 43.6 to 46.9%
     - 44.09 to 46.76%
   * - TopMetal1, global
     - 33.4%
     - 33.37%
     - 34.6%
     - 34.10%
   * - TopMetal2, global
     - 0%
     - 0.00%
     - 59.9%
     - 66.86%

- The global Activ minimum fails at both levels for the reason given in :doc:`closure`: rows, filler cells and macros leave only a few percent of each die to Activ fill. Every 800 um window stays above its own 25% minimum.
- TopMetal2 stays empty in the partition by the plan, and the top's straps cross the partitions. At the top the IR ECO's straps take TopMetal2 to 66.86%, 3.14 points under the kit's maximum, as :doc:`ir_eco` had counted from the DEF (66.9%).

Run times
---------

The deck ran with three threads on a machine shared with other jobs.

.. list-table::
   :header-rows: 1

   * - Level
     - Deck
     - Measurement
     - ``make density-LEVEL`` in all
   * - Partition (1.83 mm2)
     - 277 s
     - 93 s
     - 6 min 15 s
   * - Top (13.87 mm2)
     - 1,132 s
     - 309 s
     - 24 min 8 s

Most of the deck's time goes to the window rules. The top's GDS merge, which is not part of the target, took 6 min 37 s before the ECO and 6 min 3 s after it.

Checks of the check
-------------------

``make check-fault-density`` ran on the partition's run and saw four faulty inputs rejected for the expected reason:

.. code-block:: text

   ERROR: RuntimeError: 'source': Cell name compositor not found in input layout in Executable::execute
   density compositor: FAIL (the deck stopped)
   EXPECTED FAILURE SEEN: "Cell name compositor not found in input layout" (exit 2)
   density compositor: FAIL (no output from the deck for M3Fil.k)
   EXPECTED FAILURE SEEN: "no output from the deck for M3Fil.k" (exit 1)
   disagrees: AFil.g: FAIL by the figure, no marker from the deck
   density compositor: FAIL (1 disagreement with the deck)
   EXPECTED FAILURE SEEN: "AFil.g: FAIL by the figure, no marker from the deck" (exit 1)
   disagrees: Slt.i_M1: 1 plate without a slit, the first at (0.00,0.00) um, which the deck cannot mark
   density slit_plates: FAIL (1 disagreement with the deck)
   EXPECTED FAILURE SEEN: "Slt.i_M1: 1 plate without a slit" (exit 2)

They are the partition's GDS with its top cell renamed (``tests/cases/density_rename_top.py``), the log and markers without rule M3Fil.k, the markers without the one of AFil.g (both ``tests/cases/density_cut_rule.py``), and a 2 mm test layout with three 100 um Metal1 plates carrying 0%, 1% and 9% of slits (``tests/cases/density_slit_plates.py``).
On the test layout the deck marked the plate with 1% of slits, and the table agreed with that marker and with the 16 windows it marked on every metal.

The window comparison was checked once on marked windows, since neither level marks any.
The partition's run was repeated with ``DENSITY_RULES`` pointing at a file that sets ``AFil_g2`` to 0.335, ``AFil_g3`` to 0.34, ``MFil_h`` to 0.45 and ``MFil_k`` to 0.46, inside the range of the partition's windows.
The deck marked 39 windows (2 for AFil.g2, 3 for AFil.g3, 6, 5 and 7 for M1Fil.h to M3Fil.h, and 8 each for M4Fil.k and M5Fil.k), and the table found the same windows past the limit, with each figure agreeing with the deck's within its rounding.
That run of the deck took 540 s, since it measures every marked window again.

On a first test layout of 1 mm a side, the deck marked three of the four windows that its grid should hold for each minimum window rule, and left the lower left window unmarked, although it held no Activ at all.
The table failed on that disagreement.
We did not trace the cause in the deck. Both levels are wider than 1,200 um on at least one side, and on them the deck marked every window of the empty layouts.

A first run wrote its report path relative to the checkout. The deck resolved it against the GDS's folder, could not save the report, printed an error and still ended with exit code 0. The script caught it on the error line, and the target now passes the deck an absolute path.

Not run
-------

- The deck's optional boundary checks (``density_sanity``), which only count prBoundary and seal ring shapes. Neither level has either, so the deck takes the die from the layout's extent.
- The SRAMs' insides are counted as their GDS draws them and were not looked at apart.
- ``make density`` is not part of ``make signoff``.

Release 1.3
-----------

Run density-2 ran ``make density`` on release 1.3's GDS in the working build, with the partition after the functional ECO and the top of release 1.2 merged with it, and run density-3 on the GDS of the release run release-6 gave the same tables, figure for figure.
The figures are release 1.2's but for Metal2 to Metal5, whose fill the merge drew anew round the ECO's wires in the partition, which the top holds four times:

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Partition, 1.2 and 1.3
     - Top, 1.2 and 1.3
   * - AFil.g, global Activ
     - at least 35%
     - **33.34%, 33.34%, FAIL**
     - **32.34%, 32.34%, FAIL**
   * - M4.j, M4.k, global Metal4
     - 35 to 60%
     - 47.28%, 47.25%
     - 46.76%, 46.75%
   * - M5.j, M5.k, global Metal5
     - 35 to 60%
     - 47.27%, 47.11%
     - 46.09%, 46.01%
   * - M2Fil.k, M3Fil.k, highest Metal2 and Metal3 windows
     - at most 75%
     - 45.58% and 45.29%, 45.59% and 45.30%
     - unchanged
   * - M3Fil.h, lowest Metal3 window
     - at least 25%
     - unchanged
     - 40.31%, 40.30%
   * - M4Fil.k, highest Metal4 window
     - at most 75%
     - unchanged
     - 48.78%, 48.79%
   * - M5Fil.h, lowest Metal5 window
     - at least 25%
     - unchanged
     - 40.68%, 40.70%
   * - TM2.c, global TopMetal2
     - at least 25%
     - **0.00%, 0.00%, FAIL**
     - 66.86%, 66.86%

Every other rule has release 1.2's figure to the hundredth of a percent and passes.
The deck took 1,051 s on the top with three threads in density-2, and 1,282 s in density-3 beside the release run.

Release 2.0: decaps in the partition
------------------------------------

Release 2.0 lays the partition out anew, and its global Activ had to reach the kit's 35% minimum.
Plain fill cells carry little Activ, and the GDS merge's own Activ fill lands only where no cell stands, so it reached the margins alone (about 17,400 um2, under one point).
The flow now places decap cells in the row gaps after global routing and before detailed routing, where they leave Metal1 clean (``flow/compositor/route.tcl``), and plain fill takes the rest.

- Trial density-4 ran the change on release 1.2's partition netlist in a scratch build: 26,953 ``sg13g2_decap_8`` and 2,411 ``sg13g2_decap_4``, 44% of the gap sites, and the partition's global Activ rose from 33.34% to 35.99%. Its partition sign-off of placement, grid, routing, antenna, power, IR drop, DRC, LVS and timing passed. Without the decaps the same layout's drop was release 1.3's, with them 0.436 and 0.357 mV.
- Run density-5 ran ``make density-compositor`` on record-2.0's partition GDS (commit fa834b3, 29,521 decap cells).

.. list-table::
   :header-rows: 1

   * - Rule
     - Limit
     - Release 1.3
     - density-5
   * - AFil.g, global Activ
     - at least 35%
     - **33.34%, FAIL**
     - 36.05%
   * - AFil.g2, AFil.g3, lowest and highest Activ window
     - at least 25%, at most 65%
     - 32.69%, 34.53%
     - 33.04%, 39.23%
   * - TM2.c, global TopMetal2
     - at least 25%
     - **0.00%, FAIL**
     - **0.00%, FAIL**

TM2.c stays failed, since the partition leaves TopMetal2 to the top's straps, and the top keeps release 1.2's layout and its 32.34% global Activ (``signoff/pending``).
The deck took 289 s on the partition with three threads.

Release 2.1
-----------

Release 2.1 lays out the top anew, and ``flow/lourmarin_vr/route.tcl`` places decap cells in half of its row-gap sites before detailed routing, as the partition does (record "Top layout of release 2.1").
Run density-6 ran ``make density`` with four threads on the GDS of commit 7d68c3f, in a second build whose DEFs equal record-2.1's:

.. code-block:: text

   density compositor: build/compositor/final.gds
   AFil.g     global Activ density                                  36.12%    min 35%  PASS     0        deck         die
   AFil.g2    lowest Activ density of 8 windows, 800 um square      33.09%    min 25%  PASS     0        measured     (303.04,0.00)
   AFil.g3    highest Activ density of 8 windows, 800 um square     39.50%    max 65%  PASS     0        measured     (0.00,855.64)
   TM2.c      global TopMetal2 density                              0.00%     min 25%  FAIL     1        deck         die
   TM2.d      global TopMetal2 density                              0.00%     max 70%  PASS     0        deck         die
   density compositor: 37 rules, 1 over their limits (TM2.c), every figure agrees with the deck's markers
   density lourmarin_vr: build/lourmarin_vr/final.gds
   AFil.g     global Activ density                                  36.02%    min 35%  PASS     0        deck         die
   AFil.g2    lowest Activ density of 77 windows, 800 um square     31.96%    min 25%  PASS     0        measured     (2800.00,0.00)
   AFil.g3    highest Activ density of 77 windows, 800 um square    40.12%    max 65%  PASS     0        measured     (0.00,1200.00)
   TM2.c      global TopMetal2 density                              66.86%    min 25%  PASS     0        deck         die
   TM2.d      global TopMetal2 density                              66.86%    max 70%  PASS     0        deck         die
   density lourmarin_vr: 37 rules, 0 over their limits (none), every figure agrees with the deck's markers

Only the partition's TopMetal2 minimum fails (``signoff/pending``), and the top's Activ row is cleared.
