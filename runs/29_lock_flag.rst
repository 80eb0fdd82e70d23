Run 29: lock flag of the hang-up detector, release 2.1
======================================================

Release 2.0's hang-up detector moved the phase of a locked track. Its
break count rose with any decision error, and a stretch of isolated errors
reached the limit of 32 in a window about as often as a hung loop does. The
move then took a loop at 0.07 T to 0.57 T, past the half-symbol point, and
about half the moved tracks settled one symbol away and stayed one bit off
the other tracks. This run adds a lock flag to the detector, lays both
levels out again and signs them off.

Cause
-----

``tests/cases/frontend/impulses.py`` runs the locked test signal at A 10
through 1,000 samples of errors from sample 5,000 to 5,500, with the
detector as built and with its move out of reach, 30 runs a case:

.. list-table::
   :header-rows: 1

   * - stretch
     - release 2.0: slips (moves after lock)
     - without the move
   * - +-14 steps on every tenth sample
     - 12 (25)
     - 0
   * - +-20 steps on every tenth sample
     - 25 (62)
     - 0
   * - full scale on every twelfth sample
     - 24 (88)
     - 0
   * - 120 samples of uniform full-scale noise
     - 14 (27)
     - 6

In the detector's own windows such a stretch gives 30 to 60 breaks, and a
hung loop 49 or more, so no limit on one window's count can tell them
apart. A hung loop never has a quiet window, however, while a locked loop
has one in every window outside such a stretch (at most 4 breaks after the
first 5,000 samples, ``breaks.py``).

The same scripts showed that ``dropout.py`` and ``breaks.py`` of release
2.0 set the limit out of reach for one job and left it so for the jobs that
the same pool worker ran after it. Release 2.0's dropout table therefore
mixed both builds. Each job now sets the limit itself. Rerun on the mended
model, the dropout table has no move and the same slips with and without
the detector, and the break counts are unchanged.

Mend
----

A lock flag in ``rdc_timing_loop``, 0 after reset, is set by a window that
ends with fewer than 16 breaks and at least 128 nonzero decisions, and
cleared by eight windows in a row that each reach 32 breaks. The move acts
only while the flag is 0. The first version counted no nonzero decisions
and cleared the flag after four windows. A review of that plan
(``doc/design_review.rst``, F1 to F5) showed that valid samples without
signal then set the flag ahead of a hung acquisition, which then took 2,300
to 2,500 samples to settle, and that stretches over about 2,300 samples
cleared it and moved locked tracks. The review also found that the
interface's settling rule failed a few starts at A 10 by a phase excursion
of a few symbols long after lock, with or without the flag, so the rule now
takes the phase as a mean over 16 symbols.

The flag, its run counter, the full flag and the nonzero count add 13
flops a track. There is no register field, and the move still goes into the
adder input that carries the kick, so the loop latency is unchanged.

Model results
-------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``impulses.py``, 1,000 and 3,000 samples (``--length 3000``)
     - no move after lock; slips 0, 0, 0 and 6 (7 at 3,000), as without
       the move
   * - ``relock.py``, a locked track jumped 0.45 to 0.55 T, A 10 to 14
     - every run left half a symbol within 4,764 samples; with the flag
       made sticky 12 of 12 runs stay hung (the check's bad case)
   * - ``acquire.py``, 48 starts a level, A 8.5 to 14, R 1.03125, 1.0625,
       1.10
     - every start settled; slowest 6,794 samples (A 8.5, R 1.0625), 448
       from A 10 up
   * - ``acquire.py --seeds 4``, A 10 to 14 at each ratio
     - 1,728 starts a ratio, slowest 928 samples
   * - ``acquire.py --gap 600``, A 10 to 14, starts near half a symbol
     - slowest 498 samples after the signal; 4,505 with the nonzero count
       out of reach
   * - ``flag_time.py``, 240 acquisitions
     - flag set at most 852 samples after settling, never cleared
   * - ``model.recovery`` at A 8.5 and 14, jumps +-0.2 T, gains 0.9 and
       1.1, R 1 + 2^-8, 1.03125 and 1.10, 96 runs
     - no wrong decision from 500 samples after the jump
   * - front-end unit bench, ``make loop-latency``
     - all six cases pass, vectors unchanged from the first version but
       for ``load``; 10 and 11 cycles

Top bench
---------

The new case ``impulses`` (``tests/cases/bench/gen.py``) sends the
stretch of +-14 steps on every tenth of 1,000 samples after the mark, at
``R`` 1.0625, with a recovery window over it and the 600 samples after it.
Tracks 4 to 7 first acquire at A 11.5 from starts near half a symbol. On
release 2.0's RTL it fails:

.. code-block:: text

   ERROR 41726.0 ns: beat 372, track 3: byte 0x37, model 0x33 at bit 5514
   ERROR 92760.8 ns: track 0: only 0 decisions after its recovery window reached the stream
   62744 checks, 4 errors
   BENCH FAIL

On the mended RTL both sign-off bench lists pass, the partition's with
``impulses`` added and the top's with ``impulses`` in place of
``acquire``. Every other case file came out the same from the mended
model, except ``flutter``'s expected bits and live values of tracks 6 and
7, which run beyond the ratio's margin.

Layout
------

The partition's RTL change, laid out by release 2.0's flow, missed the
top's clock insertion and then its drop, so the flow took five changes,
each from a failing figure (the commits give the runs):

.. list-table::
   :header-rows: 1

   * - change
     - cause
     - before
     - after
   * - port buffers move to their pins before the placement's repair
     - a ``buf_1`` beside ``adc_valid[1]`` drove 0.28 pF until timing repair
     - partition's first placement -0.458 ns
     - +0.191 ns
   * - partition pins kept at release 2.0's places
     - 285 of 296 pins moved, up to 363 um, and the top followed
     - top HPWL 1.91 mm, placed WNS -0.16 ns
     - 1.78 mm
   * - partition tree with its own spans; feeding flops delayed where no
       SRAM tap is early enough; SRAM aims 0.72 / 0.32 ns (partition) and
       1.0 / 0.47 ns (top)
     - a 160 um limit gave 27 levels and 2.0 to 2.5 ns; the top balances
       its flops against the partitions'
     - flow check, top insertion 5.159 to 5.292 ns
     - 4.697 to 4.966 ns; partition 1.58 to 1.95 ns
   * - a TopMetal2 strap over each 4 um VSS strap of the top
     - the channel of the north row's east SRAM pair reached VSS through
       the Metal5 mesh alone
     - sign-off drop VSS 1.1567%
     - 0.729%
   * - setup repaired in the signed-off modes, 0.35 ns margin, in the
       ECO's hold round
     - the views read ``u_pair3/scan_out[1]`` in shift 0.28 ns early
     - flat shift -0.154 ns
     - +0.392 ns

Two tries were dropped: a partial placement blockage at 50% in the east
channel, which the placer kept empty and global routing then overflowed
below the SRAM row (21,027 tracks), and a setup margin of 0.35 ns in the
timing ECO, whose constraints time scan paths at the functional clock and
found nothing to repair. The final DEFs of this build:

.. code-block:: text

   c3fde6e7b54c1f0fa31612fbf20774af  rdc_pair/final.def
   ae2a4f490ceee2bf0e5053aacf991b4d  annecy_rdc_modes/final.def
   9801c265379f7809db84c66fd3ce58a3  annecy_rdc_buses/final.def

Sign-off
--------

Partition, ``signoff run signoff/rdc_pair.toml --record -j 8``:

.. code-block:: text

   SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   setup/func/slow_1p08V_125C 0.30075 ns, .u_settings.step[1] to .u_coef_sram.men_pin
   output_setup/shift/slow_1p08V_125C 0.083092 ns, .u_predictor.acc2[7] to scan_out[0]
   hold/func/fast_1p32V_m40C 0.086396 ns, mem_wdata[40] to mem_wdata_q[40]
   lines 97.361 % (701 of 720), branches 95.918 % (235 of 245)
   mutants all 28 of 30, control 20 of 20
   drop/VDD 0.22625 % (at most 0.48), drop/VSS 0.18108 %; power 65.66 mW

Top, ``signoff run signoff/annecy_rdc_buses.toml --record -j 8``, with each
partition counted at the 65.66 mW of its own run:

.. code-block:: text

   SIGNOFF PASS annecy_rdc-buses: 31 passed; not applicable: rebuilt, faults, record
   setup/func/slow_1p08V_125C 0.39123 ns, u_stream.g_track[7].u_deskew.u_sram.bist_pattern_pin[3] to u_macro/A_BIST_DIN[30]
   setup/shift/slow_1p08V_125C 0.6661 ns, u_pair3/scan_out[1] to u_stream.g_track[7].u_deskew.held[2]/SCD
   hold/func/fast_1p32V_m40C 0.032856 ns, reg_wdata[25] to u_regfile.port_wdata[25]
   lines 97.877 % (1429 of 1460), branches 97.104 % (503 of 518)
   mutants all 26 of 30, control 17 of 20
   drop/VDD 1.0047 % (at most 1.12), drop/VSS 0.729 %; power 297.1 mW
   frozen 18 of 18; goals: 0 cells added, removed, resized or moved, 2 nets rerouted

The top's survivors are the five that the specification explains, the
best-state search's one, and one new in the lock flag (track 6's nonzero
count, bit 0 stuck at 0), for which the front end's unit case ``impulses``
was written. An earlier top run on the layout before the last change
passed the same way with shift setup +0.120 ns; the one before the grid
change failed only the drop, VSS 1.1567%.

Checks after sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 2.0 (run 28)
     - release 2.1
   * - flat setup, slow and fast (ns)
     - +0.344, +2.169
     - +0.301, +1.901 (shift slow +0.392)
   * - flat hold, slow and fast (ns)
     - +0.114, +0.026
     - +0.244, +0.033
   * - sample clock insertion and skew, slow (ns)
     - 4.982, 0.379
     - 5.092, 0.575
   * - insertion and skew, fast (ns)
     - 2.140, 0.143
     - 2.144, 0.250
   * - shift stagger, slow and fast (ns)
     - 2.642, 2.810
     - 2.293, 2.697
   * - hold cells, top
     - 45 cells, 628 um2, 0.16%
     - 263 cells, 4,033 um2, 1.02%
   * - hold share, partition and whole design
     - 0.21%, 0.21%
     - 0.16%, 0.25%
   * - scan chains
     - 1,208 to 1,237 flops
     - 1,214 to 1,242 flops, spread 2.3%
   * - shift drop, partition
     - 0.172%
     - 0.132%
   * - shift drop at the top's taps, VDD / VSS
     - 0.906% / 0.896%, 249.9 mW
     - 0.809% / 0.695%, 247.4 mW
   * - current density
     - 2 VDD Metal1 segments at 1.016 mA/um (open)
     - within limits; worst 0.959 mA/um on Metal1, 3.777 mA/um on TopMetal2

``make own-checks``, ``make sim-checks`` (loop latency 10 and 11 cycles,
scan shift at both levels, BIST of all 24 SRAMs on the final netlists, the
X check on RTL and netlists, equivalence of both levels and of the top
with ``test_mode`` free), ``make unit-benches``, ``make ir-shift``, ``make
test-windows``, ``make bus-checks`` and ``make handoff`` passed, and
``make sim-bad-cases``, ``make own-bad-cases`` and ``make
handoff-bad-cases`` saw every bad case fail as it must. The flow
checks pass on both levels with no open item: the partition's first
placement reads +0.191 ns and the top's -0.235 ns against the bound of
-0.33 ns, and the top's routed stage before the ECO's hold round reads
+0.049 ns of hold. The hold cells rose at the top, where the new partition
views and tree put the partitions' flops later against the top's, within
the 2% bar. The flat insertion of 5.092 ns lies 8 ps under its 5.1 ns
limit, at a partition flop that the SRAM taps delayed.

``make handoff`` wrote 26 files from commit 2ab6bac. The top's LEF holds
254 pins in a 3332.64 x 2087.82 um outline, and its Liberty views keep 888
port arcs, within 2.16 ps of the timer in checks and earliest delays and
10.38 ps in the latest delays at the slow corner.

``.ci/run`` on a clean clone of commit cb1455f, with an empty HOME, passed
5 of 5 (benches, coverage and mutants 801 s, the layout flow and its checks
732 s, netlist simulations and unit benches 174 s, equivalence 101 s) and
rebuilt the final DEFs above byte for byte.

Not checked
-----------

- ``signoff run --release`` on the top, and a whole ``make signoff`` on a
  clean checkout; the figures come from the steps run one by one in this
  build.
- Stretches of errors during acquisition, before the flag is first set,
  which the detector may still answer with a move (review F3).
- Noise above one ADC step with the lock flag, and starts after a stop or
  a setting load at the ports.
