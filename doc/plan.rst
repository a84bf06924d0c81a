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
A volume has ``VOLUME_PLANES`` planes, at most 96.
With the origin inside the plane, the largest position of a view within the limit is then 63.5 + 96 * 0.5625 = 117.5 lines and 127.75 + 96 * 1.125 = 235.75 samples, so positions never wrap.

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
       l[k] = line   + ((k * adv_line   * K) >>> 6)      (mod 2^12, product exact, >>> floors)
       s[k] = sample + ((k * adv_sample * K) >>> 6)
     mean = (l[0] + l[S-1]) >>> 1                        (13-bit signed sum of the 12-bit values)
     L0   = mean >>> 4                                   (line pair L0, L0+1)
     W    = (min over k of (s[k] >>> 3)) >>> 3            (window of words W and W+1)
     for k in 0 .. S-1:
       wl = clamp(l[k] - 16*L0, 0, 16)                   (sample clamped into the pair)
       i0 = s[k] >>> 3 ; ws = s[k] & 7
       a = V(L0, i0)   ; b = V(L0, i0+1)
       c = V(L0+1, i0) ; d = V(L0+1, i0+1)
       top = a*(8-ws) + b*ws ; bottom = c*(8-ws) + d*ws
       value[k] = (top*(16-wl) + bottom*wl) >> 7          (0 to 255)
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
A sample of value 0 has opacity 0 whenever ``ramp_low`` is 0 or more, so samples outside the plane add nothing.
The partition fetches no word outside the plane.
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
A jump (a new column, a new line, or the first ray of a plane) needs two requests on the port, issued on two cycles, so the pipeline stalls one cycle.
Slab responses wait in a buffer per port until their step reaches the sampling stage.
A ray that has reached the stop level, or whose lines or words fall outside the plane, issues no request.
