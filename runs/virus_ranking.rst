Power virus ranking
===================

Sign-off takes the block's power and IR drop from the ``+test=virus`` run, so the virus has to draw more than anything the block will see in use.
We ranked four candidate runs of the top-level testbench by weighted switching activity and by power, on the routed netlist of the top with the routed netlist of ``compositor`` inside each of the four partition instances.
The virus came first in both measures there, and in the second ranking below two candidates with patterned samples out-draw it.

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

Second ranking: patterned samples
---------------------------------

The first ranking left the virus only 1.9% ahead of the views run in weighted switching activity and 0.9% in power.
Random samples flip about half of the bits from one ray step to the next, so we wrote two candidates whose samples are arranged to flip more of them.
Both keep the virus's view at the 30-degree limit on both axes (origin 0, ``adv_line`` and ``adv_sample`` of 9), four planes with the next plane streaming in, tint 255 and stop level 1023, and change the ramp slope from 1 to 2.
Each checks its image against the model and ends with ``BENCH PASS``.
They are run by the ranking only and are not among sign-off's bench runs.

.. list-table::
   :header-rows: 1

   * - Run
     - Samples
   * - ``+test=virus_stripes``
     - every word holds two random bytes ``a`` and ``b`` as ``a, b, ~a, ~b, a, b, ~a, ~b``, with new bytes in every word
   * - ``+test=virus_toggle``
     - the same stripes with ``a`` and ``b`` random for each line, and every odd word of a line the complement of the even word before it

In the normal view a ray reads the samples two places on from the ray before it.
With the stripes its four neighbours are the complements of the previous ray's, and because the bilinear weights add up to 128, the two interpolated samples add up to 254 or 255.
Every bit of the sample, the tint products and the opacity therefore flips on most steps.
The toggle run also flips every bit of the stream port, the write queue and the slab's write data on every word of a line, and of the slab read data whenever a partition's window moves up a word.
Its price is the word boundary, where a ray reads the same bytes as the ray before it, which happens for one ray in four.

The two cannot be had together.
A sample and the one eight places on differ by the four two-place differences between them, so a bit that flips on every stream word can flip for at most three of those four ray pairs.
Every pattern of this kind gives up a quarter of a sampler toggle for each stream toggle, and the stripes run, whose words are random, lies halfway between the two ends.

Before the two candidates were fixed, variants were run on the same netlists from a working copy of the testbench that took the settings as plusargs.
That copy is not kept.

.. list-table::
   :header-rows: 1

   * - Variant
     - WSA per cycle
     - Power (mW)
   * - stripes, ramp slope 1
     - 108,152
     - 177.4
   * - stripes, ramp slope 2 (``virus_stripes``)
     - 108,449
     - 178.3
   * - stripes, slope 1, eight planes
     - 106,552
     - 177.9
   * - toggle, ramp slope 1
     - 107,194
     - 180.2
   * - toggle, ramp slope 2 (``virus_toggle``)
     - 107,475
     - 180.9
   * - toggle, ramp slope 3 / 4
     - 107,007 / 105,917
     - 180.8 / 180.2
   * - toggle, slope 2, ramp from 64 / 96
     - 106,645 / 105,267
     - 180.3 / 179.2
   * - toggle, slope 1, eight planes
     - 105,397
     - 181.3
   * - toggle, slope 1, tint 182, 109, 219
     - 105,081
     - 177.9
   * - toggle, slope 2, origin half a sample on
     - 107,053
     - 180.9
   * - toggle, slope 2, advance -9 and -9 from an origin inside the plane
     - 106,958
     - 180.6
   * - toggle, slope 4, ramp from 127, four / eight planes
     - 104,720 / 103,649
     - 179.0 / 180.7
   * - stripes with ``a`` and ``b`` for each line and ``b`` inverted in every odd word, slope 1
     - 107,510
     - 176.9
   * - stripes in plane 1, toggle in planes 2 and 3, slope 2
     - 107,500
     - 180.4
   * - stripes with ``a`` and ``b`` for each line, all words of a line alike, slope 2
     - 105,847
     - 172.6
   * - the same in plane 1, toggle in planes 2 and 3, slope 2
     - 107,020
     - 179.5

A steeper ramp raises the opacity sooner, which shrinks the blender's later weights, and so does a longer volume, which streams through a larger part of the window but loses more activity in the partitions than it gains at the top.
A smaller tint shrinks the colour products.
Plane 1 is the only plane of the window that is stepped but not streamed in it, so it was given the stripes alone, and the gain stayed below the stripes' lead.

Results
~~~~~~~

We ran ``make check-virus`` on the work tree of commit 468193c (``468193ccbd2c6926d694de74e09fe6c6d97d1247``) with the testbench and ``scripts/virus.mk`` changed as above.
Its netlists and parasitics were the final layouts of both levels that passed sign-off (top-signoff-2 and compositor-signoff-3), copied into ``build/h_wsa/`` at the start, with sign-off's typical extraction of each (checked by the layouts' digests):

.. code-block:: text

   make check-virus WSA_DIR=build/h_wsa THREADS=1 \
       WSA_TOP_NETLIST=build/h_wsa/layout/lourmarin_vr.v WSA_PARTITION_NETLIST=build/h_wsa/layout/compositor.v \
       WSA_TOP_SPEF=build/h_wsa/layout/lourmarin_vr_typ.spef WSA_PARTITION_SPEF=build/h_wsa/layout/compositor_typ.spef

.. list-table::
   :header-rows: 1

   * - Rank
     - Run
     - Window (ns)
     - WSA per cycle
     - WSA (% of first)
     - In the partitions
     - Power (mW)
   * - 1
     - ``+test=virus_stripes``
     - 37,815 to 101,138
     - 108,449
     - 100.0
     - 91.7%
     - 178.3
   * - 2
     - ``+test=virus_toggle``
     - 37,777 to 101,100
     - 107,475
     - 99.1
     - 90.3%
     - 180.9
   * - 3
     - ``+test=virus``
     - 37,845 to 101,168
     - 103,566
     - 95.5
     - 91.3%
     - 174.4
   * - 4
     - ``+test=views``
     - 37,785 to 101,108
     - 101,643
     - 93.7
     - 91.2%
     - 172.8
   * - 5
     - ``+test=backpressure +seed=1``
     - 42,367 to 84,610
     - 97,931
     - 90.3
     - 91.5%
     - 169.4
   * - 6
     - ``+test=workload``
     - 37,813 to 101,826
     - 75,931
     - 70.0
     - 90.0%
     - 150.3

Every window is 6,332 cycles but the back-pressure run's (4,224) and the workload's (6,401).
The four old runs repeat the first ranking's figures on the signed-off layouts exactly.

No candidate is first in both measures.
The stripes lead in weighted switching activity (4.7% over the virus) and the toggle run in power (3.7% over the virus, 1.5% over the stripes), and both out-draw the virus in both.
As the rule asks, ``+test=virus`` stays as it was, and ``make check-virus`` now fails:

.. code-block:: text

   wsa: virus ranks 3 in weighted switching activity, below virus_stripes
   wsa: virus ranks 3 in power, below virus_toggle
   VIRUS RANK FAIL

The measures part because weighted switching activity counts a toggle by the loads on the net, while power counts it by the net's capacitance.
The stream, the slab's write data and the crossbar's read data are long top-level wires with few loads.
The toggle run moves about 2,400 fewer weighted toggles a cycle in the partitions than the stripes and about 1,400 more at the top, and its extra power is wire and SRAM power:

.. code-block:: text

   mW             Seq. internal  Comb. switching  Macro
   virus_stripes  52.3           17.7             68.4
   virus_toggle   52.2           18.9             69.6
   virus          50.6           16.6             68.2

Flip-flops' internal power
~~~~~~~~~~~~~~~~~~~~~~~~~~

The first ranking found 4.6 uW of internal power in ``u_blender.sample_colour[120]`` (``sg13g2_sdfrbpq_1``) against 6.3 uW in the partition's sign-off.
We traced it on the virus's activity with that flip-flop of ``u_compositor_0``.

.. list-table::
   :header-rows: 1

   * - Item
     - Ranking
     - Sign-off
   * - Clock activity at CLK
     - 1.961e8 transitions/s, duty 0.49, from the trace
     - 1.961e8 transitions/s, duty 0.49, from its own simulation
   * - Clock slew at CLK (rise, fall)
     - 50 ps, 40 ps, propagated
     - no clock is defined, so the slews are the drivers' (50 ps and 40 ps in OpenSTA on the same parasitics)
   * - Activity of D and Q
     - 5.0e7 transitions/s
     - 4.9e7 transitions/s
   * - Corner, Liberty
     - typical, the kit's cell Liberty
     - typical, the flow platform's copy of it, an older revision with the same power tables for this cell
   * - Parasitics
     - sign-off's typical extraction
     - the same file

Clock activity and slews agree, and the gated clock's activity is annotated in both.
With the clocks propagated, ideal, or not defined at all, the ranking gives the flip-flop 4.65 uW every time.
The same pin activity, slews, loads, Liberty and parasitics in OpenSTA, on which sign-off's power analysis runs, give 6.41 uW:

.. list-table::
   :header-rows: 1

   * - Pin (only its activity set)
     - Ranking (uW)
     - OpenSTA (uW)
   * - CLK
     - 2.12
     - 3.18
   * - D
     - 1.01
     - 1.53
   * - SCD
     - 0.98
     - 0.98
   * - Q, the rest of the total
     - 0.55
     - 0.72
   * - Internal power, all pins
     - 4.65
     - 6.41

The cell's Liberty gives CLK, D and Q internal power groups with ``when`` conditions on the scan enable, the reset and the state, beside one group without a condition.
OpenSTA weights each group of an input pin by the probability of its condition and gives the group without one a weight of 1, so it adds the unconditional energy on top of the state-dependent ones.
For Q it shares the weight between the ``!SCE`` group and the unconditional one.
The ranking's analysis counts one energy for each transition.
SCD shows no difference because its only conditional group needs SCE high, which it never is.
The cause is therefore the two analyses' reading of state-dependent Liberty power, not our activity, clocks, slews, corner or parasitics, and nothing in our scripts was changed.

Over the whole design almost all of the difference lies in the flip-flops.
OpenSTA with the ranking's netlists, parasitics, constraints and pin activity gives the virus 202.7 mW against sign-off's 202.1 mW for the top, with 77.2 mW of sequential internal power against the ranking's 50.6 mW, while the other groups differ by 1.1 mW or less.
It ranks the three virus runs in the same order by power (toggle 209.7 mW, stripes 207.0 mW, virus 202.7 mW).
These OpenSTA figures come from a script of the trace that is not kept, which set every pin's activity from the ranking's pin activity file, because OpenSTA's SAIF reader took none of the file's pin entries.

What failed or was not run
~~~~~~~~~~~~~~~~~~~~~~~~~~

- ``make check-virus`` failed on this ranking, with the virus third in both measures; the third ranking below passes it under the new rule.
- The two patterns rely on the normal view's two samples a row and on two samples a step. With another ``SAMPLES`` they would have to be worked out again.
- Sign-off's own power and IR drop were not run for either candidate, since sign-off takes the ``+test=virus`` run only.
- The candidates were run at gate level by the ranking, where they pass, and not at RTL by sign-off's bench. The bench's twelve runs pass at RTL with the new testbench (``signoff run signoff/lourmarin_vr.toml --only design,bench``), and coverage is unchanged at 1,147 of 1,147 lines and 467 of 467 branches (``--only coverage``).

The toggle stimulus as the virus
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After this ranking the toggle stimulus became ``+test=virus``, and the former virus stays in the testbench as ``+test=virus_v1`` for the ranking, which now runs workload, virus, virus_v1, virus_stripes, views and backpressure_seed1.
The testbench takes each run's clock phases from its name, so the new virus has the toggle run's samples, view and ramp with the former virus's phases, and its window in RTL simulation (seed 1) is 37,845 to 101,168 ns, against 37,777 to 101,100 ns for ``virus_toggle`` and 37,748 to 101,070 ns for ``virus_v1``.

Third ranking
~~~~~~~~~~~~~

``make signoff`` in run closure-c (commit 9f9db70) ranked the six runs on its own routed layouts, whose sign-off extraction it used.
The ranking now requires the virus to lead in power and to come within 2% of the first in weighted switching activity (see the plan, Power virus).
On the second ranking's table the former virus failed that rule on both counts, 4.5% behind in weighted switching activity and third in power.

.. list-table::
   :header-rows: 1

   * - Rank
     - Run
     - Window (ns)
     - WSA per cycle
     - WSA (% of first)
     - Power (mW)
   * - 1
     - ``+test=virus_stripes``
     - 37,815 to 101,138
     - 108,320
     - 100.0
     - 179.4
   * - 2
     - ``+test=virus``
     - 37,845 to 101,168
     - 107,320
     - 99.1
     - 182.1
   * - 3
     - ``+test=virus_v1``
     - 37,748 to 101,070
     - 103,425
     - 95.5
     - 175.6
   * - 4
     - ``+test=views``
     - 37,785 to 101,108
     - 101,509
     - 93.7
     - 174.0
   * - 5
     - ``+test=backpressure +seed=1``
     - 42,367 to 84,610
     - 97,814
     - 90.3
     - 170.5
   * - 6
     - ``+test=workload``
     - 37,813 to 101,826
     - 75,776
     - 70.0
     - 151.4

``VIRUS RANK PASS``: the virus leads in power and is 0.9% behind the stripes in weighted switching activity.
Sign-off's power of the top rose from 203.4 mW with the former virus (closure-b) to 211.1 mW, and its IR drop from 0.73% to 0.75%.
No stimulus leads in both measures, which stays open.
