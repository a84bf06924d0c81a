Top worst paths, release-4
==========================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from the release run release-4, commit 4e03417.

.. list-table:: Worst paths of the top, sign-off run build/signoff_top
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``u_slab.g_bank[0].read_register[23]$_DFF_PP0_/Q``
     - ``u_compositor_3/slab_even_resp_data[23]``
     - 5
     - 1.162
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[1].read_register[3]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_odd_resp_data[3]``
     - 6
     - 1.172
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[1].read_register[5]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_odd_resp_data[5]``
     - 5
     - 1.413
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.tdo$_DFF_NP0_/RESET_B``
     - 10
     - 8.046
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction[0]$_DFFE_PP1P_/RESET_B``
     - 9
     - 8.208
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction_shift[1]$_DFFE_PP0P_/RESET_B``
     - 9
     - 8.208
     - port budget
   * - hold, func, fast
     - ``u_plane_input.g_entry[1].stored[46]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[46]``
     - 4
     - 0.056
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[6].stored[54]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[54]``
     - 6
     - 0.069
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[6].stored[34]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[34]``
     - 4
     - 0.071
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[1].stored[46]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[46]``
     - 4
     - 0.056
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[6].stored[54]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[54]``
     - 6
     - 0.069
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[6].stored[34]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[34]``
     - 4
     - 0.071
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[2].stored[23]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[23]``
     - 5
     - 0.281
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[6].stored[8]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[8]``
     - 6
     - 0.300
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[6].stored[8]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[8]``
     - 6
     - 0.303
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[2].stored[23]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[23]``
     - 5
     - 0.281
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[6].stored[8]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[8]``
     - 6
     - 0.300
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[6].stored[8]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[8]``
     - 6
     - 0.303
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
