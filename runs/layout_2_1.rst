Partition layout of release 2.1
===============================

Release 2.1 lays the partition out anew from the RTL of design review S7, in which the ray step places its samples by exact sums and a sample outside the plane adds nothing.
The layout keeps release 2.0's outline, pins, power grid and decap cells, and adds spare cells for metal-only ECOs.
Two flow changes go with it: the hold repair is kept off the ``scan_en`` trunk, and Metal2 keeps back 55% of its global routing capacity instead of 60%.

The figures come from run layout-2.1, which ran ``make gds-compositor``, ``make check-compositor``, ``make equiv-final-compositor``, ``make check-outline-partition``, ``make views-compositor``, ``make density-compositor`` and ``make signoff-compositor`` on commit e861be6 with these changes in the working tree.

Spare cells
-----------

The spare stage (``flow/lib/spare_cells.tcl``) runs in the placement stage after scan stitching, and the flow's log reads::

   spare cells: 220 in 22 clusters at a pitch of 250.0 um, sg13g2_tielo 66, sg13g2_tiehi 22,
   sg13g2_inv_2 44, sg13g2_nand2_2 44, sg13g2_nor2_2 44, sg13g2_mux2_1 22, sg13g2_dfrbp_1 22,
   sg13g2_dfrbpq_1 22, sg13g2_slgcp_1 22; every row point within 310.0 um (x plus y) of a
   cluster; 20657 logic cells before
   spare cells: 6 grid points without room, 0.0 um of placed cells to move aside

All 308 cells reach the final layout, none on a scan chain.
The floorplan check now counts spare flops apart (``44 spare flops``), and it failed as it should on a copy of the placed DEF in which one spare flop was renamed (``1 flops without scan, 43 spare flops``).
Before that change it failed on the layout itself, with the 44 spare flops counted as flops without scan.
The outline check counts the spares apart from the logic: 53.4% utilization with 5,229 um2 of spares (0.29% of the core) beside it.
Equivalence of the final netlist with the RTL passed (``EQUIVALENT (exit 0)``), and sign-off's structure, equivalence, placement and LVS checks passed with the spares in the layout.

Setup loss on scan_en
---------------------

Release 2.0's worst setup path ran from ``scan_en`` into a scan flop's enable in the functional mode, at +0.200 ns in sign-off against release 1.3's +0.556 ns.
The net was never built as a tree: global placement and the repairs had strung up to 14 inverters and buffers on it, whose short branches met hold at 0.1 ns by only 0.067 ns on global routes.
The route stage's hold repair then sized the port's input buffer down from ``sg13g2_buf_16`` to ``sg13g2_buf_1`` (0.128 to 0.339 ns, with a slew of 0.357 ns into the trunk), which delayed every scan enable.
Marking only the buffers dont_touch did not cure it, because the repair then put a ``sg13g2_buf_1`` of 0.17 ns on the port's own net.
The flow now marks the trunk's buffers and nets dont_touch around every hold repair and frees them after it, so the repair pads only the nets into the flops.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - scan_en setup, flow, final layout
     - scan_en setup, sign-off, func slow
   * - release 2.0 flow (record-2.0)
     - 2.0
     - 
     - +0.200 ns
   * - release 2.0 flow, this build
     - 2.0
     - +0.135 ns
     - not run
   * - trunk kept from the hold repair, no spares
     - 2.0
     - +0.435 ns
     - not run
   * - layout-2.1
     - 2.1
     - +0.627 ns
     - +0.614 ns

The worst setup path of layout-2.1 runs from ``rst_n`` into the step clock gate's enable (+0.463 ns in sign-off).

Its sign-off failed on coverage and mutants only because the partition bench still had the model without the S7 rule, and on ``record``, since the figures moved.
With the model of commit 8d0630a, the partition's sign-off with ``--record`` in a build of commit 18b0b41 passed (``SIGNOFF PASS``: setup +0.463 ns, hold +0.083 ns, 47.25 mW, 28 of 30 mutants and 20 of 20 control mutants caught), and its ``final.def`` equals layout-2.1's byte for byte.
Run record-2.1 repeated it from a fresh clone (record Release 2.1).

Global routing
--------------

The new sampler logic and the spare clusters each moved cells enough that global routing ended one to three tracks over the adjusted capacity round the corners of ray bank 1 (x 792 um and x 0 to 7 um, y 439 to 490 um), where the ray-state channel's nets turn north.
On the new RTL every trial with Metal2 at 60% stopped there: spare pitches of 230, 240, 250 and 260 um, no spares, Metal3 at 45%, and Metal4 at 10% or 20%.
Metal2 at 65% stopped too, and so did a full global route after the repair in place of the incremental update.
Metal2 now keeps back 55%, and layout-2.1 ended both global routes with no edge over capacity, detailed routing with no violation and no antenna fault.

What failed on the way:

- A balanced buffer tree on ``scan_en``, built like the reset's after the inverter pairs of global placement were taken out (961 cells, 563 buffers in 3 levels), raised the net's setup slack after the clock tree stage from +0.436 to +0.571 ns but left the channel's corner one track over capacity, and was dropped.
- Clusters kept out of the ray-state channel, at pitches of 210 to 240 um over the rest of the rows, stopped global routing on release 2.0's RTL, while 250 um over the whole core did not. The whole core was kept, which puts three clusters in the channel.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (record-2.0)
     - Release 2.1 (layout-2.1)
   * - synthesized cells
     - 18,710
     - 18,610
   * - logic cells in the final layout (no spares, fill, decap or antenna cells)
     - not counted
     - 22,630
   * - spare cells and ties
     - 
     - 220 and 88
   * - decap and fill cells
     - 29,521 decap
     - 29,522 and 40,628
   * - global Activ density (kit's deck, minimum 35%)
     - 36.05%
     - 36.12%
   * - power at virus activity, typical corner
     - 47.21 mW
     - 47.25 mW
   * - static drop at virus power, VDD and VSS
     - 0.495 and 0.343 mV
     - 0.347 and 0.246 mV (0.03% and 0.02%)
   * - DRC, router violations, antenna, LVS
     - 0, 0, 0, clean
     - 0, 0, 0, clean

Slack in every mode and corner, from the sign-off reports (ns):

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0
     - Release 2.1
   * - setup, func, slow / typ / fast
     - +0.200 / +1.146 / +1.681
     - +0.463 / +1.292 / +1.761
   * - setup, shift, slow / typ / fast
     - +47.200 / +48.146 / +48.681
     - +47.463 / +48.292 / +48.761
   * - hold, func, slow / typ / fast
     - +0.331 / +0.189 / +0.103
     - +0.281 / +0.170 / +0.083
   * - hold, shift, slow / typ / fast
     - +0.331 / +0.189 / +0.103
     - +0.336 / +0.185 / +0.083

The worst hold path runs from ``cfg_stop_level[4]`` into its register at the fast corner.
The partition's pins are unchanged: the DEF's PINS section equals record-2.0's line for line, and every pin of the new abstract has the same shapes as release 2.0's.
Only the abstract's antenna areas of 163 signal pins differ, since the wires inside the block moved.

Sign-off
--------

``make signoff-compositor`` ended in SIGNOFF FAIL, with 27 checks passing and three failing::

   FAIL  record       19 of 21 items passed, 0 s
           fail setup_slack_ns: 0.46335, recorded as 0.20019 (within 0.2)
           fail wire_length_um: 1.3023e+06, recorded as 1.2767e+06 (within 2.55e+04)
   SIGNOFF FAIL compositor (not signed off): 27 passed; failed: coverage, mutants, record;
   not applicable: frozen, rebuilt, levels, faults

Coverage and mutants stopped because the partition's own bench fails ``+test=views`` on the new RTL, before any mutant is switched on (407 and 377 errors)::

   ERROR at 538022.7 ns: ray 1408 of strip 3 drained 0000000014, model 05c2904ce4

The errors are in strip 3, whose rays can start outside the plane in that view, the case of design review S7 that the new RTL changes and the bench's model, unchanged from release 2.0, does not.
Both checks run on the RTL alone, so the layout does not bear on them.
The top's bench passed every run, ``+test=views`` included.
The record fails on figures that the layout moved on purpose, and ``runs/signoff.csv`` was not renewed, because the run did not pass.

The layout was built once more from the final scripts after the sign-off run, and its ``final.def``, ``final.v`` and ``3_place.def`` were equal to the signed ones byte for byte.

Not checked
-----------

- The top was not laid out or signed off against the new partition, and the top's use of the spare stage is not part of this run.
- No ECO was tried with the spares.
- Sign-off was not run on release 2.0's RTL with these flow changes, and ``make check-outline`` ran on the partition alone (``check-outline-partition``).
