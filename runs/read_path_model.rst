Slab read path model
====================

The plan's plane bound of 2,084 cycles and the five-cycle slab read rest on the partitions staying in step whatever rays have stopped (plan, section Throughput, Partitions in step).
The drift run of the top's testbench makes one strip sparse by crafting its volume, which cannot make an arbitrary stop pattern.
We therefore check the read path in two ways that meet on the same stop patterns: a cycle model that searches many patterns, and a harness that renders any pattern on the top's RTL.
Both count the same events in the same cycles, and their counts are compared exactly.

Model
-----

``scripts/read_path_model.py`` runs the four partitions' step pipelines (advance, stall and wait as ``step_control`` and ``compositor`` make them, slot parity, walker and write stage) with a ``slab_fetch`` per port, the top's request queues, credits, round-robin bank arbiters, read registers and crossbar, the stream port with its write queue and the halves' states, and the handshake of ``plane_control``.
State carries from plane to plane as in the RTL, among it the slot parity and the arbiters' last grants.
The decide inputs of each ray come from ``scripts/fetch_model.py``, which forms them as the sampler does.
``--release 1.3`` models the fetch of release 1.3 (decide stage 4, ten queue entries, one push a cycle) and ``--release 2.0`` that of release 2.0 (decide stage 3, twelve entries, both words of a jump pushed together, the response bypass).
``--release 2.1`` keeps the fetch of 2.0 and takes the decide inputs from exact sample positions, with the step rule of design review S7 (section Steps outside the plane below).

Harness
-------

``tests/read_path_tb.sv`` drives the top at its ports only.
It writes the pattern's view through the register port, streams the planes at the pattern's pace and takes the image at full rate.
The ramp starts at 255 and the stop level is 1023, so no ray stops by itself.
``tests/read_path_probes.sv`` binds itself into the harness.
It forces ``state_stopped`` of each partition's ``sampler`` to the opacity comparison or the pattern's bit for the ray in stage 2, and follows the ray index through stages 1 and 2 on the same advances, because the sampler carries none.
A marked ray then goes on exactly as one that reached the stop level: the decide stage issues no request for it and its state is written back unchanged.
Images are not checked, because forced stops change them.

Patterns and counts
-------------------

A pattern file holds the pattern count on its first line, then for each pattern a line ``pattern INDEX START_LINE START_SAMPLE ADV_LINE ADV_SAMPLE PACE NAME`` and, for strips 0 to 3, 64 lines of eight hex digits.
Bit ``b`` of line ``i`` marks ray ``32i + b`` of the strip (ray ``64 x column + row``).
The view fields are 12-bit register values.

.. list-table::
   :header-rows: 1

   * - Field or line
     - Meaning
   * - ``PACE``
     - 0 for a word every cycle, else the cycles in which the beamformer delivers a plane of 1,024 words. It banks at most one word beside the one on offer while ``plane_ready`` is low, so a long stall is not made up later.
   * - stop bits
     - stop the ray in every plane of the volume but the first, since a ray can stop only on the opacity it has gathered
   * - ``rtl PATTERN PLANE PARTITION START_TO_DONE STALLS WAITS``
     - cycles from ``ctl_plane_start`` to the partition's ``ctl_plane_done``, and its cycles without an advance while running, a wait when the consume stage lacks a slab word and a stall otherwise
   * - ``rtl PATTERN PLANE conflicts C lost L worst_read R requests Q``
     - cycles in which two or more partitions request one bank, reads that lose an arbitration (counted once until granted), the longest read, from the edge that puts the request on the partition's output to the edge at which the partition's input register takes the word (four when the read wins at once), and the cycles with a request on a partition's output, summed over the eight ports

The two halves of this work were first written apart and differed in two points, which we settled on the harness's meaning because it is the RTL's:

- The model applied the stop bits in plane 0 too, which the RTL cannot do. It now leaves plane 0 live.
- The model's beamformer made up any stall later, and the harness's pace was in words a cycle. Both now take ``PACE`` in cycles a plane, with at most one word banked.

With the stops in plane 0 as well, the model's counts differed from the RTL's in plane 0 of the worst patterns (8 lines on release 2.0 and 38 on release 1.3), and with them settled every count agrees.
The search volumes were made three planes long, so that a stopped plane still renders while the next one streams in.

Checks
------

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
     - Time, four threads
   * - ``make read-path-patterns``
     - the harness on the patterns of ``tests/cases/read_path_patterns.py`` (every ray live, one strip or two sparse, both directions at the limit, two at a slower pace), eight planes each
     - 58 s
   * - ``make check-read-path-drift``
     - the drift run with its probes, the harness on its four pattern volumes compared plane by plane, and the model compared with all 22 plane lines and its figures
     - 33 s
   * - ``make check-read-path-model``
     - the above, the search with ``--release 2.1``, and the harness on ``tests/cases/read_path_worst_2_1.txt`` (three planes a pattern), whose counts must equal the model's exactly. It fails on any difference, a plane interval over 2,084 cycles, a read over five cycles, or any stall or wait.
     - 9 min 26 s with 2.0, 14 min 48 s with 2.1 on three threads
   * - ``make check-read-path-release-1-3``
     - release 1.3's RTL taken from commit 848145d with its window reset patch, the harness on ``tests/cases/read_path_worst_1_3.txt``, and the model with ``--release 1.3``, counts only
     - 17 s
   * - ``make check-read-path-release-2-0``
     - release 2.0's RTL taken from commit fa834b3, the harness on ``tests/cases/read_path_worst_2_0.txt``, and the model with ``--release 2.0``, held to the limits
     - 19 s on three threads
   * - ``make check-read-path-fault``
     - the faulty inputs below, after ``check-read-path-drift``
     - 2 min 7 s, 3 min 18 s with 2.1 on three threads

Drift run
---------

Run read-path-model-2 on release 2.0 (commit fa834b3 with this work uncommitted): the drift run passes with ``FIGURE slab_read_cycles 4`` and ``FIGURE partition_plane_cycles 2073``.
The harness gives the drift run's own counts in all 20 planes of its pattern volumes, and the model agrees with all 22 plane lines and eleven figures:

.. code-block:: text

   FIGURE plane_cycles: model 2082, rtl 2082
   FIGURE drift_plane_cycles: model 2073, rtl 2073
   FIGURE conflict_cycles: model 0, rtl 0
   read path model: worst read 4 cycles, reads by cycles 4: 87424
   read path model: drift run reproduced, 22 planes and 11 figures

Run read-path-model-3 on release 2.1 reproduced the drift run in the same way, with the same figures and 87,040 reads of four cycles, 384 fewer than on 2.0. At ``adv_sample`` -9 the samples of row 0 lie before sample -1 from plane 1 on, and in the sparse strip that row fetched word 0 on 2.0 for nothing, while in a live strip row 1 needs the word anyway.

Before release 2.0, run read-path-1 (harness) and the model's first run on release 1.3 (commit 848145d with the window reset) reproduced that release's drift run in the same way: plane 8 took 2,348 cycles on partition 2, with 146 conflict cycles, 173 lost reads and waits of 7, 53, 86 and 0 over the run.

.. code-block:: text

   drift plane 8: 2105 2115 2348 2097 cycles from start to done, stalls 32 32 256 24, waits 0 10 19 0,
                  29 conflict cycles, 34 lost reads

Own patterns
------------

``make read-path-patterns`` renders 18 patterns of eight planes: every ray live in the normal view and at the limit, and one or two strips sparse (one live ray in eight rows) at advances +9, +9 and -9, -9, two of them at a slower pace.
Runs read-path-1 (release 1.3, commit 5d503d3) and read-path-2 (release 2.0, commit 0cd00d4) gave these figures with the harness before the pace was settled, when it was written in words a cycle (0.7 for the slow pair).

.. list-table::
   :header-rows: 1

   * - Pattern
     - 1.3 plane
     - 1.3 waits, conflicts, lost
     - 1.3 read
     - 2.0 plane
     - 2.0 read
   * - every ray live
     - 2,105
     - 0, 0, 0
     - 4
     - 2,073
     - 4
   * - strip 0, or strips 0 and 1, sparse, up
     - 2,329
     - 0, 0, 0
     - 4
     - 2,073
     - 4
   * - strip 1, 2 or 3, or strips 1 and 2 or 2 and 3, sparse, up
     - 2,321 to 2,348
     - 97, 97, 113
     - 6
     - 2,073
     - 4
   * - one strip or two sparse, down
     - 2,297 to 2,302
     - 0 to 14 each
     - 4 or 5
     - 2,073
     - 4

On release 1.3 a sparse strip stalls 224 cycles a plane more than a live one, and when it lags a neighbour that reads the banks it reaches, reads are lost and both wait.
On release 2.0 no partition stalls or waits in any of the 18 patterns, and there is no conflict or lost read.
Run read-path-model-2 repeated the 2.0 column with the settled pace (1,463 cycles a plane for the slow pair) and found the same: every plane 2,073 cycles, every read four.

Search
------

The search renders each volume from a slab with plane 0 already in its half, so that plane 1 streams in while plane 0 renders.
The families are:

- random: 300 volumes, half at the corners of the view limit and half with advances anywhere from -9 to 9, and each strip at no stop, one live ray in five to eight, or a random density from 25 to 95%;
- one in N: one strip at one live ray in seven or eight, at the four corners of the limit, with the origin stepped over a strip's 16 lines;
- late jump: rows 55 to 62 stopped, so that row 63 jumps with both words in the line, over origins near the top of a strip and five line advances;
- hill-climbed: three climbs of 80 rounds on the plane length and three on the read time, from the worst volumes above.

The worst volumes then run again as four-plane volumes at full rate and at a plane in 2,084 cycles (2,116 for release 1.3), the slowest pace at which a plane with no ray stopped is still set by the partitions.

``Interval`` is the start-to-start time of planes, the latest partition's start to done plus the three cycles of the handshake.
``FIGURE plane_cycles`` as the bench measures it is up to six cycles longer, because the second plane of a volume streams in while the first waits for its configuration to settle.

.. list-table::
   :header-rows: 1

   * - Fetch, run
     - Start to done
     - Interval
     - Worst read
     - Stalls, waits a partition and plane
   * - 1.3, read-path-model-1
     - 2,350
     - 2,353
     - 7 cycles
     - 256, 23
   * - 2.0 as first proposed (decide stage 4), read-path-model-1
     - 2,075
     - 2,078
     - 5 cycles
     - 0, 2
   * - 2.0, read-path-model-1
     - 2,073
     - 2,076
     - 5 cycles
     - 0, 0
   * - 2.0, read-path-model-2
     - 2,073
     - 2,076
     - 5 cycles
     - 0, 0

Run read-path-model-1 searched two-plane volumes with the stops in plane 0 as well, the stream making up its stalls, and three threads (6.5 minutes on release 2.0).
Run read-path-model-2 is the same search on the settled pattern meaning with three-plane volumes.
On release 1.3 the longest plane is a climb from one live ray in eight rows in strip 1 at view (24, 48, +9, +9).
A read of seven cycles came from a random volume within the limit (view (36, 51, +3, +5)), where two partitions 149 cycles apart each send a run of three words to bank 3 and round-robin serves the two ports alternately.

The change as first proposed kept the partitions in step except where row 63 jumps with both its words in the line.
That jump leaves its second word one cycle late, in the cycle in which the partition below starts its next column 15.5 lines away, and the two meet on one bank.
When round-robin grants the other partition first, the word is two cycles late, the bypass covers only one, and the partition waits.
Release 2.0 moves the decide stage to stage 3, so the late-jump volumes still meet on a bank at column changes and take five-cycle reads, but no partition stalls or waits.
With ``SAMPLES`` = 3, run read-path-model-1 found the same counts and planes two cycles longer, 2,084 as the bench measures them, the bound with no cycle to spare.

Model and RTL on the worst patterns
-----------------------------------

Each file holds the two worst volumes for each objective of run read-path-model-1, at both paces, eight patterns.
The harness rendered them with three planes each, and the model compared every count.

.. list-table::
   :header-rows: 1

   * - Release, run
     - Patterns
     - Counts equal
     - Longest plane, start to done
     - Interval
     - Worst read
     - Conflicts, lost a pattern
     - Stalls, waits a pattern
   * - 2.0, read-path-model-2
     - 8
     - all 128 lines
     - 2,073
     - 2,076
     - 5 cycles
     - 2 to 4, 4 to 8
     - 0, 0
   * - 1.3, read-path-model-2
     - 8
     - all 128 lines
     - 2,350 (``climb_plane101_r34``)
     - 2,353
     - 7 cycles (``random297``)
     - 39 to 92, 39 to 104
     - 171 to 256, 34 to 92

So the RTL of release 1.3 does take a read of seven cycles within the view limit, two over the five of the requirements, as the model predicted, and release 2.0's RTL reads in at most five and stays in step on the same late jumps.

.. code-block:: text

   pattern 4 (random297): 3 planes, plane 2249, interval 2252, read 7, drift 149, conflicts 39, lost 39, stalls 171, waits 34
   read path model: RTL agrees on 8 patterns
   pattern 0 (late_l120_s-60_a-9+3_13): 3 planes, plane 2073, interval 2076, read 5, drift 0, conflicts 4, lost 8, stalls 0, waits 0
   read path model: RTL agrees on 8 patterns

Steps outside the plane
-----------------------

Design review S7 found that a sample position that wraps at 128 lines can make a ray far beyond the plane's last line sample line 0.
The plan now places every sample by an exact sum, counts it inside when -16 < ``l[k]`` < 1024 and -8 < ``s[k]`` < 1024, and lets a step with no sample inside fetch nothing.
In release 2.1 the sampler drops ``decide_valid`` for such a step, so ``slab_fetch`` handles it as a stopped ray: no request, no operation for the consume stage, and the windows and their tags stay as they are.
The next step with a sample inside then jumps or shifts from the last window, as after a run of stopped rays.

``--release 2.1`` does the same in the model.
It forms each ray's positions exactly, gives a live step with no sample inside no decide inputs, and counts such steps.
Releases 1.3 and 2.0 keep their wrapping positions and their rule that a ray fetches a line of its pair that lies in the plane.
The rule changes counts within the limit: a row whose samples all lie between -8 and -1 samples fetched word 0 on 2.0 and fetches nothing on 2.1, and in S7's view partition 3's last columns fetched lines 0 and 1 after the wrap.

The earlier search used only views within the limit with origins up to 16 lines and 12 samples from the plane's corner.
Rays did start outside the plane there, below line 0, beyond line 64 in partition 3 and before sample 0, but none came near the wrap at 128 lines.
Two families were added:

- outside: 176 volumes at 11 origin lines from -2,044 to 1,030 (1/16 line) and eight origin samples from -1,016 to 1,016 (1/8 sample), each with two advances drawn from the four corners of the limit, (0, +9) and (+9, 0), and random stop masks per strip. Rays start outside, cross an edge within the volume, or stay outside for whole planes. Origin lines 1,002 to 1,030 are S7's view and its neighbours, whose last columns reach 128 lines in planes 0 to 3;
- review S7: S7's view (normal, ``adv_line`` +9, ``adv_sample`` 0) with the origin at 1,021 instead of 1,002, so that partition 3's last column crosses 128 lines in plane 1 of a three-plane volume.

With no conflict the harness's cycle counts are the same whether a step outside the plane fetches or not, so the harness now also counts the cycles with a request on each partition's output, and the comparison includes them.
The worst volumes written for the RTL now take, besides two for each objective, the worst volume for each objective among those with steps outside the plane, and the S7 volume, which gives 14 patterns in ``tests/cases/read_path_worst_2_1.txt``.
In the search the ties at 2,073 cycles and four-cycle reads pick the first random volumes, which also have steps outside the plane.

.. list-table::
   :header-rows: 1

   * - Release, run
     - Volumes
     - Start to done
     - Interval
     - Worst read
     - Conflicts, lost
     - Stalls, waits
     - Live steps outside the plane
   * - 2.0, read-path-model-2
     - 2,530
     - 2,073
     - 2,076
     - 5 cycles
     - not recorded
     - 0, 0
     - not counted
   * - 2.0 with the new families, read-path-model-3
     - 2,707
     - 2,073
     - 2,076
     - 5 cycles
     - 2,586, 4,804
     - 0, 0
     - not counted
   * - 2.1, read-path-model-3
     - 2,707
     - 2,073
     - 2,076
     - 4 cycles
     - 0, 0
     - 0, 0
     - 9,137,603 of 66.5 million steps (13.7%)

Release 2.0 meets the bound on the new families too: its outside and S7 volumes read in four cycles with no conflict, and its five-cycle reads and conflicts all come from the random, late-jump and hill-climbed volumes.
S7's fault therefore costs 2.0 no cycles within the limit, only the image.
On release 2.1 no read within the limit takes five cycles, because the late jumps no longer meet a neighbour's read.
Row 63's samples lie 126 samples after row 0's in the same column, so when row 63 jumps with both its words in the line (window word 14 or lower), row 0 of the next column has every sample at -5 samples or below.
On release 2.0 that row could still fetch word 0 and meet the late word on a bank, and on 2.1 it fetches nothing.
The late-jump volumes, which took reads of five cycles at column changes on 2.0, read in four on 2.1.

Run read-path-model-3 rendered the 14 patterns on the RTL of release 2.1 (commit e861be6 with the sampler change and this work uncommitted), and every count agrees, requests included.
The same patterns on release 2.0's RTL agree with ``--release 2.0`` and differ from ``--release 2.1`` in 10 plane lines, in their requests and for the S7 volume also in the worst read, so the comparison does see the rule at the ports.

.. code-block:: text

   pattern 8 (outside_l16_s-512_a9-9): 3 planes, plane 2073, interval 2076, read 4, drift 0, conflicts 0, lost 0, stalls 0, waits 0, plane_waits 0, outside 11137, requests 6620
   pattern 12 (review_s7_l1021_a9+0): 3 planes, plane 2073, interval 2076, read 4, drift 0, conflicts 0, lost 0, stalls 0, waits 0, plane_waits 0, outside 24512, requests 16
   read path model: RTL agrees on 14 patterns

Release 2.0's RTL on the same file, compared with ``--release 2.1``:

.. code-block:: text

   pattern 12 (review_s7_l1021_a9+0) plane 1: conflicts, lost, worst read, requests rtl (0, 0, 4, 32), model (0, 0, 0, 0)

``tests/cases/read_path_worst_2_0.txt`` now serves ``make check-read-path-release-2-0``, which renders it on release 2.0's RTL.
Run read-path-model-3 found every count equal there, requests included, with reads of five cycles and the limits met, and release 1.3's RTL equal to its model on ``tests/cases/read_path_worst_1_3.txt`` with requests too.

Faulty inputs
-------------

``make check-read-path-fault`` saw each of these fail for its reason, in run read-path-model-3 on release 2.1:

- a small search at a plane bound of 2,075, one below its worst interval (``plane interval 2076 over the bound of 2075``);
- a small search at a read bound of three cycles (``read of 4 cycles over 3``);
- a small late-jump search on the fetch as first proposed for release 2.0 (``waits, first in late_l120_s-60``);
- the drift log with one count of plane 3 raised by one (``figures differ from the drift run``), and without its plane lines (``no drift plane lines``);
- the harness's drift counts with one stall count changed (``planes differ from the drift run``);
- the model's own counts of two patterns with one stall count raised (``counts differ from the RTL``), with pattern 1 left out (``no RTL counts for pattern 1``), and without the request field (``cannot parse line 5``), where the unchanged counts pass;
- release 2.1's own counts of its worst patterns read with release 2.0's rule (``counts differ from the RTL``, 10 plane lines of the outside and S7 patterns);
- release 1.3's worst patterns held to the limits (``read of 7 cycles over 5``);
- a pattern file cut short in its second pattern, given to the harness (``cannot parse pattern 1``).

The target is part of ``make check-faults``.

Not checked
-----------

- The committed worst patterns of release 2.0 come from run read-path-model-1, before the pattern meaning was settled. Run read-path-model-2's own worst volumes (late jumps at line advances -9, -5, 0 and +5) were rendered once by hand and agreed on all eight, with reads of five cycles, but the target renders only the committed file. Those of release 2.1 are the search's own, and the file that the target's search writes is identical to the committed one.
- Release 1.3 and the change as first proposed were not searched again with three-plane volumes or the new families. Their search figures are from run read-path-model-1.
- Release 2.1's images, and the top's and partition's benches on its RTL other than the drift run, are not checked here.
- ``SAMPLES`` = 1, and ``SAMPLES`` = 3 except the one volume above.
- Stream paces other than full rate and one plane in 2,084 or 2,116 cycles, gaps in the stream and pixel back-pressure.
- Views beyond the limit, resets and the memory test.
- The images of the harness's patterns.
- The search found no plane over the bound on releases 2.0 and 2.1, which is no proof that none exists.
