.. list-table:: Worst paths of the top with its partitions flat, flat timing run build/checks/flat_final
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``u_slab.g_bank[6].read_register[36]$_DFF_PP0_/Q``
     - ``u_compositor_0/u_slab_fetch.g_port[0].resp_data_in[36]$_DFF_P_/D``
     - 7
     - 0.762
     - logic depth
   * - setup, func, slow
     - ``pix_tready``
     - ``u_pixel_drain.credits[3]$_DFF_PP1_/D``
     - 13
     - 1.268
     - port budget
   * - setup, func, slow
     - ``u_slab.g_bank[7].read_register[37]$_DFF_PP0_/Q``
     - ``u_compositor_0/u_slab_fetch.g_port[1].resp_data_in[37]$_DFF_P_/D``
     - 6
     - 1.323
     - logic depth
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.tdo$_DFF_NP0_/RESET_B``
     - 16
     - 7.180
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction[1]$_DFFE_PP0P_/RESET_B``
     - 12
     - 7.718
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction[3]$_DFFE_PP0P_/RESET_B``
     - 12
     - 7.718
     - port budget
   * - hold, func, fast
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.029
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.031
     - SRAM hold
   * - hold, func, fast
     - ``u_plane_input.g_entry[8].stored[17]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[17]``
     - 5
     - 0.032
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.029
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.031
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[8].stored[17]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[17]``
     - 5
     - 0.032
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.229
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.231
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[8].stored[17]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[17]``
     - 5
     - 0.232
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.229
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[1].stored[58]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[58]``
     - 4
     - 0.231
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[8].stored[17]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[17]``
     - 5
     - 0.232
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
