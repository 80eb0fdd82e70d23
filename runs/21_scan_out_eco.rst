Run 21: scan output ECO on release 1.0's top
=============================================

Release 1.0's four-state run on the final netlists left ``scan_out`` bits
3, 8, 13 and 15 unknown after both resets and bit 19 up to 316.8 ns, since
those chains end on data flops without a reset (review case V2). The fix is
a functional ECO on release 1.0's routed top (``make top-scan-out``,
``flow/eco_scan_out.tcl``): an AND gate with ``test_mode`` and a port buffer
between each scan output's driver and its pin, and three buffers that take
``test_mode`` to the gates. The partition and release 1.0's RTL,
constraints and flow scripts are unchanged.

Start
-----

The ECO starts from the ``eco`` variant's final database, which the release
run of run 22 rebuilt from a clean checkout. Its final DEFs equal release
1.0's (run 20) to the byte:

.. code-block:: text

   ec8cfae5ac9b1952586b508ad09a5d78  build/annecy_rdc/final.def   (top, release 1.0 and run 22)
   a3f37818cc66725680509fa53b1f446e  build/rdc_pair/final.def     (partition, release 1.0 and run 22)
   64603b5ca87eea0483909cdc8db49196  build/annecy_rdc_scan_out/final.def   (the ECO, run 22 and the trial build)

Forms tried
-----------

Each form was built in about a minute as a trial variant and judged by
sign-off's ``frozen`` and ``goals`` checks or by a comparison of the nets'
wiring with release 1.0's DEF. They came one after another, and each was
left for the reason given.

.. list-table::
   :header-rows: 1

   * - form
     - cells added
     - nets rerouted
     - outcome
   * - gates ahead of the drivers, on the chain tails; one enable buffer
     - 21
     - 136
     - the router moved 94 neighbours of the long tail nets; frozen
       passed, the goal of 42 nets failed
   * - gates after the drivers, enable buffer at the tapped pin
     - 21
     - 43
     - one neighbour's wire moved beside the buffer
   * - gates after the drivers, enable buffer among the gates
     - 21
     - 42, as planned
     - whole sign-off run: every check passed but ``electrical``, whose
       port check found 20 ports that meet logic with no buffer
       (``scan_out[0]`` and 19 more); stopped during DRC
   * - as above with three enable buffers
     - 23
     - 44, as planned
     - review case E1: one buffer drove 20 gates against the fanout limit
       of 8, which no timing check sees on the constant ``test_mode`` tree
   * - a port buffer after each gate, three enable buffers (kept)
     - 43
     - 68, of which 64 planned
     - the router moved the wires of four neighbours at the new pins;
       the goal allows 8

In the kept form the gates and port buffers stand within 13 um of their
drivers, except those of chains 4 and 9, whose rows are full of logic (gates
28 and 81 um away, port buffers 20 and 26 um). The fill was cleared within
40 um and three rows of each new cell, 1,492 fill cells in all, and refilled
after legalization.

A change of ``test_mode`` reaches ``scan_out[9]``, the latest, in 1.498 ns
at the slow corner, read by the router's timer on the ECO's database with
its extracted wires and ``test_mode``'s case analysis left out
(``report_checks -unconstrained -from test_mode -to scan_out*``).

Sign-off
--------

The ECO's whole sign-off in run 22 (``signoff/annecy_rdc_scan_out.toml``,
``--record``) gave ``SIGNOFF PASS annecy_rdc-scan_out: 31 passed; not
applicable: rebuilt, faults, record`` in 3,152 s. Its ``frozen`` and
``goals`` lines:

.. code-block:: text

   frozen ports, pins, pin_order, outline, clock_tree, placement: 0 changes each
   goals cells_added pass 43 (at most 43)
   goals cells_moved pass 0 (at most 0)
   goals nets_rerouted pass 68 (at most 72)
   cells_removed 0, cells_resized 0

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 top (run 22's ``annecy_rdc``)
     - ECO (run 22's ``annecy_rdc-scan_out``)
   * - setup slack, slow corner, every mode
     - +0.240352 ns
     - +0.240366 ns
   * - hold slack, every mode and corner
     - +0.085597 ns
     - +0.085596 ns
   * - power, functional workload
     - 287.009 mW
     - 287.013 mW
   * - static IR drop, VDD / VSS
     - 0.863% / 0.610%
     - 0.863% / 0.610%
   * - cell area
     - 393,859 um2
     - 394,213 um2
   * - wire length
     - 2,383,420 um
     - 2,385,170 um
   * - timed endpoints
     - 34,840
     - 34,800
   * - DRC, LVS, antennas, router violations
     - none
     - none

The 40 endpoints fewer are the scan outputs' in the functional and BIST
modes, where the gates hold them at 0. The worst shift path is release
1.0's, from ``u_pair3/sts_active[7]`` (review finding L1).

The scan outputs' own paths through the new cells, read by the router's
timer on the ECO's final DEF with sign-off's slow-corner parasitics and the
shift and capture constraints (without sign-off's 5% derates): setup +7.95
ns at ``scan_out[17]`` and ``scan_out[9]``, hold +5.33 ns at
``scan_out[7]``, the same in both modes. The flat timing check of run 22
times them with the rest, and its worst paths lie elsewhere.

What was not run: no simulation reads ``scan_out`` in capture, and the
delay from ``test_mode`` to ``scan_out`` was measured once, not checked.
