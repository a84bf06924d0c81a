Power virus ranking
===================

Sign-off takes the block's power and IR drop from the ``+test=virus`` run, so the virus has to draw more than anything the block will see in use.
We ranked four candidate runs of the top-level testbench by weighted switching activity and by power, on the routed netlist of the top with the routed netlist of ``compositor`` inside each of the four partition instances.
The virus ranks first in both measures.

Method
------

Each run is simulated at gate level with the kit's cell and SRAM models, from unknown register values and without delays, and must end with ``BENCH PASS``.
The testbench is not changed.
A small marker module (``scripts/wsa_window.sv``) runs beside it as a second top, reads its handshake signals and prints the edges of the window.
The run is then repeated, with the simulator counting toggles of every net of the netlist between those edges.

The window is the steady stepping phase of the run's first volume, from the first accepted word of plane 2, when plane 1 starts stepping, to the first pixel of the image.
For the virus this is exactly its ``FIGURE virus_start_ns`` to ``FIGURE virus_end_ns`` window, and the marker must agree with those figures to within 1 ns.
The other runs get the same window by the same rule.

Weighted switching activity is the sum over every net of its toggles in the window times its fanout plus one, divided by the core cycles in the window.
Fanout counts the input pins of cells and SRAMs on the net, and one for each top-level output port.
A net that crosses a partition boundary counts as one net, with its toggles counted once and its loads on both sides added.
Fill and decap cells are left out, since they have no signal pins.

Power is analysed at the typical corner (1.20 V, 25 C), which is sign-off's power corner, with OpenROAD's ``read_saif`` and ``report_power``.
Each cell pin gets the toggles and high time of its net.
Parasitics are sign-off's typical extraction of each level, read for the top and then for each partition instance, and the constraints are the top's functional mode with propagated clocks.
Where sign-off has not extracted the layout in hand, its wires are estimated from the layout instead.

``make check-virus`` builds all of this under ``build/wsa/``. It fails when:

- the virus is not first in weighted switching activity or not first in power,
- a run fails on the netlist, or its second run does not repeat the first,
- a run's trace names fewer than 95% of the nets, or the power analysis takes the activity of fewer than 95% of the pins.

The netlists are the newer of each level's final and placed netlists, unless ``WSA_TOP_NETLIST`` and ``WSA_PARTITION_NETLIST`` name others.

Results
-------

Netlists and parasitics were the final layouts of both levels current at the time of the run, each with sign-off's typical extraction of that same layout (checked by the layout's digest).

.. list-table::
   :header-rows: 1

   * - Rank
     - Run
     - Window (ns)
     - Cycles
     - WSA per cycle
     - WSA (% of virus)
     - Power (mW)
   * - 1
     - ``+test=virus``
     - 37,845 to 101,168
     - 6,332
     - 103,938
     - 100.0
     - 175.9
   * - 2
     - ``+test=views``
     - 37,785 to 101,108
     - 6,332
     - 101,998
     - 98.1
     - 174.2
   * - 3
     - ``+test=backpressure +seed=1``
     - 42,367 to 84,610
     - 4,224
     - 98,281
     - 94.6
     - 170.8
   * - 4
     - ``+test=workload``
     - 37,813 to 101,826
     - 6,401
     - 76,265
     - 73.4
     - 151.7

The virus draws 36% more weighted switching activity than the sustained workload and 16% more power.
Power differs less than activity because the SRAMs take about 40% of it and change little between runs (68.2 mW in the virus, 64.3 mW in the workload):

.. code-block:: text

   virus        Internal    Switching   Leakage     Total
   Sequential   5.0627e-02  5.4670e-03  1.3770e-05  5.6108e-02  31.9%
   Combinational 6.5080e-03 1.6498e-02  1.1967e-05  2.3018e-02  13.1%
   Clock        1.3884e-02  1.4672e-02  2.0508e-06  2.8559e-02  16.2%
   Macro        6.8110e-02  5.5153e-05  7.9206e-06  6.8173e-02  38.8%

   workload
   Sequential   4.2764e-02  3.0510e-03  1.3662e-05  4.5829e-02  30.2%
   Combinational 3.5384e-03 9.7421e-03  1.1962e-05  1.3292e-02   8.8%
   Clock        1.3748e-02  1.4549e-02  2.0525e-06  2.8299e-02  18.6%
   Macro        6.4287e-02  3.1385e-05  7.9206e-06  6.4326e-02  42.4%

About 91% of the weighted activity lies inside the partitions in every run.
In the virus each partition instance draws 39.4 mW and the top's own logic and slab the remaining 18.7 mW.

The margin over ``+test=views`` is small (1.9% in activity, 0.9% in power).
That run's first volume is also at the 30-degree limit on both axes with random samples, so it is close to a virus itself.
It differs in its random ramp (offset up to 24, slope 1 to 3), tint and stop level (900 to 1023), where the virus has a ramp of slope 1 from zero and a stop level of 1023, so that no ray stops.

The check was also run with the virus's window replaced by the wait before its first plane (2,000 ns to the volume's first word, 446 cycles).
The virus then falls to rank 4 with 16,551 per cycle and 23.6 mW, and ``make check-virus-fault`` sees ``VIRUS RANK FAIL``.

Weaknesses and what was not run
-------------------------------

- Only four of the twelve testbench runs were ranked. The reset, register, TAP and framing runs have no volume of this kind and were not candidates.
- The simulation has no delays, so glitches are not counted in either measure. Sign-off's own power does not count them either.
- Transitions through an unknown value are not counted. In the virus window about 11,800 nets of each partition (sampler, classifier, blender, slab fetch and ray state) are unknown for 30 ns, against 63 us of window, so the effect is small. Where the unknown values come from was not traced.
- The windows of the three other runs are our own definition. The back-pressure run throttles the stream and the sink, so its window is shorter and its activity depends on the seed.
- The partition's own sign-off run on the same layout gives 45.5 mW for one partition under the virus, against 39.4 mW here. Grouped by instance name, macros (15.9 mW), clock buffers (6.0 mW) and the remaining logic (4.6 mW) agree with its figures, and so does the switching power of single flip-flops, so the activity agrees. The gap is in the flip-flops' internal power, about 1.7 uW each (6.3 uW at sign-off against 4.6 uW here for ``u_blender.sample_colour[120]``), which points to the clock slew or the clock's activity at their clock pins. It was not traced further. The ranking uses one analysis for every run, so the order stands, but these power figures are not sign-off's.
- Sign-off's power and IR drop of the whole top were not compared with these figures, since that run had not finished.
- Both layouts were being rebuilt during this work. The ranking must be repeated with ``make check-virus`` on the layouts that are signed off.

Signed-off layouts
------------------

The ranking was run again on the layouts that pass sign-off (top-signoff-2 and compositor-signoff-3), with their typical-corner parasitics.

.. code-block:: text

   rank run                    window_ns   cycles     wsa    wsa_pct   power_mw
   1    virus                37845-101168     6332  103566      100.0    174.435
   2    views                37785-101108     6332  101643       98.1    172.817
   3    backpressure_seed1   42367-84610     4224   97931       94.6    169.351
   4    workload             37813-101826     6401   75931       73.3    150.330
   VIRUS RANK PASS

The power here is this script's own analysis and sits below sign-off's 202.1 mW for the virus, as noted above.
