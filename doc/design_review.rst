Lourmarin-VR design review
==========================

Before design work, the plan of Lourmarin-VR was read against the requirements alone, with the aim of breaking it.
Concrete cases were worked through it by hand (ordinary operation, limits and errors, mode changes, area, pins and timing budgets), and only faults that a case could show were kept.
The plan was then fixed, and the specification carries every fix below.
A later change of the architecture is read in the same way and added here.

Bench runs are named by their plusargs.

First reading
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - Ray banks meet at a plane start.
       The odd read-to-write distance keeps the read and the write on different banks only while rays enter back to back.
       With a distance of 7 and one idle cycle before the plane, ray 0 is read from bank 0 in the cycle that ray 2042 of the previous plane is written there, and rays 1 to 5 meet rays 2043 to 2047 the same way.
       A bursty beamformer produces every gap length.
     - serious
     - A slot parity toggles on every pipeline advance, and ray ``i`` enters only in a slot of parity ``i%2``, so a plane waits at most one cycle.
       The drain starts only after the last write.
     - The assertion in ``ray_state`` on a read and a write to one bank in a cycle.
       ``+test=backpressure``, whose random beamformer gaps put plane starts at every gap length.
   * - 2
     - The drain and the next volume want the same ray banks.
       The drain takes at least 8,192 cycles, and plane 0 of the next volume overwrites rays that are not yet drained (ray 63 of a strip is pixel 8,064).
       Letting the next volume stream during the drain put about 10,400 cycles between its planes 1 and 2.
     - serious
     - ``plane_ready`` stays low from the last word of a volume until every ray has been drained.
       ``plane_cycles`` is measured within a volume, and the gap between volumes is a figure of its own.
     - Both figures from every unthrottled run.
       ``+test=workload`` renders two volumes back to back and checks both images against the model.
   * - 3
     - A view written during a volume takes effect at the next plane start, and a volume can be rendered half with the old and half with the new view.
       Nine register writes take about 180 to 250 core cycles, so about one view change in ten spans a plane start.
     - moderate
     - The view registers are double-buffered behind ``VIEW_COMMIT``, and a committed view takes effect at the first word of the next volume.
     - ``+test=registers`` commits a view while a volume streams, and that volume's image must match the model with the old view.
   * - 4
     - On a ray tilted 30 degrees across the lines, two samples 0.29 line apart leave the two fetched lines on 29% of steps (38% with three samples).
     - moderate
     - The line pair is chosen from the samples' mean line coordinate, and the other samples are clamped into it, in the model as well.
     - ``+test=views`` at plus and minus 30 degrees on both axes, bit-exact against the model.
   * - 5
     - When ``pix_tready`` falls for one beat, the drain's skid buffer cannot hold the five or six reads in flight, and about four pixels are lost.
     - moderate
     - The output FIFO is deeper than the drain's round trip, and a read is issued only for a free entry.
     - ``+test=backpressure`` with random ``pix_tready``, image checked against the model.
   * - 6
     - A memory test started through the TAP while rendering breaks the SRAMs' rule of no access in the cycle on either side of an ``A_BIST_EN`` edge, drops stream words that were already accepted, and overwrites ray state.
     - serious
     - The test runs only between volumes and is refused otherwise.
       ``plane_ready`` is held low while it runs, and the memory enables are low for a cycle on each side of every ``A_BIST_EN`` edge.
       The conditions were tightened again in the second reading (case c).
     - ``+test=tap``, with one request while idle and one in mid-volume, checking the flags and the image.
   * - 7
     - A reset of one domain alone in mid-handshake corrupts the register port.
       A core reset 0.2 ns before the acknowledge is seen gives ``reg_ack`` with half-cleared data, and a register-port reset 3 ns after a request writes the reset value to register 0.
     - serious
     - The front end answers no request while either domain is in reset as seen on ``reg_clk``, and its address, write-data and read-data holding registers have no reset, so an access completes with the host's values or not at all.
       The outcome of each reset at each point of an access is tabled in the interface specification, section "Register port".
       ``reg_ack`` itself was settled in the second reading (case e).
     - ``+test=reset_sweep`` puts a core reset and a register-port reset at 56 points across a register handshake, and ``+test=resets`` makes an access in the first cycle after each reset.
   * - 8
     - Framing planes by counters never recovers from a core reset in mid-plane or a misplaced ``plane_last``.
       After a reset at word 500, every later plane is shifted by 500 words.
     - moderate
     - Planes are framed on ``plane_last`` and volumes on ``plane_first``.
       After a reset or a framing error, words are discarded up to the next ``plane_first``, and the error flag is set (second reading, case a).
     - ``+test=framing`` (early and late ``plane_last``) and ``+test=resets`` (core reset while a plane streams), where the following volume must match the model.
   * - 9
     - ``tap_tdo`` changes on the falling edge of ``tap_tck``, so a 50 ns output budget against the rising edge leaves no time inside (slack about -1.1 to -1.5 ns).
     - serious
     - ``tap_tdo`` has a budget of its own in the specification's limits: 40 ns outside and 10 ns inside, counted from the falling edge.
     - Sign-off timing, func and shift modes, and the top's constraints.
   * - 10
     - The partition's 3 ns output budget seemed to have to hold its own clock insertion delay of 1.6 to 2.0 ns.
     - moderate
     - No change to the split.
       Port budgets count from the mean clock arrival at the port registers, so the insertion delay is not part of the 3 ns.
       The top's clock tree allows for the partitions' insertion delay.
     - Partition sign-off timing, and the project's flat timing of the top with its four partitions.
   * - 11
     - A separate west column for the register port, TAP and test logic set the die width at 4,650 um and so the height at 3,100 um, about a sixth more area than needed.
     - moderate
     - The partitions span the whole width, and that logic sits north of partition 0's slab column beside the west pins.
     - The floorplan check in CI, and the die area goal set at RTL freeze.
   * - 12
     - The slab budget assumed that stream writes need one bank cycle in four.
       A full-rate stream writes one bank for 16 cycles in a row while that bank's partition reads it about once in 3.5 cycles, so the stream runs at about 0.7 words a cycle.
     - moderate
     - The slab budget is restated from that pattern, and the 16-word write queue is sized from it.
     - ``+test=virus``, which streams at full rate at the 30-degree limit while ``plane_cycles`` must stay under 2,500.
   * - 13
     - The SRAMs' input hold times are 0.7 to 1.05 ns at the slow corner, which needs about 1,200 delay cells over the 16 macros, and the single-port macros have no ``B_DLY`` pin.
     - moderate
     - The specification names the hold cells and the channel room for them, and ties ``A_DLY`` only.
     - Hold at the slow and fast corners in sign-off at both levels.

Second reading
--------------

The fixed plan was read a second time in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 33 9 36 18

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - a
     - Nothing on the stream marks the start of a volume, so after a reset or a framing error the planes of later volumes can stay misaligned.
     - serious
     - Fixed.
       ``plane_first`` marks the first word of a volume.
       After a reset or a framing error the plane input discards words until one with ``plane_first``, and a word with ``plane_first`` always starts a new volume (specification, "Plane and volume sequencing").
     - ``+test=framing``, ``+test=resets``
   * - b
     - A ray outside the plane had no defined result, and the 9-bit slab address could wrap line 64 to line 0, so that partitions met on a bank.
     - moderate
     - Fixed.
       A sample outside lines 0 to 63 or samples 0 to 127 reads 0 and fetches nothing.
       The 12-bit positions hold the longest volume (96 planes) at 30 degrees without a wrap that could reach the plane (specification, "View" and "Ray step").
     - ``+test=views``
   * - c
     - A memory test could overwrite a plane or volume in the middle of arriving, because ``plane_control`` and the drain are idle while the first plane of a new volume streams in.
     - serious
     - Fixed.
       The test is allowed only between volumes, with no word of the next volume accepted and the write queue empty.
       ``plane_ready`` is held low before the check, and released again when the request is refused (interface specification, "Test access port").
     - ``+test=tap``
   * - d
     - Scan capture between registers of the former clock domains was timed in neither mode.
     - moderate
     - Fixed.
       The shift mode is timed with ``scan_en`` left free and without asynchronous clock groups, so shift and capture paths between all registers on the test clock are checked for setup and hold.
     - Sign-off timing in the shift mode
   * - e
     - A core reset cleared ``reg_ack`` asynchronously while the host was in a transfer.
     - serious
     - Fixed.
       ``reg_ack`` is cleared asynchronously only by ``reg_rst_n``.
       The core reset reaches the front end through a synchronizer on ``reg_clk``, and a transfer counts as accepted when the core performs it (interface specification, "Register port").
     - ``+test=resets``, ``+test=reset_sweep``

Changes after freeze
--------------------

Each row is a failing test or a finding after RTL freeze, with the change it led to or the reason for none.

.. list-table::
   :header-rows: 1
   :widths: 4 33 9 36 18

   * - Item
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - R1
     - ``+test=config`` of the partition bench fails in the four-state simulator.
       With the stop level at 0 no slab window is ever loaded, the window registers stay unknown, and a zero weight times an unknown sample colour drains unknown colours.
       A gate-level simulation of the pixel stream by the chip team would see the same.
     - minor
     - Fixed in release 1.3.
       The core reset clears the 256 window registers of ``slab_fetch`` (specification, "Window reset").
       Nothing changes at the ports in a two-state simulation, and every drained colour is known after reset in a four-state one.
       The change went into release 1.2's routed partition as a functional ECO (run record "Functional ECO of release 1.3"), and from release 2.0 it is part of the RTL.
     - ``make check-bench-four-state`` (every run of both benches, each drained pixel and ray checked for unknown bits), ``+test=config``, ``+test=reset_sweep``
   * - R2
     - Partitions out of step lose slab reads.
       The plan's claim that no read loses an arbitration within the view limit rests on lockstep partitions, 16 lines apart.
       With one strip holding one live ray in eight rows and the others none stopped, at the 30-degree limit with the next plane streaming in, the slow partition falls up to 251 cycles behind, meets its neighbour's banks, and loses round-robin arbitrations.
       The fetch has no spare cycle at the four-cycle return, so a read granted one cycle late costs a wait.
       Run drift-1 counted 146 conflict cycles, 173 lost reads and up to 19 waits in a plane, and a plane of 2,348 cycles against the plan's bound of 2,340.
     - moderate
     - Fixed in release 2.0 (specification, "Throughput", subsection "Partitions in step").
       The decide stage moves one stage earlier, the consume stage can take a word from the port's input register in the cycle it arrives, and a jump pushes both its requests in one cycle.
       A jump then no longer stalls, the fetch has two cycles of slack, and within the view limit no partition stalls or waits, so the four stay in step.
       The change was read before its RTL was written (next section).
       Release 1.3's trial of a bypass alone is superseded.
     - ``+test=drift`` (plane bound of 2,084 cycles and the five-cycle read asserted), ``make check-read-path-model``, ``make check-fetch-model``
   * - R3
     - A host cannot count images by polling ``STATUS`` bit 1.
       The drain raises ``plane_ready`` while its last reads are in flight and beats wait in the output FIFO, so an unthrottled beamformer starts the next volume before the image's last pixel has left.
       In ``+test=image_count`` bit 1 fell for one core cycle between volumes with the sink at full rate, and not at all with the sink stalled over the last beats, against an access of 40 core cycles; a host counting its falls counted 1 or 2 of 3 images.
     - moderate
     - Fixed in release 2.2 by ``STATUS`` bit 4, ``image_done``, set by an image's accepted last beat and cleared by writing 1, the set winning on one edge (interface specification, section Registers).
       The bit was added to release 2.1's routed top by a metal-only ECO from its spare cells (record "Release 2.2"), and the partition is unchanged.
     - ``+test=image_done`` (fails on release 2.1's RTL), ``make check-bench-status``, every drained image's check of bit 4
   * - R4
     - The ``MBIST`` register's status is stale after a request and can be torn at a test's end.
       A capture right after a request's Update-DR read the previous outcome, because the TAP's request and the core's cleared flags take several ``tap_tck`` edges to cross.
       The four flags crossed through a synchronizer each, so a capture at a test's end could hold ``done`` without ``fail`` for a failed test.
       On release 2.2's RTL ``+test=tap_status`` read ``done`` or ``refused`` of the previous request in seven captures, and ``+test=tap_jitter``, whose synchronizer model takes each change one edge late at random, read six torn words in a failing test.
     - serious
     - Fixed in release 2.3 (interface specification, section Test access port; implementation plan, section Test).
       The core sends its acknowledge and the four flags as one word held stable under a toggle, and the TAP captures ``refused``, ``fail`` and ``done`` as 0 from a request's Update-DR until the word that carries its acknowledge.
       The top is laid out anew from this RTL (record "Release 2.3"), and the partition is unchanged.
     - ``+test=tap_status``, ``make check-bench-tap-status`` (the jitter runs with a forced memory fault and without), sign-off's ``crossings``

Reading of the slab fetch change
--------------------------------

The change of release 2.0 (R2) was read before its RTL was written, by three readers who had no part in it and got only the requirements, the plan with the change, and a page stating the change and its claims.
One worked ordinary operation, one limits, errors and mode changes, and one budgets and timing, each through concrete cases and small cycle models of their own.
The change as read had the decide stage in stage 4, one cycle of slack from the bypass, and a ten-entry queue.
Rows S1 to S7 are their findings, S8 a fault found by the first bench run of the RTL.

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A late jump word meets the neighbouring partition on one bank.
       The second word of a jump leaves a cycle late, and in row 63 that cycle is the next column's row 0, where the partition below has moved half a line up.
       Example: partition 1's column with rows 56 to 62 stopped jumps in row 63 to words 14 and 15 of line 30 while partition 0's next column fetches word 0 of line 16, both on bank 2.
       If partition 1 loses, its word is two cycles late and it waits, drops out of step, and meets its neighbours again.
       Found by two readers.
     - serious
     - The decide stage moves to stage 3, so the fetch has two cycles of slack, one for the port and one for the bank.
       The specification states the meeting geometry (only these two ports, only in that cycle, one cycle at most), and that such a read returns in five cycles.
     - ``make check-read-path-model`` (search with stop patterns per column), ``+test=drift``, the five-cycle read assertion of both benches
   * - S2
     - A jump in row 63 followed by a two-word jump in the next column's row 0, or five words in rows 63, 0 and 1, would make a step wait or a request be held back.
     - none
     - No fault, because within the limit both cannot have two words in the line: row 63's window base is 15 or 16 words past row 0's, so a two-word jump in row 63 leaves row 0's low word before the line.
       The specification now states this edge argument and counts words over eight steps.
     - ``make check-fetch-model``, ``make check-read-path-model``
   * - S3
     - Without the registers that tracked a half-pushed jump, a stalled step would push its requests again, and the new paths into ``advance`` and the window registers had no budget.
       The valid bit's path runs from the north edge to the ray banks' enables behind hold delay cells and to the step clock's gate.
     - moderate
     - One register a port records that a stalled step has pushed, which keeps ``advance`` off the queue.
       The specification gives the budgets of the new paths, and they are timed with no exception.
     - partition sign-off timing in every mode and corner, ``+test=slab_slow`` and the other partition bench runs with slow and random responses
   * - S4
     - The slot parity never realigns, so after an odd number of waits one partition would take the parity wait at every later plane start.
     - none
     - No fault, because the parity toggles only on an advance, and every plane has the same number of advances in every partition (its rays, the bubbles for the parity and the fill), whatever stalls or waits it had.
     - reasoning only, ``+test=views`` (views beyond the limit, then others)
   * - S5
     - A window loaded in one plane could be reused in the next without a fetch when the first ray of the plane is stopped, and a window that moves back was not named as a jump.
     - minor
     - No fault in the design, which clears each port's tag at the plane start and treats any window other than the last one or the next word as a jump.
       The specification now says so.
     - ``+test=views``, ``+test=steady`` of the partition bench
   * - S6
     - A full-rate line can meet six reads on its bank, not five, so the write queue holds two and a half lines of backlog, and the volume gap was derived from release 1.3's planes.
     - minor
     - Text corrected, with no change in the design.
     - ``+test=virus`` (full-rate stream at the limit), ``FIGURE volume_gap_cycles`` in every unthrottled run
   * - S7
     - A sample position that wraps at 128 lines makes the mean line of a ray's samples fall at line -1, so a ray far beyond the plane's last line samples line 0 (for example a start line of 62.6 with a line advance of +9 at the last column of partition 3 in plane 3).
       The reference model follows the same rule, so the benches agree with the RTL.
     - moderate
     - Fixed in release 2.1 as a change after freeze, with the specification first.
       Samples are placed by exact sums, a sample outside the plane has value 0, and a step with no sample inside fetches nothing.
       The sampler keeps the sums in 13 bits and carries one inside bit a sample, and the model changed with it.
     - ``+test=edges`` of both benches (fails on release 2.0's RTL, run s7-2.0), ``make check-read-path-model`` (outside views and S7's own view in the search)
   * - S8
     - With the decide stage a stage earlier and two pushes a cycle, the steps between decide and consume can hold 16 words, and a ten-entry queue with the four-entry buffer holds 14.
       Beyond the view limit, where every step jumps, the first bench run of the RTL deadlocked in ``+test=views``: the queue was full, the buffer full of the consume step's words, and the decide stage stalled the pipeline.
     - serious
     - The queue has twelve entries.
     - ``+test=views`` of both benches

