Runs
====

Each run that decided something has a record beside this table. Slack is at
the slow corner with 5% derates and 0.2 ns of setup uncertainty, on the
6.666 ns sample clock. Before the clock tree, clocks are ideal and wires are
estimated from placement, and hold, routing overflow and DRC have no figure
yet.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - `01 <01_pair_synthesis.rst>`_
     - ``rdc_pair``
     - synthesis
     - +0.03 (estimate)
     - 0
     -
     -
     -
     - 47,241 cells, 639,845 um2 and 4 SRAMs
   * - `02 <02_pair_placement.rst>`_
     - ``rdc_pair``
     - detailed placement
     - -0.33
     - -9.53
     -
     -
     -
     - 2544.00 x 487.62 um, 79.2% utilization
   * - `03 <03_top_placement.rst>`_
     - ``annecy_rdc``
     - detailed placement, on the partition's placed abstract
     - -2.68
     - -294.83
     -
     -
     -
     - 3332.64 x 2087.82 um (6.958 mm2), 36.1% utilization
   * - `04 <04_floorplan_check.rst>`_
     - both
     - floorplan check
     -
     -
     -
     -
     -
     - fails on utilization at both levels, and on eight counts of its bad
       case
   * - `05 <05_scan_enable_budget.rst>`_
     - ``rdc_pair``
     - detailed placement, scan enable budget
     - -0.03
     - -0.03
     -
     -
     -
     - 78.3% utilization
   * - `06 <06_pair_clock_tree.rst>`_
     - ``rdc_pair``
     - clock tree, SRAM taps
     - +0.36
     - 0
     - +0.10
     -
     -
     - SRAM advance 0.90 / 0.38 ns
   * - `07 <07_pair_route.rst>`_
     - ``rdc_pair``
     - GDS and views
     - +0.47
     - 0
     - +0.09
     - none
     - 0
     - 80.9% utilization
   * - `08 <08_top_clock_tree.rst>`_
     - ``annecy_rdc``
     - clock tree; global routing overflows
     - -0.56
     -
     - +0.10
     - 1,678 nets over 234 tracks
     -
     - 36.0% utilization, insertion 5.01 ns
   * - `09 <09_flow_checks.rst>`_
     - both
     - CI run of the flow and its checks
     -
     -
     -
     -
     -
     - 602 s on 8 cores
   * - `10 <10_pair_signoff.rst>`_
     - ``rdc_pair``
     - whole sign-off of run 07's first layout
     - +0.35
     -
     - +0.04
     -
     - 0
     - 25 of 29 checks pass
   * - `11 <11_top_column.rst>`_
     - both
     - GDS at both levels, top column upright
     - +0.352 (top), +0.488 (partition)
     - 0
     - +0.111 (top), +0.099 (partition)
     - none over raw capacity
     - 0
     - top 15,645 cells, 35.9% utilization
   * - `12 <12_first_signoff.rst>`_
     - both
     - whole sign-off of run 11's layouts
     - -0.030 (top, func), +0.207 (partition)
     - -0.03 (top, func)
     - -2.54 (top, shift); +0.096 (partition)
     -
     - top 264 (NW.b1, mended), partition 0
     - top 24 of 31 checks pass, then 26 of 31 with DRC clean; partition
       SIGNOFF PASS
   * - `13 <13_top_test_modes.rst>`_
     - both
     - clock root at the root, tails by domain, test-mode constraints, ECO
       stage; whole sign-off of both levels
     - +0.415 (partition); top met in every mode
     - 0
     - +0.099 (partition); top met in every mode
     -
     - 0
     - partition SIGNOFF PASS; top in runs/13

   * - `14 <14_top_placement.rst>`_
     - both
     - top placed at density 0.80, status read decoded at take, clock lead
       1.7 ns; whole sign-off of both levels
     - -0.16 placed (was -4.94); +0.572 after the ECO (flow)
     - -0.16 placed
     - +0.114 (flow)
     - 12,957 tracks over the adjusted capacity, none over the raw
     - 0
     - 20 logic cells in the strips (was 34); both levels SIGNOFF PASS, top
       setup +0.240, hold +0.086
   * - `15 <15_logic_area.rst>`_
     - ``rdc_pair``
     - logic area trial to detailed placement, not carried
     - -0.07 placed
     - -0.37 placed
     -
     -
     -
     - 75.5% placed utilization (was 78.3%), 4,848 flops (was 5,020)
   * - `16 <16_die_overhead.rst>`_
     - both
     - north buses over the core, narrower strips, rows in the gap for the
       outer slices, top density 0.70; partition's whole sign-off missed
       setup by 0.109 ns on one path; not kept
     - partition -0.30 placed, +0.02 routed; top 0.00 placed, +0.614 after
       global routing
     - partition -1.15 placed; top 0.00 placed
     - +0.108 (top, global routing)
     - 16,360 tracks over the adjusted capacity, none over the raw
     - 0 at both levels
     - 6.954 mm2; partition 75.0% placed (was 78.3%), 76.7% routed; no
       logic in the strips (was 20)
   * - `17 <17_top_hold_cells.rst>`_
     - ``annecy_rdc``
     - hold cells by class on the signed-off top; clock tree trial
     -
     -
     - crossings -0.097 without their cells (capture, fast)
     -
     -
     - 682 of 810 hold cells serve the clk_reg and clk_sample crossings;
       the trial cut the test modes' need but raised the flow's repair to
       1,724 cells, so it is not carried
   * - `18 <18_top_channels.rst>`_
     - ``annecy_rdc``
     - global routing of the top, what crosses the SRAM channels
     - -0.22 after repair (wider channels)
     -
     -
     - 12,957 (run 14) and 10,254 (wider channels) tracks over the adjusted
       capacity, none over the raw
     -
     - 530 mm of vertical wire asked of 420 mm of adjusted tracks beside the
       south row; not carried
   * - `19 <19_one_track.rst>`_
     - ``rdc_pair``
     - synthesis with ``TRACKS_PER_PAIR`` = 1
     - +0.03 (estimate)
     - 0
     -
     -
     -
     - 23,413 cells, 322,297 um2 and 2 SRAMs; the parameter stays 2
   * - `20 <20_release.rst>`_
     - both
     - release 1.0: clean checkout to GDS, whole sign-off with record, own
       checks, release runs
     - partition +0.415, top +0.240
     - 0
     - partition +0.099, top +0.086
     - 12,957 tracks over the adjusted capacity, none over the raw
     - 0
     - layouts equal to run 14's byte for byte; both levels SIGNOFF PASS
   * - `21 <21_scan_out_eco.rst>`_
     - ``annecy_rdc``
     - scan output ECO on release 1.0's routed top: five forms, the last
       kept
     - +0.240
     - 0
     - +0.086
     - as release 1.0
     - 0
     - 43 cells added, none moved, 68 nets rerouted; cell area 394,213 um2
   * - `22 <22_release_1_1.rst>`_
     - both
     - release 1.1: clean checkout to GDS with both ECOs, whole sign-off of
       the partition, release 1.0's top and the ECO with record, own
       checks, release run of the ECO
     - partition +0.415, top +0.240
     - 0
     - partition +0.099, top +0.086
     - as release 1.0
     - 0
     - final DEFs equal to release 1.0's byte for byte; all three runs
       SIGNOFF PASS
   * - `23 <23_hold_by_mode.rst>`_
     - ``annecy_rdc``
     - release 1.2: hold repaired in the four signed-off modes from release
       1.0's placement, five builds, the last kept; clean checkout to GDS,
       whole sign-off of the partition and the new top with record, own
       checks, release run of the new top
     - partition +0.415, top +0.548
     - 0
     - partition +0.099, top +0.017
     - top 13,607 tracks over the adjusted capacity, none over the raw
     - 0
     - top hold cells 217 (3,226 um2, 0.83%) against 810; cell area
       388,577 um2; release 1.0's and 1.1's final DEFs rebuilt with run
       22's MD5 sums
   * - `24 <24_north_buses.rst>`_
     - ``annecy_rdc``
     - release 1.3: the north supply buses 5 um apart as a metal-only ECO on
       release 1.2's final top, three splits of the 3 um compared by drop;
       clean checkout to GDS, whole sign-off of the partition and the new
       top with record, own checks, bus checks, release run of the new top
     - partition +0.415, top +0.548
     - 0
     - partition +0.099, top +0.017
     - unchanged (no signal net rerouted)
     - 0
     - 0 cells changed, VDD and VSS rerouted; top VSS drop 1.694% fed at
       the taps (open); releases 1.0 to 1.2 rebuilt with run 23's MD5 sums
   * - `25 <25_vss_tap_paths.rst>`_
     - ``annecy_rdc``
     - release 1.3: VSS taps 0, 2 and 3 on TopMetal2 into the VSS bus
       through breaks in the VDD bus, the VDD bus widened into the row of
       taps, tap sets compared by drop; clean checkout to GDS, whole
       sign-off of the partition and the top with record, own checks, bus
       checks, shift drop, release run of the top
     - partition +0.415, top +0.548
     - 0
     - partition +0.099, top +0.017
     - unchanged (no signal net rerouted)
     - 0
     - 0 cells changed, VDD and VSS rerouted; top drop fed at the taps VDD
       0.980%, VSS 0.962% (shift 0.797%, 0.895%); releases 1.0 to 1.2
       rebuilt with run 23's MD5 sums
   * - `26 <26_acquisition.rst>`_
     - ``rdc_frontend``
     - synthesis of the unit alone, with the hang-up detector that ends a
       false lock near half a symbol
     - +0.047 (estimate)
     - 0
     -
     -
     -
     - 8,543 cells, 100,872 um2 (8,485 and 99,689 before)
   * - `27 <27_detector_readout.rst>`_
     - ``rdc_detector``
     - synthesis of the unit alone, with the readout from the best state
     - -0.95 (estimate before repair, branch metrics as before); ACS loop
       -0.01
     -
     -
     -
     -
     - 10,836 cells, 1,124 flops, 143,964 um2 (9,846, 1,015 and 131,159
       before)
   * - `28 <28_release_2_0.rst>`_
     - both
     - release 2.0: the partition's RTL with the best-state readout and the
       hang-up detector, both levels laid out again with release 1.3's top
       pins; whole sign-off of the partition and the top with record, own
       checks, bus checks, shift drop, hand-off
     - partition +0.349, top +0.344
     - 0
     - partition +0.071, top +0.040
     - top 14,509 tracks over the adjusted capacity, none over the raw
     - 0
     - partition 49,227 cells, 84.6% routed; top drop fed at the taps VDD
       1.024%, VSS 0.992% (shift 0.906%, 0.896%); current density open on
       two Metal1 segments
   * - `29 <29_lock_flag.rst>`_
     - both
     - release 2.1: the hang-up detector's lock flag, both levels laid out
       again with the partition's pins kept, its own clock spans, delayed
       SRAM-feeding flops, TopMetal2 over the top's 4 um VSS straps and
       setup repaired in the signed-off modes; whole sign-off of both
       levels with record, own checks, bus checks, shift drop
     - partition +0.301, top +0.391 (func); shift +0.083 and +0.666
     - 0
     - partition +0.086, top +0.033
     - top 14,813 tracks over the adjusted capacity, none over the raw
     - 0
     - partition 49,430 cells, 84.2% routed; top drop fed at the taps VDD
       1.005%, VSS 0.729% (shift 0.809%, 0.695%); current density within
       its limits
