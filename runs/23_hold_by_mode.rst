Run 23: hold repair in the signed-off modes (release 1.2)
=========================================================

Release 1.1's top holds 810 hold cells, 9,616 um2 and 2.44% of its cell
area, against the limit of 2%. Run 17 traced 682 of them to the crossings
between ``clk_reg`` and ``clk_sample``, which the flow's merged constraints
check with no common clock path. This run repairs the top's hold in the four
signed-off modes instead, in a flow variant of its own (``make top-modes``)
that starts from release 1.0's placed top. The specification's section
"Hold repair in the signed-off modes" gives the flow. The partition does not
change.

Result: 208 cells in the hold record, 217 hold cells in all and 3,226 um2,
0.83% of the top's cell area. Sign-off's hold is +0.017 ns or more in every
mode at both corners, setup at the slow corner +0.548 ns or more, and the
cell area 388,577 um2 against release 1.1's 394,213 um2. The figures below
come from the working build of the flow of commit 7488200, whose final top
DEF equals the release run's byte for byte (MD5 9ebb30a7...), unless a line
names the release run, which is given at the end.

Multi-scene repair
------------------

The router times several modes at once: ``set_mode`` makes a mode,
``define_scene`` gives it one scene per corner, and ``read_sdc -mode`` reads
its constraints into it. ``repair_timing -hold`` then works over all eight
scenes in one call. Two points decided how the passes are written:

- Each mode's port budgets name a reference register from the mean clock
  arrival in the mode's own scenes. Read before its scenes existed, a mode
  got budgets against an ideal clock edge, and ``reg_wdata[13]`` showed
  -4.08 ns of hold in shift.
- The router pads ends that meet hold narrowly whenever its repair margin is
  0 or more. After global routing, a margin of 0.03 ns put 471 cells
  (6,193 um2) on 449 ends, of which 52 were below zero; a margin of 0 still
  put 487. Each pass's margin now goes into the modes' hold uncertainty and
  the repair runs 1 ps under zero, so that only ends below the pass's margin
  get cells.

Builds
------

.. list-table::
   :header-rows: 1

   * - build
     - change
     - hold cells (recorded, by pass)
     - sign-off hold, worst
     - outcome
   * - A
     - margins in the repair: 0 after the tree, 0.03 ns after global
       routing
     - tree 84, global route 471 (6,193 um2)
     - not run
     - stopped at global routing: padding of narrowly met ends
   * - B
     - the same with 0 after global routing
     - tree 84, global route 487 (6,405 um2)
     - not run
     - stopped at global routing
   * - C
     - margins in the uncertainty: -0.1, 0 and, in a third ECO round on the
       layout's own extraction, 0.02 ns
     - tree 21, global route 187, ECO 0
     - capture fast +0.017 ns, where the ECO saw +0.071 ns
     - kept as the layout; the margin's basis was wrong
   * - D
     - ECO's hold round on sign-off's extraction, in a session of its own
     - tree 21, global route 187, ECO 97 (1,217 um2); share 1.24%
     - +0.037 ns
     - dropped: the round's two first scenes had no extraction
   * - E
     - every scene of the round takes its corner's extraction
     - tree 21, global route 187, ECO 0; share 0.83%
     - capture fast +0.017 ns
     - release 1.2

In build C the layout's own nominal extraction read the scan steps from the
partitions' ``scan_out`` pins later than sign-off's extraction did. Over the
ends within 0.15 ns of zero, sign-off's slack minus the ECO's was:

.. code-block:: text

   scene          ends   worst    1%      5%      median
   func_fast        52  -0.114  -0.114  -0.107  +0.008
   shift_fast      105  -0.029  -0.026  -0.024  -0.017
   capture_fast    117  -0.134  -0.130  -0.105  -0.017

The worst ends are all ``SCD`` pins of the top's tail flops. The hold round
therefore moved onto sign-off's extraction of the setup rounds' result.

In build D the router kept the session's first two scenes (``slow`` and
``fast``, which the first ``set_mode`` hands to mode ``func``) without the
extraction, since it was read into the eight named scenes alone. Those two
timed 22,318 nets without wires, and the round repaired their misses (worst
-0.359 ns at ``u_pair0/scan_in[2]``). The class table of build D shows the
cost: 22 cells on ``scan_in`` paths and 21 on functional inputs of the
partitions that meet hold by +0.74 ns and more without any cell, and 50 on
input ports. With every scene annotated (build E) the round found no end
under its margin.

Margins
-------

- After the clock tree, -0.1 ns. Run 17's placement estimate read the worst
  ends of each class 0.1 to 0.5 ns below sign-off's extraction, and a cell
  put in on that estimate stays. The pass put 21 cells (263 um2) on the 8
  ends below -0.1 ns.
- After global routing, 0. On release 1.0's top, sign-off's extraction of
  the final layout read hold at the fast-corner ends within 0.25 ns of zero
  below the global-route estimate of stage ``5_1_grt`` by a median of
  0.004 ns, 0.019 ns at 5% and 0.031 ns at 1% of about 2,790 ends (worst
  0.110 ns). The ECO's round judges these ends again.
- In the ECO's hold round, 0.02 ns, on sign-off's extraction: the nets that
  the round routes again are estimated from global routing until the next
  extraction, which covers 95% of the spread above.
- Into the SRAMs, 0.1 ns as before, as hold uncertainty on the 32 clock pins
  of the eight deskew SRAMs (data and BIST ports), with their setup
  uncertainty set too.

Passes of build E
-----------------

The pass after global routing routes the design globally again in its own
session before it times it, so its routes are not the stage's: 13,607
tracks over the adjusted capacity against the stage's 12,695 (release 1.0:
12,957), none over the raw capacity in either. Detailed routing is clean.

Worst hold slack on the modes' own constraints (ns) before and after each
pass, at each mode and corner. ``func`` and ``bist`` read the same, as do
``shift`` and ``capture`` at the slow corner.

.. list-table::
   :header-rows: 1

   * - pass
     - cells (um2)
     - func slow / fast
     - shift slow / fast
     - capture slow / fast
   * - after the tree, before
     -
     - -0.140 / -0.122
     - -0.137 / -0.070
     - -0.137 / -0.156
   * - after the tree, after (margin -0.1)
     - 21 (263)
     - -0.043 / -0.046
     - -0.040 / -0.032
     - -0.040 / -0.032
   * - after global routing, before
     -
     - -0.049 / -0.063
     - +0.104 / -0.054
     - +0.104 / -0.062
   * - after global routing, after legalization
     - 187 (2,772)
     - +0.164 / +0.031
     - +0.246 / +0.053
     - +0.246 / +0.041
   * - ECO hold round on sign-off's extraction
     - 0
     - +0.149 / +0.036
     - +0.244 / +0.073
     - +0.244 / +0.019

One call repairs all scenes, so a cell cannot be given to one mode. The
router found 8 ends under the pass's margin after the tree and 62 after
global routing (the SRAM inputs' 0.1 ns included), over all scenes. The
class table below gives the modes that each class needs. The repairs left
setup on the modes' constraints unchanged in every scene of build E; the
legalization and incremental routing after the pass at global routing moved
the estimate by up to +0.26 ns. In the dropped build D the ECO's round took
shift setup at the fast corner from 1.814 to 1.535 ns.

Hold need after the clock tree, and the shared padding
------------------------------------------------------

``scripts/hold_need.tcl`` on the variant's tree stage before its hold pass
(``4_1_cts_setup.odb``), one mode and one corner at a time, with hold cells
counted from release 1.0's base (2 cells):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - ends below zero
     - cells at a margin of 0.1 ns
     - cells at 0
     - run 17's shared padding, at 0.1 ns
   * - capture fast
     - 24
     - 222 (2,246 um2)
     - 101 (1,232 um2)
     - 163 (1,557 um2)
   * - capture slow
     - 8
     - 23 (285 um2)
     - 23 (285 um2)
     - 9 (102 um2)
   * - shift fast
     - 9
     - 202 (1,916 um2)
     - 18 (278 um2)
     - 145 (1,288 um2)
   * - shift slow
     - 8
     - 10 (152 um2)
     - 10 (152 um2)
     - 1 (15 um2)
   * - func and bist fast
     - 21
     - 24 (385 um2)
     - 25 (374 um2)
     -
   * - func and bist slow
     - 8
     - 14 (163 um2)
     - 15 (160 um2)
     -

The script repairs with the router's own margin, so its figures include the
padding of narrowly met ends. The 0.1 ns column repeats run 17's "as signed
off" column end for end, as the variant's tree is release 1.0's. The shared padding was not carried. It
saved about 30% of the capture and shift need at the tree stage, and the
crossings now hold 180 cells and 2,664 um2 in all, so it could take the
top's share from 0.83% to about 0.6% at best. It would change the clock root
that the variant keeps, bring the functional ``clk_reg`` tree 2.4 ns ahead
of ``clk_sample`` (run 17), and need its own proof of the reconnected test
input, clock tree and stagger checks. The share is met without it.

Classes on the new layout
-------------------------

Run 17's method on build E's final layout as a trial sign-off of the
working build exported it, with its extraction and the hold record naming
the passes' cells:

.. code-block:: text

   217 hold cells, 3226 um2, 224 endpoints
   class                    | cells | um2  | ends | flow without  | failing without      | sign-off    | sign-off | by stage
                            |       |      |      | worst/median  |                      | without     | with     |
   crossing clk_reg/sample  |  180  | 2664 | 173  | -0.166/-0.074 | capture 101, shift 101 | -0.097    | +0.141   | grt 178, other 2
   scan step, to top tail   |   21  |  325 |  18  | -0.587/-0.499 | func 15, capture 18, bist 15 | -0.621 | +0.017 | grt 5, cts 16
   delay cells of others    |    7  |  105 |   0  |               |                      | untimed     | untimed  | other 7
   input port               |    7  |  102 |   7  | -0.124/-0.078 | func 7, capture 6, shift 6, bist 7 | -0.124 | +0.040 | grt 2, cts 5
   output port              |    1  |   16 |   1  |               | none                 | +0.111      | +0.554   | grt 1
   functional               |    1  |   15 |   1  | -0.283/-0.283 | func 1, capture 1, bist 1 | -0.316 | +0.237 | grt 1

Against run 17 (release 1.0's top):

.. list-table::
   :header-rows: 1

   * - class
     - release 1.1: cells, um2
     - release 1.2: cells, um2
   * - crossings
     - 682, 7,786
     - 180, 2,664
   * - scan steps into the top's tails
     - 53, 816
     - 21, 325
   * - functional, within the top
     - 52, 688
     - 1, 15
   * - input and output ports, ``scan_en``
     - 17, 232
     - 8, 118
   * - delay cells of other repairs
     - 6, 94
     - 7, 105
   * - in all
     - 810, 9,616
     - 217, 3,226

"Other" are cells that no pass of the variant recorded: two ``hold<N>``
cells of release 1.0's placed base, and port buffers and one load buffer
that the passes resized into delay cells. The share counts them by name
and cell as before.

Setup and hold at sign-off
--------------------------

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow, 1.1 / 1.2 (ns)
     - hold fast, 1.1 / 1.2 (ns)
     - hold slow, 1.1 / 1.2 (ns)
   * - func, bist
     - +0.314 / +0.548
     - +0.086 / +0.033
     - +0.384 / +0.148
   * - shift
     - +0.240 / +0.752
     - +0.090 / +0.058
     - +0.378 / +0.229
   * - capture
     - +6.109 / +6.164
     - +0.090 / +0.017
     - +0.378 / +0.229

Hold slack fell with the cells, as intended. The worst hold end is the scan
step from ``u_pair1/scan_out[2]`` through one delay cell into the ``SCD``
pin of ``u_mem_bridge.pair_mem_req[1]`` in capture, timed through the
partition's view (+0.017 ns). Flat timing of both levels reads it at
+0.058 ns.

The top's worst shift path
--------------------------

Review finding L1 as this layout leaves it: the worst shift path is now
+0.752 ns, from ``u_pair0/bist_sig[15]``, which leaves the partition at
4.20 ns after its clock pin with 219 fF and a 1.13 ns slew, through a
``sg13g2_a22oi_1`` (1.67 ns) and a ``sg13g2_nand3_1`` (1.17 ns) into
``u_cfg_cdc.pair_sig_staged[15]``. No hold cell is on it. Release 1.1's
worst, from ``u_pair3/sts_active[7]`` with two crossing hold cells of
1.04 ns, no longer leads: ``u_pair3/sts_active[0]`` to
``u_cfg_cdc.read_staged[0]`` is the third worst at +1.103 ns. The cause
that L1 names, the partition's weakly driven status and signature outputs
over long wires, stays for the next base layout.

Release run
-----------

One ``make signoff NUM_CORES=8`` on a clean checkout of commit 7488200 with
an empty build folder. The layouts step printed the final DEFs' MD5 sums:

.. code-block:: text

   a3f37818cc66725680509fa53b1f446e  rdc_pair/final.def
   ec8cfae5ac9b1952586b508ad09a5d78  annecy_rdc/final.def             release 1.0
   64603b5ca87eea0483909cdc8db49196  annecy_rdc_scan_out/final.def    release 1.1
   9ebb30a71a552ed9d1acc7cc59cb7ea5  annecy_rdc_modes/final.def       release 1.2

The first three equal run 22's.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - outcome
   * - every layout: partition, views, release 1.0's top and ECO, release
       1.1's scan output ECO, release 1.2's top
     - 1,851
     - done; the three hold passes recorded 21, 187 and 0 cells
   * - partition, whole sign-off with record
     - 3,673
     - ``SIGNOFF PASS rdc_pair: 27 passed; not applicable: lock, frozen,
       rebuilt, levels, goals, faults, record``
   * - release 1.2's top, whole sign-off with record
     - 3,056
     - ``SIGNOFF PASS annecy_rdc-modes: 30 passed; not applicable: lock,
       rebuilt, faults, record``
   * - own checks
     - 892
     - all pass; hold share top 0.830%, partition 0.201%, design 0.272%
   * - test windows at the pins
     - 3
     - written to ``doc/test_windows.inc``
   * - netlist simulations and equivalence
     - 249
     - loop latency, scan shift of both levels, memory BIST (24 of 24), the
       four-state run on the RTL and on the final netlists, equivalence of
       the partition and of the top both ways: all pass
   * - shift workload's drop
     - 374
     - partition 0.139%, top 0.683% (244.0 mW): both pass
   * - in all
     - 10,098 (2 h 48 min)
     - every step passed

Eight threads each. The two record runs found no locked files to compare
in that checkout (``lock`` not applicable); ``signoff lock`` passed there
before the release run, whose own ``lock`` check passed. The partition's synthesis in this run took far longer than its usual
minute, with the CI trial below running beside it; the cause was not
traced.

``signoff run signoff/annecy_rdc_modes.toml --release -j 6`` in the same
build and checkout, whose ``runs/signoff.csv`` the record runs had written:
``SIGNOFF PASS annecy_rdc-modes: 32 passed; not applicable: rebuilt,
faults`` in 1,903 s, with ``lock`` passing and ``record`` passing 16 of 16
figures. It ran beside the target's own checks, simulations and drop.

Sign-off's figures of the new top: setup +0.548 ns, hold +0.017 ns, cell
area 388,577 um2 (goal at most 394,213), power 287.035 mW (release 1.1:
287.013), IR drop 0.863%, ``[frozen]`` ports, pins, pin order and outline
unchanged against release 1.1's DEF.

Own checks:

.. code-block:: text

   FIGURE flat_setup_func_slow_ns 0.415       FIGURE flat_hold_func_fast_ns 0.035
   FIGURE flat_setup_shift_slow_ns 0.506      FIGURE flat_hold_shift_fast_ns 0.058
   FIGURE flat_setup_capture_slow_ns 5.810    FIGURE flat_hold_capture_fast_ns 0.058
   FIGURE flat_clock_insertion_slow_ns 4.502  FIGURE flat_clock_skew_slow_ns 0.564
   FIGURE flat_stagger_slow_ns 2.540          FIGURE flat_stagger_fast_ns 2.745
   FIGURE hold_share_annecy_rdc_pct 0.830     HOLD SHARE PASS
   FIGURE hold_share_pct 0.272                SCAN CHAINS PASS
   scan_shift annecy_rdc: PASS                BIST PASS
   equivalence of the top, test_mode at 0 and test_mode free: both proved
   ir_shift annecy_rdc: PASS (0.683% against 1.12%)

``make handoff`` wrote the views from the new top's database and the whole
sign-off runs above in 74 s. The top's Liberty views matched the timer on
888 port arcs at each corner, within 2.2 ps in checks and earliest delays
and 9.9 ps in the latest clock-to-output delays (slow), and the manifest
lists 26 files. ``make handoff-bad-cases`` failed all eight cases. Against
release 1.1's views, the register port's arcs moved most, bit by bit by up
to 0.73 ns at the slow corner (``doc/integration.rst``, "Release 1.2"),
within the budgets that sign-off checks.

The bad cases were run after the target in the release build: ``make
own-bad-cases`` (15 cases, the recorded hold cells renamed in the final
netlist and 1,000 buffers added to the hold record among them; the share
check failed on the first with "208 cells of the hold record are not in"
the netlist and on the second at 3.40%), ``make sim-bad-cases`` (10 cases)
and ``make handoff-bad-cases`` (8 cases). Every case failed, as it must.

CI trial: on a clean clone with an empty build folder, ``make ci-flow
NUM_CORES=4`` first stopped in the top's flow check, which read the base
top at its placement, and equivalence failed on a netlist without the scan
output gates. After the flow check moved to the variant and CI's top went
on to the scan output stage, ``make ci-flow``, the netlist simulations and
equivalence passed there in 1,529 s, on stages that the first trial had
left.

What was not run
----------------

- Builds A and B went no further than global routing, and build D was not
  signed off in whole; its trial sign-off covered slack, electrical,
  antenna, frozen, placement and clocks.
- The spread of the global-route estimate was measured on release 1.0's
  layout, at the fast corner, on the ends within 0.25 ns of zero; the slow
  corner had 7 such ends.
- The shared padding was judged from run 17's trial figures and this run's
  hold need, not built again.
- No pass repairs what only flat timing of both levels would show. The flat
  run passes on build E.

Commands
--------

.. code-block:: text

   make top-modes                           # the variant, its ECO, hold round and scan output stage
   HOLD_RECORD=.../modes_hold/hold_record_eco.txt HOLD_LIBERTY="..." \
     HOLD_DB=build/signoff/annecy_rdc-modes/layout/final.odb HOLD_PARASITICS=... \
     HOLD_SDC=flow/constraints/annecy_rdc.capture.sdc HOLD_STATE=without \
     HOLD_OUT=capture_fast_est_without openroad -exit scripts/hold_endpoints.tcl
   python3 scripts/hold_classes.py FOLDER --stage cts=NAMES grt=NAMES eco=NAMES
