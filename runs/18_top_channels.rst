18: the top's routing channels beside the deskew SRAMs
======================================================

The top's global routing on the signed-off layout of commit 7628de0
(run 14) ends 12,957 tracks over the adjusted capacity. This run read that
global route to find what crosses the SRAM rows, and tried one change of
the floorplan with the flow up to global routing. Nothing in the flow or
the floorplan is changed by this run.

Where the overflow is
---------------------

.. code-block:: text

   [WARNING GRT-9016] 6805 gcell edges exceed the adjusted capacity by 12957 tracks,
     and 0 have more wires than free tracks; the tightest area is near (2707.2, 417.6) um.
   Metal2   208379   64571  30.99%   0 / 6 / 3433
   Metal4   238887  102575  42.94%   0 / 7 / 7487
   TopMetal1 28727   14581  50.76%   0 / 2 / 1890

12,810 of the 12,957 tracks are on vertical layers (Metal2, Metal4,
TopMetal1), and all of them lie in the top column beside the two SRAM rows.
The congestion report, summed by region and row, gives:

.. list-table::
   :header-rows: 1

   * - region (width)
     - south row
     - middle
     - north row
   * - gap to the partitions (20.16 um, no rows)
     - 867
     - 100
     - 280
   * - channel A, SRAMs 0 and 1 (78.24 um)
     - 3,863
     - 252
     - 1,146
   * - channel B, SRAMs 2 and 3 (78.24 um)
     - 2,931
     - 71
     - 854
   * - east margin (1.75 um of core and the pin margin)
     - 626
     - 25
     - 257
   * - over the SRAMs (TopMetal1, and the gcells at their edges)
     - 1,034
     - 128
     - 522

The south row holds 9,321 of the tracks and the north row 3,059. No gcell
edge has more wires than its raw tracks, and the detailed router finished
run 14 with no violation.

What crosses
------------

We read the global route guides of ``5_1_grt.odb`` (a copy in the build
folder) and followed each net through buffers, inverters and delay cells to
its real terminals. Across the south row, the vertical guides in the gap,
both channels and the east margin add up to 530 mm. The table gives the
largest kinds:

.. list-table::
   :header-rows: 1

   * - kind of net
     - nets (buffered pieces)
     - vertical length (mm)
     - share
   * - deskew logic of tracks 0 to 3, within the row (read data, sync
       detector, buffer control, BIST compare)
     - 1,611
     - 167
     - 32%
   * - ``u_pair0`` memory bus (``mem_wdata``, ``mem_rdata``, control)
     - 273
     - 83
     - 16%
   * - deskew SRAM write data, address, BIST and control pins
     - 1,092
     - 72
     - 13%
   * - register port and scan outputs, south pins to the register file
     - 106
     - 57
     - 11%
   * - logic between the row and the middle (aligner, BIST, flattened
       names)
     - 192
     - 43
     - 8%
   * - ``u_pair0`` BIST, configuration and status
     - 165
     - 43
     - 8%
   * - clock, scan enable, scan chains
     - 375
     - 38
     - 7%
   * - register file and crossings
     - 67
     - 19
     - 4%

Metal4 carries most of these, then Metal2. TopMetal1 over the SRAMs is as
full as its straps allow and holds only 20 to 32 nets over each SRAM, most
of them partition buses. The north row has the same mix with
``u_pair3``'s buses (136 mm) in place of the register port.

The longest crossings run the row's whole height of about 0.7 mm:

- every bit of ``reg_wdata``, ``reg_rdata`` and ``reg_addr`` and the
  scan outputs, from the south edge to the register file's port flops in
  the middle,
- ``u_pair0``'s ``mem_rdata`` and the shared ``mem_wdata`` register, which
  drives all four partitions and so passes both rows,
- the deskew read data flops (``u_sram.rd_data``), placed beside the
  macro's pins, on their way to the aligner and the BIST controller.

510 deskew flops of tracks 0 to 3 lie in the south row's channels, and 731
of all eight tracks lie in the middle.

Cause
-----

The floorplan leaves the south row about 190 um of open width for vertical
routing (the gap, two channels and the east margin), and TopMetal1 over the
SRAMs. That is about 600 mm of vertical tracks over the row's height, and
420 mm after the 30% adjustment of ``flow/hooks/fastroute.tcl``. The row
asks for 530 mm. Three things fill it:

- The deskew SRAMs have their pins spread over 702 um of one edge, so each
  track's logic in the channel runs its nets the whole height of the
  channel.
- ``u_pair0`` and ``u_pair3`` have their pins beside the rows, while the
  memory bridge, BIST controller and most configuration slices sit in the
  middle (342 of the slice flops, against 21 in the south row's channels).
- The register port and scan outputs are on the south edge under the
  column, and the register file is in the middle.

The overflow is therefore the adjustment's reserve being used. With no
adjustment, global routing alone on the same ``4_cts.odb`` gave no overflow
at all (1,662,874 tracks, 21% used), and the tightest gcells came to 149%
of what the detailed router fills.

Trials
------

Both trials started from run 14's inputs (synthesized netlist and the
partition's abstract, copied into our own build folders) on one thread.
The flow up to global routing reproduced 12,957 tracks exactly. Global
routing alone on a copy of ``4_cts.odb``, with the 5_1_grt stage's
settings, gave 13,002.

In the floorplan trial, each facing channel was widened by 9.6 um (20
sites). 9.6 um came from the west strip, which uses about half of its
adjusted tracks, and 9.6 um from the die's room under the area cap. In
``flow/floorplan.py`` that is ``FACING_CHANNEL`` 78.24 to 87.84 um and
``WEST_STRIP`` 40.32 to 30.72 um. The die becomes 3342.24 x 2087.82 um
(6.978 mm2), the column 748.8 um and the top's utilization 35.25%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 14 (rebuilt)
     - channels 87.84 um, west strip 30.72 um
   * - tracks over the adjusted capacity
     - 12,957
     - 10,254
   * - on Metal2 / Metal4 / TopMetal1
     - 3,433 / 7,487 / 1,890
     - 2,506 / 5,947 / 1,726
   * - south row channel A / channel B
     - 3,863 / 2,931
     - 2,065 / 2,775
   * - west strip, south row
     - 0
     - 391
   * - die above 100% of what detailed routing fills
     - 5.5%, at most 155%
     - 3.6%, at most 141%
   * - placed WNS / TNS, slow (ns)
     - -0.16 / -0.16
     - -1.63 / -6.90
   * - WNS / TNS after global routing's repair (ns)
     - 0.00 / 0.00
     - -0.22 / -0.94
   * - top's own register clock, flow estimate
     - 2.318 ns
     - 2.908 ns

The wider channels take 21% off the overflow. Channel B's overflow barely
changed, and we did not find out why. The narrower west strip starts to
overflow. The timing also suffered: the worst path in the trial is
``reg_wdata[30]`` to ``u_regfile.port_wdata[30]``, one of the register
port's crossings of the south row, and the tree to the top's own registers
grew by 0.59 ns. The trial is not a fix on its own.

Decision and next steps
-----------------------

The floorplan and the adjustment stay as they are, since run 14 routes
clean and signs off. The next floorplan change cuts the row's demand before
it widens the channels:

- The register port and scan outputs (106 nets, 11% of the south row)
  should enter at the south end of the gap and channel A, with the register
  file's port flops placed in the middle at the south row's north edge.
  They then run straight up one channel, and their length no longer
  depends on where the placer puts the register file.
- The slices of ``u_pair0`` and ``u_pair3`` and a copy of the memory
  bridge's ``mem_wdata`` register per partition should be placed in the
  channel next to the partition's pins. Their wires to the middle are the
  same in number, but they then leave the gap, which has no rows and
  overflows by 867 tracks in the south row.
- After that, the channels can be widened by the 9.6 um that the die's
  cap still allows, without taking the west strip.

A lower adjustment on Metal4 and TopMetal1 would make the figure smaller
but not the wires, so it is not among the next steps.

Not run
-------

- Detailed routing, extraction and sign-off of the trial layout.
- The first two steps above, which change the pin and placement
  scripts. Their effect is estimated only from the demand table.
- Any change of the RTL. Serializing the deskew read data beside each SRAM
  would cut its crossings, but this run did not try it.
