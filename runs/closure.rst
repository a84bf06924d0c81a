Closure on the frozen outline
=============================

Both levels were rebuilt on the frozen RTL and outline with five changes to the flow: hold repair only where a path misses, a reset tree built as a placement step, the partition's straps and gcells kept off the ray banks' corner, a hot-spot repair stage at the top (see :doc:`ir_repair`), and a second limit repair after the top's ECO.
Each whole run was ``make signoff`` in a fresh clone.

- closure-a (commit c12b327, without the hot-spot repair): the partition passed every check but ``record``, whose setup slack had moved from +0.301 to +0.614 ns. The top failed setup by 0.078 ns on ``scan_in[0]`` and one pin at 311 fF against 300.
- closure-b (commit a06a5a5): ``SIGNOFF PASS`` at both levels, recorded.
- closure-c (commit 9f9db70): the same layouts with the new virus (see :doc:`virus_ranking`) and the partition's own bench, ``SIGNOFF PASS`` at both levels, recorded; its figures are in the README.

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

The top's global route is not clean: closure-b's left 3,149 edges over the adjusted capacity, against 2,658 in top-signoff-2, all with free tracks, and detailed routing ended with no violation in both.
The overflow lies round the crossbar at the die's centre, between slab banks 2 and 4 and the partitions' north edge, where the tightest area reads 112% of what detailed routing can fill.
Three attempts were judged at global route:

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
   
None reached zero, so the flow was left as built.
The crossbar's cells gather where all eight banks and four partitions meet; clearing it needs the crossbar spread along the partitions' north edge, which is a change of the top's floorplan and is left open.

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

The three worst paths of each group at each level and in flat timing, from closure-c, are in ``runs/paths/``, written by ``make worst-paths`` (``scripts/worst_paths.py``).

Open
----

- The top's global route overflows the adjusted capacity round the crossbar, as above.
- The partition's hold slack at sign-off fell from +0.135 to +0.062 ns, since no end is padded beyond its margin.
- At the top, the tree's root is 16 repeaters from the synchronizer, because the synchronizer stands in the test zone.
