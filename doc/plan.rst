Lourmarin-VR implementation plan
================================

Lourmarin-VR is the scan-converting volume renderer of a portable 3D ultrasound ASIC.
It takes a sweep of ultrasound planes from the beamformer, casts one parallel ray per pixel through the sweep, and sends a 128x64 image on AXI4-Stream after the last plane of each volume.
It is implemented in IHP SG13G2 at 100 MHz.
The top level ``lourmarin_vr`` holds the plane input, a ping-pong slab of eight SRAM banks, the bank crossbar, view set-up, plane sequencing, the pixel drain, the register port and the test logic.
Four copies of the hardened partition ``compositor`` (``u_compositor_0`` to ``u_compositor_3``) each own a 32-column strip of the image and its ray state.

This document is the specification.
Ports and registers are listed in the interface specification, and the review findings in the design review record.

Levels and clocks
-----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Planned cells
   * - Top
     - ``lourmarin_vr``
     - 1
     - 13,000 of its own
   * - Partition
     - ``compositor``
     - ``u_compositor_0`` to ``u_compositor_3``
     - 16,000 each

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``core_clk``
     - ``clk``
     - 10 ns
     - everything except the two domains below
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns
     - register-port front end (``reg_port``)
   * - ``test_clk``
     - ``tap_tck``
     - 100 ns
     - TAP controller, and every register in test mode

The three clocks are asynchronous to each other.
Every crossing goes through a ``cell_sync`` two-stage synchronizer, or is data held stable under a synchronized handshake.

There are two modes.
In ``func`` mode ``test_mode`` is 0.
In ``shift`` mode ``test_mode`` is 1, and a ``cell_clock_mux`` at the root of the core and register-port domains hands ``tap_tck`` to every register, so that the whole block runs on the test clock.
``scan_en`` is 1 while the chains shift and 0 in a capture cycle.
The ``shift`` mode is timed with ``scan_en`` left free, so that both shift and capture paths between the former domains are checked for setup and hold on the one test clock.
A partition sees only its ``clk`` port, which carries ``core_clk`` in ``func`` and ``tap_tck`` in ``shift``.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a two-stage ``cell_sync`` reset synchronizer on the domain's own clock.
In test mode the synchronizers are bypassed and the port drives the reset directly.
The partitions get the synchronized core reset on their ``rst_n`` port.
After global placement the core reset net of each level gets a buffer tree of its own, built from the sinks' places with eight loads a buffer, because timing repair on the bare net strings buffers in series across the die.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - all core-domain logic, both levels: register file, plane input, slab state, plane control, drain, memory-test controllers
     - 200 ns (20 core cycles, 5 register-port cycles)
   * - ``reg_rst_n``
     - the register-port front end
     - 200 ns (5 register-port cycles, 20 core cycles)
   * - ``tap_trst_n``
     - the TAP controller
     - 300 ns (3 test-clock cycles)

The minimum lengths cover the slowest clock that must see each reset.
The core reset is seen by the register port through a two-stage synchronizer on ``reg_clk``, which needs at most three ``reg_clk`` edges.
A reset shorter than its minimum is not supported.
Clocks run during a reset.

A port never accepts a transfer while the logic behind it is in reset:

- ``plane_ready`` is 0 while the core is in reset and for the two cycles after the synchronized reset is released.
- ``pix_tvalid`` is 0 while the core is in reset.
- ``reg_ack`` rises only for a transfer that the core domain has performed, and no transfer is started while either domain is in reset as seen on ``reg_clk``.

What each reset alone does:

- A core reset alone ends rendering at once.
  Register contents return to their reset values, a running memory test stops, and the half-received plane and the image in progress are lost.
  Afterwards the plane input discards words until one with ``plane_first`` set, so that the next image holds exactly the planes of one volume.
  The pixel stream resumes with the next image, which starts with ``pix_tuser``.
  A register-port transfer that waits for the core during the reset is performed after it, with the host's held address and data.
  ``reg_ack`` is not touched by the core reset: it is cleared asynchronously only by ``reg_rst_n``, and otherwise changes only on ``reg_clk``.
- A register-port reset alone clears ``reg_ack`` and the front end's state.
  A transfer that the core has already performed stays performed, and one that it has not yet taken is dropped.
  The host must start it again.
  Register contents and rendering are not affected.
- A TAP reset alone puts the TAP in Test-Logic-Reset with IDCODE selected.
  A running memory test goes on, and its result can be read afterwards.
  Rendering is not affected.

Window reset
~~~~~~~~~~~~

Up to release 1.2 the four 64-bit slab windows of ``slab_fetch`` (``window_low`` and ``window_high`` of each port, 256 registers) had no reset.
A window is loaded before any live ray samples it, and a stopped ray's sample is weighted by zero, so no drained colour depends on a window that was never loaded.
A four-state simulation does not see that: with the stop level at 0 no window is ever loaded, the sampler reads unknown words, and the blender's product of a zero weight and an unknown colour is unknown, so the drained colours read unknown (``+test=config`` of the partition bench).
A chip team's gate-level simulation of the pixel stream would see the same.

From release 1.3 the core reset clears the windows to zero.
Nothing changes at the ports in a two-state simulation or in silicon, since every drained colour is the same for any start value of the windows.
In a four-state simulation every drained colour is known after reset.
Release 1.3 put the change into release 1.2's routed partition as a functional ECO (run record "Functional ECO of release 1.3").
From release 2.0 it is part of the RTL, and the partition is laid out from it.

Data formats
------------

A plane has 64 lines of 128 samples, each sample an unsigned 8-bit value.
It arrives as 1,024 64-bit words, line 0 first and 16 words a line.
A word holds eight consecutive samples of one line, sample 0 of the word in bits 7:0.
Word ``w`` of line ``l`` holds samples ``8*(w%16)`` to ``8*(w%16)+7``.

The slab has two halves, each holding one plane.
Line ``l`` is stored in bank ``2*(l/16) + (l%2)`` at address ``{half, (l%16)/2, word}`` (1 + 3 + 4 bits).
A bank therefore holds the eight even or the eight odd lines of one 16-line group, and two adjacent lines are always in different banks.
Banks ``2p`` and ``2p+1`` hold lines ``16p`` to ``16p+15``.

Positions in a plane are two's-complement fixed-point numbers of 12 bits:

- a line coordinate in units of 1/16 line (8 integer bits, 4 fraction bits, range -128 to +127.9375 lines);
- a sample coordinate in units of 1/8 sample (9 integer bits, 3 fraction bits, range -256 to +255.875 samples).

All position arithmetic wraps modulo 2^12 unless stated.

The ray-state word is 64 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 63:54
     - red, 0 to 1023
   * - 53:44
     - green
   * - 43:34
     - blue
   * - 33:24
     - opacity, 0 to 1023
   * - 23:12
     - line coordinate
   * - 11:0
     - sample coordinate

Ray ``i`` of a strip (``i = column*64 + row``, 0 to 2047) is stored in ray bank ``i%2`` at address ``i/2``.

A pixel is 32 bits: opacity in 31:24, red in 23:16, green in 15:8 and blue in 7:0, each the upper eight bits of the 10-bit value.

View
----

Image pixel ``(u, v)`` (column ``u`` 0 to 127, row ``v`` 0 to 63) belongs to partition ``p = u/32``, strip column ``c = u%32`` and row ``r = v``.
Its ray starts in the first plane of a volume at

.. code-block:: text

   line   = origin_line   + u * col_line   + v * row_line      (mod 2^12)
   sample = origin_sample + u * col_sample + v * row_sample    (mod 2^12)

and advances by ``(adv_line, adv_sample)`` from each plane to the next.
The eight terms are the view matrix, in the position formats above, written through the register port.
``view_setup`` gives partition ``p`` its start ``origin + 32*p*col`` and the column, row and advance vectors.
The walker forms each ray's start by adding the column and row vectors, so the result is the same modulo 2^12.

The normal view has the column vector at half a line (``col_line`` = 8), the row vector at two samples (``row_sample`` = 16), ``col_sample`` = ``row_line`` = 0, and the origin within the plane.
The plane spacing equals the line pitch and the sample pitch is half of it.
A tilt of 30 degrees across the lines is therefore an advance of 0.577 line a plane (``adv_line`` = +/-9), and along the samples 1.155 samples a plane (``adv_sample`` = +/-9).
A view is within the limit when it is the normal view with ``|adv_line|`` and ``|adv_sample|`` at most 9.
Views outside the limit are rendered exactly as this section says, with no throughput promise.
A volume has ``VOLUME_PLANES`` planes, at most 96, so a view within the limit moves a ray at most 96 * 0.5625 = 54 lines and 96 * 1.125 = 108 samples in a volume.
A ray that starts inside the plane stays below 64 + 54 = 118 lines and 128 + 108 = 236 samples, so its position never wraps.
A ray that starts outside the plane can wrap: with ``origin_line`` at 62.6 lines, the last column of partition 3 starts at 126.1 lines, and in plane 3 its two samples lie at 127.8 and 128.0 lines, the second of which wraps to -128.0.
The ray step therefore places its samples with exact sums, and a sample outside the plane adds nothing (design review S7).

Ray step
--------

Once a plane is in the slab, every ray of the image takes one step through it.
In plane 0 of a volume the ray's state is taken as its start position with colour and opacity 0.
In later planes it is the state that the previous plane wrote.
``S`` is the partition parameter ``SAMPLES`` (1 to 3) and ``K`` is 64, 32 or 21 for ``S`` = 1, 2 or 3.

.. code-block:: text

   if A >= stop_level: the state is written back unchanged, and nothing is fetched
   else:
     for k in 0 .. S-1:
       l[k] = line   + ((k * adv_line   * K) >>> 6)      (exact 13-bit sum, no wrap; product exact, >>> floors)
       s[k] = sample + ((k * adv_sample * K) >>> 6)
       inside[k] = (-16 < l[k] < 1024) and (-8 < s[k] < 1024)
     if no k is inside: nothing is fetched, and the state advances with colour and opacity unchanged
     mean = (l[0] + l[S-1]) >>> 1                        (exact)
     L0   = mean >>> 4                                   (line pair L0, L0+1)
     W    = (min over k of (s[k] >>> 3)) >>> 3            (window of words W and W+1)
     for k in 0 .. S-1:
       wl = clamp(l[k] - 16*L0, 0, 16)                   (sample clamped into the pair)
       i0 = s[k] >>> 3 ; ws = s[k] & 7
       a = V(L0, i0)   ; b = V(L0, i0+1)
       c = V(L0+1, i0) ; d = V(L0+1, i0+1)
       top = a*(8-ws) + b*ws ; bottom = c*(8-ws) + d*ws
       value[k] = inside[k] ? (top*(16-wl) + bottom*wl) >> 7 : 0     (0 to 255)
       alpha[k] = min(1023, max(0, value[k] - ramp_low) * ramp_slope)
       colour[k].ch = (value[k] * tint.ch) >> 6           (for red, green, blue; 0 to 1016)
     for k in 0 .. S-1:                                  (front to back)
       w = ((1023 - A) * alpha[k]) >> 10
       R = min(1023, R + ((w * colour[k].red)   >> 10))
       G = min(1023, G + ((w * colour[k].green) >> 10))
       B = min(1023, B + ((w * colour[k].blue)  >> 10))
       A = min(1023, A + w)
     line += adv_line ; sample += adv_sample             (mod 2^12)

``V(line, index)`` is the sample of the current plane, or 0 when the line is outside 0 to 63, the index is outside 0 to 127, or the index is outside the window ``8W`` to ``8W+15``.
The window never cuts a sample of a view within the limit, because the samples of one step span at most three indices.
A sample is inside the plane when its exact position lies more than one line above line 0 and less than one line below line 63, and likewise within -1 to 128 samples, which are the positions where at least one of its four neighbours is a sample of the plane.
Between the plane's edge lines and one line beyond them a sample blends with zero, as before.
A sample outside the plane has value 0, and a value of 0 has opacity 0 because ``ramp_low`` is unsigned, so it adds nothing, however the mean clamps it.
With at least one sample inside, the mean lies within -43 to +106 lines, so ``L0`` fits its 8 bits.
The partition fetches no word outside the plane, and a step with no sample inside fetches nothing.
The stop test is made once, at the start of the step.
A ray that reaches the stop level ends with the sample that took it there.

Plane and volume sequencing
---------------------------

The plane stream carries words with ``plane_valid``/``plane_ready``.
``plane_first`` marks the first word of plane 0 of a volume and ``plane_last`` the last word of every plane.
``plane_input`` counts words and planes against ``VOLUME_PLANES`` and applies these rules:

- After a core reset, and after a framing error, words are accepted and discarded until a word with ``plane_first`` set.
  That word starts a new volume.
- A word with ``plane_first`` set always starts a new volume.
  If a volume was in progress, it is abandoned: no image is sent for it.
  A new volume that starts on the wrong word sets the framing error flag.
- ``plane_last`` on a word other than word 1,023, no ``plane_last`` on word 1,023, or ``plane_first`` missing on the first word of a volume, is a framing error.
  The plane in progress is dropped, its half is freed, the error flag is set, the volume is abandoned, and words are discarded as after a reset.
  The word that shows the error is discarded too.
- The error flag is sticky in ``STATUS`` and is cleared by writing 1.

A plane is full when its word 1,023 has been written to the slab.
``plane_control`` starts the four partitions on the same cycle for each plane, once the plane is full and every partition has reported the previous plane done.
The half being read is freed when the plane is done.
When the last plane of a volume is done, the drain starts.

``plane_ready`` is low while:

- the half to be filled is not free, or the write queue is full;
- from the last word of a volume's last plane until the drain has read every ray, because the next volume's plane 0 rewrites ray state that is still to be drained;
- a memory test runs or is being checked;
- the core is in reset, and for two cycles after.

``FIGURE plane_cycles`` is the longest interval, in core cycles, between the acceptance of the first words of two consecutive planes of one volume.
``FIGURE volume_gap_cycles`` is the interval between the last word of a volume and the first word of the next.
The gap holds the last plane's steps and the drain's 8,192 beats.

Register writes and the view
----------------------------

The view matrix, ramp, tint and stop level are written to pending registers.
A write to ``VIEW_COMMIT`` copies all pending registers to the committed set in one cycle.
When the first word of a volume is accepted, the committed set is copied to the active set that ``view_setup`` and the partitions use for the whole volume.
A view whose ``VIEW_COMMIT`` was acknowledged before the first word of a volume is accepted is used for that volume.
A ``VIEW_COMMIT`` that starts after the first word is accepted takes effect at the next volume.
Between the two the order is free.
``VOLUME_PLANES`` is read by ``plane_input`` when a volume starts and held for the volume.
A ``VOLUME_PLANES`` write acknowledged before the first word of a volume is accepted sets that volume's planes, one that starts after it sets the next volume's, and between the two the order is free.

The drain
---------

``pixel_drain`` reads every ray state through the partitions' drain ports in raster order, pixel ``(0,0)``, ``(1,0)`` and so on, ``u`` fastest.
Pixel ``(u, v)`` is ray ``(u%32)*64 + v`` of partition ``u/32``.
``pix_tuser`` is 1 on the first pixel of an image and ``pix_tlast`` on the last pixel of each row (``u`` = 127).
The output FIFO holds more entries than the drain's round trip, and a drain read is issued only when an entry is free, so no pixel is lost when ``pix_tready`` falls.
The drain reads one ray a cycle while the FIFO has room.

Slab and crossbar
-----------------

Each slab bank has an arbiter that grants one access a cycle.
Partition reads win over stream writes, and stream writes use idle bank cycles.
Reads of different partitions on one bank are granted in round-robin order.
Each partition has an even-line port, served by banks 0, 2, 4 and 6, and an odd-line port, served by banks 1, 3, 5 and 7.

A slab read takes four edges:

1. the top's request register captures the partition's request;
2. the bank is granted and its SRAM captures the address;
3. the bank's read register, beside the SRAM's data pins, captures the word;
4. the crossbar selects the bank for each partition port, and the partition's input register captures the word.

A read that wins arbitration returns four cycles after it leaves the partition, within the five-cycle bound.
Each port has a request queue of four entries in the top and four credits in the partition.
A credit returns when its request is granted.
Responses on a port come back in request order.

Within the limit the four partitions step in lockstep, 16 lines apart, so they never request the same bank in one cycle.
A full-rate stream writes one bank for 16 cycles in a row, while that bank's partition reads it about once in 3.5 cycles.
The write queue of 16 words absorbs the reads, and the stream keeps about 0.7 words a cycle.

Partition pipeline
------------------

The partition walks its strip column by column, each column from row 0 to row 63, so ray ``i`` follows ray ``i-1``.
Each cycle one ray enters the step pipeline.
The pipeline reads the ray's state (one ray bank), computes its sample positions, requests the slab words that its window lacks, waits for them, samples, classifies and composites, and writes the new state back (the other ray bank).
The whole pipeline advances together, bubbles included.
A stall freezes every stage and both SRAM enables.

The read-to-write distance is odd.
A slot parity toggles on every advance, and ray ``i`` enters only in a slot of parity ``i%2``.
The read and the write of every cycle are then on different ray banks, across plane starts too.
A new plane waits at most one cycle for its parity.
An assertion in ``ray_state`` fails on a read and a write to one bank in one cycle.

Each slab port keeps a window of two words of one line.
When the window base moves up by one word, one request is issued.
A window that is neither the last one nor one word past it (a new line, the first ray of a plane, or a window that moved back or two or more words on) is a jump and needs two requests on the port, one for each of its words that lies in the line.
The decide stage puts both into the port's request queue in one cycle, and the queue issues one request a cycle, so the second word of a jump leaves one cycle after its step's decide stage.
The queue has twelve entries, so that with the four-entry response buffer it holds both words of all eight steps from the decide to the consume stage.
Beyond the view limit, where every step can jump, a full queue then still lets the step in the consume stage take its words and advance.
Slab responses wait in a buffer per port until their step reaches the consume stage.
The decide stage is stage 3 and the consume stage stage 10, and a word that arrives in the consume cycle itself is taken straight from the port's input register (the response bypass).
A word may therefore arrive two cycles later than a read that leaves in the decide cycle and wins its bank at once, and still cause no wait.
The pipeline stalls only when a port's queue cannot take a step's requests or a word is missing at the consume stage, and within the view limit neither happens (section Throughput).
A ray that has reached the stop level, or whose lines or words fall outside the plane, issues no request.

Throughput
----------

Each partition takes 2,048 steps a plane (32 columns of 64 rows).
Both ray banks are busy in every step, one with the read and the other with the write, so a plane can take no fewer cycles than it has steps.
On top of the steps a plane pays for:

- The pipeline fill. The last ray is written D cycles after it is read, where D is the odd read-to-write distance. D is 17 + 2 x ``SAMPLES`` (two blender stages a sample), so 21 as planned and 23 at most.
- The parity wait, at most one cycle at the plane start.
- The plane handshake, from the last write through ``ctl_plane_done``, ``plane_control`` and ``ctl_plane_start`` to the first read of the next plane, budgeted at 12 cycles.

Within the view limit a partition never stalls and never waits, whatever rays have stopped, so these are the only cycles beyond the steps.

.. code-block:: text

   steps                          32 x 64     2,048
   parity wait                                    1
   pipeline fill                  D <= 23        23
   plane handshake                               12
   plane, at most                             2,084
   limit                                      2,500
   margin                                       416   (16.6% of the limit)

The plane bound is therefore 2,084 cycles for every plane within the view limit of a volume that starts after the previous one has drained.
Both benches hold every such plane to it.

A volume that follows an abandoned one can take longer.
Its plane 0 fills the freed half while the abandoned volume's plane still renders from the same banks, so stream writes lose to reads and the 16-word write queue fills.
A stream at full rate keeps that backlog, so plane 0 becomes full, and starts, up to about 16 cycles after its last word is accepted, while plane 1 enters at once.
Plane 1 waits for the abandoned volume's rendering plane, which has no bound when that volume's view is beyond the limit (2,785 cycles from plane 0 to plane 1 seen).
From plane 1 to plane 2 it takes at most the bound plus the write queue's backlog, and 2,094 cycles was the most seen within the view limit.

Partitions in step
~~~~~~~~~~~~~~~~~~

The bound rests on four facts, each of which holds while the partitions step in lockstep, and which together keep them in lockstep.

1. ``plane_control`` starts the four partitions on the same cycle, and a partition advances in every cycle in which it neither stalls nor waits. Partitions that never stall or wait hold the same ray in the same stage on every cycle of the plane.
2. A port's requests leave at most one cycle after their step's decide stage. A step puts at most two requests into its port's queue, two only at a jump whose two words both lie in the line, and the queue issues one a cycle. Within the view limit every column of a plane starts at the same sample ``s0`` and each row moves two samples along its column's line pair, a quarter of a word (section Slab bank cycles). Inside a column a jump is therefore at least eight rows after the last request and a single request at least four rows after the one before. At a column change row 63 and the next column's row 0 can both jump, but not both with two words: row 63's window base is 15 or 16 words past row 0's, so when row 63's base is 14 or lower, row 0's base is -1 or lower and its low word lies outside the line. Only the second word of a jump and a word decided in the next cycle leave late, by one cycle.
3. A read waits at most one cycle for its bank. Adjacent strips are 16 lines apart in any column, and a port reads one line of the pair, so on-time requests of the four partitions never meet on a bank. A word that leaves one cycle late belongs to the step before, and at a column change that step is in the previous column, where the partition is 15.5 lines from its lower neighbour's new column. Its row-63 word (line 16g + 14 or 16g + 15) can then meet the neighbour's row-0 word (line 16g or 16g + 1) on one bank. Only these two ports can meet, only in that cycle, and round-robin grants the other one a cycle later. Behind it, the same port's next requests are at most one cycle late in the top's queue, and neither port meets another again, since both then read lines of their new columns. Reads win over stream writes.
4. So a word arrives at most two cycles after a read that leaves in its decide cycle and wins at once, one cycle for the port and one for the bank, and the two cycles of slack between the decide and the consume stage take it. No step waits.

Words are reserved in the response buffer from issue to consume, which covers the steps in stages 3 to 10. Eight consecutive rows of a column span 14 samples, so their windows touch at most four words, and the column change keeps that count (row 63's words lie at the end of the line and row 0's at its start, so rows 56 to 63 and rows 0 to 7 each touch at most four and any eight consecutive steps at most four). The four entries and the four credits, each away four cycles or five after a lost arbitration, then never hold a request back, and the request queue holds at most three requests, so it never stalls the decide stage.

By 2 to 4 no step waits or stalls, so by 1 the partitions stay in lockstep for the whole plane, and each plane takes its steps plus the fill, the parity wait and the handshake.
Every read returns four cycles after it leaves the partition, or five when it meets a late word of the partition above or below it at a column change, within the five cycles of the interface.
From release 2.1 the meeting needs a row 0 that fetches right after a row 63 that jumps with both words in the line, and that row 0's samples then lie at -5 samples or below, outside the plane, so it fetches nothing and the search finds no read over four cycles (run read-path-model-3).
The argument above does not rely on this, and the interface still promises five.

Up to release 1.3 a jump stalled the pipeline for one cycle, because the second word had no cycle to spare.
A strip with one live ray in eight rows stalled 224 cycles more than a strip with none stopped, so the partitions drifted apart within a plane and the partition behind met its neighbour on the neighbour's banks.
Round-robin arbitration then granted reads late, and each late word cost a wait (design review, "Changes after freeze", R2).
The drift run of release 1.3 measured a drift of 251 cycles, 173 lost reads and a plane of 2,348 cycles, 8 over that release's bound of 2,340.
Release 2.0 removes the cause: the decide stage moves one stage earlier and the bypass takes a word in its consume cycle, so a jump needs no stall and a word two cycles late causes no wait, and nothing makes one partition slower than another within the view limit.

``make check-read-path-model`` checks the argument with a cycle model of the whole read path: the four partitions' step pipelines and fetches, the top's request queues, credits, bank arbiters and read registers, the stream writes with their write queue, and the plane handshake.
The model reproduced release 1.3's drift run exactly, plane by plane.
The target fails unless the model reproduces the drift run exactly, a harness that forces stop patterns into the top's RTL gives exactly the model's counts on the search's worst patterns, and the search over stop patterns chosen per strip, views at and within the limit in both directions and both stream paces finds no plane over the bound, no read over five cycles and no stall or wait on the current release (run record "Slab read path model"). From release 2.1 the search also takes views whose rays start or step outside the plane, S7's own view among them, and the harness compares each plane's request count.
``make check-read-path-release-1-3`` compares the two in the same way on release 1.3's RTL.
``make check-fetch-model`` keeps the one-partition model of the fetch, now with the earlier decide stage, the bypass and the double push, and with every read a cycle late it still finds no wait.

To keep the partitions busy, the beamformer must deliver a plane in 2,084 cycles, which is 1,024 / 2,084 = 0.49 words a cycle on average.
A slower beamformer sets the plane time itself, since a plane starts only once it is full.
Views beyond the limit have no throughput promise: there a port can read another strip's banks in lockstep, reads lose arbitrations, and the partitions can fall out of step.

Slab bank cycles
----------------

Within the limit the view is the normal one, so all 64 rows of a column use one line pair, and each row moves two samples along it.
A slab port therefore issues two requests at the column's jump and one more each time its two-word window moves up a word, which happens every fourth row.
The rows of a column touch samples ``s0`` to ``s0 + 128`` (126 for the rows, one for the interpolation and under one for the spread of the samples), which is at most 17 words, of which at most 16 lie in the line.

.. code-block:: text

   requests per port and column    one a word in the line   <= 16 (17 taken below)
   cycles per column               64 steps                  64
   read share of one bank          17 / 64 = 0.27, one read in 3.8 cycles
   planning figure                 one read in 3.5 cycles, rounded to the safe side

A partition reads one even and one odd line, and lockstep partitions are 16 lines apart, so in any column each bank is read by at most one port.

A stream at full rate writes the 16 words of a line to one bank on 16 successive cycles.
Reads win over writes, so that bank gives about 16 / 3.5 = 4.6 of those cycles to reads, and at most six (a column change's jump and window moves, for example rows 61, 0, 0, 1, 5 and 9 within 13 cycles).
The write queue is a single FIFO of 16 words, so a word that waits for its bank also holds back the words behind it.

.. code-block:: text

   stream rate into a bank         1 - 1/3.5 = 0.71 words a cycle   (0.74 at one read in 3.8)
   plane fill at that rate         1,024 / 0.71 = 1,440 cycles, under the 2,048 steps of any plane
   backlog of one full-rate line   at most 6 words
   write queue                     16 words, the backlog of two and a half lines

``plane_ready`` therefore falls only when more than two lines arrive back to back at full rate.
The beamformer can then keep sending at about 0.7 words a cycle, which fills a plane well before the partitions finish the previous one, so the stream never sets the plane time.

Slab read timing
----------------

A slab read crosses four registers after it leaves the partition's request register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Path in the cycle before
   * - 1
     - request queue in the top, beside the partition's north edge
     - partition port (3 ns inside), then the top's 7 ns
   * - 2
     - SRAM address
     - queue head, wire to the bank column, round-robin arbiter, address multiplexer, hold delay cell
   * - 3
     - bank read register, beside ``A_DOUT``
     - SRAM clock to data
   * - 4
     - partition input register
     - crossbar select and wire to the farthest partition (top, 7 ns), then the partition port (3 ns inside)

.. code-block:: text

   edge 2   10.0 - 0.3 uncertainty - 0.5 clock to output - 0.7 hold cell
            = 8.5 ns for up to 3.5 mm of wire, the arbiter and the multiplexer
   edge 3   10.0 - 5.2 x 1.05 - 0.3 - 0.3 setup = 3.9 ns spare
   edge 4   7.0 ns in the top for the select and up to 3.5 mm of wire
            (bank column 0 to partition 3), 2.7 ns in the partition

A read that wins arbitration thus returns four cycles after it leaves the partition, one cycle inside the five-cycle bound.
Within the limit the partitions stay in step and reads win over stream writes, so a read waits for its bank only when a late word of a neighbouring partition meets it at a column change, and then for one cycle (section Throughput, Partitions in step).
Every read within the limit therefore returns four or five cycles after it leaves the partition, and the interface promises five.
Beyond the limit reads can lose arbitrations and no read time is promised.

A credit is away from the partition for four cycles, from the request register through the queue, the grant and the credit register in the top to the partition's input register.
Four credits a port therefore allow a request every cycle, and a view within the limit needs at most four in eight steps.
A response buffer entry is reserved when its request is issued and freed when its step takes the word in the consume stage.
The words of the eight steps from the decide to the consume stage are at most four, so the four entries never hold a request back.

The double push is all or nothing, and one register a port records that a stalled step has pushed its requests, so the step does not push them again and ``advance`` stays off the queue's path.
The response bypass adds paths inside the partition that are timed like every other path, with no exception:

- the input register's valid bit into the consume check, and through ``advance`` to the step clock's gate enable, the ray banks' enables and the pipeline's registers;
- the input register's data through the window multiplexer into the window registers.

.. code-block:: text

   valid bit to a ray bank enable
            10.0 - 0.3 uncertainty - 0.4 clock to output - 1.4 two hold cells - 0.3 setup
            = 7.6 ns for the consume check, the AND of both ports, the fan-out of
            advance and about 2 mm of wire from the north edge to the ray banks
   valid bit to the step clock's gate enable
            the same, less the clock tree below the gate (under 0.5 ns), no hold cell
   data to a window register
            10.0 - 0.3 - 0.4 - 0.3 = 9.0 ns for a two-input multiplexer and the wire

A false path or multicycle path on these would be wrong, since beyond the limit words are late and steps wait, and the data path is what the bypass saves a cycle on.

SRAM timing
-----------

At the slow corner the clock-to-data time is about 5.2 ns for the 256x64 slab banks and 7.3 ns for the 1024x64 ray banks.
Each output goes straight into a register within a few tens of microns of the data pins, which keeps the load on ``A_DOUT``, and with it the delay, at the low end of the macro's table.

.. code-block:: text

   ray bank    7.3 x 1.05 OCV = 7.7 ns
               10.0 - 7.7 - 0.3 uncertainty - 0.3 setup = 1.7 ns spare
   slab bank   5.2 x 1.05 OCV = 5.5 ns
               10.0 - 5.5 - 0.3 - 0.3 = 3.9 ns spare

The 1.7 ns at the ray banks must also cover the skew between the macro's clock pin and the register, so no gate may go in front of that register.
The slab bank has time to spare, but its read register stays because the crossbar and the long wire need a cycle of their own.

The input hold times are 0.7 to 1.05 ns at the slow corner, and a register beside the pins launches in about 0.4 ns, so every SRAM input needs a delay cell.
Hold is repaired to 0.1 ns on estimated wires, after the tree and after global routing, and on extracted wires only at ends under 0.05 ns, the difference between the flow's extraction and sign-off's.
One ``sg13g2_dlygate4sd3_1`` gives about 0.7 ns at the slow corner and 0.3 ns at the fast one, enough for most inputs, and some will need two.
The bit masks are tied high and ``A_DLY`` is tied as the datasheet asks, so they need none.

.. code-block:: text

   functional inputs    64 data + 8 or 10 address + 3 enables = 75 or 77 a macro
                        8 x 75 + 8 x 77 = 1,216
   memory-test inputs   8 or 10 address + 3 enables + A_BIST_EN + one background net
                        = 13 or 15 a macro, 8 x 13 + 8 x 15 = 224
   delay points         about 1,440: 704 in the top, 184 in each partition
   area                 1,440 x 16.3 um2 = 23,000 um2, twice that if every input took two cells
   room                 each channel is 784 x 100 um = 78,000 um2 for two macros

The memory-test data is one background bit repeated on all 64 pins (March C- writes solid backgrounds), so its delay goes in before the fan-out.

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers.
Every input is driven by ``sg13g2_buf_4``, clocks included, and every output drives 10 fF, or 20 fF on ``pix_*`` because the display pipeline is across the die.
Minimum delays are 0 ns.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Inside, after 0.3 ns uncertainty
   * - ``plane_*``
     - ``core_clk``
     - 4.0 ns
     - 5.7 ns
   * - ``pix_*``
     - ``core_clk``
     - 5.0 ns
     - 4.7 ns
   * - ``reg_*``
     - ``reg_clk``
     - 22 ns
     - 17.7 ns
   * - ``tap_tdo``
     - ``test_clk``, falling edge
     - 40 ns
     - 100 - 50 - 40 - 0.3 = 9.7 ns
   * - other ports, and every port in ``shift``
     - their own
     - half the period
     - half the period less 0.3 ns

``tap_tdo`` is launched on the falling edge of ``tap_tck`` and sampled on the next rising edge, so its budget counts from the falling edge.

Every partition port is registered at the boundary.
The partition gets 3 ns of the 10 ns period and the top 7 ns, in both directions.

.. code-block:: text

   partition   3.0 - 0.3 uncertainty = 2.7 ns between its port register and the pin
   top         7.0 ns from its register to the partition pin, or back,
               timed against the partition's own timing view
   flat        the sum, 10.0 ns less one uncertainty, checked with the real arrivals

The partition's clock insertion delay (1.6 to 2.0 ns, an estimate until its tree is built) is not part of the 3 ns, because both levels count from the mean arrival at their own port registers.

Drain FIFO and volume gap
-------------------------

An image is 128 x 64 = 8,192 beats.
The drain reads one ray a cycle while the output FIFO has a free entry, counting the reads in flight.

.. code-block:: text

   round trip R     4 from the top's issue register to the partition's response register,
                    1 to the top's response register, 1 into the FIFO = 6 cycles
   FIFO entries     an entry is held from the issue of its read until its beat has left,
                    at least R + 2 cycles, so one read a cycle needs 8, which the
                    RTL has (FIFO_DEPTH)
   drain time       8,192 + 6 = 8,198 cycles (82 us) with pix_tready high

Consecutive drain reads go to one partition at a time, and the rays of one image row sit in one ray bank (``i%2`` is the row's parity), so each read takes one bank cycle and nothing waits.

``plane_ready`` stays low from the last word of a volume until the drain has read every ray.
With an unthrottled beamformer and sink the gap is:

.. code-block:: text

   rest of the previous plane    2,079 - 1,440 = 639 cycles, up to 2,084 - 1,024 = 1,060
                                 when no port reads the banks that the stream fills
   last plane                    2,079 (SAMPLES = 1) to 2,084
   drain reads                   8,198
   plane_ready back              about 3
   FIGURE volume_gap_cycles      about 10,900 to 11,350 cycles (109 to 114 us)

The gap has no limit of its own, and the bench reports it.

Floorplan
---------

The sizes below are estimates from the macro outlines and about 20 um2 a cell.
The first synthesis replaces the cell areas, and the outlines are frozen at RTL freeze.

The partition core is 2:3 at 53% utilization, counted with the macros.

.. code-block:: text

   ray banks        2 x 784.48 x 336.46 um   =   527,900 um2
   cells            16,000 x 20 um2          =   320,000 um2
   together                                      847,900 um2
   core at 53%      847,900 / 0.53           = 1,600,000 um2
   at 2:3           sqrt(1,600,000 x 2/3) = 1,033 um wide, 1,549 um high
   chosen           1,040 x 1,560 um (52% at the estimate)
   outline          core plus a margin of 5 to 8 um, about 1,050 x 1,576 um

The width of 1,040 um is the bank width (784.48 um) and a 256 um column east of the banks for logic and vertical routes.
From the south, the core holds ray bank 0 (mirrored, pins north), the 100 um ray-state channel, ray bank 1 (pins south), and the step pipeline in the remaining 787 um.
All 365 partition port bits sit on the north edge, about 2.8 um apart on Metal2.

The top is 3:2, long side north, with the four partitions in one row along the south edge, 40 um apart.

.. code-block:: text

   width            4 x 1,050 + 3 x 40      = 4,320 um
   height           4,320 x 2/3             = 2,880 um
   die              4,320 x 2,880           = 12.44 mm2
   partitions       4 x 1,050 x 1,576       =  6.62 mm2
   slab banks       8 x 784.48 x 118.78     =  0.75 mm2
   top cells        13,000 x 20 um2         =  0.26 mm2
   left over                                   4.82 mm2

This is the first estimate of about 4,300 x 2,870 um with the partitions' core margin added.
The width is set by the four partitions and the height by the 3:2 ratio, not by the content.
From the south the top holds:

.. code-block:: text

   partitions                               0 to 1,576 um
   crossbar strip, about 250 um              (8 banks x 64 data bits + about 100 request and
                                              control wires run east-west, about 150 um of
                                              Metal3 and Metal5 tracks at 0.48 um pitch)
   slab rows, 118.78 + 100 + 118.78 = 338 um
   logic and stream pipeline                 the remaining ~720 um

As built from run closure-d, the crossbar strip is 500 um and the slab channel 130 um: at 250 and 100 um the top's global route overflowed round the crossbar (``runs/closure.rst``, Global routing overflow).

Banks ``2p`` and ``2p+1`` sit above partition ``p``, one row unmirrored and one mirrored so that their pins face across the 100 um slab channel with the arbiters and read registers.
The bank columns are 1,090 - 784 = about 300 um apart, and those gaps carry vertical routes on every layer.
The register port, TAP, memory-test and clock and reset logic sit north of partition 0's slab column, beside the west pins, and ``view_setup``, ``plane_control`` and ``pixel_drain`` sit north of the slab.
The stream port registers sit at the north edge and are pipelined down to the slab.

The north edge carries 104 pins, west to east: ``plane_data[0]`` to ``plane_data[63]``, ``plane_valid``, ``plane_first``, ``plane_last``, ``plane_ready``, ``pix_tdata[0]`` to ``pix_tdata[31]``, ``pix_tvalid``, ``pix_tlast``, ``pix_tuser`` and ``pix_tready``.
The 102 clock, reset, register, TAP and scan pins sit on the west edge above partition 0.

Outlines at RTL freeze
~~~~~~~~~~~~~~~~~~~~~~

The RTL is frozen at commit 751f149.
Later RTL changes need a reason from a sign-off report, a review or a failing test.

The first routed partition showed that the clock tree, hold and port buffers add about a tenth to the synthesized area, so the partition outline is sized from the routed area and not from synthesis.

.. code-block:: text

   routed cells and macros        949,918 um2 (first routed partition)
   core at 53%                    949,918 / 0.53 = 1,792,300 um2
   at 2:3, on the site and rows   1,093.44 x 1,640.52 um
   partition outline (die)        1,103.04 x 1,655.64 um = 1.826 mm2
   top core                       4 x 1,103.04 + 3 x 39.84 = 4,531.68 x 3,024.00 um
   top die                        4,551.84 x 3,046.68 um = 13.87 mm2 (3:2)

The routed partition fills 53.3% of its core with the macros, and the channels between partitions are 39.84 um.
The top is wider than the first estimate because the partitions are, and its height follows from the 3:2 ratio.

The ray banks stand 2.88 um east and 1.68 um north of the partition core's south-west corner, so that their east edges and the channel's edges lie just past a line of the 7.2 um global routing grid, and the channel is 100.76 um.
The partition's TopMetal1 strap pairs start 10 um in from the core's west edge, which keeps their via stacks at least 10 um off the banks' east edge, where the channel's nets turn north.

Clocking
--------

Each of the core and register-port domains has one ``cell_clock_mux`` at its root in the top, which passes the functional clock when ``test_mode`` is 0 and ``tap_tck`` when it is 1.
The TAP is always on ``tap_tck``.
A partition sees only its ``clk`` port, fed from the core domain's root.

- In ``func`` the three clocks are asynchronous to each other.
  Every crossing keeps a bound of at most 10 ns (``set_max_delay`` without a hold check) instead of a clock group, so that the crossing is still timed.
- In ``shift`` every register is on ``test_clk`` and there are no asynchronous groups.
  ``scan_en`` is left free, so shift and capture paths between registers of the former domains are timed for setup and hold.

The top's core tree has the 8 slab macros, the top's own registers and the four partition ``clk`` pins as sinks.
It takes each partition pin as a sink whose registers lie a further insertion delay behind (1.6 to 2.0 ns, from the partition's timing view), and drives that pin early by that amount.
The registers on both sides of every partition port then see about the same mean arrival.
The top's own registers sit at the partitions' insertion delay plus the trunk to the farthest partition, which is latency and costs no port budget.

Power grid and IR drop
----------------------

Static drop grows in proportion to current, and current to power at a fixed supply, so the limit at 1.25 times virus power becomes a limit at virus power, which is where sign-off computes the drop.
A partition's cells see the top's drop at the partition's supply pins plus the partition's own, so the two levels share the limit.

.. code-block:: text

   limit at 1.25 x virus power    24 mV = 2.0% of 1.2 V
   at virus power                 24 / 1.25 = 19.2 mV = 1.6%
   top                            1.0% = 12.0 mV
   partition                      0.6% =  7.2 mV
   worst cell in a partition      12.0 + 7.2 = 19.2 mV

The top gets the larger share because its grid carries the current of the whole block across 4.3 mm from five taps, while a partition carries only its own across 1.6 mm.

- Partition: Metal1 rails, Metal5 straps, which also cross the ray banks' Metal4 supply pins, and TopMetal1 straps, whose shapes are the partition's supply pins.
- Top: TopMetal2 carries power only and enters at five taps a rail (the four corners and mid-south), which sign-off takes as the sources.
  TopMetal1 and Metal5 lie below it, and each partition is joined from TopMetal2 down to its TopMetal1 pins.
  The mid-south tap sits between partitions 1 and 2, next to the row that draws most of the current.

The top's TopMetal1 straps also take routing tracks, and over the slab banks TopMetal1 is the only vertical layer, since the banks block Metal1 to Metal4.
A stack from a Metal1 rail to a strap takes a Metal3 and a Metal5 track from its gcell of the global router, so a gcell with a stack has 21 horizontal tracks after the reserves where others have 25.
The grid is therefore drawn for routing as well as for drop:

.. code-block:: text

   TopMetal1 pitch                 2.28 um, 3.2 tracks in a 7.2 um gcell
   strap pair                      3 um + 2 um + 3 um, both stacks of a rail in one gcell
   tracks blocked by a pair        (8 + 2 x 2.46) / 2.28 = 5.7, from 7.4 with 4 um straps 4 um apart
   pair pitch                      79.2 um = 11 gcells, so every pair stands alike on the grid
   over the slab and crossbar      every other pair cut out, pitch 158.4 um, except across the
                                   slab channel (below)
   port band (200 um)              a kept pair meets every other rail of its net, none within a
                                   pitch of the die's middle

Only the top's own cells and the banks draw current through these straps, about 27 mW of the 211 mW (closure-d's figures), since each partition is fed from TopMetal2 at its own TopMetal1 pins.
A rail of 0.44 um Metal1 has 0.31 ohm/um, and at the top's mean density of about 2.6 mW/mm2 a rail carries 8 nA/um, so a rail fed every 317 um drops about 0.03 mV at its middle, against the top's share of 12 mV.
The crossbar's drivers just south of the lower bank row draw far more, and rails fed that sparsely there read up to 3 mV above their neighbours (run margin-5), so the thinner stacks stay in the port band, where the crossbar's nets turn into the partitions' ports and the last edges over capacity lay.

The first grid is set from the current map of the placed virus run.
Hot spots at virus power are repaired with straps, vias and spread clock buffers, and timing is signed off again after the repair.
The IR maps from before and after the repair are kept.

``make ir-maps`` draws a map of each rail of each level from that level's finished sign-off run.
Every supply pin in sign-off's voltage report gives a drop, the supply minus the pin's voltage on VDD and the pin's voltage on VSS.
Static drop is linear in current, so every drop is multiplied by 1.25 and the map shows the drop at 1.25 times virus power exactly.
The pins are gathered on tiles of 10 um in the partition and 40 um at the top, and each tile is coloured by its worst pin over the die, core, macro and partition outlines of the layout that sign-off judged.
A table of the tiles gives their worst and mean drop and their pin count.

A tile is a hot spot when its worst drop is above half of the level's share at 1.25 times virus power (4.5 mV in a partition, 7.5 mV at the top) and more than 20% above the mean worst drop of those of its eight neighbours that hold pins.
A tile without such a neighbour is held to the first rule alone.
The first rule leaves out tiles that cannot threaten the limit.
The second separates a local peak, which a strap, a via or spread clock buffers can repair, from the smooth rise of drop away from the taps, which only more straps or taps will lower.

Sign-off holds each level to its own share only, and ``make check-ir-budget`` gives the figure that the limit applies to.
For each rail and each partition instance it adds the top's drop at the instance's supply pins to the partition's own worst drop, both at 1.25 times virus power, and fails above 24 mV.

The top's sign-off models each partition as one current sink with the partition's whole power, at a node in its centre that is tied through a near-zero resistance to the middle of each of its 28 TopMetal1 straps of the rail.
The top's voltage report holds one pin for each instance, at that node, and the figure reads the top's drop there.
In the partition the current is drawn along the whole length of the straps.
Fed from the south taps alone, the two give the same peak in a strap, at mid-height in the model and at the north edge in the partition.
Any current that reaches a partition from the north or through the channels lowers the real peak, so the model does not understate it.
The tie works the other way, because it makes all straps of a partition one node and hides any difference between them.
In top-signoff-2 the top's cells in the channels on either side of partitions 1 and 2 read within 0.1 mV of each other at mid-height, so that part is small.
Adding the worst drops of both levels, wherever they lie, also errs on the safe side.
Neither effect has been measured with the current spread over the partition.

Slab channel
~~~~~~~~~~~~

The slab channel holds the banks' read registers, the arbiters, the hold delay cells of the SRAM inputs and the drivers of the upper banks' pins, in 32 rows between the bank rows' halos.
We sized its grid from release 2.0's virus power (sign-off run of release-7, ``power/instances.tsv``, at the cells' places in its voltage report), with the sign-off's resistances (Metal1 0.31 ohm/um for a 0.44 um rail, 20 ohm a cut on Via1 to Via4, 4 ohm on TopVia1).

.. code-block:: text

   channel cells                   3.73 mW, busiest 158.4 um column 0.41 mW, busiest 40 um tile 124 uW
   upper banks                     4 x 0.76 mW, fed through their Metal5 straps from the pairs
                                   over them, not from the channel's rails
   column at 1.25 x virus power    0.41 x 1.25 / 1.2 V = 0.43 mA over 16 VSS rails = 27 uA a rail
   stack, rail to TopMetal1        4 x 20/4 + 4/3 = 21.3 ohm (four cuts, TopVia1 three)
   fed every 158.4 um              27 uA x 21.3 ohm = 0.57 mV in the stack
                                   + 0.17 uA/um x 0.31 ohm/um x 158.4^2 / 8 = 0.16 mV in the rail
                                   = 0.74 mV
   fed every 79.2 um               13.5 uA x 21.3 ohm = 0.29 mV + 0.04 mV = 0.33 mV

The six hot tiles of release 2.0 stood 1.4 to 1.6 mV above their neighbours, which read 6.7 to 7.7 mV at 1.25 times virus power (release-7).
Halving the pitch halves the stack's current and quarters the rail's part, so that excess falls to at most half, about 0.8 mV or 10% above the neighbours, under the rule's 20%.
The trial channel-stacks of release 1.2 (record "IR ECO of release 1.2") put the same pairs back on release 1.2's routed layout and read 10.5 to 13.3%.

The pairs over the channel cost tracks, which the crossbar needs on TopMetal1 over the banks and on Metal3 and Metal5 along the channel:

.. code-block:: text

   TopMetal1 across the channel    4,531.68 / 2.28 = 1,987 tracks
   kept pairs only                 28 x 5.7 = 160 blocked, 1,827 free
   pairs kept across the channel   28 + 27 = 55, 55 x 5.7 = 314 blocked, 1,673 free
   TopMetal1 nets crossing a bank  80 to 100 a gcell row over bank 3 (closure-d), against
                                   344 - 5 x 5.7 = 315 free tracks in the bank's 784 um
   stacks                          27 pairs x 33 rails = 891 more, each one Metal3 and one
                                   Metal5 track of its gcell (21 of 25 horizontal tracks left)

The segments stay within the channel, so no track over a bank is lost, and the nets that cross the channel can leave TopMetal1 for Metal4 there.
The channel therefore keeps every pair, with a stack on every rail of its net, and every other pair stays cut over the banks and the crossbar strip.
Two cut pairs stand within two gcells of a bank's side edge (beside banks 2 and 3), where the nets from the channel and from the north turn round the banks' corners into the gaps between the bank columns.
They get no segment, and no stacks within two gcells north of the upper bank row, since their stacks left single Metal2 edges over capacity in the global route beside banks 2 and 3 (record "Top layout of release 2.1").
Each segment starts 10 um clear of a TopMetal2 strap of its net that ends just short of the channel, so that the repair stage does not widen that strap into the other rail's to join it.

The TopMetal2 straps from the one that crosses the lower bank row to the north edge are 30 um wide instead of 24, grown into the gaps beside them and 10 um from the other rail.
Both rails enter the north of the die only at its corners, and the current of the north half, about 13 mA a corner at virus power, runs along these straps towards the middle.
30 um is the widest TopMetal2 that needs no slit (the kit's extra rule Slt.c.TM2), and TopMetal2 density rises from about 60% to about 64% of the die against the kit's maximum of 70%.
TopMetal2 carries power only, so they take no signal track.
The widening began as release 1.2's metal-only IR ECO on the routed top (record "IR ECO of release 1.2"), and it is now drawn with the rest of the grid before placement.

Test
----

The block has full scan with eight chains at the top.
Chain ``c`` runs from ``scan_in[c]`` through a segment of the top's own registers, then through chain ``c%2`` of partition ``c/2``, to ``scan_out[c]``.
Each partition has two chains, and the top's registers are shared evenly among the eight segments so that the chains are of equal length.
Flops are swapped for scan flops after the floorplan and stitched by location after a first global placement.
No chain ends on the first stage of a synchronizer, to avoid driving ``scan_out`` from a flop that can capture a changing asynchronous input.
The TAP stays outside the chains.
Clock gates are ``sg13g2_slgcp_1`` behind ``cell_clock_gate``, with the test enable on ``scan_en`` so that every register shifts, and synchronizers are behind ``cell_sync``.
In the partition's layout the hold repair leaves the buffers and nets of the ``scan_en`` trunk alone and pads only the nets into the flops and gates, because a pad high in the net delays every scan enable.

The memory test runs March C- at speed on ``core_clk`` and is started and read through the TAP.
Each read is followed by a write or by an idle cycle, so an address costs 11 cycles.

.. code-block:: text

   cycles an address     1 (w) + 4 x 2 (r, w) + 2 (r, idle) = 11
   ray banks             11 x 1,024 = 11,264 cycles, both banks of a partition together
   slab banks            11 x 256   =  2,816 cycles, all eight together
   whole test            about 11,300 core cycles (113 us), with all controllers running together

The request crosses to the core through a ``cell_sync``.
The core's acknowledge and its four flags cross back as one word, held stable under a toggle: each time the TAP's returned toggle matches its own, ``plane_control`` loads the word again and flips the toggle, and the TAP loads the word only when the synchronized toggle has changed.
From the Update-DR of a request until the word that carries its acknowledge, the TAP captures ``refused``, ``fail`` and ``done`` as 0, since the word it holds is still the last request's outcome.
A round takes at most four ``tap_tck`` edges, one of them for a late synchronizer, and three core cycles, so a change of the flags is loaded within two rounds, eight edges at 10 MHz.
The request line falls one edge after the acknowledge is loaded and ends the mask, so the first capture that reads a refusal comes at most ten edges after the change, and one that reads the end of a test at most nine.
A core reset clears the word and the toggle at once and stops the rounds, so the TAP may keep the word from before the reset until the rounds start again after the release, and a reset that meets the TAP's load can leave it a mix of the two words for one round.

Spare cells
-----------

Each level holds spare cells for metal-only ECOs, about 1% of its logic cells (fill, decap and antenna cells not counted).
They stand in clusters on a grid over the core, and every cluster holds one set:

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inverter
   * - ``sg13g2_nand2_2``
     - 2
     - NAND2
   * - ``sg13g2_nor2_2``
     - 2
     - NOR2
   * - ``sg13g2_mux2_1``
     - 1
     - two-input mux
   * - ``sg13g2_dfrbp_1``
     - 1
     - flop with reset
   * - ``sg13g2_dfrbpq_1``
     - 1
     - flop without reset
   * - ``sg13g2_slgcp_1``
     - 1
     - clock gate with test enable
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 3, 1
     - ties

The kit has no flop without a reset, so the second flop is a ``sg13g2_dfrbpq_1`` whose ``RESET_B`` stays on the tie-high cell when an ECO takes it.
Every input of a spare is tied low, and the flops' ``RESET_B`` high.
A tie cell drives at most eight inputs, the fanout limit of the constraints, so a cluster needs three tie-low cells and one tie-high cell.
Outputs are left open.
The clock pins are tied low, so no spare is a sink of a clock tree.

The clusters go in after global placement and scan stitching and before the reset tree and the repairs, so the flops are never swapped or stitched.
Each cluster stands in one row, within half a pitch of its grid point, on the spot that overlaps the fewest placed cells and lies nearest to the point, and is fixed there.
A grid point whose reach holds no row, such as one over a ray bank, gets no cluster.
The combinational spares and the ties are dont_touch, so that no repair sizes or removes them.
The flops and the clock gate are not, since a dont_touch flop stops the clock tree builder, and with no load and a tied clock no repair or tree reaches them.

The partition's grid follows from its logic cells and core:

.. code-block:: text

   logic cells before the spares     about 20,700
   spares at 1%                      about 210, so about 21 clusters of ten
   grid points over the core         21 / (1 - 0.3) = about 30, since the ray banks and their
                                     halos take 30% of the core and hold no rows
   pitch                             sqrt(1,093 x 1,641 um / 30) = 245 um, chosen 250 um
   grid                              4 x 7 points, cells of 273 x 234 um, 6 points over the banks
   clusters                          22, 220 spare cells and 88 ties
   reach                             137 + 117 = 254 um from a cell's centre to its corner,
                                     x plus y

A cluster stands up to half a pitch off its point, and the points over the banks get none, so the flow measures the distance from the points of the rows, 10 um apart along each row, to the nearest cluster.
Every point of the partition's rows lies within 310 um (x plus y) of a cluster (run layout-2.1).
The top uses the same stage and pitch over two bands of its rows: north of the upper bank row, and the crossbar strip from 200 um above the partitions' port edges to 100 um below the lower bank row.
Clusters over the whole core crowded the corner of bank 2, and clusters closer to the banks crowded the crossbar's multiplexers beside them, which left Metal2 edges over capacity in the global route (record "Top layout of release 2.1").
The top's rows are spread over a core of 13.7 mm2, so the reach, not the count, sets its clusters: 54 clusters of one set, 540 spare cells and 216 ties, about 3% of its 18,300 logic cells, with every point of those rows within 287 um (x plus y) of a cluster (run record-2.1).
The slab channel and the port band have none, and an ECO there takes a cell from the nearest band.

The other steps treat the spares as follows:

- Scan: the floorplan check counts the spare flops apart from the flops that must be on a chain.
- Equivalence: a spare has no path to an output, so the proof of the final netlist leaves it out.
- LVS and sign-off's layout checks: the spares are ordinary cells of the netlist and the layout.
- Utilization: the outline check counts them apart from the logic, like the decap cells.

Release 2.2 took nine spares of release 2.1's routed top for ``STATUS`` bit 4 by a metal-only ECO (record "Release 2.2").
From release 2.3 the top is laid out anew from RTL that holds the bit, so every spare of both levels is free.
That ECO's stage, patch, digests and base-layer comparison stay in ``eco/`` and run at commit 2818f2e, not in this build.

Power virus
-----------

The virus keeps every partition stepping in every cycle:

- Opacity stays low (a ramp of slope 2 from zero and a stop level of 1023), so no ray reaches the stop level, and every step fetches its words and composites every sample.
- Each line of a plane gets two random bytes ``a`` and ``b``. Its even words hold ``a, b, ~a, ~b, a, b, ~a, ~b`` and every odd word is the complement of the word before it. A ray then reads the complements of the previous ray's samples on most steps, and every bit of the stream port, the write queue and the slab's write data flips on every word of a line.
- Views are at the 30-degree limit on both axes, the steepest that keep the throughput promise, so the interpolation weights change from plane to plane and are rarely zero.
- The next plane streams in at full rate, so the stream port, write queue and slab writes switch together with the reads.

The run prints ``FIGURE virus_start_ns`` when the first word of plane 2 is accepted, which is when plane 1 starts stepping, and ``FIGURE virus_end_ns`` at the first pixel of the image, just after the last plane's steps.
The next plane streams in during every plane of that window except the last.
Sign-off takes power and IR drop from that window.

Candidate stimuli are ranked by weighted switching activity.
We count the toggles of every net over the window, weight each by the net's fanout plus one, so that a toggle counts by the load that it charges, and divide the sum by the cycles.
The measure needs only simulation and the netlist, so many candidates can be ranked before any of them goes through power analysis.
"Capture-Power-Aware Multicycle Capture Test Generation" (section 6.3.3) uses weighted switching activity the same way to sort test patterns, marking a pattern as high-power when its activity exceeds a set fraction (50 to 80%) of the highest in the test set.
We use the ranking the other way round, to find the stimulus that draws most.

The ranking runs on the routed top with the partitions' routed netlists inside, simulated at gate level with the bench unchanged.
Every candidate's window is the first volume from the first word of plane 2 to the first pixel of its image, which for the virus is its FIGURE window.
A net that crosses a partition boundary is counted once, and its fanout is the input pins of cells and SRAMs plus the top's output ports.
Power is taken for every candidate at the typical corner with the extracted parasitics of the same layouts, since sign-off computes power for the virus alone.
The virus must rank first in power, which sign-off's IR analysis takes, and within 2% of the first in weighted switching activity, and ``make check-virus`` fails otherwise.
Weighted switching activity counts a toggle by the loads that it charges and not by their capacitance, so it favours the partitions' sampler logic over the long stream and crossbar wires, and stimuli that trade one for the other change places in it within about 1%.

Verification
------------

The self-checking testbench compares every image with the reference model, bit for bit, and reports any pixel with an unknown bit.

.. list-table::
   :header-rows: 1

   * - Run
     - Covers
   * - ``+test=workload``
     - two volumes of a sustained realistic workload back to back, and the activity for the workload's power
   * - ``+test=virus``
     - the power virus above, with the window for power and IR drop
   * - ``+test=views``
     - views at plus and minus 30 degrees on both axes, a view far beyond the limit, and rays that start or move outside the plane
   * - ``+test=backpressure``
     - random gaps on ``plane_valid``, so that plane starts fall at every gap length, and random ``pix_tready``
   * - ``+test=plane_gaps``
     - a long volume whose planes each end one cycle later than the one before, so that a plane starts at every distance from the previous plane's last write
   * - ``+test=registers``
     - reset values, writes and sign extension, views committed before and during a volume, and ``VOLUME_PLANES`` of 0
   * - ``+test=framing``
     - an early and a late ``plane_last``, a volume without ``plane_first``, and ``plane_first`` in mid-plane and at a plane boundary, with the error flag and the next volume
   * - ``+test=tap``
     - IDCODE and BYPASS, a memory test while idle, a request in mid-volume (refused), and a TAP reset during a running test
   * - ``+test=resets``
     - each reset alone in traffic (core reset while streaming, rendering, draining and testing memory, register-port reset during an access, TAP reset during a shift), an access in the first cycle after each, and all resets together at their minimum lengths
   * - ``+test=reset_sweep``
     - a first volume at stop level 0 after power-up, which drains the start state of the slab windows, a core reset and a register-port reset at 56 points across a register handshake, and all resets at their minimum lengths followed by normal work
   * - ``+test=test_mode``
     - power-up and capture in test mode, the reset synchronizers bypassed, the clock muxes on the test clock, and the return to functional mode
   * - ``+test=drift``
     - one strip at one live ray in eight rows and three with none stopped, at the 30-degree limit both ways with the next plane streaming in, and the partition bench's sparse plane. It is one of the partition's sign-off runs, in place of the second backpressure seed, which the top keeps as an extra bench. ``make check-bench-drift-counts`` adds probes inside the design, which count bank conflicts, lost reads, waits and the drift between partitions and decide nothing
   * - ``+test=image_done``
     - ``STATUS`` bit 4 in every case of the specification: a clear on the edge of an image's last beat (the set must win), one a cycle before and after it, a clear with the bit at 0, clears of bits 0 and 4 alone, writes of ones to other registers and a read with write data at ones, a read in the first cycle after each reset, and a core reset in mid-drain. It runs as an extra bench of the top, since the design's twelve runs are taken. ``make check-bench-status`` runs it again with a probe that places each held last beat on the edge on which the core performs the access, so that a bit set a cycle late fails too
   * - ``+test=image_count``
     - three volumes back to back with an unthrottled beamformer, the sink unthrottled in one and stalled over the image's last beats in another, and the host polling ``STATUS``. It measures how long bit 1 stays low between volumes and decides nothing about the design (``make check-bench-status``)
   * - ``+test=tap_status``
     - the ``MBIST`` register around requests: captures straight after a request's Update-DR with 0, 1 and 2 Run-Test/Idle cycles after a passing, a failing and a refused test, a second request while the first is in flight, refusals on six phases of the status round, a request while a test runs, a capture on the tenth ``tap_tck`` edge after each change and after each core reset's release, and the image of the volume that met the refused requests. It runs as an extra bench of the top
   * - ``+test=tap_status_reset``
     - core resets of 650 and 1,000 ns swept over the status round, each followed by a capture on the tenth ``tap_tck`` edge after the release (``make check-bench-tap-status``)
   * - ``+test=tap_jitter``
     - 32 memory tests back to back, captured on every capture the TAP allows and on placed edges up to the tenth after each end; no capture may read a word that the core never held or miss the bound. ``make check-bench-tap-status`` runs it with a forced compare mismatch in slab bank 5 and without, on a model of the memory-test synchronizers that takes a change one edge late at random and with each bit of the status word delayed by up to 150 ns, and runs ``tap_status`` and ``tap_status_reset`` on the same model
   * - ``+test=edges``
     - rays whose samples pass the 12-bit range of a position, on a volume lit everywhere and brightest on its edge lines and samples: the last column of partition 3 past line 127 (design review S7), its mirror in partition 0 below line -128, and rows past sample 255 and below sample -256 with their lines inside the plane. It is one of the top's sign-off runs, in place of the second backpressure seed, which still runs as an extra bench of the top for coverage and mutants

.. list-table::
   :header-rows: 1

   * - Figure
     - Printed by
     - Meaning
   * - ``FIGURE plane_cycles N``
     - every run with an unthrottled beamformer and sink
     - longest interval, in core cycles, between the acceptance of the first words of two consecutive planes of one volume, at most 2,500 over all runs. Every run that prints it renders views within the limit, and the bench holds it to the plane bound (section Throughput)
   * - ``FIGURE volume_gap_cycles N``
     - the same runs
     - interval between the last word of a volume and the first word of the next, about 11,000 to 11,450 cycles
   * - ``FIGURE virus_start_ns``, ``FIGURE virus_end_ns``
     - ``+test=virus``
     - the steady stepping window for power and IR drop
   * - ``FIGURE slab_read_cycles N``
     - every run with the port checks
     - longest slab read within the view limit, from the edge that launches the request from the partition to the edge at which the partition's input register takes the word, at most 5
   * - ``FIGURE partition_plane_cycles N``
     - every run with the port checks
     - longest plane within the view limit from ``ctl_plane_start`` to ``ctl_plane_done`` of any partition, at most the plane bound

The assertion in ``ray_state`` on a read and a write to one ray bank in a cycle is active in every run.

The port checks are bound into every ``compositor`` and see only its ports, so they work on the RTL and on a netlist of the partition.
On every slab request of each port they expect the response within five cycles, in request order, and they hold each partition's plane from start to done to the plane bound.
Both limits apply to the volumes whose view is within the limit, taken at the volume's first word, and ``+slab_read_limit=N`` and ``+plane_cycles_bound=N`` can lower them.
Sign-off counts a bind as reaching inside the design, so its bench runs leave the checks out and check the plane bound at the top's ports alone.
``make check-bench-four-state`` and ``make check-bench-drift`` compile them in and pass ``+port_checks``, with which a run fails when no check is bound.

The partition also has a testbench of its own, which stands in for the slab, crossbar, plane control, view setup and pixel drain around one ``compositor`` and compares every drained ray with the model.
Its eleven runs drive the ports as the top does and in ways that the top never does: the slowest and random slab responses and credits, views and configuration at their extremes, short volumes, resets in traffic, the memory test, drain reads while plane 0 stalls, and samples at and beyond the plane's edges.
Its ``+test=edges`` also counts slab requests, which must be none for rays with no sample inside the plane, among them the rays of design review S7 and rays exactly one line above line 0 or one sample before sample 0.
It counts for the partition's coverage and mutants, and its runs are listed in the mutant record.
Our own scripts add a scan shift simulation through every chain, a four-state simulation in which no control output is unknown after reset, and every run of both benches in the four-state simulator, where each drained pixel and ray must be free of unknown bits and the top's runs carry the port checks.
