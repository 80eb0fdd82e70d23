Run 27: detector readout from the best state
============================================

The detector read each decision from state 0's survivor at a fixed depth.
On a run of ones on one interleave the PR4 output of that interleave is 0,
so the path with zeros there differs from the true path only at the run's
start, at a cost of about 62 metric units, while the true path needs about
64 to turn into state 0. State 0's register then holds the inverted run, and
a run longer than the register puts it out before the run ends. The
model's noise-free check had passed on 1,600 random bits, which hold no such
run. The default ``SYNC_MARK`` itself holds ten ones in a row, so a track can
also miss its mark.

Fix
---

The decision now comes from the state with the smallest path metric. The
search over the 16 modulo metrics takes two symbol stages beside the ACS,
and the survivors' oldest column waits two symbols in step with it, so the
best state of an edge selects from that edge's survivors. The survivors are
30 bits deep instead of 32, and the latency stays 38 symbols, so the fill
counter, the stream and the interface are unchanged. The ACS still takes
one cycle.

Runs
----

The model's noise-free check now includes runs of L = 13 to 33 ones on one
interleave (``python3 model/detector.py``), and the detector case generator
refuses a noise-free case whose decisions differ from the bits sent.

.. list-table::
   :header-rows: 1

   * - check
     - state 0 at depth 32
     - best state at depth 30
   * - model, noise-free streams with long runs
     - 3,453 wrong decisions; L = 17 to 33 wrong in 20 of 20 streams
     - none
   * - detector unit bench, case ``long_runs`` (vectors of the new model)
     - 342 mismatches
     - none, and the other five cases unchanged
   * - top bench, ``+test=jump +jump_case=long_runs`` (A = 10, no noise,
       six runs of L = 14 to 33 after the mark)
     - 14 errors, 4 to 29 wrong decisions a track
     - 24,498 checks, no error, 2,720 decisions a track compared with the
       bits sent

On the earlier random streams the new readout gives the earlier error rates
at every point of the specification's table but one (plain PR4 at 14 dB,
about 3 errors more in 478,784). The table in the specification was run
again on the new streams.

Trial synthesis of ``rdc_detector`` alone at the slow corner (6.666 ns,
0.2 ns of uncertainty, 5% derate, before repair) gave 10,836 cells and
1,124 flops against 9,846 and 1,015, with the search's first stage at
-0.35 ns, the ACS loop at -0.01 ns and the survivor exchange at -0.23 ns in
the synthesis estimate, since the path metric registers now also feed the
search. Its constraints were written for the trial and are not kept. The
partition laid out with this change alone routed without violation and
with +0.39 ns of setup in the flow's final report, against +0.45 ns before.
