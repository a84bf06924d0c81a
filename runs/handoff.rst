Hand-off views and their read-back
==================================

Run handoff-1 built the hand-off of both levels with ``make handoff`` from the signed-off layouts of top-signoff-2 and compositor-signoff-3, on commit 468193c with uncommitted changes in the work tree.
Every file was written except the IR maps, which no run had made yet, so the hand-off stopped at its last step and wrote no manifest.

Sources
-------

The hand-off copies each level's DEF and GDS and compares their digests with the inputs that the level's sign-off report lists.
During the run the partition's build folder was rebuilt by other work, and the guard refused it:

.. code-block:: text

   handoff: NOT SIGNED OFF build/h_handoff/work/compositor/final.def: differs from the final.def that build/signoff_compositor/report.json signed off
   handoff: NOT SIGNED OFF build/h_handoff/work/compositor/final.gds: differs from the final.gds that build/signoff_compositor/report.json signed off

The run was then pointed at copies of the signed-off files (``HANDOFF_TOP_BUILD``, ``HANDOFF_PARTITION_BUILD``, ``HANDOFF_PARTITION_VIEWS``), which passed the same comparison.
The routed databases and the netlists are written from the signed-off DEFs in a session of their own, since the flow's own partition database had been overwritten.
Both netlists hold the same lines as the flow's, in another order.

Top views
---------

The top's abstract and three timing views were written one corner a session, from the constraints without ``set_driving_cell``, with the partition's views of the same corner and sign-off's extraction of that corner.
Each session warned that the model leaves out exceptions with ``-to``, which are the clock-domain crossing bounds, and that some partition pins share a net and switch together.

Read-back
---------

The abstract and the three timing views were read back into one session and every port was compared with the locked port budgets of the functional mode.
The abstract's outline is the die, 4,551.84 x 3,046.68 um, and its pins, the views' pins and the netlist's ports agree.

A timing view does not give the mean clock arrival at the port registers that the budgets count from.
The check therefore takes, for each figure, the end of the view's clock insertion (``min_clock_tree_path`` or ``max_clock_tree_path``) that leaves less room, and reads the tables at 0.1 ns clock and data transition and at the budget's load.
"Outside may take" is the largest outside delay that the view allows for setup, and "outside must give" the least outside delay that it needs for hold, so the first must reach the budget and the second must not exceed 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Bits
     - Clock
     - Budget
     - Outside may take, slow / typ / fast (ns)
     - Outside must give, slow / typ / fast (ns)
   * - ``plane_*`` inputs
     - 67
     - ``core_clk``
     - 4.0
     - 5.182 / 6.842 / 7.813
     - -0.434 / -0.226 / -0.126
   * - ``plane_ready``
     - 1
     - ``core_clk``
     - 4.0
     - 7.243 / 8.208 / 8.772
     - -1.454 / -0.805 / -0.467
   * - ``pix_tready``
     - 1
     - ``core_clk``
     - 5.0
     - 5.780 / 7.247 / 8.066
     - -0.582 / -0.341 / -0.212
   * - ``pix_*`` outputs
     - 35
     - ``core_clk``
     - 5.0
     - 7.396 / 8.328 / 8.853
     - -0.754 / -0.426 / -0.240
   * - ``reg_*`` inputs
     - 34
     - ``reg_clk``
     - 22.0
     - 38.156 / 38.790 / 39.132
     - -0.495 / -0.293 / -0.168
   * - ``reg_*`` outputs
     - 33
     - ``reg_clk``
     - 22.0
     - 36.971 / 38.027 / 38.595
     - -2.175 / -1.338 / -0.858
   * - ``tap_tdo``
     - 1
     - ``test_clk``, falling edge
     - 40.0
     - 49.068 / 49.257 / 49.434
     - -50.434 / -50.282 / -50.131
   * - ``tap_tms``, ``tap_tdi``
     - 2
     - ``test_clk``
     - 50.0
     - 97.598 / 98.422 / 98.884
     - -0.668 / -0.358 / -0.193
   * - ``scan_in[7:1]``
     - 7
     - ``core_clk``
     - 5.0
     - 6.866 / 8.015 / 8.653
     - -0.543 / -0.285 / -0.146
   * - ``scan_out``
     - 8
     - ``core_clk``
     - 5.0
     - 6.730 / 7.918 / 8.498
     - -1.434 / -0.816 / -0.497

.. code-block:: text

   clocks: clk reg_clk tap_tck
   held by case analysis: scan_en test_mode
   asynchronous, bounded by set_max_delay: reg_rst_n rst_n tap_trst_n
   unread, allowed by the sign-off configuration: reg_wdata[24] ... reg_wdata[31]
   captured by another clock than their budget's, bounded as crossings: scan_in[0]
   PORT BUDGET PASS (30 groups and corners)

Every group keeps its budget at every corner.
The least room is hold on the plane inputs at the fast corner (0.126 ns) and setup on ``pix_tready`` at the slow corner (0.780 ns).
For ``plane_valid`` at the slow corner, a timing session of the same layout and parasitics with the budget constraints gave 1.221 ns of setup slack, against 1.182 ns here, so the check is a little stricter than the timing, as intended.

``make check-fault-handoff`` raised the setup constraint of ``plane_valid`` by 2 ns in a copy of the slow view, and the check failed as it must:

.. code-block:: text

   FAIL plane_* inputs at slow: outside may take 3.182 ns (budget 4.000), must give -0.434 ns (budget 0.000)
   PORT BUDGET FAIL (1 faults)
   EXPECTED FAILURE SEEN: "FAIL plane_* inputs at slow" (exit 1)

A pin list without ``pix_tvalid`` in the slow view, tried by hand, failed with ``pix_tvalid: output in the netlist, missing in the slow view``.

Constraints
-----------

The four stand-alone SDC files (both levels, ``func`` and ``shift``) were written back from a session with the final database and the slow parasitics.
Each port delay names the register nearest the mean clock arrival at the slow corner as its reference pin.
All four read back onto the final netlists with no warning, and none holds a variable, a condition or a path of this machine.

Not checked
-----------

- The IR maps before and after the hot-spot repair were missing, so the hand-off stopped before its manifest.
- The views are of the functional mode only, so the scan ports in ``shift`` are not compared; sign-off times them.
- ``scan_in[0]`` reaches a ``reg_clk`` register, so its view arc is against another clock than its budget and is not compared. The resets are asynchronous and have no budget in the view.
- The reference pins of the stand-alone SDC are chosen at the slow corner; sign-off chooses one at each corner.
- The partition's views were taken as the top's sign-off read them and were not read back here.

Release run
-----------

Run release-2 built the hand-off with ``make handoff`` from a fresh clone of commit 894ae71, after ``make signoff SIGNOFF_ARGS=--release`` and ``make ir-before`` in the same clone.
Every file was written, with the IR maps before and after the hot-spot repair, and the manifest lists 53 files with a clean tree.
``make check-handoff`` read the top's views back and ended ``PORT BUDGET PASS (30 groups and corners)``.
The least room is hold on the ``plane_*`` inputs at the fast corner (0.10 ns) and setup on ``pix_tready`` at the slow corner (0.63 ns).

Release 1.1
-----------

Run release-3 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit f32365b.
The partition passed and the top failed on two checks:

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 183 s
   FAIL  drc          3 of 5 items passed, 1174 s
   SIGNOFF FAIL lourmarin_vr (not signed off): 29 passed; failed: antenna, drc; not applicable: frozen, rebuilt, faults

- Antenna. 14 input nets (``pix_tready``, ``rst_n``, ``reg_addr[3:1]``, ``reg_wdata[0]`` and ``reg_wdata[10:3]``) exceeded the cumulative area ratio of 200 on Metal4 or Metal5, because detailed routing after the full global route left them unrepaired.
- DRC. Two markers each of TV2.a and TV2.b at x = 2,259.70 um, y = 2,545.22 to 2,548.16 um, where the repair stage put a channel crossing via on top of a strap-end via of the same ``VDD`` strap.

Commit 4e03417 repairs antennas on the detailed routes and routes them again, and gives a channel crossing that already has a via no second one.
No hand-off was built from release-3.

Run release-4 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 4e03417, which took 38 minutes and ended with make's exit status 0.
``make ir-before``, ``make handoff`` and ``make check-handoff`` followed in the same clone, all with exit status 0.
Both levels passed with the release bars:

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  antenna      1 of 1 items passed, 71 s
   PASS  drc          3 of 3 items passed, 960 s
   SIGNOFF PASS lourmarin_vr: 31 passed; not applicable: frozen, rebuilt, faults
   make signoff: every step passed

The project checks that follow the top's sign-off all passed on the same layouts (scan shift, four-state reset, flat timing, outlines, virus ranking, IR maps, ``make check-ir-budget`` and worst-path tables).
The repair stage now reports 106 channel vias instead of release-3's 119.
The 13 it leaves out are the via on the strap end and 12 that release-3 placed a second time on a crossing the grid had already joined, so no crossing lost its via.
Setup and hold slack in sign-off are +1.162 and +0.056 ns, against +1.162 and +0.055 ns in release-3.

The manifest opens with these lines and lists 53 files, the IR maps before and after the repair among them:

.. code-block:: text

   commit 4e034173dbe0b3645c1dba1e947d40a05cec6497
   tree clean

.. list-table::
   :header-rows: 1

   * - Folder
     - Files
   * - ``compositor/``
     - DEF, GDS, abstract, database, netlist, three timing views, three SPEF files, ``func`` and ``shift`` SDC (13 files)
   * - ``lourmarin_vr/``
     - the same 13, and the netlist with the partition (14 files)
   * - ``lourmarin_vr/virus/``
     - ``activity.tcl``, ``window.txt``
   * - ``lourmarin_vr/ir/before``, ``lourmarin_vr/ir/after``
     - the maps of both levels and both rails, each as a picture, a CSV table and a hot-spot list (12 files each)

``make check-handoff`` read the abstract and the three timing views back, and every group keeps its budget at every corner:

.. code-block:: text

   abstract 4551.84 x 3046.68 um, die 4551.84 x 3046.68 um
   asynchronous, bounded by set_max_delay: reg_rst_n rst_n tap_trst_n
   captured by another clock than their budget's, bounded as crossings: 
   PORT BUDGET PASS (30 groups and corners)

All eight scan inputs are now compared against ``core_clk``, because no chain starts on a ``reg_clk`` register any more.
The least room is hold on the ``plane_*`` inputs at the fast corner (0.059 ns) and setup on ``pix_tready`` at the slow corner (1.521 ns).
We also compared the abstract's pin shapes with the routed DEF's by hand, and all 358 agree.

``make ir-before`` took the repair's 171 shapes out of the final layout and had sign-off analyse it (``SIGNOFF PARTIAL``, ``ir`` passed).

.. list-table::
   :header-rows: 1

   * - Top, release-4
     - Before repair
     - After repair
   * - worst drop at virus power, sign-off, VDD
     - 0.856% (10.28 mV)
     - 0.875% (10.50 mV)
   * - worst drop at virus power, sign-off, VSS
     - 0.814% (9.77 mV)
     - 0.778% (9.33 mV)
   * - VDD and VSS worst at 1.25 times virus power
     - 12.85 and 12.21 mV
     - 13.13 and 11.67 mV
   * - hot spots besides the partitions' current points
     - 21 on VDD, 9 on VSS, along the partitions' port edge (y = 1,640 um) and north of slab banks 3 and 5 (y = 2,400 um)
     - 4 on VSS, the lower slab banks at y = 2,200 um (7.6 to 7.8 mV)
   * - combined figure, worst rail (``make check-ir-budget``)
     -
     - 12.28 mV on VDD, limit 24 mV

The partition's map is the same in both, 0.365 mV on VDD and 0.355 mV on VSS, with no hot spot.
The repair raises VDD over the crossbar strip (the tile at x = 1,680, y = 1,800 um from 9.72 to 13.13 mV) because the partitions then draw from the northern grid, as the record IR hot spots and their repair found on closure-d.

Not checked in release-4:

- The kit's density rules and extra rules, which sign-off's DRC leaves out.
- Flat timing against the platform's Liberty, which was compared only on closure-d's layouts.

Release 1.2
-----------

Run release-5 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 6407efb, which took 89 minutes and ended with ``make signoff: every step passed``.
``make ir-before``, ``make handoff`` and ``make check-handoff`` followed in the same clone, all with exit status 0.
The top's layout is release 1.1's with the IR ECO's TopMetal2 straps (record IR ECO of release 1.2), and the partition's is release 1.1's, byte for byte in the DEF.

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 32 passed; not applicable: rebuilt, faults
   commit 6407efb70bbd75adc12263065cd54d4a9efa1109
   tree clean
   7ebefc27e4f7807397f231a588b97dfde6148d1e3986b8ea1fdd57cf76d46036  63745801 lourmarin_vr/lourmarin_vr.def
   5e83299795a8adc6a3ed5fd4931df85f32f5e990048804a37a9397bd86290dcf 171589926 lourmarin_vr/lourmarin_vr.gds
   PORT BUDGET PASS (30 groups and corners)

The manifest lists 65 files, the 53 of release 1.1 and the 12 maps of ``lourmarin_vr/ir/before_eco``, the layout without the ECO's shapes.
The read-back of the top's views moved by at most 48 ps against release 1.1's: the least room is still hold on the ``plane_*`` inputs at the fast corner (0.054 ns, from 0.059 ns) and setup on ``pix_tready`` at the slow corner (1.519 ns, from 1.521 ns).
The abstract's pins were not compared with the DEF's by hand again, since the ECO moves no pin and sign-off's frozen check found the pins unchanged.

Release 1.3
-----------

Run release-6 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 848145d, which took 93 minutes and ended with ``make signoff: every step passed``.
``make ir-before``, ``make handoff`` and ``make check-handoff`` followed in the same clone, all with exit status 0.
The partition's layout is release 1.2's with the functional ECO (record Functional ECO of release 1.3), and its layout before the ECO is release 1.2's byte for byte in the DEF (``65faa165...``, ``make check-release-base``).
The top's layout is release 1.2's byte for byte in the DEF.

.. code-block:: text

   SIGNOFF PASS compositor: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 32 passed; not applicable: rebuilt, faults
   commit 848145d4bd9d5b9a668f7fc4a8c9cbd45ebbe6c9
   tree clean
   dd92e1a8030817bab13d55d340906f0491752de237b6e1145730e459c9070a33  32368899 compositor/compositor.def
   29b37ebdb18324437e8caeae358714093f2c21452612b9f60edb18539519cdda  48151720 compositor/compositor.gds
   7ebefc27e4f7807397f231a588b97dfde6148d1e3986b8ea1fdd57cf76d46036  63745801 lourmarin_vr/lourmarin_vr.def
   634adbd6e6d4c17d533c0cdd579849f40113d1b843b7d9645c22d9044b5565da 171613672 lourmarin_vr/lourmarin_vr.gds
   PORT BUDGET PASS (30 groups and corners)

The manifest lists 65 files, the same set as release 1.2's.
The partition's files are new, and the top's DEF is release-5's; the top's GDS holds the new partition GDS, and each merge writes its time into the header.
The read-back of the top's views, which come from the top's unchanged layout with the partition's new views, left the least room where release-5 did: hold on the ``plane_*`` inputs at the fast corner (0.054 ns) and setup on ``pix_tready`` at the slow corner (1.519 ns).
The partition's timing views gain the ``rst_n`` constraints of the 256 window registers, and the partition's abstract is unchanged.

Release 2.0
-----------

Run release-7 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit c1269c4, which took 107 minutes.
Both levels gave ``SIGNOFF PASS`` with the release bars, both outline goals and every figure within 2% of the record, and every project check passed but one: ``check-outline`` counted the partition's 29,521 decap cells as logic and found 73.4% utilization against the 53% target.
Commit 6ee9faa leaves decap cells out of that count, as it leaves fill out, and changes nothing else.
The clone was moved to 6ee9faa with a clean tree, ``make check-outline`` passed on release-7's layouts (53.3%), and ``make ir-before``, ``make handoff`` and ``make check-handoff`` followed, all with exit status 0.
A full ``make signoff`` from a fresh clone of 6ee9faa was not run; its layout inputs are those of c1269c4.

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 32 passed; not applicable: rebuilt, faults
   build/release_1_3/tree/build/compositor/7_eco.def: OK
   build/lourmarin_vr/7_eco.def: OK
   build/lourmarin_vr/final.def: OK
   commit 6ee9faa4ef68e9e200ceb4b85e56b8ac26896856
   tree clean
   caa635620bc7a7084e885b7b7e1cbfc4412d2741b15cc30aa35d393c030b9d8c  33086279 compositor/compositor.def
   2b0ff1abfb380f49cf766055dfb2b27562f8ba9d082d19c7dbc003d4c5772f0e  47765484 compositor/compositor.gds
   7ebefc27e4f7807397f231a588b97dfde6148d1e3986b8ea1fdd57cf76d46036  63745801 lourmarin_vr/lourmarin_vr.def
   fa7770bc078d2f3d3c24f7da2761c1b1cc066211456ff08d523d0c9372048a1e 171216374 lourmarin_vr/lourmarin_vr.gds
   PORT BUDGET PASS (30 groups and corners)

The manifest lists 65 files, the same set as release 1.3's.
The partition's DEF equals record-2.0's in the working build, and the top's DEF is release 1.2's.
The IR maps after repair show the hot spots of release 1.3 and no other: the four partitions' single current points and the six ``VSS`` tiles of the slab channel beside upper bank 5, now 8.05 to 9.35 mV and 20.0 to 21.3% above their neighbours (``signoff/pending``).
The partition has no repair stage, so its maps before and after repair are the same, with no hot spot (worst 0.62 mV on ``VDD``).
``make check-faults`` was not run in this clone.

Release 2.1
-----------

Run release-8 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit e18de5f, which took 128 minutes and ended with ``make signoff: every step passed`` (record Release 2.1, section Release run).
``make check-faults``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` followed in the same clone, all with exit status 0.
Both levels were laid out in the run from the commit alone, and their DEFs equal record-2.1's byte for byte.

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 31 passed; not applicable: frozen, rebuilt, faults
   commit e18de5fdee8b6f373497b6ef95bb73b274ea58c5
   tree clean
   49730f5d68bad15d4c1b5c4fee98408035185dc26caf7a5ad9bdc5e334234386  33390357 compositor/compositor.def
   6b99806b4547b2bb73b75319b67b2d1576b06f2cbbd79f1ded6bb036da5b12c8  48009024 compositor/compositor.gds
   0a689316f42bca28fb72847fbaf9a5afa6ca9a739d8e4aba3e19286c39266456  66173758 lourmarin_vr/lourmarin_vr.def
   8dcbef024ec9579b38077b6c64006c7d4db7166be5379e735175003be2f095b4 166790376 lourmarin_vr/lourmarin_vr.gds
   PORT BUDGET PASS (30 groups and corners)

The manifest lists 53 files: release 2.0's set without the 12 IR maps from before the metal-only ECO, a stage that release 2.1 no longer has.
Every file of both levels is new, and the top's abstract keeps its pins.
The top's IR maps before the repair show, besides the partitions' points, the channel tiles at the port edges of partitions 1 and 3 (x = 1,120 and 3,400 um, y = 1,640 um: 12.93 and 13.00 mV on ``VDD``, 12.32 and 12.42 mV on ``VSS``) and on ``VDD`` the tile at x = 1,200 um beside the first (9.85 against 8.19 mV); after the repair only the partitions' points remain on either rail.
The read-back of the top's views left the least room in hold on ``pix_tready`` (0.086 ns) and on the ``plane_*`` inputs (0.119 ns) at the fast corner, and in setup on ``pix_tready`` at the slow corner (1.339 ns), where release-6 left 0.054 ns on ``plane_*`` and 1.519 ns on ``pix_tready`` (section Release 1.3).

Release 2.2
-----------

Run release-9 ran ``make signoff SIGNOFF_ARGS=--release`` in a fresh clone of commit 7f5d308 (record Release 2.2, section Release run).
``make ir-before``, ``make handoff`` and ``make check-handoff`` followed in the same clone with exit status 0, ``make ir-before`` beside the run's last project checks.
The partition and the top before the ECO were laid out from the commit alone and equal release 2.1's DEFs; the top's hand-off views come from the ECO'd database.

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 32 passed; not applicable: rebuilt, faults
   commit 7f5d308962640c6809f827bd1e2c2d2f086b9a20
   tree clean
   49730f5d68bad15d4c1b5c4fee98408035185dc26caf7a5ad9bdc5e334234386  33390357 compositor/compositor.def
   b4d421d5c4019632cd71d3a65611dd9199adef147bb49ceee4bf1b2e2f1e3228  66182681 lourmarin_vr/lourmarin_vr.def
   PORT BUDGET PASS (30 groups and corners)

The manifest lists 53 files, the same set as release 2.1's.
The partition's DEF is release 2.1's, and the top's is the ECO'd layout of record-2.2 (``b4d421d5...``, equal in the working build and in the clone).
The read-back of the top's views left the same least room as release 2.1 to the picosecond: hold on ``pix_tready`` 0.086 ns and on the ``plane_*`` inputs 0.119 ns at the fast corner, setup on ``pix_tready`` 1.339 ns at the slow corner.
The top's IR maps before the repair give a worst of 13.02 mV on ``VDD`` and 12.42 mV on ``VSS`` at 1.25 times virus power.
