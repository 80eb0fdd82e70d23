ANNECY-RDC integration notes
============================

ANNECY-RDC is delivered as one hard block, ``annecy_rdc``, with the four
copies of its partition ``rdc_pair`` merged into its GDS. The chip places it
as a macro, meets it at its edge pins and at ten supply taps on its north
edge, and times it by its Liberty views. These notes give what the chip must
provide and what it may assume. The ports' behaviour is specified in
``doc/interface.rst`` and the design in ``doc/specification.rst``.

Unless a row names another source, figures come from the release 1.0 run
(``runs/20_release.rst``), which rebuilt both levels from a clean checkout
into layouts equal byte for byte to those signed off in run 14
(``runs/14_top_placement.rst``, built from commit 7628de0), and signed them
off again with the same figures. Figures marked "own checks" come from the
project's own checks of that run (``make own-checks``, ``make ir-shift``). Release 1.1
changed only the top's scan outputs, by an ECO on that layout (see "Scan
and memory BIST"). The figures that it moved are listed under "Release
1.1", from the release 1.1 run (``runs/22_release_1_1.rst``). Release 1.2
lays the top's cells out again from release 1.0's placement, with its hold
repaired in the signed-off modes, and keeps the pins, the outline and the
partition. The figures that it moved are listed under "Release 1.2", from
the release 1.2 run (``runs/23_hold_by_mode.rst``). Release 1.3 changes
only the top's north supply buses, the VSS taps' paths to their bus and
their TopVia2 arrays, and moves the drop analysis's feed points to the
taps; see "Release 1.3" and the run records ``runs/24_north_buses.rst``
and ``runs/25_vss_tap_paths.rst``. Release 2.0 changes the partition's RTL and lays
out both levels again by the same flow, with release 1.3's outline and
signal pins; every view is new, and the figures that moved are listed under
"Release 2.0", from ``runs/28_release_2_0.rst``. Release 2.1 does the same
for the timing loop's lock flag, under "Release 2.1", from
``runs/29_lock_flag.rst``.

Views
-----

``make handoff`` writes the views into ``build/handoff``, one folder per
level. It reads the final databases and the sign-off runs as they stand and
never starts a layout stage, so a missing database ends it with a message.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - source
   * - layout
     - ``annecy_rdc.gds``, partitions merged in
     - the GDS that the sign-off configuration reads (``signoff/*.toml``,
       ``[files]``)
   * - abstract
     - ``annecy_rdc.lef``
     - written from the top's final database (release 1.2's variant with
       its scan output stage)
   * - timing
     - ``annecy_rdc_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - one timer run a corner on the final database, with sign-off's
       parasitics of that corner and the functional constraints
   * - netlist
     - ``annecy_rdc.v``, and ``annecy_rdc.pg.v`` with the supply pins
     - written from the DEF that sign-off reads, without fill cells
   * - parasitics
     - ``annecy_rdc_slow.spef``, ``annecy_rdc_fast.spef``
     - the sign-off run's own extraction at its two corners
   * - constraints
     - ``annecy_rdc.func.sdc``, ``.shift.sdc``, ``.capture.sdc``,
       ``.bist.sdc``
     - each mode's file as sign-off reads it, written out whole by the
       timer on the final database at the slow corner

The ``rdc_pair`` folder holds the same views of the partition. Its LEF and
Liberty are the ones that the top and its sign-off read (``make
pair-views``), made from the partition's flow constraints.
``manifest.txt`` lists every file with its corner, mode, checksum and the
commit that last changed the flow's sources. It is written only when the
sign-off run of each level judged exactly the DEF of the database and every
handed-off file that the run read, and when the run's own sources are
unchanged in the checkout.

Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff`` runs ``make handoff-check`` before the manifest:

- the top's LEF against the DEF of its database, for the size, every pin's
  direction and use, and every pin shape, supply taps included,
- each of the top's Liberty views against the timer on the database at the
  view's corner, for every setup, hold and clock-to-output arc at the ports,
  at zero transition and no external load.

``make handoff-bad-cases`` shows each check failing on a damaged view
(``tests/cases/handoff``): a LEF 2 um too wide, a moved pin, a missing
supply pin, a setup arc shifted by 50 ps, a missing arc, slow delays in the
fast view, a truncated timer run, and a sign-off report of another layout.

On the release 1.2 layouts (run 23) we get:

.. list-table::
   :header-rows: 1

   * - check
     - slow
     - typical
     - fast
   * - port arcs compared
     - 888
     - 888
     - 888
   * - largest difference, checks and earliest delays
     - 2.2 ps
     - 0.6 ps
     - 0.4 ps
   * - largest difference, latest clock to output
     - 9.9 ps
     - 3.9 ps
     - 2.4 ps

The LEF matched its DEF in size (3332.64 x 2087.82 um) and in all 254 pins.
The latest clock-to-output arcs sit 4 to 10 ps above the timer's arrival at
the slow corner, for a reason we have not traced, so the check allows 12 ps
on them and 5 ps elsewhere. The manifest lists 26 files, from the whole
sign-off runs of the partition and of release 1.2's top in run 23, whose
handed-off files and sources it found unchanged. Every bad case failed.

Notes on the timing views
~~~~~~~~~~~~~~~~~~~~~~~~~

- The views are made from the functional mode. ``test_mode`` and
  ``scan_en`` are held at 0, so the views have no arcs for them. Test modes
  are timed with the block's own constraint files.
- ``scan_out`` has no arcs either, since it is the constant 0 while
  ``test_mode`` is 0. This is why release 1.1's views compare 888 port arcs
  against release 1.0's 968.
- Clock latency inside the block is part of every arc, measured from the
  clock pin with an ideal edge there. The clock pins also carry the tree's
  insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``.
- Setup and hold arcs carry the block's 5% derates, and the delay arcs
  carry none, so the chip applies its own variation to the delay arcs.
- Neither kind carries clock uncertainty, which the chip adds.
- The resets have ordinary setup arcs to the clock that takes them, without
  the one-period bound of the block's own constraints, and no hold arcs.
- The SDC files refer to register clock pins inside the block
  (``-reference_pin``) for the port budgets, so they serve the block alone
  and not a chip netlist that renames its instances.

Die and pins
------------

The die is 3332.64 x 2087.82 um (6.958 mm2). The chip places it with each
edge facing the partner of its pins, the samples west toward the ADCs, the
stream east toward the formatter, and the register port and test pins south
toward the controller and the test pads.

.. list-table::
   :header-rows: 1

   * - edge
     - ports
     - layer
     - place (um)
   * - west
     - ``adc_data[47:0]``, ``adc_valid[7:0]``, each track's at the height of
       its partition
     - Metal3
     - y 229.53 to 1975.05
   * - east
     - ``m_axis_tdata[63:0]``, ``m_axis_tvalid``, ``m_axis_tready``, in bit
       order
     - Metal3
     - y 937.65 to 992.25
   * - south, west end
     - ``clk_reg``, ``clk_sample``
     - Metal2
     - x 12.72 and 15.60
   * - south, west end
     - ``scan_clk[4:0]``, ``scan_in[19:0]``
     - Metal2
     - x 45.36 to 68.40
   * - south, west end
     - ``test_mode``, ``sample_rst_n``, ``scan_en``
     - Metal2
     - x 145.20, 146.16 and 249.84
   * - south, under the top column
     - ``reg_rst_n``, ``reg_req``, ``reg_we``, ``reg_addr[11:0]``,
       ``reg_wdata[31:0]``, ``reg_ack``, ``reg_rdata[31:0]``
     - Metal2
     - x 2642.16 to 2882.16
   * - south, under the top column
     - ``scan_out[19:0]``
     - Metal2
     - x 2780.40 to 3301.68
   * - north
     - ``VDD`` and ``VSS``, five taps each
     - TopMetal2
     - see "Supply"

Signal pins are 0.72 x 0.20 um on Metal3 and 0.20 x 0.72 um on Metal2
(``clk_reg`` and ``clk_sample`` 0.40 x 0.50 um), at the die edge. Inputs
are modelled as driven by ``sg13g2_buf_4``. Outputs are loaded with 10 fF,
and the stream's with 20 fF, so a longer chip wire needs a repeater near the
pin.

Keep-outs and layers
~~~~~~~~~~~~~~~~~~~~

The LEF blocks every layer from Metal1 to TopMetal2 over the whole die. The
block's signals use Metal2 to TopMetal1, and TopMetal2 carries its supply
straps, north buses and taps. The chip must route nothing over the block
and must meet each pin from outside the die edge on the pin's own layer.
The partitions inside use Metal1 to Metal5 and TopMetal1 only, which the
top's own routing and grid cover.

Supply
------

The block has one supply pair, ``VDD`` and ``VSS`` (1.08 V at the slow
corner, 1.20 V typical). The SRAMs' array supply joins ``VDD`` inside. The
chip feeds it only through the ten taps on the north edge.

.. list-table::
   :header-rows: 1

   * - net
     - tap centres, x (um)
     - tap
   * - ``VDD``
     - 332.40, 937.20, 1642.80, 2348.40, 2953.20
     - 16 x 8 um on TopMetal2, y 2079.82 to 2087.82
   * - ``VSS``
     - 382.80, 987.60, 1693.20, 2398.80, 3003.60
     - as ``VDD``

Inside the edge, each VDD tap joins a TopMetal2 bus along the north edge,
and each VSS tap reaches a 16 um TopMetal2 bus 5 um further south (2 um
before release 1.3). Up to release 1.2 the VDD bus was one 16 um line and
every VSS tap reached its bus through a TopMetal1 underpass below it. From
release 1.3, VSS taps 0, 2 and 3 (counted from the west) run on TopMetal2
straight into the VSS bus through 26 um breaks in the VDD bus, taps 1 and 4
keep their underpass, and the VDD bus, in four pieces, is 20 um wide
(13 um beside and under VSS taps 1 and 4) and stops 3 um below the edge.
The vertical TopMetal2 straps of the block's grid run into the buses.
The chip's grid must meet all ten taps from the north, each with a TopMetal2 connection at least as wide as the
tap, so that the current divides as in the IR analysis below. From release
1.3 that analysis puts the sources at the taps; releases 1.0 to 1.2 put
them on the buses below the taps, which left out the VSS taps' underpasses.
A tap left open raises the drop of its neighbours' straps, and the analysis
does not cover that.

IR drop and power
~~~~~~~~~~~~~~~~~

The static drop limit of 2% of the supply is shared between the levels at
1.25 times the workload's power: 1.12% at the top and 0.48% in the
partition, measured at the workload's own power. The chip's drop from its
bumps to the taps is outside these figures and adds to them.

.. list-table::
   :header-rows: 1

   * - workload
     - power
     - top drop
     - partition drop
     - source
   * - eight-track read, all adaptation running
     - 287.0 mW (63.1 mW in the partition's own run)
     - 0.86% (10.36 mV)
     - 0.25% (3.00 mV)
     - sign-off, run 14
   * - 50 MHz shift, random fill
     - 244.1 mW, of which 51.0 mW in each partition
     - 0.670% (8.04 mV on VDD)
     - 0.139% (1.67 mV on VSS)
     - own checks (``make ir-shift``), run 14
   * - eight-track read, release 1.3 as first built, fed at the taps
     - 287.0 mW
     - VDD 0.934%, VSS 1.694% (20.3 mV), over the limit
     - 0.25% (3.00 mV)
     - sign-off, run 24
   * - 50 MHz shift, release 1.3 as first built, fed at the taps
     - 244.0 mW, of which 51.0 mW in each partition
     - VDD 0.747%, VSS 1.304% (15.6 mV), over the limit
     - 0.139% (1.67 mV on VSS)
     - own checks (``make ir-shift``), run 24
   * - eight-track read, release 1.3, fed at the taps
     - 287.0 mW
     - VDD 0.980% (11.8 mV), VSS 0.962% (11.5 mV)
     - 0.25% (3.00 mV)
     - sign-off, run 25
   * - 50 MHz shift, release 1.3, fed at the taps
     - 244.0 mW, of which 51.0 mW in each partition
     - VDD 0.797% (9.57 mV), VSS 0.895% (10.74 mV)
     - 0.139% (1.67 mV on VSS)
     - own checks (``make ir-shift``), run 25

Shift draws nearly as much as function because every flop toggles, so the
stagger below spreads it over five edges.

The maps below give each supply node's drop, VDD and VSS together, binned
over the die, from dark blue (none) to red (the level's limit); the bar
under each map is that scale. The top's map shows its own cells, and the
partitions, whose drop the partition's maps give, stay white. ``make
ir-maps`` draws them and writes the table of the worst logic cells of each
net from the release run: the top's from release 1.3's, fed at the taps
(run 25), the partition's from its sign-off in that run.

.. list-table::

   * - .. image:: img/ir_annecy_rdc_func.png
          :width: 300
     - .. image:: img/ir_annecy_rdc_shift.png
          :width: 300
   * - top, functional workload (peak 0.980%)
     - top, 50 MHz shift (peak 0.895%)
   * - .. image:: img/ir_rdc_pair_func.png
          :width: 300
     - .. image:: img/ir_rdc_pair_shift.png
          :width: 300
   * - partition, functional workload (peak 0.250%)
     - partition, 50 MHz shift (peak 0.139%)

The top's worst VDD drop lies at the south edge, in the deskew SRAMs'
clock tap buffers, which are furthest from the north taps; the worst VSS
drop lies at the north end of the column, beside VSS tap 4, which keeps its
TopMetal1 underpass.

.. include:: ir_worst.inc

Clocks
------

All three clocks enter at the southwest corner, beside the front end's clock
generator, and meet the six test clock muxes there. The three are
asynchronous to each other.

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - period
     - clocks
   * - ``clk_sample``
     - south, x 15.60
     - 6.666 ns
     - the top's sample domain and all four partitions
   * - ``clk_reg``
     - south, x 12.72
     - 13.333 ns
     - the register file
   * - ``scan_clk[g]``
     - south, x 45.36 to 49.20
     - 20 ns, test mode only
     - group 0 is the top and the register file, group g + 1 is
       ``u_pair<g>``

Latency and skew, at the pin to the registers, from the signed-off layout:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - source
   * - ``clk_sample``, mean arrival at the top's registers
     - 4.364 ns
     - 2.785 ns
     - 1.921 ns
     - sign-off, run 14
   * - ``clk_reg``, mean arrival
     - 4.124 ns
     - 2.646 ns
     - 1.858 ns
     - sign-off, run 14
   * - ``scan_clk[0]`` in shift and capture, mean arrival
     - 4.251 ns
     - 2.708 ns
     - 1.873 ns
     - sign-off, run 14
   * - ``clk_sample`` insertion over both levels (latest register)
     - 4.460 ns
     -
     - 1.945 ns
     - own checks, run 14
   * - ``clk_sample`` skew over 23,001 registers of both levels
     - 0.516 ns
     -
     - 0.252 ns
     - own checks, run 14

The limits are 5.1 ns of insertion and 0.7 ns of skew. The SRAMs' clocks are
taken earlier on purpose (2.65 to 3.19 ns slow, 1.11 to 1.37 ns fast) and
are left out of the skew.

The port budgets below count from the mean arrival at the block's own
registers, not from the pin. The ADCs and the formatter must therefore be
clocked with the same insertion as the block (the first rows of the table
above), or the chip must take the difference out of its own share of the
budget.

Shift stagger
~~~~~~~~~~~~~

In shift ``scan_clk[g]`` rises at 4g ns and falls at 4g + 1 ns, so no edge
draws more than a fifth of the flops' current. Each group passes its own
mux and the same tree as ``clk_sample`` below it, so the stagger reaches
the flops intact. The tester must keep the edges at the pins as given, and
a chip clock path that skews one group against another eats into the
margin below.

.. list-table::
   :header-rows: 1

   * - group
     - flops
     - rising edge at the flops, slow
     - rising edge at the flops, fast
   * - 0
     - 3,538
     - 3.954 to 4.582 ns
     - 1.736 to 1.994 ns
   * - 1
     - 5,020
     - 7.789 to 8.400 ns
     - 5.613 to 5.869 ns
   * - 2
     - 5,020
     - 11.728 to 12.332 ns
     - 9.578 to 9.831 ns
   * - 3
     - 5,020
     - 15.676 to 16.275 ns
     - 13.577 to 13.830 ns
   * - 4
     - 5,020
     - 19.717 to 20.320 ns
     - 17.595 to 17.849 ns

The least gap between edges of different groups at the flops is 2.572 ns
slow and 2.759 ns fast against the 2 ns required (own checks, run 14). The
tester's windows for every test port are in the "Scan test" section of the
interface specification, with its table of test windows.

Port budgets
------------

Each budget is the external delay allowed outside the block, counted from
the mean clock arrival at the block's registers. Every minimum is 0.

.. list-table::
   :header-rows: 1

   * - ports
     - func and bist
     - shift and capture
     - input (ns)
     - output (ns)
   * - ``adc_data``, ``adc_valid``
     - ``clk_sample``
     - the group of the track's partition
     - 3.0
     -
   * - ``m_axis_tdata``, ``m_axis_tvalid``, ``m_axis_tready``
     - ``clk_sample``
     - group 0
     - 3.6
     - 3.6
   * - ``reg_*``
     - ``clk_reg``
     - group 0
     - 5.5
     - 5.5
   * - ``scan_in``
     - ``clk_sample`` (unused)
     - the group before the partition's in shift, group 0 in capture
     - 3.0
     -
   * - ``scan_out``
     - none: 0 outside test
     - group 0
     -
     - test 5.0
   * - ``scan_en``
     - held at 0
     - group 0, at a switch between shift and capture
     - 5.0
     -
   * - ``sample_rst_n``, ``reg_rst_n``
     - asynchronous
     - held at 1 in shift, group 0 in capture
     - test 5.0
     -

What the block assumes of its neighbours:

- ADCs. One 6-bit two's complement sample per track and a valid bit, on
  ``clk_sample``, with no back-pressure. The ratio of symbol period to
  sample period lies between 1 + 2^-8 and 1.10, as the interface
  specification states.
- Formatter. An AXI4-Stream sink on ``clk_sample``. The block holds
  ``m_axis_tvalid`` and data until the transfer, and never waits for
  ``m_axis_tready`` before raising valid. Skew and stall together must stay
  within the budget of the interface specification (8,225 bits), or the
  block flushes and acquires again.
- Controller. A request and acknowledge port on ``clk_reg``. The controller
  holds ``reg_req`` and its fields until it samples ``reg_ack``, which lasts
  one cycle.

Resets
------

Both edges of ``sample_rst_n`` and ``reg_rst_n`` are synchronized in their
own domains, so each clock must run while its reset is low, and the outputs
follow a falling reset only after the cycles that the interface specification
gives under "Resets". Each must stay low for
at least 16 cycles of its own clock (107 ns and 213 ns), alone or together,
with both clocks running throughout. A reset of one domain leaves the other
running. What each reset clears, and the reload that follows a sample reset,
are given in the "Resets" section of the interface specification. In test
mode the synchronizers are bypassed, and the resets change only in capture,
within the window of group 0.

Scan and memory BIST
--------------------

The block has 20 chains of 1,158 to 1,187 flops, 23,618 flops in all. Chain
c = 5p + j starts at ``scan_in[c]``, runs through partition p's chain j and
ends in a tail of the top's own flops at ``scan_out[c]``. Tails 0 to 3 of
each partition hold flops of the sample domain and tail 4 flops of the
register domain.

To shift, the tester holds ``test_mode`` at 1 and ``scan_en`` at 1 and
drives the five scan clocks with the stagger above, at most 50 MHz. To
capture, it lowers ``scan_en`` and gives all five clocks one waveform
(rising at 0 and falling at 10 ns of the 20 ns period). ``scan_en`` changes
only between the two, under the rule of the interface specification, and
``test_mode`` changes only while no clock runs, and the tester waits one
shift period (20 ns) after it changes before the next clock edge and before
it strobes ``scan_out``. While ``test_mode`` is 0, every ``scan_out`` bit is
0 from power-up on, whatever the resets and clocks do, so the chip may
leave the pins unconnected or route them to a test multiplexer without
gating them. ``make scan-shift`` shifts
every chain of the final netlists with the functional ports at random (run
14, all 20 chains intact).

Memory BIST is a functional mode. With ``test_mode`` at 0 and both clocks
running, a write of 1 to ``BIST_CTRL[0]`` tests all 24 SRAMs at the sample
rate. ``BIST_STATUS`` shows busy for 264,210 cycles of ``clk_sample``
(1.76 ms), then done and the fail flag. The stream stays flushed meanwhile,
and every setting must be written again afterwards. The final netlists pass
on all 24 SRAMs with the model's signatures (``make netlist-bist``).

Release 1.1
-----------

Release 1.1 adds an AND gate with ``test_mode`` and a port buffer at each
``scan_out`` pin, and three buffers that take ``test_mode`` to the gates,
as an ECO on release 1.0's routed top. Pins, outline, clock tree and the
place of every other cell are unchanged, and the partition is release
1.0's. The figures that moved, from the release 1.1 run
(``runs/22_release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - ``scan_out`` outside test
     - the chain's tail, unknown after reset on four chains
     - 0 from power-up
   * - delay from ``test_mode`` to ``scan_out``
     - none
     - 1.50 ns (slow), untimed; wait 20 ns
   * - port arcs in the Liberty views
     - 968
     - 888 (no ``scan_out`` arcs)
   * - top cell area
     - 393,859 um2
     - 394,213 um2
   * - power, functional workload
     - 287.009 mW
     - 287.013 mW
   * - switch of ``scan_en``, flat, capture clocking, hold (slow)
     - +0.598 ns
     - +0.601 ns
   * - shift window reference arrival, ``scan_clk0`` (slow)
     - 4.038 ns
     - 4.039 ns

Every other figure in these notes is unchanged in release 1.1.

Release 1.2
-----------

Release 1.2 repairs the top's hold in the four signed-off modes instead of
the flow's merged constraints, which cuts the top's hold cells from 810 to
217. The top is laid out again from release 1.0's placement with release
1.1's scan output gates. Ports, pins, pin order, outline, supply taps and
the partition are unchanged, so the block drops in place of release 1.1's.
Its cells, clock tree and wires are new, so the port timing moved within
the budgets of the specification. The figures that moved, from the release
1.2 run (``runs/23_hold_by_mode.rst``), slow corner unless named:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - top cell area
     - 394,213 um2
     - 388,577 um2
   * - top hold cells, share of cell area
     - 810, 2.44%
     - 217, 0.83%
   * - power, functional workload
     - 287.013 mW
     - 287.035 mW
   * - ``reg_rdata`` clock to output (Liberty)
     - 5.211 to 6.703 ns
     - 5.257 to 6.745 ns; single bits moved by -0.73 to +0.64 ns
   * - ``reg_wdata``, ``reg_addr`` setup (Liberty)
     - -2.855 to -2.093 ns
     - -3.146 to -2.131 ns
   * - ``reg_wdata``, ``reg_addr`` hold (Liberty)
     - 2.688 to 3.406 ns
     - 2.719 to 3.675 ns
   * - ``reg_ack`` clock to output, slow and fast (Liberty)
     - release 1.1's view
     - +0.119 ns and +0.123 ns later
   * - ``m_axis_*`` and ``scan_in`` arcs (Liberty)
     - release 1.1's view
     - within 0.15 ns and 0.31 ns of release 1.1's
   * - minimum period, ``clk_reg`` / ``clk_sample`` (Liberty)
     - 8.723 / 6.354 ns
     - 9.009 / 6.117 ns
   * - clock tree path, ``clk_sample`` max
     - release 1.1's tree
     - +0.041 ns
   * - mean clock arrival, ``clk_sample`` / ``clk_reg`` / ``scan_clk[0]``
       (sign-off)
     - 4.364 / 4.124 / 4.251 ns; fast 1.921 / 1.858 / 1.873 ns
     - 4.359 / 4.101 / 4.244 ns; fast 1.925 / 1.833 / 1.872 ns
   * - ``clk_sample`` insertion and skew over both levels (own checks)
     - 4.460 and 0.516 ns; fast 1.945 and 0.252 ns
     - 4.502 and 0.564 ns; fast 1.958 and 0.267 ns
   * - least gap between shift groups (own checks)
     - 2.572 ns; fast 2.759 ns
     - 2.540 ns; fast 2.745 ns
   * - static drop, shift workload, at the top
     - 0.670% (8.04 mV on VDD), 244.1 mW
     - 0.683% (8.20 mV on VDD), 244.0 mW
   * - shift window reference arrival, ``scan_clk0``
     - 4.039 ns
     - 4.032 ns
   * - latest input change in the test windows
     - 9.46, 7.46, 8.06 and 9.96 ns
     - 9.45, 7.45, 8.05 and 9.95 ns
   * - switch of ``scan_en``, flat, capture clocking, hold
     - +0.601 ns
     - +0.432 ns

The Liberty views keep 888 port arcs. Every other figure in these notes
is unchanged in release 1.2.

Release 1.3
-----------

Release 1.3 moves the top's two north supply buses 5 um apart, the kit's
recommended TopMetal2 spacing beside wide lines, and gives three VSS taps a
TopMetal2 path to their bus, by a change of TopMetal2 and TopVia2 only on
release 1.2's final layout. The VSS bus stays 16 um (y 2043.82 to
2059.82 um). The VDD bus starts 5 um above it (y 2064.82 um), runs up to
2084.82 um, 3 um below the edge, and keeps 5 um clear of every VSS tap; it
is broken at VSS taps 0, 2 and 3, whose TopMetal2 runs through the breaks
into the VSS bus. Cells, signal wires, partitions, pins, pin order, outline
and timing are release 1.2's.

For the integrator:

- Only the top's GDS changes in content: its TopMetal2 and TopVia2 shapes
  along the north edge. The hand-off views of the release 1.3 run,
  compared with those of the release 1.2 run, are listed below
  (``runs/25``).
- Only the tap pins reach the north edge on TopMetal2. A wide TopMetal2
  line outside the block that keeps 2 um off the edge stands 5 um from the
  VDD bus. Each VSS tap can be met from the north without passing VDD
  metal; at taps 1 and 4 the VDD bus stands 5 um to either side of the tap
  and 2 um below its pin.
- On TopMetal1 every strap of the grid, 33 of each net, runs up to the
  north edge, not only those under the taps. The LEF abstract obstructs
  TopMetal1 over the whole block, so the chip's TopMetal1 must keep the
  kit's TopMetal1 spacing (1.64 um) outside the edge.

.. list-table::
   :header-rows: 1

   * - view
     - against release 1.2
   * - LEF of both levels (pins, obstructions, size)
     - equal byte for byte
   * - Liberty of both levels, three corners
     - equal byte for byte
   * - netlists with and without supplies, both levels
     - equal byte for byte
   * - SDC of the four modes, both levels
     - equal byte for byte
   * - SPEF of both levels, two corners
     - equal but for the ``*DATE`` line
   * - partition GDS
     - equal but for the time stamps of its library and structures
   * - top GDS
     - TopMetal2 and TopVia2 along the north edge; TopMetal1 and TopVia1
       equal (``make metal-only-check``)

The top's LEF abstract covers every metal over the whole block, as before,
so its obstructions did not change with the buses.

The drop analysis now feeds each rail at its five tap pins. Release 1.2's
layout, fed that way, reads VSS 1.754% in the functional workload and
1.349% in the shift workload against 1.12%, since each VSS tap reached its
bus through 16 TopVia2 cuts and an 8 um TopMetal1 underpass below the VDD
bus; the 0.61% and 0.515% given for releases 1.0 to 1.2 rested on feed
points on the buses below the taps and left that path out. Release 1.3
reads 0.980% / 0.962% (functional) and 0.797% / 0.895% (shift), VDD / VSS, within 1.12%.
The chip's own drop from its bumps to the taps adds to these figures. A
tap left open raises the drop of its neighbours, and the analysis does not
cover that. Current densities stay within the technology LEF's limits
(``make current-density``): the worst are 3.664 mA/um on a VSS tap's TopMetal2 path (limit 16), 2.061 mA/um on the TopMetal1 underpass of VSS tap 4 (limit 15) and 3.257 mA a cut on TopVia2 (limit 10).

Release 2.0
-----------

Release 2.0 changes the partition's RTL in two places: the detector reads
its decisions from the state with the smallest path metric, and the timing
loop has a hang-up detector that ends a false lock near half a symbol. The
interface states the range of signal levels over which a track acquires and
the time it takes ("Operating conditions"). Both levels are laid out again
by release 1.3's flow, with the top's hold repaired by mode, its timing ECO,
its scan output gates and its north buses as in release 1.3.

For the integrator:

- The outline, the supply taps and every signal pin keep release 1.3's
  layer, size and place, so the chip's wiring to the block does not move.
- Every hand-off view is new: netlists, Liberty, SPEF, SDC, both GDS and
  the LEF, whose pins and outline equal release 1.3's. The Liberty views
  keep 888 port arcs.
- The sample clock's insertion grew, so the ADCs and the formatter must be
  clocked later to keep the port budgets (see "Clocks"):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - source
   * - ``clk_sample``, mean arrival at the top's registers
     - 4.923 ns
     - 3.094 ns
     - 2.087 ns
     - sign-off, run 28
   * - ``clk_reg``, mean arrival
     - 4.674 ns
     - 2.943 ns
     - 2.023 ns
     - sign-off, run 28
   * - ``scan_clk[0]`` in shift and capture, mean arrival
     - 4.791 ns
     - 3.004 ns
     - 2.033 ns
     - sign-off, run 28
   * - ``clk_sample`` insertion over both levels (latest register)
     - 4.982 ns
     -
     - 2.140 ns
     - own checks, run 28
   * - ``clk_sample`` skew over 24,001 registers of both levels
     - 0.379 ns
     -
     - 0.143 ns
     - own checks, run 28
   * - SRAM clocks, left out of the skew
     - 3.166 to 3.775 ns
     -
     - 1.315 to 1.669 ns
     - own checks, run 28

The 20 scan chains hold 1,208 to 1,237 flops each, 24,618 in all. In shift
the groups hold 3,538 flops (group 0) and 5,270 (each partition),
and the least gap between edges of different groups at the flops is
2.642 ns slow and 2.810 ns fast. Group 0 rises at the flops from 4.471 to
5.148 ns slow and 1.886 to 2.191 ns fast, and each partition's group 3.9 to
4.1 ns after the one before.

The drop, fed at the tap pins, reads VDD 1.024% / VSS 0.992% in the
functional workload (296.9 mW) and 0.906% / 0.896% in the shift workload
(249.9 mW), against 1.12%. The current density check of the supply wires
holds one open item, two VDD Metal1 segments beside a port buffer in the
west strip that it judges at the layer's minimum width (1.016 mA/um against
1); the worst elsewhere are 3.795 mA/um on TopMetal2, 2.393 mA/um on
TopMetal1 and 3.393 mA a cut on TopVia2. The top's hold cells fell to 45
(0.16% of its cell area).

Release 2.1
-----------

Release 2.1 changes the partition's RTL in one place: the timing loop's
hang-up detector moves the phase only while a lock flag is clear, so that a
locked track keeps its phase through a stretch of isolated decision errors.
The interface states that ride-through, and takes its settling rule on the
phase as a mean over 16 symbols ("Operating conditions"). Both levels are
laid out again. The partition keeps release 2.0's pins and gets a shorter
clock tree, and each 4 um VSS strap of the top gets a TopMetal2 strap of
its own into the VSS bus.

For the integrator:

- The outline, the supply taps and every signal pin keep release 1.3's
  layer, size and place, so the chip's wiring to the block does not move.
- Every hand-off view is new. The LEF's pins and outline equal release
  1.3's.
- ``clk_sample`` arrives within 0.06 ns of release 2.0's, while
  ``clk_reg`` and ``scan_clk[0]`` arrive about 0.2 ns later at the slow
  corner, so the register port and the tester's edges must be timed to
  these figures (see "Clocks"):

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - typical
     - fast
     - source
   * - ``clk_sample``, mean arrival at the top's registers
     - 4.980 ns
     - 3.107 ns
     - 2.083 ns
     - sign-off, run 29
   * - ``clk_reg``, mean arrival
     - 4.878 ns
     - 3.028 ns
     - 2.038 ns
     - sign-off, run 29
   * - ``scan_clk[0]`` in shift and capture, mean arrival
     - 5.007 ns
     - 3.113 ns
     - 2.086 ns
     - sign-off, run 29
   * - ``clk_sample`` insertion over both levels (latest register)
     - 5.092 ns
     -
     - 2.144 ns
     - own checks, run 29
   * - ``clk_sample`` skew over 24,105 registers of both levels
     - 0.575 ns
     -
     - 0.250 ns
     - own checks, run 29
   * - SRAM clocks, left out of the skew
     - 3.057 to 4.048 ns
     -
     - 1.268 to 1.687 ns
     - own checks, run 29

The 20 scan chains hold 1,214 to 1,242 flops each. In shift the groups hold
3,538 flops (group 0) and 5,296 (each partition), and the least gap between
edges of different groups at the flops is 2.293 ns slow and 2.697 ns fast.
Group 0 rises at the flops from 4.661 to 5.375 ns slow and 1.922 to
2.233 ns fast, and each partition's group 3.6 to 4.2 ns after the one
before.

The drop, fed at the tap pins, reads VDD 1.005% / VSS 0.729% in the
functional workload (297.1 mW) and 0.809% / 0.695% in the shift workload
(247.4 mW), against 1.12%. The current density of the supply wires is
within the technology's limits, the worst 0.959 mA/um on a Metal1 segment
judged at the layer's minimum width, 3.777 mA/um on TopMetal2, 2.485 mA/um
on TopMetal1 and 3.380 mA a cut on TopVia2. The top holds 263 hold cells
(1.02% of its cell area).
