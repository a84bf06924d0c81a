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
       The core reset clears the 256 window registers of ``slab_fetch`` (specification, "Window reset of release 1.3").
       Nothing changes at the ports in a two-state simulation, and every drained colour is known after reset in a four-state one.
       The change went into release 1.2's routed partition as a functional ECO (run record "Functional ECO of release 1.3").
     - ``make check-bench-four-state`` (every run of both benches, each drained pixel and ray checked for unknown bits), ``+test=config``, ``+test=reset_sweep``
   * - R2
     - Partitions out of step lose slab reads.
       The plan's claim that no read loses an arbitration within the view limit rests on lockstep partitions, 16 lines apart.
       With one strip holding one live ray in eight rows and the others none stopped, at the 30-degree limit with the next plane streaming in, the slow partition falls up to 251 cycles behind, meets its neighbour's banks, and loses round-robin arbitrations.
       The fetch has no spare cycle at the four-cycle return, so a read granted one cycle late costs a wait.
       Run drift-1 counted 146 conflict cycles, 173 lost reads and up to 19 waits in a plane, and a plane of 2,348 cycles against the plan's bound of 2,340.
     - moderate
     - Open.
       The 2,500-cycle limit holds with 152 cycles to spare.
       A fix changes the architecture and must be read as the plan was before it is written, so it is not part of release 1.3.
       One candidate, a bypass from each port's response register to the consume stage, which gives the fetch one cycle of slack, was read that way by a reading independent of the plan, the RTL and the candidate, with trial runs on a scratch copy.
       It holds for one late grant, and a trial drift run with it took 2,330 cycles at most, with the waits down from 146 to 9.
       The reading found that two requests of a jump meeting on one bank are served alternately, so a word can still be two cycles late (10 reads in the trial), and back-to-back jumps up to four.
       The bound would then hold by measurement only, the new path into ``advance`` is untimed, and the change touches about 410 registers, two clock-gate enables and the ray banks' pins, several hundred cells where release 1.3's ECO has 36, which suits a new layout of the partition better than a functional ECO.
       Before it is written, the throughput argument needs the meeting geometry (at most two partitions on a bank), the lateness under round-robin with head-of-line queues, the slack per word, a term for waits or a second cycle of slack, a model of the top's arbitration, and a timing statement for ``advance``.
       An arbitration in the top that favours the partition behind is the other candidate, and it would need an ECO of the top.
       The bound stands as the plan's, and the drift run stays in as a listed miss.
     - ``make check-bench-drift`` (the drift run, which must fail on the bound alone and stay within the limit)
