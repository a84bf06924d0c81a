Slab fetch cycle model
======================

The plane bound of 2,340 cycles counts at most eight jumps a column and no wait for slab data.
``scripts/fetch_model.py`` checks both with a cycle model of ``slab_fetch`` for one partition over one plane of 32 columns of 64 rows in the normal view.
For each of the two ports it models the decide logic with its tag, the ten-entry request queue, the four credits and the buffer reservation, the response buffer, and the operations in stages 5 to 10.
The top's side of a port is the four-entry queue, the grant, the credit register and the bank's read register.
Each ray's line pair and window word are formed from the view as the sampler forms them, with ``SAMPLES`` = 2 and ``|adv_line|`` and ``|adv_sample|`` up to 9.
A stopped ray fetches nothing.

Every read is granted in the cycle after it reaches the top's queue, so it returns four cycles after it is issued.
The plan allows no slower pace within the view limit, since no two ports meet on a bank there and reads win over stream writes (section Slab read timing), so the fastest and the slowest pace are the same.
The five-cycle bound of the requirements was run as well, with ``--grant-delay 1``, for information only.

A cycle in which the pipeline does not advance is a wait when stage 10 lacks a word and a stall otherwise.
A stall, and a cycle in which a port has a request that a missing credit, buffer entry or queue entry holds back, count for the column of the step in the decide stage, a wait for the column of the step in stage 10.
The model also checks that every word that a step takes is the one it asked for, that no credit or buffer entry is overdrawn, and that nothing is left over at the end of the plane.

Patterns
--------

- Random: 240 planes with random views within the limit and stop densities from 0 to 98%, seed 1. The strip starts from 12 lines before line 0 to 60 lines after it, and its columns from 12 words before word 0 to 12 words after it, so that many rays fall outside the plane.
- Hill-climbed: four climbs of 120 rounds from random views and 90% stopped rays. In each round every column flips a stop bit or moves a live ray by one or two rows, and keeps the change when its own stall count does not fall. A wait or a held request counts a thousand stalls. Every plane evaluated on the way is counted, 964 in all.
- One live ray in N rays, for N = 5, 6, 7 and 8 and every phase, at each of the 64 offsets of the first sample within a word and with the columns starting at words -1, 0 and 1. The live rays run on across column starts, so the row of the first live ray changes from column to column.
- Every ray live, at the 64 offsets.

Result
------

The run was ``make check-fetch-model`` on the RTL of commit e89f5cf, with ``FETCH_DIR`` outside the checkout, in 69 seconds on four cores:

.. code-block:: text

   random: 240 planes, max 6 stalls a column (random125, view (775, 4063, -4, -1), column 0), 0 waits (at most 0 a plane), 0 requests held, at most 131 stalls a plane
   hill-climbed: 964 planes, max 8 stalls a column (climb1001, view (60, 4082, -7, 8), column 24), 0 waits (at most 0 a plane), 0 requests held, at most 213 stalls a plane
   one in 8: 1536 planes, max 8 stalls a column (every8_o0_w-1_p4, view (256, 4032, 0, 0), column 0), 0 waits (at most 0 a plane), 0 requests held, at most 256 stalls a plane
   fetch model: PASS max 8 stalls a column, 0 waits
   fetch model: RTL agrees on 43 patterns, 1376 columns

.. list-table::
   :header-rows: 1

   * - Patterns
     - Planes
     - Most stalls in a column
     - Most stalls in a plane
     - Waits
     - Held requests
   * - random
     - 240
     - 6
     - 131
     - 0
     - 0
   * - hill-climbed
     - 964
     - 8
     - 213
     - 0
     - 0
   * - one in 5
     - 960
     - 4
     - 116
     - 0
     - 0
   * - one in 6
     - 1,152
     - 6
     - 171
     - 0
     - 0
   * - one in 7
     - 1,344
     - 7
     - 212
     - 0
     - 0
   * - one in 8
     - 1,536
     - 8
     - 256
     - 0
     - 0
   * - every ray live
     - 64
     - 1
     - 32
     - 0
     - 0

No column had more than eight stalls and no plane more than 256, which is the 32 + 224 of the plane bound.
Runs by hand with ``--samples 1`` and ``--samples 3``, with half the random planes, climbs of 60 rounds and the columns starting at word 0 only, gave the same maxima and no wait.

The fetch has no slack at this pace.
A word that a step requests in the decide stage enters the response buffer at the edge before that step, in stage 10, takes it.

.. list-table::
   :header-rows: 1

   * - Change
     - Result
   * - every read one cycle late (``--grant-delay 1``)
     - FAIL, 8 stalls a column at most as before, and up to 293 waits a plane (256 in the one-in-eight patterns and 256 with every ray live)
   * - response buffer of three entries (``--buffer 3``)
     - FAIL, up to 140 waits a plane, with requests held back in every family but one in 7 and one in 8
   * - three credits (``--credits 3``)
     - PASS, 8 stalls a column, no wait
   * - request queue of six entries (``--queue 6``)
     - PASS

The fourth credit is therefore a spare, and the response buffer has none.
The request queue stays empty at the four-cycle return, since no request is ever held back.

RTL comparison
--------------

``tests/fetch_model_tb.sv`` runs the RTL of ``step_control``, ``ray_walker``, ``sampler`` and ``slab_fetch`` with the step clock gate, over the plane patterns that the model writes to ``FETCH_DIR``.
The testbench gives each ray its state in stage 2, with full opacity against a stop level of 1023 for a stopped ray, and plays the top's side of both ports as the model does.
It counts stalls, waits and held requests per column by the same rules and prints them, and the model compares them with its own.
The 43 patterns are the worst plane of each family, the first 16 random planes, the final plane of each climb and 16 one-in-N planes at offsets 0, 17, 38 and 63.
Every column agreed, at the four-cycle return (5,723 stalls, no wait) and with every read a cycle late (5,500 stalls, 8,240 waits).

By hand, two copies of ``slab_fetch.sv`` were also run, one with a three-entry response buffer and one with two credits, and each agreed in every column with the model run with ``--buffer 3`` and ``--credits 2``, including their waits and held requests.

``make check-fetch-model-fault`` sees these fail for the expected reason:

- the model with a three-entry response buffer (``holds back``);
- the model with a bound of seven stalls (``one in 8 has 8 stalls a column``);
- the comparison of the RTL's counts with the model of a three-entry buffer (``differ from the RTL``);
- the testbench on a pattern file cut inside its second pattern (``cannot parse pattern 1``). Before the testbench checked every line of a pattern, it ran that pattern on the previous pattern's stop bits and passed;
- the comparison with the RTL's counts cut after 100 lines (``no result for pattern``).

Samples outside the plane
-------------------------

From release 2.1 the model places each ray's samples by exact sums, as the sampler does, and a step with no sample inside the plane fetches nothing (design review S7).
The patterns whose columns start at word -1 put rows at -8 to -1 samples, which fetched word 0 before and now fetch nothing.
``make check-fetch-model`` on the RTL of release 2.1 passed with no stall, wait or held request in any family, and the RTL agreed on all 43 patterns.
The model with the old rule, run against that RTL, differed in 89 columns at the grant delay of two cycles.

Not modelled or not checked
---------------------------

- Arbitration. The model and the testbench grant every read at once, as the plan does within the limit. That rests on the four partitions stepping in lockstep, 16 lines apart. They start each plane together, but a partition with more stopped rays makes more jumps and falls behind by up to 224 cycles, about three and a half columns or 1.7 lines. Two partitions can then read one bank in one cycle, and the loser's read returns a cycle late, which costs a wait. No model of the four partitions, the stream writes or the crossbar was run.
- The plane start, parity wait, pipeline fill and plane handshake, and the planes before and after. Each plane starts from reset.
- Views beyond the limit, among them every view whose column or row vector differs from the normal view.
- The words' data. The testbench answers with the address, and only the model checks which word a step takes.
- The RTL comparison covers 43 of the 6,260 planes.
