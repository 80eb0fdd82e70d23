Run 26: false lock near half a symbol on acquisition
====================================================

A track started near half a symbol off could settle there for good. At the
ports, with every register at its reset value but ``TRACK_ENABLE`` 0xFF and
``DESKEW_CTRL`` 1, the test signal at A 11.5 with noise of one ADC step and
its first symbol 0.5 samples off gave no mark in 9,000 cycles, and the gain
rose to about 1.2 where a locked track settles near 1.02. The same starts
fail now and then at the test level.

Cause
-----

We drew the mean Mueller-Muller output of the model against the start
phase, with the loop held open (``kp_shift`` 15) and adaptation frozen.
Near half a symbol the ternary slicer's decisions also fit the samples once
the gain times the level passes about A 10.5, and the curve then crosses
zero there with the slope of a lock. With the gain and taps of a locked
track the crossing is there at A 10 as well, so a setting load or a stop
that meets a new phase can also end in it.

.. code-block:: text

   offset (sample)   0.30  0.35  0.40  0.45  0.50  0.55  0.60  0.65  0.70
   A 10,   gain 1.0     8     6     4     1     0    -1    -4    -8    -8
   A 11.5, gain 1.0     3    -6    -8    -5     1     7     9     4    -8

Holding the gain at its reset value while the loop settles (candidate a)
left the same starts in false lock, 11 of 24 at A 11.5 and 5 of 24 at A 12
for holds of 512 and 2,048 symbols, so the gain only deepens a state that
the timing detector makes.

Fix
---

On each interleave the nonzero PR4 levels alternate in sign, so a repeated
sign is a decision error. In 256-symbol windows a locked loop broke that
rule 0 to 12 times (the most at A 7.5 to 8.5 while the gain is still low)
and a loop near half a symbol 15 to 46 times. ``rdc_timing_loop`` now
counts breaks in windows of 512 symbols and at the 32nd break of a window
adds ``RATIO >> 1`` to the phase in place of that symbol's kick. It works in
every state of the track, so no start condition (reset, enable, load) needs
a definition, and it has no register field. The model carries the same
logic bit for bit. A lock is the specification's: the phase stays within
0.1 T of its final value, and that value lies within a quarter symbol of
the symbol instants.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - ``acquire.py``, 48 starts a level, A 8.5 to 14, 20,000 samples
     - false locks at A 10 (1), 10.5 (3), 11 (8), 11.5 (17), 12 (20),
       12.5 (21), 13 to 14 (23); exit 1
     - none; slowest lock 5,698 samples at A 8.5, 441 from A 10 up
   * - A 10, 480 starts at 0.45, 0.5 and 0.55 samples off
     - 4 false locks (all at 0.45), slowest lock 1,746
     - none, slowest lock 678
   * - R 1 + 2^-8, 24 starts at A 11.5 and 14
     - 7 and 10 false locks
     - none
   * - 48 starts from a locked track's gain and taps, A 10, 12, 14
     - 1, 13 and 20 false locks
     - none
   * - top bench ``+test=jump +jump_case=acquire``
     - ``the stream never started``, BENCH FAIL
     - 208 beats, 14,994 checks, BENCH PASS
   * - ``model.recovery``, rows within the rule
     - as the specification's table
     - the same result run for run
   * - ``model.recovery``, 0.25 T and 0.45 T
     - 2 slips; 8 slips and a run left near half a symbol
     - 1 slip; 7 slips
   * - front-end unit bench, ``make loop-latency``
     - all six cases; 10 and 11 cycles
     - all six cases (``load`` regenerated, five moves); 10 and 11 cycles

In locked operation the detector did not move the phase: 62 runs of 40,000
samples at A 7 to 14, ``R`` from 1 + 2^-8 to 1.10 with ratio errors and
flutter, and noise up to 1.5 ADC steps, gave moves only in their first 530
samples. The regenerated top cases move the phase once in ``workload``
(track 3, cycle 396) and once in ``valid`` (track 5, cycle 632), three
times on tracks 4 and 5 of ``flutter`` within 700 cycles, and 6 and 8
times on its tracks 6 and 7, which run beyond the ratio's margin and slip
as before.

``rdc_frontend`` alone at the slow corner, balanced build, 6.666 ns with
0.2 ns of uncertainty and a 5% late derate:

.. code-block:: text

   before   cells 8485  registers 495  area  99689.258  worst slack -0.8636 (estimate +0.023)
   after    cells 8543  registers 511  area 100872.398  worst slack -0.9872 (estimate +0.047)
   loop     worst endpoint u_timing_loop.lol_event, from u_gain_slicer's error flops:
            -0.662 before, -0.752 after (both before repair)

The worst path of both builds lies in the equalizer, which did not change.

Review follow-up
----------------

The review of the changed plan (``doc/design_review.rst``, D1 to D9) asked
for the ratios between the two that had been run and for the detector's
behaviour on a locked track that meets a dropout.

At ``R`` 1.0625 one start of 24 at A 8.5 took 8,043 samples to lock, over
the 8,000 first stated. Runs of 48 starts at A 8.5 and 9, at 1.0625 and
1.10, gave 6,785, 5,381, 7,811 and 2,678. Every slow start is one at a low
level, whose lock waits for the gain. The interface now states 10,000
samples, and ``acquire.py`` checks that bound by default.

``tests/cases/frontend/dropout.py`` locks a track at the test level, drops
its amplitude for 600 samples and compares the alignment of the decisions
with the bits sent before and after, with the detector as built and with
its limit out of reach:

.. code-block:: text

   dropout of 600 samples from sample 4000, 6 seeds each
   gain  detector  runs with a move  slips
   0.50  on                       1      4
   0.50  off                      0      4
   0.60  on                       0      5
   0.60  off                      0      5
   0.80  on                       0      0
   0.80  off                      0      0
   1.00  on                       0      0
   1.00  off                      0      0

A dropout to 0.6 of the amplitude or below slips most runs with or without
the detector, and the one move did not change its run's outcome. Bursts of
isolated sign errors on a locked track were not run.

``tests/cases/frontend/breaks.py`` counts the breaks in the detector's own
512-symbol windows that end after the first 5,000 samples, on 24 runs at
each level, locked with the detector as built and held near half a symbol
with its limit out of reach:

.. code-block:: text

     A     loop     runs  windows  least  median  most
     8.5  locked     24      672      0       0     4
    10.0  locked     24      672      0       0     1
    10.5  hung        5      140     49      64    86
    11.5  hung       24      672     49      64    86
    14.0  locked     24      672      0       0     1
    14.0  hung       24      672     49      64    85

(all nine levels in the script's output; at A 8.5 to 10 no run stayed
near half a symbol). The limit of 32 lies between the two.

Not checked
-----------

- The lock time at ``R`` 1 + 2^-8, where the phase error of 0.03 T crosses
  the 0.1 T bound now and then to the end of a run, so no time is stated.
- Noise above one ADC step during acquisition, signals other than the test
  signal, and starts after a stop or a setting load at the ports (the
  model covers loads).
- Bursts of isolated errors at lock (review D1).
- Layout and sign-off are in runs/28.
