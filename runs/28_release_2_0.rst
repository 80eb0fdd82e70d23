Run 28: release 2.0
===================

Release 2.0 carries two RTL changes of the partition: the detector's
readout from the state with the smallest path metric (run 27) and the
timing loop's hang-up detector (run 26). Both levels were laid out again
from their RTL by release 1.3's flow, in the build folder of this
checkout: the partition, its views, and the top with hold repaired in the
signed-off modes, its timing ECO, its scan output stage and the north bus
stage. No setting of the flow changed, except that the top's signal pins
now stay where release 1.3 put them.

Pins
----

With the pin placer free, the first layout of the new top kept every pin
on its edge and in its order, but moved 165 of the 252 signal pins (the
stream, the register port and the scan outputs) along their edges by up to
174 um (median 85 um), since the placement around them had changed. The
chip would then have had to route to new places. ``scripts/pin_places.py``
wrote a ``place_pin`` line for every signal pin of release 1.3's final DEF
(commit 36d2562) into ``flow/annecy_rdc/pin_places.tcl``, which the top's
floorplan now takes in place of the pin regions. All 252 pins of the new
layout then equal release 1.3's in layer, size and place, and sign-off's
slack check on the trial layouts read:

.. list-table::
   :header-rows: 1

   * - top
     - setup, slow (ns)
     - hold (ns)
   * - pins placed by the flow
     - +0.203
     - +0.040
   * - release 1.3's pins
     - +0.344
     - +0.040

The script stops on a DEF whose pin count does not add up (a pin without
a layer was tried).

Layouts
-------

``make signoff-layouts NUM_CORES=8`` took 670 s. The partition's DEF is the
same with and without the pin table, since only the top reads it:

.. code-block:: text

   a16bab5982d74a5af0bbd37d7a2a1874  rdc_pair/final.def
   6d11047e78c35c1afacda744fefa2f7c  annecy_rdc_modes/final.def
   31139bbc86be4f28dc34400445b96c22  annecy_rdc_buses/final.def

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - partition cells after synthesis
     - 47,448
     - 49,227
   * - partition cell area at sign-off (um2)
     - 765,887
     - 800,922
   * - partition utilization, placed and routed
     - 78.3%, 80.9%
     - 81.9%, 84.6%
   * - top utilization, placed
     - 37.2%
     - 37.3%
   * - cells in the strips' soft keep-outs
     - 20
     - 15
   * - top global routing over the adjusted capacity, after the hold pass
     - 13,607 tracks
     - 14,509 tracks
   * - detailed routing violations, both levels
     - 0
     - 0

The partition was laid out twice in this build, because the floorplan
script that the pin table changed is an input of both levels. Its DEF came
out the same, but its GDS carries new time stamps, and the top's first
whole sign-off run then found that the partition's own run no longer
matched its GDS and timed the partitions' power from Liberty alone. That
run was stopped, the partition's whole run was made again on the new GDS
with the same figures, and the top's run followed.

Sign-off
--------

Partition, ``signoff run signoff/rdc_pair.toml --record -j 8`` (1,907 s):

.. code-block:: text

   SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
   setup/func/slow_1p08V_125C 0.34909 ns, .u_gain_slicer.error[4] to .u_fir.g_tap[3].g_adapted.accumulator[3]
   hold/func/fast_1p32V_m40C 0.070987 ns, scan_in[4] to .u_detector.u_survivor.survivor[153]/SCD
   lines 97.711 % (683 of 699), branches 96.137 % (224 of 233)
   mutants all 28 of 30, control 20 of 20
   drop/VDD 0.25675 % (at most 0.48), drop/VSS 0.22233 %; power 65.8 mW

Top, ``signoff run signoff/annecy_rdc_buses.toml --record -j 8`` (1,479 s),
with each partition counted at the 65.8 mW of its own run:

.. code-block:: text

   SIGNOFF PASS annecy_rdc-buses: 31 passed; not applicable: rebuilt, faults, record
   setup/func/slow_1p08V_125C 0.34414 ns, u_deskew.u_sync.recent[12] to u_deskew.u_sync.found
   setup/shift/slow_1p08V_125C 0.71852 ns, u_pair3/scan_out[1] to u_deskew.held[2]/SCD
   hold/func/fast_1p32V_m40C 0.044012 ns, reg_wdata[18] to u_regfile.port_wdata[18]
   hold/shift/fast_1p32V_m40C 0.040091 ns, reg_wdata[18] to u_regfile.port_wdata[18]
   lines 98.054 % (1411 of 1439), branches 97.233 % (492 of 506)
   mutants all 26 of 30, control 18 of 20
   drop/VDD 1.0238 % (at most 1.12), drop/VSS 0.99233 %; power 296.9 mW
   frozen 18 of 18; goals: 0 cells added, removed, resized or moved, 2 nets rerouted

Of the top's six surviving mutants, five are those that the specification
lists under "Mutants". The sixth replaces the branch metric's, which the
draw no longer holds: bit 3 of state 4's metric stuck at 0 on one input of
the best-state search's first mux. The partition's run leaves two more in
the same search. No top-level run can place a sample on the boundary
between two levels, so the detector's unit case ``close_metrics`` was
built for them: each of the three mutated copies of the RTL fails it (12,
8 and 8 mismatches) and the design passes, and ``make unit-benches`` runs
it in CI.

Checks after sign-off
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - release 1.3 (run 25)
     - release 2.0
   * - flat setup, slow and fast (ns)
     - +0.415, +1.869
     - +0.344, +2.169
   * - flat hold, slow and fast (ns)
     - +0.148, +0.035
     - +0.114, +0.026
   * - sample clock insertion and skew, slow (ns)
     - 4.502, 0.564
     - 4.982, 0.379
   * - insertion and skew, fast (ns)
     - 1.958, 0.267
     - 2.140, 0.143
   * - shift stagger, slow and fast (ns)
     - 2.540, 2.745
     - 2.642, 2.810
   * - hold cells, top
     - 217 cells, 3,226 um2, 0.83%
     - 45 cells, 628 um2, 0.16%
   * - hold share, partition and whole design
     - 0.20%, 0.27%
     - 0.21%, 0.21%
   * - scan chains
     - 1,158 to 1,187 flops
     - 1,208 to 1,237 flops, spread 2.3%
   * - shift drop, partition
     - 0.139%
     - 0.172%
   * - shift drop at the top's taps, VDD / VSS
     - 0.797% / 0.895%
     - 0.906% / 0.896%, 249.9 mW
   * - functional drop at the top's taps, VDD / VSS
     - 0.980% / 0.962%
     - 1.024% / 0.992%, 296.9 mW

``make own-checks``, ``make sim-checks`` (loop latency 10 and 11 cycles,
scan shift at both levels, BIST of all 24 SRAMs on the final netlists, the
X check on RTL and netlists with 285 checks each, equivalence of both
levels and of the top with ``test_mode`` free), ``make unit-benches``,
``make ir-shift``, ``make test-windows`` and ``make handoff`` passed. The
flow checks pass on the partition and hold one open item on the top: the
flow's own hold at the fast corner on the routed stage before the ECO's
hold round, -0.009 ns. The partition's first placement read -0.34 ns
before timing repair against the bound of -0.33 ns, on an input port
whose buffer drives 0.30 pF until repair (release 1.3's RTL: -0.09 ns);
the top's read +0.18 ns. Both are open items.

Bus checks:

- TopMetal1 and TopVia1 of the top's GDS equal those of the stage's input
  (``make metal-only-check``).
- The kit's deck with its recommended rules and the own TM2.bR check gave
  no marker. The kit's deck still gives no marker on two 16 um bars 2 um
  apart (``make recommended-rules-cases``), so its ``tool:`` row stays.
- ``make current-density`` fails: two VDD Metal1 segments of the drop
  solution beside the port buffer of ``scan_in[12]`` (x 33.2 um, y 29.7 to
  30.6 um) lie within no single supply shape of the DEF, so the check
  judges them at Metal1's minimum width of 0.16 um, which gives
  1.016 mA/um against 1. The cell's own supply strap there is 0.26 um
  wide and its rail 0.44 um. With the standard cells' LEF read as well, one
  of the two matched a cell's supply shape and the other still failed. The
  check was left as it is and the item is open. Elsewhere the worst are
  3.795 mA/um on TopMetal2, 2.393 mA/um on TopMetal1 and 3.393 mA a cut on
  TopVia2.

Bad cases: ``make sim-bad-cases`` (the X check and equivalence now fail on
the top's netlist before its scan output stage), ``make
handoff-bad-cases`` and ``make own-bad-cases`` each failed as they must.

Hand-off
--------

``make handoff`` wrote 26 files from commit b20becd. The top's LEF holds
254 pins in a 3332.64 x 2087.82 um outline, and its Liberty views keep 888
port arcs, within 2.2 ps of the timer in checks and earliest delays and
10.4 ps in the latest delays at the slow corner. Every view differs in
content from release 1.3's, since both levels are new layouts; the signal
pins, their layers and the outline are release 1.3's.

Release run
-----------

``signoff run signoff/annecy_rdc_buses.toml --release -j 12`` on the same
build (1,023 s):

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS annecy_rdc-buses: 32 passed; not applicable: rebuilt, faults

CI
--

``.ci/run`` on a clean clone of commit 9179a27, with an empty ``HOME`` and
an empty build folder, passed 5 of 5 steps in 1,845 s. Its layout flow
rebuilt the same final DEFs byte for byte:

.. code-block:: text

   a16bab5982d74a5af0bbd37d7a2a1874  rdc_pair/final.def
   6d11047e78c35c1afacda744fefa2f7c  annecy_rdc_modes/final.def
   31139bbc86be4f28dc34400445b96c22  annecy_rdc_buses/final.def

Not run
-------

- A whole ``make signoff`` on a clean checkout: the sign-off figures come
  from this build, whose final DEFs the clean clone's CI run rebuilt the
  same.
- The base variant's routed top, its ECO and scan output stage (releases
  1.0 and 1.1), which ``make signoff`` no longer builds.
