Flat timing worst paths, closure-c
==================================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from run closure-c, commit 9f9db70.

.. list-table:: Worst paths of the top with its partitions flat, flat timing run build/checks/flat_final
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
     - 0.008
     - clock skew
   * - setup, func, slow
     - ``u_plane_input.read_pointer[3]$_DFFE_PP0P_/Q``
     - ``u_plane_input.queue_count[3]$_DFF_PP0_/D``
     - 23
     - 0.166
     - clock skew
   * - setup, func, slow
     - ``scan_in[0]``
     - ``u_reg_port.xfer_wdata[6]$_DFFE_PP_/SCD``
     - 2
     - 0.464
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.g_status_sync[2].u_status_sync.stage1$_DFF_PP0_/RESET_B``
     - 8
     - 8.166
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.g_status_sync[3].u_status_sync.stage1$_DFF_PP0_/RESET_B``
     - 8
     - 8.166
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.g_status_sync[1].u_status_sync.stage1$_DFF_PP0_/RESET_B``
     - 8
     - 8.166
     - port budget
   * - hold, func, fast
     - ``u_compositor_1/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_1/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.043
     - SRAM hold
   * - hold, func, fast
     - ``u_compositor_3/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_3/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.043
     - SRAM hold
   * - hold, func, fast
     - ``u_compositor_2/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_2/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.043
     - SRAM hold
   * - hold, shift, fast
     - ``reg_wdata[19]``
     - ``u_reg_port.xfer_wdata[19]$_DFFE_PP_/D``
     - 3
     - 0.000
     - port budget
   * - hold, shift, fast
     - ``reg_wdata[21]``
     - ``u_reg_port.xfer_wdata[21]$_DFFE_PP_/D``
     - 3
     - 0.014
     - port budget
   * - hold, shift, fast
     - ``reg_wdata[16]``
     - ``u_reg_port.xfer_wdata[16]$_DFFE_PP_/D``
     - 3
     - 0.022
     - port budget
   * - SRAM hold, func, slow
     - ``u_compositor_1/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_1/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.243
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_compositor_3/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_3/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.243
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_compositor_2/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_2/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.243
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_BIST_ADDR[0]``
     - 2
     - 0.400
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_ADDR[0]``
     - 2
     - 0.401
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[0]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_BIST_ADDR[0]``
     - 3
     - 0.516
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
