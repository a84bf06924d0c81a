Functional ECO of release 1.3
=============================

Release 1.2 is signed off and handed off, and two findings on its function were open.
``+test=config`` of the partition bench failed in the four-state simulator, and the claim that partitions never lose a slab read had been reasoned about but not simulated.
Release 1.3 fixes the first by a change of the RTL that goes into release 1.2's routed partition as a functional ECO, and simulates the second, which fails the plan's bound and stays open.

Cause
-----

With the stop level at 0 every ray is stopped from its start, so no slab window is ever loaded.
The 256 window registers of ``slab_fetch`` had no reset and stayed unknown, the sampler read unknown words, and the blender's product of a zero weight and an unknown colour is unknown in a four-state simulation:

.. code-block:: text

   ERROR at 21482.7 ns: ray 828 of strip 0 drained xxxxxxxX00, model 0000000000
   test config: 21369 rays checked, longest plane within the view limit 2105 cycles, 2105 with no ray stopped
   BENCH FAIL with 2161 errors

In a two-state simulation, and in silicon, the colours are the same for any start value of the windows, because a zero weight clears the product.

RTL change
----------

``eco/window_reset.patch`` gives the window registers an asynchronous reset to zero on the core reset.
The RTL of release 1.2 stays as it was, and make applies the patch (with ``eco/testbench.patch`` for the benches) to a copy in ``build/eco/src``, which synthesis of the change, sign-off and the project's checks read.
With the patch, ``+test=config`` passes in the four-state simulator with its checks unchanged, and ``make check-bench-four-state`` runs all 22 runs of both benches there, each drained pixel and ray checked for unknown bits, and passes.
On a copy without the reset, ``+test=config`` of the partition bench and ``+test=reset_sweep`` of the top's fail with "with unknown bits" (``make check-bench-fault``).

Synthesis of the changed RTL gives 18,074 cells and 3,898 registers, as before, and names the window registers after the ports that they drive (``u_slab_fetch.window_even_low[5]`` for ``u_slab_fetch.window_low[0][5]``).
``eco/register_names.txt`` maps those names to the layout's.

The patch
---------

``scripts/eco_patch.py`` reads the routed DEF of release 1.2 (``7_eco``) and the new netlist, and simulates both on the same 512 random values of every register output, macro output and port, with ``scan_en`` at 0.
A register input whose value differs between the two has a changed cone.
Exactly the 256 ``RESET_B`` pins of the window registers differ; every ``D`` pin matches.
Each changed cone is copied from the new netlist down to the first nets that the layout already carries with the same values, which for a reset pin is the reset itself.
New loads on such a net get a buffer tree of their own with eight loads a buffer, and its top takes a free load on the net with the fewest buffers ahead of it.
Cells left without a load are removed, with their drivers in turn.

.. code-block:: text

   eco patch: 256 register pins changed on 256 registers, 36 cells added, 27 removed, 96 nets changed

   added     32 sg13g2_buf_2 beside the window registers, 4 sg13g2_buf_2 above them, on the port buffer's net4147
   removed   16 sg13g2_buf_1, 2 sg13g2_buf_2, 9 sg13g2_inv_1, the repair's buffers on the tie-off nets of the window registers

The first patch hung the new tree on the nearest reset-tree nets with a free load, two levels below the deepest existing sinks, and the partition's worst setup path became the reset recovery of a window register at 0.359 ns in the flow's own report, against 0.661 ns before.
On the port buffer's net the same path has 0.621 ns.

The stage
---------

``flow/compositor/functional_eco.tcl`` opens ``7_eco``, applies the patch, and writes the final database:

- fill cells within 12 um and two rows of each new cell are removed (737), every other cell is locked, and the 36 buffers are legalized into the free sites (at most 6.9 um from their targets), after which fill goes back into the gaps (760 cells);
- the wires of the 73 nets whose pins changed are removed, and the global and detailed routers run incrementally;
- the global router found 10 antenna violations and repaired them with 10 jumpers, detailed routing cleared 13 shorts in its first pass, and ``check_antennas`` and the router's check find nothing;
- the stage prints ``functional eco: 36 cells added, 27 removed, 0 resized, 73 nets routed again, 737 fill cells cleared``.

The router also moved 21 neighbouring nets to clear the shorts, and ``scripts/eco_changes.py`` counts every change from the DEF before and after:

.. code-block:: text

   eco changes: 36 cells added, 27 cells removed, 0 cells resized, 0 cells moved, 256 cells reconnected,
                94 nets with new wires, 27 nets deleted

Sign-off's frozen check (``signoff/compositor_eco.toml``) compares the final partition with ``7_eco``, keeping ports, netlist, clock tree, logic, placement, pins and the wires on Metal1 to TopMetal1, with ``except`` naming exactly these cells and nets, which ``make check-eco-changes`` checks.
Its goals hold cells added, removed, resized and moved at 36, 27, 0 and 0.
The clock tree and the clock gates are unchanged.
No register is added, and the scan chains are unchanged, since only ``RESET_B`` pins changed, and ``make check-scan`` passes.
The stage takes about 20 seconds.

Equivalence
-----------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Result
   * - Final partition (``final.v``)
     - the changed RTL, ``make equiv-compositor-eco``
     - equivalent
   * - Release 1.2's synthesized netlist with the patch's edits (``eco/patched.v``)
     - the changed RTL, same target
     - equivalent
   * - Partition before the ECO (``7_eco.v``)
     - the changed RTL, ``make check-equiv-eco-fault``
     - not equivalent, as it must be
   * - Final partition
     - sign-off's ``rtl`` (the changed RTL) and ``equiv`` (the patched netlist)
     - pass

Sign-off's ``equiv`` first compared the final partition with a fresh synthesis of the changed RTL and left 50 registers of the blender's products undecided, because the two syntheses build the multipliers differently.
The patched netlist of release 1.2's synthesis, which is what the layout carries, is the reference instead, and ``make equiv-compositor-eco`` proves it equal to the changed RTL.

Sign-off
--------

Both levels were signed off with ``--record`` in the working build (run record-1.3, the flow of commit 3d30980): ``SIGNOFF PASS`` for ``compositor`` by ``signoff/compositor_eco.toml`` and for ``lourmarin_vr`` by ``signoff/lourmarin_vr_eco.toml`` with the partition's new views, and ``runs/signoff.csv`` holds their figures.
The partition before the ECO is rebuild-1.2, a fresh clone of d2ef75d through the partition's sign-off, whose DEF equals release-5's and rebuild-1.1's hand-off (``65faa165...``), and the top before it is release-5 (record IR ECO of release 1.2).
The top's layout is release 1.2's byte for byte in the DEF (``make check-release-base``).
The release run release-6, a fresh clone of commit 848145d through ``make signoff SIGNOFF_ARGS=--release``, gave these figures again, to the last digit, with ``SIGNOFF PASS`` at both levels and every project check passing (record Hand-off views and their read-back, section Release 1.3).

.. list-table::
   :header-rows: 1

   * - Sign-off, slack in ns
     - Partition, rebuild-1.2
     - Partition, record-1.3
     - Top, release-5
     - Top, record-1.3
   * - Setup, func, slow / typical / fast
     - +0.614 / +1.392 / +1.840
     - +0.556 / +1.352 / +1.811
     - +1.156 / +2.782 / +3.462
     - +1.156 / +2.782 / +3.462
   * - Setup, shift, slow / typical / fast
     - +47.614 / +48.392 / +48.840
     - +47.556 / +48.352 / +48.811
     - +8.045 / +8.806 / +9.215
     - +8.045 / +8.806 / +9.216
   * - Hold, func, slow / typical / fast
     - +0.275 / +0.151 / +0.062
     - +0.275 / +0.151 / +0.062
     - +0.288 / +0.165 / +0.055
     - +0.288 / +0.165 / +0.055
   * - Hold, shift, slow / typical / fast
     - +0.366 / +0.209 / +0.095
     - +0.367 / +0.210 / +0.095
     - +0.288 / +0.165 / +0.055
     - +0.288 / +0.165 / +0.055
   * - Timed endpoints
     - 24,338
     - 24,850
     - 
     - 
   * - Power at virus, typical corner
     - 46.05 mW
     - 46.05 mW
     - 210.89 mW
     - 210.90 mW
   * - Static IR drop at virus power
     - 0.29 mV
     - 0.29 mV
     - 10.41 mV
     - 10.41 mV

The partition's worst setup path is ``rst_n`` into the enable of the ray banks' read clock gate, whose 7 ns input budget leaves little room.
The new tree's four branches load the port buffer's net, which adds 58 ps to every reset path, and the window registers add 512 recovery and removal ends.
Flat timing of the hierarchy (``make check-flat-timing``) gives +1.175 ns setup and +0.029 ns hold, against +1.176 and +0.029 ns in release-5.
The IR maps (``make ir-maps``) show no partition hot spot and, at the top, only the four partitions' current points and the six tiles of the slab channel that release 1.2 listed; ``make check-ir-budget`` gives 12.23 mV on ``VDD`` and 11.94 mV on ``VSS`` against 24 mV, as in release 1.2.
Mutants and coverage are as in release 1.2: at the partition 28 of 30 mutants and 19 of 20 control mutants by the top's bench alone, which binds at a release, and 20 of 20 with the partition's own bench, and at the top 30 of 30 and 17 of 20.

Partitions out of step
----------------------

The drift run of the top's bench (``make check-bench-drift``, run drift-1, and again in release-6) renders one strip with one live ray in eight rows and three with none stopped, at the 30-degree limit in both directions, with the next plane streaming in, and the partition bench's sparse plane.
Probes bound into the bench count the cycles in which two partitions request one bank, the reads that lose, and each partition's waits.

.. code-block:: text

   drift plane 8: 2105 2115 2348 2097 cycles from start to done, stalls 32 32 256 24, waits 0 10 19 0,
                  29 conflict cycles, 34 lost reads
   FIGURE drift_cycles 251
   FIGURE conflict_cycles 146
   FIGURE lost_reads 173
   FIGURE fetch_waits_0 7, _1 53, _2 86, _3 0
   FIGURE drift_plane_cycles 2348
   FIGURE sparse_plane_cycles 2329

The longest plane took 2,348 cycles, 8 over the plan's bound of 2,340 and 152 under the limit of 2,500.
The partition with the stopped rays falls up to 251 cycles behind, meets its neighbour on the neighbour's banks, and loses round-robin arbitrations, and since the fetch has no cycle to spare at the four-cycle return each late read costs a wait.
A fix changes the architecture, so it is not part of release 1.3 (design review, "Changes after freeze", R2).
The run is kept as a listed miss: ``make check-bench-drift`` passes while the run fails on the bound alone and fails on any other error.

``make check-faults`` passed in the working build at the release's flow in 695 s: every check rejected its faulty inputs (30 expected failures), among them the netlist before the ECO against the changed RTL, an except list with one net left out, a moved cell in the DEF before the ECO, the drift run with its bound and its limit lowered, and both benches on the RTL without the window reset.

Not checked
-----------

- The random comparison of the patch finds changed cones but proves nothing; the equivalence runs above do.
- The GDS merge draws the partition's fill anew. Against release 1.2's GDS, the fill differs only where the change lies: no Activ or TopMetal1 fill shape moved, and the Metal1 to Metal5 fill differs by 218 to 3,400 um2 a layer, all within x = 62 to 940 um and y = 771 to 1,646 um, the region of the new buffers and the rerouted nets. This comparison was made once by hand and is not a check.
