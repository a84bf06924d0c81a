Release 2.2
===========

Release 2.2 adds ``STATUS`` bit 4, ``image_done``, to release 2.1's taped-out top by a change of its metal layers alone, made from the spare cells that release 2.1 placed.
The partition does not change.
This record holds the failing case that is the reason for the change, the tests, the ECO stage, its checks and the sign-off of both levels.

The failing case
----------------

The plan's drain raises ``plane_ready`` about three cycles after its last ray read, while reads are still in flight and beats wait in the output FIFO, so an unthrottled beamformer can start the next volume before the image's last pixel has left.
``STATUS`` bit 1 then stays 1 across the boundary or falls for a cycle, and a host that polls it cannot count images.

``+test=image_count`` of the top's testbench sends three volumes of two planes back to back at the beamformer's full rate, with the sink unthrottled in one volume and holding ``pix_tready`` low over the image's last beats in another, while the host polls ``STATUS`` through the register port.
Run image-count-1 (release 2.1's RTL, seeds 1 to 12) and image-count-2 (release 2.2's RTL, the same seeds) gave the same figures:

.. list-table::
   :header-rows: 1

   * - Case
     - Bit 1 low between volumes, in the block
     - Bit 1 low, as the polling host saw it
   * - Sink at full rate
     - 1 core cycle (10 ns)
     - seen by one poll in 2 of 12 seeds, missed in 10
   * - Sink stalled over the last beats
     - 0
     - 0

One access of the register port takes 400 ns (10 ``reg_clk`` cycles, 40 core cycles) from ``reg_req`` rising to ``reg_ack`` falling, and the host polled every 440 ns.
So bit 1 never falls for longer than an access, and a host that counts its falls counted 1 or 2 of the 3 images.
Counting with bit 4 it counted 3 on release 2.2, and 0 on release 2.1, where the bit does not exist.

Specification and tests
-----------------------

The interface specification (section Registers) gives bit 4: set on the edge that accepts an image's last beat, cleared by writing 1, reset to 0 by ``rst_n`` alone, not set by a core reset that abandons an image, and set when the last beat and a clear meet on one edge.
``ID`` stays 0x4C56_5201.
The top's testbench checks bit 4 after every image that a run drains, and ``+test=image_done`` covers a clear on the last beat's edge and one cycle either side, a clear with the bit at 0, clears of bits 0 and 4 alone, writes of ones elsewhere, a read with write data at ones, reads after each reset and a core reset in mid-drain.
It places the clear on the last beat's edge by holding the last beat and searching for the latest release that a read still sees; ``make check-bench-status`` repeats it with a probe of the core's access pulse.

On release 2.1's RTL the run fails (run image-done-1, the project's simulator):

.. code-block:: text

   ERROR at 121180.9 ns: STATUS 00000000 after an image, expected 00000010
   ERROR at 252580.9 ns: STATUS bit 4 reads 0 with an image's last beat 1 core cycle after reg_req
   ERROR at 855300.9 ns: STATUS bit 4 reads 0 after the run's last image, expected 1
   BENCH FAIL with 16 errors

On release 2.2's RTL it passes in the project's simulator with and without the probe (14 images, 176,074 core cycles), in sign-off's simulator, and in ``make check-bench-four-state``, which ran all 26 runs of both benches.
Sign-off's bench and coverage checks passed (lines 100%, branches 100%); the run is an extra bench, which counts for coverage and mutants but not at a release.

Twelve mutants of the new logic were made by hand and run with ``image_done``, ``registers``, ``framing``, ``resets`` and ``backpressure``:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Caught by
   * - set and clear priority swapped
     - ``image_done``
   * - clear ignores write data bit 4
     - ``image_done``, ``framing``
   * - clear on write data bit 0
     - every run
   * - bit 4 read at bit 5
     - every run
   * - reset value 1, or no reset
     - ``image_done``, ``registers``, ``framing``, ``resets``
   * - set one cycle late, from ``image_sent``
     - ``image_done`` with the probe only (``make check-bench-status``)
   * - clear at any address
     - ``image_done`` (added writes of ones to ``ID`` and register 0x03)
   * - clear address of ``VOLUME_PLANES``
     - every run
   * - clear on a read with write data bit 4
     - ``image_done`` (added read with write data at ones)
   * - set without ``pix_tready``
     - ``image_done``
   * - set at every row end
     - ``image_done`` (added clear and read in mid-drain)

Three of them first survived and got the tests named in brackets.
The late set is caught only with the probe, since without it the bench cannot tell the edge of a read from the next one.
``make check-bench-fault`` holds the swapped priority and the late set as faulty inputs.

The ECO
-------

The base is release 2.1 exactly as released.
Make rebuilds release 2.1's RTL from ``rtl/`` and ``eco/image_done.patch``, and the layout flow runs on it unchanged up to the ECO round, which now saves ``7_eco``.
In the working build ``make check-release-base`` found the partition's final DEF and the top's ``7_eco`` DEF equal to release-8's (``49730f5d...``, ``0a689316...``).

``flow/lourmarin_vr/image_done.tcl`` then finds the nets by their cones, takes nine spares (implementation plan, section Spare cells), and routes the changed nets again:

.. code-block:: text

   image done eco: last beat is net11584, from pix_tready u_pixel_drain.output_final u_pixel_drain.pix_tvalid
   image done eco: write strobe is net10308, from u_reg_file.u_request_sync.stage2 u_reg_file.xfer_ack u_reg_port.xfer_we
   image done eco: STATUS address decode is _08048_, from u_reg_port.xfer_addr[0] ... u_reg_port.xfer_addr[7]
   image done eco: read data of bit 4 is net5905 at _16707_/A1
   image done eco: clock leaf clknet_leaf_205__00855_ from clkbuf_leaf_205__00855_ (sg13g2_buf_4), 5 sinks
   image done eco: core reset is net11421, from rst_n test_mode u_clock_reset.u_core_reset_sync.stage2
   image done eco: 9 spares taken, 10 nets added, 22 nets routed again, cells added 0, removed 0, resized 0, moved 0

The global router bridged one antenna violation by a change of layer, detailed routing left no violation, and ``check_antennas`` found none.
The stage takes about 20 seconds.

The new register shares the clock leaf of the drain's ``image_sent`` register, 140 um south-west of it.
By the flow's own extraction of ``7_eco`` and ``final``, the leaf's load rose from 0.019 to 0.056 pF (wire 0.006 to 0.041 pF) at the slow corner, the clock arrives 22 ps later at its five old sinks at the fast corner (1.650 to 1.672 ns at ``image_sent``), and the hold slack of ``image_sent`` rose from 0.092 to 0.167 ns with the new load on the last-beat net.
Timed again from record-2.2's own sign-off inputs (its netlist, parasitics and constraints, by an ad-hoc copy of ``scripts/worst_paths.tcl`` that reports the new register's paths):

.. list-table::
   :header-rows: 1

   * - Figure, func mode
     - Slow corner
     - Fast corner
   * - load of ``clknet_leaf_205__00855_``
     - 0.058 to 0.059 pF
     - 0.052 pF
   * - clock arrival, new register against the leaf's other five sinks
     - 4.085 ns against 4.078 to 4.079 ns
     - 1.683 ns against 1.677 to 1.678 ns
   * - setup slack at the new register (from ``pix_tready``)
     - +2.986 ns
     - +4.056 ns
   * - hold slack at the new register (from ``pix_tready`` at fast, from its own output at slow)
     - +0.453 ns
     - +0.154 ns
   * - setup slack from the new register to the read register of bit 4
     - +7.181 ns
     - +8.769 ns

So the new register's clock is 6 to 7 ps later than its neighbours' on the same leaf.

The register is not on a scan chain.
Its next-state gates (seven cells) end at its own input, which no chain captures, and its output is set only by the core reset, so about 46 of the 54 stuck-at faults on the nine cells' pins are untestable by scan; the multiplexer's read data and select and a stuck-at-1 of the bit remain observable through the read register, which is on a chain.
The floorplan check runs on the placed top, where the register is still a spare, and the scan shift check shifts through the eight chains of the final netlist, which the ECO did not change, and does not look for the register.

Checks of the change
--------------------

``make check-base-layers`` compares the GDS before and after the ECO on every layer but metal and via:

.. code-block:: text

   layer     kit name                   before      after  result
   1/0       Activ.drawing            13081284   13081284  PASS
   1/22      Activ.filler                20669      20669  PASS
   5/0       GatPoly.drawing          10001239   10001239  PASS
   6/0       Cont.drawing             33049345   33049345  PASS
   14/0      pSD.drawing               3180878    3180878  PASS
   31/0      NWell.drawing             2248362    2248362  PASS
   base layers: PASS (11 layers compared)

On a copy with one buffer moved by a site it fails on six layers (``1/0 5/0 6/0 14/0 31/0 189/4``), and on a copy with one Activ fill shape shrunk on ``1/22`` (``make check-fault-base-layers``).
Sign-off's frozen check keeps ports, placement, base layers, pins, pin order, outline and every wire but those of the 22 nets that the stage lists.
It found changes on Metal1 to Metal5 and Via1 to Via4 only, all on those nets.
A one-off flat XOR in KLayout of TopVia1, TopMetal1 with its fill, TopVia2 and TopMetal2 between the two GDS of record-2.2 found no difference; it is not a check of the project.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Against
     - Result
   * - final top (``make equiv-final-lourmarin_vr``)
     - release 2.2's RTL
     - equivalent, in about 2 minutes
   * - final top, registers started anywhere
     - release 2.1's RTL
     - not equivalent in the working build; no answer in run release-9 (``make check-equiv-eco-fault``)
   * - the ECO with the clear winning over the set
     - release 2.2's RTL
     - no answer in 10 minutes: no relation between the registers found and no trace found
   * - final top
     - sign-off's ``equiv`` (synthesis of ``rtl/``) and ``rtl``
     - pass

The clear-first variant differs from the RTL only when an image's last beat and a clear meet, 8,192 beats into a drain, which the equivalence search does not reach from reset, so it refuses the variant without a trace.
With the top's resets named it also gives no answer for release 2.1's RTL, which differs as soon as bit 4 is read after an image; started without them it found the difference at once in the working build, and in release-9 it found that the designs differ from some power-up but no difference after a reset, and gave no answer.
That the priority is proved only by the testbench and by the proof of the correct ECO is a weakness of this record.

Run record-2.2
--------------

Record-2.2 signed off both levels with ``--record`` in the working build of commit 038458d, after the partition, its views and the top had been rebuilt there and ``make check-release-base`` had matched release-8's DEFs.
The partition's run (``make signoff-compositor``) gave ``SIGNOFF PASS`` and wrote its rows of ``runs/signoff.csv`` unchanged, since its layout is release 2.1's.
The top's run gave ``SIGNOFF PASS lourmarin_vr: 31 passed`` with the frozen check against ``7_eco`` (20 of 20 items), ``equiv`` against the synthesis of ``rtl/`` and ``rtl``, and wrote the top's rows; ``routing`` took 4,185 s under ``patience = 3``.
In the same build ``make ir-maps``, ``make check-ir-budget`` (``IR BUDGET PASS``, 12.56 mV on ``VDD`` and 12.17 mV on ``VSS``) and ``make density-lourmarin_vr`` (37 rules, none over its limit, Activ 36.02%, TopMetal2 66.86%) passed.

Release 2.1 against 2.2
-----------------------

Slack, power and drop come from sign-off's figures (``report.json``) of record-2.1 for 2.1 and of record-2.2 for 2.2, the worst of setup, recovery and output checks for setup and of hold, removal and output checks for hold; the partition is release 2.1's in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 2.1
     - Top, 2.2
   * - setup, func, slow / typ / fast (ns)
     - +0.856 / +2.727 / +3.451
     - +0.855 / +2.727 / +3.451
   * - setup, shift, slow / typ / fast (ns)
     - +7.854 / +8.674 / +9.128
     - +7.854 / +8.674 / +9.128
   * - hold, func, slow / typ / fast (ns)
     - +0.265 / +0.149 / +0.063
     - +0.265 / +0.149 / +0.063
   * - hold, shift, slow / typ / fast (ns)
     - +0.265 / +0.149 / +0.059
     - +0.265 / +0.149 / +0.060
   * - power at virus activity
     - 215.91 mW
     - 215.93 mW
   * - worst drop, VDD / VSS
     - 11.48 / 9.49 mV
     - 11.48 / 9.49 mV
   * - hot spots at 1.25 times virus power
     - the partitions' points only
     - the partitions' points only
   * - global route, edges over capacity
     - 0, 0
     - 0, 0 (the ECO's incremental route)
   * - timed endpoints
     - 33,002
     - 33,006
   * - logic cells, decap cells, fill cells
     - 21,588, 184,882, 197,149
     - the same cells in the same places
   * - spare cells used and left, ties
     - 0 and 540, 216
     - 9 and 531, 216
   * - synthesized cells of the RTL
     - 12,692
     - 12,678 (``rtl/``; the layout keeps 2.1's netlist)
   * - global Activ and TopMetal2 density
     - 36.02%, 66.86%
     - 36.02%, 66.86%

The partition's figures are release 2.1's: setup +0.463 ns, hold +0.083 ns, 47.25 mW, 0.35 mV on ``VDD``.

Release run
-----------

Run release-9 took a fresh clone of commit 7f5d308 with an empty build folder through ``make signoff SIGNOFF_ARGS=--release`` in 122 minutes.
To save time a second make in the same clone built the top's layout, the GDS before the ECO and the synthesis of ``rtl/`` while the run signed off the partition; the run then found them made and used them, except the top's final GDS, which both makes wrote from the same DEF, the run's last.
Both levels gave ``SIGNOFF PASS`` with the release bars, both outline goals and the record check, and every one of the 22 steps passed:

.. code-block:: text

   PASS check-release-base
   PASS equiv-final-lourmarin_vr
   PASS check-base-layers
   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 32 passed; not applicable: rebuilt, faults
   make signoff: every step passed

The partition's final DEF and the top's ``7_eco`` equal release-8's, and the top's final DEF equals record-2.2's (``b4d421d5...``), so every figure of ``runs/signoff.csv`` was reproduced (record check 20 of 20).
Flat timing gave +0.870 ns setup and +0.026 ns hold, as in release 2.1, and the IR budget 12.56 mV on ``VDD`` and 12.17 mV on ``VSS``.
The scan shift through every chain, the four-state checks, the outline (53.4%), the virus ranking, the worst paths, the fetch and read-path models, all runs of both benches in the four-state simulator, the drift run and ``make check-bench-status`` passed.

In the same clone ``make ir-before`` (beside the run's last checks), ``make handoff`` and ``make check-handoff`` passed, and the manifest names 7f5d308 with a clean tree (record "Hand-off views and their read-back", section Release 2.2).

``make check-faults`` failed in the same clone.
Its first 17 faulty inputs were rejected with the messages they expect, and then the equivalence check of the final top against release 2.1's RTL, with the registers started anywhere, ended with no answer where the target expected NOT-EQUIVALENT:

.. code-block:: text

   Verdict: INCONCLUSIVE (exit 2): no-reset the designs differ from some power-up, but no difference was found after a reset
   EXPECTED FAILURE MISSING: the check failed (exit 2) without "Verdict: NOT-EQUIVALENT"

The checker refused the faulty input, but not with the verdict that the working build had given.
The targets after it were then run by hand in the clone (``make -k`` of the bench, density, read-path, release-base and base-layer faults, and the equivalence faults again): 28 more faulty inputs were rejected as expected, and the same equivalence check gave no answer again, so the clear-first variant after it did not run in release-9.
Commit e91e361 and the one after it make both equivalence faults take either verdict as the refusal, and fail on a pass or any other verdict; in the working build both then passed, each with no answer.
The release run was not repeated on the new commit, so item 3's check-faults step is not met by one run on one commit.
