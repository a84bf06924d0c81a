Routing margin, test-port path and reset root
=============================================

Closure-d's top routed globally with no edge over the adjusted capacity, but only just: three small changes that moved its placement (trials xbar-14 to -16 in :doc:`closure`) each brought back one to three edges, and the flow stops on any.
Its worst setup path ran from ``scan_in[0]`` into the register port's first scan flop (+0.034 ns), and its core reset synchronizer stood in the north-west test zone, seven repeaters from the reset tree's root.
This record covers the changes to the top's grid, placement and routing that address those three, judged at global route, and the trials that led to them.
The VDD hot spots and their repair are in :doc:`ir_repair`, and the flat timing check in :doc:`flat_timing`.

Where the last tracks went
--------------------------

We wrote the first global route's guides for closure-d's placement and counted, per gcell, the nets on each layer against the tracks left by the power grid.
We then routed the same placement with reserves a little higher than the flow's (TopMetal1 15%, Metal3 45%, Metal4 and Metal5 15%) to see where it gave way first.

- Every horizontal edge over capacity lay in the lowest 150 um of the crossbar strip, above the partitions' port edges, and in a gcell with a TopMetal1 strap.
  Each rail's stack to a strap takes one Metal3 and one Metal5 track from its whole gcell, so those gcells have 21 horizontal tracks after the reserves where the others have 25.
  The nets there were the view setup's configuration to all four partitions, drain responses, the reset tree and the repair's buffers, running along the port edge to their ports.
- Every vertical edge over capacity lay at a bank edge or over a bank, where TopMetal1 is the only vertical layer.
  Over bank 3 TopMetal1 carries 80 to 100 nets per row of gcells, mostly read registers of the upper banks and clock nets on their way to the crossbar, against about 275 tracks that the straps leave free.
  A pair of 4 um straps 4 um apart blocks about 7.4 of the 35 TopMetal1 tracks in its 80 um.
- After the repair on global routes the incremental update of the touched nets left single tracks over capacity at the port edge that a full route of the same netlist does not leave.

The fix
-------

All in the top's flow (commits b42d7bb to 584d3fe):

- TopMetal1 pairs are 3 um straps 2 um apart, centred on a gcell so that both stacks of a rail fall into one gcell, at a pitch of 79.2 um (11 gcells), so that every pair stands alike on the grid.
- Every other pair is cut out, with its stacks and vias, between the port edges and the top of the upper bank row, and the pair nearest the die's middle is one of them.
- In the 200 um port band a kept pair meets only every other rail of its net.
- Metal3 keeps back 35% instead of 40%, since the last edge over capacity at the port edge was on Metal3 with Metal5 below 15% use.
- After the repair on global routes the design is routed again in full.

The plan's power grid section derives the pair and the cut.
TopMetal1's capacity after the reserves rose from 186,845 to 211,737 track lengths (13%), Metal3's from 1,091,156 to about 1,211,000, and the initial overflow of the first route, before the router's rip-up, fell from 39,694 to about 30,000 tracks.

Trials
------

Each trial was judged at the first global route and at the route after the repair on global routes; both stop the flow on any edge over the adjusted capacity.
Margin-1 already held the chain and reset changes below.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change, on the one before
     - Edges over capacity, first route and after repair
   * - margin-1
     - pairs of 3 um straps 2 um apart on the gcell grid, every other pair cut over the banks only
     - 3 (Metal3, stack gcells at the port edge), not repaired
   * - margin-2
     - every other pair cut from the port edges to the top of the upper bank row, the middle pair among them
     - 0 and 5
   * - margin-3
     - full route after the repair
     - 0 and 3
   * - margin-4
     - kept pairs meet every other rail in the crossbar strip
     - 0 and 1
   * - margin-5
     - no stacks on the two pairs beside the middle in the strip
     - 0 and 0, routed; a row of IR hot spots at the strip's north end (below)
   * - margin-6
     - margin-5 with the extended IR repair (:doc:`ir_repair`)
     - 0 and 1
   * - margin-7
     - the thinner stacks only in the 200 um port band
     - 1 (Metal3, 25 tracks, at the port edge)
   * - margin-8
     - Metal3 keeping back 35%
     - 0 and 0, routed
   * - margin-9
     - the pairs beside the middle meet every other rail like the rest
     - 0 and 0, routed; the flow of release 1.1
   * - margin-10
     - margin-8 with the pairs beside the middle meeting every rail
     - 1

Margin-5 and margin-8's IR figures came from sign-off runs with ``--only`` in a build whose partition report was not read, so the partitions drew no current in them; only their relative pattern counts (the hot row at the strip's north end in margin-5, where its pairs beside the middle met no rail).

The changes of xbar-14 to -16, each on the new flow:

.. list-table::
   :header-rows: 1

   * - Change
     - Edges over capacity, first route and after repair
   * - chains that start on a core register (xbar-14)
     - part of the flow: 0 and 0 (margin-9)
   * - Metal3 keeping back 35% (xbar-15)
     - part of the flow: 0 and 0 (margin-9); the flow's own 40% on margin-9's placement gives 0 at the first route
   * - no cell within 14.4 um of the port edges (xbar-16)
     - 0 and 0 on margin-9's flow, and on margin-8's
   * - chains that start where the serpentine starts (closure-d's rule), on margin-5
     - 1, at bank 2's east edge
   * - no cell within 14.4 um of the port edges, on margin-5
     - 2, Metal2 in the strip

The router reads the tightest area of margin-9's first route, over bank 3 on TopMetal1, at 119% of what detailed routing can fill (118% in closure-d), with 0.1% of the die above 100%.
The margin is therefore wider than closure-d's, but the last two rows show that it still rests on single tracks for changes that crowd the strip.

Test-port path
--------------

Each chain's segment of top flops is ordered down and up its columns from the north, and chain 0's group holds the register port in the north-west test zone, so it started on ``u_reg_port.xfer_addr[4]``, a ``reg_clk`` register.
The constraints budget ``scan_in`` against the core clock in the functional mode, on the comment that the scan ports reach only core registers there.
Each chain now starts on the first core register in its order that is not part of the clock and reset block (``u_clock_reset``), found with ``all_registers -clock core_clk``, so the comment holds.
Chain 0 starts on ``u_reg_file.pending_tint[22]``.

Reset root
----------

``fanout_tree`` builds the core reset tree from the placed sinks, and its root stays on the net driven by the synchronizer's bypass mux.
The synchronizer's two flops, the mux and any gate between them and the root now stand at the mean position of the tree's top level, found by query after the tree is built, and are legalized with the rest.
``make reset-tree`` on closure-d, on margin-5's final layout and on the release layout of release-4:

.. list-table::
   :header-rows: 1

   * - Core reset tree
     - closure-d
     - margin-5
     - release-4
   * - synchronizer output stage
     - (473, 2559) um, 7 repeaters to the tree
     - (2183, 2173) um, at the tree's root
     - (2184, 2174) um, at the tree's root
   * - depth, buffers and inverters
     - 27, 842
     - 27, 822
     - 14, 819
   * - wire
     - 93.6 mm
     - 95.4 mm
     - 95.1 mm
   * - ``u_compositor_0/rst_n``: level, slack
     - 6, +5.363 ns
     - 9, +5.014 ns
     - 10, +4.236 ns
   * - ``u_compositor_1/rst_n``
     - 13, +4.065 ns
     - 9, +4.143 ns
     - 8, +4.732 ns
   * - ``u_compositor_2/rst_n``
     - 18, +3.715 ns
     - 17, +3.540 ns
     - 12, +4.467 ns
   * - ``u_compositor_3/rst_n``
     - 26, +3.140 ns
     - 27, +2.646 ns
     - 9, +5.226 ns

On closure-d the wire from the synchronizer took 7 of the tree's 27 levels (the figure of 16 in 23 came from an earlier census).
The move removed those repeaters, but in margin-5 the path to ``u_compositor_3/rst_n`` still ran 1,700 um east along the strip in 14 repeaters from ``repair_design``, then through tree buffers in the slab channel and back down 593 um to the port edge, because ``fanout_tree`` had grouped the partition's pin with registers in the channel.
In the release layout the same tree came out 14 levels deep, with every partition's reset port at level 12 or less and more than 4.2 ns of slack.
The depth thus depends on how the repair buffers the tree's long branches, which the flow does not control.

What was not done
-----------------

- The IR figures of the trials above without the partitions' current are not used anywhere else.
- The reset tree's long branches are buffered by the repair, not by the flow's own tree, so its depth varies between layouts (27 in margin-5, 14 in release-4).
