Top worst paths, closure-c
==========================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from run closure-c, commit 9f9db70.

.. list-table:: Worst paths of the top, sign-off run build/signoff_top
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``u_plane_input.read_pointer[3]$_DFFE_PP0P_/Q``
     - ``u_plane_input.queue_count[4]$_DFF_PP0_/D``
     - 24
     - 0.216
     - clock skew
   * - setup, func, slow
     - ``scan_in[0]``
     - ``u_reg_port.xfer_wdata[6]$_DFFE_PP_/SCD``
     - 2
     - 0.311
     - port budget
   * - setup, func, slow
     - ``u_plane_input.read_pointer[3]$_DFFE_PP0P_/Q``
     - ``u_plane_input.queue_count[3]$_DFF_PP0_/D``
     - 23
     - 0.363
     - logic depth
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.g_status_sync[2].u_status_sync.stage1$_DFF_PP0_/RESET_B``
     - 8
     - 8.212
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.g_status_sync[3].u_status_sync.stage1$_DFF_PP0_/RESET_B``
     - 8
     - 8.212
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.g_status_sync[1].u_status_sync.stage1$_DFF_PP0_/RESET_B``
     - 8
     - 8.213
     - port budget
   * - hold, func, fast
     - ``u_plane_input.drop_plane$_DFF_PP0_/Q``
     - ``u_slab.u_mbist.phase$_DFFE_PP0P_/SCD``
     - 0
     - 0.066
     - clock skew
   * - hold, func, fast
     - ``u_plane_input.startup[1]$_DFF_PP0_/Q``
     - ``u_plane_input.startup[0]$_DFF_PP0_/SCD``
     - 0
     - 0.073
     - clock skew
   * - hold, func, fast
     - ``u_plane_control.drain_wanted$_DFFE_PP0P_/Q``
     - ``u_slab.u_mbist.done_flag$_DFFE_PP0P_/SCD``
     - 0
     - 0.073
     - clock skew
   * - hold, shift, fast
     - ``u_plane_input.drop_plane$_DFF_PP0_/Q``
     - ``u_slab.u_mbist.phase$_DFFE_PP0P_/SCD``
     - 0
     - 0.066
     - clock skew
   * - hold, shift, fast
     - ``u_reg_file.xfer_rdata[25]$_DFFE_PP_/Q``
     - ``u_reg_port.reg_rdata[25]$_DFFE_PP_/SCD``
     - 0
     - 0.071
     - clock skew
   * - hold, shift, fast
     - ``u_plane_input.startup[1]$_DFF_PP0_/Q``
     - ``u_plane_input.startup[0]$_DFF_PP0_/SCD``
     - 0
     - 0.073
     - clock skew
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_BIST_ADDR[0]``
     - 2
     - 0.431
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_ADDR[0]``
     - 2
     - 0.432
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_BIST_ADDR[0]``
     - 3
     - 0.547
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_BIST_ADDR[0]``
     - 2
     - 0.431
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_ADDR[0]``
     - 2
     - 0.432
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_BIST_ADDR[0]``
     - 3
     - 0.547
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
