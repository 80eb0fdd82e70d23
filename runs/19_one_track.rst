19: one-track partition
=======================

The requirements accept one or two tracks per partition and plan each
partition at about 28,000 cells. The two-track partition came out at 47,448
cells, so we synthesized the partition once with ``TRACKS_PER_PAIR`` = 1 to
see how near a one-track partition comes to the plan. The run used the
committed RTL and flow constraints with only that parameter changed in a
copy of ``rdc_pkg`` in the build folder, and the project's synthesis script
at 8 threads (13 s of CPU). The committed default was not changed.

.. code-block:: text

   cells 23415
   registers 2621
   area 465967.051
   [FLOW-040] 23415 cells, 2621 of them registers, area 465967.1; the clock
   of 6.67 ns is met with 0.03 ns to spare, by an estimate of the layout

The counts include the SRAMs, one of each size in the one-track build and
two of each in the two-track build. Standard cells alone:

.. list-table::
   :header-rows: 1

   * - partition
     - standard cells
     - registers
     - standard-cell area (um2)
     - SRAMs
     - slack estimate (ns)
   * - two tracks, signed off (runs/14)
     - 47,448
     - 5,020
     - 641,823
     - 4
     - +0.07
   * - one track (this run)
     - 23,413
     - 2,621
     - 322,297
     - 2
     - +0.03

The one-track partition is 16% under the planned 28,000 cells, and the
two-track one 69% over. Four copies of the one-track partition would carry
four tracks, 12 SRAMs, a 32-bit stream and 600 MS/s, against the eight
tracks, 24 SRAMs, 64-bit stream and 1,200 MS/s that the specification fixes.
``TRACKS_PER_PAIR`` therefore stays 2, and the planned partition size is
corrected to the measured 47,448 cells.

Not run: placement or any later stage of the one-track partition, and the
top with eight one-track partitions, which the four-partition floorplan does
not hold.
