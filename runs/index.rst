Runs
====

Each row is one run of the flow from committed files, named by the stage it reached.
Slack is at the slow corner with 5% derates and 0.3 ns setup uncertainty, read by the flow's own report of that stage.
Hold before the clock tree is read with ideal clocks and is not repaired yet.
Overflow and DRC count are empty until global and detailed routing have run.

``runs/signoff.csv`` holds the figures of both levels as run record-2.3 wrote them with ``--record``, after release 2.3's new top layout moved the top's; release 2.4's layout kept them within sign-off's 2% (release-11).

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - samples-1, -2, -3
     - compositor
     - e89c1ce
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 13,150, 18,254 and 23,414 cells
     - :doc:`trial_synthesis`
   * - compositor-place-1
     - compositor
     - e89c1ce
     - detailed placement
     - +0.430
     - 0
     - -0.681
     - 
     - 
     - 927,987 um2 cells and macros, 57.1% of the core
     - :doc:`compositor_place`
   * - compositor-cts-1
     - compositor
     - e89c1ce
     - clock tree, hold repaired
     - +0.341
     - 0
     - +0.100
     - 
     - 
     - 507 hold buffers
     - :doc:`compositor_place`
   * - top-place-1
     - lourmarin_vr
     - e0dda4b
     - detailed placement
     - +0.163
     - 0
     - -0.056
     - 
     - 
     - 7,762,215 um2 cells and macros, 62.5% of the core
     - :doc:`top_place`
   * - compositor-signoff-1
     - compositor
     - cffccf6
     - GDS, whole sign-off
     - +0.508
     - 0
     - +0.143 (fast)
     - 5 edges
     - 0
     - 58.5% of a 1,040 x 1,561 um core
     - :doc:`compositor_signoff`
   * - compositor-signoff-2
     - compositor
     - f74e5b2
     - GDS, SIGNOFF PASS
     - +0.309
     - 0
     - +0.137 (fast)
     - 
     - 0
     - 53.3% of a 1,093 x 1,641 um core
     - :doc:`compositor_signoff`
   * - compositor-signoff-3
     - compositor
     - 97efbb1
     - GDS, SIGNOFF PASS on the frozen RTL
     - +0.301
     - 0
     - +0.135 (fast)
     - 
     - 0
     - 52.8% of a 1,093 x 1,641 um core
     - :doc:`compositor_signoff`
   * - top-signoff-1
     - lourmarin_vr
     - 41456b0
     - GDS, whole sign-off, gatesim failed
     - +0.202
     - 0
     - +0.114
     - 0 over real capacity
     - 0
     - 62.0% of a 4,552 x 3,047 um die
     - :doc:`top_signoff`
   * - top-signoff-2
     - lourmarin_vr
     - d2c0cdf
     - GDS, SIGNOFF PASS
     - +0.544
     - 0
     - +0.110
     - 
     - 0
     - 62.0% of a 4,552 x 3,047 um die
     - :doc:`top_signoff`
   * - virus-ranking-1
     - lourmarin_vr
     - 168aedf
     - gate-level activity of four runs
     - 
     - 
     - 
     - 
     - 
     - virus first in weighted switching activity and power
     - :doc:`virus_ranking`
   * - checks-1
     - both
     - d5c924e
     - project checks on the signed-off layouts
     - +0.707 (flat)
     - 0
     - +0.093 (flat)
     - 
     - 
     - 
     - :doc:`own_checks`
   * - release-1
     - both
     - 13e617a
     - ``make signoff`` from a fresh clone, SIGNOFF PASS at both levels, record within 2%
     - 
     - 
     - 
     - 
     - 0
     - 34 min 43 s for both levels and every check
     - :doc:`own_checks`
   * - handoff-1
     - both
     - 468193c
     - hand-off views and their read-back, IR maps missing
     - 
     - 
     - 
     - 
     - 
     - every port group within its budget at three corners
     - :doc:`handoff`
   * - virus-ranking-2
     - lourmarin_vr
     - 468193c
     - gate-level activity of six runs with two new candidates
     - 
     - 
     - 
     - 
     - 
     - toggle candidate first in power, stripes first in weighted switching activity
     - :doc:`virus_ranking`
   * - partition-bench-1
     - compositor
     - 468193c
     - the partition's own bench, design, bench, coverage and mutants
     - 
     - 
     - 
     - 
     - 
     - 28 of 30 mutants, 20 of 20 in control logic
     - :doc:`bench_mutants`
   * - closure-experiments
     - both
     - 468193c to c12b327
     - hold repair, reset tree, strap and bank moves, route adjustments, judged at the tree stage and global route
     - 
     - 
     - 
     - 0 to 5 edges (partition), 85 to 3,676 (top)
     - 
     - 
     - :doc:`closure`
   * - closure-a
     - both
     - c12b327
     - ``make signoff`` from a fresh clone, without the hot-spot repair; the top failed setup on ``scan_in[0]`` and one load limit
     - -0.078 (top)
     - -0.078
     - 
     - 
     - 0
     - 
     - :doc:`closure`
   * - closure-b
     - both
     - a06a5a5
     - ``make signoff`` and ``make ir-before`` from a fresh clone, SIGNOFF PASS at both levels, recorded
     - +0.614, +0.216
     - 0
     - +0.062, +0.066
     - 0, 3,149 edges
     - 0
     - 52.7% of the partition core, 62.0% of the top die
     - :doc:`closure`, :doc:`ir_repair`
   * - closure-c
     - both
     - 9f9db70
     - ``make signoff`` and ``make ir-before`` from a fresh clone with the new virus, SIGNOFF PASS at both levels, recorded
     - +0.614, +0.216
     - 0
     - +0.062, +0.066
     - 0, 3,149 edges
     - 0
     - 52.7% of the partition core, 62.0% of the top die
     - :doc:`closure`, :doc:`ir_repair`
   * - release-2
     - both
     - 894ae71
     - ``make signoff SIGNOFF_ARGS=--release``, ``make ir-before`` and ``make handoff`` from a fresh clone, SIGNOFF PASS at both levels with the release bars, record within 2%
     - +0.614, +0.216
     - 0
     - +0.062, +0.066
     - 0, 3,149 edges
     - 0
     - 50 min 53 s for both levels and every check
     - :doc:`closure`, :doc:`handoff`
   * - xbar-1 to xbar-16
     - lourmarin_vr
     - f903b44 with uncommitted edits of the top's flow
     - global route, each trial judged there; xbar-10 to -13 to GDS
     - +0.328 (xbar-13, flow's final report)
     - 0
     - +0.058 (xbar-13)
     - 9,446 to 0 edges
     - 0 (xbar-10 to -13)
     - one change a trial, listed in the record
     - :doc:`closure`
   * - closure-d
     - both
     - f1de301
     - ``make signoff SIGNOFF_ARGS=--record`` and ``make ir-before`` from a fresh clone with the top's new floor plan, SIGNOFF PASS at both levels, recorded
     - +0.614, +0.034
     - 0
     - +0.062, +0.041
     - 0, 0 edges
     - 0
     - 52.7% of the partition core, 61.9% of the top die; 46 min for ``make signoff``
     - :doc:`closure`, :doc:`ir_repair`
   * - flat-trace-1
     - both
     - 54a3325 (flat check), on closure-d's layouts
     - flat timing of closure-d's layouts with the top's port budgets counted from its own registers, and again with the flow platform's cell Liberty
     - -0.020 (flat), +0.033 (flat, platform Liberty)
     - -0.020 (flat)
     - +0.014 (flat), +0.041 (flat, platform Liberty)
     - 
     - 
     - 
     - :doc:`flat_timing`
   * - ir-d1
     - lourmarin_vr
     - the repair stage of release 1.1, on closure-d's layout
     - the repair stage on closure-d's final layout without its repair, then sign-off's IR analysis alone (``--only ir``), ``make ir-maps`` and ``make check-ir-budget``
     - 
     - 
     - 
     - 
     - 
     - 56 strap-end vias and 2.2 um of TopMetal2 added to closure-d's repair
     - :doc:`ir_repair`
   * - margin-1 to margin-10
     - lourmarin_vr
     - 2af71d8 with uncommitted edits of the top's flow; margin-9 is 584d3fe
     - global route, each trial judged at both routes; margin-5, -8 and -9 to GDS
     - +1.162 (margin-9, sign-off's timing checks alone)
     - 0
     - +0.055 (margin-9)
     - 0 to 5 edges; 0 and 0 in margin-9
     - 0 (margin-5, -8, -9)
     - one change a trial, listed in the record
     - :doc:`routing_margin`
   * - release-3
     - both
     - f32365b
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone; the partition ``SIGNOFF PASS``, the top ``SIGNOFF FAIL`` on antenna (14 port nets) and DRC (TV2.a, TV2.b at one via)
     - +0.614, +1.162
     - 0
     - +0.062, +0.055
     - 0, 0 edges
     - 0, 4 markers
     - 44 min for ``make signoff``
     - :doc:`routing_margin`, :doc:`handoff`
   * - release-4
     - both
     - 4e03417
     - ``make signoff SIGNOFF_ARGS=--release``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` from a fresh clone, SIGNOFF PASS at both levels with the release bars, every project check passing, the release of 1.1
     - +0.614, +1.162
     - 0
     - +0.062, +0.056
     - 0, 0 edges
     - 0
     - 52.7% of the partition core, 61.9% of the top die; 38 min for ``make signoff``
     - :doc:`routing_margin`, :doc:`ir_repair`, :doc:`handoff`
   * - fetch-model-1
     - compositor
     - e89f5cf with the model uncommitted
     - ``make check-fetch-model``: the cycle model of the slab fetch over 6,260 planes, at most 8 stalls a column and no wait, and the RTL's counts equal over 43 planes
     - 
     - 
     - 
     - 
     - 
     - 69 s on four cores
     - :doc:`fetch_model`
   * - rebuild-1.1
     - both
     - 4e03417
     - ``make signoff SIGNOFF_ARGS=--release``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` from a fresh clone, SIGNOFF PASS at both levels, release-4's figures and the start of the IR ECO
     - +0.614, +1.162
     - 0
     - +0.062, +0.056
     - 0, 0 edges
     - 0
     - lower banks' VSS points 7.61 to 7.84 mV at 1.25 x virus power
     - :doc:`ir_eco`
   * - trial-gaps, trial-all, trial-all-north, trial-tm2
     - lourmarin_vr
     - rebuild-1.1's layout with shapes added by uncommitted scripts
     - ``signoff run --only ir`` on each
     - 
     - 
     - 
     - 
     - 
     - lower banks' worst 7.68, 7.41, 6.61 and 6.90 mV
     - :doc:`ir_eco`
   * - eco-1
     - lourmarin_vr
     - e4d60d1's ECO stage on rebuild-1.1's layout, in a work folder
     - IR ECO, GDS and the top's whole sign-off with ``--record``, SIGNOFF PASS, frozen check passing; it wrote the top's rows of ``runs/signoff.csv``
     - +1.156
     - 0
     - +0.055
     - 
     - 0
     - lower banks' VSS points 7.00 to 7.18 mV; six channel tiles become hot spots
     - :doc:`ir_eco`
   * - trial-channel-stacks
     - lourmarin_vr
     - eco-1's layout with shapes added by an uncommitted script
     - ``signoff run --only ir``; the same shapes routed in trial channel-route left 759 violations and 100 antenna nets
     - 
     - 
     - 
     - 
     - 
     - only the partitions' points left as hot spots; 1,122 signal nets under the new shapes
     - :doc:`ir_eco`
   * - release-5
     - both
     - 6407efb
     - ``make signoff SIGNOFF_ARGS=--release``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` from a fresh clone, SIGNOFF PASS at both levels with the release bars, every project check passing, the release of 1.2
     - +0.614, +1.156
     - 0
     - +0.062, +0.055
     - 0, 0 edges
     - 0
     - 52.7% of the partition core, 61.9% of the top die; 89 min for ``make signoff``
     - :doc:`ir_eco`, :doc:`handoff`
   * - rebuild-1.2
     - both
     - d2ef75d
     - ``make signoff`` from a fresh clone, stopped in the top's GDS merge once the partition had passed: SIGNOFF PASS for the partition with the record, its timing ECO round's DEF equal to release-5's (``65faa165...``)
     - +0.614
     - 0
     - +0.062
     - 0
     - 0
     - 52.7% of the partition core
     - :doc:`functional_eco`
   * - feco-1
     - compositor
     - 1324a3d
     - functional ECO on rebuild-1.2's partition, the new reset tree hung on the nearest leaves: 36 cells added, 27 removed, 75 nets routed again, frozen check passing; the final netlist equal to the changed RTL
     - +0.359 (a window register's reset recovery)
     - 0
     - +0.073
     - 
     - 0
     - 
     - :doc:`functional_eco`
   * - feco-2
     - compositor
     - da5065b
     - the same with the tree hung on the port buffer's net: 36 added, 27 removed, 73 nets routed again, 21 neighbours moved by the router
     - +0.621
     - 0
     - +0.073
     - 
     - 0
     - 
     - :doc:`functional_eco`
   * - drift-1
     - top bench
     - 3d30980
     - ``make check-bench-drift``: one strip at one live ray in eight, three with none stopped, 30-degree views both ways; 251 cycles of drift, 146 conflict cycles, 173 lost reads, longest plane 2,348 cycles against the bound of 2,340 and the limit of 2,500 (listed miss)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`functional_eco`
   * - record-1.3
     - both
     - 3d30980
     - sign-off of both levels with ``--record`` in the working build: SIGNOFF PASS for the partition after the ECO (frozen check and goals) and for the top with the partition's new views; every project check passing
     - +0.556, +1.156
     - 0
     - +0.062, +0.055
     - 0, 0 edges
     - 0
     - 52.7% of the partition core, 61.9% of the top die
     - :doc:`functional_eco`
   * - density-1
     - both
     - d2ef75d with the density check uncommitted
     - ``make density`` on release 1.2's GDS: the kit's density deck and a table of its 37 rules at each level, every figure agreeing with the deck's markers; the global Activ minimum fails at both levels (33.34% and 32.34% against 35%) and the TopMetal2 minimum in the partition
     - 
     - 
     - 
     - 
     - 
     - TopMetal2 66.86% of the top die; 6 and 24 min with three threads
     - :doc:`density`
   * - density-2
     - both
     - 3d30980 (the flow of 848145d)
     - ``make density`` on release 1.3's GDS in the working build: the same rules fail as on release 1.2 (global Activ minimum at both levels, TopMetal2 minimum in the partition); Metal2 to Metal5 moved by at most 0.16 points
     - 
     - 
     - 
     - 
     - 
     - deck 1,051 s on the top with three threads
     - :doc:`density`
   * - density-3
     - both
     - 848145d
     - ``make density`` on release-6's GDS in the release clone: the tables of density-2, figure for figure
     - 
     - 
     - 
     - 
     - 
     - deck 1,282 s on the top
     - :doc:`density`
   * - release-6
     - both
     - 848145d
     - ``make signoff SIGNOFF_ARGS=--release``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` from a fresh clone, SIGNOFF PASS at both levels with the release bars and the record, every project check passing (the drift run as its listed miss), the release of 1.3
     - +0.556, +1.156
     - 0
     - +0.062, +0.055
     - 0, 0 edges
     - 0
     - 52.7% of the partition core, 61.9% of the top die; 93 min for ``make signoff``
     - :doc:`functional_eco`, :doc:`handoff`
   * - read-path-1
     - lourmarin_vr
     - 5d503d3 with the harness uncommitted
     - the read path harness on release 1.3's RTL: the drift run's 20 pattern planes equal to the run, 18 own patterns with planes up to 2,348 cycles, 113 lost reads and reads of six cycles
     - 
     - 
     - 
     - 
     - 
     - 60 s on three cores
     - :doc:`read_path_model`
   * - read-path-2
     - lourmarin_vr
     - 0cd00d4 with the harness uncommitted
     - the same on release 2.0's slab fetch: every plane 2,073 cycles, no stall, wait, conflict or lost read, every read four cycles
     - 
     - 
     - 
     - 
     - 
     - 69 s on three cores
     - :doc:`read_path_model`
   * - read-path-model-1
     - lourmarin_vr
     - 0cd00d4 with the model uncommitted
     - the read path model's search with two-plane volumes: release 1.3 planes up to 2,350 cycles and reads of seven, release 2.0 every plane 2,073 cycles, reads of at most five, no stall or wait; the worst patterns of both
     - 
     - 
     - 
     - 
     - 
     - 6.5 min a release on three threads
     - :doc:`read_path_model`
   * - read-path-model-2
     - lourmarin_vr
     - fa834b3 with the merged model and harness uncommitted
     - ``make check-read-path-model``, ``check-read-path-release-1-3`` and ``check-read-path-fault``: the RTL equal to the model on all eight worst patterns of each release (2.0 read at most five cycles and plane 2,073, 1.3 read of seven and plane 2,350), the search on 2.0 with three-plane volumes within 2,084 cycles and five-cycle reads, every faulty input failing
     - 
     - 
     - 
     - 
     - 
     - 9 min 26 s for ``check-read-path-model`` on four threads
     - :doc:`read_path_model`
   * - read-path-model-3
     - lourmarin_vr
     - e861be6 with the sampler change of release 2.1 and the model change uncommitted
     - ``make check-read-path-model``, ``check-read-path-release-1-3``, ``check-read-path-release-2-0`` and ``check-read-path-fault`` with steps outside the plane fetching nothing: the search on 2.1 with the outside and S7 families, 2,707 volumes within 2,084 cycles, every plane 2,073 cycles, every read four, no stall or wait; the RTL equal to the model on all 14 worst patterns of 2.1, requests included, and on those of 2.0 and 1.3; every faulty input failing
     - 
     - 
     - 
     - 
     - 
     - 14 min 48 s for ``check-read-path-model`` on three threads
     - :doc:`read_path_model`
   * - density-4
     - compositor
     - 5d503d3 with the decap change uncommitted
     - the partition flow from 4_cts of release 1.2's netlist with decap cells before detailed routing, its sign-off of layout, power, IR drop, DRC, LVS and timing passing, and ``make density-compositor``: global Activ 35.99%
     - +0.614
     - 0
     - +0.062
     - 0
     - 0
     - 29,364 decap cells, 44% of the gap sites
     - :doc:`density`
   * - fetch-bring-up
     - both
     - 1bf46b8
     - sign-off's bench runs at both levels on the first RTL of the new fetch: ``+test=views`` deadlocked beyond the view limit with a ten-entry queue; with twelve entries every run passed with planes of 2,082 cycles
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`fetch_change`
   * - record-2.0-a
     - compositor
     - 0cd00d4
     - ``make signoff-compositor SIGNOFF_ARGS=--record`` in the working build: every check passed but the register comparison of the final netlist with the RTL, which could not pair the queue registers that synthesis had mapped as a memory
     - +0.614
     - 0
     - +0.089
     - 0
     - 0
     - 
     - :doc:`fetch_change`
   * - record-2.0
     - both
     - fa834b3
     - ``make signoff-compositor`` and ``make signoff-lourmarin_vr`` with ``SIGNOFF_ARGS=--record`` in the working build, after ``make check-release-base`` found the frozen layouts equal to release 1.2's: SIGNOFF PASS at both levels, ``runs/signoff.csv`` renewed
     - +0.200, +1.049
     - 0
     - +0.103, +0.055
     - 0, 0 edges
     - 0
     - 18,710 synthesized partition cells, 29,521 decap cells
     - :doc:`layout_2_0`
   * - density-5
     - compositor
     - fa834b3
     - ``make density-compositor`` on record-2.0's partition GDS: global Activ 36.05%, every rule but TM2.c passing
     - 
     - 
     - 
     - 
     - 
     - deck 289 s on three threads
     - :doc:`density`
   * - release-7
     - both
     - c1269c4, then 6ee9faa
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone of c1269c4: SIGNOFF PASS at both levels with the release bars and the record, every project check passing but ``check-outline``, which counted the decap cells; on 6ee9faa in the same clone ``make check-outline``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` passed, the release of 2.0
     - +0.200, +1.049
     - 0
     - +0.103, +0.055
     - 0, 0 edges
     - 0
     - 53.3% of the partition core, 61.9% of the top die; 107 min for ``make signoff``
     - :doc:`layout_2_0`, :doc:`handoff`
   * - layout-2.1
     - compositor
     - e861be6 and the working tree
     - ``make gds-compositor`` on the RTL of design review S7 with spare cells, the ``scan_en`` trunk kept from the hold repair and Metal2 at 55%, then the floorplan, equivalence, outline and density checks passing and ``make signoff-compositor``: SIGNOFF FAIL on coverage and mutants (the partition bench's ``+test=views`` against the unchanged model) and record
     - +0.463
     - 0
     - +0.083
     - 0, 0 edges
     - 0
     - 22,630 logic cells, 220 spare cells, 29,522 decap cells; global Activ 36.12%
     - :doc:`layout_2_1`
   * - top-1 to top-6
     - lourmarin_vr
     - e861be6 and uncommitted changes
     - global route after the repair, in a scratch folder: the slab channel's pairs, spare cell regions and the pairs beside the banks' side edges
     - 
     - 
     - 
     - 0 and 1, 0 and 1, 0 and 0, 2, 1, 0 and 0
     - 
     - 
     - :doc:`layout_2_1_top`
   * - top-layout-2.1
     - lourmarin_vr
     - e861be6 and uncommitted changes
     - ``make gds-lourmarin_vr`` from this commit's partition, then ``make signoff-lourmarin_vr``: SIGNOFF FAIL on ``routing`` (the checker's time-out) and ``record`` (figures moved), every other check passing; the density deck, ``check-outline``, flat timing and ``check-ir-budget`` passed
     - +0.571
     - 0
     - +0.043
     - 0, 0 edges
     - 0
     - 184,782 decap cells, 540 spare cells, global Activ 36.02%
     - :doc:`layout_2_1_top`
   * - s7-2.0
     - lourmarin_vr
     - 8d0630a (release 2.0's RTL with the new model and benches)
     - ``signoff run signoff/lourmarin_vr.toml --only design,bench``: FAIL, ``+test=edges`` with 128 and 128 wrong pixels, the other 16 runs passing
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_1`
   * - s7-2.1
     - lourmarin_vr
     - 8803d7e
     - the same on the new sampler: 17 of 17 runs passing
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_1`
   * - record-2.1
     - both
     - 7d68c3f
     - ``make signoff SIGNOFF_ARGS=--record`` from a fresh clone: SIGNOFF PASS at both levels, ``runs/signoff.csv`` renewed, passed; the first whole run of release 2.1
     - +0.463, +0.856
     - 0
     - +0.083, +0.059
     - 0, 0 edges
     - 0
     - 53.4% of the partition core; partition 22,630 logic, 220 spare and 29,522 decap cells; top 21,588 logic, 540 spare and 184,882 decap cells
     - :doc:`release_2_1`, :doc:`layout_2_1`, :doc:`layout_2_1_top`
   * - top-signoff-2.1, density-6
     - both
     - 7d68c3f
     - a second build of the commit, whose DEFs equal record-2.1's: ``make signoff-lourmarin_vr`` (SIGNOFF FAIL on ``record`` alone, cell area before the record was renewed), ``make ir-maps``, ``make check-ir-budget``, ``make ir-before`` and ``make density`` (Activ 36.12% and 36.02%, only the partition's TopMetal2 minimum failing)
     - +0.856
     - 0
     - +0.059
     - 0, 0 edges
     - 0
     - 
     - :doc:`release_2_1`, :doc:`density`
   * - release-8
     - both
     - e18de5f
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone: SIGNOFF PASS at both levels with the release bars and the record, every step passing, DEFs equal to record-2.1's; then ``make check-faults`` (40 faulty inputs rejected), ``make ir-before``, ``make handoff``, ``make check-handoff`` and ``make density`` in the same clone, the release of 2.1
     - +0.463, +0.856
     - 0
     - +0.083, +0.059
     - 0, 0 edges
     - 0
     - as record-2.1
     - :doc:`release_2_1`, :doc:`handoff`
   * - port-band-1 to port-band-4
     - lourmarin_vr
     - e18de5f and uncommitted changes
     - ``flow/lourmarin_vr/pdn.tcl`` changed in a scratch clone with record-2.1's partition: the top's flow to GDS, then ``signoff run signoff/lourmarin_vr.toml --only ir`` and ``make ir-maps``; port-band-2 also ``--only slack`` (48 of 48 items passed, +1.358 ns setup, +0.072 ns hold); whole sign-offs of port-band-2 (SIGNOFF FAIL on ``record`` alone) and port-band-4 (SIGNOFF FAIL on ``lvs`` and ``routing``, a VDD to VSS short on TopMetal2, and ``record``), and ``make density-lourmarin_vr`` on port-band-4 (a TopMetal2 plate with no slit)
     - +1.511 (port-band-2), +1.469 (port-band-4), flow
     - 0
     - +0.051, +0.054, flow
     - 4 edges (port-band-1), 0 and 0, 1 edge (port-band-3), 0 and 0
     - 
     - worst VDD drop 9.94 and 9.95 mV at virus power against 11.48; a channel VSS hot spot (20.3%) in port-band-2, none in port-band-4
     - :doc:`layout_2_1_top`
   * - image-count-1, image-count-2, image-done-1, image-done-2
     - lourmarin_vr
     - 78154be
     - the top's testbench: ``+test=image_count`` on release 2.1's and 2.2's RTL (bit 1 low for one core cycle between volumes, or not at all), ``+test=image_done`` on 2.1's RTL (BENCH FAIL, 16 errors) and on 2.2's (pass in both simulators and in the four-state run)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_2`
   * - record-2.2
     - both
     - 038458d
     - the working build: release 2.1's layouts rebuilt (``make check-release-base``), the metal-only ECO, ``make signoff-compositor`` and ``make signoff-lourmarin_vr`` with ``--record`` (SIGNOFF PASS at both levels, frozen check 20 of 20), ``make ir-maps``, ``make check-ir-budget``, ``make density-lourmarin_vr``, the equivalence and base-layer checks and their faults
     - +0.463, +0.855
     - 0
     - +0.083, +0.060
     - 0, 0 edges
     - 0
     - 9 spares taken, no cell added, removed, resized or moved
     - :doc:`release_2_2`
   * - release-9
     - both
     - 7f5d308
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone: SIGNOFF PASS at both levels with the release bars and the record, every step passing, DEFs equal to release-8's before the ECO and to record-2.2's after it; then ``make ir-before``, ``make handoff`` and ``make check-handoff`` in the same clone, and ``make check-faults``, which failed on the equivalence fault of release 2.1's RTL (no answer where NOT-EQUIVALENT was expected), 45 other faulty inputs rejected
     - +0.463, +0.855
     - 0
     - +0.083, +0.060
     - 0, 0 edges
     - 0
     - as record-2.2
     - :doc:`release_2_2`, :doc:`handoff`
   * - tap-status-1
     - lourmarin_vr
     - 856f9c0's testbench on 2818f2e's RTL
     - the top's testbench: ``+test=tap_status`` (BENCH FAIL, 7 errors on every seed 1 to 8), ``+test=tap_jitter`` with and without a forced memory fault (12 to 14 and 9 to 14 errors, torn words among them), ``+test=tap_status_reset`` (pass)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_3`
   * - top-layout-2.3
     - lourmarin_vr
     - 858cafc
     - the working build: the top's flow from ``rtl/`` to the final database and GDS, against release 2.1's partition rebuilt there
     - +1.287, flow
     - 0
     - +0.048, flow
     - 0 edges short of tracks
     - 0
     - 540 spares and 216 ties, 184,909 decap cells
     - :doc:`release_2_3`
   * - record-2.3
     - both
     - 858cafc, the top's testbench then stricter
     - the working build: ``make signoff-compositor`` and ``signoff run signoff/lourmarin_vr.toml --record`` (SIGNOFF PASS at both levels, record check 21 of 21 at the partition), ``make check-scan``, ``check-xcheck``, ``check-outline``, ``check-flat-timing``, ``ir-maps``, ``check-ir-budget``, ``worst-paths``, ``equiv-final-lourmarin_vr``
     - +0.463, +0.736
     - 0
     - +0.083, +0.051
     - 0, 0 edges
     - 0
     - worst VDD drop 10.5 mV at virus power
     - :doc:`release_2_3`
   * - tap-status-2
     - lourmarin_vr
     - 955ddaf
     - ``make check-bench-tap-status``: six runs on the RTL and the jittered model, all passing
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_3`
   * - faults-2.3
     - both
     - 397c405
     - the working build: ``make check-fetch-model``, ``make check-read-path-model`` and ``make -k check-faults`` (47 faulty inputs rejected, after the hand-off fault was raised to 6 ns), ``make check-handoff`` (PORT BUDGET PASS, 30 groups and corners), ``make density-lourmarin_vr`` (37 rules passing)
     - 
     - 
     - 
     - 
     - 
     - 
     - :doc:`release_2_3`
   * - release-10
     - both
     - a2f6e14
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone: SIGNOFF PASS at both levels with the release bars and the record, all 21 steps passing, DEFs equal to record-2.3's; stopped before ``check-faults``, ``ir-before`` and the hand-off
     - +0.463, +0.736
     - 0
     - +0.083, +0.051
     - 0, 0 edges
     - 0
     - as record-2.3
     - :doc:`release_2_3`
   * - drc-extra-2.3
     - lourmarin_vr
     - 5e97452's layout (record-2.3's DEF), e68d13f's check
     - ``make drc-extra-lourmarin_vr`` on release 2.3's top GDS, one tile over x = 0 to 600 um and y = 2,100 to 3,046.68 um: DRC EXTRA FAIL, Slt.c.TM2 on all 21 wide TopMetal2 straps and no other rule
     - 
     - 
     - 
     - 
     - 21 markers
     - 
     - :doc:`release_2_4`
   * - top-layout-2.4
     - lourmarin_vr
     - a81dd09
     - the working build: the top's flow from the grid to the final database and GDS with 30 um straps, against release 2.1's partition rebuilt there; final DEF ``07a95915...``
     - +1.288, flow
     - 0
     - +0.047, flow
     - 0 edges short of tracks
     - 0
     - TopMetal2 64.10% of the die, no shape wider than 30 um
     - :doc:`release_2_4`
   * - drc-extra-2.4-window
     - lourmarin_vr
     - e68d13f
     - the same tile on release 2.4's top GDS: DRC EXTRA PASS
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`release_2_4`
   * - density-2.4
     - lourmarin_vr
     - a81dd09
     - ``make density-lourmarin_vr`` on top-layout-2.4's GDS: 37 rules, none over its limit
     - 
     - 
     - 
     - 
     - 
     - Activ 36.03%, TopMetal2 64.10%
     - :doc:`release_2_4`
   * - drc-extra-2.4
     - both
     - e68d13f's check on top-layout-2.4's working build
     - ``make drc-extra``: partition DRC EXTRA PASS (6 tiles); top no marker in 24 tiles
     - 
     - 
     - 
     - 
     - 0
     - 
     - :doc:`release_2_4`
   * - release-11
     - both
     - e68d13f
     - ``make signoff SIGNOFF_ARGS=--release`` from a fresh clone: SIGNOFF PASS at both levels with the release bars and the record against record-2.3's figures, all 21 earlier steps and ``drc-extra-compositor`` passing, top DEF equal to top-layout-2.4's; stopped at landing during the top's extra rules (5 of 24 tiles done, no marker), before ``check-faults``, ``ir-before`` and the hand-off
     - +0.463, +0.737
     - 0
     - +0.083, +0.051
     - 0, 0 edges
     - 0
     - worst VDD drop 10.5 mV at virus power
     - :doc:`release_2_4`
