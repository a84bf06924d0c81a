Release 2.3
===========

Release 2.3 mends the memory-test status that the TAP captures (design review R4).
A capture right after a request read the previous request's outcome, and a capture at a test's end could take ``done`` without ``fail``, because each flag crossed from the core through a synchronizer of its own.
The fix changes ``tap_controller`` and ``plane_control``, so the top is laid out anew from ``rtl/`` against release 2.1's partition, which does not change.
This record holds the failing runs, the fix, the tests, the layout and its sign-off.

The failing case
----------------

``+test=tap_status`` of the top's testbench captures the ``MBIST`` register straight after a request's Update-DR and after every change of the status.
On release 2.2's RTL (commit 2818f2e's ``rtl/``) it fails on every seed from 1 to 8 with 7 errors, each a read of the previous outcome (run tap-status-1, the project's simulator):

.. code-block:: text

   ERROR at 119172.2 ns: capture 1 after a request after a finished test, 0 Run-Test/Idle cycles after Update-DR, read 0010 before the outcome 0001
   ERROR at 234572.2 ns: capture 1 after a request after a test with a refused request, 1 Run-Test/Idle cycles after Update-DR, read 1010 before the outcome 0001
   ERROR at 485272.2 ns: capture 1 after a request after a refused request, 0 Run-Test/Idle cycles after Update-DR, read 1000 on edge 1 after the refusal
   ERROR at 491172.2 ns: capture 1 after the second of two requests read 1000 before its own refusal

RTL simulation resolves every synchronizer alike, so the torn word needs a model of the crossing.
``+test=tap_jitter`` runs 32 memory tests back to back on a copy of ``cell_sync`` whose synchronizers on the memory-test crossing take a change one edge late at random, and captures on every capture the TAP allows.
With a compare mismatch forced into slab bank 5 it fails on release 2.2's RTL with 12 to 14 errors a seed, 2 to 4 of them torn words, and without it with 9 to 14 (seeds 1 to 8):

.. code-block:: text

   ERROR at 233685.6 ns: test 1: capture on edge 3 after the end read 0101, fail 1 with done 0
   ERROR at 1050985.6 ns: test 8: capture on edge 3 after the end read 0000, busy 0 and done 0 between busy and done

Fix
---

The core sends its acknowledge and the four flags as one word under a toggle (implementation plan, section Test).
``plane_control`` reloads the word and flips the toggle each time the TAP's returned toggle matches its own, and the TAP loads the word only when its synchronized toggle has changed, so the word has been stable for at least a ``tap_tck`` period when it is taken.
The acknowledge travels in the word, and from a request's Update-DR until the word that carries its acknowledge the TAP captures ``refused``, ``fail`` and ``done`` as 0.
A change reaches a capture within ten ``tap_tck`` edges, and the interface specification (section Test access port) gives that bound, the in-flight rule and what a core reset leaves.

Sign-off's ``crossings`` check lists the request, the toggle and the returned toggle as synchronized and the word as qualified by the toggle's synchronizer, and passed with 11 of 11 items.

A metal-only change was not tried.
The new crossing needs 14 flops (five word bits, the toggle and a two-stage synchronizer in the core, five held bits, the returned toggle and a synchronizer in the TAP) and about 40 gates in two clock domains, where each spare cluster holds two flops, and the synchronizers would be spare flops outside ``cell_sync``.
The top was laid out anew instead, which the flow does in about 20 minutes.

Tests
-----

``+test=tap_status`` (sign-off's extra bench), ``+test=tap_status_reset`` and ``+test=tap_jitter`` are described in the implementation plan, section Verification.
``make check-bench-tap-status`` runs all three on the RTL and on the jittered model, with each bit of the status word delayed by up to 150 ns on its way to the TAP (run tap-status-2, the working build of commit 955ddaf, 39 s):

.. code-block:: text

   test tap_status: 1 images, 93558 core cycles, 935576 ns              309 captures, 0 early, 0 late
   test tap_status_reset: 0 images, 63673 core cycles, 636734 ns        480 captures, 0 early, 0 late
   test tap_jitter (fault), seed 1: 4646 captures, 0 torn, latest old value on edge 5 of 10
   test tap_jitter (pass), seed 2:  4647 captures, 0 torn, latest old value on edge 6 of 10

On the new RTL all six runs pass on seeds 1 to 8.
``tap_status_reset`` passes on release 2.2's RTL too, since there each flag reached the TAP a few edges after a reset.
``make check-bench-tap-status-fault`` sees five faulty designs fail: a TAP without the in-flight mask, a core that reloads the word every cycle, a TAP that loads the word only on a rising toggle (on ``tap_status`` and on the jitter run) and a core that starts a round only when its flags change.

Twelve hand mutants of the crossing were run with ``tap_status`` and the jitter runs.
Ten are caught, four of them only by the jitter runs, which sign-off's mutant run does not have.
Two survive: a core that loads the word one cycle after flipping the toggle, and a TAP that loads it on the falling edge.
Both still take the word at least 150 ns after it has settled, and no test at the ports can tell them from the design.
Sign-off's mutant run (record-2.3) found one survivor in the TAP's reset synchronizer, ``stage1`` stuck at 1, which lets the TAP leave Test-Logic-Reset one edge early.
The specification lets the TAP stay in Test-Logic-Reset for the first three edges after ``tap_trst_n`` rises, over which ``tap_tms`` must be 1, so no test within it can catch the mutant.

Found by the tests and written into the specification rather than the design: a core reset stops the status rounds, so after a reset of 700 ns or more the TAP kept the word from before the reset until the release.
The specification now counts the reset's ten edges from its release, and allows any mix of the old flags and 0 before that.

Run record-2.3
--------------

The partition, its views and GDS were rebuilt in the working build, and its final DEF equals release 2.1's (``49730f5d...``).
``make signoff-compositor`` gave ``SIGNOFF PASS compositor: 30 passed`` with the record check (21 of 21 items).
The top's flow ran from ``rtl/`` (run top-layout-2.3), and ``signoff run signoff/lourmarin_vr.toml --record`` gave ``SIGNOFF PASS lourmarin_vr: 30 passed`` and wrote the top's rows of ``runs/signoff.csv``; ``routing`` took 1,795 s.
The run's tree was commit 858cafc's with an earlier copy of ``+test=tap_status``, whose latency checks were stricter than the specification; the layout's inputs were the same.
In the same build ``make check-scan``, ``check-xcheck``, ``check-outline``, ``check-flat-timing`` (+0.762 ns setup, +0.029 ns hold), ``ir-maps``, ``check-ir-budget`` (12.58 mV on ``VDD`` and 12.18 mV on ``VSS`` against 24 mV) and ``worst-paths`` passed, and the equivalence check proved the top's netlist equal to ``rtl/``.
``make density-lourmarin_vr`` found none of its 37 rules over its limit (Activ 36.04%, TopMetal2 66.86%; deck 843 s).

Release 2.2 against 2.3
-----------------------

Slack, power and drop come from sign-off's figures (``report.json``) of record-2.2 for 2.2 and of record-2.3 for 2.3, the worst of setup, recovery and output checks for setup and of hold, removal and output checks for hold; the partition is release 2.1's in both.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top, 2.2
     - Top, 2.3
   * - setup, func, slow / typ / fast (ns)
     - +0.855 / +2.727 / +3.451
     - +0.736 / +2.676 / +3.381
   * - setup, shift, slow / typ / fast (ns)
     - +7.854 / +8.674 / +9.128
     - +7.202 / +8.300 / +8.892
   * - hold, func, slow / typ / fast (ns)
     - +0.265 / +0.149 / +0.063
     - +0.268 / +0.139 / +0.051
   * - hold, shift, slow / typ / fast (ns)
     - +0.265 / +0.149 / +0.060
     - +0.268 / +0.139 / +0.051
   * - power at virus activity
     - 215.93 mW
     - 216.44 mW
   * - worst drop, VDD / VSS
     - 11.48 / 9.49 mV
     - 10.5 / 9.5 mV
   * - hot spots at 1.25 times virus power
     - the partitions' points only
     - the partitions' points only
   * - global route, edges short of tracks
     - 0 (2.1's route and the ECO's incremental route)
     - 0
   * - timed endpoints
     - 33,006
     - 33,057
   * - synthesized cells of the RTL
     - 12,678 (the layout kept 2.1's netlist)
     - 12,700
   * - decap cells, fill cells
     - 184,882, 197,149
     - 184,909, 196,745
   * - spare cells used and left, ties
     - 9 and 531, 216
     - 0 and 540, 216
   * - global Activ and TopMetal2 density
     - 36.02%, 66.86%
     - 36.04%, 66.86%

The worst setup path moves from the slab's read registers into a partition's port, as in release 2.1, and stays the binding one; hold at the fast corner is an SRAM data input behind the plane input's register.
The worst ``VDD`` point is on the port band above partition 1, as in release 2.1, and reads 1 mV less.

Faulty inputs and the hand-off check
------------------------------------

``make -k check-faults`` in the working build of commit 9356d2a found one fault target that no longer failed: the hand-off's port budget check on a copy of the top's slow view in which ``plane_valid`` needs 2 ns more setup.
Release 2.3's top lets the plane inputs take 6.56 ns outside the block at the slow corner, against their 4.0 ns budget, so 2 ns more still passed:

.. code-block:: text

   plane_*       input          67    core_clk        slow       4.000       4.557 plane_valid ...  PASS
   PORT BUDGET PASS (10 groups and corners)
   EXPECTED FAILURE MISSING: the check passed on a faulty input

Commit 397c405 raises the fault to 6 ns, and the check then refuses it (``outside may take 0.557 ns (budget 4.000)``, ``PORT BUDGET FAIL``).
Two more targets stopped there only because their models had not run in that build (``check-fetch-model`` and ``check-read-path-drift`` come first in ``make signoff``).
With those run, ``make -k check-faults`` at 397c405 rejected all 47 faulty inputs with the messages they expect (673 s, the fetch model included).
``make check-handoff`` read the top's hand-off views back in the same build: ``PORT BUDGET PASS (30 groups and corners)``.

Release run
-----------

Run release-10 took a fresh clone of commit a2f6e14 (the record commit after 858cafc) with an empty build folder through ``make signoff SIGNOFF_ARGS=--release``, one make alone in the clone, in 195 minutes beside CI runs and the working build's checks.
Both levels gave ``SIGNOFF PASS`` with the release bars, both outline goals and the record check, and every one of the 21 steps passed:

.. code-block:: text

   SIGNOFF PASS compositor: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS lourmarin_vr: 31 passed; not applicable: frozen, rebuilt, faults
   FLAT TIMING PASS
   IR BUDGET PASS
   four-state bench: 27 of 27 runs passed
   make signoff: every step passed

The clone's final DEFs equal the working build's (top ``c319845c...``, partition ``49730f5d...``, release 2.1's), so every figure above was made again from the commit alone.
The run was stopped after ``make signoff``: ``make check-faults``, ``make ir-before``, ``make handoff`` and ``make check-handoff`` did not run in the clone.
At a2f6e14 the hand-off fault would have failed as it did in the working build (previous section), and the commits after it change the testbench's structure (9356d2a, the same simulation logs) and that fault's size (397c405), so no release run passes every step on one commit.
