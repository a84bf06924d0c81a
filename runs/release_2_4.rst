Release 2.4
===========

Release 2.4 draws the top's wide TopMetal2 straps 30 um wide, where release 2.3 drew them 34 um wide and broke the kit's rule Slt.c.TM2, the widest TopMetal2 that needs no slit.
Sign-off's drc did not show it: it leaves the kit's extra rules out of every release of a design over 10,000 cells, which both levels are, and the top's configuration had them off in working runs too (``extra_rules = false``), for time.
The partition's working runs do run them.
``make drc-extra`` now runs the kit's extra-rules deck on both levels' GDS in every ``make signoff``.
This record holds the failing case, the fix, the new check and the runs of the new layout.

The failing case
----------------

The kit's extra-rules deck (``sg13g2_maximal.drc`` in the kit's KLayout rule decks) holds Slt.c.TM2: it takes TopMetal2 without its slits, shrinks it by 15 um on every side and grows it back, and marks whatever is left, that is, any TopMetal2 wider than 30 um in both directions.
The top's grid draws every ``VDD`` and ``VSS`` TopMetal2 strap from the one that crosses the lower bank row to the north edge 34 um wide, from die edge to die edge, and none of them has a slit.

Run drc-extra-2.3 ran ``make drc-extra-lourmarin_vr`` on release 2.3's top GDS (commit 5e97452's build, final DEF ``c319845c...``, the one that record-2.3 signed off), in one tile over x = 0 to 600 um and y = 2,100 to 3,046.68 um:

.. code-block:: text

   drc extra lourmarin_vr: 1 tiles of up to 1000 um and a margin of 60 um over (0.00, 2100.00) to (600.00, 3046.68) um, deck sg13g2_maximal.drc
   drc extra lourmarin_vr: tile r0c0 done in 1330 s, 661 markers, 21 in its core
     Slt.c.TM2: 21 markers (Max. TopMetal2 width without requiring a slit = 30.00), first at (330.00, 2187.34); (330.00, 2227.34); (330.00, 2267.34); (330.00, 2307.34); (330.00, 2347.34) um
   DRC EXTRA FAIL lourmarin_vr: 21 markers of 1 rules in 1 tiles

The 21 markers are the 21 wide straps, 11 of ``VSS`` and 10 of ``VDD``, from y = 2,170.34 to 3,004.34 um, each cut to the tile and its margin (x = -60 to 660 um, hence the centres at x = 330 um); the first is the ``VSS`` strap at y = 2,170.34 to 2,204.34 um, whose centre line is at y = 2,187.34 um.
The merged TopMetal2 of the database before placement (``3_repair.odb``) gives the same 21 shapes wider than 30 um and no other, so the repair stage's widenings of the port-edge strap stay under the rule.
The tile's deck found no other extra rule broken in its core; the other 640 markers lie outside the core, in the margin along the tile's cut edges, where cells and wires are cut.

Fix
---

``flow/lourmarin_vr/pdn.tcl`` draws those straps 30 um wide, grown by 3 um into the gap on each side, and 10 um from the other rail.
The merged TopMetal2 of the new grid has no shape wider than 30 um, and TopMetal2 covers 64.10% of the die, from 66.86% (against the kit's 25 to 70%).
Nothing else in the flow changed.
The flow ran from the grid to GDS against release 2.1's partition (run top-layout-2.4, a working build of commit a81dd09): the decap insertion reads the grid's drop, so decap and fill cells stand differently, and the final hold repair came out slightly different on one path into the register port's read data: five logic cells and two buffers stand one site (0.48 um) to the side, one hold cell is a delay cell in another place where release 2.3 had a buffer, one hold cell moved a row, and two hold cells swapped names, eleven cells in all between x = 286 and 835 um in the north-west. The netlist through the clock tree is byte for byte release 2.3's, the signal wiring changes round those cells only, and the ports and pins are release 2.3's.
The flow's own slack: setup +1.288 ns and hold +0.047 ns, against +1.287 and +0.048 ns for release 2.3.

The extra-rules check
---------------------

``make drc-extra`` runs the kit's extra-rules deck, unchanged, on each level's final GDS, cut into tiles of up to 800 um with 60 um of the layout round each (``scripts/drc_extra.py``, ``scripts/drc_extra.mk``).
The deck's widest reach is 50 um (LBE.e) outside its pad rules, whose 150 um apply to Passiv, which the top's GDS does not draw (nor LBE).
Each tile runs alone, the tiles side by side, and a marker counts in the tile whose core holds its centre, after it has been placed from the cell where the deck found it up to the tile's top.
A marker on a tile's cut edge lies in the margin and is not counted, and a marker seen by two tiles counts once.
The target fails on any counted marker, on a tile whose deck stops, on a deck that prints no count of its markers, and on a report that holds a different number of markers from that count.

On faulty inputs:

- ``make check-fault-drc-extra`` draws a TopMetal2 plate of 40 x 40 um into a copy of the partition's GDS and checks the tile round it: ``Slt.c.TM2: 1 markers``, ``DRC EXTRA FAIL`` (run drc-extra-fault).
- Release 2.3's top GDS fails with the 21 straps (drc-extra-2.3, above).
- By hand, a deck that raises an error gave ``the deck stopped (exit 1)``, a deck that writes an empty report without counting gave ``the deck printed no count of its markers``, and a top cell that the GDS does not hold gave ``no cell nosuch``; each ended with ``DRC EXTRA FAIL`` and exit 1.

Runs of the check
-----------------

.. list-table::
   :header-rows: 1

   * - Run
     - Layout
     - Tiles
     - Result
   * - drc-extra-2.3
     - release 2.3's top (record-2.3's DEF ``c319845c...``)
     - one, x = 0 to 600 um, y = 2,100 to 3,046.68 um
     - DRC EXTRA FAIL: Slt.c.TM2, 21 markers, the 21 wide straps; 640 markers in the margin (1,330 s)
   * - drc-extra-2.4-window
     - release 2.4's top (top-layout-2.4, DEF ``07a95915...``)
     - the same tile
     - DRC EXTRA PASS: no marker in the core; 640 markers in the margin (1,436 s)
   * - drc-extra-fault
     - the partition's GDS with a 40 x 40 um TopMetal2 plate at (60, 60) um
     - one, x = 0 to 200 um, y = 0 to 200 um
     - ``EXPECTED FAILURE SEEN: "Slt.c.TM2: 1 markers"``
   * - drc-extra-partition-whole
     - the partition's GDS streamed from its final DEF (``49730f5d...``) by ``flow/lib/gds.py``, by hand
     - none: the kit's deck on the whole GDS in one deep run
     - ``Number of DRC errors for maximum rule set: 0`` (4,843 s with four threads)
   * - drc-extra-2.4-partition
     - release 2.4's partition in the working build (release 2.1's DEF ``49730f5d...``), commit e68d13f's check
     - six, the whole partition
     - DRC EXTRA PASS: no marker in 6 tiles (1,249 to 1,608 s a tile)
   * - drc-extra-2.4
     - release 2.4's top in the working build (DEF ``07a95915...``), commit e68d13f's check
     - 24, the whole top
     - DRC EXTRA PASS: no marker in 24 tiles (1,531 to 3,807 s a tile, beside release-11)
   * - release-11 (drc-extra step)
     - release 2.4 in the release clone
     - 6 for the partition, 24 for the top
     - partition: DRC EXTRA PASS, no marker in 6 tiles (1,130 to 1,472 s a tile); top: 5 of its 24 tiles finished with no marker in their cores (1,923 to 2,203 s a tile), and the run was stopped at landing

The tile runs took 22 to 58 minutes each, on a machine that ran sign-off and other tiles beside them; a deep run of the deck uses about one core whatever its thread count.
Sign-off's own working runs of the partition run the extra rules too (in six parts), and passed them in record-2.3.

Sign-off keeps ``extra_rules = false`` at the top, and a row in ``signoff/pending`` (``drc_extra_rules``, a ``tool:`` row) says that sign-off's drc leaves the extra rules out and that ``make drc-extra`` stands in.

Release run
-----------

Run release-11 took a fresh clone of commit e68d13f with an empty build folder through ``make signoff SIGNOFF_ARGS=--release``, one make alone in the clone, beside the working build's tile runs and a CI run.
Both levels gave ``SIGNOFF PASS`` with the release bars, both outline goals and the record check against ``runs/signoff.csv`` as record-2.3 wrote it:

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 31 passed; not applicable: frozen, rebuilt, faults

The partition's final DEF is release 2.1's (``49730f5d...``), and the top's is top-layout-2.4's (``07a95915...``) byte for byte; the top's GDS differs from the working build's only in the date stamps of its 245 library and structure records.
Every step of ``make signoff`` before the new ``make drc-extra`` passed in the clone: both GDS, the equivalence of both final netlists with the RTL, both sign-offs, scan shift through all chains, the four-state checks, flat timing (+0.762 / +0.029 ns), outline, the virus ranking, IR maps and budget (12.59 / 12.20 mV against 24 mV), worst paths, the fetch and read-path models, the 27 bench runs in the four-state simulator, the drift, status and TAP-status runs. ``make drc-extra-compositor`` passed there too (no marker in 6 tiles). The run was stopped at landing while ``make drc-extra-lourmarin_vr`` ran its 24 tiles, so ``make check-faults``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` did not run in the clone, and release 2.4 has not been made by one release run that passes every step; the hand-off views of release 2.2 (``runs/handoff.rst``) are not valid for it.

Release 2.3 against 2.4
-----------------------

Slack, power and drop come from sign-off's figures (``report.json``) of record-2.3 for 2.3 and of release-11 for 2.4, as in ``runs/release_2_3.rst``; the partition is release 2.1's in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 2.3
     - Top, 2.4
   * - setup, func, slow / typ / fast (ns)
     - +0.736 / +2.676 / +3.381
     - +0.737 / +2.677 / +3.382
   * - setup, shift, slow / typ / fast (ns)
     - +7.202 / +8.300 / +8.892
     - +7.202 / +8.301 / +8.892
   * - hold, func, slow / typ / fast (ns)
     - +0.268 / +0.139 / +0.051
     - +0.268 / +0.139 / +0.051
   * - hold, shift, slow / typ / fast (ns)
     - +0.268 / +0.139 / +0.051
     - +0.268 / +0.139 / +0.051
   * - power at virus activity
     - 216.44 mW
     - 216.44 mW
   * - worst drop, VDD / VSS
     - 10.5 / 9.5 mV
     - 10.5 / 9.51 mV (0.879% and 0.793%)
   * - timed endpoints
     - 33,057
     - 33,057
   * - decap and fill cells in the final DEF
     - 184,904 and 196,745
     - 184,902 and 196,757
   * - TopMetal2, global density and widest shape
     - 66.86%, 34 um
     - 64.10%, 30 um
   * - the kit's extra rules, top
     - Slt.c.TM2 on 21 straps
     - no marker in 24 tiles (drc-extra-2.4)

The worst ``VDD`` point is on the port band above partition 1, at (1,697.76, 1,791.30) um, where release 2.3's was too, and the worst ``VSS`` point is partition 0's single current point.
