.. list-table:: Worst paths of the partition, sign-off run build/signoff_compositor
   :header-rows: 1

   * - Check
     - Start
     - End
     - Depth
     - Slack (ns)
     - Limiter
   * - setup, func, slow
     - ``rst_n``
     - ``u_step_gate.u_gate/GATE``
     - 5
     - 0.463
     - port budget
   * - setup, func, slow
     - ``scan_en``
     - ``u_step_gate.u_gate/SCE``
     - 5
     - 0.614
     - port budget
   * - setup, func, slow
     - ``rst_n``
     - ``u_ray_state.drain_resp_data[24]$_DFFE_PN0P_/RESET_B``
     - 9
     - 0.700
     - port budget
   * - setup, shift, slow
     - ``rst_n``
     - ``u_step_gate.u_gate/GATE``
     - 5
     - 47.463
     - port budget
   * - setup, shift, slow
     - ``scan_en``
     - ``u_step_gate.u_gate/SCE``
     - 5
     - 47.614
     - port budget
   * - setup, shift, slow
     - ``rst_n``
     - ``u_ray_state.drain_resp_data[24]$_DFFE_PN0P_/RESET_B``
     - 9
     - 47.700
     - port budget
   * - hold, func, fast
     - ``cfg_stop_level[4]``
     - ``stop_level[4]$_DFF_P_/D``
     - 1
     - 0.083
     - port budget
   * - hold, func, fast
     - ``cfg_stop_level[1]``
     - ``stop_level[1]$_DFF_P_/D``
     - 1
     - 0.085
     - port budget
   * - hold, func, fast
     - ``cfg_stop_level[6]``
     - ``stop_level[6]$_DFF_P_/D``
     - 1
     - 0.086
     - port budget
   * - hold, shift, fast
     - ``cfg_stop_level[4]``
     - ``stop_level[4]$_DFF_P_/D``
     - 1
     - 0.083
     - port budget
   * - hold, shift, fast
     - ``cfg_stop_level[1]``
     - ``stop_level[1]$_DFF_P_/D``
     - 1
     - 0.085
     - port budget
   * - hold, shift, fast
     - ``cfg_stop_level[6]``
     - ``stop_level[6]$_DFF_P_/D``
     - 1
     - 0.086
     - port budget
   * - SRAM hold, func, slow
     - ``u_blender.write_data[21]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[21]``
     - 3
     - 0.281
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_blender.write_data[21]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[0].u_bank.u_sram/A_DIN[21]``
     - 3
     - 0.282
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_blender.write_data[7]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[0].u_bank.u_sram/A_DIN[7]``
     - 3
     - 0.283
     - SRAM hold
   * - SRAM hold, shift, slow
     - none timed
     - 
     - 
     - 
     - A_MEN held at 0 on all 2 SRAMs

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
