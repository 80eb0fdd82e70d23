ANNECY-RDC interface
====================

This document gives what is seen at the ports and registers of ``annecy_rdc``,
fully enough to verify the block from it. Internal structure is in
``specification.rst``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - description
   * - ``clk_sample``
     - in
     - sample clock, 150 MHz (period 6.666 ns)
   * - ``clk_reg``
     - in
     - register clock, 75 MHz (period 13.333 ns), asynchronous to
       ``clk_sample``
   * - ``sample_rst_n``
     - in
     - reset of the sample domain, active low
   * - ``reg_rst_n``
     - in
     - reset of the register domain, active low
   * - ``test_mode``
     - in
     - 0 in functional and BIST operation
   * - ``scan_en``
     - in
     - scan shift enable
   * - ``scan_clk[4:0]``
     - in
     - shift clocks, 50 MHz, group 0 the top, group g+1 partition g
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - in, out
     - scan chains, ``scan_out`` 0 while ``test_mode`` is 0

Each reset port may change at any time. What a reset does, alone or with the
other, and its minimum length are given under "Resets".

Samples
-------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - description
   * - ``adc_data``
     - 48
     - bits ``6t+5:6t`` are track t's sample, two's complement
   * - ``adc_valid``
     - 8
     - bit t marks a sample of track t in this cycle

There is no back-pressure. A track whose valid is low for a cycle stalls its
front end for that cycle.

Operating conditions. The symbol period over the sample period, ``R`` in
``RATIO``, lies between 1 + 2^-8 and 1.10, and ``LOOP_SHIFT.KP`` is 4 or more.
Within them the timing loop takes at most 11 valid cycles from a sample to the
phase correction that it causes, and the ADC never owes two symbols in one
sample. Outside them the block keeps running but the loop latency is not
bounded. A step clamped at 1.0, or a backward phase wrap of a quarter sample or
more, sets the track's sticky loss-of-lock bit.

A track acquires from any start phase when its signal's PR4 level lies
between 17 and 28 ADC steps (0.85 to 1.4 times the level of the
specification's test signal, with noise of one ADC step) and ``LOOP_SHIFT``
and ``ADAPT_SHIFT`` hold their reset values. With ``R`` from 1.03125 to 1.10,
its phase settles from reset within 10,000 valid samples, and within 1,000
from a level of 20 steps up. The times count from the first valid sample
that carries the signal, also when valid samples without signal come first.
Settled means that the phase, as a mean over 16 symbols, stays from then on
within 0.1 T of a final value that lies within a quarter of a symbol of the
symbol instants. Below 20 steps the gain's slow rise sets that time. Toward
the lowest ``R`` the phase moves back slowly and its error doubles, and no
time is given there.

From 1,000 valid samples after it settles, a track keeps its phase through
a stretch of isolated decision errors, such as the impulses of a tape
defect, of up to 3,000 valid samples. The timing loop takes errors that fill about 4,000 valid
samples or more for a false lock and may then move the phase by half a
symbol.

Recovery after a jump
~~~~~~~~~~~~~~~~~~~~~

A jump is a step in the phase of a track's signal, its symbol instants moving
by a fraction of the symbol period T, with or without a step in its
amplitude, while the tape speed and the bits go on. Under the operating
conditions above, with ``LOOP_SHIFT`` and ``ADAPT_SHIFT`` at their reset
values, a locked track recovers from a jump of at most 0.2 T with an
amplitude step of at most 10%:

- every symbol that lies 500 valid samples or more after the jump is decided
  as it would be without the jump, so a signal that the track decoded
  without error before the jump is decoded without error again,
- no decision is lost or added, so the stream stays aligned.

The rule holds at PR4 levels of 17 to 28 ADC steps before the jump.
Decisions of symbols from 100 samples before the jump to 500 after it may be
wrong. No recovery time is given for a larger jump. From about a quarter of a
symbol the timing loop can settle one symbol away, and the track then stays
one bit off the other tracks until the stream stops and acquires again. The
gain takes several thousand symbols to follow an amplitude step, but a step of
10% leaves every level clear of the slicer's thresholds, so the decisions do
not wait for it.

Output stream
-------------

``m_axis_tdata[63:0]``, ``m_axis_tvalid`` and ``m_axis_tready`` follow
AXI4-Stream. Byte ``8t+7:8t`` carries eight detected bits of track t, the
earliest in bit ``8t+7``. A beat is transferred in a cycle in which
``m_axis_tvalid`` and ``m_axis_tready`` are both 1. Once ``m_axis_tvalid`` is
1, it and ``m_axis_tdata`` hold until the beat is transferred, and
``m_axis_tvalid`` is 0 in the cycle after every transfer. Both come straight
from flops. Because reset assertion is synchronized, a beat may still be
offered, and transferred, in the three or four cycles after ``sample_rst_n``
falls; from then on ``m_axis_tvalid`` is 0 until the tracks are aligned again
after the reset.

Below, a decision of track t *arrives* in the cycle after its partition's
``dec_valid`` pulse, which is when it reaches the deskew unit. A sample on
``adc_data`` in cycle c reaches the track in cycle c + 1, and a decision
arrives two cycles after the detector raises ``dec_valid``. All cycles are
cycles of ``clk_sample``.

Alignment
~~~~~~~~~

While ``DESKEW_CTRL.ACQUIRE`` is 1, every track searches its decisions for
``SYNC_MARK``. A track finds the mark in a cycle in which a decision arrives
and its last 32 decisions, the latest in bit 0, equal ``SYNC_MARK`` (so its first bit is bit
31). The comparison includes decisions that arrived before the search began,
and decisions before the last reset count as 0. Only the first mark of an
acquisition counts, and ``DESKEW_STATUS[15:8]`` shows which tracks have found
theirs from the next cycle on.

The decisions after a track's mark are stored. Once all eight tracks have
found their marks, ``DESKEW_STATUS.streaming`` is 1, and beat n carries
decisions 8n to 8n+7 after the mark of every track. A beat is offered only
when every track has those eight decisions ready. Beat b is offered in cycle
max(p + 2, c + 6), where p is the cycle of the previous transfer and c the
latest cycle in which a track's decision 32 floor(b/4) + 31 after its mark
arrives. At one decision per cycle the first beat is offered six cycles after the arrival of the 32nd decision
after the last track's mark, and the stream can then carry one beat every
second cycle, four times the fastest decision rate.

The tracks never leave misaligned. The stream only stops on an overflow, on
``ACQUIRE`` set to 0 or on BIST of a deskew buffer, and each of these flushes
every track (see below). A search then starts again on fresh marks.

Room and overflow
~~~~~~~~~~~~~~~~~

Each track holds at most 8,264 bits:

.. list-table::
   :header-rows: 1

   * - part
     - bits
   * - deskew SRAM, 256 x 32
     - 8,192
   * - packing register
     - 32
   * - second word on the read side
     - 32
   * - last byte of the word being read out
     - 8
   * - room
     - 8,264

The bits held by track t at the start of cycle n are its decisions that
arrived after its mark before cycle n, less eight for every beat transferred
before cycle n - 1. A decision that arrives after the mark in a cycle that
starts with 8,264 bits held *overflows*, even if a beat is transferred in
that cycle or the one before. This rule is exact for any pattern of
decisions and of ``m_axis_tready``, and it is the only way the stream can
overflow.

On an overflow in cycle n:

- the decision is dropped, and ``DESKEW_STATUS.overflow`` is 1 from cycle
  n+1 until a write of 1 to ``DESKEW_CLEAR[1]``, which loses to a new
  overflow in the same cycle;
- ``DESKEW_STATUS.streaming`` is 0 from cycle n+1;
- if ``m_axis_tvalid`` is 1 in cycle n+1, that beat stays on offer until it is
  transferred. No other beat is offered, and ``m_axis_tvalid`` is 0 after it;
- let f be the first cycle from n+1 on in which ``m_axis_tvalid`` is 0. All
  eight tracks are flushed in cycle f+2, and ``DESKEW_STATUS[15:8]`` is 0 from
  cycle f+3;
- if ``ACQUIRE`` is 1 and no deskew buffer is in BIST, the search starts again
  with the decisions that arrive from cycle f+3 on.

Setting ``ACQUIRE`` to 0, or starting BIST of any deskew buffer, ends the
stream in the same way, without the overflow status. The cycle n is then the
first cycle in which the stream sees ``ACQUIRE`` at 0 or a buffer in BIST.
With ``ACQUIRE`` at 0 or BIST running, the stream stays idle after the flush.

Skew and stall budget
~~~~~~~~~~~~~~~~~~~~~

The skew S is the number of decisions that the first track to find its mark
has received after it, up to and including the cycle in which the last track
completes its mark. A stall is a run of k consecutive cycles with
``m_axis_tready`` at 0.

When every track delivers one decision per cycle, in the same cycles, the
first track always holds S bits more than the last one. The last track holds
at most 37 bits: a word of 32 that it has just completed and the 5 decisions
that arrive while that word moves to the output register. It holds 37 in the
cycle in which the first beat of that word is offered, which is a cycle in
which ``m_axis_tvalid`` rises after two cycles or more at 0. A stall that
starts in that cycle adds k bits, and the first track then holds S + 37 + k
in the first cycle after the stall.
The beat transferred in that cycle counts only two cycles later, so the
first track still takes a decision in that cycle and holds S + 38 + k in the
next, in which a decision arrives. So no overflow happens if

    S + k <= 8,225

and every stall that starts in another cycle leaves more room. With fewer
decisions, k is replaced by f(k), the decisions that the first track
receives during the stall, and the budget is S + f(k) <= 8,225.

.. list-table::
   :header-rows: 1

   * - case, one decision per cycle, stall from the offer of a word's first
       beat
     - S
     - k
     - outcome
   * - largest skew
     - 8,225
     - 0
     - no overflow
   * - the specification's skew, largest stall
     - 8,192
     - 33
     - no overflow
   * - one bit beyond
     - 8,192
     - 34
     - overflow in the second cycle after the stall
   * - one bit of skew beyond
     - 8,226
     - 0
     - overflow in the cycle after the last track's first beat is offered

After a stall, beats leave at one every second cycle while every track has
a byte ready, so the bits held fall by three per cycle at one decision per
cycle.
Stalls that follow each other before that recovery add up, and the rule of
the previous section decides.

Register port
-------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
   * - ``reg_req``
     - 1
     - in
   * - ``reg_we``
     - 1
     - in
   * - ``reg_addr``
     - 12
     - in, word address
   * - ``reg_wdata``
     - 32
     - in
   * - ``reg_ack``
     - 1
     - out
   * - ``reg_rdata``
     - 32
     - out

The controller raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` and holds them until it samples ``reg_ack`` at 1. The transfer
completes in that cycle, and ``reg_rdata`` is valid in it (0 for a write).
``reg_ack`` is 1 for one cycle per transfer and never while ``reg_req`` is 0.
In the next cycle the controller may lower ``reg_req`` or present the next
transfer.

The inputs are registered, and ``reg_ack`` and ``reg_rdata`` come from flops.
``reg_rdata`` is 0 outside the acknowledge cycle. If the edge of ``clk_reg``
that first samples ``reg_req`` at 1 is edge ``n``, a register held in the
register domain is acknowledged at edge ``n + 2`` (``reg_ack`` is sampled at
1 there). Transfers can follow each other without a gap, so such a transfer
takes three cycles including the one in which it is presented. Registers that
need the sample domain take longer (see "Crossing latency"). While the
register domain is in reset ``reg_ack`` stays 0 and no transfer is taken.

Register map
------------

Addresses are word addresses on ``reg_addr``. Bits not listed read as 0 and
are ignored on writes. "Sample" marks the registers whose access needs the
sample domain.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
     - reset
     - sample
   * - 0x000
     - ``ID``
     - RO
     - [31:0] 0x5244_4331
     - 0x5244_4331
     -
   * - 0x001
     - ``ERROR``
     - W1C
     - [0] unmapped address, [1] write to a read-only register, [2] access
       needed the sample domain while it was in reset
     - 0
     -
   * - 0x002
     - ``DOMAIN``
     - RO
     - [0] sample domain in reset, or not yet reloaded
     - 0
     -
   * - 0x010
     - ``TRACK_ENABLE``
     - RW
     - [7:0] bit t enables track t
     - 0
     -
   * - 0x011
     - ``FREEZE``
     - RW
     - [7:0] bit t freezes the adaptation of track t
     - 0
     -
   * - 0x012
     - ``RATIO``
     - RW
     - [16:0] ``R``, unsigned with 16 fraction bits
     - 0x1_0800
     -
   * - 0x013
     - ``LOOP_SHIFT``
     - RW
     - [3:0] KP, [7:4] KI
     - 0x24
     -
   * - 0x014
     - ``ADAPT_SHIFT``
     - RW
     - [3:0] FIR, [7:4] GAIN, [11:8] PRED
     - 0x3C7
     -
   * - 0x015
     - ``SYNC_MARK``
     - RW
     - [31:0] sync mark, first bit in bit 31
     - 0x1ACF_FC1D
     -
   * - 0x016
     - ``DESKEW_CTRL``
     - RW
     - [0] ACQUIRE: 1 searches the marks and streams, 0 flushes and idles
     - 0
     -
   * - 0x020 + t
     - ``SETTING[t]``
     - RW
     - [5:0] setting; every write starts a change of track t to it
     - 0
     - write
   * - 0x030 + t
     - ``TRACK_STATUS[t]``
     - RO
     - [5:0] active setting, [8] live valid, [9] busy: a setting change or
       memory access of the track waits or runs, [10] loss of lock
       (sticky), [11] load error (sticky), [12] sync mark found
     - 0
     - yes
   * - 0x038
     - ``TRACK_CLEAR``
     - W
     - [7:0] bit t clears track t's sticky bits
     - reads 0
     - yes
   * - 0x040
     - ``DESKEW_STATUS``
     - RO
     - [0] streaming, [1] overflow (sticky), [15:8] tracks whose mark was
       found
     - 0
     - yes
   * - 0x041
     - ``DESKEW_CLEAR``
     - W
     - [1] clears the overflow bit
     - reads 0
     - yes
   * - 0x050
     - ``MEM_ADDR``
     - RW
     - [7:0] word, [8] memory (0 coefficient 256x64, 1 predictor 64x64),
       [11:9] track
     - 0
     -
   * - 0x051
     - ``MEM_WDATA_LO``
     - RW
     - [31:0] write data bits 31:0
     - 0
     -
   * - 0x052
     - ``MEM_WDATA_HI``
     - RW
     - [31:0] write data bits 63:32
     - 0
     -
   * - 0x053
     - ``MEM_CMD``
     - W
     - [0] read, [1] write (wins over [0]); starts an access, 0 does nothing
     - reads 0
     - yes
   * - 0x054
     - ``MEM_STATUS``
     - RO
     - [0] busy, [1] done, [3:2] error: 0 none, 1 active setting, 2 BIST
       running, 3 sample domain in reset, kept from the previous access
       while busy is 1
     - 0
     -
   * - 0x055
     - ``MEM_RDATA_LO``
     - RO
     - [31:0] read data bits 31:0
     - 0
     -
   * - 0x056
     - ``MEM_RDATA_HI``
     - RO
     - [31:0] read data bits 63:32
     - 0
     -
   * - 0x060
     - ``BIST_CTRL``
     - W
     - [0] start
     - reads 0
     - yes
   * - 0x061
     - ``BIST_STATUS``
     - RO
     - [0] busy, [1] done, [2] fail (any SRAM), [3] refused
     - 0
     - yes
   * - 0x062
     - ``BIST_FAIL``
     - RO
     - [23:0] bit n fails SRAM n
     - 0
     - yes
   * - 0x070 + n
     - ``BIST_SIGNATURE[n]``
     - RO
     - [15:0] signature of SRAM n, n = 0 to 23
     - 0xFFFF
     - yes

SRAM ``n`` is the coefficient memory of track ``t`` for ``n = 2t``, its
predictor memory for ``n = 2t + 1``, and the deskew buffer of track ``t`` for
``n = 16 + t``. A read of a write-only register returns 0 without an error.
The shift fields take the values that the front end and detector sections of
the specification define. The register reset values are listed again, as
data, in ``model/regfile.py``.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

The register file owns every configuration bit, and the tracks and the stream
use a copy of it in the sample domain. A write to ``TRACK_ENABLE`` to
``DESKEW_CTRL`` or to ``SETTING[t]`` is acknowledged once the copy holds the
new value, so from the acknowledge on the tracks and the stream use it. A
``SETTING[t]`` write starts its change in the same cycle of ``clk_sample`` in
which the copy takes it. ``TRACK_CLEAR``, ``DESKEW_CLEAR`` and ``BIST_CTRL``
likewise act before their acknowledge.

Status registers are read from the sample domain at the time of the read.
Every effect of an earlier write is visible in them, so a ``TRACK_STATUS[t]``
read after a ``SETTING[t]`` write shows that change busy or finished.

Memory access
~~~~~~~~~~~~~

An access to a settings SRAM is set up in ``MEM_ADDR`` and ``MEM_WDATA_LO``
and ``MEM_WDATA_HI``, and started by writing ``MEM_CMD``. The ``MEM_CMD``
write is acknowledged at once, with ``MEM_STATUS`` busy 1 and done 0, and the
access runs behind it. When it ends, busy falls and done rises with the
error code. ``MEM_RDATA_LO`` and ``MEM_RDATA_HI`` take the data of a read
that ends with error 0, and keep it otherwise. The predictor memory uses word
bits 5:0. One access is in flight at a time.

Setting s of track t occupies words 4s to 4s+3 of the track's coefficient
memory and word s of its predictor memory. Coefficient word w holds the FIR
tap accumulators 3w, 3w+1 and 3w+2 in bits 19:0, 39:20 and 59:40 (word 3
holds tap 9 alone), with every other bit 0. The predictor word holds the
first predictor tap's accumulator in bits 13:0, the second's in 27:14, the
loop integrator in 47:28 and the gain accumulator in 63:48. A setting is
valid once all five of its words have been written since the last reset or
BIST, by register or by a save; a change to a setting that is not valid ends
with the load error and leaves live valid 0. A write to ``MEM_ADDR``,
``MEM_WDATA_LO``, ``MEM_WDATA_HI`` or ``MEM_CMD`` while busy is 1 is held,
with ``reg_ack`` delayed, until the access ends.

Memory BIST
~~~~~~~~~~~

Writing 1 to ``BIST_CTRL[0]`` starts the March test of all 24 SRAMs, in four
groups of six (partition g's four and the deskew buffers of tracks 2g and
2g+1). ``BIST_STATUS`` busy is 1 for 264,210 cycles of ``clk_sample`` (1.76 ms). While it runs
the stream is flushed and idle, and each partition's settings are cleared as
its group starts: afterwards every setting must be written again before a
change can load it. At the end busy falls, done rises, and fail is the OR of
``BIST_FAIL``. A fault-free run gives the signatures of the specification's
"Memory BIST" section. A start that is refused sets refused and changes
nothing else. An accepted start clears done, fail and refused.

Crossing latency
----------------

The table gives the cycles of ``clk_reg`` from the edge that first samples
``reg_req`` to the edge that samples ``reg_ack``, with both clocks at their
nominal periods and the sample domain out of reset and reloaded.

.. list-table::
   :header-rows: 1

   * - transfer
     - cycles
   * - any read or write of a register held in the register domain,
       ``MEM_CMD`` included
     - 2
   * - configuration write, ``SETTING[t]``, ``TRACK_CLEAR``,
       ``DESKEW_CLEAR``, ``BIST_CTRL`` write
     - 9 or 10
   * - read of ``TRACK_STATUS``, ``DESKEW_STATUS``, ``BIST_STATUS``,
       ``BIST_FAIL``, ``BIST_SIGNATURE``
     - 9 or 10

Each crossing passes two synchronizers, and one that samples its input as it
changes may take one cycle more, so the crossing figures can reach 12. A
transfer waits longer in three cases: a held write waits for a memory access
to end, every transfer waits while the register file reloads the sample
domain after a reset (see "Resets"), and a configuration write while the
sample domain is in reset takes 2 cycles because it only updates the
register.

A memory access runs for the cycles below, counted from the edge that
samples the ``MEM_CMD`` acknowledge to the first edge that can sample
``reg_req`` of a ``MEM_STATUS`` read that returns done. They hold when the
track is idle. An access that finds the track in a setting change waits for
the change, which takes 8 to 18 cycles of ``clk_sample`` (specification,
"Setting change").

.. list-table::
   :header-rows: 1

   * - outcome
     - cycles
   * - write, error 0
     - 8
   * - read, error 0
     - 9
   * - error 1, active setting
     - 7
   * - error 2, BIST running
     - 5

Resets
------

Each reset port is synchronized in its own domain. The logic behind it is in
reset from two or three cycles after the port falls until two or three cycles
after it rises, and the top's logic of the sample domain, which registers the
reset once more, one cycle later than that. ``sample_rst_n`` must stay low for at least 16 cycles of
``clk_sample`` and ``reg_rst_n`` for at least 16 cycles of ``clk_reg``, with
both clocks running, alone or together. A reset shorter than that may leave
the two domains out of step.

.. list-table::
   :header-rows: 1

   * - state
     - ``sample_rst_n`` alone
     - ``reg_rst_n`` alone
   * - register values
     - kept
     - reset values
   * - ``ERROR``, ``MEM_STATUS``, ``MEM_RDATA``
     - kept
     - 0
   * - configuration used by the tracks and stream
     - reset values (every track disabled, ACQUIRE 0) until the reload
     - kept until the register reset values are pushed across
   * - live values, settings valid flags, active setting, sticky status
     - cleared
     - kept
   * - SRAM contents
     - kept, but no setting is valid
     - kept
   * - BIST results
     - cleared (``BIST_STATUS`` and ``BIST_FAIL`` 0, signatures 0xFFFF)
     - kept
   * - stream
     - flushed, acquires again after the reload if ACQUIRE is 1
     - flushed by the pushed ACQUIRE 0
   * - a setting change, memory access or BIST in progress
     - abandoned
     - runs to its end

After ``sample_rst_n`` alone, the register file reloads the sample domain's
copy of the configuration before any track can restart. Until then every
track is disabled and the stream idles. The reload is taken 14 to 20 cycles of
``clk_sample`` after the port rises, and ``DOMAIN[0]`` reads 0 from 14 to 17
cycles of ``clk_reg`` after it rises (19 with late synchronizers). ``DOMAIN[0]``
reads 1 from at most 7 cycles of ``clk_reg`` after the port falls. The
register port keeps serving the registers of the register domain throughout.

After ``reg_rst_n`` alone, the register file waits three cycles, then pushes
its reset values to the sample domain, and serves the next transfer only
after that, 15 cycles of ``clk_reg`` after the port rises. A transfer
presented in the first cycle after the reset ends is served then. A transfer
that is still in progress when the register domain enters reset is not
acknowledged, and the controller presents it again. If it had reached the sample domain, it took
effect there exactly once or not at all: a ``SETTING`` write started its
change once or not, and a memory write was made whole or not made.

After both together, the register file pushes its reset values once the
sample domain is out of reset.

The pushed reset values clear ``TRACK_ENABLE`` and ``ACQUIRE``, so every
track stops with its timing loop, phase and adapted values as they were. A
track decodes again, once enabled, only after its timing loop has locked to
the signal that then arrives. Where the signal jumps across the stop, the
track recovers as "Recovery after a jump" states, and no bound is given for a
larger jump. The stream's restart after a register reset is defined for
samples that run on continuously from the stop. After the tape has been
moved, the sample domain must be reset as well.

While the sample domain is in reset, or not yet reloaded, as shown by
``DOMAIN[0]``:

- a status read returns 0 and sets ``ERROR[2]``.
- a ``SETTING[t]`` write stores the value but starts no change, and sets
  ``ERROR[2]``. ``TRACK_CLEAR``, ``DESKEW_CLEAR`` and ``BIST_CTRL`` writes
  do nothing and set ``ERROR[2]``.
- a ``MEM_CMD`` write ends the access at once with error 3 and sets
  ``ERROR[2]``.
- a configuration write is stored and reaches the tracks with the reload.
  It sets no error.

A transfer that needs the sample domain and is in flight when the sample
domain enters reset ends either normally, if the sample domain answered
first, or as above. A memory write that ends with error 3 may or may not
have been made.

Access order
------------

The port serves one transfer at a time, in order, and a crossing write acts
before its acknowledge. The rules where requests meet on one resource:

- An access to a word of the active setting (``MEM_ADDR`` word bits 7:2 of
  the coefficient memory, or 5:0 of the predictor memory, equal to the active
  setting) ends with error 1 and changes nothing while the track's live
  valid bit is 1. With live valid 0, after a load error or BIST, the access
  is carried out.
- An access started while BIST runs, from the ``BIST_CTRL`` write that
  starts it until busy falls, ends with error 2.
  Near the end of BIST an access may see BIST running or over, and the order
  is then free.
- A ``SETTING[t]``, ``TRACK_CLEAR``, ``DESKEW_CLEAR`` or ``BIST_CTRL`` write
  while a memory access is busy is held until the access ends, so the change
  runs after the access.
- An access started during a change of its track waits until the change is
  over and is checked against the setting that the change made active.
- A ``BIST_CTRL`` start is refused (refused set, nothing else changes) while
  any track's change or memory access is in progress, a save included. It is
  also refused while BIST runs. A start written directly after a
  ``SETTING`` write can find that change still running or already over, and
  the order is then free: either BIST is refused and the change completes,
  or the change completes and BIST runs. Software that wants BIST to run
  first reads ``TRACK_STATUS`` busy 0 on every track.
- A ``SETTING[t]`` write during BIST stores the setting, and the change runs
  after BIST in the track's partition, where it finds the setting not valid
  (load error, live valid 0) unless the partition's group had not yet
  started, in which case the change runs before the group and its outcome
  depends on the setting's valid flag then. So in that window whether the
  load-error flag is set depends on timing. Either way live valid is 0 after
  BIST.
- A configuration write during a change or BIST takes effect at once.

Errors
------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read of an unmapped address
     - returns 0, sets ``ERROR[0]``
   * - write to an unmapped address
     - ignored, sets ``ERROR[0]``
   * - write to a read-only register
     - ignored, sets ``ERROR[1]``
   * - access that needs the sample domain while it is in reset
     - as listed under "Resets", sets ``ERROR[2]``
   * - memory access to the active setting
     - ``MEM_STATUS`` error 1
   * - memory access during BIST
     - ``MEM_STATUS`` error 2
   * - memory access while the sample domain is in reset
     - ``MEM_STATUS`` error 3, sets ``ERROR[2]``
   * - BIST start while busy
     - ``BIST_STATUS`` refused

Every transfer is acknowledged, errors included. ``ERROR`` bits stay set
until a write of 1 clears them.

Scan test
---------

While ``test_mode`` is 0, every ``scan_out`` bit is 0, from power-up on and
whatever the resets, clocks and chains do. An AND gate with ``test_mode``
beside each pin gives this, so that the block's test outputs are known and
quiet in functional and BIST operation. A chain that ended on a flop with a
reset would have been known only after a reset and would still toggle with
functional data. In shift and capture each bit is its chain's last flop, one
gate and one buffer later. After ``test_mode`` changes, the tester waits at
least one shift period (20 ns) before the next clock edge and before it
strobes ``scan_out``. The change reaches ``scan_out`` within 1.5 ns.

A scan test holds ``test_mode`` at 1 through every shift and capture, and
``scan_en`` chooses between them. No check times a change of ``test_mode``,
so it may change only while no clock runs. Group 0 is the top
and group p + 1 is partition p.

.. list-table::
   :header-rows: 1

   * - operation
     - ``test_mode``
     - ``scan_en``
     - ``scan_clk[g]``, period 20 ns (50 MHz)
   * - shift
     - 1
     - 1
     - rises at 4g ns and falls at 4g + 1 ns
   * - capture
     - 1
     - 0
     - all five rise at 0 and fall at 10 ns

Each test port is timed against the rising edges of one group. An input
changes only within its window after such an edge and then holds until the
next one. ``scan_out`` changes no earlier than an edge of group 0 and is
stable from 5.0 ns before the next one. The windows count from the edge as
it reaches the group's flops on average, and for groups 1 to 4 in shift from
the edge at the pin.

.. list-table::
   :header-rows: 1

   * - port
     - operation
     - group
     - window after the edge (ns)
   * - ``scan_en``
     - switch between shift and capture
     - 0
     - 0 to 5.0
   * - ``sample_rst_n``, ``reg_rst_n``
     - capture, held at 1 in shift
     - 0
     - 0 to 5.0
   * - ``scan_in[c]``, partition p = c / 5
     - shift
     - 4 for p = 0, p for p = 1 to 3
     - 0 to 3.0
   * - ``scan_in[c]``
     - capture
     - 0
     - 0 to 3.0
   * - ``adc_data``, ``adc_valid`` of partition p
     - shift and capture
     - p + 1
     - 0 to 3.0
   * - ``m_axis_tready``
     - shift and capture
     - 0
     - 0 to 3.6
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - shift and capture
     - 0
     - 0 to 5.5

In both test modes ``m_axis_tdata`` and ``m_axis_tvalid`` are stable from
3.6 ns, and ``reg_ack`` and ``reg_rdata`` from 5.5 ns, before the next edge
of group 0.

The switch of ``scan_en`` is timed with the five clocks in phase, as in
capture. Where the groups' edges differ, as in shift, the last shift edge of
every group must have reached all of its flops before ``scan_en`` changes:
it may change no earlier than 5.1 ns (the clock insertion limit) after the
latest rising edge of any group at the pins (group 4's in shift), and no
later than 10.1 ns after it, and the next rising edge of every group must
come at least one shift period (20 ns) after that change. This holds on the
way into capture and back into shift. The resets change only in capture,
where the clocks meet that rule by themselves.

Windows at the pins
~~~~~~~~~~~~~~~~~~~

The tables below give each group's clock arrival at its flops and the
windows at the pins that follow from the budgets above. They are written by
``make test-windows`` from the flat timing run on the signed-off layouts of
both levels (runs/14), with extracted parasitics and the 5% derates at the
slow and fast corners.

- An input may change from the early arrival at the budget's reference pin
  to its late arrival plus the budget.
- An output is stable from its budget before the early arrival at the
  reference pin to the late arrival there, around the next edge of group 0.
- In shift the inputs of groups 1 to 4 count from the edge at the pin, and
  so does the switch of ``scan_en`` after a shift, so they need no arrival.

A tester cannot tell the corner, so it must keep to the column for both
corners, where the two windows overlap.

.. include:: test_windows.inc
