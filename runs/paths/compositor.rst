Partition worst paths, release-4
================================

Written by ``make worst-paths`` (``scripts/worst_paths.py``) from the release run release-4, commit 4e03417.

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
     - ``u_ray_state.u_read_gate.u_gate/GATE``
     - 6
     - 0.614
     - port budget
   * - setup, func, slow
     - ``rst_n``
     - ``u_step_gate.u_gate/GATE``
     - 4
     - 0.635
     - port budget
   * - setup, func, slow
     - ``scan_en``
     - ``u_ray_state.drain_resp_data[11]$_DFFE_PN0P_/SCE``
     - 11
     - 0.701
     - port budget
   * - setup, shift, slow
     - ``rst_n``
     - ``u_ray_state.u_read_gate.u_gate/GATE``
     - 6
     - 47.614
     - port budget
   * - setup, shift, slow
     - ``rst_n``
     - ``u_step_gate.u_gate/GATE``
     - 4
     - 47.635
     - port budget
   * - setup, shift, slow
     - ``scan_en``
     - ``u_ray_state.drain_resp_data[11]$_DFFE_PN0P_/SCE``
     - 11
     - 47.701
     - port budget
   * - hold, func, fast
     - ``u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.062
     - SRAM hold
   * - hold, func, fast
     - ``u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[0].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.063
     - SRAM hold
   * - hold, func, fast
     - ``u_blender.write_data[50]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[50]``
     - 2
     - 0.079
     - SRAM hold
   * - hold, shift, fast
     - ``u_ray_walker.ray_sample[1]$_DFFE_PP_/Q``
     - ``u_sampler.start_sample[1][1]$_DFF_P_/D``
     - 0
     - 0.095
     - clock skew
   * - hold, shift, fast
     - ``u_ray_walker.ray_line[1]$_DFFE_PP_/Q``
     - ``u_sampler.start_line[1][1]$_DFF_P_/D``
     - 0
     - 0.098
     - clock skew
   * - hold, shift, fast
     - ``u_ray_walker.ray_sample[5]$_DFFE_PP_/Q``
     - ``u_sampler.opacity[0][70]$_DFF_P_/SCD``
     - 0
     - 0.099
     - clock skew
   * - SRAM hold, func, slow
     - ``u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.275
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_blender.write_data[35]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[0].u_bank.u_sram/A_DIN[35]``
     - 2
     - 0.278
     - SRAM hold
   * - SRAM hold, func, slow
     - ``u_blender.write_data[30]$_DFF_P_/Q``
     - ``u_ray_state.g_bank[1].u_bank.u_sram/A_DIN[30]``
     - 3
     - 0.368
     - SRAM hold
   * - SRAM hold, shift, slow
     - none timed
     - 
     - 
     - 
     - A_MEN held at 0 on all 2 SRAMs

Depth counts the cells on the data path after the launching register or port. The limiter is the first of these that applies: an SRAM input at the end (SRAM setup or SRAM hold); for setup, an SRAM output at the start (SRAM access); a port of the level or a pin of a partition's timing view at either end (port budget); a clock latency difference against the path, after pessimism removal, of more than a third of the slack that the path would have without it (clock skew); for setup, wire delay over half of the data path's delay (long wire), else logic depth; for hold, short path. Wire delay is each net's delay from driver to load, and the load that a wire puts on its driver counts as cell delay.
