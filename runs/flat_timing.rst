Flat timing against sign-off at the top
=======================================

Run flat-trace-1 timed closure-d's layouts flat again (``make check-flat-timing`` on the final netlists and sign-off's parasitics of both levels, commit 603a8c6 with the changes below).
In closure-d the flat check passed with +0.003 ns of hold from ``plane_data[6]`` in the shift mode at the fast corner, where the top's sign-off reads +0.071 ns for that port and +0.041 ns at its worst hold path.
Sign-off's hold report does not list the port path, so we timed the top again from sign-off's own inputs (its database, parasitics, Liberty and constraints, read as ``scripts/worst_paths.tcl`` reads them) and printed it; that session gave sign-off's slack to 0.1 ps.
We then compared that path, the worst hold path into a slab bank, the worst setup path and the worst boundary hold path stage by stage in both analyses.

Causes
------

Two differences account for the gap in the worst figures to within 1 ps.

- The flat check counted the top's port budgets from a register inside a partition.
  The constraints take each port's reference register as the one nearest the mean clock arrival at the registers.
  Sign-off times the top with the partitions as blocks, so the mean is over the top's own registers (4,048 on the test clock).
  Linked flat, the 15,600 registers of the four partitions come in too, and their earlier arrivals pull the mean 25 ps early in the shift mode at the fast corner and 93 ps in the functional mode at the slow corner.
  Written out from a flat session on closure-d's inputs, the constraints show the reference inside a partition:

  .. code-block:: text

     set_input_delay 0.0000 -clock [get_clocks {test_clk}] -min -add_delay
         -reference_pin [get_pins {u_compositor_0/u_sampler.valid[5]$_DFF_PN0_/CLK}] [get_ports {plane_data[6]}]

  No top port reaches a partition register, and sign-off, which holds the limits, counts the top's budgets from the top's own registers. Sign-off is right here and the flat check was wrong.
  For hold at ``plane_data[6]`` this made the flat check 26 ps pessimistic, and for setup at ``scan_in[0]`` 99 ps optimistic.

- The flat check, like the flow, reads the kit's own cell Liberty (revision 0.1.4), and sign-off reads the flow platform's copy (revision 0.1.3).
  The delay and constraint tables of the cells on these paths are the same in both. The kit's revision gives each input pin a capacitance range where the platform's gives one value, for example 0.0168 to 0.0201 pF against 0.0186 pF on ``sg13g2_buf_16``.
  The timer loads early paths with the low end and late paths with the high end, so every clock and data arrival moves apart.
  This is a valid bound, not an error of either analysis, and the flat figure is the more pessimistic.

With the platform's Liberty and the top's own reference, the flat run equals sign-off within 1 ps at every mode and corner (``FLAT_CELL_LIBERTY=platform``):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Sign-off setup, hold (ns)
     - Flat, platform Liberty (ns)
     - Flat, kit Liberty (ns)
   * - func, slow
     - +0.034, +0.268
     - +0.033, +0.269
     - -0.020, +0.212
   * - func, fast
     - +2.930, +0.041
     - +2.930, +0.041
     - +2.895, +0.014
   * - shift, slow
     - +7.960, +0.268
     - +7.960, +0.269
     - +7.944, +0.207
   * - shift, fast
     - +9.191, +0.041
     - +9.191, +0.041
     - +9.182, +0.014

What agrees
-----------

- Derates. Both read the 5% early and late derates on cells and nets from ``constraints/lourmarin_vr.sdc``. With the same Liberty a clock buffer's early and late delays are the same in both (``clkbuf_0_tap_tck``: 0.0506 and 0.0559 ns, a ratio of 1.05 over 0.95).
- Input delays and driving cells. Both read a minimum input delay of 0 and ``sg13g2_buf_4`` on every input from the same constraints, and the port's own stage differs by 0.3 ps.
- Clock reconvergence pessimism. Both remove it. On the slab bank path the credit is 0.0902 ns at sign-off and 0.0895 ns flat with the same Liberty, and 0.1086 ns with the kit's, whose wider spread also widens the credit.
- The partitions. The worst hold and setup paths lie in the top alone, so the partition's netlist, its parasitics and its timing view do not enter them.
  The worst boundary hold path runs from ``u_compositor_2`` (``slab_even_req_addr[3]``) into ``u_slab.queue_entry[174]`` in the functional mode at the fast corner.
  Through the view the clock reaches the partition's pin at 0.803 ns and the data leaves it 0.902 ns later.
  Flat, the partition's clock net is reached at 0.795 ns (0.786 ns with the kit's Liberty), and its tree, register and output buffer take 0.930 ns (0.915 ns).
  The view was written with the kit's Liberty, from the flow's own extraction and from constraints without driving cells, so its arc is close to the kit's flat figure, and its lumped clock pin is reached 8 ps later than the flat net.
  The data reaches the first top load 21 ps earlier through the view than flat with the platform's Liberty, and 3 ps later than flat with the kit's. For hold the view is thus 21 ps more pessimistic than the flat netlist under sign-off's Liberty and 3 ps less pessimistic than under the kit's, on a path with 0.25 ns in hand.

Paths before and after
----------------------

Before is the flat check of closure-d, after is flat-trace-1 with the kit's Liberty, and the last column is flat-trace-1 with the platform's.
Times are in ns from the clock edge. For a port path the launch is the input delay at the reference register.

.. list-table::
   :header-rows: 1

   * - Path and stage
     - Sign-off
     - Flat before
     - Flat after
     - Flat after, platform Liberty
   * - ``plane_data[6]`` to ``u_plane_input.port_data[6]`` D, hold, shift, fast
     - 
     - 
     - 
     - 
   * - launch at the reference register (early)
     - 1.5637
     - 1.5155
     - 1.5415
     - 1.5650
   * - data arrival
     - 1.7670
     - 1.7170
     - 1.7430
     - 1.7682
   * - capture clock (late)
     - 1.7429
     - 1.7610
     - 1.7610
     - 1.7433
   * - data required
     - 1.6961
     - 1.7144
     - 1.7144
     - 1.6965
   * - slack
     - +0.0708
     - +0.0026
     - +0.0285
     - +0.0717
   * - ``g_entry[7].stored[45]`` Q to slab bank 3 ``A_DIN[45]``, hold, func, fast
     - 
     - 
     - 
     - 
   * - launch clock (early)
     - 1.4549
     - 1.4343
     - 1.4343
     - 1.4562
   * - data arrival
     - 1.9941
     - 1.9662
     - 1.9662
     - 1.9955
   * - capture clock (late), less pessimism credit
     - 1.6467, -0.0902
     - 1.6635, -0.1086
     - 1.6635, -0.1086
     - 1.6471, -0.0895
   * - data required
     - 1.9536
     - 1.9524
     - 1.9524
     - 1.9548
   * - slack
     - +0.0406
     - +0.0138
     - +0.0138
     - +0.0407
   * - ``scan_in[0]`` to ``u_reg_port.xfer_addr[4]`` SCD, 10 ns crossing bound, func, slow
     - 
     - 
     - 
     - 
   * - launch at the reference register (late) plus 5.0
     - 8.8111
     - 8.746
     - 8.8450
     - 8.8149
   * - data arrival
     - 9.6257
     - 9.580
     - 9.6792
     - 9.6263
   * - data required
     - 9.6595
     - 9.659
     - 9.6588
     - 9.6596
   * - slack
     - +0.0338
     - +0.079
     - -0.0204
     - +0.0333
   * - boundary, ``u_compositor_2`` to ``u_slab.queue_entry[174]`` D, hold, func, fast
     - 
     - 
     - 
     - 
   * - arrival at the partition pin's first load
     - 1.7131
     - 1.7103
     - 1.7103
     - 1.7343
   * - slack
     - +0.2615
     - +0.2510
     - +0.2510
     - +0.2815

The reference register decides the first path's launch, and the Liberty decides the rest of every column.
The stages between the port and its register (an input buffer and the enable mux) differ by less than 2 ps between the Liberty files.

Fix
---

``scripts/flat_timing.tcl`` now sets every port delay again from the register nearest the mean arrival at the top's own registers, chosen by the same rule as the constraints, after reading them.
It writes the constraints out before and after, and stops unless exactly the references changed and every port kept its delays. The later copy stays beside the reports (``func_slow.sdc`` and so on).
Its log names the reference of each clock and the mean with and without the partitions:

.. code-block:: text

   flat: test_clk mean arrival 1.646 ns at 4055 top registers, 1.621 ns with the partitions' 15600
   flat: test_clk port budgets count from u_plane_input.g_entry[9].stored[65]$_DFF_PP0_/CLK
   flat: 408 port delays moved to the top's own reference

The register differs from sign-off's (``g_entry[11].stored[57]``) because the kit's Liberty moves every arrival a little. Its launch differs from sign-off's by the Liberty alone, as the last column shows.
``FLAT_CELL_LIBERTY=platform`` reads the flow platform's cell Liberty for a comparison with sign-off. The check itself keeps the kit's.

``make check-flat-timing-fault`` gained a second damaged input, the top's netlist with ``plane_data[6]`` wired straight to its port register (``tests/cases/flat_port_shortcut.py``).
In the shift mode at the fast corner the check failed on it with -0.172 ns of hold from that port, as expected, and the stretched partition net still failed setup from its driver.
The consistency test of the moved delays failed as it should on a copy of the script that kept ``-add_delay`` (408 delays before, 816 after).

Result and open items
---------------------

- With the kit's Liberty the flat check now fails by 0.020 ns from ``scan_in[0]`` to the scan input of ``u_reg_port.xfer_addr[4]`` in the functional mode at the slow corner, where sign-off reads +0.034 ns. The register is on the register-port clock, so the path is held by the 10 ns crossing bound, counted from the core clock's reference register plus the port's 5 ns budget. Up to closure-d the partitions' registers moved that reference 99 ps early and hid the miss. The path is the port's input cell, a ``sg13g2_dlygate4sd1_1`` that drives 69 fF with a 0.44 ns slew (about 0.5 ns of the 0.8 ns from the port), and two inverters. A buffer beside the delay cell to drive that load, or a delay cell of more drive, should recover well over 20 ps. It was not tried, and no layout was changed.
- Hold with the kit's Liberty is met with +0.014 ns at slab bank 3's data input and +0.029 ns at ``plane_data[6]``, 27 and 42 ps less than sign-off reads.
- Reading the partition's parasitics gave four warnings that several entries for a net were summed (``u_view_setup.cfg_stop_level[6]``, ``u_view_setup.cfg_row_sample[21]``, ``net3852``, ``net1927``). They were not traced.
- The flat mean counts 4,055 of the top's registers on the test clock where sign-off counts 4,048. The means agree within 1 ps, and the difference was not traced.
- The typical corner was not timed flat. The worst paths were compared at the slow and fast corners only.

On the release layout (release-4)
---------------------------------

Chains now start on a core register, so the ``scan_in[0]`` path of the first item above no longer exists (:doc:`routing_margin`).
The flat check of release-4 passed in both modes at both corners, side by side with sign-off on the same layouts:

.. list-table::
   :header-rows: 1

   * - Worst path
     - Sign-off (the partitions' views, the platform's Liberty)
     - Flat (the partitions' netlists, the kit's Liberty)
   * - setup, func, slow
     - +1.162 ns, ``u_slab.g_bank[0].read_register[23]`` to ``u_compositor_3/slab_even_resp_data[23]``
     - +1.181 ns, the same register to ``u_compositor_3/u_slab_fetch.g_port[0].resp_data_in[23]``
   * - hold, func and shift, fast
     - +0.056 ns, ``u_plane_input.g_entry[1].stored[46]`` to slab bank 3's ``A_DIN[46]``
     - +0.031 ns, ``u_plane_input.g_entry[7].stored[46]`` to slab bank 3's ``A_DIN[46]``

The 25 ps of hold that flat timing reads less is the Liberty's spread of early and late arrivals, traced above; with the platform's Liberty the two analyses agreed within 1 ps on closure-d.
Flat timing is the stricter of the two, and it passes, so the layout was left as it is.
The three worst paths of each group are in ``runs/paths/flat.rst``.
