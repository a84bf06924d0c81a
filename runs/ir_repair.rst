IR hot spots and their repair
=============================

We drew the static drop of each rail at 1.25 times virus power from sign-off's per-pin voltages (``make ir-maps``, ``scripts/ir_map.py``), with hot spots by the rule in the plan: a tile above half of the level's share (4.5 mV in a partition, 7.5 mV at the top) and more than 20% above its neighbours.

Before repair
-------------

On the layouts of top-signoff-2 and compositor-signoff-3 the maps showed:

- no hot spot in the partition, whose worst pin read 0.31 mV on VDD and 0.40 mV on VSS;
- at the top, the single current point of each partition (10.6 to 10.7 mV on VDD, 11.9 to 12.1 mV on VSS), which sign-off places at the partition's centre and which has no neighbour to compare with;
- on VSS, the north ends of the channels between partitions 0 and 1 and between partitions 2 and 3, at 11.6 to 11.7 mV against 7.3 to 9.7 mV round them, and 5.7 mV 40 um further north.

Nothing stood out round the clock buffer clusters, the slab read registers, the crossbar or the SRAM supply pins, so no via or clock buffer was moved.
The drop rises smoothly from the taps towards the partitions, which a uniform grid suits, so the 60% TopMetal2 grid was kept.

The channel straps explained the VSS spots.
The TopMetal1 straps in those two channels stop at the partitions' north edge, so the channel's cells reach the northern grid only through the TopMetal2 straps over the partitions, which carry the partitions' current.
The middle channel's straps run the die's full height, and that channel read low.

Repair
------

A stage between the grid and placement (``flow/lourmarin_vr/ir_repair.tcl``) carries the four channel straps that stop at the partitions' north edge on to the grid's north end, with a via to each of the 17 TopMetal2 straps of its net that each one crosses: 4 straps of 4 um on TopMetal1 and 68 vias.
Against top-signoff-2 they take 1,131 of the top's 111,827 TopMetal1 resources in global routing (1.0%), in two columns of the north half between the slab bank columns, and TopMetal1 had 248 edges over its adjusted capacity in closure-b's global route against 244 there.
``IR_REPAIR=0`` builds the grid without the stage.
``make ir-before`` writes the final layout without the repair's shapes and has sign-off analyse it (``-D layout=final_before_repair --only ir``), so both maps come from one placement.

.. list-table::
   :header-rows: 1

   * - Top, closure-c
     - Before repair
     - After repair
   * - worst drop at virus power, sign-off
     - 0.779% (9.35 mV)
     - 0.750% (9.00 mV)
   * - VDD worst at 1.25 times virus power
     - 11.08 mV
     - 11.03 mV
   * - VSS worst at 1.25 times virus power
     - 11.68 mV
     - 11.25 mV
   * - VSS at the north ends of the outer channels
     - 11.3 to 11.5 mV
     - 9.9 to 10.4 mV
   * - hot spots besides the partitions' current points
     - 2, VSS channel ends
     - none
   * - combined figure, worst rail (``make check-ir-budget``)
     - 
     - 11.61 mV on VSS, limit 24 mV
   * - setup and hold slack, sign-off
     - same layout
     - +0.216 ns, +0.066 ns, every mode and corner passing

The before column is sign-off's IR analysis of the same final layout with the repair's shapes taken out, so it has no timing of its own.
In closure-b, with the former virus, the repair took the top from 0.764% to 0.733% and the channel ends from 11.1 to 11.2 mV to 9.5 mV, where two tiles still stood 23% above their neighbours.
The whole sign-off of the layout built without the stage, closure-a, failed setup on ``scan_in[0]`` for reasons unrelated to the grid (see :doc:`closure`).

On the floor plan of closure-d
------------------------------

Closure-d raised the banks by 250 um, put the partitions' port edges 3.42 um higher and cut the stacks from the rails to the TopMetal1 straps from ten cuts to four (see :doc:`closure`).
The same repair stage ran, and ``make ir-before`` ran in the clone of the closure-d run:

.. list-table::
   :header-rows: 1

   * - Top, closure-d
     - Before repair
     - After repair
   * - worst drop at virus power, sign-off
     - 0.806% (9.68 mV), VDD
     - 0.799% (9.59 mV), VDD
   * - VSS at virus power, sign-off
     - 0.769% (9.23 mV)
     - 0.739% (8.87 mV)
   * - VDD and VSS worst at 1.25 times virus power
     - 12.10 and 11.53 mV
     - 11.99 and 11.09 mV
   * - hot spots besides the partitions' current points
     - 3 on VDD, 2 on VSS
     - 3 on VDD, at the north ends of the outer channels (11.5 to 11.7 mV against 7.8 to 9.7 around), none on VSS
   * - combined figure, worst rail (``make check-ir-budget``)
     - 
     - 12.35 mV on VDD, limit 24 mV

The repair still clears the VSS channel ends, but VDD's outer channel ends are now hot spots by the rule, which they were not in closure-c.
The next section traces them.

VDD along the partitions' port edge
-----------------------------------

The VDD grid has a TopMetal2 strap along the partitions' port edge, at y = 1,651.34 to 1,675.34 um, which the partitions' VDD pins reach through 108 vias of 12 cuts on their last 11.7 um.
In the layout handed off with release 1.0, on closure-c's floor plan, the grid's TopMetal1 straps north of the partitions started at y = 1,670.26 um, 5.08 um inside that strap, and pdngen joined each of the 56 to it with a via of four cuts.
Closure-d raised the partitions by 3.42 um, so the same straps start at 1,673.68 um, 1.66 um inside the strap, where no via fits, and pdngen placed none.
The strap along the edge then reached the northern grid only through the channel straps, and it read the partitions' drop.

The outer channels hang on that strap.
Their VDD straps have their northmost TopMetal2 via on it, and the channels hold fill and decap cells only, apart from 39 small cells at the north end of the channel between partitions 2 and 3.
Every VDD rail of a channel meets the channel strap through a stack of four cuts, and in sign-off's current report those stacks carry about 1 pA each, so the rails read the strap's voltage:

.. code-block:: text

   Metal1,1127.9600,1663.2000,Metal2,1127.9600,1663.2000,1.154e-12
   Metal5,1127.9600,1663.2000,TopMetal1,1127.9600,1663.2000,1.154e-12

The channel between partitions 0 and 1 has no powered cell in its hot tiles and read the same drop as the one with cells (11.78 against 11.93 to 11.98 mV before repair).
The spots therefore come from the strap they hang on and not from current in the tiles.
The four-cut stacks carry no current there, and the banks are more than 500 um away, so neither of those changes of closure-d is involved.
VSS has no strap on the edge.
Its TopMetal2 straps lie at y = 1,619.34 to 1,643.34 and 1,699.34 to 1,723.34 um, so its channel ends lie between a strap over the partitions and one over the northern grid, where the channel straps' extension lowers them.

The channel extension barely moved the VDD ends (11.78 to 11.52 mV).
In sign-off's current report the analysis joins the VDD extension, which abuts the channel strap at y = 1,678.95 um, to the strap only through one segment from the strap's last node to the extension's far end (0.80 mA over 1,352 um), while on VSS it also joins the extension's first via, 36 um away (3.4 mA):

.. code-block:: text

   TopMetal1,1126.9800,3030.2000,TopMetal1,1127.9600,1678.3200,8.043e-04
   TopMetal1,1136.1000,1718.2000,TopMetal1,1137.0800,1682.1000,3.409e-03

In metal the abutting shapes are one wire, so the VDD extension is worth more than sign-off credits it with.

Repair
~~~~~~

The repair stage now joins every TopMetal1 strap end that lies inside a TopMetal2 strap of its net, or less than 10 um short of it, and has no via there.
Each such end gets a via of 2 by 2 cuts (3.86 um high, with the full crossing's cut size and spacing), and the TopMetal2 strap is widened over the row of those ends to hold the vias.
The ends and straps are found by query, and the script holds no coordinates.
On closure-d it finds the 56 VDD straps north of the partitions and widens the edge strap by 2.2 um from x = 36.08 to 4,520.08 um.
Nothing is added on TopMetal1 or below, because the vias' TopMetal1 part lies inside the straps, and TopMetal2 carries power only, so the global route should not change.
The channel straps and their extension stay as before.
The new via and the widening are listed in ``ir_repair.txt`` like the other shapes, and ``before_repair.tcl`` takes all 129 out again, which leaves the layout of closure-d's ``final_before_repair.def`` with one unused via definition more.

Run ir-d1 checked the step on closure-d's final layout.
The closure-d repair's shapes were taken out, the stage's script ran on the result and listed the same 129 shapes as on closure-d's ``3_pdn.odb``, and sign-off's IR analysis ran on its DEF (``--only ir``), followed by ``make ir-maps`` and ``make check-ir-budget``.
The before column is closure-d's ``make ir-before``, which is the same layout as ir-d1 without the repair.
On the same DEF, which keeps closure-d's placement and routing, sign-off's ``slack`` and ``electrical`` checks passed with setup slack +0.034 ns and hold slack +0.041 ns, within 0.02 ps of closure-d, and its ``grid`` and ``routing`` checks passed, the router's checker included.
Sign-off's ``drc`` and ``lvs`` passed on a GDS streamed from that DEF by the flow's GDS step (DRC with the main rules, as in every top run, and without the density rules).

.. list-table::
   :header-rows: 1

   * - Top, 1.25 times virus power
     - Before repair (closure-d)
     - After repair (closure-d)
     - After the extended repair (ir-d1)
   * - worst drop at virus power, sign-off
     - 0.806% (9.68 mV), VDD
     - 0.799% (9.59 mV), VDD
     - 0.739% (8.87 mV), VSS
   * - VDD and VSS worst
     - 12.10 and 11.53 mV
     - 11.99 and 11.09 mV
     - 10.97 and 11.09 mV
   * - VDD mean drop at virus power, sign-off
     - 4.71 mV
     - 4.78 mV
     - 6.48 mV
   * - hot spots besides the partitions' current points
     - 3 on VDD, 2 on VSS
     - 3 on VDD
     - none
   * - combined figure, worst rail (``make check-ir-budget``)
     - 
     - 12.35 mV on VDD
     - 11.44 mV on VSS

The tiles that were hot, worst drop against the mean of their neighbours:

.. list-table::
   :header-rows: 1

   * - Tile (x, y in um)
     - Rail
     - Before repair (closure-d)
     - After repair (closure-d)
     - ir-d1
   * - 3400, 1600
     - VDD
     - 11.98 against 9.83 mV
     - 11.73 against 9.69 mV
     - 10.18 against 9.91 mV
   * - 3400, 1640
     - VDD
     - 11.93 against 7.79 mV
     - 11.67 against 7.76 mV
     - 10.12 against 9.85 mV
   * - 1120, 1640
     - VDD
     - 11.78 against 7.81 mV
     - 11.52 against 7.79 mV
     - 9.98 against 9.89 mV
   * - 3400, 1640
     - VSS
     - 11.40 against 8.44 mV
     - 9.83 against 8.30 mV
     - 9.83 against 8.30 mV
   * - 1120, 1640
     - VSS
     - 11.20 against 8.44 mV
     - 9.68 against 8.40 mV
     - 9.68 against 8.40 mV

The partitions' worst VDD point fell by about 1 mV, because their pins now draw from the northern grid as well.
The northern grid carries that current, so the VDD drop over the crossbar strip rose from about 6.5 to 9.7 mV and sign-off's mean VDD drop from 4.78 to 6.48 mV, all below the partitions' points.
VSS did not change.

Clock buffers in the hot tiles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

We listed the cells in each tile that was hot on either rail whose output drives a clock pin, with their power in the virus window from sign-off's power run of closure-d:

.. list-table::
   :header-rows: 1

   * - Tile (x, y in um)
     - Cells besides fill and decap
     - Clock buffers
   * - 1120, 1640
     - none
     - none
   * - 3400, 1600
     - 14, 32 uW
     - ``clkbuf_leaf_329__00855_`` (sg13g2_buf_4, 6.6 uW)
   * - 3400, 1640
     - 31, 29 uW
     - ``clkbuf_leaf_284__00855_`` (sg13g2_buf_4, 7.0 uW)

No clock buffer was spread.
In ir-d1 only the partitions' current points remain hot, and no cell of the top stands in those tiles.
A tile without any cell read the same drop as the tiles with the two leaf buffers, and the buffers draw about 11 uA together, so spreading them cannot lower the channel ends.

On the release layout (release-4)
----------------------------------

Release 1.1's grid cuts every other TopMetal1 pair over the slab and the crossbar and thins the rail stacks in the port band (:doc:`routing_margin`).
On that grid the repair stage added 57 strap-end vias, widened the VDD TopMetal2 strap along the port edge and carried 7 channel straps north; a crossing that already holds a strap-end via gets no second one, after release-3 broke TV2.a and TV2.b there.
``make ir-before`` and ``make ir-maps`` ran in the clone of the release run:

.. list-table::
   :header-rows: 1

   * - Top, release-4
     - Before repair
     - After repair
   * - worst drop at virus power, sign-off
     - 0.856% (10.28 mV) on VDD, 0.814% (9.77 mV) on VSS, both at the channel end at x = 3,400 um
     - 0.875% (10.50 mV) on VDD, 0.778% (9.33 mV) on VSS
   * - VDD and VSS worst at 1.25 times virus power
     - 12.85 and 12.21 mV
     - 13.13 and 11.67 mV
   * - hot spots besides the partitions' current points
     - 21 on VDD, 9 on VSS: the outer and middle channel ends at the port edge (12.0 to 12.9 mV against 8.8 to 10.3 mV) and a row along the upper banks' pins in the slab channel (7.6 to 8.7 mV against 6.3 to 7.1 mV)
     - none on VDD; on VSS the single current points of the four lower slab banks, 7.61 to 7.84 mV, with no neighbouring tile holding a pin
   * - combined figure, worst rail (``make check-ir-budget``)
     - 
     - 12.28 mV on VDD, limit 24 mV

The repair lowers the hot tiles but raises the top's worst VDD drop by 0.2 mV, because the port-edge strap now also feeds the partitions from the northern grid, as in ir-d1.

Every hot tile before the repair holds at most two clock buffers (``sg13g2_buf_4`` and ``sg13g2_buf_8`` leaves, a few microwatts each), and the channel end at x = 1,120 um holds none while reading like the one at x = 3,400 um.
The repair cleared every one of those tiles without moving a cell, so no clock buffer was spread.
The four lower banks stand in tiles of their own with no pin beside them, so the plan's rule holds them to the first test alone (above 7.5 mV at 1.25 times virus power), which they pass by 0.1 to 0.3 mV.
Every other pair over the banks is cut, so the banks' Metal5 straps meet half as many TopMetal1 straps as in closure-d; the upper banks, nearer the northern taps, stay below the line.
They are within every limit, and like the partitions they are single current points in sign-off's model, but they are hot spots by the rule and are listed as open.
The worst VDD cell, a clock leaf buffer in the port band at (1,688, 1,806) um, reads 13.13 mV against neighbours that the rule does not separate from it.

Pictures
--------

The maps were drawn by ``make ir-maps`` and ``make ir-before`` (``scripts/ir_map.py``) from the release run release-5 of release 1.2, before the repair and the IR ECO and after both, and kept in ``doc/images`` up to release 2.0. ``doc/images`` now holds only the current release's maps (record Release 2.1), and the hand-off of release 1.2 holds release-5's.

Open
----

- The extended repair went through the flow in release-4, which signed off.
  The widening raises TopMetal2's density in the 200 um windows at the edge from 58.3% to 59.4% by our count, against at most 64.0% elsewhere and the kit's 70%, which sign-off's DRC leaves out.
- Sign-off's IR analysis joins a strap and an abutting extension only through some of their nodes (see above), so the channel extensions count for less than their metal.
- The partitions' current points stay hot spots by the rule, because sign-off models each partition as one point; the partition's own map has none.
- The four lower slab banks' current points are hot spots on VSS in release-4, 0.1 to 0.3 mV over the rule's 7.5 mV.
- A lighter base grid with more targeted repair was not tried.
