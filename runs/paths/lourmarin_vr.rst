Top worst paths, closure-d
==========================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from run closure-d, commit f1de301.

.. list-table:: Worst paths of the top, sign-off run build/signoff_top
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
     - 0.034
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[1].read_register[5]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_odd_resp_data[5]``
     - 5
     - 1.324
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[1].read_register[1]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_odd_resp_data[1]``
     - 5
     - 1.325
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.tdo$_DFF_NP0_/RESET_B``
     - 10
     - 7.960
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.state[2]$_DFF_PP1_/RESET_B``
     - 9
     - 8.271
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction_shift[0]$_DFFE_PP1P_/RESET_B``
     - 9
     - 8.271
     - port budget
   * - hold, func, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.041
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.044
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[1].stored[48]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[48]``
     - 6
     - 0.047
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.041
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[7].stored[45]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[45]``
     - 5
     - 0.044
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[1].stored[48]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[48]``
     - 6
     - 0.047
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[0]``
     - 4
     - 0.268
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[1]``
     - 4
     - 0.269
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[2]``
     - 4
     - 0.269
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[0]``
     - 4
     - 0.268
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[1]``
     - 4
     - 0.269
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_DIN[2]``
     - 4
     - 0.269
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
