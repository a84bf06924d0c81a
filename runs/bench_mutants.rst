Mutants and coverage of the testbench
=====================================

The first mutant run of the top's bench caught its bars but left eight survivors.
Better tests then killed five of them, and one more at the partition level.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Test that now catches it
   * - request queue index in ``slab`` (top), write address, full test and stored value of the partition's request queue
     - ``+test=views``: two views far beyond the limit put all four partitions on one bank pair, so both queues fill, and the images stay bit-exact
   * - ``draining`` stuck at 0 in ``plane_control``
     - ``+test=backpressure``: the sink stops on the last beats of an image while the next volume renders, and STATUS must read draining
   * - lost reset of ``drain_req_valid``
     - ``+test=test_mode``: power-up in test mode with the test clock stopped, outputs checked before the first clock
   * - lost reset of the memory-test controller's state
     - ``+test=resets``: a second memory test after a core reset stopped one must end done without fail

These survive and are listed as weaknesses, since no test from the ports can see them:

- the partition's request-queue full test stuck at 1 (``slab_fetch``): queue and response buffer hold at most 14 words, so a push can meet a full queue only in a cycle that also issues from it, and the mutant removes one stall cycle;
- the ray-state read in plane 0 (``compositor``): its data is ignored and it is always on the other bank from the write;
- the memory test's wait counter bit (``mbist_controller``): the counter is reset on entering each state that uses it;
- ``first_plane`` without reset (``compositor``): it is used only with ``plane_start``, which is reset and loads on the same edge;
- the ray-state read register's clock gate stuck open: the register is always used one advance after it loads, and no drain or memory-test read comes between;
- ``advance`` stuck at 1 in the ray-state write: it repeats, during a stall, the same word at the same address as the next advance writes.

The last two could show only with a drain read during a stall, which the top never makes, so a bench of the partition alone would be needed.

Line and branch coverage of the twelve runs is 100% at the top, with three exclusions that ``signoff/lourmarin_vr.toml`` gives with their reasons (a saturation that no input reaches, the memory test's fail path with fault-free models, and unused state codes).
