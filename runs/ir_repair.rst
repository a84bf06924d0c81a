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
Their cause was not traced, and the repair was not extended to VDD.

Pictures
--------

The pictures in ``doc/images/`` are drawn by ``make ir-maps`` and ``make ir-before`` (``scripts/ir_map.py``): the top's from closure-d, the partition's from closure-c, whose partition layout closure-d repeats. The hand-off of release 1.0 holds closure-c's maps.

.. image:: ../doc/images/ir_lourmarin_vr_VSS_before.png
   :width: 640

.. image:: ../doc/images/ir_lourmarin_vr_VSS_after.png
   :width: 640

Open
----

- In closure-d, the north ends of the outer channels are hot spots on VDD (11.5 to 11.7 mV at 1.25 times virus power), within every limit; no repair covers them.
- The partitions' current points stay hot spots by the rule, because sign-off models each partition as one point; the partition's own map has none.
- A lighter base grid with more targeted repair was not tried.
