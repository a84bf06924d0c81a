Closure on the frozen outline
=============================

Both levels were rebuilt on the frozen RTL and outline with five changes to the flow: hold repair only where a path misses, a reset tree built as a placement step, the partition's straps and gcells kept off the ray banks' corner, a hot-spot repair stage at the top (see :doc:`ir_repair`), and a second limit repair after the top's ECO.
Each whole run was ``make signoff`` in a fresh clone.

- closure-a (commit c12b327, without the hot-spot repair): the partition passed every check but ``record``, whose setup slack had moved from +0.301 to +0.614 ns. The top failed setup by 0.078 ns on ``scan_in[0]`` and one pin at 311 fF against 300.
- closure-b (commit a06a5a5): ``SIGNOFF PASS`` at both levels, recorded.
- closure-c (commit 9f9db70): the same layouts with the new virus (see :doc:`virus_ranking`) and the partition's own bench, ``SIGNOFF PASS`` at both levels, recorded; its figures are in the README.
- closure-d (commit f1de301): the top's new floor plan, which clears its global-route overflow (below), ``SIGNOFF PASS`` at both levels, recorded, in 46 minutes for the whole ``make signoff``; its figures are in the README. The partition's layout is the same as closure-c's.

The before columns below are compositor-signoff-3 and top-signoff-2, the after columns closure-b.

Hold repair and the cell census
-------------------------------

The repair pads ends that already meet its margin unless told not to, so the ECO round on extracted wires paid the 0.1 ns margin a second time.
In compositor-signoff-3 it added 405 hold buffers for 20 ends under the margin, and in top-signoff-2 1,376 for 12.
Every hold repair now takes ``-hold_missed_only``, the tree and global-route stages repair to 0.1 ns on estimated wires, and the ECO round repairs only ends under 0.05 ns on extracted wires, which covers the difference between the flow's extraction and sign-off's.
The ECO rounds of closure-b added no hold cell at either level.

We counted every cell that is not in the synthesized netlist by what it drives (``make census``, ``scripts/census.tcl``).
A hold cell counts for the corner at which its endpoint has less hold slack, which was the fast corner for all of them.

.. list-table::
   :header-rows: 1

   * - Added cells
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - hold at SRAM or partition inputs
     - 171
     - 130
     - 275
     - 75
   * - hold between registers
     - 437
     - 155
     - 2,081
     - 392
   * - clock tree
     - 709
     - 689
     - 1,689
     - 1,683
   * - reset
     - 65
     - 58
     - 741
     - 822
   * - scan enable
     - 844
     - 888
     - 787
     - 762
   * - ports
     - 406
     - 403
     - 262
     - 251
   * - tie cells and their buffers
     - 922
     - 949
     - 1,070
     - 1,084
   * - antenna diodes
     - 298
     - 298
     - 1,523
     - 1,503
   * - setup and long wires
     - 1,554
     - 1,557
     - 4,595
     - 5,364
   * - all added cells
     - 5,406 (48,820 um2)
     - 5,127 (46,296 um2)
     - 13,023 (119,714 um2)
     - 11,936 (115,153 um2)
   * - hold cells
     - 608 (5,363 um2)
     - 285 (3,308 um2)
     - 2,356 (20,394 um2)
     - 467 (5,470 um2)

Hold between registers counts the scan paths too, and a few hold cells whose ends are timed only in the shift mode.
To see which corner needs the hold cells, the tree stage was repeated on the same placement with one corner loaded: the partition then added 150 hold cells at the slow corner alone and 65 at the fast corner alone (176 with both), and the top 38 and 344 (281 with both).
The SRAM inputs need their delay at the slow corner, where the SRAMs' hold times are longest, and the top's register-to-register paths need theirs at the fast corner, where its 0.66 ns of skew counts most.

.. list-table::
   :header-rows: 1

   * - Hold slack
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - flow, after global-route repair (estimated wires)
     - +0.100 ns
     - +0.100 ns
     - +0.099 ns
     - +0.096 ns
   * - sign-off, fast corner, both modes
     - +0.135 ns
     - +0.062 ns
     - +0.110 ns
     - +0.066 ns

Reset tree
----------

Timing repair on the bare core reset net had strung buffers in series: 29 from the synchronizer's output mux to ``u_compositor_1/rst_n`` in top-signoff-2, and inside the partition 11 from ``rst_n`` to the memory-test address counter.
After global placement, a step of its own (``flow/lib/fanout_tree.tcl``) now removes the buffers on the net and builds a tree from the sinks' places, eight loads a buffer: 556 buffers in three levels at the top and 40 in two in the partition.
``make reset-tree`` reads each routed layout at the slow corner with the kit's extraction rules.

.. list-table::
   :header-rows: 1

   * - Core reset
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - buffers and inverters in the tree
     - 69
     - 61
     - 824
     - 875
   * - depth, in buffers
     - 11
     - 8
     - 34
     - 23
   * - wire
     - 11.6 mm
     - 10.1 mm
     - 80.1 mm
     - 101.5 mm
   * - worst slack at a sink
     - +0.332 ns
     - +0.765 ns
     - +1.443 ns (``u_compositor_1/rst_n``)
     - +2.946 ns (``u_compositor_2/rst_n``)

At the top, 16 of the 23 levels are repeaters on the wire from the synchronizer in the north-west test zone to the tree's root near the die's centre, and the tree carries more wire than the strung chain did.
The partitions' ``rst_n`` pins now have 2.9 ns in hand.

Global routing overflow
-----------------------

The partition's global route left five edges over the adjusted capacity at the south-east corner of ray bank 1, where the channel's nets turn north round the bank.
Three causes lay there:

- a TopMetal1 strap pair stood on the banks' east edge, and its via stacks down to the rails took most of Metal2 and Metal4 under it (the straps now start 10 um in from the west, so no pair is within 10 um of that edge);
- the gcells on the banks' edges were covered in part by the banks, which left them a sliver of capacity (the banks now stand off the core corner so that their east edges and the channel's edges lie just past a gcell line);
- Metal2 kept back 65% for pin access, and the corner's nets needed every track (it now keeps back 60%, and its demand stays at a quarter of what remains).

Each was tried at global route on the same placement: 4 edges after the strap move, 2 after the bank move, and none with the Metal2 share, which closure-b repeated.

The top's global route was not clean: closure-b's left 3,149 edges over the adjusted capacity, against 2,658 in top-signoff-2, all with free tracks, and detailed routing ended with no violation in both.
The overflow lay round the crossbar at the die's centre, between slab banks 2 and 4 and the partitions' north edge, where the tightest area read 112% of what detailed routing can fill.
Three attempts were judged at global route and none reached zero:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Edges over capacity
   * - as built (density 0.60, Metal3 keeps back 50%)
     - 2,928
   * - placement density 0.45, and 0.35
     - 1,868, and 3,676
   * - Metal3 keeping back 30%, and Metal2 50% as well
     - 301, and 252
   * - density 0.45, the adjustments shown to the placer, Metal2 50%, Metal3 25%, the rest 10%
     - 85, with 332 more hold cells and 83 edges after repair

Floor plan of the top (closure-d)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flow of release 1.0, rebuilt unchanged, left 2,989 edges over the adjusted capacity.
We mapped the router's congestion report in 200 x 100 um bins: of the 2,679 edges it listed (1,730 horizontal, 949 vertical), 2,250 lay between x = 1,600 and 2,200 um and y = 1,600 and 2,200 um.
That is the crossbar strip over partition 1's configuration and drain pins, and bank 2 and its channel above it.
The drivers of partitions 1 and 2's slab ports sat at x = 1,690 to 2,360 um, at the die's centre, and not over the ports at x = 1,205 to 1,611 and 2,348 to 2,754 um.
The nets in the overflowing edges were slab words, the view setup's configuration to all four partitions, and the drain responses.

Each trial below changed one thing and was judged at the first global route.
Trials xbar-1 to xbar-9 ran the stages' scripts outside make, so their tree lacked the skew bound of the tools' make include; xbar-10 to xbar-16 ran through make, as the flow does.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Edges over capacity
   * - xbar-1
     - each partition's crossbar cells held in a band along its north edge over its slab ports
     - 9,446: all 512 slab words then ran the whole strip
   * - xbar-2, -3, -4
     - crossbar strip 400, 500 and 600 um, from 250
     - 880, 260 and 252
   * - xbar-5
     - strip 500 um, slab channel 130 um, from 100
     - 99
   * - xbar-6
     - the register file out of the test zone
     - 59; its configuration registers had piled into the zone's south-east corner
   * - xbar-7
     - partition port edges and bank pin and west edges on gcell lines, Metal2 keeping back 60% and Metal3 45%
     - 38
   * - xbar-8
     - stacks of four cuts, not ten, from the rails to the TopMetal1 straps
     - 26
   * - xbar-9
     - Metal3 keeping back 40%
     - 16
   * - xbar-10
     - Metal4 and Metal5 keeping back 10%, from 15%
     - 9, and 8 after repair
   * - xbar-11, -12
     - the partitions' port edges on a gcell line; port nets held to their buffer
     - 10 and 8, then 10 and 6
   * - xbar-13
     - TopMetal1 keeping back nothing, from 15%
     - 0, and 0 after repair
   * - xbar-14 to -16
     - on xbar-13, chains that start on a core flop; Metal3 keeping back 35%; no cell within 14.4 um of the port edges
     - 1, 2 and 3; each change moved the placement, and the overflow returned in single tracks

Trials that did not help: placement density 0.55 (46 and 61 edges against 59 and 38), a strip of 550 um (46), 15 um of halo beside the banks (30), 100 rounds of the router's congestion passes (no change), and 5% kept back on Metal5 (6 edges against 3).

What the trials showed:

- The crossbar belongs at the centre. Held over the ports it needs every slab word along the whole strip, whose 250 um held about 800 horizontal tracks after the reserves by our count; gathered at the centre, each word runs only to the middle.
  The strip was too short for the centre's pin density and the words' turns, and at 500 um the overflow fell by an order of magnitude.
  The logic north of the slab lost about 290 um of its 780 and still has room.
- A gcell that a bank or partition covers in part keeps a sliver of its tracks, as at the partition's ray bank.
  The banks' pin edges, their west edges and the partitions' port edges now lie on the router's 7.2 um grid.
- A stack from a Metal1 rail to a 4 um TopMetal1 strap took ten cuts, and its landing pads blocked eight Metal2 and Metal4 tracks at every rail under every strap.
  Most of xbar-7's last overflows lay in gcells with a strap. Four cuts leave the pads about 1.5 um wide.
- TopMetal1 has three tracks in a gcell at its 2.28 um pitch, and any reserve took a whole one.
  It is the only layer that crosses the banks, and the last vertical edges over capacity were over banks 2 and 3.
- The last single-track edges come and go with any change that moves the placement (xbar-14 to -16).
  The flow stops on any edge over the adjusted capacity, before and after the repair on global routes (``stop_on_overflow`` in ``flow/lib/stage.tcl``).
  On xbar-12's reserves it stopped with 10 edges, as it should.

Closure-d is xbar-13's flow, committed as f1de301, with the reserves Metal2 60%, Metal3 40%, Metal4 and Metal5 10% and TopMetal1 0.

.. list-table::
   :header-rows: 1

   * - Top
     - Release 1.0 (closure-c)
     - Closure-d
   * - crossbar strip, slab channel
     - 250 um, 100 um
     - 500 um, 130 um
   * - edges over the adjusted capacity, first global route and after repair
     - 2,989 and about 3,100
     - 0 and 0
   * - tightest area of the first global route
     - 112% of what detailed routing can fill
     - 118% of what detailed routing can fill, over bank 3, with 0.1% of the die above 100%
   * - detailed route
     - 0 violations
     - 0 violations
   * - setup, func, slow corner, sign-off
     - +0.216 ns
     - +0.034 ns, on ``scan_in[0]`` into the register port's first scan flop; +1.324 ns on the core clock
   * - hold, fast corner, sign-off
     - +0.066 ns
     - +0.041 ns
   * - IR drop at virus power, sign-off
     - 0.75% (9.00 mV)
     - 0.80% (9.59 mV), at partition 0's current point

Density
-------

With the kit's density rules on (``decks.density = true``), the partition's GDS broke the global minimum densities of Activ, Metal1 to Metal5 (35%) and TopMetal1 and TopMetal2 (25%), and the 25% coverage of Metal1 to Metal5 in 800 x 800 um windows, 41 markers in all, because the merge added no fill.
The GDS merge of both levels now adds the kit's filler squares on Activ, Metal1 to Metal5 and TopMetal1 in 140 um tiles (``flow/lib/fill.py``), clear of the SRAMs on the layers they draw, of the partitions at the top and of the cell outlines on Activ.
On copies of layouts built during this work ahead of closure-b, the main deck and LVS stayed clean at both levels with the fill, and the density rules left two markers at the partition and one at the top:

.. list-table::
   :header-rows: 1

   * - Global density (minimum)
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - Activ (35%)
     - 32.4%
     - 33.3%
     - 30.9%
     - 32.3%
   * - Metal1 to Metal5 (35%)
     - 7.4 to 25.9%
     - 43.3 to 47.3%
     - 7.7 to 21.3%
     - 43.6 to 46.9%
   * - TopMetal1 (25%)
     - 19.4%
     - 33.4%
     - 16.4%
     - 34.6%
   * - TopMetal2 (25%)
     - 0%
     - 0%
     - 59.9%
     - 59.9%

- Activ stays under 35% at both levels because the rows, their filler cells and the macros cover all but 3.0% of the partition and 2.4% of the top, and sign-off allows no device layer over a cell; the kit's 8-site filler cell is itself 36.7% Activ.
- TopMetal2 stays empty in the partition by the plan, and the top's straps cross it at a 24 um gap in 80 um, which leaves room for at most 22.5% of fill.

Both need a change of the fill cells or a density check over the assembled block, so the density rules stay out of the sign-off configurations, and the release run checks the filled GDS with the main deck and LVS only.
The DRC of the filled partition took about twice as long as that of the unfilled one.

Partition bench
---------------

The partition's own bench and the mutants it catches are described in :doc:`bench_mutants`.
With it, the partition's sign-off in closure-c caught 28 of 30 mutants and 20 of 20 in control logic, against 19 of 20 with the top's bench alone in closure-b.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition before
     - Partition after
     - Top before
     - Top after
   * - setup slack, slow corner
     - +0.301 ns
     - +0.614 ns
     - +0.544 ns
     - +0.216 ns
   * - hold slack, fast corner
     - +0.135 ns
     - +0.062 ns
     - +0.110 ns
     - +0.066 ns
   * - static IR drop at virus power
     - 0.026%
     - 0.026%
     - 0.80%
     - 0.73%
   * - virus power
     - 45.1 mW
     - 45.4 mW
     - 202.1 mW
     - 203.4 mW
   * - placed cells
     - 22,447
     - 22,221
     - 24,689
     - 23,821
   * - die area (goal)
     - 1,826,237 um2
     - 1,826,237 um2
     - 13,868,000 um2
     - 13,868,000 um2
   * - DRC, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean
     - 0, 0, clean

The three worst paths of each group at each level were written from closure-d into ``runs/paths/`` by ``make worst-paths`` (``scripts/worst_paths.py``); the tables there are now record-2.3's, of release 2.3's top and release 2.1's partition, flat timing included.

Open
----

The global route, the test-port path, the tightest area and the reset root below were taken up for release 1.1 in :doc:`routing_margin`.

- The top's global route is clean in closure-d, but single-track edges over the adjusted capacity came back with each of three later changes that moved its placement (xbar-14 to -16); the flow stops on them.
- The top's worst setup path at sign-off is ``scan_in[0]`` into the register port's first scan flop in the functional mode, +0.034 ns (+0.311 ns in closure-c). The port's budget leaves it under 1 ns of the 10 ns bound between the core and register clocks, and the port's delay cell, which hold in the shift mode needs, takes 0.50 ns of it. Chains that start on a core flop (xbar-14 and -15) would remove the path, but moved the placement into overflow.
- The router reads the tightest area of closure-d's global route, over bank 3 on TopMetal1, at 118% of what detailed routing can fill; detailed routing there ended without violation.
- The partition's hold slack at sign-off fell from +0.135 to +0.062 ns, since no end is padded beyond its margin.
- At the top, the tree's root is 16 repeaters from the synchronizer, because the synchronizer stands in the test zone.
