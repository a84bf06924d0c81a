Slab fetch change of release 2.0
================================

Release 1.3 stalled a partition for one cycle at every jump of a slab window, because the second word of a jump had no cycle to spare.
A strip with many stopped rays stalls more than its neighbours, so the partitions drifted apart, met on each other's banks and lost arbitrations, and each late word cost a wait (design review R2, run drift-1).
Release 2.0 removes the stall at its cause (specification, "Throughput", subsection "Partitions in step").

Reading before the RTL
----------------------

The first form of the change had one cycle of slack, from a bypass of the response register into the consume stage, and pushed both requests of a jump in one cycle.
It was written into the plan (commit 244bc34) and read by three readers who had no part in it and got only the requirements, the plan and a page with the change and its claims.
Each worked cases by hand and with a small cycle model of one port or one strip of their own.

- Two readers found the same serious fault (S1): the late second word of a row-63 jump meets the next column of the partition below on one bank, and when it loses the round-robin it is two cycles late, so the partition waits and leaves lockstep.
- One reader's case of two two-word jumps at a column change (S2) cannot occur within the limit, because row 63's window lies 15 or 16 words past row 0's, and the plan now states that edge argument.
- The other findings (S3 to S7) gave budgets for the new paths, the register that keeps a stalled step from pushing twice, corrected text, and one open fault older than the change.

The plan then moved the decide stage one stage earlier, which with the bypass gives two cycles of slack, one for the port and one for a lost arbitration (commit b458723).
The table of findings is in the design review, section "Reading of the slab fetch change".

First runs of the RTL
---------------------

The RTL followed the revised plan (commit 1bf46b8).
The first sign-off bench run at both levels failed in ``+test=views``, whose volumes beyond the view limit jump on every step:

.. code-block:: text

   fail run/test=views: BENCH FAIL, after: ERROR at 2000000.0 ns: watchdog, test views did not finish
   STUCK ...u_compositor_0.u_slab_fetch ds=1 cs=0
    p0 qc=10 cred=4 res=4 bc=4 pops=2 pushed=0 pl=1 ph=1

The eight steps from the decide to the consume stage can hold 16 words, and the ten-entry queue and the four-entry buffer held 14.
With both full, the decide stage could not push, the consume step could not advance past it, and nothing freed a buffer entry (S8).
The queue has twelve entries since, and every run of both benches passes, with planes of 2,082 cycles.

The partition's first sign-off then failed its register comparison of the final netlist with the RTL: synthesis had mapped the twelve-entry queue as a memory split in three, whose 108 registers a port it could not pair with the RTL's (54 differ, 36 unmatched).
The queue is a packed array since (commit fa834b3).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 2.0
   * - ``FIGURE plane_cycles``, sign-off bench runs
     - 2,114
     - 2,082
   * - drift run, longest plane
     - 2,348 (bound 2,340)
     - 2,082 (bound 2,084)
   * - drift run, conflict cycles, lost reads, waits
     - 146, 173, 7/53/86/0
     - 0, 0, 0/0/0/0
   * - drift run, longest slab read at the partitions' ports
     - 6 cycles
     - 4 cycles
   * - fetch model against the RTL, 43 patterns
     - agrees, reads on time and one cycle late
     - agrees, reads on time, one and two cycles late

Not checked here: the read-path model's search and its agreement with the RTL on the worst patterns are in the run record "Slab read path model".
The wrapped-position fault S7 is left open.
