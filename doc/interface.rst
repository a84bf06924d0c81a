Lourmarin-VR interface
======================

The top ``lourmarin_vr`` has a plane stream from the beamformer, an AXI4-Stream pixel output, a four-phase register port on its own clock, a test access port and the scan ports.
The formats and the arithmetic that the ports carry are in the implementation plan.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 100 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``plane_data``
     - in
     - 64
     - ``clk``
     - eight samples of one line, sample 0 in bits 7:0
   * - ``plane_valid``
     - in
     - 1
     - ``clk``
     - word valid
   * - ``plane_first``
     - in
     - 1
     - ``clk``
     - first word of plane 0 of a volume
   * - ``plane_last``
     - in
     - 1
     - ``clk``
     - last word of a plane
   * - ``plane_ready``
     - out
     - 1
     - ``clk``
     - word accepted when ``plane_valid`` and ``plane_ready`` are both 1 on an edge
   * - ``pix_tdata``
     - out
     - 32
     - ``clk``
     - pixel, opacity in 31:24, red, green, blue below
   * - ``pix_tvalid``
     - out
     - 1
     - ``clk``
     - AXI4-Stream valid
   * - ``pix_tlast``
     - out
     - 1
     - ``clk``
     - last pixel of an image row
   * - ``pix_tuser``
     - out
     - 1
     - ``clk``
     - first pixel of an image
   * - ``pix_tready``
     - in
     - 1
     - ``clk``
     - AXI4-Stream ready
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 25 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``reg_req``
     - in
     - 1
     - ``reg_clk``
     - request
   * - ``reg_we``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 8
     - ``reg_clk``
     - register number
   * - ``reg_wdata``
     - in
     - 32
     - ``reg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``reg_clk``
     - acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``reg_clk``
     - read data, valid while ``reg_ack`` is 1
   * - ``tap_tck``
     - in
     - 1
     -
     - test clock, 10 MHz
   * - ``tap_trst_n``
     - in
     - 1
     - async
     - TAP reset, active low
   * - ``tap_tms``
     - in
     - 1
     - ``tap_tck`` rising
     - test mode select
   * - ``tap_tdi``
     - in
     - 1
     - ``tap_tck`` rising
     - test data in
   * - ``tap_tdo``
     - out
     - 1
     - ``tap_tck`` falling
     - test data out, 0 when not shifting
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in scan test
   * - ``scan_en``
     - in
     - 1
     - ``tap_tck``
     - scan shift enable
   * - ``scan_in``
     - in
     - 8
     - ``tap_tck``
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - ``tap_tck``
     - scan chain outputs

The plane stream and the pixel stream follow the AXI4-Stream rules: a source keeps its data and flags stable while valid is 1 and ready is 0, and never waits for ready before raising valid.
``plane_ready`` and ``pix_tvalid`` come from registers and depend on no input in the same cycle.

Plane stream
------------

A word is accepted on every edge with ``plane_valid`` and ``plane_ready`` both 1.
The framing rules (``plane_first``, ``plane_last``, discarding, the error flag) are in the implementation plan.
A sender that sends nothing is always allowed, and the block never needs a word to arrive by a given time.

Outcomes where requests meet:

- Partitions and the stream on one slab bank in one cycle: the partition read is granted and the stream write waits in the write queue.
  Two partitions on one bank: round robin, the loser waits a cycle.
  The image is the same in every case.
- ``plane_first`` in the middle of a volume: the old volume is abandoned and the error flag set; the new one is rendered normally.
- ``plane_last`` early or late: framing error, the plane and its volume are dropped, and the next volume starts at the next ``plane_first``.
- A framing error and a write clearing ``STATUS`` bit 0 on one edge: the error wins and bit 0 stays 1.
- The accepted last beat of an image and a write clearing ``STATUS`` bit 4 on one edge: the set wins and bit 4 stays 1.

Pixel stream
------------

One image is 8,192 beats in raster order.
``pix_tuser`` is 1 on beat 0, and ``pix_tlast`` on beats 127, 255 and so on.
Back-pressure of any pattern loses no pixel.
A core reset drops the image in progress, and the next image starts with ``pix_tuser``.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``.
The host sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds them until ``reg_ack`` is 1.
The block performs the access in the core domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read.
The host then lowers ``reg_req``, and the block lowers ``reg_ack``.
The host starts the next access only after ``reg_ack`` is 0.
An access takes about 10 ``reg_clk`` cycles.

An access is accepted when the core domain performs it.
A read has no side effect, and a write performed twice with the same data leaves the same state as one.
During a reset the outcome of an access is:

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``rst_n`` asserted before the core performs the access
     - the access waits and is performed after the core reset ends, on the reset register values; ``reg_ack`` then rises
   * - ``rst_n`` asserted after the core performed the access
     - the access stands; the register may then be reset; ``reg_ack`` rises or stays 1 as in normal operation
   * - ``reg_rst_n`` asserted at any point
     - ``reg_ack`` falls at once; the access is performed if the core had taken it, and not otherwise
   * - access started in the first ``reg_clk`` cycle after ``reg_rst_n`` ends
     - performed normally
   * - access started in the first cycle after ``rst_n`` ends
     - performed once the core-domain reset, as seen on ``reg_clk``, has ended

``reg_ack`` is cleared asynchronously only by ``reg_rst_n``.

Registers
---------

``reg_addr`` is the register number.
Unlisted numbers read 0 and ignore writes.
Bits outside a register's fields read 0 and are ignored on a write, so bits 31 to 24 of ``reg_wdata`` are never used.
Position fields are in the formats of the implementation plan, sign-extended to 32 bits on read.

.. list-table::
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ``ID``
     - R
     - 0x4C56_5201
     - identification
   * - 0x01
     - ``STATUS``
     - R, W1C
     - 0
     - 0 framing error (write 1 to clear); 1 volume active; 2 draining; 3 memory test running; 4 image done (write 1 to clear, from release 2.2)
   * - 0x02
     - ``VOLUME_PLANES``
     - RW
     - 64
     - 6:0 planes a volume, 1 to 96; 0 acts as 1; 97 to 127 are taken as written
   * - 0x10
     - ``VIEW_ORIGIN_LINE``
     - RW
     - 0
     - 11:0
   * - 0x11
     - ``VIEW_ORIGIN_SAMPLE``
     - RW
     - 0
     - 11:0
   * - 0x12
     - ``VIEW_COL_LINE``
     - RW
     - 0x008
     - 11:0
   * - 0x13
     - ``VIEW_COL_SAMPLE``
     - RW
     - 0
     - 11:0
   * - 0x14
     - ``VIEW_ROW_LINE``
     - RW
     - 0
     - 11:0
   * - 0x15
     - ``VIEW_ROW_SAMPLE``
     - RW
     - 0x010
     - 11:0
   * - 0x16
     - ``VIEW_ADV_LINE``
     - RW
     - 0
     - 11:0
   * - 0x17
     - ``VIEW_ADV_SAMPLE``
     - RW
     - 0
     - 11:0
   * - 0x18
     - ``VIEW_COMMIT``
     - W
     - 
     - any write copies 0x10 to 0x1B to the committed set; reads 0
   * - 0x19
     - ``RAMP``
     - RW
     - 0x0000_0400
     - 7:0 ``ramp_low``, 15:8 ``ramp_slope``
   * - 0x1A
     - ``TINT``
     - RW
     - 0x00FF_FFFF
     - 7:0 red, 15:8 green, 23:16 blue
   * - 0x1B
     - ``STOP_LEVEL``
     - RW
     - 1020
     - 9:0

``STATUS`` bit 1 is 1 from the first word of a volume until its last pixel has been sent, and bit 2 from the start of the drain until the image's last pixel has been sent.
Bit 1 is not a count of images: the next volume may start before the previous image's last pixel has left, and bit 1 then stays 1 across the boundary.

``STATUS`` bit 4, ``image_done`` (from release 2.2), counts images without a polling race:

- It is set by the accepted last beat of an image: the edge with ``pix_tvalid`` and ``pix_tready`` both 1 on beat 8,191, the beat whose ``pix_tlast`` ends row 63. A read performed in the next core cycle or later returns 1.
- A write to ``STATUS`` with bit 4 at 1 clears it. A write with bit 4 at 0 leaves it as it is, and a clear with the bit at 0 leaves 0. Bits 0 and 4 are cleared independently.
- Its reset value is 0. ``rst_n`` clears it, and a core reset that abandons an image in mid-drain does not set it, since that image's last beat is never accepted. ``reg_rst_n`` and ``tap_trst_n`` alone leave it as it is.
- If the last beat of an image is accepted on the edge that performs a write clearing bit 4, the set wins and the bit reads 1 after it, so no completion is lost.
- A host counts images by reading ``STATUS`` and, when bit 4 is 1, writing ``STATUS`` with bit 4 at 1 and counting one image. Images end at least 8,192 core cycles apart and a read and a write take about 80 core cycles, so a host that writes the clear right after the read that saw the bit loses no image.

``ID`` reads 0x4C56_5201 from release 2.1 on, so no register tells release 2.1 from later ones. On release 2.1 bit 4 reads 0 at all times, so a driver that finds it 0 after it has received an image's last pixel is on release 2.1 and must count images on the pixel stream.
The registers 0x10 to 0x1B read back the pending value.
The committed and active sets are not readable.
A core reset sets the committed set to the reset values of the pending registers.
A write to a pending register during a volume changes nothing in that volume.

Test access port
----------------

The TAP follows the IEEE 1149.1 state machine on ``tap_tck``, with a 4-bit instruction register.
``tap_tdo`` changes on the falling edge of ``tap_tck``.
There is no boundary-scan register, since the block has no pads.

.. list-table::
   :header-rows: 1

   * - Instruction
     - Code
     - Data register
   * - ``IDCODE``
     - 0x1 (after reset)
     - 32 bits, 0x0000_1001
   * - ``MBIST``
     - 0x8
     - 4 bits
   * - ``BYPASS``
     - 0xF and every other code
     - 1 bit

``tap_tms`` must be 1 for the first three rising edges of ``tap_tck`` after ``tap_trst_n`` rises, over which the TAP may stay in Test-Logic-Reset.
Capture-IR loads 0b0001.
The ``MBIST`` register captures ``{refused, fail, done, busy}`` in bits 3 to 0, as one word that the core held at one time.
The first capture that reads a change of the core's status comes at most ten rising edges of ``tap_tck`` after the change.
An Update-DR with bit 0 of the ``MBIST`` register at 1, shifted in or captured, asks for a memory test, so a read of the status shifts all four bits with bit 0 at 0.
From that Update-DR until the request's outcome has reached the TAP, every capture reads ``refused``, ``fail`` and ``done`` as 0, and ``busy`` as 0 or 1.

A memory test is allowed only between volumes: no volume in progress (the last one drained or abandoned), no word of the next volume accepted, the write queue empty, and no plane or drain active.
On a request the core first holds ``plane_ready`` low, waits two cycles, and then checks these conditions.
If they hold, the test runs March C- on all 16 banks at speed, the eight slab banks by the top's controller and the ray banks by each partition's, with ``plane_ready`` low throughout.
If not, ``refused`` is set and ``plane_ready`` is released at once.
``busy`` is 1 while the test runs, ``done`` when it has finished, and ``fail`` if any bank failed.
``refused``, ``done`` and ``fail`` are cleared by the next request.
A request while a test runs sets ``refused``, and the running test ends normally.
A core reset clears ``refused``, ``fail``, ``done`` and ``busy``, and until ten rising edges of ``tap_tck`` after its release a capture may read the flags from before the reset, 0, or a mix of the two.
A request that meets a core reset or a TAP reset before the core has acknowledged it may run its test or not.
After a test, slab and ray state hold test patterns, and the next volume starts with ``plane_first`` as usual.
The memory enables are held low for one cycle on each side of every ``A_BIST_EN`` edge.

Partition ports
---------------

Every partition port is registered at the partition boundary.
All ports sit on the partition's north edge.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock, and the synchronized core reset
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - scan chains; outputs 0 until stitching
   * - ``slab_even_req_valid``, ``slab_odd_req_valid``
     - out
     - 1
     - read request
   * - ``slab_even_req_addr``, ``slab_odd_req_addr``
     - out
     - 9
     - ``{l/16, (l%16)/2, word}`` of line ``l``
   * - ``slab_even_credit``, ``slab_odd_credit``
     - in
     - 1
     - one request granted, one cycle
   * - ``slab_even_resp_valid``, ``slab_odd_resp_valid``
     - in
     - 1
     - response word valid
   * - ``slab_even_resp_data``, ``slab_odd_resp_data``
     - in
     - 64
     - slab word
   * - ``ctl_plane_start``
     - in
     - 1
     - one-cycle pulse, all partitions together
   * - ``ctl_first_plane``
     - in
     - 1
     - valid with ``ctl_plane_start``: plane 0 of a volume
   * - ``ctl_plane_done``
     - out
     - 1
     - one-cycle pulse after the plane's last ray-state write
   * - ``cfg_start_line``, ``cfg_start_sample``
     - in
     - 12
     - position of the strip's ray 0
   * - ``cfg_col_line``, ``cfg_col_sample``
     - in
     - 12
     - column vector
   * - ``cfg_row_line``, ``cfg_row_sample``
     - in
     - 12
     - row vector
   * - ``cfg_adv_line``, ``cfg_adv_sample``
     - in
     - 12
     - advance a plane
   * - ``cfg_ramp_low``, ``cfg_ramp_slope``
     - in
     - 8
     - opacity ramp
   * - ``cfg_tint``
     - in
     - 24
     - red in 7:0, green in 15:8, blue in 23:16
   * - ``cfg_stop_level``
     - in
     - 10
     - stop level
   * - ``drain_req_valid``
     - in
     - 1
     - drain read
   * - ``drain_req_ray``
     - in
     - 11
     - ray index
   * - ``drain_resp_valid``
     - out
     - 1
     - response, four cycles after the request reaches the port
   * - ``drain_resp_data``
     - out
     - 40
     - red 39:30, green 29:20, blue 19:10, opacity 9:0
   * - ``bist_start``
     - in
     - 1
     - one-cycle pulse
   * - ``bist_done``, ``bist_fail``
     - out
     - 1
     - result of the last test, held until the next start

The partition's slab requests start with four credits after reset.
The top returns a credit when it takes a request out of its queue for a bank.
Responses on a port come in request order.
For a view within the limit the top returns every slab response within five cycles, counted from the edge that launches the request from the partition's port register to the edge at which the partition's input register takes the word, and four when no other partition's request meets it on the bank.
Beyond the limit every response still comes, with no bound on its time.
The top guarantees that ``cfg_*`` are stable from before the first plane start of a volume to the last plane done, that drain reads come only while the partition is idle, and that ``bist_start`` comes only while the partition is idle.
