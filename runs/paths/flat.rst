Flat timing worst paths, flat-trace-1
=====================================

Written by ``make worst-paths-flat`` (``scripts/worst_paths.py``) from run flat-trace-1, the flat check with the top's port budgets counted from its own registers on the layouts of closure-d, commit f1de301.

.. list-table:: Worst paths of the top with its partitions flat, flat timing run flat-trace-1
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``scan_in[0]``
     - ``u_reg_port.xfer_addr[4]$_DFFE_PP_/SCD``
     - 3
     - -0.020
     - port budget
   * - setup, func, slow
     - ``pix_tready``
     - ``u_pixel_drain.pix_tdata[2]$_DFFE_PP0P_/D``
     - 12
     - 1.249
     - port budget
   * - setup, func, slow
     - ``pix_tready``
     - ``u_pixel_drain.pix_tdata[3]$_DFFE_PP0P_/D``
     - 12
     - 1.264
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.tdo$_DFF_NP0_/RESET_B``
     - 10
     - 7.944
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.state[2]$_DFF_PP1_/RESET_B``
     - 9
     - 8.243
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction_shift[0]$_DFFE_PP1P_/RESET_B``
     - 9
     - 8.243
     - port budget
   * - hold, func, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.014
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.017
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[1].stored[48]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[48]``
     - 6
     - 0.021
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.014
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.017
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[1].stored[48]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[48]``
     - 6
     - 0.021
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[0]``
     - 4
     - 0.212
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[1]``
     - 4
     - 0.212
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[2]``
     - 4
     - 0.212
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[0]``
     - 4
     - 0.212
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[1]``
     - 4
     - 0.212
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[2]``
     - 4
     - 0.212
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
