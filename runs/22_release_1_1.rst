Run 22: release 1.1
===================

Release 1.1 is release 1.0 with the scan output ECO on its top (run 21).
We ran one ``make signoff NUM_CORES=8`` on a clean checkout of commit
4e63d8d with an empty build folder. It rebuilt both levels, the top's timing
ECO and the scan output ECO, ran whole sign-off with ``--record`` on the
partition, on release 1.0's top and on the ECO, and then the project's own
checks. The final DEFs of both levels equal release 1.0's byte for byte
(run 21 gives the MD5 sums), and sign-off's figures for them repeat run 20's.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - outcome
   * - both levels to GDS, views, timing ECO, scan output ECO
     - 672
     - done
   * - partition, whole sign-off with record
     - 2,960
     - ``SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen,
       rebuilt, levels, goals, faults, record``
   * - release 1.0's top, whole sign-off with record
     - 3,246
     - ``SIGNOFF PASS annecy_rdc: 30 passed; not applicable: frozen,
       rebuilt, faults, record``
   * - scan output ECO, whole sign-off with record
     - 3,152
     - ``SIGNOFF PASS annecy_rdc-scan_out: 31 passed; not applicable:
       rebuilt, faults, record``
   * - own checks on the ECO's layout
     - 1,242
     - every check passes but the hold-cell share (top 2.439%)
   * - test windows at the pins
     - 3
     - written to ``doc/test_windows.inc``
   * - netlist simulations and equivalence
     - 375
     - loop latency, scan shift of both levels (20 chains at the top),
       memory BIST (24 of 24), the four-state run on the RTL and on the
       final netlists, equivalence of the partition and of the top both
       ways: all pass
   * - shift workload's drop
     - 510
     - partition 0.139%, top 0.670%: both pass
   * - in all
     - 12,160 (3 h 23 min)
     - the target ends with an error, from the hold-cell share alone

Eight threads each, with other work on the machine part of the time.

Release runs
------------

``signoff run signoff/annecy_rdc_scan_out.toml --release`` on the same build
and commit 4b297a5, which adds only the record and documents to 4e63d8d: ``SIGNOFF PASS annecy_rdc-scan_out: 32 passed;
not applicable: rebuilt, faults`` in 1,632 s, with ``record`` passing 16
of 16 figures against ``runs/signoff.csv``. The partition and release
1.0's top keep the release runs of run 20, since their layouts and sources
are unchanged.

``make handoff`` wrote the views from the ECO's database and the whole
sign-off runs above in 55 s. The top's LEF matched its DEF, and its Liberty
views matched the timer on 888 port arcs at each corner, within 2.2 ps in
checks and earliest delays and 10.1 ps in the latest clock-to-output
delays (slow). Release 1.0 had 968 arcs; the 80 of the scan outputs are gone,
since ``scan_out`` is a constant in the functional mode. The manifest
lists 26 files. ``make handoff-bad-cases`` failed all eight cases, the
sign-off report of another layout included.

Own checks
----------

.. code-block:: text

   FIGURE flat_setup_shift_slow_ns 0.123      FIGURE flat_hold_func_fast_ns 0.086
   FIGURE flat_setup_switch_shift_slow_ns 16.530   FIGURE flat_hold_switch_shift_slow_ns 3.096
   FIGURE flat_clock_insertion_slow_ns 4.460  FIGURE flat_clock_skew_slow_ns 0.516
   FIGURE flat_stagger_slow_ns 2.572          FIGURE flat_stagger_fast_ns 2.759
   FIGURE hold_share_annecy_rdc_pct 2.439     HOLD SHARE FAIL: 1 misses
   SCAN CHAINS PASS
   scan_shift annecy_rdc: PASS                BIST PASS
   xcheck: PASS (RTL)                         xcheck: PASS (final netlists)
   equivalence of the top, test_mode at 0 and test_mode free: both proved
   ir_shift annecy_rdc: PASS (0.670% against 1.12%)

Against run 20, the ECO moved the flat switch of ``scan_en`` by up to 3 ps
(hold +0.601 ns slow in capture clocking, against +0.598 ns), the shift
window's reference arrival by 1 ps (4.039 ns slow), and the top's hold-cell
share from 2.442% to 2.439%, since the top's cell area grew by 354 um2 and
its hold cells did not change. Every other figure of run 20 repeated.

The bad cases were run after the target, not in it: ``make
own-bad-cases`` in the release build (13 cases, the enable of the first
scan output gate moved to ``scan_en`` among them) and ``make
sim-bad-cases`` in the working build on the same ECO netlist (10 cases,
release 1.0's netlist and a partition's ``test_mode`` pin tied low among
them). Every case failed, as it must. ``make ir-shift-bad-case`` was not
run again. No simulation reads ``scan_out`` in capture.
