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

These survived the top's bench, since no test through the top can see them:

- the partition's request-queue full test stuck at 1 (``slab_fetch``);
- the ray-state read in plane 0 (``compositor``);
- the memory test's wait counter bit (``mbist_controller``);
- ``first_plane`` without reset (``compositor``);
- the ray-state read register's clock gate stuck open (``ray_state``);
- ``advance`` stuck at 1 in the ray-state write (``ray_state``).

Line and branch coverage of the twelve runs is 100% at the top, with three exclusions that ``signoff/lourmarin_vr.toml`` gives with their reasons (a saturation that no input reaches, the memory test's fail path with fault-free models, and unused state codes).

The partition's own bench below catches the last survivor, and gives the reasons why the other five cannot be caught from any port.

Partition bench
---------------

``tb/compositor_tb.sv`` instantiates one ``compositor`` with its default parameters and stands in for the top around it.
It answers slab requests as the slab and crossbar do: a queue of four requests a port, the head granted one cycle after it arrives at the earliest, the credit back in the cycle after the grant and the word in the cycle after that.
It starts planes with a one-cycle pulse and the first-plane flag, holds ``cfg_*`` from before the first start to the last done and drives them at random outside, and drains the strip in rows of 32 reads with 96 idle cycles, as ``pixel_drain`` does, or back to back, or in random order.
Every drained ray is compared with the reference model bit for bit, all 40 bits of colour and opacity, and every response must come exactly four cycles after its read.
The bench also checks one ``ctl_plane_done`` pulse a plane, no slab request without a credit or outside a plane, no slab read open at a plane done, quiet outputs during a reset, no fetch at all when every ray is stopped or outside the plane, and the memory-test result.
Runs start from a random state, checks begin after the first reset edge, and a watchdog ends every run.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Seconds
   * - ``+test=steady``
     - four volumes of three planes within the view limit, one for each strip position, drained as ``pixel_drain`` does, with partial drains between planes, and a plane with one live ray every eight rows, the worst case of the plane bound
     - 0.17
   * - ``+test=views``
     - advances of plus and minus 9 on both axes and 0, three views far beyond the limit, rays that leave the plane or start beyond a wrap, and a view with every ray outside the plane
     - 0.29
   * - ``+test=config``
     - tints of 0 and 0xFF per channel, ramp low and slope at 0 and 255, stop levels 0, 1, 2, 512, 1020 and 1023, full-scale planes, configuration noise between volumes
     - 0.31
   * - ``+test=slab_slow``
     - every request held 24 cycles in the queue, holds of up to 300 cycles that leave the partition with no credit, a slow random pace beyond the limit, then the fastest pace
     - 0.11
   * - ``+test=slab_random +seed=1``, ``+seed=2``
     - random grant pace and holds, views within and beyond the limit, random drains and plane gaps
     - 0.22, 0.23
   * - ``+test=drain_stall``
     - drain reads while plane 0 of a volume is stalled on slab words held back by the top, and reads from the cycle of a plane done
     - 0.17
   * - ``+test=short_volumes``
     - volumes of one plane, and a volume of six planes, each plane started in the cycle after the previous done
     - 0.13
   * - ``+test=resets``
     - 20-cycle and longer resets in the middle of a plane, a drain, a memory test, while idle and at a random point of a volume, with random inputs during the reset, and a plane start, a drain read and a memory test in the first cycle after
     - 0.27
   * - ``+test=memory_test``
     - two memory tests while idle, the result held, and volumes before and after
     - 0.11

Seconds are the simulator's wall time of one run of the plain build, about 2 s for all ten.

The drain reads of ``+test=drain_stall`` go beyond the interface specification (section Partition ports), which lets the top read the drain port only while the partition is idle.
We make them only in plane 0, whose steps take their state from the start position and not from the banks.
A read then returns the stored state of its ray, and the volume's image stays bit-exact, but the specification states neither.
A drain read during a stall in a later plane would overwrite the bank output and read register that the stalled steps still need, so it is not made.

Survivors
~~~~~~~~~

Sign-off of the partition with both benches, from ``signoff run signoff/compositor.toml --only design,bench,coverage,mutants -j 4``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Top's bench alone
     - With the partition bench
   * - lines
     - 99.6% (474 of 476)
     - 99.6% (474 of 476)
   * - branches
     - 98.8% (163 of 165)
     - 98.8% (163 of 165)
   * - mutants caught, all
     - 28 of 30
     - 28 of 30
   * - mutants caught, control
     - 19 of 20
     - 20 of 20

The two points left uncovered are the colour saturation in ``blender`` and the memory test's fail path, which no input reaches, as above.
By the simulator's own count over its ten runs, the partition bench alone reaches every other line and branch of the partition.
In the draw, ``advance`` stuck at 1 in the ray-state write (number 92) is now caught by ``compositor_tb.test=drain_stall``.
The clock gate stuck open (number 10) and ``first_plane`` without reset (number 1) survive.
The other three survivors belong to the top's draw, so we applied each by hand to a copy of the RTL and ran the ten runs of the partition bench on it.
Only the copy with ``advance`` stuck at 1 failed, in ``+test=drain_stall`` with 39 errors, with the bank-conflict assertion taken out as sign-off's mutant check does.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Verdict
   * - ``advance`` stuck at 1 in the ray-state write
     - caught by ``+test=drain_stall``
   * - read register's clock gate stuck open
     - survives, no input tells it from the design
   * - ``first_plane`` without reset
     - survives, no input tells it from the design
   * - ray-state read in plane 0
     - survives, no input tells it from the design
   * - memory test's wait counter bit
     - survives, no input tells it from the design
   * - request-queue full test stuck at 1
     - survives, only the cycle of later events moves

With ``advance`` stuck at 1, a step that waits in the last stage writes its word again in every stall cycle.
A drain read of that bank during the stall then loses its address to the write and returns the written word, so the drained ray is wrong.

The read register's clock gate stuck open makes the register load the bank output in every cycle, not only after an advance, a drain read or a memory-test cycle.
A bank output changes only after a read.
A drain read is followed by its own load, and a memory-test read comes while the gate is open anyway, so the only extra load is in a stall right after a step read.
That load goes to the register of the bank just read, while the step that uses a register at the next advance was read one slot earlier, which the slot parity puts on the other bank.
The register in use therefore holds the same word in both designs whatever the ports do, drain reads during a stall included.
Only ``scan_en`` raised outside scan test, which opens every gate and breaks the slot parity, could tell them apart.
A side-by-side simulation of the design and this mutant, with the same random inputs and drain reads in any cycle, ran 1.5 million cycles without a difference at any output.
The same harness told ``advance`` stuck at 1 from the design within 7,000 cycles, and the full test stuck at 1 by the cycle of a request in one of two seeds. The harness is not kept.

``first_plane`` is read only together with ``plane_start``, and both port registers load from their ports on every edge outside reset.
The first edge after a reset that can set ``plane_start`` also loads ``first_plane``, so its value from before that edge is never used.

The ray-state read in plane 0 reads a bank that the slot parity keeps apart from the write.
Plane 0 takes the start position instead of the read word, and the read register is loaded again before any later use, so no output changes.

The memory test's wait counter is cleared on entering each state that counts with it (``ENTER`` and ``LEAVE``), so a value it takes in ``RUN`` is never read.

The request-queue full test stuck at 1 lets a step push into a full queue.
A credit comes back before its word, so with ten requests queued and at most fourteen words in flight a credit and a buffer entry are free, and a push that meets a full queue always comes in a cycle that also issues from it.
The mutant then takes the push one cycle early, and the requests, their order and every result stay the same.
Only the cycle of later requests and of ``ctl_plane_done`` moves, which the specification leaves free.
``+test=resets`` reaches this case six times (seen with a print in a copy of ``slab_fetch``), always with an issue in the same cycle.

Release 2.0
~~~~~~~~~~~

The new slab fetch changes the partition's mutants.
Run record-2.0 caught 27 of 30 at the partition and 20 of 20 control mutants (19 of 20 by the design's own bench), and left one mutant of the new logic alive: bit 2 of the constant in the queue's write of a jump's second word (``(queue_tail + enqueue_first) == entry``) inverted for entry 10 of the odd port, which then never takes that word.
No run pushed two words while the queue held nine or ten requests: within the view limit the queue holds at most three, and the views beyond the limit either never filled it or always wrote the second word to entry 11.
``+test=views`` of the top's bench now renders a further volume beyond the limit, at one and a half lines and three samples a row with every partition on the same lines, where a port pushes none, one or two words a step and its queue stays nearly full.
In a copy with that mutant the run drained 107 wrong pixels in the two-state simulator and 113 in the four-state one, and with the real RTL it passed.
A later sign-off of the bench and mutants caught 28 of 30 and 20 of 20, the two survivors being those explained above (``first_plane`` and the read gate's enable).

Release 2.1
~~~~~~~~~~~

The sampler change of design review S7 drew new mutants at the partition.
Sign-off of record-2.1 caught 28 of 30 at the partition (one more proved equivalent) and 20 of 20 control mutants with both benches, 18 of 20 by the top's bench alone, which binds at a release.
At the top it caught 30 of 30 (two proved equivalent) and 18 of 20 control mutants; the two control survivors are ``!first_plane_active`` stuck at 1 in the ray-state read request (``compositor.sv`` line 217) and the memory-test controller's line 103, as in release 2.0.
The partition's survivors are ``first_plane`` without reset and the read gate's enable stuck at 1, as above.
The mutant that holds ``sampler.sample_inside[1]`` at 1 is caught only by ``compositor_tb`` ``+test=edges``, through its count of slab requests for rays with no sample inside.
The figures of 2.0's README were inconsistent: the top's control survivors are two of 20 (18 of 20 caught), not three, and the partition caught 27 of 30 in record-2.0 and 28 of 30 in the later run above.

Release 2.3
~~~~~~~~~~~

The status crossing of design review R4 changed the top's draw.
Sign-off of record-2.3 caught 29 of 30 at the top and 18 of 20 control mutants, the same two control survivors as in release 2.1.
The new survivor is ``u_clock_reset.u_tap_reset_sync.stage1`` stuck at 1, which releases the TAP's reset one ``tap_tck`` edge early.
The interface specification asks for ``tap_tms`` at 1 over the first three rising edges after ``tap_trst_n`` rises and lets the TAP stay in Test-Logic-Reset over them, so the mutant and the design differ only where a tester may not drive.
In a scratch copy, a TMS sequence of 1, 0, 1, 0, 0 from the first edge told them apart, and no run within the specification does.
The hand mutants of the status crossing are in the record Release 2.3, section Tests.

Seen to fail and open
~~~~~~~~~~~~~~~~~~~~~

- The bench was seen to fail twice by hand: on the copy with ``advance`` stuck at 1 (above), and on a copy of the bench whose expected value of one ray had one bit flipped (``+test=steady``, four rays reported, BENCH FAIL).
- A stopped ray fetches nothing, so the next live ray of its column can find its window two words on and need the two requests of a jump. ``+test=steady`` measured 2,189 cycles from start to done for a plane that began with 1,608 of 2,048 rays stopped, over the 2,116 cycles that the implementation plan then gave. The plan (section Throughput) now counts these jumps and bounds every plane within the view limit at 2,340 cycles. Both benches hold every plane within the view limit at the fastest slab pace to that bound, ``+test=config``, ``+test=short_volumes`` and ``+test=memory_test`` included, and the partition bench holds a plane with no ray stopped to 2,116. The sparse plane that ``+test=steady`` now adds took 2,329 cycles from start to done in the simulator, and ``make check-bench-fault`` lowers the bound to 2,048 cycles and must see the run fail.
- Up to release 1.2, ``+test=config`` failed in the four-state simulator, though it passed in sign-off's two-state build. With the stop level at 0 no window is ever loaded, so the window registers stayed unknown, and the blender's products of a zero weight and an unknown sample colour were unknown too. Release 1.3 resets the windows, and every run of both benches passes in the four-state simulator with each drained value checked for unknown bits (record Functional ECO of release 1.3).
- Gate-level runs of the partition bench were not made (sign-off's ``gatesim`` was not in the command above).
