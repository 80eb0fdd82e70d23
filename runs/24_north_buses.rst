Run 24: the north supply buses at the recommended spacing (release 1.3)
=======================================================================

Releases 1.0 to 1.2 run the top's north VSS and VDD buses, 16 um TopMetal2
lines each, 2 um apart for 3,312 um. The kit's recommended rule TM2.bR asks
5 um beside a line wider than 5 um over a parallel run of more than 50 um
(review case C39). This run mends it as a metal-only ECO on release 1.2's
final top (``flow/eco_north_buses.tcl``, flow variant ``buses``, ``make
top-buses``). Only TopMetal2 and TopVia2 shapes of the two supply nets
change. The stage finds the buses, the shapes that end on them and the
arrays under them by net, layer and extent above the core, and types in no
coordinate.

Result: the buses stand 5 um apart, and no marker of the kit's deck nor of
our own TM2.bR check remains. The cells, signal wires, partitions, pins and
timing are those of release 1.2. Sign-off now feeds each rail at its tap
pins, and there the VSS drop is over the top's limit on release 1.2's
layout and on this one alike: 1.694% in the functional workload and
1.304% in the shift workload against 1.12%. More TopMetal1 and TopVia2
cannot mend it (see "Drop"), and it stayed open here. Run 25 mended it in
the same stage with TopMetal2 paths from three VSS taps through breaks in
the VDD bus; release 1.3's figures are run 25's.

Figures come from the release run at the end, on a clean checkout of
commit 1bafaa4, unless a line names another run.

Kit deck, before and after
--------------------------

``make recommended-rules GDS=...`` runs the kit's KLayout deck on its
TopMetal1, TopVia2 and TopMetal2 tables with the recommended rules on (the
deck's default), and our own TM2.bR check beside it
(``scripts/wide_metal_spacing.py``).

.. list-table::
   :header-rows: 1

   * - GDS
     - kit deck, by rule
     - own TM2.bR check, by place
   * - release 1.2
     - no marker of TM1.a, TM1.b, TV2.a to TV2.d, TM2.a, TM2.b or TM2.bR
       (111 s)
     - 1 marker: the north buses, 2.000 um apart over 3,312.48 um; straps,
       taps and others none
   * - release 1.3
     - no marker of the same rules (121 s)
     - none

The release 1.2 row comes from the working build, whose final DEF equals
the release build's (MD5 9ebb30a7...). The deck ran the rule ("Executing
rule TM2.bR" in its log) and still found nothing on release 1.2. The rule
separates TopMetal2 from its own wide part (TopMetal2 sized down and up by
2.5 um) with KLayout's two-layer separation. On two bare 16 um bars 2 um
apart that gives no marker (``make recommended-rules-cases``), while by
hand a 4 um bar beside a 16 um bar gives one, and a single-layer space
check with the same projection limit finds the two wide bars. We did not
trace the cause inside KLayout. The deck's miss stands in
``signoff/pending`` as a ``tool:`` row, and the own check stands in for
it, with the spacing measured in the database (the ECO's own check,
FLW-928 and FLW-929).

Run with no minimum run length, for information only, the own check finds
38 more pairs at 2 um on release 1.2, all over 16 um: the 33 VDD strap ends
below the VSS bus and the 5 VSS taps above the VDD bus. TM2.bR does not
apply to them, and they stay.

Geometry
--------

.. list-table::
   :header-rows: 1

   * - shape
     - release 1.2
     - release 1.3
   * - VSS bus
     - 2043.82 to 2059.82 um, 16 um
     - unchanged
   * - VDD bus
     - 2061.82 to 2077.82 um, 16 um
     - 2064.82 to 2077.82 um, 13 um
   * - between the buses
     - 2 um
     - 5 um
   * - TopVia2 under the VSS bus, each of 33 straps' underpasses
     - 4 x 8 cuts (32), bus only
     - 4 x 10 cuts (40), 2039.72 to 2059.82 um, over the strap's end too
   * - TopVia2 under the VDD bus, 28 underpasses
     - 4 x 8 cuts (32)
     - 4 x 6 cuts (24)
   * - TopVia2 under the VDD bus, 5 underpasses below a tap
     - 4 x 8 cuts (32)
     - 4 x 11 cuts (44), up into the tap's TopMetal2
   * - VDD taps' TopMetal2 below their pins
     - from 2061.82 um
     - from 2064.82 um
   * - tap pins, 16 x 8 um at the north edge, and TopMetal1
     - as built
     - unchanged

.. list-table::

   * - .. image:: ../doc/img/north_edge_1_2.png
          :width: 400
     - .. image:: ../doc/img/north_edge_1_3.png
          :width: 400

The north edge between x 300 and 460 um, y 2030 to 2088 um, in release
1.2 (left) and release 1.3 (right): TopMetal2 hatched in orange, TopMetal1
in blue, TopVia2 cuts in black. From the south, a VDD strap's end and the
VSS bus, the VDD bus, and the taps at the edge: a VDD tap at x 332.4 um and
a VSS tap at x 382.8 um over its underpass (``make north-pictures``).

In all, the VSS arrays hold 1,320 cuts against 1,056 and the VDD arrays
892 against 1,056. The cut size (0.9 um), pitch (1.96 um) and enclosure
(0.55 um in both metals) are release 1.2's. ``make metal-only-check``
compares the merged TopVia1 and TopMetal1 of both GDS files, which are
equal in the release build. TopMetal2, its bad case (``make
metal-only-bad-case``), differs in the 3 um strip that the VDD bus gave up.

Which edge gives way
--------------------

The VSS bus cannot move south without a change to TopMetal1, since the VDD
straps drop to their underpasses through one-row arrays between 2039.72 and
2041.82 um, 2 um below it. So the 3 um come off the buses' widths. We first
built the even split (1.5 um off each) with the arrays cut to the narrowed
buses, then measured the drop of three splits with the arrays over the
whole length of their metal (the rule the stage now uses). Each run below
fed the rails at the tap pins. The functional runs were ``--only
levels,power,ir`` runs in run 23's release build, with a copy of this
configuration under another name, whose partition sign-off supplies the
partitions' power (287.03 mW in all). The shift runs were ``make
ir-shift-top`` on each layout in the working build.

.. list-table::
   :header-rows: 1

   * - layout
     - VSS arrays
     - functional, VDD / VSS
     - shift, VDD / VSS
   * - release 1.2
     - 4 x 8
     - 0.878% / 1.754%
     - 0.704% / 1.349%
   * - even split, arrays cut to the buses
     - 4 x 7
     - 0.911% / 1.806%
     - 0.724% / 1.358%
   * - even split, arrays over their metal
     - 4 x 9
     - 0.909% / 1.760%
     - 0.720% / 1.320%
   * - 3 um off the VSS bus
     - 4 x 8
     - 0.871% / 1.806%
     - 0.707% / 1.358%
   * - 3 um off the VDD bus (kept)
     - 4 x 10
     - 0.934% / 1.694%
     - 0.747% / 1.304%

VSS is the worse rail in every case, and its drop falls with the VSS bus's
width and its arrays' rows. Taking all 3 um from the VDD bus keeps the VSS
bus and gives its arrays two rows more than release 1.2, for 0.060% and
0.045% less VSS drop, and costs VDD 0.056% and 0.043%, inside the limit, so
that split is kept (``BUS_VDD_SHARE = 1.0``).

Five earlier ``--only power,ir`` runs of the even split and its variants in
the working build counted each partition by Liberty alone (34.8 mW for the
top), since the partition's own run there was of another GDS. Their drops
(VSS 0.888% to 0.916%) do not compare with the table. They first pointed to
the even split, which the full-power runs above then replaced.

Drop
----

.. list-table::
   :header-rows: 1

   * - layout and feed points
     - functional, VDD / VSS
     - shift, VDD / VSS
     - run
   * - release 1.2, on the buses
     - 0.863% / 0.610%
     - 0.683% / 0.515%
     - runs/23
   * - release 1.2, at the taps
     - 0.878% / 1.754%
     - 0.704% / 1.349%
     - ``--only levels,power,ir`` and ``make ir-shift-top`` in the release
       build
   * - release 1.3, at the taps
     - 0.934% / 1.694%
     - 0.747% / 1.304%
     - release run

Release 1.2's feed points lay on the buses below the taps, so its drop left
out each VSS tap's path to its bus. A VSS tap joins an 8 um TopMetal1
underpass through 16 TopVia2 cuts, the underpass runs 20 um under the VDD
bus to the VSS bus (some 34 um between the two arrays' centres), and the
VSS bus's array takes the current up again. With 2.2 ohm a
cut, that is about 0.29 ohm, or 14 mV at the 48 mA of a tap, which is what
the VSS drop rose by when the feed points moved to the taps. The VDD taps
join their bus on TopMetal2. The worst VSS point moved from the northeast
corner (``_13104_`` at 3168.63, 1916.19 um) to the northwest corner
(``input5188`` at 19.50, 1969.68 um), west of the first VSS tap.

A TopMetal2 and TopVia2 change cannot add cuts at the tap: its TopMetal1 is
8 um wide and the pin 8 um tall, and the VSS tap must cross the VDD bus on
TopMetal1. A trial on the first build (even split, arrays cut to the buses)
with each VSS tap's underpass widened to 16 um and both of its arrays to
eight columns read VSS 1.221% in the functional workload, still over the
limit. This record took the mend to need a new north edge: more TopMetal1
and TopVia2 between each VSS tap and its bus, or more VSS taps. The row
``annecy_rdc-buses:ir:drop/VSS`` and the own key ``ir_shift.annecy_rdc``
stood in ``signoff/pending`` with these figures. That was wrong in one
respect: a VSS tap can cross the VDD bus on TopMetal2 through a break in
it, which run 25 did at three taps, and both rows went.

Current density
---------------

Sign-off's drop check does not judge current density, so ``make
current-density`` reads the segment currents of its static solution
(``ir/VDD.current.csv``, ``ir/VSS.current.csv``) against the technology
LEF's DC limits: a wire by the width of the supply shape that holds it, a via
by its cuts, where the kit's cut-layer limits (0.4 mA for Via1 to Via4, 1.4
for TopVia1, 10 for TopVia2) are read per cut, as they rise with the cut's
area. Read per square micron instead, TopVia2's limit would be 8.1 mA for
its 0.9 um cut, and the worst below would still pass. On the release run's
solution:

.. list-table::
   :header-rows: 1

   * - net, layer
     - worst
     - limit
     - where
   * - VDD, TopMetal2
     - 1.670 mA/um
     - 16
     - the 13 um bus, x 1540 to 1550 um
   * - VDD, TopVia2
     - 3.067 mA a cut
     - 10
     - a strap's one-row drop array, x 332.40 um
   * - VDD, TopMetal1
     - 1.534 mA/um
     - 15
     - the underpass at x 332.40 um
   * - VSS, TopMetal2
     - 1.456 mA/um
     - 16
     - a strap into the bus, x 2398.80 um
   * - VSS, TopVia2
     - 3.241 mA a cut
     - 10
     - the bus array at x 1693.20 um
   * - VSS, TopMetal1
     - 6.369 mA/um
     - 15
     - the tap's underpass at x 382.80 um

Every layer below is further from its limit (Metal1 0.719 mA/um against
1, Via4 0.141 mA a cut against 0.4), and no segment is over. The release
run's ``bus-checks`` step failed here first: the script then counted each
via segment as one cut at least, and put 8 TopVia2 segments of the VSS bus
arrays over the limit, up to 11.64 mA, each with up to 9 cuts in reach.
The solver makes one connection per cut of a large via, merges the nodes
that lie closer than its node pitch and adds the cuts of the connections
that then join the same two nodes. The script now gives each cut to the
segment whose two nodes lie nearest to it (commit 5d5eae9), and on the
release run's own solution it passes as above.

Its bad case, the same solution with every current times 100, fails
(``make current-density-bad-case``, 15 s).

Frozen and goals
----------------

The ECO's configuration (``signoff/annecy_rdc_buses.toml``) includes the
locked limits and starts its ``[frozen]`` table from release 1.2's final
DEF. It keeps ports, pins, pin order, outline, netlist, placement, clock
tree and base layers, and the layers Metal1 to Metal5, Via1 to Via4 and
TopVia1. TopMetal1 is left out: each recut TopVia2 array is a new via with
its own TopMetal1 enclosure, and sign-off's frozen check reported those
(``layer/TopMetal1: 2 changes: VDD (topvia2_4x7 new at 30 2070.57)`` on the
first build). The enclosures lie inside the unchanged underpasses, and the
merged TopMetal1 of both GDS files is equal (``make metal-only-check``).

In the release run, ``frozen`` passed all 18 items: ports, pins, pin
order, outline, netlist, placement, clock tree, base layers and the ten
frozen layers. ``goals`` passed all 7: cells added, removed, resized and
moved 0 each, nets rerouted 2 (at most 2), and the locked throughput
(1,200.1 MS/s) and die area (6,958,000 um2).

``nets_rerouted`` counts supply nets too: its 2 are VDD and VSS, the only
nets whose shapes changed, since no signal net runs above TopMetal1 and the
layers below are frozen. The goal allows exactly those two.

Setup and hold
--------------

Sign-off's setup and hold in the release run equal run 23's release 1.2
figures to the picosecond in all 24 mode and corner figures, as the cells,
signal wires and parasitics are the same (the hand-off SPEF bodies are
equal):

.. list-table::
   :header-rows: 1

   * - mode
     - setup slow (ns)
     - hold slow (ns)
     - hold fast (ns)
   * - func, bist
     - +0.548
     - +0.148
     - +0.033
   * - shift
     - +0.752
     - +0.229
     - +0.058
   * - capture
     - +6.164
     - +0.229
     - +0.017

Flat timing over both levels (own checks) also repeats run 23: hold
+0.035 ns and setup +0.415 ns at worst.

Release run
-----------

One ``make signoff NUM_CORES=8`` on a clean checkout of commit 1bafaa4
with an empty build folder, 8,806 s (2 h 27 min) in all. The layouts step
printed the final DEFs' MD5 sums:

.. code-block:: text

   a3f37818cc66725680509fa53b1f446e  rdc_pair/final.def
   ec8cfae5ac9b1952586b508ad09a5d78  annecy_rdc/final.def             release 1.0
   64603b5ca87eea0483909cdc8db49196  annecy_rdc_scan_out/final.def    release 1.1
   9ebb30a71a552ed9d1acc7cc59cb7ea5  annecy_rdc_modes/final.def       release 1.2
   3b3666a7ff39032349297e0bdc46c7d3  annecy_rdc_buses/final.def       release 1.3

The first four equal run 23's, so ``flow/pdn_top_straps.tcl`` and the
stages before the bus change rebuild releases 1.0 to 1.2 unchanged.

.. list-table::
   :header-rows: 1

   * - step
     - time (s)
     - outcome
   * - every layout, the bus change last
     - 1,651
     - done
   * - partition, whole sign-off with record
     - 2,537
     - ``SIGNOFF PASS rdc_pair: 28 passed; not applicable: frozen,
       rebuilt, levels, goals, faults, record``
   * - release 1.3's top, whole sign-off with record
     - 2,694
     - ``SIGNOFF OPEN annecy_rdc-buses (not signed off): 30 passed; open:
       ir; not applicable: rebuilt, faults, record``; VSS 1.6943% against
       1.12%, VDD 0.93367%
   * - own checks
     - 971
     - all pass; figures as run 23's
   * - bus checks
     - 171
     - failed: the kit's deck and the own TM2.bR check found nothing and
       TopMetal1 and TopVia1 are equal, but the current density script of
       that commit failed 8 TopVia2 segments (see "Current density")
   * - test windows at the pins
     - 3
     - written, unchanged
   * - netlist simulations and equivalence
     - 353
     - all pass
   * - shift workload's drop
     - 424
     - failed: partition 0.139%, top VSS 1.304% (VDD 0.747%) against
       1.12%, fed at the tap pins

Eight threads each. ``signoff lock`` compared the checkout with the locked
files and passed in both record runs. ``signoff run
signoff/annecy_rdc_buses.toml --release -j 6 --out build/signoff_release``
in the same build gave ``SIGNOFF FAIL annecy_rdc-buses (not signed off):
31 passed; failed: ir; not applicable: rebuilt, faults``, since a release
takes no open item; its record agreed with ``runs/signoff.csv`` in 16 of 16
figures and its lock check passed. It ran beside the own checks, the
simulations and the drop.

Afterwards, in the same build and checkout:

- ``--only levels,power,ir`` of release 1.2's layout with the release 1.3
  configuration's feed points (``-D build=build/annecy_rdc_modes``): VDD
  0.87783%, VSS 1.7541%; and ``make ir-shift-top`` on release 1.2's layout
  with the same feed points: VDD 0.704%, VSS 1.349%.
- ``make current-density`` of commit 5d5eae9 on the top's sign-off run:
  pass, as in the table above; its bad case fails.
- ``make handoff``: 26 files from commit 1bafaa4; the top's Liberty views
  matched the timer on 888 port arcs at each corner, within 2.18 ps in
  checks and earliest delays and 9.93 ps in the latest delays (slow).
  Against run 23's views, the LEF, Liberty, netlists and SDC files of both
  levels are equal byte for byte, the SPEF files differ only in their
  ``*DATE`` lines, the partition's GDS only in its time stamps, and the
  top's GDS in the buses (``doc/integration.rst``, "Release 1.3").
- The bad cases: ``make own-bad-cases`` (15), ``make sim-bad-cases`` (10),
  ``make handoff-bad-cases`` (8), ``make metal-only-bad-case``, ``make
  recommended-rules-cases`` and ``make current-density-bad-case``. Every
  case failed as it must; on two 16 um bars 2 um apart the kit's deck again
  gave no TM2.bR marker.

CI trial: ``make ci-flow NUM_CORES=4`` on a clean clone of commit 96e88bc
with an empty build folder passed in 1,657 s, the top taken through the bus
change. That commit's stage split the 3 um evenly; the later commits
changed the split and the arrays, not the stage's work, which takes under a
minute with its GDS. A whole ``.ci/run`` on a clean clone of commit eb1851c,
with an empty ``HOME``, then passed all five steps in 55 min, the flow's
in 1,848 s.

What was not run
----------------

- The kit's deck ran only its TopMetal1, TopVia2 and TopMetal2 tables on
  these GDS files; sign-off's DRC runs the kit's main deck, without the
  recommended rules.
- The split comparison ran the drop alone, not a whole sign-off, on each
  trial layout. The trial with widened underpasses was not built as a
  release and had no shift run.
- The hand-off views of release 1.2 were taken from run 23's release build
  for the comparison in the integration notes, not built again.

Commands
--------

.. code-block:: text

   make top-buses                                   # the stage and its GDS
   make recommended-rules GDS=build/annecy_rdc_modes/final.gds
   make recommended-rules GDS=build/annecy_rdc_buses/final.gds
   make recommended-rules-cases
   make metal-only-check metal-only-bad-case
   make current-density current-density-bad-case
   signoff run signoff/annecy_rdc_buses.toml --only levels,power,ir \
     -D build=build/annecy_rdc_modes --out build/signoff/release_1_2_taps
   make ir-shift-top IR_SHIFT_RESULTS_annecy_rdc=.../modes_scan_out \
     IR_SHIFT_BUILD=build/checks_ir_shift_1_2_taps
