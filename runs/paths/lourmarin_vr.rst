.. list-table:: Worst paths of the top, sign-off run build/signoff_top
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``u_slab.g_bank[0].read_register[30]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_even_resp_data[30]``
     - 6
     - 0.856
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[7].read_register[21]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_odd_resp_data[21]``
     - 5
     - 1.275
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[6].read_register[31]$_DFF_PP0_/Q``
     - ``u_compositor_0/slab_even_resp_data[31]``
     - 8
     - 1.290
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.data_shift[27]$_DFFE_PP0P_/RESET_B``
     - 10
     - 7.854
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.data_shift[28]$_DFFE_PP0P_/RESET_B``
     - 10
     - 7.854
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.data_shift[29]$_DFFE_PP0P_/RESET_B``
     - 10
     - 7.854
     - port budget
   * - hold, func, fast
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.063
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.063
     - SRAM hold
   * - hold, func, fast
     - ``u_slab.u_mbist.element[2]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_BIST_DIN[39]``
     - 4
     - 0.070
     - SRAM hold
   * - hold, shift, fast
     - ``u_mbist_request_sync.stage1$_DFF_PP0_/Q``
     - ``u_reg_port.xfer_wdata[6]$_DFFE_PP_/SCD``
     - 1
     - 0.059
     - clock skew
   * - hold, shift, fast
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.063
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.063
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.265
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.265
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_slab.u_mbist.address[5]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_ADDR[5]``
     - 2
     - 0.316
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.265
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[5].stored[16]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[16]``
     - 5
     - 0.265
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_slab.u_mbist.address[5]$_DFFE_PP0P_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_BIST_ADDR[5]``
     - 2
     - 0.316
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
