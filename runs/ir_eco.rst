IR ECO of release 1.2
=====================

Release 1.1 listed one miss of the power grid: the current points of the four lower slab banks read 7.61 to 7.84 mV on ``VSS`` at 1.25 times virus power, over the 7.5 mV of the plan's hot-spot rule.
Release 1.2 clears them with a metal-only ECO on release 1.1's routed top that widens TopMetal2 straps and changes nothing else.

Release 1.1 rebuilt
-------------------

The folder of release-4 was not kept, and its hand-off digests were not recorded.
Run rebuild-1.1 therefore took a fresh clone of the release commit 4e03417 through ``make signoff SIGNOFF_ARGS=--release``, ``make ir-before``, ``make handoff`` and ``make check-handoff``.
Both levels gave ``SIGNOFF PASS`` with the release bars and every project check passed.
Its top has the figures of release-4 (setup +1.162 ns, hold +0.056 ns, VDD 10.50 mV, VSS 9.33 mV at virus power), and its hand-off holds these layouts of the top:

.. code-block:: text

   commit 4e034173dbe0b3645c1dba1e947d40a05cec6497
   tree clean
   0aa4fa98fc9a35c7130d55a0e3caa3e9fcada8d2907b71dd173027a5f8acebc2  63742619 lourmarin_vr/lourmarin_vr.def
   5ffa77ab9c7ff8a779d251bf78f6e9f7f0f4b2c47a1213af4ecea1fbda73463a 171587002 lourmarin_vr/lourmarin_vr.gds
   65faa1658719b009e953f5cdf08113287045aa87e4cc847871dbbdd4087ff2ea  32350221 compositor/compositor.def
   41ca5c966d19ef4448e025df58ac7ad56bb329784afba56e16062784f446cfb1  48127974 compositor/compositor.gds

Release 1.2's flow keeps the timing ECO round's result as ``7_eco``, the start of the IR ECO.
Release-5 rebuilt it from a fresh clone of the release commit, and its DEF digest is the one above (section Release run).
The GDS merge writes the time of writing into the GDS header, so two merges of the same layout give different digests, and ``strmcmp`` of KLayout compared the layouts themselves.

Cause
-----

The voltage report of rebuild-1.1 gives each bank's supply pins one point, and the current report every resistor of the grid with its current.
A bank tile holds only the bank's point, so the first rule alone, 7.5 mV, applies to it.

.. code-block:: text

   VSS! at 1.25 x virus power   bank 0  7.67 mV    bank 1  6.25 mV
                                bank 2  7.84 mV    bank 3  6.52 mV
                                bank 4  7.79 mV    bank 5  6.47 mV
                                bank 6  7.61 mV    bank 7  6.21 mV

Within bank 2 (lower) and bank 3 (upper) the current report sums, by layer:

.. code-block:: text

   current inside the bank's outline, VSS     bank 2 (lower)          bank 3 (upper)
                                              count  sum     max      count  sum     max
   Metal4 pins to Metal5 straps (24 Via4)      272   1.43 mA 0.025     272   1.93 mA 0.035
   Metal5 straps                               280   3.37    0.076     280   4.60    0.104
   Metal5 to TopMetal1 (6 TopVia1)              20   1.42    0.151      20   1.92    0.207
   TopMetal1 kept pairs                         45  19.80    0.553      45  27.50    0.741
   TopMetal1 to TopMetal2 (12 TopVia2)          40   1.04    0.059      35   1.09    0.077
   TopMetal2 straps                            174  26.65    0.342     169  29.94    0.431

A bank draws 0.67 to 0.75 mW.
Its current leaves through joints of 24 Via4 cuts (0.83 ohm) at up to 0.03 mA and joints of 6 TopVia1 cuts (0.67 ohm) at up to 0.15 mA, about 0.1 mV in all, and the Metal5 straps carry it at most 79 um to a kept pair.
The upper bank carries more current through its straps than it draws, because the kept pairs pass the grid's current through it.
The bank's own path is therefore not where the drop lies: each point reads the grid's level where the bank stands.

That level rises from north to south (mean ``VSS`` drop of the top's cells at virus power):

.. code-block:: text

   y 2,900 to 3,000 um   3.32 mV    north edge
   y 2,500 to 2,600      4.63       above the upper bank row
   y 2,200 to 2,300      6.17       lower bank row
   y 1,700 to 1,800      7.54       partitions' port edge

Both rails enter the north of the die only at its two corners.
The TopMetal2 straps north of the lower bank row carry 12.6 mA of ``VSS`` across x = 300 um and 2.1 mA across x = 2,000 um, so the current of the north half spreads from each corner tap toward the middle.
The northmost strap holds the tap and carries most of it first: current times resistance summed along it from the west tap is 3.10 mV at 1.25 times virus power to x = 600 um and 4.65 mV to x = 1,702 um, bank 2's middle, where the next strap south adds 2.07 mV and the strap at y = 2,591 um 0.57 mV.
Further south the current turns into the TopMetal1 straps: 59 ``VSS`` straps cross y = 2,600 um with 26.1 mA, and only 31 cross y = 2,350 um, where every other pair is cut, with 17.6 mA.
The lower bank row lies 256 um south of the upper row across that halved strap set, which gives the 1.1 mV between the rows.
Summing absolute currents along one strap assumes that the current does not turn back along it, which holds on the northmost strap from the tap to the die's middle.

Trials
------

Each trial added shapes to rebuild-1.1's routed top and ran sign-off's IR analysis alone (``signoff run --only ir``).
The figures are the banks' ``VSS!`` points at 1.25 times virus power.

.. list-table::
   :header-rows: 1

   * - Trial
     - Metal added
     - Lower banks 0, 2, 4, 6
     - Upper banks 1, 3, 5, 7
     - Worst VDD, VSS at virus power
   * - rebuild-1.1
     - none
     - 7.67, 7.84, 7.79, 7.61
     - 6.25, 6.52, 6.47, 6.21
     - 10.50, 9.33 mV
   * - trial-gaps
     - the 18 cut TopMetal1 straps clear of the banks, put back between the first TopMetal2 strap north of the partitions and the upper row's top
     - 7.49, 7.68, 7.62, 7.44
     - 6.29, 6.57, 6.53, 6.25
     - 10.4, 9.27 mV
   * - trial-all
     - all 58 cut TopMetal1 straps put back
     - 7.20, 7.41, 7.35, 7.14
     - 6.34, 6.63, 6.59, 6.31
     - 10.2, 9.20 mV
   * - trial-all-north
     - as trial-all, and the TopMetal2 straps north of the upper row widened to 34.5 um
     - 6.43, 6.61, 6.55, 6.36
     - 5.54, 5.74, 5.70, 5.51
     - 9.93, 9.11 mV
   * - trial-tm2
     - the TopMetal2 straps from the lower row to the north edge widened to 34.5 um, 5 um apart
     - 6.76, 6.90, 6.85, 6.71
     - 5.53, 5.68, 5.65, 5.49
     - 10.3, 9.20 mV

The TopMetal1 straps take signal tracks, 27 signal nets in the trial of the 18 straps clear of the banks, and over the banks TopMetal1 is the only vertical routing layer.
Putting back straps also draws more current from the north corners, so the upper banks rose a little.
Widening TopMetal2 acts on the larger part of the drop, the spread from the corner taps, and takes no track, since TopMetal2 carries power only.
The ECO therefore uses TopMetal2 alone.

The ECO
-------

``flow/lourmarin_vr/ir_eco.tcl`` is a stage after the timing ECO round, on the routed database, and writes the final top (``make eco-lourmarin_vr``).
It finds the TopMetal2 straps that run from die edge to die edge, and widens each strap of both rails from the one that crosses the lower bank row to the north edge from 24 to 34 um into the gaps beside it, keeping 6 um to the other rail.
The lower bank row is found from the SRAM instances, and no coordinate is typed into the script.
It fails if any signal wire lies on TopMetal2, lists its shapes in ``ir_eco.txt``, checks the layout with the router's rule check and saves the final database.
No instance and no signal wire changes, so no net is routed again.
``make ir-before`` writes the final layout without the ECO's shapes, and without both the ECO's and the repair's, for sign-off's IR analysis before each.
The GDS after the ECO keeps the Activ fill of the GDS before it, since the fill keeps clear of every instance's outline, via cells included.

Run eco-1
---------

Run eco-1 applied the stage to rebuild-1.1's routed top in a work folder, merged the GDS and ran the top's whole sign-off with ``signoff/lourmarin_vr_eco.toml`` and ``--record``:

.. code-block:: text

   ir eco: 43 TopMetal2 shapes widen the straps of both rails north of the lower bank row, 960438 um2, 6.9% of the die; 0 signal nets routed again
   PASS  frozen       21 of 21 items passed
   PASS  goals        6 of 6 items passed
   SIGNOFF PASS lourmarin_vr: 31 passed; not applicable: rebuilt, faults, record

The 43 shapes widen 22 straps, 11 of each rail; the northmost ``VDD`` strap grows only southward, since it is the last one.
Sign-off's frozen check compared the top with the layout before the ECO and found no change in ports, netlist, clock tree, logic, placement, base layers, pins, pin order or outline, and none on any layer from Metal1 to TopVia2.
It counts 0 cells added, removed, resized or moved and 2 nets rerouted, which are ``VDD`` and ``VSS``.
The layout written from the final one without the ECO's shapes (``final_before_eco.def``) is byte for byte the layout before it (``7_eco.def``).
The project's base-layer check (``make check-base-layers``) compared the GDS before and after on 11 layers, fill included, and passed in 29 seconds.
The router's rule check on the final layout (``reports/final_drc.rpt``) is empty.

.. list-table::
   :header-rows: 1

   * - Top, sign-off
     - rebuild-1.1 (before)
     - eco-1 (after)
   * - Lower banks' ``VSS!`` at 1.25 x virus power, banks 0, 2, 4, 6
     - 7.67, 7.84, 7.79, 7.61 mV
     - 7.05, 7.18, 7.13, 7.00 mV
   * - Upper banks' ``VSS!``, banks 1, 3, 5, 7
     - 6.25, 6.52, 6.47, 6.21 mV
     - 5.60, 5.75, 5.72, 5.55 mV
   * - Worst drop at virus power, ``VDD`` and ``VSS``
     - 10.50 mV (0.875%), 9.33 mV
     - 10.41 mV (0.867%), 9.27 mV
   * - Setup, func, slow / typical / fast
     - +1.162 / +2.785 / +3.463 ns
     - +1.156 / +2.782 / +3.462 ns
   * - Setup, shift, slow / typical / fast
     - +8.046 / +8.807 / +9.216 ns
     - +8.045 / +8.806 / +9.215 ns
   * - Hold, func, slow / typical / fast
     - +0.281 / +0.161 / +0.056 ns
     - +0.288 / +0.165 / +0.055 ns
   * - Hold, shift, slow / typical / fast
     - +0.281 / +0.161 / +0.056 ns
     - +0.288 / +0.165 / +0.055 ns
   * - Wire capacitance, slow corner
     - 740.9 pF
     - 742.0 pF
   * - Power at virus
     - 210.87 mW
     - 210.89 mW
   * - TopMetal2 density of the die
     - 59.9%
     - 66.9% (kit maximum 70%)

The wider straps add capacitance to the signal wires below them, which cost up to 6 ps of setup and 1 ps of hold.

The maps of eco-1 (``make ir-maps``) show no bank tile as a hot spot.
They show six new ``VSS`` hot spots in the slab channel's north row beside upper bank 5, at x = 2,480 to 2,560 um and 3,240 to 3,360 um, y = 2,400 um:

.. code-block:: text

   tile (um)       rebuild-1.1                  eco-1
                   worst  neighbours  above     worst  neighbours  above
   2,520  2,400    9.91   8.30        19.4%     9.19   7.58        21.2%
   2,560  2,400    9.91   8.32        19.1%     9.19   7.60        20.8%
   2,480  2,400    9.50   7.96        19.4%     8.78   7.23        21.3%
   3,240  2,400    8.72   7.36        18.5%     8.02   6.68        20.1%
   3,360  2,400    8.61   7.23        19.1%     7.93   6.55        21.0%
   3,320  2,400    8.60   7.23        18.9%     7.91   6.55        20.8%

Their own drop fell by 0.7 mV, but their neighbours fell further, so they went from 18.5 to 19.4% above their neighbours to 20.1 to 21.3%.
They are local peaks of the Metal1 rails: the cells there, repair buffers that drive the upper bank's pins, sit up to 79 um from the nearest stack, since the rails in the slab channel meet a TopMetal1 pair every 158.4 um where every other pair is cut.
Widening TopMetal2 cannot reach a rail.
Trial channel-stacks put back the 58 cut TopMetal1 straps across the slab channel only, with 984 stacks to the rails of their nets there, on eco-1's layout, and ran sign-off's IR analysis.
The six tiles fell to 7.04 to 7.97 mV, 10.5 to 13.3% above their neighbours, the banks stayed at 6.99 to 7.17 mV, and only the partitions' points remained as hot spots on either rail.
The straps and stacks lie on the wires of 1,122 signal nets on Metal2 to TopMetal1, since the channel carries the banks' pins and the cells that drive them, so the ECO would route about half of the channel's nets again.
The same shapes were then routed as an ECO would route them, the 1,122 nets' wires taken out and routed again by an incremental global route and the detailed router at six threads (trial channel-route, an uncommitted script).
The incremental global route left 130 edges over capacity and cleared them by routing the nets around them again.
Detailed routing stopped after a few minutes with 759 violations (312 Metal5 shorts, 278 TopMetal1 spacing, 65 Metal5 spacing, 59 TopMetal1 shorts, 39 loose patches, 6 TopVia1 cut shorts) and 100 nets over the antenna ratio, and the layout tool's own hold estimate fell to +0.043 ns.
Clearing the six tiles that way needs the channel routed again with room left for the stacks, which is more than a metal-only ECO, so release 1.2 keeps them as a listed miss.

Release run
-----------

Run release-5 took a fresh clone of commit 6407efb through ``make signoff SIGNOFF_ARGS=--release`` in 89 minutes (``make signoff: every step passed``), then ``make ir-before``, ``make handoff`` and ``make check-handoff``.
It rebuilt the layout before the ECO as release 1.1's and the final layout as eco-1's, byte for byte in the DEF:

.. code-block:: text

   0aa4fa98fc9a35c7130d55a0e3caa3e9fcada8d2907b71dd173027a5f8acebc2  7_eco.def   (rebuild-1.1's hand-off DEF)
   7ebefc27e4f7807397f231a588b97dfde6148d1e3986b8ea1fdd57cf76d46036  final.def   (eco-1's final.def)
   65faa1658719b009e953f5cdf08113287045aa87e4cc847871dbbdd4087ff2ea  compositor final.def (rebuild-1.1's)

Its GDS before the ECO has another digest than rebuild-1.1's hand-off GDS, since each merge writes its own time into the header, and ``strmcmp`` found the two layouts equal (exit 0).
The same command on release-5's final GDS against rebuild-1.1's reports only the 43 added paths on TopMetal2 (layer 134/0) and exits 1.

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       21 of 21 items passed
   PASS  goals        6 of 6 items passed
   PASS  record       20 of 20 items passed
   SIGNOFF PASS lourmarin_vr: 32 passed; not applicable: rebuilt, faults
   base layers: PASS (11 layers compared)
   make signoff: every step passed

Every figure of the top's sign-off equals eco-1's to the last digit printed, and the partition's equal closure-c's, so ``runs/signoff.csv`` stays as eco-1 wrote it.
``make check-faults`` followed in the same clone and ended with exit status 0 in 392 s, each of its 18 faulty inputs rejected for the expected reason.
On a copy of the final GDS with one ``sg13g2_buf_8`` moved east by one site the base-layer check reported ``FAIL (6 of 11 layers differ: 1/0 5/0 6/0 14/0 31/0 189/4)``, and on a copy with one Activ fill shape shrunk ``FAIL (1 of 11 layers differ: 1/22)``.
Flat timing gives +1.176 ns setup and +0.029 ns hold (release-4: +1.181 and +0.031 ns), and ``make check-ir-budget`` 12.23 mV on ``VDD`` and 11.94 mV on ``VSS`` against 24 mV (release-4: 12.28 and 12.02 mV).

``make ir-before`` analysed the final layout without the ECO's 43 shapes and without those and the repair's 171 (``SIGNOFF PARTIAL``, ``ir`` passed in both), and drew the maps of all three:

.. list-table::
   :header-rows: 1

   * - Top, release-5
     - Before the repair and the ECO
     - Before the ECO (release 1.1)
     - After both (release 1.2)
   * - Worst drop at virus power, ``VDD`` and ``VSS``
     - 10.28 and 9.77 mV
     - 10.50 and 9.33 mV
     - 10.41 and 9.27 mV
   * - Worst at 1.25 x virus power, ``VDD`` and ``VSS``
     - 12.85 and 12.21 mV
     - 13.13 and 11.67 mV
     - 13.01 and 11.59 mV
   * - Lower banks' ``VSS!`` at 1.25 x virus power
     - 6.14 to 6.37 mV
     - 7.61 to 7.84 mV
     - 7.00 to 7.18 mV
   * - Hot spots besides the partitions' points
     - 21 on ``VDD``, 9 on ``VSS``
     - 4 on ``VSS``, the lower banks
     - 6 on ``VSS``, the channel tiles beside bank 5

The repair of release 1.1 raised the banks, because it joined the partitions' port edge to the northern grid, and the partitions then also draw from the north.

The maps of this run were kept in ``doc/images`` up to release 2.0 and are not kept since, because ``doc/images`` holds only the current release's maps.

Not checked
-----------

- The kit's density deck was not run. TopMetal2 covers 66.9% of the die after the ECO, from 59.9%, against the kit's maximum of 70% (TM2.d), by the merged area of the DEF's TopMetal2 shapes. The deck bounds TopMetal2 density only over the whole die (TM2.c and TM2.d), so no window figure applies. No strap reaches the 35 um at which a plate needs slits (Slt.i).
- The partitions' current points stay hot spots by the rule, as before; they come from the top's model of each partition as one point.
- The drop at the bank points rests on the kit's SRAM Liberty views and the model of each bank as one point on its pins.
