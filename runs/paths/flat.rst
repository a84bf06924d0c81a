Flat timing worst paths, release-4
==================================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from the release run release-4, commit 4e03417.

.. list-table:: Worst paths of the top with its partitions flat, flat timing run build/checks/flat_final
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``u_slab.g_bank[0].read_register[23]$_DFF_PP0_/Q``
     - ``u_compositor_3/u_slab_fetch.g_port[0].resp_data_in[23]$_DFF_P_/D``
     - 6
     - 1.181
     - logic depth
   * - setup, func, slow
     - ``u_slab.g_bank[1].read_register[3]$_DFF_PP0_/Q``
     - ``u_compositor_0/u_slab_fetch.g_port[1].resp_data_in[3]$_DFF_P_/D``
     - 7
     - 1.191
     - logic depth
   * - setup, func, slow
     - ``u_compositor_2/u_step_control.first_plane_active$_DFFE_PN0P_/Q``
     - ``u_compositor_2/u_sampler.position[0][83]$_DFF_P_/D``
     - 33
     - 1.310
     - logic depth
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.tdo$_DFF_NP0_/RESET_B``
     - 10
     - 8.029
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction[0]$_DFFE_PP1P_/RESET_B``
     - 9
     - 8.170
     - port budget
   * - setup, shift, slow
     - ``tap_trst_n``
     - ``u_tap_controller.instruction_shift[1]$_DFFE_PP0P_/RESET_B``
     - 9
     - 8.170
     - port budget
   * - hold, func, fast
     - ``u_plane_input.g_entry[7].stored[46]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[46]``
     - 4
     - 0.031
     - SRAM hold
   * - hold, func, fast
     - ``u_compositor_0/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_0/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.043
     - SRAM hold
   * - hold, func, fast
     - ``u_compositor_3/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_3/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.043
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[7].stored[46]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[46]``
     - 4
     - 0.031
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[7].stored[54]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[54]``
     - 6
     - 0.047
     - SRAM hold
   * - hold, shift, fast
     - ``u_plane_input.g_entry[1].stored[34]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[3].u_bank.u_sram/A_DIN[34]``
     - 4
     - 0.049
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_plane_input.g_entry[2].stored[23]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[23]``
     - 5
     - 0.239
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_compositor_0/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_0/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.243
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_compositor_3/u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_compositor_3/u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.243
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[2].stored[23]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[2].u_bank.u_sram/A_DIN[23]``
     - 5
     - 0.239
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[6].stored[8]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[5].u_bank.u_sram/A_DIN[8]``
     - 6
     - 0.252
     - SRAM hold
   * - SRAM hold, shift, slow
     - ``u_plane_input.g_entry[6].stored[8]$_DFF_PP0_/Q``
     - ``u_slab.g_bank[4].u_bank.u_sram/A_DIN[8]``
     - 6
     - 0.256
     - SRAM hold

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
