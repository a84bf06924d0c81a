Lourmarin-VR integration notes
==============================

Lourmarin-VR is a hard block of 4,551.84 x 3,046.68 um in IHP SG13G2, clocked at 100 MHz.
It holds the top level ``lourmarin_vr`` with eight slab SRAMs and four placed copies of the hardened partition ``compositor``, each with two ray-state SRAMs.
The beamformer's plane stream and the pixel stream to the display pipeline use the north edge, and the register port, the test access port, the scan ports, the clocks and the resets the west edge.
The supply enters on TopMetal2.

These notes are for the chip team that places the block.
Release 2.4 draws the top's wide TopMetal2 straps within the kit's slit rule, described first below; release 2.3 laid the top out anew with a fix of the memory-test status at the TAP, and the partition is release 2.1's.

Release 2.4
-----------

For the chip, the top's TopMetal2 straps from the one that crosses the lower bank row to the north edge are 30 um wide, where release 2.3 drew them 34 um wide and broke the kit's rule Slt.c.TM2 (at most 30 um of TopMetal2 without a slit) on all 21 of them.
TopMetal2 covers 64.1% of the die, from 66.9%.
The top was laid out again from the grid on, so the decap and fill cells stand differently, and eleven cells round one path of the register port's read data in the north-west stand one site aside or changed, since the final hold repair came out differently; every layer of the top's GDS changes, and a chip with release 2.3's masks needs all of them new.
The top's pins, their layers and the outline are release 2.3's, and so is the netlist, except that the final hold repair puts a delay cell where release 2.3 had a buffer on one path into the register port's read data and swaps two hold cells' names.
The partition's GDS, abstract and timing views are release 2.1's.
In run release-11, a fresh clone of commit e68d13f with the release bars, the top's setup slack is +0.737 ns and hold +0.051 ns, power at virus activity 216.44 mW, and the worst static drop 10.5 mV on ``VDD`` and 9.51 mV on ``VSS``, against 10.5 and 9.5 mV in release 2.3.
The kit's extra rules, which sign-off's release leaves out, are run by ``make drc-extra`` (``runs/release_2_4.rst``): the partition passed in release-11 (6 tiles), and the whole top passed in 24 tiles of the working build's GDS, whose DEF release-11 signed off.
The hand-off of release 2.4 has not been made by a release run yet: release-11 was stopped before ``make handoff``, so no hand-off views describe release 2.4.

For software and the tester nothing changes from release 2.3.

Release 2.3
-----------

For the tester, the ``MBIST`` register now captures ``{refused, fail, done, busy}`` as one word that the core held at one time, so a capture that reads ``done`` at 1 reads the test's ``fail`` with it.
From the Update-DR that asks for a test until that request's outcome has reached the TAP, every capture reads ``refused``, ``fail`` and ``done`` as 0, so a capture straight after a request no longer shows the previous test's result.
The first capture that reads a change comes at most ten rising edges of ``tap_tck`` after it, and after a core reset's release at most ten edges later it reads 0000 (interface specification, section Test access port).
A tester requests a test, polls until ``done`` is 1 and takes ``fail`` from the same capture.
Release 2.2 and earlier could show the previous outcome right after a request, and for one ``tap_tck`` period at a test's end ``done`` without ``fail`` (design review R4).

For software nothing changes: ``STATUS`` bit 4 works as in release 2.2, and ``ID`` is unchanged.

For the chip, the top is laid out anew from one commit against the partition of release 2.1, so every layer of the top's GDS changes, and a chip with release 2.2's masks needs all of them new.
The top's pins, their layers and the outline are those of release 2.2, since the floorplan places them by the same script (the floorplans' pin sections are equal byte for byte).
The partition's GDS, abstract and timing views are release 2.1's.
The top's timing views, netlist, parasitics and GDS come from the new layout.
In run record-2.3 the top's setup slack is +0.736 ns and hold +0.051 ns, power at virus activity 216.44 mW, and the worst static drop 10.5 mV on ``VDD`` and 9.5 mV on ``VSS``.
The hand-off of release 2.3 has not been made by a release run yet, so release 2.2's hand-off views do not describe it.

Release 2.2
-----------

For software, ``STATUS`` bit 4, ``image_done``, is 1 once an image's last beat has been accepted on the pixel stream and stays 1 until the host writes ``STATUS`` with bit 4 at 1 (interface specification, section Registers).
A driver counts images by reading ``STATUS`` and, when bit 4 is 1, writing it back with bit 4 at 1.
An image that completes on the same edge as that write is not lost, since the set wins.
``STATUS`` bit 1 stays what it was, and it is not a count of images: between two volumes from an unthrottled beamformer it falls for one core cycle or not at all.
``ID`` is unchanged, and on release 2.1 bit 4 reads 0 at all times.

For the chip, the change uses nine spare cells of the top and new wires and vias on Metal1 to Metal5, Metal1 only in the vias' landing shapes on the cells' pins, and no other layer.
Every layer below Metal1, contacts included, equals release 2.1's (``make check-base-layers`` at commit 2818f2e, 11 layers compared), and so do the cells, their places, the pins, the outline and the TopMetal2 grid.
So a chip that has release 2.1's masks needs new masks for Metal1 to Metal5 and Via1 to Via4 only; TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged (sign-off's frozen check, record-2.2).
The partition is release 2.1's, and its GDS, abstract and timing views are unchanged.
The top's abstract keeps its pins and obstructions; its timing views, netlist, parasitics and GDS come from the changed layout, and the read-back of its views leaves the same least room at the ports as release 2.1's to the picosecond.
Run release-9 made the release from a fresh clone of commit 7f5d308 with the release bars, and the hand-off is that run's, its manifest naming 7f5d308 with a clean tree.

Release 2.1
-----------

Release 2.1 lays out both levels anew from one commit: the partition from the RTL with design review S7's fix, and the top against that partition's own abstract and timing views.
Both levels passed sign-off in run record-2.1 (``SIGNOFF PASS`` for ``compositor`` and for ``lourmarin_vr``), a fresh clone of commit 7d68c3f through ``make signoff``, and the figures below come from that run unless they name another.
Run release-8 made the release from a fresh clone of commit e18de5f with the release bars: both levels passed sign-off again with the same DEFs and figures, and the hand-off (``make handoff``, read back by ``make check-handoff``) is that run's, its manifest naming e18de5f with a clean tree.
The top's pins stand where release 2.0 put them, and its wiring, grid and cells are new.

What changes at the ports:

- The slab ports keep their protocol, credits and queue sizes in the top. Within the view limit a partition no longer stalls at a window jump, so the four partitions stay in step, and every slab read returns four cycles after the request leaves the partition, or five when a late word of a neighbouring partition meets it on a bank at a column change. The interface promises five (interface specification, section Partition ports). Beyond the limit no read time is promised.
- Every plane within the view limit of a volume that starts after the previous one has drained takes at most 2,084 cycles from the first word accepted to the next plane's, whatever rays have stopped, where release 1.3 took up to 2,350. After an abandoned volume, the next volume's plane 1 waits for the abandoned volume's rendering plane, and its plane 2 follows plane 1 within the bound plus the write queue's backlog (2,094 cycles seen, implementation plan, section Throughput). A beamformer that delivers a plane in 2,084 cycles (0.49 words a cycle) keeps the partitions busy.
- A ray step whose samples all lie outside the plane now fetches nothing and adds nothing, and a sample outside the plane has value 0 where it used to be clamped onto the edge line or wrapped to the opposite edge (design review S7). Images of views within the limit whose rays start inside the plane do not change. Images of rays that start outside the plane, and of views beyond the limit, can.
- Nothing else at the pins. The partition's abstract keeps its pins and obstructions, and its timing views are those of the new layout.

Hand-off
--------

``make handoff`` writes the hand-off into ``build/handoff`` (the make variable ``HANDOFF_DIR``), one folder a level, with a manifest of the commit, whether the work tree matched it, and the digest and size of every file.
It refuses a level whose sign-off run did not pass, and a layout whose DEF or GDS differs from the one that the level's sign-off run read.

.. list-table::
   :header-rows: 1

   * - File
     - Content
   * - ``lourmarin_vr.gds``
     - the whole block, with the partitions' and SRAMs' layouts merged in
   * - ``lourmarin_vr.def``, ``lourmarin_vr.odb``
     - the routed top, the partitions as macros; the database is written from the DEF
   * - ``lourmarin_vr.lef``
     - abstract: outline, pins, and an obstruction of every layer over the die
   * - ``lourmarin_vr_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - timing views of the functional mode at 1.08 V 125 C, 1.20 V 25 C and 1.32 V -40 C
   * - ``lourmarin_vr.v``
     - the top's netlist, with ``compositor`` as a module without body
   * - ``lourmarin_vr_with_partitions.v``
     - the top's netlist with the partition's netlist in the same file
   * - ``lourmarin_vr_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - sign-off's extraction of the top, maximum RC at slow and minimum RC at fast
   * - ``lourmarin_vr_func.sdc``, ``lourmarin_vr_shift.sdc``
     - stand-alone constraints of each mode
   * - ``virus/activity.tcl``, ``virus/window.txt``
     - the toggle rate and high probability of every pin over the virus's power window, and the window
   * - ``ir/before``, ``ir/after``
     - IR drop maps and their CSV tables, before the hot-spot repair and after it
   * - ``compositor/``
     - the same set for the partition: GDS, DEF, database, abstract, three timing views, netlist, three SPEF files and two SDC files

A partition instance's parasitics are read with ``read_spef -path u_compositor_N`` on top of the top's own.

Pins
----

Signal pins sit on the die edge, on Metal4 on the north edge (0.20 x 0.72 um) and on Metal3 on the west edge (0.72 x 0.20 um).
The south and east edges have no signal pins.
Buses run with bit 0 first: west to east on the north edge, north to south on the west edge.

North edge, west to east, pin centres at y = 3,046.32 um, at a pitch of 9.60 and 10.08 um:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - x (um)
   * - ``plane_data[0]`` to ``plane_data[63]``
     - in
     - 1,596.00 to 2,225.76
   * - ``plane_valid``, ``plane_first``, ``plane_last``
     - in
     - 2,235.84, 2,245.92, 2,256.00
   * - ``plane_ready``
     - out
     - 2,266.08
   * - ``pix_tdata[0]`` to ``pix_tdata[31]``
     - out
     - 2,285.76 to 2,595.84
   * - ``pix_tvalid``, ``pix_tlast``, ``pix_tuser``
     - out
     - 2,605.92, 2,616.00, 2,626.08
   * - ``pix_tready``
     - in
     - 2,635.68

West edge, north to south, pin centres at x = 0.36 um, at a pitch of 13.02 and 13.44 um:

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - y (um)
   * - ``clk``, ``rst_n``
     - in
     - 3,026.52, 3,013.50
   * - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_we``
     - in
     - 3,000.06 to 2,960.58
   * - ``reg_addr[0]`` to ``reg_addr[7]``
     - in
     - 2,947.14 to 2,854.74
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - in
     - 2,841.30 to 2,431.38
   * - ``reg_ack``
     - out
     - 2,417.94
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - out
     - 2,404.92 to 1,994.58
   * - ``tap_tck``, ``tap_trst_n``, ``tap_tms``, ``tap_tdi``
     - in
     - 1,981.56 to 1,941.66
   * - ``tap_tdo``
     - out
     - 1,928.64
   * - ``test_mode``, ``scan_en``
     - in
     - 1,915.20, 1,902.18
   * - ``scan_in[0]`` to ``scan_in[7]``
     - in
     - 1,888.74 to 1,796.34
   * - ``scan_out[0]`` to ``scan_out[7]``
     - out
     - 1,782.90 to 1,690.50

The pin positions are those of release-4's routed DEF, and release 2.1's new layout keeps every signal pin where it was (the DEF's pin placements compare equal with release-7's). The abstract has the same pin shapes.
The north pins and the supply pins stand where they stood in release 1.0.
The west pins are spread evenly between the die's north edge and the partitions' port edge, which the floor plan of closure-d raised by 3.42 um, so 94 of the 102 west pins lie 0.42 to 3.36 um further north than in release 1.0, and ``clk``, ``rst_n``, ``reg_clk`` and ``reg_addr[0]`` did not move.

``reg_wdata[31:24]`` are read by nothing and may be left open or tied.
The meaning of every port is in the interface specification, section Top ports.

Layers
------

Signals route on Metal2 to TopMetal1, and Metal1 holds the cells' rails and pins.
TopMetal2 carries power only.
In record-2.1 the top's signal wiring is 355 mm on Metal2, 1,133 mm on Metal3, 677 mm on Metal4, 1,902 mm on Metal5, 108 mm on TopMetal1 and none on TopMetal2, by the wire length of each layer that the top's sign-off report gives for the routed DEF.
The partitions route on Metal2 to Metal5 and have their supply straps on Metal5 and TopMetal1.
We obstruct every layer from Metal1 to TopMetal2 over the whole die in the abstract, so no chip wire may cross the block.

Supply
------

The block has one supply, ``VDD`` and ``VSS`` at 1.2 V nominal, and the SRAMs' array supply is joined to ``VDD`` inside.
The grid below is release 2.1's, drawn before placement.
The implementation plan, section Power grid and IR drop, derives it.

- Metal1 rails along the cell rows, tied to TopMetal1 through stacks of four cuts.
- TopMetal1 strap pairs running north-south, a ``VDD`` and a ``VSS`` strap of 3 um, 2 um apart, at a pitch of 79.2 um (11 cells of the router's 7.2 um grid). Between the partitions' port edges and the top of the upper bank row every other pair is cut out over the crossbar strip and the banks, the pair nearest the die's middle among them (58 straps), and within 200 um of the port edges a kept pair meets only every other rail of its net. Across the slab channel every pair is kept, with a stack on every rail of its net, except the two cut pairs within two gcells of a bank's side edge beside banks 2 and 3 (54 channel segments). Release 1.0 had 4 um straps at an 80 um pitch, none cut.
- In each of the three channels between partitions the hot-spot repair carries the channel's TopMetal1 straps on from the port edge to the north end of the grid, with a via to every TopMetal2 strap of their net that they cross: 7 straps with 102 vias in release 2.1 (106 in release-4) (record IR hot spots and their repair). A crossing that already has a via, such as a strap end's, gets no second one.
- TopMetal2 straps running east-west at an 80 um pitch, 38 a rail, from the west edge to the east edge. They are 24 um wide, and 30 um wide from the strap that crosses the lower bank row (``VSS`` at y = 2,172.34 to 2,202.34 um) to the north edge, 10 um from the other rail. 30 um is the widest TopMetal2 that needs no slit (Slt.c.TM2). They cover 64.1% of the die, against the kit's maximum of 70%.
- The ``VDD`` TopMetal2 strap along the partitions' port edge (y = 1,651.34 to 1,675.34 um) is widened by 2.2 um to the north between x = 119.80 and 4,399.60 um. The 28 ``VDD`` straps of the kept pairs start inside it and meet it through vias of 2 x 2 cuts, which the repair adds, since the grid alone placed none there. The same repair adds such a via at the 29 ``VDD`` strap ends at the top of the upper bank row (y = 2,547.11 um). In release 2.1 it adds 84 such vias in all, 27 more than on the grid of release 1.2, at the ends of the channel segments.
- Metal5 straps over the slab SRAMs, crossing their Metal4 supply pins.
- Each partition joined from the TopMetal2 straps that cross it to its own TopMetal1 straps.

The supply enters at five taps a rail on TopMetal2, which sign-off takes as the sources of its IR analysis:

.. list-table::
   :header-rows: 1

   * - Rail
     - Strap centre y (um)
     - Taps, x (um)
   * - ``VDD``
     - 63.34 (southmost strap), 3,023.34 (northmost)
     - south: 5.00, 2,275.92, 4,546.84; north: 5.00, 4,546.84
   * - ``VSS``
     - 31.34 (southmost strap), 2,991.34 (northmost)
     - south: 5.00, 2,275.92, 4,546.84; north: 5.00, 4,546.84

The four corner taps lie 5 um inside the west and east edges, at the ends of the straps.
The mid-south tap lies between partitions 1 and 2, in the middle of the southmost strap of each rail.
In the abstract every TopMetal2 strap is a pin where it meets the west and the east edge (2 x 24 um), 76 shapes a rail.
The mid-south taps have no pin, and the abstract obstructs TopMetal2 between them and the south edge.
On TopMetal2, the top layer, a chip wire could reach the ``VSS`` strap from the south edge but never the ``VDD`` strap, which lies behind it.
How the chip feeds them must be agreed, and the IR figures below hold only when current enters there as well as at the corners.

Power and IR drop
-----------------

The specification gives the block 24 mV of static drop a rail (2% of 1.2 V) at 1.25 times the virus's power.
That is the block's share of the chip's budget, counted from the taps, and the chip's own drop up to the taps comes on top.
Sign-off computes drop at the virus's own power, where the share is 19.2 mV, split into 12.0 mV for the top and 7.2 mV inside a partition.
The derivation is in the implementation plan, section Power grid and IR drop.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Virus power, typical corner, 37,525 to 99,888 ns of ``+test=virus``
     - 215.9 mW, 180 mA a rail at 1.2 V
     - record-2.1
   * - Of which partitions and SRAMs
     - 195.1 mW
     - record-2.1
   * - At 1.25 times virus power
     - 269.9 mW, 225 mA
     - derived from record-2.1
   * - Static drop in the top at virus power
     - 11.48 mV (0.96%) on VDD, at a decap cell on a port-band rail above partition 1, and 9.49 mV on VSS, limit 12.0 mV
     - record-2.1
   * - Static drop in a partition at virus power
     - 0.35 mV (0.029%), limit 7.2 mV
     - record-2.1
   * - Worst partition cell through both levels, at 1.25 times virus power
     - 12.56 mV on VDD, 12.17 mV on VSS, limit 24 mV (``make check-ir-budget``)
     - record-2.1
   * - Sustained workload against the virus, the ranking's own analysis
     - 151.4 mW against 181.9 mW (83%), about 126 mA
     - virus ranking in release-4; release-5's ranking gave the virus 181.9 mW again

Sign-off does not compute the workload's power.
The ranking's own power analysis read the virus 14% below sign-off's 210.9 mW of release-6, because it counts the flip-flops' state-dependent internal power differently, so its workload figure is an estimate and not sign-off's (see the record Power virus ranking).

The top's worst drop rose from 9.00 mV in closure-c to 10.50 mV in release 1.1, where every other TopMetal1 pair is cut over the slab and crossbar, and was 10.60 mV in release 2.0.
Release 2.1 draws the grid anew and its crossbar cells draw more on one port-band rail, where a kept pair meets every other rail, so the worst ``VDD`` point is now at x = 2,137 um, y = 1,784 um above partition 1, at 11.48 mV. A grid with ``VDD`` stacks on every port-band rail above the band's lowest 80 um lowered it to 9.94 mV in a trial after the release (``runs/layout_2_1_top.rst``, section Port-band trials); it is not in release 2.1.
In release 2.0 six tiles of the slab channel's north row beside upper bank 5 were ``VSS`` hot spots, 20.0 to 21.3% above their neighbours, as peaks of rails fed every 158.4 um.
Release 2.1 keeps every strap pair across the channel with a stack on every rail, and those tiles read 6.76 to 7.87 mV at 1.25 times virus power, 7.4 to 11.9% above their neighbours; no tile but the partitions' points is a hot spot (record Release 2.1).
The hand-off holds the maps before the hot-spot repair and after it, and the partition's own map has no hot spot.

``virus/activity.tcl`` holds the activity of sign-off's power run for a power or IR analysis of the chip.
It sets entries of the array ``::so::activity``, so ``namespace eval ::so {}`` must come before it is sourced in OpenROAD or OpenSTA, with the block's netlist linked.

Clocks, modes and constraints
-----------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Registers
   * - ``core_clk``
     - ``clk``
     - 10 ns
     - everything except the two below, the partitions included
   * - ``reg_clk``
     - ``reg_clk``
     - 40 ns
     - the register-port front end
   * - ``test_clk``
     - ``tap_tck``
     - 100 ns
     - the TAP, and every register in scan shift

The three clocks are asynchronous to each other.
Every crossing inside the block passes a two-stage synchronizer or a synchronized handshake and is bounded to 10 ns in the constraints.
Uncertainty is 0.3 ns for setup and 0.05 ns for hold on every clock, with 5% early and late derates.

There are two modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and ``shift`` (``test_mode`` = 1, every register on ``tap_tck``).
The chip should time the block with ``lourmarin_vr_func.sdc`` and ``lourmarin_vr_shift.sdc``.
They are the block's constraints with the mode resolved, clocks and port delays as numbers, and propagated clocks.
Each port delay names as its reference pin the register nearest the block's mean clock arrival at the slow corner, which is where the budgets count from.
The timing views are of the functional mode.

The views give the clock insertion from each clock port to the block's registers.
The spread below is that of release-4's views, read at 0.1 ns transition; release-5's views were not read for it again:

.. list-table::
   :header-rows: 1

   * - Clock port
     - Slow (ns)
     - Typical (ns)
     - Fast (ns)
   * - ``clk``
     - 3.01 to 3.59
     - 1.95 to 2.30
     - 1.33 to 1.59
   * - ``reg_clk``
     - 0.99 to 1.03
     - 0.64 to 0.68
     - 0.44 to 0.48
   * - ``tap_tck``
     - 3.38 to 3.44
     - 2.12 to 2.17
     - 1.44 to 1.48

The chip's tree must drive ``clk`` early by about the view's insertion, so that the block's port registers and the neighbours' registers see the clock at about the same time.
The budgets below assume that, since they count from the mean arrival at the block's port registers.

Port budgets
------------

Inputs are driven by ``sg13g2_buf_4``, clocks included, and outputs drive 10 fF, or 20 fF on ``pix_*``.
Each budget is the time outside the block, from the clock edge at the block's port registers, and minimum delays are 0 ns.
The last column is the read-back of release-5's views (``make check-handoff``).

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside
     - Least room in the views (release-5)
   * - ``plane_*`` inputs
     - ``core_clk``
     - 4.0 ns
     - setup 1.923 ns (slow), hold 0.054 ns (fast)
   * - ``plane_ready``
     - ``core_clk``
     - 4.0 ns
     - setup 4.316 ns (slow), hold 0.158 ns (fast)
   * - ``pix_tready``
     - ``core_clk``
     - 5.0 ns
     - setup 1.519 ns (slow), hold 0.078 ns (fast)
   * - ``pix_*`` outputs
     - ``core_clk``
     - 5.0 ns
     - setup 2.201 ns (slow), hold 0.245 ns (fast)
   * - ``reg_*``
     - ``reg_clk``
     - 22 ns of 40 ns
     - setup 15.707 ns (slow), hold 0.133 ns (fast)
   * - ``tap_tdo``
     - ``test_clk``, launched on the falling edge
     - 40 ns
     - setup 9.039 ns (slow)
   * - ``tap_tms``, ``tap_tdi``, ``scan_*``, and every port in ``shift``
     - their own
     - half the period
     - setup 2.198 ns (slow, ``scan_out``), hold 0.077 ns (fast, ``scan_in``)

For the beamformer this means:

- ``plane_data``, ``plane_valid``, ``plane_first`` and ``plane_last`` must arrive at the block's pins within 4.0 ns of the clock edge at the block's port registers, launch and wire included, and must not change before that edge.
- ``plane_ready`` is at the block's pin within 5.7 ns of the edge (6.0 ns less the uncertainty), which leaves the beamformer 4.0 ns for its wire and its own setup.

For the display pipeline this means:

- ``pix_tdata``, ``pix_tvalid``, ``pix_tlast`` and ``pix_tuser`` give the pipeline 5.0 ns for the wire across the die and its setup, into 20 fF.
- ``pix_tready`` must arrive within 5.0 ns of the edge.

Both streams follow the AXI4-Stream rules, and ``plane_ready`` and ``pix_tvalid`` come from registers.
The resets are asynchronous inputs bounded to 10 ns, and ``test_mode`` is static.

Resets
------

Each reset is active low, asserted asynchronously and released through a two-stage synchronizer on its own domain's clock.
In test mode the synchronizers are bypassed and the port drives the reset directly.
The clocks must run during a reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - ``rst_n``
     - all core-domain logic of both levels
     - 200 ns
   * - ``reg_rst_n``
     - the register-port front end
     - 200 ns
   * - ``tap_trst_n``
     - the TAP controller
     - 300 ns

The register port sees the core reset through a further two-stage synchronizer on ``reg_clk``, which needs up to three ``reg_clk`` edges, so ``rst_n`` must last five ``reg_clk`` cycles as well as twenty core cycles.
What each reset alone does, and the outcome of a register access that meets one, are in the implementation plan, section Resets, and the interface specification, section Register port.
``plane_ready`` is 0 while the core is in reset and for two cycles after the synchronized reset is released, and ``pix_tvalid`` is 0 during the reset.

Test
----

The block has full scan with eight chains.
Chain ``c`` runs from ``scan_in[c]`` through a segment of the top's registers, then through chain ``c%2`` of partition ``c/2``, to ``scan_out[c]``.
Each segment starts on a ``core_clk`` register (record Routing margin, test-port path and reset root), so a scan input reaches only the core domain in the functional mode (in release-4 ``scan_in[0]`` reaches ``u_reg_file.pending_tint[22]`` through three buffers).
The scan shift simulation of record-2.3 (``make check-scan``) shifted every chain of the routed netlists:

.. list-table::
   :header-rows: 1

   * - Chains
     - Length
   * - top, ``scan_in[c]`` to ``scan_out[c]``, c = 0 to 7
     - 2,473 flops
   * - partition, each of its two chains
     - 1,973 flops

For scan test ``test_mode`` is held at 1, which hands ``tap_tck`` to every register through the clock muxes and bypasses the reset synchronizers.
``scan_en`` is 1 while shifting and 0 in a capture cycle.
Shift is timed at 10 MHz on ``tap_tck`` in the ``shift`` mode, and the TAP stays outside the chains.
Every chain ends on a flop with a live reset, never on the first stage of a synchronizer, so ``scan_out`` is known after reset.

The TAP follows IEEE 1149.1 with a 4-bit instruction register: ``IDCODE`` (0x1, 0x0000_1001), ``MBIST`` (0x8, a 4-bit register ``{refused, fail, done, busy}``) and ``BYPASS``.
A memory test runs March C- at speed on ``core_clk`` over all 16 SRAMs together and takes about 11,300 core cycles (113 us).
It is accepted only between volumes and holds ``plane_ready`` low while it runs.
The interface specification, section Test access port, gives the sequence.

No test patterns or fault coverage figures are handed over.

Volume gap and ``plane_ready``
------------------------------

After the last word of a volume, ``plane_ready`` stays low until the drain has read every ray, because the next volume's first plane rewrites ray state that is still to be drained.
In record-2.0's sign-off benches the gap was at most 11,085 core cycles (about 111 us) with an unthrottled beamformer and pixel sink, and a plane took at most 2,082 cycles, within the plan's bound of 2,084 cycles (implementation plan, section Throughput) and the limit of 2,500.
``plane_ready`` is also low while the half to be filled is not free or the write queue is full, while a memory test runs, and during and just after a core reset.
The beamformer must hold its word until it is accepted, and a source that sends nothing is always allowed.

Not checked, and estimates
--------------------------

- The SRAMs' insides are not checked by the DRC decks, and their Liberty views describe the pins only, so timing, power and IR drop rest on the kit's views of the macros.
- The top's IR analysis takes each partition as one current point at its centre, so the top's share rests partly on that model.
- The typical corner alone gives power and IR drop. The workload's power is the ranking's own analysis, not sign-off's.
- The top's timing in sign-off reads the partitions by their timing views and the cells by the flow platform's Liberty. Flat timing of the whole hierarchy reads the kit's own cell Liberty, whose pin capacitance ranges move early and late arrivals apart, and counts the top's port budgets from the top's own registers. On release-6's layouts it gives +1.175 ns setup (functional mode, slow corner) and +0.029 ns hold (fast corner), against +1.156 and +0.055 ns in sign-off; release-5 gave +1.176 and +0.029 ns. On closure-d's layouts, run flat-trace-1 found the flat figures within 1 ps of sign-off's when the flat run reads the platform's Liberty. That comparison was not repeated on later layouts.
- The timing views are of the functional mode only, and they leave out the clock-domain crossing bounds. In release 1.0 ``scan_in[0]`` reached a ``reg_clk`` register in the functional mode, so its view arc was not against its budget's clock. In release-4 every scan input starts on a ``core_clk`` register, and the read-back compared all eight against their budget.
- The stand-alone constraints take their reference pins at the slow corner, while sign-off chooses one at each corner.
- The mid-south supply taps have no pin in the abstract.
- The GDS holds the kit's fill on Activ, Metal1 to Metal5 and TopMetal1. The kit's density rules are not part of sign-off. On the GDS of record-2.1's layouts (``make density``, run density-6) they fail only the partition's TopMetal2 minimum, since the top's straps cover TopMetal2. Decap cells bring the global Activ to 36.12% in the partition and 36.03% at the top (release 2.4, run density-2.4), and TopMetal2 covers 64.10% of the top die, against the kit's maximum of 70%. The kit's extra rules are not part of sign-off's release either; ``make drc-extra`` runs them. The kit's stricter antenna deck was run only once, by hand, on the first signed-off GDS.
- The five-cycle slab read is checked at the partitions' ports in the project's bench runs on the RTL (``make check-bench-four-state``, ``make check-bench-drift``) and by the read-path model's search, not in sign-off's bench runs, which refuse a check bound into the design.
