Top layout of release 2.1
=========================

Release 2.1 lays the top out anew from this commit's partition.
The top's flow reads the partition abstract and timing views that ``make views-compositor`` writes from the partition built in the same folder, and nothing of release 1.2 or 1.3.
The slab channel's power grid and the wider TopMetal2 straps in the north are drawn before placement (plan, section Slab channel), the hot-spot repair stays a stage before placement, decap cells take part of the row gaps before detailed routing, and spare cell clusters go in after scan stitching.

Build
-----

The extraction of release 1.3's commit, its frozen partition build and the frozen partition views (``base-views-compositor``), ``make check-release-base`` with its fault target and digests, the metal-only IR ECO stage with its separate final database and GDS, its sign-off configuration and the base-layer check with its two test cases are gone.
``make signoff-lourmarin_vr`` runs ``signoff/lourmarin_vr.toml``, and ``make ir-before`` analyses the final layout without the repair's shapes only.
``make check-equiv-fault`` now takes a copy of the partition's final netlist with its first two-input NAND turned into a NOR, since release 1.2's netlist is no longer built.

The partition was rebuilt in run top-layout-2.1 with the committed flow.
Its ``final.def`` and its views are byte for byte those of release-7, and ``strmcmp`` found its GDS equal to release-7's (exit 0), the two files differing only in the times of writing.
The top's sign-off reads the partition's sign-off report, which must be on the same GDS, so release-7's partition GDS and its sign-off folder were copied into the build rather than running the partition's sign-off again.

Trials
------

Each trial ran the committed scripts at six threads from the same floor plan as far as the route after the repair on global routes.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over capacity, first route and after repair
   * - top-1
     - every pair across the slab channel, spare clusters over the whole core
     - 0 and 1 (Metal2, (2,095, 2,160) um, below lower bank 2's south-east corner)
   * - top-2
     - as top-1, 100 rounds against overflow in the second route
     - 0 and 1, the same edge
   * - top-3
     - as top-1 without spare cells
     - 0 and 0
   * - top-4
     - as top-1, spare clusters north of the upper bank row and in the crossbar strip between the port band and 100 um below the lower bank row
     - 2 (Metal2, (2,095, 2,160) and (2,095, 2,282) um, beside bank 2)
   * - top-5
     - as top-4, no channel segment on the two cut pairs within two gcells of a bank's side edge
     - 1 (Metal2, (2,095, 2,542) um, above bank 3's east edge)
   * - top-6
     - as top-5, and no stacks on those pairs within two gcells north of the upper bank row
     - 0 and 0, the flow of run top-layout-2.1

Every edge over capacity lay in the gcell column beside the east edges of banks 2 and 3, where the pair at x = 2,096 um stands 1.4 um off the banks and the nets of the middle gap between the bank columns turn round the banks' corners.
The spare clusters in the crossbar strip near the banks crowded its multiplexers there, and their placement moved the overflow along that column.

Run top-layout-2.1
--------------

``make gds-lourmarin_vr`` in a fresh build folder:

.. code-block:: text

   wide TopMetal2 straps: 22 straps from y 2170.82 um to the north edge
   straps over the slab and crossbar: 58 straps cut, 54 of them kept across the slab channel,
       22927 vias removed, 3710 stack vias thinned in the port band
   ir repair: applied, 84 vias on strap ends with 1 TopMetal2 straps widened, 7 channel straps
       carried north with 102 vias
   spare cells: 540 in 54 clusters at a pitch of 250.0 um, ... every row point within 267.8 um
       (x plus y) of a cluster; 18195 logic cells before
   5_1_global_route_before: no gcell edge over the adjusted capacity
   5_1_global_route: no gcell edge over the adjusted capacity
   decaps: 184789 cells, target 6500 pF
   final: worst setup slack 0.862 tns 0.000 worst hold slack 0.056

The router's and the antenna reports of the detailed route, the ECO round and the final layout are empty.
The repair placed 27 more strap-end vias than on release 1.2's grid (57), at the ends of the channel segments.
The partitions' port edges kept the VDD strap widening of release 1.1, and no strap wider than 34 um was drawn.

Routing margin
~~~~~~~~~~~~~~

Both global routes end with no gcell edge over the adjusted capacity.
The router reads the tightest area, over upper bank 3, at 108% of what detailed routing can fill after the first route and 116% after the repair (119% in margin-9).
``make channel-tracks`` counts the guides in the slab channel, between the bank rows, against the tracks left after the reserves and the supply shapes (in gcell tracks, 11,951 gcells):

.. code-block:: text

   layer       tracks    grid   first route   after repair   release 2.0's grid
   Metal2       71130     576   13667 19.2%   13828 19.4%      294 covered
   Metal3      132012    1156   39844 30.2%   40295 30.5%      591
   Metal4      160763     576   11705  7.3%   11683  7.3%      294
   Metal5      182341    2045   56393 30.9%   56259 30.9%     1045
   TopMetal1    32720    5020     946  2.9%     958  2.9%     2854

The channel's segments take 2,166 more TopMetal1 gcell tracks and 1,000 more Metal5 gcell tracks than release 2.0's grid, and the channel uses under a third of what is left on every layer.
A guide of one gcell counts as pin access and takes no track, so the figures count tracks on gcell edges.

Decaps and density
~~~~~~~~~~~~~~~~~~

``insert_decap`` placed 181,373 ``sg13g2_decap_8`` and 3,409 ``sg13g2_decap_4`` (6.50 nF), half of the row gap sites, and plain fill took the rest.
The target follows from release-7's top GDS, whose Activ we measured at 33.8% of the die with the partitions of release 2.0, and from about 1.0 um2 more Activ in a ``decap_8`` than in a ``fill_8``.
Sign-off's power counts the decaps at 0.145 mW of the top's 27.10 mW of cells, and its IR analysis draws their current.

The kit's density deck on the final GDS (the commands of ``make density-lourmarin_vr`` at two threads, 2,399 s, while sign-off ran):

.. code-block:: text

   AFil.g     global Activ density                                  36.02%    min 35%  PASS     0        deck         die
   AFil.g2    lowest Activ density of 77 windows, 800 um square     32.16%    min 25%  PASS     0        measured     (2800.00,0.00)
   TM2.d      global TopMetal2 density                              66.86%    max 70%  PASS     0        deck         die
   density lourmarin_vr: 37 rules, 0 over their limits (none), every figure agrees with the deck's markers

TopMetal2 keeps release 1.2's 66.86%, since the straps are the ECO's, and no plate is over 35 um.

IR drop
~~~~~~~

Sign-off's IR analysis of the final layout (``--only ir``, folder ``build/so_ir_2``) and the maps:

.. code-block:: text

   lourmarin_vr VDD: worst 14.363 mV at DECAP_17614 (2041.2, 1806.2), 405431 pins, 3870 tiles, 4 hot spots
   lourmarin_vr VSS: worst 11.859 mV at u_compositor_0 (564.9, 842.7), 405423 pins, 3676 tiles, 4 hot spots

The only hot spots on either rail are the partitions' single current points.
``scripts/ir_budget.py`` on the same folder gives 12.75 mV on VDD at partition 0 (top 12.13 mV and partition 0.62 mV at 1.25 times virus power) and 12.29 mV on VSS, against 24 mV.
The whole sign-off run reads the same ``final.def``.
The six tiles of release 2.0 beside upper bank 5, VSS at 1.25 times virus power against the mean of their neighbours:

.. list-table::
   :header-rows: 1

   * - Tile (x, y in um)
     - release-7
     - top-layout-2.1
   * - 2,480, 2,400
     - 8.93 against 7.36 mV, 21.3% above
     - 6.97 against 6.71 mV, 3.8%
   * - 2,520, 2,400
     - 9.35 against 7.72 mV, 21.2%
     - 6.98 against 6.91 mV, 1.0%
   * - 2,560, 2,400
     - 9.35 against 7.74 mV, 20.8%
     - 7.35 against 7.00 mV, 4.9%
   * - 3,240, 2,400
     - 8.16 against 6.80 mV, 20.0%
     - 6.99 against 6.42 mV, 8.8%
   * - 3,320, 2,400
     - 8.05 against 6.67 mV, 20.8%
     - 6.80 against 6.32 mV, 7.5%
   * - 3,360, 2,400
     - 8.07 against 6.67 mV, 20.9%
     - 6.70 against 6.32 mV, 6.0%

Every channel tile lies within 11.1% of its neighbours on VSS and 13.3% on VDD, and the channel's worst is 7.86 mV on VSS and 9.84 mV on VDD.

The worst drop at virus power is 11.49 mV on VDD (0.958%, against the top's 12 mV), from 10.60 mV in release 2.0, and 9.49 mV on VSS at partition 0's point, from 9.50 mV.
The VDD worst lies on the rail at y = 1,806.84 um in the port band, between x = 1,600 and 2,080 um, which read 11.2 to 11.5 mV where the rows 40 um north and south read 9.3 to 10.1 mV.
In release 2.0 the same rail was the worst (10.60 mV at a clock leaf buffer at x = 1,688 um).
The port band's kept pairs meet every other rail of their net, so a rail there is fed only every 316.8 um, and the crossbar's cells round x = 2,000 um now draw 41 to 53 uW a tile on it.
Elsewhere the grid reads as in release 2.0 or up to 0.7 mV lower, from the north edge to the crossbar strip.
The thinning keeps Metal3 tracks at the port edges, where the last edges over capacity lay (record "Routing margin, test-port path and reset root"), so it was left as it is in this run.

Sign-off
~~~~~~~~

``make signoff-lourmarin_vr`` (``signoff/lourmarin_vr.toml``, folder ``build/signoff_top``, 72 minutes) is not signed off. Its ``routing`` check ended in an error, because the router's checker had not finished the second of its two tilings after 30 minutes.

.. code-block:: text

   ERROR routing      5 of 6 items passed, 3911 s
           error rules: openroad had not finished after 30 minutes (patience = 3 triples every time-out)

The first tiling took 28 minutes where release-7's took 1.5, with the top's 185,000 decap cells and the machine loaded by other runs, and the second 3.5 minutes in release-7.
The flow's own check of the final layout (``reports/final_drc.rpt``) is empty.
``signoff/lourmarin_vr.toml`` now sets ``patience = 3``, which triples every time-out, for the next run, which was not made.
Its ``record`` check failed too, since the layout moved three figures of ``runs/signoff.csv`` beyond their tolerance (cell area 444,400 against 429,170 um2, 904 against 906 excepted endpoints, setup slack +0.571 against +1.049 ns); the next whole run needs ``SIGNOFF_ARGS=--record``.

.. code-block:: text

   SIGNOFF FAIL lourmarin_vr (not signed off): 29 passed; failed: routing, record; not applicable: frozen, rebuilt, faults

Every other check passed, timing (``slack`` 48 of 48 items), IR, DRC, LVS, antenna, grid, equivalence, the benches, mutants and gate-level simulation among them.
Its IR figures equal those of ``build/so_ir_2`` above, and ``make ir-maps`` and ``make check-ir-budget`` on its folder gave the same maps and ``IR BUDGET PASS``.
Slack in every mode and corner from its reports (ns), against release 2.0's top:

.. list-table::
   :header-rows: 1

   * - Check
     - Release 2.0 (record-2.0)
     - Release 2.1 (top-layout-2.1)
   * - setup, func, slow / typ / fast
     - +1.049 / +2.782 / +3.462
     - +0.571 / +2.551 / +3.305
   * - setup, shift, slow / typ / fast
     - +8.045 / +8.806 / +9.215
     - +7.689 / +8.580 / +9.058
   * - hold, func and shift, slow / typ / fast
     - +0.288 / +0.165 / +0.055
     - +0.254 / +0.123 / +0.043

The worst setup path runs from ``u_slab.g_bank[6].read_register[22]`` to ``u_compositor_0``'s slab response pin, across the die from the east bank column to the west partition, and the worst hold path from ``u_plane_input.g_entry[10].stored[10]`` into bank 2's SRAM.

Run record-2.1
--------------

Run top-layout-2.1 laid the top out against this flow's own partition before the sampler change of release 2.1 was committed.
Record-2.1 ran the same scripts in a fresh clone of commit 7d68c3f, against the partition with that change, whose timing views moved the top's figures (the flow's final setup slack +1.411 ns, from +0.862 ns).
With ``patience = 3`` the top's sign-off passed every check, ``routing`` among them (3,877 s into the run of top-signoff-2.1, the same layout in a second build).
Its figures are in the record Release 2.1: setup +0.856 ns and hold +0.059 ns, 215.9 mW, a worst drop of 11.48 mV on ``VDD`` and 9.49 mV on ``VSS``, global Activ 36.02%, both global routes with no edge over capacity.
The spare stage placed the 540 cells with every row point within 287.3 um of a cluster, and ``insert_decap`` 184,882 decap cells.
``make ir-before`` ran there too, so the maps before and after the repair are both of release 2.1's layout.

Port-band trials
----------------

After record-2.1, four trials tried to lower the worst ``VDD`` drop of record-2.1's layout (11.48 mV at virus power, on the rail at y = 1,784 um between the stacks at x = 2,022 and 2,339 um).
On that rail and every other rail of the port band the stacks stand 316.8 um apart, since a kept pair meets only every other rail of its net there; the rails 7.56 um south and north read at most 10.12 and 10.23 mV, so the rail's own load between its stacks adds about 1.3 mV (sign-off's ``VDD.voltage.csv`` of record-2.1).
Each trial changed ``flow/lourmarin_vr/pdn.tcl`` in a scratch clone of commit e18de5f whose build held record-2.1's partition, ran the top's flow at six threads from the floor plan to the GDS, and ran sign-off's IR analysis alone (``signoff run signoff/lourmarin_vr.toml --only ir``) and ``make ir-maps`` on it.
The partition's GDS and sign-off folder are record-2.1's; with a partition GDS written again, sign-off's IR analysis gave the partitions no power.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change to the grid script
     - Global route, first and after repair
     - Worst drop at virus power
     - Hot spots at 1.25 times virus power
   * - port-band-1
     - ``VDD`` keeps every stack in the port band; ``VSS`` is thinned as before (1,820 stacks thinned, against 3,710)
     - 4 edges over capacity in the first route, in the gcell column of the kept pair at x = 2,336 um, y = 1,670 to 1,742 um, each over by one track; detailed routing not started
     - not run
     - not run
   * - port-band-2
     - ``VDD`` is thinned only in the band's lowest 80 um, where the crossbar's nets turn into the ports (2,590 thinned)
     - 0 and 0
     - 9.94 mV on ``VDD`` at (2,303.5, 1,685.4) um, 9.50 mV on ``VSS`` at partition 0's point
     - the partitions' points, and on ``VSS`` the channel tile at (2,640, 2,400) um, 8.72 against 7.25 mV (20.3% above), beside bank 5
   * - port-band-3
     - as port-band-1, but the two kept pairs next to the die's middle stay thinned in the lowest 80 um (1,875 thinned)
     - 0, and 1 edge over capacity after the repair, at the kept pair at x = 3,287 um, y = 1,706 to 1,714 um; detailed routing not started
     - not run
     - not run
   * - port-band-4
     - as port-band-2, and the TopMetal2 straps that cross the port band widened to 34 um like those in the north (28 wide straps, against 22)
     - 0 and 0
     - 9.95 mV on ``VDD`` at (2,306.4, 1,685.4) um, 9.48 mV on ``VSS`` at partition 0's point
     - the partitions' points only

The change of port-band-2 is one condition on the thinning loop, in the line that destroys a stack: a stack is kept on ``VDD`` unless it lies below ``$band_bottom`` plus 80 um.

.. code-block:: tcl

   if {($name ne "VDD" || $y < $band_bottom + [ord::microns_to_dbu 80.0]) && $x >= [$wire xMin] && $x <= [$wire xMax] && $rail % 2 != $turn} {

Port-band-2 lowered the worst ``VDD`` drop by 1.54 mV to 9.94 mV, below release 2.0's 10.60 mV; the new worst lies on the lowest rails of the band, which stay thinned.
Its flow ended at +1.511 ns setup and +0.051 ns hold, and sign-off's timing alone (``--only slack``) passed all 48 items with +1.358 ns setup and +0.072 ns hold.
A whole sign-off of port-band-2 in its scratch build then passed every check but the record, which failed only because the layout moved setup slack:

.. code-block:: text

   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 1.3578, recorded as 0.85567 (within 0.2)
   SIGNOFF FAIL lourmarin_vr (not signed off): 30 passed; failed: record; not applicable: frozen, rebuilt, faults

But its placement moved cells beside bank 5, and a ``VSS`` tile of the slab channel became a hot spot again, at 20.3% above its neighbours against the rule's 20%, where record-2.1 has 16.3% in the tile beside it.
Port-band-4 kept the same ``VDD`` figure, so the wider straps over the port band gave nothing there: the drop on those rails comes from their own stacks and the straps below, not from the TopMetal2 straps.
Its placement left no channel hot spot, which shows how near the channel's worst tile stands to the rule in any placement.
Its flow ended at +1.469 ns setup and +0.054 ns hold.
A whole sign-off of port-band-4 (``signoff run signoff/lourmarin_vr.toml`` in its scratch build, 55 minutes) did not sign it off:

.. code-block:: text

   FAIL  lvs          10 of 11 items passed, 2278 s
           fail shorts: 1 shorts: VDD [ANTENNA_1/VDD (1567.92, 1963.71)] with VSS [ANTENNA_1/VSS (1567.92, 1963.71)]
   FAIL  routing      5 of 6 items passed, 3007 s
           fail shorts: 1 shorts: VDD to VSS on TopMetal2 at 2851.640 1681.605 um
   FAIL  record       19 of 20 items passed, 0 s
           fail setup_slack_ns: 1.2333, recorded as 0.85567 (within 0.2)
   SIGNOFF FAIL lourmarin_vr (not signed off): 28 passed; failed: routing, lvs, record; not applicable: frozen, rebuilt, faults

Timing passed in every mode and corner (48 of 48 items, +1.233 ns setup, +0.057 ns hold), and DRC, antenna, IR and the benches passed.
The kit's density deck on its GDS (``make density-lourmarin_vr``) gave TopMetal2 68.81% against the 70% maximum, but found a TopMetal2 plate wider than 35 um with no slit at (2,277.86, 1,650.34) um, and the target failed on that rule.
Both faults come from the repair stage, which widens a TopMetal2 strap toward the other rail's where a channel segment ends near it. Its joint on the ``VSS`` strap at y = 1,690.34 um reaches down to 1,678.87 um between x = 2,277.86 and 3,425.42 um (``3_repair.def``), which overlaps the ``VDD`` strap below it once that strap is 34 um wide (up to 1,684.34 um) and makes the ``VSS`` plate 45.5 um wide. Widening the port band's straps would need the repair stage to take the wider straps into account.
The record check failed because the layout moved, as any new layout would.


Neither change is in release 2.1, whose release run (release-8) had started on commit e18de5f before the trials ended: a layout change moves the top's record figures beyond the record check's tolerance, so it needs a record run and a release run of its own.
Port-band-2's grid is the candidate for the next layout, once the channel tile beside bank 5 is brought back under the hot-spot rule; the density deck was not run on its GDS.

Not checked
-----------

- ``make ir-before`` was not run on top-layout-2.1's own layout; it ran on record-2.1's (above).
- ``check-outline`` and ``check-flat-timing`` ran by their commands while sign-off ran, not through make (both passed; flat setup +0.576 ns and hold +0.020 ns).
- The density deck ran by its own commands beside sign-off, not through ``make density``, and the partition's deck was not run again, since its layout is release-7's.
- The routing check of sign-off did not finish (above), and ``make check-faults`` was not run; ``check-equiv-fault`` alone ran by its commands and saw ``equivalence: exit 1`` on the faulty netlist.
- In the layout of record-2.1 the port band's rails were not given more stacks and the TopMetal2 straps over the port band were not widened; the trials above tried both after the run, and neither change is in release 2.1.
- The partitions' current points stay hot spots by the rule, as in every release.
