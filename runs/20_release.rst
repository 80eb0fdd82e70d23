20: release 1.0
===============

Release 1.0 is the layouts of run 14, rebuilt from a clean checkout and
signed off again. A clean clone of commit 3745ede with an empty build folder
ran ``make signoff`` once, with eight threads: both levels to GDS, the top's
ECO, a whole sign-off run of each level with ``--record``, then the
project's own checks, the netlist simulations and the shift workload's
drop. The rebuilt layouts equal those of run 14 (commit 7628de0) byte for
byte, in both levels' synthesized netlists and final DEFs (MD5 compared),
and sign-off's figures repeat run 14's to the last digit.

The outline of run 16 was carried to sign-off from a second clean checkout
(commit 638dfdd) while this run went on. Its partition missed setup by
0.109 ns on one path, so it was not kept (runs/16), and commit fb1d551
returned the flow's scripts to those of this run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - outcome
   * - both levels to GDS, views, top ECO
     - 674
     - done
   * - partition, whole sign-off with record
     - 2,924
     - ``SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen,
       rebuilt, levels, goals, faults, record``
   * - top, whole sign-off with record
     - 3,590
     - ``SIGNOFF PASS annecy_rdc: 30 passed; not applicable: frozen,
       rebuilt, faults, record``
   * - own checks
     - 784
     - every check passes but the hold-cell share (top 2.44%)
   * - netlist simulations and equivalence
     - 478
     - loop latency, scan shift of both levels, memory BIST, equivalence:
       all pass
   * - shift workload's drop
     - 381
     - partition 0.139%, top 0.670%: both pass
   * - in all
     - 8,831 (2 h 27 min)
     - the target ends with an error, from the hold-cell share

The runs shared the machine with other work, so the times are upper bounds.
The largest process held 5.4 GB.

Later commits than 3745ede put the four-state run on the final netlists
into ``sim-checks``. On those commits the target also ends with that step
failed, with ``scan_out`` bits unknown after reset (review case V2), which
release 1.1's ECO mends.

Sign-off figures
----------------

.. code-block:: text

   rdc_pair   setup_slack_ns=0.41494 hold_slack_ns=0.098555 power_mw=63.068
              synth_cells=47448 die_area_um2=1.2398e+06 cell_area_um2=7.6589e+05
   annecy_rdc setup_slack_ns=0.24035 hold_slack_ns=0.085597 power_mw=287.01
              synth_cells=15667 die_area_um2=6.958e+06 cell_area_um2=3.9386e+05

The top's new goal (``die_area_um2`` at most 7,000,000) passed, and both
levels' static drop passed the lock's new limits (0.25% against 0.48% and
0.86% against 1.12%).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - fast
     - outcome
   * - flat setup, worst over modes
     - +0.123 ns (shift)
     - +1.912 ns (shift)
     - pass
   * - flat hold, worst over modes
     - +0.284 ns
     - +0.086 ns (func, bist)
     - pass
   * - switch of ``scan_en`` in capture clocking (setup / hold)
     - +7.069 / +0.598 ns
     - +11.499 / +0.220 ns
     - pass
   * - switch of ``scan_en`` after a staggered shift (setup / hold),
       commit fb1d551's checks on the same layouts
     - +16.533 / +3.094 ns
     - +18.467 / +4.166 ns
     - pass
   * - sample clock insertion and skew
     - 4.460 / 0.516 ns
     - 1.945 / 0.252 ns
     - pass
   * - shift stagger
     - 2.572 ns
     - 2.759 ns
     - pass
   * - hold cells' share
     - top 2.442%, partition 0.201%, whole design 0.457%
     -
     - fail (top), listed in ``signoff/pending``
   * - scan chains
     - 20 chains, spread 2.4%, no mixed tail
     -
     - pass
   * - scan shift through every chain
     - partition 5 chains of 1,004; top 20 of 1,158 to 1,187
     -
     - pass
   * - memory BIST on the final netlists
     - 24 of 24 SRAMs pass; with an aliased address in the single-port
       model, 8 of 24 pass and the run fails as it must (44 s)
     -
     - pass
   * - four-state run after reset on the final netlists (``make
       netlist-xcheck``, commit bc93ff0, same netlists)
     - ``reg_ack``, ``m_axis_tvalid`` and register reads known; ``scan_out``
       bits 3, 8, 13 and 15 stay X and bit 19 until about 310 ns
     -
     - fail, listed
   * - static drop in 50 MHz shift with random fill
     - partition 0.139% (51.0 mW), top 0.670% (244.1 mW)
     -
     - pass

Release runs
------------

``signoff run --release`` then ran on each level from the same build
folder, on commit fb1d551, whose design, bench, constraints and flow
scripts equal those of 3745ede but for the bench's new ``jump`` run and the
front end's limit case (review cases V1 and C1). A release run takes every
check, counts mutants by the design's own bench alone, fails on any open
item and compares its figures with ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rdc_pair: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS annecy_rdc: 31 passed; not applicable: frozen, rebuilt, faults

The partition's took 1,536 s and the top's 1,452 s. Both records agreed
with ``runs/signoff.csv`` (16 of 16 figures each). The release runs do not
read the project's own rows of ``signoff/pending``, so the misses listed
there (utilization, the strips' keep-outs and the top's hold-cell share)
stand beside these verdicts.

Hand-off
--------

``make handoff`` on the release runs' outputs wrote both levels' views in
42 s and its manifest. The top's LEF matched the DEF (3332.64 x 2087.82 um,
254 pins), and each Liberty view's 968 port arcs agreed with the timer on
the database within 2.22 ps in checks and earliest delays and 10.11 ps in
latest delays at the slow corner (0.55 and 4.13 ps typical, 0.71 and
2.52 ps fast). ``make handoff-bad-cases`` failed each of its seven damaged
views, as it must. The drop maps and the test windows were drawn again from
this run and equal the committed ones.

What was not run
----------------

- The kit's recommended DRC rules, which sign-off's deck leaves out (review
  case C39).
- The stricter antenna deck that ``signoff help closing`` gives for the
  top's GDS.
