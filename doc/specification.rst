ANNECY-RDC specification
========================

ANNECY-RDC is the read channel of an eight-track tape drive. Each track takes
one 6-bit ADC sample per cycle of the 150 MHz sample clock, recovers symbol
timing with an interpolator and a decision-directed loop, equalizes to a PR4
target and detects bits with a 16-state noise-predictive Viterbi detector. The
eight bit streams are aligned on their sync marks and leave as one 64-bit
AXI4-Stream. The block is built in IHP SG13G2 in two levels: the partition
``rdc_pair`` carries two tracks and is placed four times, and the top
``annecy_rdc`` holds the deskew buffers, the register file, memory BIST and
test control.

What is seen at the ports and registers is in ``interface.rst``. This document
describes the inside: units, number formats, pipeline, memories, clocks,
floorplan and budgets.

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - contents
   * - top
     - ``annecy_rdc``
     - 1
     - deskew, sync-mark alignment, output packer, register file, clock
       domain crossings, memory BIST controller, clock and test control
   * - partition
     - ``rdc_pair``
     - ``u_pair0`` to ``u_pair3``
     - two tracks (``rdc_track``), their four settings SRAMs, reset
       synchronizer, memory access and BIST ports

``TRACKS_PER_PAIR`` in ``rdc_pkg`` is 2. Track ``t`` lives in partition
``t / 2`` as its track ``t % 2``. The partition has one clock, ``clk``, and
every port of it belongs to that clock.

Number formats
--------------

All arithmetic is two's complement. A right shift written ``>>>`` is
arithmetic and rounds toward minus infinity. ``sat_N(x)`` clamps ``x`` to the
range of an ``N``-bit signed number.

.. list-table::
   :header-rows: 1

   * - signal
     - width
     - format
   * - ADC sample ``x``
     - 6
     - signed integer
   * - phase ``tau``
     - 17
     - unsigned, 16 fraction bits, in sample periods
   * - interpolation phase ``mu``
     - 8
     - unsigned fraction, ``tau[15:8]``
   * - symbol ratio ``R``
     - 17
     - unsigned, 16 fraction bits, symbol period over sample period
   * - interpolator output ``y``
     - 9
     - signed, six times the interpolated sample
   * - FIR coefficient accumulator (taps 0 and 3 to 9)
     - 18
     - signed; the live coefficient is bits 17:10 (8 fraction bits); its
       settings word is 20 bits with bits 19:18 repeating bit 17
   * - FIR taps 1 and 2
     - constant
     - 1.0 (the main tap) and 0
   * - equalizer output ``z`` and gain output ``q``
     - 10
     - signed
   * - gain accumulator
     - 16
     - unsigned; the gain is bits 15:6 (8 fraction bits)
   * - loop integrator
     - 20
     - signed
   * - predictor tap accumulator
     - 14
     - signed; the tap is bits 13:4 (8 fraction bits)

Track pipeline
--------------

The stages up to the interpolator advance on the track's sample valid. The
interpolator emits a symbol strobe, and every stage after it advances only on
that strobe, so that a sample instant without a symbol is a bubble that never
enters the equalizer's delay line or the detector. Only this datapath is
clock-gated, with one gate for the sample stages and one for the symbol
stages. The SRAM wrappers, memory access, setting save and restore, status
and the decision output run on the free clock.

.. list-table::
   :header-rows: 1

   * - stage
     - function
     - registers
   * - input
     - partition input register, outside the loop
     - 1
   * - interpolator
     - four-tap cubic Farrow: branch coefficients, two Horner steps, last
       Horner step
     - 3
   * - equalizer
     - 10-tap FIR, main tap at index 1, products, adder tree
     - 2, plus a cursor delay of 1 symbol
   * - gain and slicer
     - digital gain, PR4 ternary decision and error
     - 1
   * - timing detector, loop filter, phase
     - Mueller-Muller detector, proportional-integral filter and phase
       accumulator in one cycle
     - 1
   * - detector
     - 16-state NPML Viterbi on PR4 with two predictor taps, radix-2 ACS
     - branch metrics 2, ACS 1 per symbol
   * - survivor
     - register exchange, 30 symbols deep, read at the state with the
       smallest path metric
     - 2 for the search, then ``dec_bit``

Timing loop latency
~~~~~~~~~~~~~~~~~~~

The requirement counts from an interpolator input to the phase correction
that it causes. The point that the interpolator computes lies between its
second and third taps, which entered one and two cycles before the newest
one, so the interpolator contributes two cycles of sample delay on top of its
three registers. We count from the older of the two samples around the
interpolated point to the phase register that the resulting timing error
updates:

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - interpolator sample delay
     - 2
   * - interpolator registers
     - 3
   * - equalizer cursor delay (main tap at index 1)
     - 1
   * - equalizer registers
     - 2
   * - gain and slicer
     - 1
   * - detector, loop filter and phase accumulator
     - 1
   * - total at the full rate
     - 10
   * - with one bubble inside the loop
     - 11

The limit is 11 cycles, counted in cycles with the track's sample valid
high. A bubble is a sample instant without a symbol, which happens because the
ADC runs faster than the symbol rate. After the strobe that starts the count,
the symbol stages advance four times before the phase register is updated,
so the count stays within 11 while three steps of the phase accumulator span
less than four samples. A step is at most ``R`` plus the integrator's share
(2^-5) plus the largest proportional correction, which is
768 / 2^(kp_shift + 8) sample (0.19 at the reset ``kp_shift`` of 4). The operating conditions in
``interface.rst`` therefore limit ``R`` to 1.10 and ``kp_shift`` to 4 or
more, which gives 3 x (1.10 + 0.031 + 0.19) = 3.96 samples. A smaller
``kp_shift`` or a larger ``R`` lets two bubbles fall inside the loop.

Adaptation
~~~~~~~~~~

The FIR's main tap (index 1) and the tap beside it (index 2) are not adapted.
The gain sets the amplitude, and the two fixed taps hold the response's phase,
so that neither the gain nor the timing loop can trade with the FIR. The
detector takes its input after the gain. All adaptation (FIR, predictor, gain,
loop integrator) is frozen while the track's freeze bit is set and during a
setting change.

Settings memories
-----------------

Each track keeps 64 settings (wrap, direction and speed) of its adapted
values in two single-port SRAMs. The 256x64 coefficient memory holds four
words of each setting and the 64x64 predictor memory one. On a setting change
the track saves its live values to the old setting and loads the new one.
The register port reaches every word through the partition's memory access
port.

Word layout
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - memory
     - word
     - bits
     - contents
   * - coefficient
     - ``4s + w``, ``w`` = 0 to 3
     - 19:0, 39:20, 59:40
     - accumulators of FIR taps ``3w``, ``3w + 1`` and ``3w + 2``
   * - coefficient
     - ``4s + w``
     - 63:60
     - zero
   * - predictor
     - ``s``
     - 13:0, 27:14
     - accumulators of predictor taps ``p1`` and ``p2``
   * - predictor
     - ``s``
     - 47:28
     - loop integrator
   * - predictor
     - ``s``
     - 63:48
     - gain accumulator

Taps 10 and 11 do not exist, so word 3 of a setting holds tap 9 alone in
bits 19:0. A load ignores every bit that holds no field, and a save writes
those bits as zero. The front end keeps less than a full field of some
taps, so a load followed by a save changes them:

- taps 1 and 2 are constants, so a load ignores their fields and a save
  writes 1.0 (0x40000) and 0.
- an adapted tap keeps bits 17:0 of its field, and a save writes bits 19:18
  as copies of bit 17.

Flags
~~~~~

- Each setting has five written bits, one for each of its words. A word's
  bit is set by a register write to it that succeeds, and all five are set by
  a save of the setting. The setting is valid when all five are set. Reset
  clears every bit, and so does BIST for as long as ``bist_en`` is 1.
- Live-valid says that the live values came from a load and may be saved. A
  load sets it, and a load error, reset and BIST clear it.
- The active setting is the target of the last change, whether its load
  succeeded or not, and 0 after reset. After a load error the live values
  still come from the earlier setting, but live-valid is clear, so they are
  never saved over either setting.
- The load error flag is sticky. A change that finds its new setting not
  valid sets it, and ``cfg_clear`` clears it. A set in the same cycle wins.

Setting change
~~~~~~~~~~~~~~

``cfg_select`` starts a change to ``cfg_setting``. The track then:

1. freezes its adaptation and waits four cycles. The front end and the
   detector must stop changing their live values within four cycles of
   ``adapt_freeze`` rising, and they keep decoding during the change.
2. writes the live values to the active setting in four cycles, if
   live-valid is set, and marks the setting valid. The predictor word is
   written together with coefficient word 0.
3. loads the new setting, if it is valid. Its four coefficient words are read
   in four cycles, the predictor word together with word 3, and three cycles
   after the last read every live value is replaced in one cycle
   (``state_load``). If the setting is not valid, the load error flag is set,
   live-valid is cleared and the live values are kept.
4. makes the new setting active, waits two cycles and releases the freeze.

``sts_busy`` is high for these numbers of cycles, from three cycles after the
``cfg_select`` pulse at the partition's ports:

.. list-table::
   :header-rows: 1

   * - change
     - cycles busy
   * - load only (live-valid clear)
     - 14
   * - save and load
     - 18
   * - save, then load error
     - 12
   * - load error only
     - 8

Memory access
~~~~~~~~~~~~~

One access at a time is in flight in a partition. ``mem_req`` is a one-cycle
pulse, and ``mem_we``, ``mem_addr`` and ``mem_wdata`` are held until
``mem_ack``. ``mem_addr[9]`` selects the track, ``mem_addr[8]`` the memory
(0 coefficient, 1 predictor) and ``mem_addr[7:0]`` the word. The predictor
memory uses bits 5:0, so its words 64 to 255 are words 0 to 63 again.

A word belongs to the active setting if its coefficient address has bits 7:2
equal to the active setting, or its predictor address has bits 5:0 equal to
it. The outcomes, with the cycles from ``mem_req`` to ``mem_ack`` at the
partition's ports:

.. list-table::
   :header-rows: 1

   * - outcome
     - ``mem_err``
     - cycles
   * - write done
     - 0
     - 5
   * - read done, ``mem_rdata`` valid with ``mem_ack`` and held until the
       next one
     - 0
     - 7
   * - refused, the word belongs to the active setting while live-valid is
       set
     - 1
     - 4
   * - refused, ``bist_en`` is 1 in the cycle of ``mem_req``
     - 2
     - 3

A refused access changes nothing. The times above hold when the track is
idle. Accesses and changes are ordered as follows:

- An access that arrives during a change, or while one waits, waits until the
  change is over. It is then checked against the setting that the change made
  active. If a change and an access arrive in the same cycle, the change goes
  first.
- A change that arrives during an access waits for it. A change that arrives
  during another change runs after it. Only the latest waiting change is
  kept, so a second ``cfg_select`` before the first has started replaces it.
- While ``bist_en`` is 1 no change starts, and a waiting change starts after
  BIST. An access ends at once with error 2, also one that was waiting.
- The top starts BIST only when every track is idle. If ``bist_en`` rises
  during an access anyway, the access ends with error 2. If it rises during a
  change before the new setting is active, the change is cut short and starts
  again after BIST, where it finds the setting not valid.

The wrappers drop a functional operation unless ``bist_en`` was 0 in its
cycle and the two before (see "Wrapper timing"). The settings control offers
none in the two cycles after ``bist_en`` falls, because an access reaches the
wrappers two cycles after its request and a save five cycles after the
change starts, and every cycle in between checks ``bist_en``. The only
operation dropped is one offered in the cycle in which ``bist_en`` cuts it
short.

Reset
~~~~~

The partition's reset clears the flags, live-valid, the active setting, the
load error, and any waiting change or access, and the live values return to
their reset values. The SRAMs keep their contents. Every flop that drives a
macro's enables or address is cleared synchronously, so a macro operation is
done whole or not at all. A reset in the middle of a save therefore leaves
each word of the old setting either old or saved, and touches no other word.
Because the flags are clear afterwards, every setting must be written again
before it can be loaded.

Memory BIST
-----------

Every SRAM is tested by the March algorithm of "Uma Nova Arquitetura de FPGA
para Aplicações DSP Integrando Capacidades de BIST" (section 3.3, "Teste de
Memórias RAM", and its Figure 2b), which applies every state of a
twisted-ring counter to every word. The read data is checked against the
expected pattern and compacted into a 16-bit signature register, as in the
signature analyser of the same document's section on pseudo-random test
("Teste Pseudo-aleatório", Figure 3). The controller sits in the top and
drives each wrapper's ``bist_*`` inputs. Each wrapper drives the macro's own
BIST port and holds one ``rdc_bist_compare``.

Patterns
~~~~~~~~

The test uses 129 patterns, ``p`` = 0 to 128. The 7-bit ``bist_pattern``
port carries ``k = p mod 128``. Patterns 128 and 0 have the same word (all
zeros), so the 7-bit index loses nothing. Bit ``i`` of the 64-bit word of
index ``k`` is:

- 1 if ``i < k``, for ``k`` up to 64,
- 1 if ``i >= k - 64``, for ``k`` from 65 to 127.

So the words run 0x0, 0x1, 0x3, ... 0xFFFF_FFFF_FFFF_FFFF at ``k`` = 64, then
0xFFFF_FFFF_FFFF_FFFE, ... 0x8000_0000_0000_0000 at ``k`` = 127, and 0x0
again. A memory narrower than 64 bits takes the low bits of the 64-bit word.
``rdc_bist_pattern`` computes this word in every wrapper, for the write
data and for the check.

Order
~~~~~

The reference gives the patterns and leaves the order of reads and writes
open. We apply them as 130 March elements, each over the addresses 0 to 255
in ascending order, one operation per cycle:

.. list-table::
   :header-rows: 1

   * - element
     - at each address
     - cycles
   * - 0
     - write pattern 0
     - 256
   * - ``e`` = 1 to 128
     - read pattern ``e - 1``, then write pattern ``e`` in the next cycle
     - 128 x 512
   * - 129
     - read pattern 128
     - 256

Each read expects the word that the previous element left at its address,
so every word is read once with each pattern. One group takes 256 + 65,536 +
256 = 66,048 cycles, with 33,024 reads of a 256-word memory. The 64-word
predictor memory ignores addresses 64 to 255: its wrapper issues no macro
operation and no check for them, which leaves 8,256 reads. The operation,
address and pattern index come from flops in the controller, and the
wrappers take them as a write and a read of the index on their port, so
the order needs no change in the partition.

Wrapper timing
~~~~~~~~~~~~~~

The wrapper registers the macro's enables, address and write data (the BIST
data as its 7-bit pattern index), so an operation presented at the wrapper's
inputs in cycle ``c`` reaches the macro pins in cycle ``c + 1``. ``bist_en``
takes one more flop to the macro's ``A_BIST_EN`` pin. This lets the wrapper
see an edge of ``A_BIST_EN`` one cycle ahead, and it holds both ``A_MEN``
and ``A_BIST_MEN`` low in the cycle before and the cycle after every edge,
as the macro's datasheet asks. The flop of ``A_BIST_EN`` (and ``B_BIST_EN``)
has no reset and always follows the first one, which the reset clears. A
reset in mid-BIST therefore clears the enables at its first edge and
``A_BIST_EN`` at the next, so the macro never sees an operation beside the
edge.

Seen from the wrapper's inputs:

- a BIST operation in cycle ``c`` is carried out only if ``bist_en`` is 1 in
  cycles ``c - 2``, ``c - 1`` and ``c``. The controller may issue the first
  operation two cycles after it raises ``bist_en`` and may lower ``bist_en``
  in the cycle after the last operation.
- a functional operation in cycle ``c`` is carried out only if ``bist_en`` is
  0 in cycles ``c - 2`` to ``c``. Any other operation is dropped.
- ``bist_wen`` and ``bist_ren`` are never 1 together. ``A_BM`` and
  ``A_BIST_BM`` are all ones.

Check and signature
~~~~~~~~~~~~~~~~~~~

A read at the macro pins in cycle ``c`` leaves its data in the wrapper's
read flop in cycle ``c + 2``. ``rdc_bist_compare`` delays the read flag and
the pattern index by that latency (``LATENCY`` = 2) and, in that cycle,
compares the read flop with the pattern's word. A mismatch sets the sticky
fail flag.

In the same cycle the read word ``d`` of ``W`` bits updates the signature
``S``. The word is zero-extended to a multiple of 16 bits and folded by
exclusive-or of its 16-bit slices, ``f = d[15:0] ^ d[31:16] ^ ...`` (four
slices for 64 bits, two for 32). The register then steps as an internal-XOR
LFSR with the polynomial x^16 + x^12 + x^3 + x + 1:

``S' = ((S << 1) mod 2^16) ^ (S[15] ? 0x100B : 0) ^ f``

``S`` is 0xFFFF after reset and after ``bist_clear``, which also clears the
fail flag. Only reads update the signature. The fail flag and the signature
are final four cycles after the last read reaches the wrapper's inputs.

A fault-free memory ends the whole sequence with these signatures, computed
by the reference model (``model/bist.py``):

.. list-table::
   :header-rows: 1

   * - memory
     - words x bits
     - reads
     - signature
   * - coefficient
     - 256 x 64
     - 33,024
     - 0x8603
   * - predictor
     - 64 x 64
     - 8,256
     - 0x6084
   * - deskew buffer
     - 256 x 32
     - 33,024
     - 0xFEB1

The reads see the same words in the same order as when each address is
written and read back at once, so a unit testbench that drives a wrapper
that way expects the same signatures.

Address faults
~~~~~~~~~~~~~~

Take address bit 3 of a single-port SRAM stuck at 0, so that address
``a + 8`` (bit 3 set) reaches the word of address ``a``. In element ``e``,
address ``a`` is read and then written with pattern ``e`` before address
``a + 8`` is read, and that read expects pattern ``e - 1``. Consecutive
patterns always differ, in one bit, so the first read of address 8 in
element 1 already sets the fail flag, and each of elements 1 to 128 puts
wrong words into the signature. Only element 129 reads what it expects. A
write followed at once by a read of the same address reads back whatever it
wrote, so that order would pass this fault with the fault-free signature.
The 32-bit deskew buffer sees such a
fault in every element but those whose two patterns have equal low 32 bits
(``e`` = 33 to 64 and 97 to 128). With bit 3 stuck at 0 the model gives:

.. list-table::
   :header-rows: 1

   * - memory
     - fail
     - signature
   * - coefficient 256 x 64
     - 1
     - 0xF46A
   * - predictor 64 x 64
     - 1
     - 0x039B
   * - deskew buffer 256 x 32
     - 1
     - 0xF2CD

The netlist BIST run with the top's RTL around the partition's final
netlist (``make netlist-bist-top-rtl``), with the kit's single-port model
changed so that the macro ignores address bit 3, gave ``BIST_STATUS`` 0x6,
fail on all 16 single-port SRAMs with exactly these two signatures, and the
fault-free signature on the eight deskew buffers, whose model was left as
it is. The same run without the change passed with the fault-free
signatures on all 24.

Partition
---------

The partition ``rdc_pair`` holds two tracks, a reset synchronizer and a
register on every port. Each track (``rdc_track``) contains the front end
(``rdc_frontend``), the detector (``rdc_detector``), the settings control
(``rdc_settings``) and its two SRAM wrappers. Samples enter on the west edge
and everything else on the east edge.

``TRACKS_PER_PAIR`` is 2. The requirements accept 1 or 2 and plan about
28,000 cells a partition. A one-track partition comes nearer that plan, at
23,413 cells against the two-track partition's 47,448 (runs/19), but four
copies of it would carry four tracks, 12 SRAMs, a 32-bit stream and
600 MS/s, against the eight tracks, 24 SRAMs, 64-bit stream and 1,200 MS/s
that this specification fixes. The planned partition size is therefore
corrected to the measured count, 49,430 cells since the detector's
best-state readout and the timing loop's hang-up detector with its lock
flag (runs/29).

Ports
~~~~~

With ``T`` = ``TRACKS_PER_PAIR`` = 2:

.. list-table::
   :header-rows: 1

   * - port
     - width
     - direction
     - description
   * - ``clk``
     - 1
     - in
     - sample clock, or its shift group's scan clock in test mode
   * - ``rst_n``
     - 1
     - in
     - reset, active low, synchronized inside
   * - ``test_mode``, ``scan_en``
     - 1 each
     - in
     - test controls
   * - ``scan_in``, ``scan_out``
     - 5 each
     - in, out
     - scan chain heads and ends, ``scan_out`` low until the chains are
       stitched (the partition's; the top's are 0 outside test)
   * - ``adc_data``, ``adc_valid``
     - 6T, T
     - in
     - samples, bits ``6t+5:6t`` for track ``t``
   * - ``dec_bit``, ``dec_valid``
     - T each
     - out
     - decisions, ``dec_valid`` a one-cycle pulse for each bit
   * - ``cfg_enable``, ``cfg_freeze``
     - T each
     - in
     - track enable and adaptation freeze, levels
   * - ``cfg_setting``, ``cfg_select``
     - 6T, T
     - in
     - target setting and a one-cycle pulse that starts the change
   * - ``cfg_clear``
     - T
     - in
     - one-cycle pulse, clears loss of lock and load error
   * - ``cfg_ratio``, ``cfg_*_shift``
     - 17, 4 each
     - in
     - loop and adaptation settings shared by both tracks
   * - ``sts_lol``, ``sts_load_error``
     - T each
     - out
     - sticky loss of lock and load error
   * - ``sts_live_valid``, ``sts_busy``, ``sts_active``
     - T, T, 6T
     - out
     - settings status
   * - ``mem_req``, ``mem_we``, ``mem_addr``, ``mem_wdata``
     - 1, 1, 10, 64
     - in
     - memory access request
   * - ``mem_ack``, ``mem_err``, ``mem_rdata``
     - 1, 2, 64
     - out
     - memory access result
   * - ``bist_en``, ``bist_men``, ``bist_wen``, ``bist_ren``
     - 1 each
     - in
     - BIST mode and operation of all four SRAMs
   * - ``bist_addr``, ``bist_pattern``, ``bist_clear``
     - 8, 7, 1
     - in
     - BIST address, pattern index, clear of fail flags and signatures
   * - ``bist_sig_sel``, ``bist_fail``, ``bist_sig``
     - 2, 4, 16
     - in, out, out
     - BIST results, SRAM ``n`` = ``2t`` (coefficient) or ``2t + 1``
       (predictor)

Every input except ``clk``, ``rst_n``, ``test_mode``, ``scan_en`` and
``scan_in`` goes into a flop, through at most the reset gate of a control
flop. Every output except ``scan_out`` comes from a flop. Each port therefore
adds one cycle, and the cycle counts in this document are taken at the ports
with these flops included. Status outputs follow the tracks' flags one cycle
late. ``sts_busy`` rises three cycles after a ``cfg_select`` or ``mem_req``
pulse, and ``bist_sig`` follows ``bist_sig_sel`` two cycles later.

BIST signals reach all four wrappers one cycle after the ports, so the rules
of "Wrapper timing" hold at the ports too. The memory access is routed to the
track that ``mem_addr[9]`` selects, and its result comes back from the same
track.

Reset
~~~~~

``rst_n`` passes through ``rdc_reset_sync``, two flops that synchronize both
edges, and in test mode the raw port drives the reset instead. The logic is
in reset from two cycles after ``rst_n`` falls until two cycles after it
rises, with one more cycle when a synchronizer flop resolves late. ``rst_n``
must stay low for at least three cycles of ``clk``. A request presented in
the first cycle in which the synchronized reset is released is accepted, and
one presented earlier is lost.

With ``TRACKS_PER_PAIR`` = 1 the partition holds one track, ``mem_addr[9]``
is not used, ``bist_fail[3:2]`` are zero and ``bist_sig_sel`` values 2 and 3
give zero.

Deskew and output
-----------------

``rdc_stream`` sits in the top, in the sample domain, near the east edge. It
registers the eight ``dec_bit`` and ``dec_valid`` outputs of the partitions
once, and then runs these units:

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``rdc_deskew``
     - 8
     - one track: mark search, room count, packing, SRAM queue, read side,
       ready flags
   * - ``rdc_sync_detect``
     - 8, in ``rdc_deskew``
     - 32-bit history, mark comparison, found flag
   * - ``rdc_sram_tp256x32``
     - 8, in ``rdc_deskew``
     - SRAM wrapper with its pin flops, read flop and BIST check
   * - ``rdc_aligner``
     - 1
     - state of the stream, beat forming a cycle ahead, overflow status
   * - ``rdc_axis_out``
     - 1
     - output register and one skid entry

A decision arrives in the cycle in which it sits in the input flops. The
reference model is ``model/stream.py``, which follows the flops below cycle
by cycle, so that its outputs match the RTL in every cycle. Its first cycle
is the first one in which the stream's own reset copies have left reset.

Paths across the column
~~~~~~~~~~~~~~~~~~~~~~~

The eight buffers stand in four facing pairs along a column of about
1.8 mm, and the aligner and output stage sit near its east edge. A wire
along the column costs most of a cycle once the layout is placed, so every
signal that crosses it leaves a flop and ends in a flop or in a few gates
before one, and no path crosses it twice in one cycle:

- The synchronized reset is registered again beside the flops that it
  clears: once for the input flops, the aligner and the output stage each,
  once for each pair of buffers (for its BIST bus), and twice in each track
  (its own logic and its SRAM wrapper). Every copy changes in the same cycle.
- Each track takes the aligner's state a cycle late into flops of its own,
  ``running`` and ``flushing`` (the reset and the aligner's clear in one
  flop). The track therefore stores, requests and clears one cycle after the
  aligner's state says so, and an overflow counts only while the aligner
  acquires.
- Each track reports two ready flags from flops: a head byte can be taken in
  the next cycle, and a second one in the cycle after. The aligner forms a
  beat a cycle ahead from these flags alone, and sends ``form`` to every track
  from a copy of its own.
- Each pair of buffers keeps a copy of ``SYNC_MARK`` and of the BIST bus. The
  BIST bus thus reaches a buffer one cycle later than before, all of it
  alike.
- ``m_axis_tready`` reaches only ``m_axis_tvalid`` and the ``transferred``
  flag, both beside the east edge. The output register loads only while it
  offers nothing, so a transferred beat is followed by a cycle without
  ``m_axis_tvalid``, and the skid entry takes every formed beat.

States
~~~~~~

.. list-table::
   :header-rows: 1

   * - state
     - what runs
     - next
   * - ``IDLE``
     - every track is cleared; only the histories shift
     - ``ACQUIRE`` when ``ACQUIRE`` is set and no buffer is in BIST
   * - ``ACQUIRE``
     - search, storing after the mark, SRAM traffic, beat forming once all
       eight marks are found
     - ``DRAIN`` on an overflow, on ``ACQUIRE`` at 0 or on BIST
   * - ``DRAIN``
     - from its second cycle no new SRAM request, no beat into the output
       stage, the skid entry dropped, the beat on offer held
     - ``IDLE`` after the first cycle in which no beat is on offer

The history register of a track takes every valid decision in every state.
After the mark the same register packs the stored decisions, because a bit
that is not stored either overflows, and is followed by a flush, or arrives
before the mark.

Track path
~~~~~~~~~~

At one decision per cycle, the word that the 32nd stored decision completes
moves as follows, with c the cycle in which that decision arrives:

.. list-table::
   :header-rows: 1

   * - cycle
     - step
   * - c
     - the write request is raised, since the packing register will be full
   * - c + 1
     - write at the macro's port A pins, taken from the packing register
   * - c + 1
     - the read request is raised, since the word is written at the end of
       the cycle
   * - c + 2
     - read at the port B pins
   * - c + 3
     - the word at the macro output
   * - c + 4
     - the word in the read flop, and the track's ready flag is set, from
       which the aligner decides to form a beat in the next cycle
   * - c + 5
     - the word is the head word, and a beat takes its first byte
   * - c + 6
     - the beat is on offer

Every step after the packing register is bounded by counts that come from
flops:

- ``queued`` counts the words written or being written whose read is not yet
  requested. A write is requested only while it is below 256, and a read only
  while it is above 0. The write and read pointers therefore differ at any
  edge where both ports are active, and the macro, which has no conflict
  handling, never sees one address written and read at one edge. A word
  written at one edge is read at the next one at the earliest.
- ``credits`` counts the words on the read side or on their way to it, at
  most two. The read side is the head word, whose bytes the beats take in
  order, and one word that waits in the read flop. The macro holds its output
  until the next read, so the read flop holds the waiting word as long as no
  read is issued, and the credits issue that read only in the cycle after the
  head word gives up its last byte, once the credit is back in its flop. A
  head word lasts at least eight cycles at the output stage's rate, so the
  next word arrives in time.
- A beat is formed in cycle n + 1 when the aligner acquires in cycle n with
  ``ACQUIRE`` set and no buffer in BIST, every track's flags in cycle n
  promise a byte (two if a beat is formed in cycle n), and the output stage,
  counting a beat formed in cycle n and no transfer, will hold fewer than two
  beats. These are all flops, so no path runs from a track through the
  aligner and back, and ``m_axis_tready`` reaches no SRAM pin. An overflow in
  cycle n is left out, so that no decision reaches the beat forming. A beat
  formed in the first cycle of the drain takes its bytes from tracks that are
  flushed after it, and the output stage drops it.

Room
~~~~

A track can be blocked only at its packing register, which waits while the
SRAM holds 256 words. The write that frees it comes three edges after the
head word gives up its last byte: one for the credit to return, one to issue
the read, and one more because the read must come before the write to the
same address. In the worst cycle of such a wait the track holds the 256
words, the full packing register, the next word on the read side and at
least the last byte of the head word. The bytes already taken from the head
word sit in the output stage and are counted, but their SRAM word is not
free yet, and the output stage may hold no byte of this track at all while
the last track has none ready. The last byte stays counted until two cycles
after its transfer, which comes a cycle after it is taken at the earliest,
so the count cannot fall below 8,264 before the packing register is free
again. So 8,264 bits are always free, and no more can be promised:

.. list-table::
   :header-rows: 1

   * - storage
     - bits
   * - SRAM
     - 8,192
   * - packing register (the history register after the mark)
     - 32
   * - read flop, waiting word
     - 32
   * - head word, last byte
     - 8
   * - room
     - 8,264

Each track counts the bits it holds and declares an overflow for a decision
that arrives while the count is 8,264, so the packing register is never full
when a stored decision arrives. Assertions in ``rdc_deskew`` and in the model
check that, and with the room raised to 8,304 the unit testbench stops on the
one in ``rdc_deskew``. A transferred beat frees its room two cycles after the
transfer: the count takes it from the ``transferred`` flag a cycle late, and
the comparison against 8,264 is made a cycle ahead against the constant that
the count will meet. So neither ``m_axis_tready`` nor ``transferred`` reaches
the overflow, which steers the packing and the SRAM queue.

The budget in the interface specification follows: at one decision per
cycle the last track holds 37 bits when a word's first beat is offered, a
stall starting then adds one bit per cycle to every track, and after the
stall the first track takes two more bits before the first transfer counts.

SRAM wrapper
~~~~~~~~~~~~

``rdc_sram_tp256x32`` holds one ``RM_IHPSG13_2P_256x32_c2_bm_bist``. Both of
its ports can read and write. Port A only writes and port B only reads, in
functional use and in BIST, which exercises both ports. The wrapper follows
the rules of "Wrapper timing" in the memory BIST section, with one exception.
The enable, address and BIST inputs are registered once in the wrapper, but
the write data comes straight from the packing register, which holds the
word through the write cycle and shifts in the next decision at the same
edge. That saves 32 flops per track. ``MEN`` and ``WEN`` of port A, and ``MEN``
and ``REN`` of port B, each share one flop. ``A_DLY`` and ``B_DLY`` are tied to
1 and every bit mask to all ones. ``B_DOUT`` goes straight into the read flop,
which also feeds ``rdc_bist_compare`` (``WIDTH`` = 32, ``LATENCY`` = 2).

While any deskew buffer is in BIST the stream drains and stays idle, so no
functional request reaches a macro near an edge of ``A_BIST_EN`` or
``B_BIST_EN``, and the wrapper drops any that does.

Trial synthesis
~~~~~~~~~~~~~~~

``rdc_stream`` alone, at the slow corner with a 6.666 ns clock and 0.2 ns of
uncertainty, 3.6 ns on the stream ports and the SRAM macros taken from their
Liberty views, after the paths across the column were cut:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - cell area (um2)
   * - ``rdc_deskew`` x 8
     - 3,930
     - 760
     - 66,078
   * - ``rdc_sync_detect`` x 8
     - 1,264
     - 264
     - 22,970
   * - ``rdc_sram_tp256x32`` x 8, without the macros
     - 1,792
     - 552
     - 38,584
   * - ``rdc_bist_compare`` x 8
     - 1,923
     - 264
     - 31,144
   * - ``rdc_axis_out``
     - 516
     - 130
     - 9,635
   * - ``rdc_aligner``
     - 46
     - 14
     - 983
   * - input flops, copies of the reset, the sync mark and the BIST bus
     - 295
     - 236
     - 12,089
   * - total
     - 9,766
     - 2,220
     - 181,483

The copies cost 262 flops and 14,000 um2 over the first synthesis. The worst
path is now the SRAM read into the read flop, with 0.99 ns of slack on ideal
clocks and 0.93 ns by synthesis's estimate of the layout. Per track the
buffer spends 230 flops around its 8,192 SRAM bits, and 26 more in the
stream's copies of the sync mark and the BIST bus.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/stream_tb.sv`` drives ``rdc_stream`` in Verilator with the kit's
two-port SRAM models (``-DFUNCTIONAL``) from the vectors that
``tests/cases/stream/gen.py`` writes with the model. It compares
``m_axis_tvalid`` and the status outputs in every cycle and ``m_axis_tdata`` in
every cycle that a beat is on offer.

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - what it covers
   * - ``aligned``
     - 3,000
     - zero skew, random ``m_axis_tready``
   * - ``gaps``
     - 4,000
     - another mark, independent gaps in every track's decisions, skews up
       to 300 bits, bursts of stall
   * - ``skew``
     - 9,100
     - 8,000 bits of skew with stalls inside the budget
   * - ``budget``
     - 9,600
     - 8,192 bits of skew, a stall of 33 cycles from the offer of a word's
       first beat without overflow, then one of 34 with an overflow in the
       second cycle after it, flush and new acquisition
   * - ``hold``
     - 11,477
     - overflow inside a 90-cycle stall with the beat held, then a drain by
       ``ACQUIRE`` under a stall, the overflow status cleared, and a drain
       by BIST
   * - BIST
     - 66,048
     - the March sequence on all eight buffers, signatures 0xFEB1 from
       ``model/bist.py``, then ``aligned`` again on the tested SRAMs

The generator asserts the budget figures against the model before it writes
a case. The whole run takes about 0.3 s after a build of about 17 s.

Detector
--------

The detector (``rdc_detector``) decides the bits of one track from the gain
output ``q``. It is a 16-state noise-predictive maximum-likelihood Viterbi
detector. The PR4 target ``1 - D^2`` is followed by a two-tap noise predictor
``1 - p1 D - p2 D^2``, which whitens the noise that the equalizer leaves
coloured, and the taps adapt from the slicer error ``e``. ``sym_d`` is not
used.

Every register of the detector advances only on a symbol, a cycle in which
``sym_valid`` and ``enable`` are both 1. The symbol registers sit behind one
clock gate, the predictor's accumulators behind a second, and ``dec_valid``
runs on the free clock. Both gates are also open while ``rst_n`` is low, so
that the synchronous reset reaches every flop behind them.

Trellis
~~~~~~~

We write ``x = 1`` for ``a = +1``, and ``dec_bit`` is ``x``. The noise-free
PR4 sample is ``s_k = 64 (a_k - a_(k-2)) = 128 sigma_k`` with
``sigma_k = x_k - x_(k-2)``. After the predictor the expected sample of a
branch is

``c = s_k - p1 s_(k-1) - p2 s_(k-2)``

which depends on ``x_k`` to ``x_(k-4)``. The trellis therefore has 16 states
and 32 branches. The state after symbol ``k`` is
``j = x_k + 2 x_(k-1) + 4 x_(k-2) + 8 x_(k-3)``, and the branch into ``j``
whose oldest bit is ``b = x_(k-4)`` leaves state ``(j >> 1) + 8 b``.

Because ``sigma_k`` and ``sigma_(k-2)`` share ``x_(k-2)``, they are never both
+1 or both -1, so the 32 branches carry only 21 distinct triples
``(sigma_k, sigma_(k-1), sigma_(k-2))``. One is all zero, and the other 20
form ten pairs of opposite sign. Only the first of each pair is stored:

.. list-table::
   :header-rows: 1

   * - ``r``
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
   * - ``sigma_k``
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
     - 0
     - 0
     - 0
     - 0
   * - ``sigma_(k-1)``
     - -1
     - 0
     - 1
     - -1
     - 0
     - 1
     - -1
     - 0
     - 1
     - 1
   * - ``sigma_(k-2)``
     - 0
     - 0
     - 0
     - -1
     - -1
     - -1
     - 1
     - 1
     - 1
     - 0

Metric 0 belongs to the all-zero triple, metric ``1 + r`` to triple ``r`` and
metric ``11 + r`` to its negative.

Branch metrics
~~~~~~~~~~~~~~

The live taps are ``P1`` and ``P2``, bits 13:4 of the accumulators, so
``p = P / 256``. In the cycle of symbol ``k`` the first stage registers the
whitened sample and the ten constants, both in units of 2 ``q``:

- ``W = 256 q_k - P1 q_(k-1) - P2 q_(k-2)`` (21 bits), and
  ``w = sat_10(W >>> 9)``.
- ``c_r = (256 sigma_k - P1 sigma_(k-1) - P2 sigma_(k-2)) >>> 2`` (10 bits).
  The bracket is ``2c`` in half units of ``q``, so each constant is a sum of
  the two taps and a fixed level.

At the next symbol the second stage registers the 21 metrics:

- ``D_0 = w``, ``D_(1+r) = w - c_r`` and ``D_(11+r) = w + c_r`` (11 bits).
- ``u = D`` for ``D >= 0`` and ``u = ~D = -D - 1`` below, the ones'
  complement, which saves an incrementer on each metric.
- ``m = min(u, 127)`` and ``bm = (m * m) >> 6`` (8 bits, at most 252).

``bm`` is ``(w - c)^2 / 256`` in units of ``q^2``. The saturation of ``w``
changes no metric, because ``|c_r| <= 320``, so a saturated ``w`` leaves
``|D| >= 191`` and ``m`` at 127 either way. ``|D|`` is at most 832.

We chose the resolution with the model. With 7-bit magnitudes in units of
2 ``q``, and with the ones' complement, the bit error rate stayed within 2% of
that of 8-bit magnitudes in units of ``q`` at 10 to 14 dB, which is the noise of
the error count. Six bits in units of 4 ``q`` were up to 4% worse at 11 dB.
The clamp at 127 units is 254 ``q``, twice the PR4 level.

Path metrics and ACS
~~~~~~~~~~~~~~~~~~~~

Each of the 16 states computes its two candidates
``x_b = pm[(j >> 1) + 8 b] + bm`` modulo 2^12, takes
``d_j = ((x_1 - x_0) mod 2^12)[11]``, which is 1 when ``x_1 < x_0``, and
keeps ``x_(d_j)``. A tie keeps ``x_0``. The path metrics are the only
registers of this recursion, so one symbol needs one cycle.

The path metric width follows from the spread of the metrics. Every state at
symbol ``k`` can be reached from every state at ``k - 4`` in four branches,
so all path metrics lie within 4 x 252 = 1,008 of the smallest one, and the
two candidates of a state within 1,008 + 252 = 1,260 of each other. A modulo
compare on ``n`` bits gives the right sign while the true difference stays
below ``2^(n-1)``, so 12 bits (2,048) are enough and no normalization is
needed. The path metrics are 0 after reset.

Survivors and latency
~~~~~~~~~~~~~~~~~~~~~

The survivors are a register exchange of 16 registers of 30 bits. At each
ACS, state ``j`` takes the register of the predecessor that ``d_j`` selects,
shifted up by one, with ``d_j`` (which is ``x_(k-4)``) in bit 0. The bit that
is read out is bit 29 of the state with the smallest path metric, where the
metrics and the survivors are those that one edge loads. A bit is thus decided
33 symbols after its own symbol, 4 in the state and 29 in the register. A
fixed state is not used, because along a long run of ones on one interleave
the survivor of a fixed state can hold the inverted run.

The search for the best state runs behind the ACS in two symbol stages, so
the recursion keeps its single cycle:

- The first stage registers, for each group of four states (0 to 3, 4 to 7,
  8 to 11 and 12 to 15), the smallest metric and its 2-bit index in the group.
- The second stage registers the 4-bit index of the best of the four.
- Beside them, bit 29 of all 16 survivors is registered twice, and
  ``dec_bit`` takes the bit that the index selects.

Each compare takes the sign of the 12-bit modulo difference, as the ACS does,
which is exact because all path metrics lie within 1,008 of each other. A tie
goes to the lower state.

The survivors and the readout registers are not reset. Instead a fill
counter holds ``dec_bit`` and ``dec_valid`` at 0 until 38 symbols have passed
after reset, which is exactly when the first bit that entered after reset
reaches the output. From then on each symbol gives one ``dec_valid`` pulse,
and the symbol's ``dec_bit`` is the bit of the symbol 38 earlier:

.. list-table::
   :header-rows: 1

   * - symbol
     - register that the edge of the symbol loads
   * - ``k``
     - ``w`` and constants from ``q_k``
   * - ``k + 1``
     - branch metrics of ``k``
   * - ``k + 2``
     - path metrics and survivors, ACS of ``k``
   * - ``k + 6``
     - ``x_k`` enters bit 0 of a survivor
   * - ``k + 35``
     - ``x_k`` reaches bit 29 of every survivor
   * - ``k + 36``
     - best metric of each group of four, and bit 29 of every survivor
   * - ``k + 37``
     - index of the best state, and the same 16 bits again
   * - ``k + 38``
     - ``dec_bit`` holds ``x_k``, and ``dec_valid`` is 1 in the next cycle

At the full rate ``dec_valid`` for ``x_k`` is therefore 39 cycles after
``q_k`` is at the detector's inputs. The last 38 symbols before a pause stay
inside the detector until further symbols push them out.

Predictor
~~~~~~~~~

The predictor takes the slicer errors clipped to 8 bits,
``e'_k = sat_8(e_k)``, because an error beyond 127 comes only from a sample
far outside the PR4 levels. At symbol ``k`` it registers the sign
``g_k`` (+1, 0 or -1) of the prediction error

``EPS = 256 e'_k - P1 e'_(k-1) - P2 e'_(k-2)``

and at the next symbol it updates both accumulators by sign-error LMS:

``acc_i = sat_14(acc_i + g_k (e'_(k-i) >>> pred_shift))`` for ``i`` = 1, 2.

The update thus lags the error by one symbol, which keeps the multipliers and
the update in separate cycles. We chose the sign of the error over the sign
of the data because the slicer's wrong decisions put large values into ``e``.
The sign keeps their weight small, so the taps settle closer to the noise's
own predictor (``p1`` = 0.37 instead of the least-squares 0.27 in the first
case below, where the noise's is 0.6).

Other inputs act as follows:

- ``adapt_freeze`` stops the update at every edge at which it is 1, from the
  cycle in which it rises. The error history and ``g`` still advance.
- ``state_load`` loads ``pred_load`` into both accumulators in its own cycle,
  with or without a symbol, and whatever ``enable`` and ``adapt_freeze`` are.
  Reset takes precedence over a load, and a load over an update. The first
  update after a load may use a sign that was computed with the earlier taps.
- ``pred_state`` is ``{acc2, acc1}`` straight from the accumulators.

``pred_shift`` is 3 after reset (``ADAPT_SHIFT[11:8]``). The taps then move
with a time constant of about 3,000 symbols, settle within about 10,000
(67 us at the full rate) and ripple by about 0.01. Shift 2 is twice as fast
for the same error rate, and with shift 5 ``p1`` was still 10% short after
20,000 symbols.

Reset values
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - register
     - after reset
   * - accumulators, so ``p1`` and ``p2``
     - 0
   * - ``q`` and ``e'`` history, ``w``, constants, branch metrics
     - 0
   * - path metrics
     - 0
   * - error sign ``g``
     - 0, so the first symbol does not adapt
   * - fill counter, ``dec_bit``, ``dec_valid``
     - 0
   * - survivors
     - not reset

Results
~~~~~~~

The model (``model/detector.py``, run as a script) decodes noise-free PR4
without error at the stated latency. It is run on 32 streams of 20,000 random
bits, and with the taps at 0 on 20 streams for each run of 13 to 33 ones on
one interleave (every second bit 1 for 26 to 66 bits). It gives these bit
error rates with AR(2) noise ``n_k = a1 n_(k-1) + a2 n_(k-2) + v_k``. SNR is
``10 log10(128^2 / var(n))``, and each point counts 478,784 bits of 32 streams
after the first 5,000 symbols of each. Plain PR4 is the same detector with
its taps held at 0, and an unquantized four-state PR4 Viterbi with full
traceback agrees with it within 2%. The figures come from
``python3 model/detector.py`` and
``python3 model/detector.py --ar -0.4 0.2 --snr 12 13`` (seed 1).

.. list-table::
   :header-rows: 1

   * - noise ``(a1, a2)``
     - SNR
     - plain PR4
     - NPML adapted
     - NPML, taps at ``(a1, a2)``
   * - (0.6, -0.3)
     - 12 dB
     - 8.2e-3
     - 1.2e-3
     - 6.8e-4
   * - (0.6, -0.3)
     - 13 dB
     - 3.2e-3
     - 1.7e-4
     - 8.8e-5
   * - (0.6, -0.3)
     - 14 dB
     - 8.0e-4
     - 6.3e-6
     - 1.3e-5
   * - (-0.4, 0.2)
     - 12 dB
     - 3.8e-3
     - 4.2e-4
     - 4.1e-4
   * - (-0.4, 0.2)
     - 13 dB
     - 1.2e-3
     - 7.9e-5
     - 7.5e-5

The adapted taps lose most against the noise's own predictor at the lowest
SNR, where the slicer errs most often. At 14 dB the NPML figures rest on 3 and
6 errors.

Trial synthesis of the detector alone with the project's synthesis script,
its units kept apart, at the slow corner, with a 6.666 ns clock, 0.2 ns of
uncertainty, a 5% derate and the ports left unconstrained, gave 10,836 cells
(1,124 flops) and 143,964 um2. Its timing is an estimate with ideal clocks
and wires by fan-out, before any repair, so the layout's own timing decides.
The worst arrivals against about 6.22 ns required are:

.. list-table::
   :header-rows: 1

   * - path
     - arrival (ns)
     - slack (ns)
   * - branch metrics
     - 7.18
     - -0.95
   * - first stage of the best-state search
     - 6.57
     - -0.35
   * - survivor exchange, from the path metrics
     - 6.48
     - -0.23
   * - ACS loop
     - 6.22
     - -0.01
   * - second stage of the search
     - 6.04
     - +0.18

The path metric registers drive both the ACS and the first stage of the
search, and that load slows the ACS loop and the exchange.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - area (um2)
   * - branch metrics
     - 4,725
     - 56,417
   * - ACS
     - 2,430
     - 30,126
   * - survivors and readout (572 flops)
     - 2,425
     - 43,380
   * - predictor
     - 1,109
     - 12,603
   * - clock gates, fill counter, outputs
     - 147
     - 1,437

Two detectors take about 21,700 of the partition's planned 28,000 cells.

Clocks, resets and modes
------------------------

The block has three clocks, asynchronous to each other. The sample domain
holds the tracks, the deskew buffers, the stream, the sample side of the
crossings and the BIST controller. The register domain holds the register
port and the register file.

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk_sample``
     - 6.666 ns
     - partitions, stream, ``rdc_cfg_cdc``, ``rdc_mem_bridge``,
       ``rdc_bist_ctrl``
   * - ``clk_reg``
     - 13.333 ns
     - ``rdc_regfile``
   * - ``scan_clk[4:0]``
     - 20 ns
     - shift group g, in test mode only

Clock root
~~~~~~~~~~

``rdc_clock_root`` holds six ``rdc_clock_mux`` cells, all selected by
``test_mode``. Mux ``g_group[g].u_mux`` passes ``clk_sample``, or
``scan_clk[g]`` in test mode, and drives shift group g. Group 0 is the top's
sample tree and group g+1 is the ``clk`` pin of ``u_pair<g>``
(``pair_shift_group`` in ``rdc_pkg``). The sixth mux, ``u_reg_mux``, passes
``clk_reg``, or ``scan_clk[0]`` in test mode, so the register domain's flops
shift with group 0. Nothing else in the top touches a clock.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - clocks at the flops
   * - func
     - 0
     - 0
     - ``clk_sample``, ``clk_reg``
   * - bist
     - 0
     - 0
     - as func, with the SRAMs' ``BIST_EN`` at 1
   * - shift
     - 1
     - 1
     - ``scan_clk[g]`` per group, staggered
   * - capture
     - 1
     - 0
     - ``scan_clk[g]`` per group, in phase

BIST is a functional mode started by register. Test mode also bypasses the
reset synchronizers, so the reset ports drive the resets directly.

Resets
~~~~~~

Every flop has a synchronous reset or none. ``rdc_reset_sync`` turns each
reset port into a synchronous reset with two flops, for both edges, so that
no reset edge reaches a flop that drives an SRAM inside its setup window.
The top has two of them: ``u_sample_reset`` on group 0's clock and
``u_reg_reset`` on the register tree. Each partition takes the raw
``sample_rst_n`` and synchronizes it itself. The flops that carry held data
across a crossing have no reset (see "Register file and crossings").

The synchronized sample reset is registered once more beside the flops that
it clears, so that no single-cycle path spreads it over the top column:
``rdc_cfg_cdc`` keeps one copy for its channel and one for each partition's
slice, ``rdc_mem_bridge`` one, the top one for ``rdc_bist_ctrl``, and
``rdc_stream`` the copies of "Paths across the column". All copies change in
the same cycle, so the units of the top's sample side enter and leave reset
together, one cycle after the synchronizer. This delays both edges of their
reset and leaves its length unchanged.

The minimum lengths in the interface specification (16 cycles of each
domain's clock) come from what a reset must clear:

- ``sample_rst_n``: the register side must see the sample domain's
  ``alive`` flag low, and must withdraw any request it raised before it saw
  it, before the sample side leaves reset. Otherwise the sample side would
  take a stale request after its reset. ``alive`` falls in the first cycle in
  which the units are in reset, crosses in two or three edges of ``clk_reg``,
  and the request
  falls one edge later: 6.7 ns + 4 x 13.3 ns = 60 ns, or 9 cycles of
  ``clk_sample``. The partition itself needs 3. The synchronizers may shorten
  the internal reset by one cycle, so 16 at the port leaves 15 against 9.
- ``reg_rst_n``: each request falls in the first cycle of the reset, and the
  sample side must see it low and lower its acknowledge before the register
  side samples acknowledges again: three edges of ``clk_sample`` and one
  more, 27 ns or 3 cycles of ``clk_reg``. We keep 16 cycles, the same as the
  sample reset.

Both requirements hold independently, so the same lengths hold for the two
resets together. Both clocks must run during either reset.

Register file and crossings
---------------------------

``rdc_regfile`` owns every configuration bit and serves the register port in
the register domain. It reaches the sample domain over two channels, each a
four-phase request and acknowledge handshake with held data:

- the register channel carries the whole configuration, the one-cycle events
  (change select per track, sticky clears, overflow clear, BIST start) and a
  status read address, and returns 32 bits of read data.
- the memory channel carries one settings SRAM access (write flag, 12-bit
  address, 64-bit data) and returns the error code and 64 bits of read data.

``rdc_handshake_src`` and ``rdc_handshake_dst`` implement both ends. Only the
request and the acknowledge pass through ``rdc_sync``. The data in each
direction is held from before its request or acknowledge rises until the
other side has seen it, and is taken at least two cycles of the receiving
clock after it settled. The paths of held data are bounded by a maximum
delay of one sample period in the constraints.

Register side
~~~~~~~~~~~~~

The port's inputs go into flops. One sequence serves one transfer at a time.
A register of the register domain is answered in the cycle after the
request is seen. A transfer that needs the sample domain copies the
configuration registers and its events into the channel's held registers,
raises the request once the previous acknowledge has fallen, and answers the
port when the acknowledge arrives. After each answer the sequence skips two
cycles, the one in which the controller samples ``reg_ack`` and the one whose
input flops still hold the finished transfer.

The crossing latency of the interface specification follows from the
chain: three register cycles to the request, two or three sample edges
through the synchronizer, four cycles to serve (the partitions' signature
select needs three), the acknowledge, then two or three register edges
back and one to answer. With the 2:1 clock ratio this gives 9 or 10 cycles
of ``clk_reg``.

A memory access is launched from its own held registers, so ``MEM_ADDR`` and
``MEM_WDATA`` may be read while it runs. Writes that start work in the
tracks or the memory path (``SETTING``, ``TRACK_CLEAR``, ``DESKEW_CLEAR``,
``BIST_CTRL`` and ``MEM_*``) are held while an access is busy, which keeps
their order against it the port's order. Other configuration writes take
effect at once.

Sample side
~~~~~~~~~~~

``rdc_cfg_cdc`` takes a register channel request in one cycle. It sets the
partitions' ``bist_sig_sel`` from the read address at once, and registers the
take, from which the configuration copy loads two cycles after it. The copy
is built as one slice for each partition, beside its pins where the column
has rows (the slices of ``u_pair0`` and ``u_pair3`` stand in the nearest
rows, see "Top floorplan"), each with its own copy
of the shared settings (ratio and shifts), its own load enable and its own
reset copy, so that no wire from the held data to a far partition runs
through logic in a cycle of its own. The stream's settings and the events
load in the same cycle, and the events leave as one-cycle pulses. The answer
comes four cycles after the take with the status word selected by the read
address. The status, a partition's signature and a deskew buffer's
signature each pass a register of their own in the cycle before it, because
their sources lie along the whole column.

``rdc_mem_bridge`` registers a memory request's take too and captures the
command from the held data a cycle after it, with a copy of the capture
enable for each byte of the write data. It sends a one-cycle ``mem_req`` to
the addressed partition with the command held, registers that partition's
``mem_ack``, error and read data, and answers in the cycle after
``mem_ack``. While BIST runs it answers with error 2 a cycle after the take
and sends nothing to the partition.

Reset of one side
~~~~~~~~~~~~~~~~~

The channels are built so that a reset of either side leaves the other
consistent:

- The sample side drives an ``alive`` flag, 0 in its reset and 1 after. The
  register side keeps a ``ready`` flag, cleared while ``alive`` is 0 and set
  when a transfer completes. ``DOMAIN[0]`` reads its inverse.
- Whenever ``alive`` is 1 and ``ready`` is 0, the register side first sends
  a transfer with the configuration and no events: the reload after a sample
  reset, and the push of reset values after a register reset. The copy in the
  sample domain resets to values with every track disabled and ACQUIRE 0, so
  nothing restarts before it.
- A request that is waiting when ``alive`` falls is withdrawn and the
  transfer ends with an error. Transfers that need the sample domain are not
  started while ``ready`` is 0.
- The serving side marks a request that is withdrawn while it serves it,
  and finishes it without an acknowledge. So a request raised after the
  register side's reset never receives an earlier request's answer, even
  when a memory access behind a setting change outlasts that reset.
- The held data has no reset. A register reset that withdraws a request
  therefore never changes the data under it, and the sample side takes the
  whole request or none of it. Likewise the sample side's answers keep their
  value through its reset while the register side may still take them.
- After its own reset the register side waits three cycles for its
  synchronizers to fill before it trusts ``alive``.

BIST controller
~~~~~~~~~~~~~~~

``rdc_bist_ctrl`` runs in the sample domain. A start is accepted only if it
is idle, no track reports ``sts_busy`` and the memory bridge holds no access
or request. The tracks' busy flags come from all four partitions and reach
it through a register in the top, a cycle late. It then pulses ``bist_clear`` to all 24 wrappers, waits three
cycles for it to pass the partitions' input flops, and runs the four groups
in turn. Each group raises its ``bist_en`` bits, waits two cycles (the
wrappers take no operation in the cycle of a ``BIST_EN`` edge and the one
after it), and issues the 130 March elements of "Memory BIST" without a
gap, with the operation, address and pattern index driven from flops and
shared by all wrappers. In the cycle after the last read the group's enables fall and the
next group's rise together, so the stream stays in BIST for the whole run.
After the last group the controller waits seven cycles for the final reads
to pass the check pipelines, then takes the fail flags and ends. The deskew
buffers take the BIST bus through a register of their own pair, a cycle
later than the partitions' input flops, and their last read still reaches
its fail flag no later than a partition's, which adds an output flop.

.. list-table::
   :header-rows: 1

   * - part
     - cycles
   * - clear
     - 3
   * - each group: enable, then 256 + 128 x 512 + 256 operations
     - 2 + 66,048
   * - drain
     - 7
   * - total, ``BIST_STATUS`` busy
     - 264,210

Signatures are not copied. A read of ``BIST_SIGNATURE[n]`` sets the
partitions' ``bist_sig_sel`` and takes the selected partition's
``bist_sig`` four cycles later, or the stream's directly. ``BIST_FAIL``
reads the wrappers' sticky flags.

Trial synthesis
~~~~~~~~~~~~~~~

The top was synthesized at the slow corner with its flow constraints, the
partitions as black boxes and the deskew SRAMs by their Liberty views. It
came to 13,888 cells, 2,980 of them registers, and 1.02 mm2 with the eight
SRAMs, against the plan's 24,000 cells for the top. By the synthesis estimate
of the layout the sample clock is met with 0.02 ns to spare. With ideal
clocks and wires, before repair, the worst path misses by 0.43 ns, inside
the stream's deskew write pointers.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - registers
     - worst slack (ns), ideal
   * - ``rdc_regfile``
     - 2,560
     - 615
     - 5.18 (``clk_reg``)
   * - ``rdc_cfg_cdc``
     - 1,009
     - 204
     - 2.59
   * - ``rdc_mem_bridge``
     - 704
     - 155
     - 2.66
   * - ``rdc_bist_ctrl``
     - 239
     - 44
     - 2.32
   * - ``rdc_clock_root``, reset synchronizers, glue
     - 120
     - 4
     -
   * - ``rdc_stream``
     - 9,256
     - 1,958
     - -0.43

Paths between the clocks, which are bounded by one sample period, keep at
least 1.97 ns. The partitions' pins were timed by default budgets, because
no partition view existed yet.

The first placement missed the sample clock on paths that cross the top
column (the reset, the deskew alignment, the held words of the crossings).
With the copies and register stages described above, the top synthesizes
to 15,626 cells, 3,535 of them registers, against 14,343 and 2,980 from the
same views before them. The extra registers are the stream's copies (262),
the partitions' slices of the shared settings (111), the status and memory
answer stages (about 150) and the copies of the resets and enables.

Constraints
-----------

Each level has one SDC file for each of the four modes and one for the flow,
all in ``flow/constraints``. The flow's file holds the functional clocks with
``scan_en`` free, so that paths along the scan chains are timed on the same
trees and get their hold repair. The ``func`` mode reads the flow's file and
holds ``scan_en`` at 0, so the functional mode that is signed off is the one
that the flow closes. The flow's file reads no other file, because the flow
takes a copy of it.

Every mode and level uses the same figures:

- uncertainty 0.2 ns for setup and 0.05 ns for hold, on every clock,
- derates of 5% early and late, on cells and nets, clock and data,
- a fanout limit of 8,
- inputs driven by ``sg13g2_buf_4``, outputs loaded with 10 fF, and the
  stream's outputs with 20 fF.

The flow's file leaves ``scan_en`` free, and each mode holds it by case
analysis, so no mode that is signed off times it. The flow still builds and
repairs its buffer tree, which reaches every scan flop and clock gate, and
gives it the budget of its use. ``scan_en`` switches only between shift and
capture, and the next scan clock edge then comes a whole shift period
(20 ns) later. It has the input delay of the other test pins, 5.0 ns at the
top and 6.6 ns at the partition, and is timed over three sample periods
(19.998 ns) to the flops of ``clk_sample`` and the partition's ``clk``, with
hold at the launch edge. Against ``clk_reg``, whose tree carries
``scan_clk[0]`` in test mode, one period of 13.333 ns is shorter than the
shift period already. The modes name their value of ``scan_en`` before they
read the flow's file, which then sets the case analysis in place of the
multicycle paths, so that every exception that sign-off reads matches a
path. ``test_mode`` is set before a test starts and never switches while a
clock runs, so it needs no budget and is held at 0 in the flow as in every
functional mode.

Port budgets count from the mean clock arrival at the level's own flops, so
that they follow the clock tree once it is built. The flow must therefore read
its file again between the clock tree and timing repair. In the top's test
modes a partition's shift group clocks no flop of the top, so a budget
against it counts from the bare clock, since sign-off's mean leaves the
partitions' views out.

In function the crossings between ``clk_reg`` and ``clk_sample`` and the
resets keep a bound and no hold. The flow's file keeps hold checked on
both, against the edges that the two clocks share and against the mean
arrival of the clock that takes each reset, because capture times them as
paths of one clock. The modes name their value of ``scan_en`` first, and
the flow's file then puts the functional mode's hold exceptions in place.

Modes
~~~~~

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - top clocks
     - partition clock
   * - func
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk_sample`` 6.666 ns, ``clk_reg`` 13.333 ns
     - ``clk`` 6.666 ns
   * - bist
     - as func, and every SRAM's ``A_BIST_EN`` and ``B_BIST_EN`` at 1
     - as func
     - as func
   * - shift
     - ``test_mode`` 1, ``scan_en`` 1
     - ``scan_clk0`` to ``scan_clk4``, 20 ns, group g high from 4g to
       4g + 1 ns
     - ``clk`` 20 ns, high from 0 to 1 ns
   * - capture
     - ``test_mode`` 1, ``scan_en`` 0
     - ``scan_clk`` on all five pins, 20 ns, high from 0 to 10 ns
     - ``clk`` 20 ns, high from 0 to 10 ns
   * - flow
     - ``test_mode`` 0
     - as func
     - as func

In capture the five scan pins carry one waveform, so one clock stands for
them and paths between groups are ordinary single-cycle paths. In shift the
five clocks are declared related, since one tester gives them fixed edges,
and paths between groups are timed across the stagger. A partition's chains
end in the top's tails, which shift on group 0 at 20 ns, 4 to 16 ns after the
partition's edge. That crossing has at least 4 ns of hold margin by
construction.

Shift also holds both resets released, since the tester applies them only
in capture, and bounds the paths through the partitions' functional pins as
crossings (6.666 ns, no hold). With ``scan_en`` at 1 every flop takes its
scan input, so those pins reach only unselected D pins, SRAM pins and
clock gates held open, and no flop of shift reads them. The scan shift
simulation drives the functional ports at random in every cycle, while the
partitions' outputs follow their random chain contents, and reads every
chain intact. Without that bound, shift failed setup by 2.33 ns on
configuration pins that group 1 takes 4 ns after group 0 launches them, and
hold by 3.48 ns at the partitions' sample pins (run 13).

Top port budgets
~~~~~~~~~~~~~~~~

The functional budgets are the specification's. In test modes the tester
drives and strobes the functional ports with the same budgets, against the
scan clock of the group that takes them, and ``scan_out`` and the resets at
a quarter of the shift period. In shift the scan inputs of partition p
count from the group before the one that takes them (groups 4, 1, 2 and 3),
0 to 3 ns, so that group p + 1 takes them 4 ns and a clock tree later.
Counted from group 0's mean arrival, as in capture, they left the first
flop of ``u_pair0``'s chains 1.42 ns short (run 13), and a budget counted
from ``scan_clk[0]`` at its pin would move the locked budgets' reference.
Outside test mode the scan ports are timed like the samples, although
nothing uses them, so that they need no exception. A chain may end on a flop
of the register file, so ``scan_out`` is timed against both functional
clocks. Since release 1.1 the gates hold ``scan_out`` at 0 outside test, so
its output budgets there find no path, and its paths are timed in shift and
capture.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - clock in func and bist
     - clock in shift and capture
     - input (ns)
     - output (ns)
   * - samples, west
     - ``adc_data``, ``adc_valid``
     - ``clk_sample``
     - group of partition t / 2
     - 3.0
     -
   * - stream, east
     - ``m_axis_*``
     - ``clk_sample``
     - group 0
     - 3.6
     - 3.6
   * - register port, south
     - ``reg_*``
     - ``clk_reg``
     - group 0
     - 5.5
     - 5.5
   * - scan, south
     - ``scan_in[c]``, ``scan_out``
     - ``clk_sample``, and ``clk_reg`` too for ``scan_out``
     - in shift the group before partition c / 5's, in capture group 0;
       group 0 out
     - 3.0
     - 3.0, test 5.0
   * - scan enable, south
     - ``scan_en``
     - in the flow only, ``clk_sample`` over three periods and ``clk_reg``
     - held by case analysis; its switch is timed by the flat run's switch
       mode, group 0 in capture clocking, to the next edge 20 ns later
     - 5.0
     -
   * - resets, south
     - ``sample_rst_n``, ``reg_rst_n``
     - asynchronous
     - held in shift, group 0 in capture
     - test 5.0
     -

Every minimum is 0.

Partition port budgets
~~~~~~~~~~~~~~~~~~~~~~

The partition's inputs each go into a flop through at most one gate, and its
outputs come straight from flops, so the wire and the logic of the top take
all of the time outside the partition. We derive the budgets from the top's
wire lengths in the floorplan (die 3326.88 x 2083.62 um, partitions of
2538.24 x 487.62 um stacked in the west column behind the 40.32 um west
strip, the top column 728.16 um wide east of them, with the register file,
crossings, memory bridge and BIST controller at its south end) and from these
figures at the slow corner:

- a repeated wire on Metal3 with ``sg13g2_buf_4`` every 0.5 mm takes
  0.31 ns/mm. We count 0.35 ns/mm for the derate and for detours.
- a scan flop takes 0.34 ns from clock to output and needs 0.36 ns of setup.
- the two levels' mean clock arrivals may differ by 0.35 ns, half the
  0.7 ns skew limit over all sample-clock flops.

Each budget is the outside delay rounded up, plus 0.5 ns of margin that is
left to the top. The partition keeps 6.666 - 0.2 - 4.2 = 2.27 ns or more for
its gate and its flop's setup.

.. list-table::
   :header-rows: 1

   * - interface
     - path outside the partition
     - longest wire
     - outside delay (ns)
     - budget (ns)
   * - samples, west
     - port budget 3.0, port buffer and wire across the west strip
     - 0.3 mm
     - 3.0 + 0.3 + 0.35 = 3.65
     - input 4.2
   * - configuration, memory access, BIST, east
     - top flop at the column's south end to ``u_pair3``'s east edge
     - 2.7 mm
     - 0.34 + 0.95 + 0.35 = 1.64
     - input 2.2
   * - decisions, status, memory access, BIST, east
     - east edge of ``u_pair3`` to a top flop at the column's south end
     - 2.7 mm
     - 0.95 + 0.36 + 0.35 = 1.66
     - output 2.2
   * - ``scan_in``, ``rst_n`` in test modes, west
     - tester budget 5.0 and the west strip from the south pins to
       ``u_pair3``
     - 1.9 mm
     - 5.0 + 0.75 + 0.35 = 6.1
     - input 6.6
   * - ``scan_out`` in test modes, east
     - the top's chain tail, taken on group 0, 4 ns after the latest
       partition group
     - 1.0 mm
     - 20 - 4 + (0.35 + 0.36 + 0.35) = 17.06
     - output 17.6
   * - ``scan_in`` outside test modes, west
     - as the samples
     -
     -
     - input 4.2
   * - ``scan_en`` in the flow, west
     - as ``scan_in`` in test modes, over three sample periods
     -
     -
     - input 6.6
   * - ``scan_out`` outside test modes, east
     - as the other east outputs
     -
     -
     - output 2.2

Every minimum is 0. Hold across the boundary is left to the top, which is the
only level that sees both clock arrivals. ``rst_n`` in functional modes is
asynchronous, as below.

Exceptions
~~~~~~~~~~

There are no false paths on ports and no clock groups. The only multicycle
paths are those of ``scan_en`` in the flow.

.. list-table::
   :header-rows: 1

   * - level and modes
     - exception
     - reason
   * - both, every mode
     - case analysis on ``test_mode`` and ``scan_en``
     - selects the mode
   * - both, flow only
     - ``set_multicycle_path 3 -setup`` and ``2 -hold`` from ``scan_en``, at
       the top only to ``clk_sample``
     - ``scan_en`` switches between shift and capture, a whole shift period
       ahead of the next scan clock edge
   * - both, bist
     - case analysis 1 on each SRAM's ``A_BIST_EN`` and ``B_BIST_EN``
     - BIST runs in the functional setup, through the macros' own BIST ports,
       at the sample rate
   * - top, func, bist and flow
     - ``set_max_delay 6.666 -ignore_clock_latency`` from ``clk_reg`` to
       ``clk_sample`` and back, ``set_false_path -hold`` both ways
     - every path between the two clocks is a request or acknowledge into a
       two-flop synchronizer, or data held until that handshake completes,
       which is at least one period of the faster clock later
   * - top, func, bist and flow
     - ``set_max_delay 6.666 -ignore_clock_latency`` from ``sample_rst_n``
       and ``reg_rst_n``, ``set_false_path -hold`` from them
     - raw resets, released by two-flop synchronizers, the top's and each
       partition's
   * - partition, func, bist and flow
     - the same from ``rst_n``
     - the partition releases its raw reset through its own synchronizer

In test modes the reset synchronizers are bypassed, and the resets are
timed as tester inputs of every group that they clear.

The sign-off configuration lists these crossings at the top, all checked for
structure but the partitions' resets:

.. list-table::
   :header-rows: 1

   * - scheme
     - from
     - to
   * - synchronizer
     - requests of ``u_regfile.u_xfer`` and ``u_regfile.u_mem``,
       acknowledges of ``u_cfg_cdc.u_xfer`` and ``u_mem_bridge.u_mem``,
       ``u_cfg_cdc.alive``
     - the other domain's ``rdc_sync``
   * - qualified
     - ``u_regfile.xfer_*``, ``mem_we``, ``mem_addr``, ``mem_wdata``
     - ``u_cfg_cdc``, ``u_mem_bridge``
   * - qualified
     - ``u_cfg_cdc.xfer_rdata``, ``u_mem_bridge.mem_rdata``, ``mem_err``
     - ``u_regfile``
   * - reset
     - ``sample_rst_n``, ``reg_rst_n``
     - the top's two ``rdc_reset_sync``
   * - other
     - ``sample_rst_n``
     - each partition's ``rst_n``, which the partition's own sign-off holds
       to the reset scheme

Notes for the flow
~~~~~~~~~~~~~~~~~~

- In test mode both trees carry ``scan_clk[0]``, and capture times the
  crossings between ``clk_reg`` and ``clk_sample`` flops, and the step from
  a partition's chain into a register-domain tail, as paths of one clock.
  The flow constraints therefore keep hold checked across the crossings,
  on the edges that the two clocks share, and the flow repairs it. A tail
  still keeps to one domain, so that no chain steps between the two trees
  inside the top.
- The partition's timing views must be written without the drive of the
  ``clk`` port, because the views would otherwise count it into every arc.

Front end
---------

The front end (``rdc_frontend``) turns one track's 6-bit samples into one
symbol per strobe for the detector: the gain output ``q``, its ternary
decision ``d`` and the slicer error ``e``. It holds four units, which share
the advance conditions below.

.. list-table::
   :header-rows: 1

   * - unit
     - registers in the loop
     - advances when
   * - ``rdc_interp``, cubic Farrow interpolator
     - 3
     - ``in_valid`` and ``enable``
   * - ``rdc_fir``, 10-tap equalizer
     - 2, and the main tap's one symbol
     - the symbol strobe and ``enable``
   * - ``rdc_gain_slicer``, gain and PR4 slicer
     - 1
     - the symbol strobe and ``enable``
   * - ``rdc_timing_loop``, detector, loop filter and phase
     - 1
     - every cycle, as below

A sample advance is a cycle with ``in_valid`` and ``enable`` both 1. The
interpolator's second register holds a strobe bit with each point, and the
flop ``y_strobe`` on the free clock is set in the cycle after a sample advance
that moved a strobed point into the output register. A symbol advance is a
cycle with ``y_strobe`` and ``enable`` both 1. The flop ``sym_valid`` is set in
the cycle after each symbol advance, and that cycle is also the one in which
the timing loop and the adaptation use the slicer's new symbol. With
``enable`` at 0 nothing advances and nothing adapts, and a strobe that meets
it is lost, and so is a kick or adaptation step due in a cycle with
``enable`` at 0.

The sample stages sit behind one ``rdc_clock_gate``, enabled by a sample
advance, and the symbol stages behind a second, enabled by a symbol advance.
Both are open while ``rst_n`` is low, so that the synchronous reset reaches
every gated flop, and ``scan_en`` drives their test enable. The phase, the
loop integrator, the adapted taps, the gain and the strobes run on the free
clock.

All shifts below are arithmetic. The updates use one rounding rule,

``scale(x, s) = (((x * 2^9) >>> s) + 1) >>> 1``

which is ``x * 2^(8 - s)`` rounded to the nearest integer, halves up. For
``s <= 8`` it is exact. Above, the rounding keeps slow updates free of the
bias that truncation gives.

Interpolator
~~~~~~~~~~~~

The delay line holds the last three samples. In a sample advance the
newest sample is ``x2 = in_data``, and the delay line gives ``x1``, ``x0``
and ``xm1``. The point lies between ``x0`` and ``x1`` at ``mu / 256``, and
every coefficient is six times that of the cubic Lagrange interpolator, so
all are integers:

.. list-table::
   :header-rows: 1

   * - register
     - contents
     - width
   * - first
     - ``c0 = 6 x0`` (stored as ``3 x0``), ``c1 = -2 xm1 - 3 x0 + 6 x1 - x2``,
       ``c2 = 3 xm1 - 6 x0 + 3 x1``, ``c3 = -xm1 + 3 x0 - 3 x1 + x2``
     - 8, 10, 10, 10
   * - second
     - ``A = ((c3 mu + 128) >>> 8) + c2``, ``B = ((c1 mu + 128) >>> 8) + c0``,
       ``M = (mu^2 + 32) >> 6``, and the strobe
     - 10, 9, 10 (unsigned), 1
   * - third
     - ``y = ((A M + 512) >>> 10) + B``
     - 9

``mu`` and the strobe come from the phase register in the same cycle as the
second register's inputs (see "Timing loop"). The evaluation
``y = (c3 mu + c2) mu^2 + (c1 mu + c0)`` puts one product and one sum into
each register, where plain Horner steps would chain two products. An
exhaustive run over all inputs gives ``|A| <= 378`` and ``|y| <= 240``, so
``y`` needs no saturation and ``B`` is kept modulo 2^9. The four roundings
keep ``y`` within 1.7 of six times the exact interpolation, under a third of
an ADC step.

The interpolator itself is the largest error source of the track. At one
sample per 1.03 symbols, PR4 puts most of its energy near a quarter of the
symbol rate, where the cubic response sags by up to 12% at ``mu`` = 0.5. On
the test signal of the next section this alone leaves an error of about 13
in ``q`` (10% of the level 128) that no equalizer tap can remove, because it
changes with ``mu``.

Equalizer
~~~~~~~~~

Tap 0 is ``y`` itself, and taps 1 to 9 are a delay line that shifts on each
symbol advance. The main tap (1) is exactly 1.0 and tap 2 is 0. Both are
constants, so neither has a multiplier or takes a load. The adapted taps
0 and 3 to 9 have 18-bit accumulators, and their live coefficient is
``C_i = acc_i[17:10]``, a signed 8-bit number with 8 fraction bits, so
each stays within +-0.5.

.. list-table::
   :header-rows: 1

   * - register
     - contents
     - width
   * - first
     - ``P_0 = C_0 t_0 + C_3 t_3``, ``P_1 = C_4 t_4 + C_5 t_5``,
       ``P_2 = C_6 t_6 + C_7 t_7``, ``P_3 = C_8 t_8 + C_9 t_9``
     - 18 each
   * - second
     - ``z = sat_10(((P_0 + P_1 + P_2 + P_3 + 128) >>> 8) + t_2)``
     - 10

``t_i`` is tap ``i`` when the first register loads. By the second register
the data of the main tap has moved on to tap 2, which the sum reads. This is
the same as rounding the full sum with the main product ``256 t_1``, which is
a multiple of 256. The main tap at index 1 gives the equalizer a cursor
delay of one symbol.

Gain and slicer
~~~~~~~~~~~~~~~

The gain is ``g = gacc[15:6]``, unsigned with 8 fraction bits, from the
16-bit accumulator ``gacc``. One register holds

- ``q = sat_10((g z + 128) >>> 8)``,
- ``d = +1`` for ``q >= 64``, ``-1`` for ``q <= -64``, else 0,
- ``e = q - 128 d``, which stays within +-384 and needs no saturation,

and the previous symbol's ``d`` and ``e`` for the timing detector. ``sym_q``,
``sym_e`` and ``sym_d`` are these flops, ``sym_d`` in two's complement.

Timing loop
~~~~~~~~~~~

The phase ``tau`` (17 bits, 16 fraction bits) is the place of the next
symbol after ``x0`` of the pair in the interpolator's first register, in
sample periods. The second register takes ``mu = tau[15:8]`` and the strobe
``tau[16] == 0``, so a symbol lies in that pair when ``tau < 1``.

In the cycle after a symbol advance, the Mueller-Muller detector, the
proportional-integral filter and the phase accumulator all work in one cycle:

- ``te = e d' - e' d``, with ``d'`` and ``e'`` from the previous symbol
  (11 bits). This equals the usual ``q d' - q' d`` form.
- ``kick = scale(te, kp_shift)`` (19 bits), added to the phase once.
- ``integ = sat_20(integ + scale(te, ki_shift))``, unless the track is frozen.

In every cycle, with ``R`` = ``ratio``:

- ``step = clamp(R + (integ >>> 8), 1.0, 2 - 2^-16)``, in units of 2^-16.
  The integrator's unit is 2^-24 sample periods, so its 20 bits span +-3.1%
  of the ratio.
- In a sample advance with the strobe the phase moves by ``step - 1``, in
  one without it by ``-1``, and else by 0. The kick is added in the cycle
  after a symbol advance.
- The sum is clamped to ``[0, 2 - 2^-16]``.

So no sample carries two symbols, and two samples carry at least one. A
short backward step of the phase, which the kick gives near ``mu = 0``,
only loses the part below 0. ``lol_event`` is a one-cycle pulse when the
step is clamped at 1.0 in a strobe cycle (the ratio and integrator ask for
symbols faster than samples), or when the phase would fall a quarter sample
or more below 0. The register file makes it sticky.

Near the lowest ratio, 1 + 2^-8, the phase can move back by only 0.004 of a
sample per symbol, and on the test signal the phase error doubles there.

Near half a symbol the detector balances as well. There the ternary
slicer's decisions also fit the samples once the gain times the level is
high enough, and the mean of ``te`` then has a stable zero. In the model,
with the loop held open and adaptation frozen, this holds from about A 10.5
at the reset gain, and at the test level with the gain and taps
of a locked track. A hang-up detector ends that state with the PR4 rule
that on each interleave the nonzero levels alternate in sign:

- Two flops keep the sign of the last nonzero ``d`` of each interleave. A
  nonzero ``d`` with the same sign as the last one of its interleave breaks
  the rule.
- In the cycle after each symbol advance a window counter counts the
  symbol, a second counter counts the breaks up to 32, and a third the
  nonzero decisions up to 128. All start at 0 after reset and restart after
  the 512th symbol of a window.
- A lock flag, 0 after reset, is set by a window that ends with fewer than
  16 breaks and at least 128 nonzero decisions. Eight windows in a row that
  each reach 32 breaks clear it.
- While the flag is 0, the 32nd break of a window moves the phase by
  ``ratio >> 1``, half a symbol, in place of that symbol's kick, and the
  counters restart. The integrator takes its update as usual. While the
  flag is 1, the detector never moves the phase.
- A symbol whose kick is lost with ``enable`` at 0 is not counted and
  updates no sign. ``adapt_freeze`` and ``state_load`` do not act on the
  detector, so it counts, locks and moves the phase while the track is
  frozen.
- Both sign flops are 0 (positive) after reset, so the first positive
  decision of each interleave counts as a break.

In the detector's own windows after the first 5,000 samples
(``tests/cases/frontend/breaks.py``, 24 runs at each of nine levels from
A 8.5 to 14), a locked loop broke the rule at most 4 times a window. The
loops held near half a symbol with the limit out of reach, which stayed
there only from A 10.5 up, broke it at least 49 times. In their first
windows, before the gain has risen, loops started at the symbol instants
broke it up to 12 times in 512 symbols at A 8.5, 18 at A 8 and 31 at A 7.5
(``breaks.py --levels 7.5,8,8.5 --starts 24 --settle 0``).

A stretch of isolated decision errors breaks the rule about as often as a
hung loop, so the count of one window cannot tell them apart. The lock flag
can, because a hung loop has no quiet window. A locked track therefore
keeps its phase through such a stretch unless it fills eight windows in a
row at the limit (4,096 symbols). The count of nonzero decisions keeps
samples without signal, such as an erased stretch of tape ahead of the
data, from setting the flag, which would hold the move off a track that then
hangs. The protection starts with the first window that sets the flag, so errors
during acquisition can still move the phase. Over 240 acquisitions at A 8.5
to 14 and ``R`` 1.03125 and 1.10, the flag was set at most 852 samples
after the phase had settled and 1,128 samples from reset, and never
cleared (``tests/cases/frontend/flag_time.py``). A locked track that a jump leaves
near half a symbol clears its flag after eight windows and is moved in the
ninth. The detector has no register field and adds nothing to the loop's
latency, because the move goes into the adder input that carries the
kick.

Adaptation
~~~~~~~~~~

In the cycle after a symbol advance, unless ``adapt_freeze`` or
``state_load`` is 1:

- Each adapted tap takes ``acc_i = sat_18(acc_i - sgn_i scale(e, fir_shift))``
  (sign-data LMS), with ``sgn_i = -1`` when the data that tap ``i`` had in the
  products of this ``e`` was negative and +1 otherwise. Three symbol advances
  lie between those products and the slicer, so the sign comes from tap
  ``i + 3``, or for taps 7 to 9 from three sign flops beyond tap 9.
- ``gacc = clamp(gacc - scale(e d, gain_shift), 0, 65535)``, which drives the
  levels toward +-128.

The main tap stays fixed, so the gain alone sets the amplitude, and tap 2
stays fixed, so the taps cannot trade phase with the loop.

``state_load`` takes ``coef_load``, ``gain_load`` and ``integ_load`` in any
cycle, also with ``enable`` at 0, and wins over adaptation. An adapted tap
keeps bits 17:0 of its word. ``coef_state`` gives each adapted accumulator
sign-extended to 20 bits, 256 x 2^10 for tap 1 and 0 for tap 2, so a saved
setting loads back exactly. The words of taps 1 and 2 load nothing.

Reset values and shifts
~~~~~~~~~~~~~~~~~~~~~~~

Every flop is cleared by the synchronous reset except ``gacc``, which
resets to 16,384 (gain 1.0). The phase starts at 0 and the adapted taps at
0. The shifts come from the register file, whose reset values we chose with
the model for a quick lock from any start phase (see "Results"):

.. list-table::
   :header-rows: 1

   * - shift
     - reset value
     - effect
   * - ``kp_shift``
     - 4
     - kick of 16 ``te`` in 2^-16 sample periods
   * - ``ki_shift``
     - 2
     - integrator step of 64 ``te`` in 2^-24 sample periods
   * - ``fir_shift``
     - 7
     - tap step of 2 ``e`` in 2^-18
   * - ``gain_shift``
     - 12
     - gain step of ``e d / 16`` in 2^-14, rounded

A faster gain (``gain_shift`` 11) grows sooner toward the levels that the
ternary slicer fits near half a symbol, and so deepens the false lock that
the hang-up detector of "Timing loop" ends.

Loop latency
~~~~~~~~~~~~

The phase register closes the loop in 7 cycles at the full rate: ``mu``
enters the interpolator's second register, then ``y``, the main tap, the
two equalizer registers, the slicer, and the phase. A sample that enters as
``x2`` first changes the phase 8 cycles later, and the older sample of the
interpolated pair entered two cycles before ``x2``, which gives the 10 cycles
of "Timing loop latency". A bubble in the symbol stages adds one cycle.

Results
~~~~~~~

``python3 -m model.frontend`` runs the model on 20,000 samples of the test
signal with the reset shifts, starting half a sample off, with noise of one
ADC step. The lock sample is the last one after which the phase, as a mean
over 16 symbols, stays within 0.1 T of its final value (the interface's
settling rule). The phase offset is that final value, from
the symbol instants of the channel.

.. list-table::
   :header-rows: 1

   * - case
     - lock (sample)
     - phase rms (T)
     - error rms (``q``)
     - decision errors
   * - R 1.03125
     - 136
     - 0.018
     - 15.8
     - 0 in 19,262
   * - period +0.5%
     - 380
     - 0.016
     - 15.6
     - 1 in 18,930
   * - period -0.5%
     - 188
     - 0.017
     - 15.9
     - 4 in 19,308
   * - +0.5%, flutter 0.3%
     - 187
     - 0.018
     - 15.8
     - 1 in 19,119
   * - -0.5%, flutter 0.3%
     - 165
     - 0.019
     - 16.0
     - 2 in 19,334
   * - R 1.09375, +0.5%
     - 190
     - 0.015
     - 13.1
     - 0 in 18,022
   * - R 1.0625, -0.5%
     - 335
     - 0.017
     - 14.6
     - 0 in 18,600
   * - R 1.00390625
     - 865
     - 0.032
     - 16.7
     - 1 in 19,060

Every case settles 0.06 to 0.07 T after the channel's symbol instants,
where the detector balances the extra ISI. The error is mostly the interpolator's.
No case raised ``lol_event``. At ``R`` 1 + 2^-8 the phase can move back only
slowly, and the hang-up detector moved it by half a symbol once on the way.

``python3 tests/cases/frontend/acquire.py`` checks acquisition from reset
at ``R`` 1.03125 with noise of one ADC step. At each level A from 8.5 to 14
in steps of 0.5 it starts the model at 48 phases spread evenly over a
sample and runs 20,000 samples. A start locks by the interface's settling
rule when its final value lies within a quarter symbol of the symbol
instants, and the check fails when a start does not lock within 10,000
samples (``--limit``). Every start locked:

.. list-table::
   :header-rows: 1

   * - A
     - slowest lock (sample)
     - median
   * - 8.5
     - 5,181
     - 318
   * - 9
     - 3,127
     - 132
   * - 9.5
     - 803
     - 126
   * - 10 to 14
     - 448
     - 87 to 165

Below the test level the phase first settles with the gain still near 1.0,
and then moves by about 0.05 T while the gain rises, with a time constant
of about 4,100 symbols (see "Recovery after a jump"), so the lock sample
comes late, set by the gain and not by the timing loop. Over 480 starts at A 10,
0.45, 0.5 and 0.55 samples off (``--levels 10 --phases 0.45,0.5,0.55
--seeds 160 --samples 8000``), the slowest lock took 681 samples. Beyond
the stated range every start of 48 still locked at A 6, 6.5, 16 and 17,
within 19,998, 14,631, 5,407 and 3,540 samples. The slowest locks at
every ratio, with 48 starts a level, and with four seeds a start
(``--seeds 4``, 192 starts a level) from A 10 up, were:

.. list-table::
   :header-rows: 1

   * - ``R``
     - A 8.5
     - A 9
     - A 9.5
     - A 10 to 14
     - A 10 to 14, four seeds
   * - 1.03125
     - 5,181
     - 3,127
     - 803
     - 448
     - 928
   * - 1.0625
     - 6,794
     - 3,615
     - 468
     - 425
     - 571
   * - 1.10
     - 3,576
     - 777
     - 621
     - 429
     - 645

With four seeds a start at ``R`` 1.0625, A 8.5 to 9.5 took at most 6,788
samples. The interface's 10,000 samples leave about 3,000 above the
slowest, and its 1,000 samples from A 10 up leave 72 at the slowest of
the four-seed runs. At ``R`` 1 + 2^-8 every start
locked (``--ratio 1.00390625 --limit 20000``), but the phase moves back so
slowly that the slowest took 15,032 to 19,771 samples at most levels, which
is why the interface gives no time there.

``python3 tests/cases/frontend/impulses.py`` sends the locked test signal
(A 10, noise of one ADC step, first symbols 0.2 to 0.3 samples off) at
``R`` 1.03125, 1.0625 and 1.10 through a stretch of errors that begins
between samples 5,000 and 5,500. A run slips when its decisions align with
the bits sent differently before the stretch and from 600 samples after it.
Each run is made with the front end as built and with the move out of
reach, and the check fails if the detector moves a phase after sample
5,000. With stretches of 1,000 and of 3,000 samples (``--length 3000``),
30 runs a case:

.. list-table::
   :header-rows: 1

   * - stretch
     - moves
     - slips, 1,000 / 3,000 samples
     - slips without the move
   * - +-14 steps on every tenth sample
     - 0
     - 0 / 0
     - 0 / 0
   * - +-20 steps on every tenth sample
     - 0
     - 0 / 0
     - 0 / 0
   * - full scale on every twelfth sample
     - 0
     - 0 / 0
     - 0 / 0
   * - 120 samples of uniform full-scale noise
     - 0
     - 6 / 7
     - 6 / 7

The noise leaves nothing for the loop to follow, so those runs slip with or
without the detector. ``python3 tests/cases/frontend/relock.py`` locks a
track at A 10, 11.5 and 14 for 4,000 samples and then jumps its symbol
instants by 0.45, 0.5 or 0.55 T, at ``R`` 1.03125 and 1.10 (24 runs a
level). Every run was locked at the jump, and every run left half a symbol
within 4,764 samples of it, 25 of them by a move after the flag had cleared
and the rest by the loop itself. ``acquire.py --gap 600`` starts the signal
after 600 valid samples of noise alone; at A 10 to 14 with 20 starts a
level near half a symbol (0.4 to 0.6 samples off, four seeds each) every
start locked within 490 samples of the signal.

Recovery after a jump
~~~~~~~~~~~~~~~~~~~~~

The interface's recovery time of 500 samples follows from the loop's
constants at the reset shifts. The kick is ``te`` x 2^-12 sample and the
integrator's share of the step moves by ``te`` x 2^-18 sample a symbol. On
the test signal the detector gives ``te`` of about 118 per sample of phase
error near lock (the mean over 2,500 symbols at offsets of -0.1 and +0.1
sample, with the loop held open by ``kp_shift`` 15 and adaptation frozen).
So the proportional path takes 0.029 of the error away each symbol, and the
loop has a natural frequency of sqrt(2^-18 x 118) = 0.021 per symbol and a
damping of 0.029 / (2 x 0.021) = 0.69. A phase step settles to 2% in
4 / (0.69 x 0.021) = 275 symbols, about 300 samples at ``R`` 1.10. An
amplitude of 0.9 lowers the detector's gain in proportion, to 305 symbols or
335 samples, and 500 samples leave about half of that again as margin.

The gain moves by ``e d`` / 16 in 2^-14 a symbol. An amplitude error ``a``
gives ``e d`` of about 128 ``a`` on the half of the symbols whose level is not
0, so the gain follows a step with a time constant of about 4,100 symbols.
The rule therefore bounds the decisions and not the gain. Above a quarter of
a symbol the loop may settle one symbol away, because the detector balances
0.06 to 0.07 T after the symbol instants and a jump toward that side comes
near the half-symbol point, where the detector has no slope.

``python3 -m model.recovery`` runs the front end and detector models on one
track of the test signal (noise 0.8 ADC steps). Each run locks for 4,000
samples, jumps, and compares the decisions with the bits sent for 5,000
samples more. Every row was run on the model of release 2.1:

.. list-table::
   :header-rows: 1

   * - ``R``
     - jump (T)
     - amplitude
     - seeds
     - runs
     - result
   * - 1.03125
     - +-0.2
     - 1.0
     - 0 to 2
     - 6
     - no wrong decision after the jump
   * - 1 + 2^-8, 1.10
     - +-0.15, +-0.2
     - 1.0, 1.1
     - 20 to 27
     - 128
     - no wrong decision after the jump
   * - 1 + 2^-8, 1.10
     - +-0.2
     - 0.9
     - 30 to 37
     - 32
     - no wrong decision after the jump
   * - 1 + 2^-8, 1.10
     - +-0.15, +-0.2
     - 0.8
     - 20 to 27
     - 64
     - two slips, both at 1 + 2^-8, otherwise right from 290 samples on
   * - 1 + 2^-8, 1.03125, 1.10
     - +-0.25
     - 1.0
     - 10 to 15
     - 36
     - two slips
   * - 1.03125
     - +-0.45
     - 1.0
     - 10 to 15
     - 12
     - eight slips
   * - 1 + 2^-8, 1.03125, 1.10
     - +-0.2
     - 0.9, 1.1
     - 0 to 3, at A 8.5 and 14 (``AMPLITUDE``)
     - 96
     - no wrong decision after the jump but three within 28 samples of it

Trial synthesis
~~~~~~~~~~~~~~~

``rdc_frontend`` alone at the slow corner, with a 6.666 ns clock, 0.2 ns of
uncertainty and a 5% late derate:

.. list-table::
   :header-rows: 1

   * - build
     - cells
     - flops
     - area (um2)
     - worst slack
   * - area and timing balanced
     - 8,373
     - 485
     - 99,093
     - met by 0.02 ns in synthesis's layout estimate, -1.07 ns before repair
   * - for speed
     - 9,483
     - 486
     - 108,977
     - +0.59 ns before repair, a period of 5.3 ns

The balanced build spends the spare time on area, so every stage can make
the period. The equalizer takes about half of the cells, with eight 8 x 9
products and eight accumulators. The first builds, with ten 10 x 10
products and loadable taps 1 and 2, had 10,814 cells.

Unit testbench
~~~~~~~~~~~~~~

``tb/unit/frontend_tb.sv`` drives ``rdc_frontend`` in Verilator from the
vectors that ``tests/cases/frontend/gen.py`` writes with the channel and
front-end models, and ``tests/cases/frontend/run.sh`` builds and runs all
cases. Every cycle it compares ``sym_valid``, ``sym_q``, ``sym_e``,
``sym_d``, ``lol_event``, ``gain_state``, ``integ_state`` and a fold of
``coef_state`` (the ten words XORed, word ``i`` rotated left by ``i``).

.. list-table::
   :header-rows: 1

   * - case
     - cycles
     - what it covers
   * - ``lock``
     - 5,000
     - full rate, period +0.5%, flutter 0.3%, half a sample off
   * - ``half_rate``
     - 6,000
     - ``in_valid`` 1, 0, 1, 0 with other data in the idle cycles
   * - ``freeze``
     - 5,000
     - random 90% valid, freeze, ``enable`` low, every shift at 0 and 15,
       full-scale noise with ``kp_shift`` 0, ratios below 1 and near 2
   * - ``load``
     - 5,000
     - 13 loads while running, while disabled and while frozen, every
       accumulator at both limits, the step clamped at both ends, backward
       wraps, five moves of the hang-up detector, and a reset in
       mid-traffic
   * - ``latency``
     - 3,000
     - six copies of the design beside the compared one, each given one
       phase step or one changed sample
   * - ``latency_limit``
     - 4,000
     - ``R`` 1.10 and a tape 3.1% slow, which asks for more than the
       integrator's span, so the integrator stays at its upper limit
       (loaded there at cycle 10 to save the climb)

In ``latency`` the phase steps change the phase at a strobe just after a
bubble, and the loop's response came after 8, 8 and 7 cycles, the 8 where
the previous decision was 0. Changed samples first moved the phase after 9,
9 and 8 cycles. The bench requires the smallest of each to be 7 and 8.

A changed sample shows the latency only where its symbol's timing error
changes, so ``latency_limit`` counts every symbol instead. Each strobed point
takes the valid-cycle number of its older sample, and its symbol reaches the
slicer in the fourth ``sym_valid`` after its own symbol advance. The count
runs from that sample to the ``sym_valid`` cycle whose phase update carries
the symbol's kick. In every cycle the bench also checks that the phase moves
by the step, by -1 in a bubble and by the kick as "Timing loop" gives them,
so a kick that lands late fails the run. It requires at least 500 symbols
with the integrator at its limit, a worst count of 11, a best of 10 and no
``lol_event``. Each case runs in under 0.1 s after a build of about 15 s.

Test signal
-----------

``model/channel.py`` gives seeded samples of one track for the models and
benches. The bits ``a_k`` are random, and a 32-bit sync mark, first bit
first, or a given bit sequence may go ahead of them. The response to one
symbol, in symbol periods ``u``, is

``h(u) = 0.05 g(u + 1) + g(u) + 0.04 g(u - 1) - g(u - 2) - 0.10 g(u - 3) + 0.03 g(u - 4)``

with ``g`` a raised-cosine pulse of roll-off 0.3, cut at +-12 symbols. Its
samples at the symbol instants are the PR4 response ``1 - D^2`` with mild
extra ISI on both sides.

Sample ``n`` is taken at time ``n``. Symbol ``k`` has the period
``T_k = R (1 + r) (1 + f sin(2 pi k / P + phi))``, with the nominal ratio
``R``, the ratio error ``r``, the flutter ``f`` of period ``P`` symbols and a
random start ``phi``, and its instant is the sum of the periods before it.
Sixteen lead-in symbols come before the first emitted one, whose instant is
set by ``phase``. The sample is

``x_n = clip(floor(A sum_k a_k h((n - t_k) / T_k) + N + 0.5), -32, 31)``

with ``A`` = 10 by default and ``N`` Gaussian noise of standard deviation
one ADC step. A PR4 level is then 20 steps, and 0.16% of the samples clip.
The generator returns the samples, the bits, and each symbol's instant and
period, from which the front end's figures measure phase and decisions.

Floorplan, power grid and clock tree
------------------------------------

The outline follows from the first synthesis of both levels, not from the
plan's estimate. ``flow/floorplan.py`` reads the synthesized cell areas,
adds what the layout adds before placement, and solves the partition, the
top column and the die together. It then writes each level's outline, its
macro places and halos, and its pin edges as the flow's settings.

Outline
~~~~~~~

The area to place is the synthesized standard-cell area, plus the growth of
every flop into its scan twin (16.8 um against 12.96 um for the common
flop), plus 5% for the port and repair buffers that the flow adds up to
placement. That allowance is the growth measured in the partition's first
placement (4.8%).

.. list-table::
   :header-rows: 1

   * - level
     - cells
     - flops
     - synthesized (um2)
     - scan growth (um2)
     - to place (um2)
     - macros (um2)
   * - ``rdc_pair``
     - 47,237
     - 5,020
     - 639,845
     - 73,578
     - 749,094
     - 287,339
   * - ``annecy_rdc``
     - 14,789
     - 2,980
     - 254,069
     - 43,263
     - 312,198
     - 770,133

The die is laid out in two dimensions as the plan draws it:

- height: south margin 11.34, south strip 41.58, four partitions of 487.62
  with three channels of 11.34 between them, and the north margin of 50.4
  that carries the supply buses, 2087.82 um in all,
- width: west margin 10.08, west strip 40.32, the partition's 2544.00, the
  top column's 728.16 and the east margin 10.08, 3332.64 um in all.

The top column is as narrow as the deskew SRAMs allow: a 20.16 um gap to
the partitions, the SRAM's 702.83 um and a 5.04 um halo, rounded up to whole
sites. The partition's width and height then follow from its area and the
aspect of the die, which is chosen between 1.40 and 1.60.

At 62% in both levels the die would be 3616 x 2269 um, or 8.21 mm2, over
the 7 mm2 cap. The cap holds, so the partitions take what is left under it:

.. list-table::
   :header-rows: 1

   * - figure
     - target
     - this outline
   * - die
     - 7 mm2 at most, about 3:2
     - 3332.64 x 2087.82 um, 6.958 mm2, 1.60:1
   * - partition utilization
     - 62%
     - 79.0% planned, 79.2% placed
   * - top utilization
     - 62%
     - 31.9% planned, 36.1% placed

Both utilizations miss the target, and stand as misses with these figures.
The top is under it because the deskew SRAMs set the column's width, and the
partition is over it because the partition's logic came out at 1.7 times
the plan's 28,000 cells. Utilization is the standard-cell area, taps
included, over the core less the macros, and for the top also less the
partitions.

Partition floorplan
~~~~~~~~~~~~~~~~~~~

The partition is 2544.00 x 487.62 um, a whole number of sites and rows. Its
rows end 4.8 um short of the west and east edges, so that the pins stay free
of cells and the rails end inside the block. The two tracks sit side by side,
track 0 west, and each track's SRAMs are centred in its half.

.. list-table::
   :header-rows: 1

   * - SRAM
     - place (um)
     - orientation
     - halo (um)
   * - coefficients, track 0
     - 243.36, 368.84 (north edge)
     - R0, pins down
     - 15.12 below, 5.04 beside
   * - predictor, track 0
     - 243.36, 0 (south edge)
     - MX, pins up
     - 15.12 above, 5.04 beside
   * - coefficients, track 1
     - 1515.36, 368.84
     - R0
     - as track 0
   * - predictor, track 1
     - 1515.36, 0
     - MX
     - as track 0

Rows are cut by the halos, and the placer keeps cells out of them. The pins
are on Metal3. ``clk`` is at mid-height of the west edge, with ``scan_in``
just below it and ``rst_n`` just above. Track 0's samples enter in the lower
quarter of the west edge and track 1's in the upper quarter. Every other
port is on the east edge, facing the top column.

Top floorplan
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - object
     - place (um)
     - orientation
   * - partition g, g = 0 to 3
     - 50.40, 52.92 + 498.96 g
     - R0
   * - deskew SRAMs 0, 2, 4, 6
     - 2613.12 and 2965.92; 71.34 (south row) and 1314.59 (north row)
     - R90, pins east
   * - deskew SRAMs 1, 3, 5, 7
     - 2828.64 and 3180.96, in the same rows
     - R270, pins west

The deskew SRAMs stand upright, 136.97 um wide and 702.83 um tall, in two
rows of four. Each row holds two facing pairs whose pins face a 78.24 um
channel, and the two middle SRAMs stand back to back. The south row holds
tracks 0 to 3 and starts 60 um above the core's south edge, and the north
row holds tracks 4 to 7 and ends 20 um below the core's north edge. The
540 um between the rows lie beside ``u_pair1`` and ``u_pair2`` and hold the
register file, crossings, memory bridge, BIST controller, aligner and output
stage. A track's deskew logic lies in its channel beside its SRAM.

We first laid the SRAMs across the column, as facing pairs at the height of
each partition. They then filled 702.8 um of the column's 728 um at eight
heights and blocked Metal2 to Metal4 there, so every net from a partition to
the column's logic passed a 20 um gap, and global routing overflowed
(runs 08 and 11). Upright, the rows leave the two channels and the gap open
from end to end. The partition's pins lie in the lower 71% of its east
edge, so the outer partitions' buses pass a row, and so do part of
``u_pair1``'s (beside the south row) and of ``u_pair2``'s (beside the north
row). Beside the south row these nets, the deskew logic and the register
port ask about 530 mm of vertical wire of 420 mm of tracks after the
router's adjustment, which is the global routing overflow of runs/14 and
runs/18.

Soft placement blockages cover the west strip and the south strip east of
the clock root, so that the placer keeps the top's logic in the column.
The gap between the partitions and the SRAM rows has no rows, so the
configuration slices of ``u_pair0`` and ``u_pair3`` find no room beside
their pins. The top is placed at a density of 0.80, which packs the column
tightly enough that the placer leaves few of them over the partitions,
where legalization would move them into the strips (runs/14). The density
is the placer's bin target, not the utilization: the top's cells fill 60.1%
of the free area that the placer sees (the column and the strips), and
37.2% of the whole core.
Buffers and tree cells can still be placed there.

Pins are on Metal3 on the west and east edges and on Metal2 on the south
edge:

- west: each track's samples at the height of its partition's half,
- east: the AXI4-Stream port in bit order, between the SRAM rows
  (y 794 to 1294 um), beside the output stage,
- south: ``clk_reg`` 2.4 um and ``clk_sample`` 5.28 um from the west
  margin, the five scan clocks beside them, then the other test inputs and
  the sample reset, and the register port, ``reg_rst_n`` and the scan
  outputs under the top column.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - partition
     - top
   * - Metal1
     - rails, 0.44 um
     - rails, 0.44 um
   * - Metal5
     - horizontal straps, 2.4 um, each net every 45.36 um, midway between
       rails; over the SRAMs every 22.68 um
     - the same, in the top's own area
   * - TopMetal1
     - vertical straps, 8 um, each net every 100.8 um; these are the
       partition's supply pins
     - the same, in line with the partitions' straps, and 4 um straps of
       each net midway between them
   * - TopMetal2
     - none
     - vertical straps, 16 um, over every 8 um TopMetal1 strap position of
       the die, and 8 um over every 4 um VSS strap of the top; the north
       buses and taps

The rails reach TopMetal1 through via stacks of at most four columns, so
that Metal2 and Metal4 keep most of their tracks under each strap. In the
partition the SRAMs' supply pins run upright on Metal4 and join the Metal5
straps that cross them. A Metal5 strap over a rail of the other net would
leave that rail without a stack, which is why the straps lie midway between
rails.

At the top the deskew SRAMs stand upright, so their Metal4 pins run east and
west and the TopMetal1 straps cross them, joined by via stacks. Most VDD!
stripes cover only the 47 um next to the pin edge and every VDDARRAY! stripe
only the 84 um at the far edge, so one VDD strap every 100.8 um missed the
VDDARRAY! stripes of two SRAMs (run 11). The 4 um straps halfway between the
main ones put a strap of each net at most 50.4 um apart, and every supply
shape of the eight SRAMs is then reached.

A channel between two facing SRAMs keeps its rows between the halos, and
the 8 um VSS strap beside it lies over a halo, so only the 4 um VSS strap in
the channel joins the channel's rails. With that strap fed by the Metal5
mesh alone, the drop in the channel of the north row's east pair rose from
its south end to 13.9 mV at its north end, 1.157% against the top's
1.12% (runs/29). Each 4 um VSS strap of the top therefore has an 8 um
TopMetal2 strap of its own, joined along its length and ending in the VSS
bus.

The top reads the strap pattern from the first partition's VDD pins. Each
TopMetal2 strap joins the TopMetal1 strap or partition pin below it with
TopVia2 arrays along their whole common length. TopMetal2 runs horizontally
by preference and the grid generator draws only in that direction, so these
straps are drawn by our own script after the generator. The same script
keeps the partitions off the supply nets while the generator runs, because
it would take their pins, which it cannot reach, for parts of the grid that
are cut off.

The pattern puts a VDD strap in the west strip and its VSS partner over
the first partition, where the generator cannot reach, so the generator
removed every row of the strip. The top adds a 4 um VSS strap of the
strip's own, 12 um east of the VDD strap, which keeps the rows that hold the
sample port buffers and the partitions' clock trunks. Each port's own
buffer is put beside its pin before detailed placement.

The north margin holds, from the core's edge outwards, a VSS bus, a VDD
bus and a row of taps 8 um deep, all on TopMetal2. VSS straps run into the
VSS bus. VDD straps stop 2 um short of it, drop to TopMetal1 through a
TopVia2 array, pass under the VSS bus and rise into the VDD bus. Every VSS
strap also continues on TopMetal1 under the VDD bus up to the die's edge,
and up to release 1.2 that underpass was the only way from a VSS tap to its
bus. Five taps per rail, 16 um wide, are spread evenly over that rail's
straps and are the top's only supply pins; each VDD tap lies 50.4 um west of
its VSS partner. Both nets were found connected over every shape after
placement.

.. list-table::
   :header-rows: 1

   * - release
     - VSS bus (y, um)
     - VDD bus (y, um)
     - between the buses
     - VSS taps
     - TopVia2 arrays under the VSS bus
     - TopVia2 arrays under the VDD bus
   * - 1.0 to 1.2
     - 2043.82 to 2059.82, 16 um
     - 2061.82 to 2077.82, 16 um, one piece
     - 2 um
     - all five through their TopMetal1 underpass
     - 33 of 4 x 8 cuts
     - 33 of 4 x 8 cuts
   * - 1.3 as first built (commit 1bafaa4, not released)
     - 2043.82 to 2059.82, 16 um
     - 2064.82 to 2077.82, 13 um, one piece
     - 5 um
     - all five through their TopMetal1 underpass
     - 33 of 4 x 10 cuts, 2039.72 to 2059.82 um
     - 28 of 4 x 6 cuts; 5 of 4 x 11 under the VDD taps
   * - 1.3
     - 2043.82 to 2059.82, 16 um
     - 2064.82 to 2084.82, 20 um, in four pieces; 13 um (to 2077.82) beside
       and under VSS taps 1 and 4
     - 5 um
     - taps 0, 2 and 3 on TopMetal2 through breaks in the VDD bus; taps 1
       and 4 through their TopMetal1 underpass
     - 30 of 4 x 10 cuts, 2039.72 to 2059.82 um; 3 of 4 x 24 under taps 0,
       2 and 3, from 2040.23 um to the die's edge
     - 28 of 4 x 10 cuts; 5 of 4 x 11 under the VDD taps

VSS taps are counted from the west from 0. The kit recommends 5 um of
TopMetal2 space beside a line wider than 5 um over a parallel run of more
than 50 um (TM2.bR). Releases 1.0 to 1.2 build the margin with
``flow/pdn_top_straps.tcl`` and break that rule along the whole 3,312 um of
the buses. From release 1.3 on, the bus stage mends it on the final
database of the top with hold repaired by mode (``flow/eco_north_buses.tcl``),
with TopMetal2 and TopVia2 alone:

- The VDD bus gives up 3 um on its south edge, and the VDD taps' TopMetal2
  below their pins now ends on that edge.
- VSS taps 0, 2 and 3 run on TopMetal2 straight down into the VSS bus
  through a break in the VDD bus, 5 um clear of the tap on each side
  (26 um). Each such tap's own 16-cut array goes, and the VSS bus's array
  in its column runs the whole common length from the core to the die's
  edge. Taps 1 and 4 keep their underpass alone.
- A break is made only where the VDD bus keeps a VDD tap on each side of
  it. Since each VDD tap lies west of its VSS partner, a break at tap 4
  would leave the bus east of it with no tap, and the stage refuses it.
- The VDD bus grows north into the row of taps, which holds nothing else, up
  to 2084.82 um and 5 um clear of every VSS tap. It stops 3 um below the
  die's edge, so that a wide TopMetal2 line outside the block that keeps the
  TopMetal2 spacing (2 um) off the edge stands 5 um from it; only the tap
  pins come nearer the edge.
- Every TopVia2 array under a bus is recut to the whole length that its
  TopMetal1 run and the net's TopMetal2 have in common.
- TopMetal1, the tap pins and the outline keep their shapes. The 2 um gaps
  between the VDD bus and the pins of VSS taps 1 and 4 face a run of 16 um
  and stay.

We narrowed a facing edge because the VSS bus cannot move south without a
change to TopMetal1. Below the VSS bus lie the 2 um gap to the VDD straps'
ends and the 2.1 um (2039.72 to 2041.82 um) where each VDD strap drops to
its underpass through a one-row TopVia2 array, down to the partitions'
TopMetal1 keep-out 2.3 um above the core. A VSS bus further south would
cover those arrays. Of the three ways to take the 3 um, taking it all from
the VDD bus gave the lowest drop on the worse rail (VSS) in both workloads
(runs/24), since the VSS bus then keeps its width and its arrays gain two
rows.

The VSS taps' TopMetal2 paths and the wider VDD bus come from the drop fed
at the taps (next section). Any TopMetal2 path from a VSS tap to its bus
crosses the VDD bus's line, and VDD cannot cross back, since that VSS
strap's TopMetal1 runs under the whole column; so each piece of the VDD bus
carries the current of its own taps alone, and the bus takes the free part
of the tap row to carry it. Each break lowers the VSS drop and raises the
VDD drop; the set of taps 0, 2 and 3 gave the lowest drop on the worse rail
at full power.

Static drop
~~~~~~~~~~~

Sign-off feeds each rail at its five tap pins, where the package meets the
block, from release 1.3 on. Releases 1.0 to 1.2 fed it on the buses below
the taps, which left out each VSS tap's path to its bus: the tap's 16 TopVia2
cuts at 2.2 ohm, the 20 um of 8 um TopMetal1 from the tap to the VSS bus
under the VDD bus, and the cuts of the bus's array above that underpass,
about 0.26 ohm in all. At the average 48 mA a tap this path takes about
12 mV; the two feed points of release 1.2's layout differ by 13.7 mV. It put
the VSS drop of release 1.3's first layout over the top's limit.

.. list-table::
   :header-rows: 1

   * - layout and feed points
     - functional workload, VDD / VSS
     - shift workload, VDD / VSS
   * - release 1.2, on the buses
     - 0.863% / 0.610%
     - 0.683% / 0.515%
   * - release 1.2, at the taps
     - 0.878% / 1.754%
     - 0.704% / 1.349%
   * - release 1.3 as first built, at the taps
     - 0.934% / 1.694%
     - 0.747% / 1.304%
   * - release 1.3, at the taps
     - 0.980% / 0.962%
     - 0.797% / 0.895%
   * - release 2.0, at the taps
     - 1.024% / 0.992%
     - 0.906% / 0.896%

Trial layouts of the same stage chose the VSS taps that get a TopMetal2
path (runs/25; full power in ``--only levels,power,ir`` runs, shift in
``make ir-shift-top``). In the trials the VDD bus in the row of taps reached
2085.82 um, 1 um more than released; the row with all five taps was built
with the stage's refusal of a break at tap 4 switched off, to measure it:

.. list-table::
   :header-rows: 1

   * - VSS taps on TopMetal2
     - VDD bus in the tap row
     - functional, VDD / VSS
     - shift, VDD / VSS
   * - none (release 1.3 as first built)
     - no
     - 0.934% / 1.694%
     - 0.747% / 1.304%
   * - 0, 1, 2, 3
     - no
     - 1.217% / 0.938%
     - 0.985% / 0.875%
   * - 0 to 4
     - no
     - 1.320% / 0.667%
     - 1.359% / 0.575%
   * - 0, 1, 2, 3
     - yes
     - 1.046% / 0.938%
     - 0.852% / 0.875%
   * - 0, 2, 3 (kept)
     - yes
     - 0.970% / 0.962%
     - 0.789% / 0.895%
   * - 0, 1, 3
     - yes
     - 0.970% / 0.962%
     - 0.789% / 0.895%
   * - 0, 3
     - yes
     - 0.906% / 1.003%
     - 0.742% / 0.929%
   * - 0, 2
     - yes
     - 0.939% / 1.041%
     - 0.763% / 0.962%

The VDD worst lies at the south edge below x = 1210 um and the VSS worst in
the north-east corner beside tap 4, which can have no TopMetal2 path. Sets
0, 2, 3 and 0, 1, 3 gave the same drop at every reported node to 1 uV.
Taps 1 and 2 lie 352.8 um either side of x = 1340.4 um over the uppermost
partition, which draws most of the current there, and the two sets are
near mirror images: single-tap trials put 116.4 mA through the TopMetal2
path and 24.9 mA through the other tap's underpass, whichever tap had the
path (runs/25). The first set was kept.

The drop limits are the 2% of the supply at 1.25 times the eight-track
workload's power, measured at the workload's own power: 1.4% / 1.25 =
1.12% at the top and 0.6% / 1.25 = 0.48% in the partition. The shift
workload is held to the same figures.

Scan chains
~~~~~~~~~~~

After the floorplan and before the grid, every flop is replaced by its scan
twin under the same name, and its scan enable joins ``scan_en``. After the
first global placement, the chains are stitched by location.

- A partition cuts its flops into five bands of equal count by height. Chain
  j runs through band j from west to east, up one column and down the next,
  from ``scan_in[j]`` to ``scan_out[j]``.
- The top keeps each tail in one clock domain. It cuts its sample-domain
  flops into four bands beside the four partitions and each band into four
  tails, and its register-domain flops into four bands. Chain c = 5p + j
  leaves partition p at ``scan_out[j]`` and runs through its tail to
  ``scan_out[c]``: tails j = 0 to 3 hold sample flops, tail 4 register
  flops.
- No chain ends on the first stage of a synchronizer: the last two flops
  swap where that would happen.

This gives 5 x 1004 flops in each partition. Of the top's 3535 flops, 2918
are in the sample domain and 617 in the register domain, so the tails hold
182 or 183 and 154 or 155 flops, and the chains 1158 to 1187, within 2.5% of
each other. Buffers and inverter pairs that placement puts on a chain are
allowed, and at the top the AND gate at each scan output (see "Scan outputs
outside test").

Clock tree
~~~~~~~~~~

Entry points are fixed by the floorplan. ``clk_sample``, ``clk_reg`` and the
scan clocks enter at the southwest corner. The six test clock muxes stand
fixed in one row of the south strip just east of the west strip, beside
those pins, so that each group's functional and shift clocks share every
cell below its mux. Each partition's ``clk`` pin is at mid-height of its
west edge beside the west strip, and the south strip carries the top's and
the register file's trunks to the column. Until run 13 the placer put the
muxes beside their loads, 2.1 to 2.8 mm from the pins, and the clock ports
reached them over unbuffered wires that the shift clocks did not share.

Each level's tree is built by the flow's tree builder with clusters of at
most 8 sinks, the kit's fanout limit. The top's tree has at most 160 um
between its cells. The partition's tree picks its own spans: held to
160 um it took 27 levels and 2.0 to 2.5 ns across the partition's 2.5 mm,
and the top, whose flops are balanced against the partitions' flops, then
came to 5.16 to 5.29 ns of insertion (runs/29). Each tree may spend at
most 0.35 ns of skew on timing, half of the 0.7 ns allowed over all
sample-clock registers.

The tree builder balances the branches behind the test clock muxes by
delaying ``clk_sample`` ahead of the muxes, where the scan clocks do not
pass. ``flow/clock_root.tcl`` therefore joins each mux's functional input to
the clock port again and removes the cells ahead of it. Where delay is
needed it goes behind the mux as buffers, so that functional and shift
clocks pass the same cells below the root.

The delay ahead of the muxes balanced the top's own flops against the
partitions, each of which the tree builder takes at the range of clock
latency in its timing view. That range counts the SRAMs' early clocks, and
the balance put the partitions' flops about 0.5 ns after the top's. The
clock root therefore balances the two itself. The partitions' flops, each
counted from its ``clk`` pin by the partition's own mean latency from its
flow report, and the top's flops are all brought to one common arrival. It
is the later of the partitions' earliest and the top's own flops' earliest
plus 1.7 ns (``CLOCK_ROOT_LEAD``), so the lead delays every group alike and
costs insertion, not skew or stagger. The buffers that this puts behind the
top's mux are the early points from which the deskew SRAMs at the column's
north end are clocked.

In test mode ``u_reg_mux`` passes ``scan_clk[0]`` with group 0's mux, so
the register file shifts and captures with the top's sample flops. Its tree
alone is about 2.5 ns shorter than group 0's, which in run 12 put the
register file's flops 2.2 ns ahead of the rest of group 0 and failed shift
hold, port skew and the stagger. The clock root therefore also pads the
register mux until its registers' mean arrival below the mux equals group
0's below its own mux. Each functional clock port gets one buffer beside the
muxes, and the muxes are kept from repair once padded.

SRAM clocks. ``flow/sram_clock_tap.tcl`` takes each SRAM's clock pins
(``A_CLK`` and ``A_BIST_CLK``, and the ``B_`` pair of the two-port macro) off
the branch that the tree built for them and drives them from a buffer of
their own. The buffer taps the branch of the flops that feed the SRAM, below
the test clock mux, at the latest point that gives the SRAM's clock the
aimed advance, above the required 0.67 ns (slow) and 0.30 ns (fast): 0.72
and 0.32 ns in the partition, and 1.0 and 0.47 ns in the top, whose taps
to the deskew SRAMs run up to 2 mm and lost up to 0.20 and 0.15 ns to
routing against the placement's estimate (runs/29). The partition's aims
stay low because its east SRAMs reach them only by delaying their feeding
flops, which widens the skew, and routing kept its estimate within 5 ps. A tap far from the
SRAM gets a buffer every 300 um. The advance is
measured as the earliest arrival at the feeding flops less the SRAM's
latest arrival, with the 5% derates, as the macros' input hold is checked.
The rest of the tree keeps its latency. A clock latency asked on the SRAM
pins instead reached the advance by delaying every other register.

Where no tap gives the advance, the SRAM lies further from the clock's
entry than the flops that feed it, as the partition's east SRAMs do from
its west ``clk`` pin once the tree is short. The feeding flops then move to
nets of their own behind one buffer on each of their leaf nets, a buffer
more each round, until the advance is reached. The partition's east SRAMs
need two rounds, about 0.2 ns, on 32 and 29 leaf nets (runs/29).

After the taps the flow reads its constraints again on the built tree, so
that the port budgets count from the mean arrival at the flops, and repairs
setup and hold at both corners with a hold margin of 0.1 ns.

Figures are midway between early and late arrival, on the layouts that the
runs record:

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
   * - partition, its flops from its ``clk`` pin (run 29)
     - 1.58 to 1.95 ns
     - 0.69 to 0.85 ns
   * - partition, least SRAM advance (run 29)
     - 0.78 ns
     - 0.33 ns

The top's figures depend on the stream's RTL, which is still changing, and
are kept with the runs. The plan's trunks on Metal5 and TopMetal1
at double width and spacing are not built yet: every clock net is routed on
the signal layers, Metal2 to Metal5.

Routing room in the column
~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's signals use Metal2 to TopMetal1, as the layer plan allows, and
TopMetal2 carries only the supply. TopMetal1 is the one vertical layer over
the SRAMs, so its tracks are set at 3.28 um, its least width plus spacing,
in place of the kit's 2.28 um. The partitions block TopMetal1 with their
straps, so the top's TopMetal1 wires stay in the column and the strips.

In the upright floorplan, the cut along the south row's north edge is the
tightest. About 800 nets cross it in the placement: ``u_pair0``'s buses to
the logic between the rows, the deskew logic of tracks 0 to 3 and the
register port. The global router counted 674 tracks on Metal2 to Metal5
there and overflowed, and with TopMetal1 open it routed (run 11).

ECO on the routed top
~~~~~~~~~~~~~~~~~~~~~

The flow's own parasitics read the top's long crossings short: on the
layout of run 13 sign-off found five functional endpoints up to 0.34 ns
late and six nets up to 334 fF, where the flow saw positive slack and no
net over 300 fF. The top's last stage (``make top-eco``) therefore takes the
routed database to sign-off's own extraction (``signoff run --only
parasitics``) and repairs on those parasitics at both corners
(``flow/eco.tcl``):

- capacitance and slew with margins of 20% and 10%, setup to +0.05 ns and
  hold to +0.05 ns, with the flow's constraints,
- only new and resized cells are legalized, among locked neighbours,
- each net whose pins changed or moved loses its wires, and the touched
  nets are routed again,
- antennas are repaired with a margin of 20%, since sign-off, which reads
  the partition's own layout, counted one rerouted net into a partition at
  226 where the router saw it under the limit of 200,
- the router must leave no violation.

The antenna repair can move a long net to other layers, which once left a
net into two partitions at 427 fF. So the routed result is extracted with
the kit's rules and a second round repairs what that shows. Diodes put
beside the partitions' pins instead landed 160 um away, for want of rows
there, and loaded their nets past 300 fF.

The result is a flow variant of its own (``eco``), whose final stage and GDS
are what release 1.0's sign-off (``signoff/annecy_rdc.toml``) reads. From
release 1.1 on, the scan output ECO below starts from that database, and its
own configuration signs off the top that is handed off. ``make signoff``
still runs both.

Scan outputs outside test
~~~~~~~~~~~~~~~~~~~~~~~~~

Outside the test modes every ``scan_out`` bit is 0 from power-up on, and in
shift and capture it carries its chain's tail. An AND gate
(``scan_out_gate_c``, ``sg13g2_and2_1``) and a port buffer
(``scan_out_buf_c``, ``sg13g2_buf_1``) stand between each chain's last cell,
a port buffer or a hold delay of release 1.0, and the pin. The gates take
``test_mode`` from three buffers (``scan_out_enable_buf_0`` to ``_2``,
``sg13g2_buf_2``), each serving at most seven gates from west to east, since
the kit's fanout limit of 8 holds on the constant ``test_mode`` tree too,
where no timing check sees it. The buffers tap the net of ``test_mode``'s
tree that runs east along the south strip towards the partitions'
``test_mode`` pins, whose nearest pin lies 451 um west of the scan outputs'
centre. Release 1.0 drove the pins straight from the chains, so the chains
that end on data flops without a reset left their bits unknown after reset
(review case V2), and every bit toggled with functional data.

We did not end each chain on a flop with a reset instead. A reset is
synchronous, so such a bit is known only after clock edges under reset,
and it then still follows functional data on every cycle, which a chip
expects its test outputs not to do. It would also restitch the top's
tails, which are cut by clock domain for the stagger, and reroute their
long nets through the column. The gate leaves every chain as it is.

A change of ``test_mode`` reaches ``scan_out`` through the tap, an enable
buffer, the gate and the port buffer in 1.50 ns at the slow corner (runs/21).
``test_mode`` changes only while no clock runs, and the interface asks the
tester to wait one shift period after it before a clock edge or a strobe.

The change is a functional ECO on release 1.0's routed top (``make
top-scan-out``, ``flow/eco_scan_out.tcl``), in a flow variant of its own
(``scan_out``) that starts from the ``eco`` variant's final database. The
RTL, constraints and flow scripts of release 1.0 are unchanged, so ``make``
still rebuilds release 1.0's databases. The RTL already ties ``scan_out``
low, which the ECO's netlist gives outside test as well, so no RTL,
constraint or bench patch is needed. The ECO script:

- finds the 20 ``scan_out`` drivers and ``test_mode``'s tree by query,
- adds the 43 cells, removes the fill within 40 um and three rows of each
  and legalizes only the new cells, with every other cell locked, then
  fails if any start cell moved,
- removes the wires of every net whose pins changed (the 20 port nets and
  the tapped net) and routes those and the 43 new nets,
- repairs antennas with the margin of the first ECO, requires a clean
  route, and fills the gaps again.

The gates and buffers stand within 13 um of their drivers (Manhattan
distance), except those of chains 4 and 9, whose rows are full of logic
(gates 28 and 81 um away, buffers 20 and 26 um). The router also moved
the wires of four neighbours at the new pins, so 68 nets were rerouted
against the 64 of the plan. runs/21 records the three forms that came
before this one and why each was left.

The ECO's own sign-off configuration (``signoff/annecy_rdc_scan_out.toml``)
includes the same locked limits. Its ``[frozen]`` table starts from release
1.0's final DEF and keeps ports, pins, pin order, outline, clock tree and
the placement of every start cell. The new cells change nothing that is
kept, so nothing is excepted. Its goals bound the change's size from the
plan: at most 43 cells added, no cell moved, at most 72 nets rerouted (the
64 planned and up to 8 neighbours). Sign-off's equivalence holds
``test_mode`` at 0 as well as ``scan_en`` and compares ``scan_out``; the
project's own proof also compares the top with ``test_mode`` free (see
"Equivalence"). The partition keeps release 1.0's layout and sign-off.

Hold repair in the signed-off modes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1's top holds 810 hold cells, 2.44% of its cell area, against the
limit of 2% ("Shift hold" in the requirements). runs/17 traced 682 of them
to the handshake crossings between ``clk_reg`` and ``clk_sample``. The
flow's merged constraints keep their hold checked on the two functional
clocks, each from its own port, with no common clock path, as a stand-in for
capture. The signed-off modes check those paths only in capture and shift,
where both trees carry ``scan_clk[0]`` and share its input buffer, and there
they need far less.

Release 1.2's top is a flow variant of its own (``modes``, ``make
top-modes``) that repairs hold in the four signed-off modes in place of the
merged constraints:

- It starts from release 1.0's placed top (``3_place.odb``) and keeps its
  floorplan, placement, clock root, settings and scripts. The partition does
  not change.
- The clock tree stage and the global routing stage run as in the flow, but
  their timing repair takes ``-setup`` alone, on the flow's constraints
  (``flow/hooks/setup_only.tcl``). Placement and setup repair keep the
  flow's constraints throughout.
- After each of these stages a session of its own (``flow/hold_pass.tcl``)
  reads the stage's database, times it in ``func``, ``bist``, ``shift`` and
  ``capture`` at the slow and the fast corner at once, one timing scene per
  mode and corner (the router's ``set_mode``, ``define_scene`` and ``read_sdc
  -mode``), and repairs hold over all eight scenes in one call. Each mode's
  scenes exist before its constraints are read, so that its port budgets
  count from the mean clock arrival in its own scenes. The flow's merged
  constraints are dropped from that session. New cells are legalized with
  every other cell locked; after global routing the touched nets are routed
  again incrementally.
- The routed timing ECO (``flow/eco.tcl``) runs its two rounds on sign-off's
  extraction and its own with setup repair alone on the flow's constraints
  (``modes_eco``). Sign-off then extracts that result, and a round of its
  own (``flow/eco_hold_modes.tcl``, ``modes_hold``) repairs setup and then
  hold in the four modes' scenes on sign-off's extraction, reroutes the
  touched nets and repairs antennas as the other rounds do. The layout's
  own nominal extraction read the scan steps from the partitions'
  ``scan_out`` pins up to 0.13 ns later than sign-off's at the fast corner,
  which hid misses that sign-off then found (runs/23). Setup is repaired
  there with 0.35 ns of margin, because only these scenes time the shift
  stagger, and the partitions' views read the step from ``u_pair3``'s
  ``scan_out[1]`` 0.28 ns earlier than flat timing of both levels did
  (runs/29).
- The scan output stage of release 1.1 (``flow/eco_scan_out.tcl``) follows
  unchanged, on the new ECO's final database, so ``scan_out`` is 0 outside
  test from reset on.

Margins, as hold slack aimed for at each pass. The router pads ends that
meet hold narrowly whenever its repair margin is 0 or more, which after
global routing put a cell on each of about 450 crossing ends within
0.03 ns of zero. Each pass's margin therefore goes into the modes' hold
uncertainty, and the repair runs with a margin just under zero.

- after the clock tree, -0.1 ns: only ends that miss by more than the
  placement estimate's known pessimism get cells (runs/17 found it reading
  0.1 to 0.5 ns below sign-off's extraction at the worst ends), since a hold
  cell stays once inserted;
- after global routing, 0 ns: the ECO judges every end again on sign-off's
  extraction, and on release 1.0's top that extraction read hold within
  0.031 ns of the global-route estimate at 99% of the fast-corner ends near
  zero (runs/23);
- in the ECO's hold round, 0.02 ns on sign-off's extraction, for the
  global-route estimate of the nets that the round routes again (within
  0.019 ns at 95% of the ends above);
- into the SRAMs, the flow's 0.1 ns at every pass, kept as hold uncertainty
  on the SRAMs' clock pins (``A_CLK``, ``B_CLK``, ``A_BIST_CLK``,
  ``B_BIST_CLK``). A pin's uncertainty stands in place of the clock's for
  setup too, so the setup value is set there as well.

Each pass writes every cell that it inserts, whatever its name, to the
variant's hold record (pass, instance, master), and drops and reports cells
that later steps removed. The hold share counts the union of the record,
the ``hold<N>`` names and the delay cells, and fails if a recorded cell is
not in the netlist. After each pass the worst setup slack of every scene is
reported, and the pass fails if a scene that met setup before no longer
does.

runs/17's shared padding (the register file's test clock taken from the end
of group 0's padding) is not carried. At the clock tree stage it saved
about 30% of the capture and shift need, which would take the top's share
from 0.83% to about 0.6% at best, while it changes the clock root that the
variant keeps (runs/23).

The new top has its own sign-off configuration
(``signoff/annecy_rdc_modes.toml``) with the same locked limits and all four
modes. Its ``[frozen]`` table starts from release 1.1's final DEF and keeps
ports, pins, pin order and outline, so that the new top drops into the chip
in place of release 1.1's; a goal bounds its cell area at release 1.1's
394,213 um2. Sign-off's hold must be at or above 0 in every mode at both
corners, and so must flat hold across both levels, including the scan steps
from each partition's ``scan_out`` to the top's tail flops. Setup at the
slow corner should stay at or above release 1.1's +0.240 ns in every mode.

Floorplan check
~~~~~~~~~~~~~~~

``scripts/check_floorplan.py`` holds a placed DEF and the flow's settings to
the targets above: utilization within two points of 62%, macro counts,
orientations and edges, no cell in a halo or keep-out, every signal pin on
its edge, the clock pins' places, the supply taps, signal layers Metal2 to
Metal5, supply straps only on the layers of the table above, supply pins on
TopMetal1 in the partition and TopMetal2 at the top, and chains that are
complete, start and end at the right ports, never end on a synchronizer's
first stage, pass an even number of inverters and stay within 10% of each
other. ``make pair-check`` and ``make top-check`` run it on the placed
layouts. A miss that stands in the open items is shown as open and does
not fail.

``scripts/check_flow.py`` holds each level's furthest stage to the rest:
no unconstrained endpoint, no constraint name that matches nothing, legal
macros and placement, every supply pin connected and both supply nets
whole, detailed routing with no unrouted net and no router violation,
setup and hold slack, the SRAMs' clock advance, and the sample clock's
insertion (at most 5.1 ns) and skew (at most 0.7 ns) over all its
registers, a partition's counted from its ``clk`` pin by its own report.
``make pair-flow-check`` and ``make top-flow-check`` run it, and
``make ci-flow`` runs the whole flow with both checks and sign-off's early
run.

Own checks
----------

Sign-off times each level alone, with the partition as its timing views at
the top, and counts clock skew over a level's own registers. Our own checks cover what
only the whole design shows and the targets that sign-off does not measure. ``make own-checks`` runs them all. Each prints its figures
as ``FIGURE name value`` lines and ends with a PASS or FAIL line, and fails
on a miss and whenever it cannot run. ``make own-bad-cases`` shows each of
them failing on its bad input in ``tests/cases/checks``.

.. list-table::
   :header-rows: 1

   * - target
     - script
     - measures
     - limit
   * - ``own-timing``
     - ``flat_checks.py timing``, on ``flat_timing.tcl``
     - worst setup and hold slack of the flat design in every mode at the
       slow and fast corners, and loaded nets without parasitics
     - 0 ns, no such net
   * - ``own-clock-tree``
     - ``flat_checks.py clock-tree``, on ``clock_tree_report.tcl``
     - insertion delay (the latest arrival) and skew of ``clk_sample`` over
       the registers of the top and all four partitions, at both corners
     - 5.1 ns and 0.7 ns
   * - ``own-stagger``
     - ``flat_checks.py stagger``, on ``stagger.tcl``
     - in shift, the least separation between any clock edge of one group
       at its flops and any edge of another group, at both corners
     - 2 ns
   * - ``own-hold-share``
     - ``hold_share.py``
     - area of the hold cells over the standard-cell area, per level and for
       the die with four partitions
     - under 2%
   * - ``own-chains``
     - ``scan_chains.py``
     - the clock domain of every tail of top flops, and the chains of the
       routed layouts counted again by the floorplan check's own code
     - one domain per tail

Flat design
~~~~~~~~~~~

The flat run links the top's layout netlist with the partition's in its four
places and reads each partition's SPEF under its instance name. A session of
``sta`` reads one mode's own constraint file at one corner, and two sessions
run side by side. The corners are the sign-off's: slow (1.08 V, 125 C) with
the extractor's largest RC, and fast (1.32 V, -40 C, the SRAMs' -55 C view)
with its smallest. Netlists and parasitics come from each level's whole
sign-off run. Until the top has one, its latest flow stage stands in with
wires estimated from placement by one RC for both corners, so those figures
are estimates.

The mode files serve the flat design unchanged, but for their port budget
references. Each budget counts from the mean clock arrival that the
constraints ask for, and sign-off reads the top with the partitions as
macros, so it counts over the top's own registers, and from the bare clock
for a clock that reaches none of them (the shift groups of the partitions).
A first session therefore reads the top as sign-off does and records each
reference, and the flat session applies exactly those, so that both time
the same constraints. A view that lacks the partition fails the run.

A fifth mode, ``switch``, times the change of ``scan_en`` between shift and
capture, which every signed-off mode holds by case analysis. It reads the
capture constraints, frees ``scan_en`` with the test pins' budget of 0 to
5.0 ns after group 0's edge, and reports only its paths, to the next edge
one shift period later and hold at the launch edge. A run in which
``scan_en`` reaches no timed endpoint fails.

A sixth mode, ``switch_shift``, times the same change after a shift, where
the groups' edges differ. It reads the shift constraints and frees
``scan_en``. For hold, ``scan_en`` changes 5.1 ns after group 4's edge at
the pin, the earliest that the interface allows, and each flop is checked
against its own group's last shift edge. For setup, every group's next edge
comes one shift period after the change, so ``scan_en`` is launched at each
group's edge and taken one period later by that group alone. The run records
where its window opens, and a window that opens later than 5.1 ns fails.
Both switch modes list the worst setup and hold slack of each group.

Arrivals at the clock pins are taken midway between early and late, as the
port budgets count them. The clock tree check leaves out the SRAMs, whose
clocks are advanced on purpose, and reports their arrivals apart. Clock
gates are no sinks. The stagger check takes each group's rising edge (at
4g ns at the pin) and falling edge (4g + 1 ns) as windows from the earliest
to the latest flop, and measures the gaps between windows of different
groups around the 20 ns period. SRAMs and clock gates are left out there too.

Hold cells and scan tails
~~~~~~~~~~~~~~~~~~~~~~~~~

Hold repair names each buffer it inserts ``hold<N>``. Any delay cell
(``sg13g2_dlygate*``) under another name counts as a hold cell as well.
From release 1.2 on, the top's hold passes record every cell that they
insert, whatever its name (see "Hold repair in the signed-off modes"). The
count at the top is the union of the record, the ``hold<N>`` names and the
delay cells, with each cell's area taken from the netlist, and the check
fails if a recorded cell is not in the netlist. The partition's flow
repairs hold with the stock steps and is counted by name and cell as
before. Standard-cell area leaves out fill and decap, as utilization does.

The limit of 2% is read at each level, over that level's own standard-cell
area, because each level is laid out, signed off and handed on by itself. The
share over the whole design, with the partition counted four times, is given
beside it and is not what the limit reads. On the layouts of runs/14
(``make own-hold-share``) the top holds 2.44% and the partition 0.20%, which
is 0.46% over the whole design, so the top alone misses the limit. Run 17
sorts the top's hold cells by the paths they serve. Release 1.2's top, with
hold repaired in the signed-off modes, holds 217 hold cells and 0.83%, which
is 0.27% over the whole design (runs/23).

A tail's domain is found by tracing each flop's clock pin back through
buffers, inverters and clock gates to a mux of the clock root:
``u_reg_mux`` is ``clk_reg`` and ``g_group[0].u_mux`` is ``clk_sample``.
A tail that holds both takes a step between the two trees that only shift
mode times (see "Notes for the flow"). The count, lengths and last flops of
the chains are checked by the floorplan check on the placed layouts, and
``own-chains`` runs the same code again on the routed ones.

First results
~~~~~~~~~~~~~

The first flat run took the partition from its first whole sign-off run
(runs/10) and the top from its flow stage after the clock tree, whose wires
are estimated, so every figure below that involves the top is an estimate.
``make own-checks`` took 13 minutes on two threads.

.. list-table::
   :header-rows: 1

   * - figure
     - slow
     - fast
     - limit
   * - setup, func and bist
     - -0.80 ns
     - +0.80 ns
     - 0
   * - hold, func and bist
     - -0.24 ns
     - -0.72 ns
     - 0
   * - setup, shift
     - -11.97 ns
     - -5.71 ns
     - 0
   * - hold, shift and capture
     - -3.00 ns
     - -1.41 ns
     - 0
   * - setup, capture
     - +1.62 ns
     - +8.89 ns
     - 0
   * - insertion delay
     - 6.45 ns
     - 3.53 ns
     - 5.1 ns
   * - skew over 22,998 registers
     - 1.28 ns
     - 1.22 ns
     - 0.7 ns
   * - SRAM clock pins, apart
     - 3.75 to 4.39 ns
     - 1.87 to 2.60 ns
     -
   * - shift stagger at the flops
     - -0.02 ns
     - 1.58 ns
     - 2 ns
   * - hold cells, top, partition and die
     - 0.23%, 0.30%, 0.29%
     -
     - under 2%
   * - tails in two clock domains (placed top)
     - 10 of 20
     -
     - 0

The causes, as the paths show them:

- ``scan_clk[0]`` is buffered as a data net ahead of both of its muxes, by a
  port buffer and three repair buffers of the smallest sizes (2.4 to 3.4 ns
  at slow), and group 0's sample tree has 15 pad buffers (2.2 ns) behind its
  mux where the register tree has two. In shift both trees carry
  ``scan_clk[0]``, so the register file's flops clock about 3 ns ahead of
  the top's sample flops. Group 0's edges then spread over 4 ns and overlap
  group 1's, and a tail that steps from a register file flop to a sample
  flop misses hold by 3.00 ns.
- The top's sample flops arrive 0.3 to 1.3 ns (slow) and 0.6 to 1.2 ns
  (fast) after the partitions' flops. That sets the skew, and the chain's
  step from a partition's last flop into its tail misses hold by 0.72 ns at
  the fast corner.
- ``adc_valid[7]`` reaches ``u_pair3``'s input flop over an estimated wire
  of 1.76 ns, a path that neither level times alone.
- In shift the test modes give ``sample_rst_n`` an input delay against
  group 0 and one against each partition's group, and the delay against
  group 0 is also timed into the partitions' flops, 4 to 16 ns after its
  own edge.

Verification
------------

The top-level testbench ``tb/annecy_rdc_tb.sv`` is written from
``interface.rst`` and this document. It drives and reads the ports of
``annecy_rdc`` only, and compares every beat of the stream with the reference
model ``model/rdc.py``. That model joins the unit models: the front end and
the detector give each track's decisions from its samples, the settings and
register map models give the stored words and the reset values, the stream
model gives the beats for a cross-check of the bench's own alignment, and the
BIST model gives the signatures. ``tests/cases/bench/gen.py`` writes the
bench's vectors from the test signal of ``model/channel.py`` and the model.

Bench
~~~~~

- ``clk_sample`` runs at ``+period_ns`` (6.666 ns) and ``clk_reg`` at
  13.333 ns, started at a phase that the run's seed sets. Inputs change
  0.1 ns after a rising edge and outputs are read 0.2 ns after it.
- A register driver keeps to the port's handshake, and tasks on top of it
  make memory accesses, write and read settings and wait for changes.
- A case file gives one row a cycle: ``adc_valid``, ``adc_data`` and a hold
  bit. A hold row stops the samples, as a stopped tape does, for as long as
  a run needs. The model takes a hold as 16 idle cycles. The kick of the
  timing loop lands in the cycle after a symbol, so a stop changes the
  decisions that follow it, but any stop of 16 cycles or more gives the
  same ones.
- For each track the model lists its decisions and, for every sync mark,
  the row in which the mark's last bit left the detector. When a search
  starts, each track's candidates are the marks that end within 48 rows of
  that row (and the first one after). Each beat byte must equal the next
  eight decisions after one candidate, and candidates that differ are
  dropped. Once the samples end and the stream is quiet, some track must
  have fewer than 32 decisions left, because a track's decisions leave in
  whole words. Any other gap is a lost beat.
- In every cycle the bench checks that an offered beat holds until it is
  taken, that ``m_axis_tvalid`` is 0 and ``reg_ack`` is 0 while their
  domain's reset port has been low for five cycles, and that ``reg_ack`` is
  never 1 without ``reg_req``.
- A watchdog ends a run that hangs, and the run's last line is
  ``BENCH PASS`` only with no error and at least one check.

Cases
~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - rows
     - signal
   * - ``workload``
     - 18,000
     - ``R`` 1.03125, period error -0.4% to +0.4% over the tracks, flutter
       0.2%, skew up to 1,500 bits, marks every 3,032 bits, noise of 0.8
       ADC steps on tracks 0 to 3 and 1.8 on tracks 4 to 7
   * - ``resets``
     - 5,001
     - ``R`` 1.03125, skew up to 300 bits, marks every 1,232 bits, one hold
       row (row 2,000) between the first and second marks
   * - ``valid``
     - 10,001
     - as ``resets``, valid 1, 0, 1, 0 in every track, one hold row,
       ``LOOP_SHIFT`` KP 8 and KI 4, track 6 48 bits behind the last of the
       others, 80 full-scale samples a track in the payload
   * - ``flutter``
     - 16,000
     - ``RATIO`` 1 + 2^-6; tracks 0 and 1 with the ADC 1% fast and flutter
       0.3%, tracks 2 to 5 with flutter down to the margin (a true ratio of
       1 + 2^-8), tracks 6 and 7 with flutter of 2.5%, beyond it
   * - ``deskew``
     - 12,502
     - 8,192 bits between the first and the last track's marks, and hold
       rows at which the first track holds 8,264 bits and 8,265 bits after
       its mark with four beats taken
   * - ``jump``
     - 6,500
     - ``R`` 1.10, skew up to 300 bits, one sector of 4,200 bits; at row
       3,000 every track's signal jumps by 0.15 or 0.2 T, later or earlier,
       and its amplitude steps by 0.9, 1.0 or 1.1
   * - ``jump_beyond``
     - 6,500
     - as ``jump``, with track 0 jumping by a whole symbol, for the bad case
   * - ``acquire``
     - 8,000
     - ``R`` 1.03125 and every shift at its reset value, amplitude 11.5,
       noise of one ADC step, the first symbols 0.40 to 0.72 samples off
       over the tracks, 6,000 bits before the only mark; a recovery window
       at row 500 with no jump
   * - ``long_runs``
     - 6,000
     - ``R`` 1.03125, amplitude 10 with no noise, 3,000 bits before the only
       mark, then 300 random bits and six runs of 14, 18, 22, 26, 30 and 33
       ones on one interleave, each followed by 300 random bits; a recovery
       window at row 600 with no jump
   * - ``impulses``
     - 13,300
     - ``R`` 1.0625, noise of one ADC step, 2,500 bits before the only
       mark; tracks 0 to 3 at amplitude 10 with the first symbols 0.2 to
       0.3 samples off, tracks 4 to 7 at 11.5 with them 0.45 to 0.72
       samples off; from row 5,237, +-14 steps of random sign on every
       tenth sample for 1,000 samples, clipped to the ADC's range, and a
       recovery window over them and the 600 samples after them

The signal has an amplitude of 10 ADC steps, and the noise is Gaussian
with 0.8 steps of standard deviation unless the table gives another figure.
Every track of every case decides its sent bits without error after its
first mark, except tracks 6 and 7 of ``flutter``, which slip, and the
tracks of ``valid``, where 3 to 4% of the bits near the full-scale samples
are wrong. Tracks 4 to 7 of ``workload`` carry more noise, so that the
detector's branch metrics take a wider range of values. The flutter
case uses a lower ``RATIO`` because at 1.03125 the loop integrator's span
ends exactly at a step of 1.0, so a tape faster than the ADC would slip
without ever clamping the step. The deskew case's hold rows are placed with
the model and checked with the stream model before the files are written.

Three choices in ``valid`` aim at logic that the other cases leave alone.
KP 8 clears the bit of ``LOOP_SHIFT`` that the default sets. Track 6 alone
runs out of bytes between its words, so that its ready flags decide when a
beat is formed. The full-scale samples, kept 40 bits clear of every mark,
drive the whitened sample past the clamp of the branch metrics at 127
units, which no sample of the other cases reaches.

Runs
~~~~

.. list-table::
   :header-rows: 1

   * - run
     - what it checks
     - covers
   * - ``workload``
     - Eight tracks at one sample per cycle with all adaptation running and
       every beat against the model (1,868 beats). At the end each track
       saves its live values, which must equal the model's and have no
       adapted tap, gain, predictor tap or integrator at a limit, with taps
       1 and 2 unchanged. Prints ``FIGURE throughput_msps``, the samples
       carried per microsecond with no beat lost, and is the power
       workload.
     - R5, S3
   * - ``stalls``
     - The workload under a random ``m_axis_tready`` (43% and 60% ready
       for the two seeds), every beat against the model. A third of the way
       in, ``m_axis_tready`` is held low for 300 cycles, and ``ACQUIRE`` is
       set to 0 while the tracks' bytes leave at full rate. The stream
       stops, ``DESKEW_STATUS`` reads 0, and ``ACQUIRE`` set again aligns
       the tracks on their next marks. At the end the live values must
       equal the model's.
     - R2
   * - ``resets``
     - From a random start state: both resets at their minimum length,
       every register's reset value, the error bits and transfer lengths,
       and a change of every track to a setting never written (load error,
       live values kept). Then ``sample_rst_n`` alone in mid-traffic
       (registers, memories and the register port kept, a status read in
       reset returns 0 and sets ``ERROR[2]``), a memory access in the first
       cycle after it, and the fall of ``DOMAIN[0]``, after which the whole
       case runs and the live values must equal the model's; ``reg_rst_n``
       alone in mid-traffic (a transfer in the first cycle after it,
       register defaults, stream stopped, memories and sample-side status
       kept);
       ``reg_rst_n`` alone at the hold row, after which ``DESKEW_STATUS``
       reads 0 and ``ACQUIRE`` set again starts a new search; both together
       in mid-traffic. The tracks restart after each reset and the stream is
       checked against the model. Last, each reset is swept over 24
       successive ``clk_sample`` cycles after a memory write's command: a
       sample reset leaves the word old only with error 3, and a register
       reset lets the write finish.
     - R7, S4
   * - ``settings``
     - All 64 settings of a track written and read back, the first load
       saving nothing, an access to the active setting refused with error
       1, a frozen save giving back what was loaded, an adapting one
       changing it, after two switches. An access that follows a
       ``SETTING`` write closely is checked against the setting that the
       change makes active. Every setting is then loaded in turn, frozen
       with the tape stopped, so that each save gives back what was
       loaded. A sample reset at 16 points around
       a save leaves that setting and its neighbours whole and every
       setting not valid. A frozen track stays frozen across a sample
       reset, beside one that adapts, and thaws with a register reset.
     - R1, R7, S4
   * - ``bist``
     - BIST asked for right after a setting change (refused and started
       again, or run), accesses during BIST ending with error 2, a second
       start refused, a change held until BIST ends, with the samples
       stopped throughout. BIST's length (264,210 cycles), its status, no
       failing SRAM and all 24 signatures against ``model/bist.py``. After
       it every track has live valid 0, a change finds its setting not
       valid, and rewritten settings, the active one included, load again.
       On both tracks of a partition, five settings written whole before
       BIST are written again after it but for one word each, and none
       of them loads.
       A sample reset then clears the results.
     - R4, R8, S5
   * - ``deskew``
     - Full skew, four beats taken, then ``m_axis_tready`` low with the
       samples stopped where the first track holds its room: no overflow,
       and the stream goes on when ready returns. The case again from
       reset, stopped one decision later: overflow, the offered beat held
       until taken, ``m_axis_tvalid`` low, streaming 0, a new search that
       aligns on the next marks, and the overflow bit cleared.
     - R2, S1
   * - ``valid``
     - Valid 1, 0, 1, 0 on every track with every beat against the model,
       and register, memory and save accesses while valid is held low. The
       save at the end, with valid low, must give the model's live values,
       and a load after it must replace every live value.
     - R4
   * - ``flutter``
     - Every beat against the model, and loss of lock set on tracks 6 and
       7 only.
     - R6
   * - ``jump``
     - Every beat against the model, and every decision outside each
       track's recovery window against the bit sent (the interface's
       "Recovery after a jump"). ``gen.py`` writes the bits sent at the
       model's decision positions (``jump.sent.hex``) and the window, from
       100 samples before the jump to 500 after it, and stops if the model
       breaks the rule. At least 1,000 decisions of every track must
       follow the window (2,405 to 2,658 came).
     - V1
   * - ``jump``, case ``acquire``
     - As ``jump`` with no jump. Every track starts from reset where the
       timing detector also balances half a symbol away (see "Timing
       loop"), at 1.15 times the test level, and every decision after its
       mark must be the bit sent.
     -
   * - ``jump``, case ``long_runs``
     - As ``jump`` with no jump and no noise. After the mark every track
       meets six runs of 14 to 33 ones on one interleave, and every
       decision must be the bit sent. Only the partition's list runs it,
       because the top's list holds the twelve runs that sign-off allows.
     -
   * - ``jump``, case ``impulses``
     - As ``jump`` with no jump. Every track locks, meets the stretch of
       impulses after its mark, and must decide every bit outside the
       window as sent, so a track that the hang-up detector moves and
       slips fails. Tracks 4 to 7 first acquire as in ``acquire``.
     -

A register reset keeps each track's timing and adaptation state, and the
bench's rows start again from the first, so after the mid-traffic register
reset a track meets a jump in its signal that can be larger than the
recovery rule covers, and in the model some tracks do not recover within
the case. The stream's restart after a register reset is therefore checked
at the hold row, where the samples stop and start again as a stopped tape
does, so that the decisions after it are still the model's. The rule itself
is checked by ``jump``. On the RTL of release 2.0, whose hang-up detector
moved locked tracks, ``impulses`` fails with 4 errors, the first
``beat 372, track 3: byte 0x37, model 0x33 at bit 5514``, and no decision
of tracks 0 and 3 after the window. Its bad case is ``+test=jump +jump_case=jump_beyond``,
which fails on track 0 with 1,348 errors, the first
``track 0: decision 3188 is not the bit sent``. It is run by hand with the
bench that sign-off builds, because a failing run cannot stand in the
sign-off list.

Each review finding that the bench does not cover is covered elsewhere, as
the design review lists: the loop latency (R3, S2) by the front end's
unit bench, the single-track sizing (R13) by elaboration, and the floorplan,
clock, scan and power findings by their scripts. Built by Verilator 5.046
at -O1, as sign-off builds the bench, the ten runs before ``jump`` take
6.6 s of processor time, of which BIST takes 2.8 s, and ``jump`` takes 0.3 s.

The top's list runs ``impulses`` in place of ``acquire``, because it
holds the twelve runs that sign-off allows and ``impulses`` acquires from
starts near half a symbol as well. The partition is tested where it
stands, in this bench. Its design description runs ten runs
(``workload``, ``resets`` with seed 5, ``settings``, ``bist``, ``valid``,
``flutter``, ``deskew`` and the cases ``long_runs``, ``acquire`` and
``impulses`` of ``jump``), which reach its settings control, BIST port and
resets, its detector's readout and its timing loop's hang-up detector.

Mutants
~~~~~~~

Every surviving mutant gets a better test. On the RTL of release 2.1 the
top's draw catches 26 of 30 and 17 of 20 in control logic, and the
partition's 28 of 30 and 20 of 20. Three survivors lie in the detector's
best-state search: bit 3 of state 4's metric stuck at 0 on one input of
group 1's first mux (top), and bit 2 of state 11's and bit 7 of state 0's
metric stuck at 0 in the compares of groups 2 and 0 (partition). Each
changes a decision only where two paths stay apart for 30 symbols with
their metrics a few units apart and a third state's survivor differs,
which the front end's output at the ports does not make. The detector's
unit case ``close_metrics`` places samples on the boundary between two
levels to make exactly that, and each of the three mutated copies fails
it while the design passes (``make unit-benches``). One survivor lies in the
timing loop's lock flag: bit 0 of track 6's count of nonzero decisions
stuck at 0, which holds the count at 0, so that the flag never sets and
the track acts as release 2.0's. In the top bench's ``impulses`` case
release 2.0's behaviour slips tracks 0 and 3 but not track 6. The front
end's unit case ``impulses`` locks one track and sends 3,500 samples of
+-20 steps on every tenth: the mutated copy fails it with 5,269
mismatches, a copy that clears the flag after four windows with 3,223, and
the design passes. The other five of the top stay alive because no test at
the ports can tell them from the design:
- The reset of the register side's memory request. The request also falls
  through the abort, one ``clk_reg`` cycle later, because the reset clears
  the synchronized out-of-reset flag that drives the abort. The mutant is
  the design under a register reset that comes one cycle later, which the
  interface allows.
- The reset of one pair register in the equalizer of track 4. The first
  symbol after the reset loads the register again. With the bench's
  adapted taps the one symbol that it changes alters no decision and no
  live value, which ``resets`` compares with the model after a reset from
  mid-traffic.
- The waiting access of track 2 in the term that ends an access when
  ``bist_en`` rises. The top refuses a BIST start while an access waits
  or runs, and its memory bridge refuses every access during BIST, so a
  partition never sees ``bist_en`` rise with an access waiting.
- The BIST controller's clearing of its fail flag when a start is accepted.
  The flag is set again at the end of every run, so the mutant shows only
  in ``BIST_STATUS`` read during a run that follows a failed one. With the
  kit's SRAM models no run fails, so the flag is always 0 when a run
  starts.
- The take enable of the flag that selects a track's status for a read
  (``from_track_status``), stuck at 1. The read address is held data, which
  the register side changes only for its next transfer, after the answer
  to this one, or after a reset that withdraws the request, whose answer is
  then never taken. Loading the flag in every cycle therefore gives the
  same value at the answer.

X check
~~~~~~~

``tools/xcheck.sh`` runs the bench's ``xcheck`` run in the simulator with
four-valued logic: both resets, then for 200 cycles no ``reg_ack``,
``m_axis_tvalid`` or ``scan_out`` bit may be X or Z, and register reads return
known data. The design's assertions are left out of that run, because they
see the unknown values before the first reset edge. The simulator also
refuses a sampled value function (``$past``) in an assertion's disable
condition without a clock of its own, even with assertions off, so the RTL
run, like the netlist BIST run, reads a copy of the RTL without its
assertions (``tools/strip_assertions.py``). The RTL run passes (285 checks),
and on a copy with the reset of ``reg_ack`` removed it fails with
``reg_ack`` X (review case V3).

``make netlist-xcheck`` runs the same bench on the top's last layout netlist,
which is the scan output ECO's, with the partition's final netlist in its
four places and the kit's cell and SRAM models. It passes, with every
``scan_out`` bit 0 from the first check on. On release 1.0's top netlist it
fails, which ``make sim-bad-cases`` requires: ``scan_out`` bits 3, 8, 13 and
15 stay X for the whole run and bit 19 up to 316.8 ns (284 of 285 checks
failed), because those chains end on data flops without a reset (review
case V2). The ECO's netlist with the input of the ``reg_ack`` output buffer
left floating (``float_reg_ack.sed``) fails as well, with ``reg_ack`` X.

Netlist simulations and equivalence
-----------------------------------

We check each level's last layout netlist in three ways: a scan shift
simulation through every chain, memory BIST through the register port, and an
equivalence proof against the RTL. The last netlist is the final stage's own
netlist, or one written from the furthest stage whose database is newer than
the one before it. Every check prints its figures and PASS or FAIL, exits
non-zero on a miss or when it cannot run, and fails on its bad case in
``tests/cases/sim/``. The scripts that drive the simulator and the
equivalence checker are in ``tools/``.

.. list-table::
   :header-rows: 1

   * - target
     - what it checks
     - bad case
   * - ``make scan-shift``
     - every chain of the partition and of the top, with the shift waveform
     - ``swap_scan_out.sed`` swaps two chains' outputs
   * - ``make netlist-bist``
     - BIST of all 24 SRAMs on the top's netlist with the partition's in its
       four places
     - ``sram_stuck_bit.sed`` holds bit 0 of every single-port SRAM's read
       data at 1
   * - ``make netlist-bist-top-rtl``
     - the same with the top's RTL around the partition's netlist
     -
   * - ``make loop-latency``
     - the timing loop's latency in the front end's unit testbench
     - ``loop_two_cycles_late.sed`` registers the timing error twice
   * - ``make equivalence``
     - each level's netlist against its RTL, scan held off
     - ``wrong_id.sed`` changes the ``ID`` value in the RTL

``make sim-checks`` runs the four checks and ``make sim-bad-cases`` runs the
bad cases, each of which must fail.

Scan shift
~~~~~~~~~~

``tb/scan_shift_tb.sv`` holds ``test_mode`` and ``scan_en`` at 1 and drives
the five shift clocks as the ``shift`` constraints do, group g rising at 4g ns
of a 20 ns period. The partition alone takes group 1's clock. Inputs change,
and outputs are read, 2 ns before group 0 rises, after every group's edge of
the period. Each chain gets zeros to flush it, one marker bit, zeros until
every marker is out, and then 3,000 random bits. The cycles from the marker
to its exit give the chain's length. From one length after the start, every
bit read must be the bit driven that many cycles before, and none may be
unknown. The lengths must be within 10% of each other and add up to the scan
flops of the netlist, so every flop is on exactly one chain.

The simulation has no delays, with the kit's cell models and without their
timing blocks. The flops of a clock group all take their edge in the same
time step in it, whatever their depth in the clock tree, and no bit was lost.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - chains
     - flops a chain
     - scan flops
   * - partition
     - final
     - 5
     - 1,004
     - 5,020
   * - top with four partitions
     - the scan output ECO's, partitions final
     - 20
     - 1,158 to 1,187
     - 23,618

These are the netlists of release 1.1 (run 22). Each top chain leaves
through its ``scan_out`` gate, which ``test_mode`` at 1 opens.

BIST
~~~~

``tb/netlist_bist_tb.sv`` drives only the top's ports. Both resets are held
for 20 cycles of ``clk_reg``, and the bench reads ``ID`` and waits until
``DOMAIN`` reads 0. It then writes ``BIST_CTRL``, polls ``BIST_STATUS`` until
busy falls, and requires done alone, ``BIST_FAIL`` 0 and each
``BIST_SIGNATURE[n]`` equal to the model's (``model/rdc.py``, from
``model/bist.py``). The run is four-state from unknown flops and SRAM
contents, with the kit's cell and SRAM models. The simulator refuses the
RTL's assertions that take ``$past`` in their disable condition, even with
assertions off, so the run with the top's RTL reads a copy without them.

.. list-table::
   :header-rows: 1

   * - netlists
     - BIST
     - SRAMs passed
     - run time
   * - top after the clock tree, four partitions final
     - 1,764 us
     - 24 of 24
     - 170 s
   * - top RTL, four partitions final
     - 1,764 us
     - 24 of 24
     - 38 s

Loop latency
~~~~~~~~~~~~

``scripts/loop_latency.sh`` builds the front end's unit testbench and runs its
``latency`` run, which changes one sample in a copy of the design at three
points and counts the cycles to the first phase correction that differs. The
older sample of the interpolated pair entered two cycles before the changed
one, so the script adds two (see "Timing loop latency"). It prints the worst
count as ``FIGURE loop_latency_cycles`` against the limit of 11, and the best
one as the full-rate figure. It then runs ``latency_limit``, at the top of the
operating range with the integrator saturated, and prints its worst count.

.. list-table::
   :header-rows: 1

   * - figure
     - cycles
     - limit
   * - ``loop_latency_full_rate_cycles``
     - 10
     -
   * - ``loop_latency_cycles`` (one bubble inside the loop)
     - 11
     - 11
   * - ``loop_latency_limit_cycles`` (``R`` 1.10, integrator at its limit)
     - 11
     - 11

In ``latency_limit``, 1,251 of the 2,058 symbols with the integrator at its
limit took 10 cycles and 807 took 11, and none took more. The run passes
inside the operating conditions only. A copy of the case at ``R`` 1.5 with
the integrator at its limit (written by hand into the build folder, not kept)
gave 12 cycles and failed, and the sed edit
``tests/cases/sim/loop_two_cycles_late.sed`` fails both runs.

Equivalence
~~~~~~~~~~~

The reference is the level's RTL as word-level cells, with nothing
optimized. The partition's proof holds ``scan_en`` at 0 and takes the scan
outputs off the reference and off a copy of the netlist, because the RTL
ties them low and the chains drive them. ``test_mode`` stays free. The top
is proved twice. With ``test_mode`` held at 0 as well, its scan outputs are
compared, since the RTL ties them low and the scan output ECO's gates hold
them low outside test. With ``test_mode`` free and the scan outputs taken
off, as in release 1.0, the test-mode logic (clock muxes, reset bypasses,
the partitions' ``test_mode`` pins) is compared too. A copy of the ECO's
netlist with one partition's ``test_mode`` pin tied low passes the first
proof and fails the second. Release 1.0's top netlist fails the first. Registers need not pair one to one, and the netlist
may power up in any state for which the RTL has a matching one. An unknown
value in the reference, such as a case with no default, may take any value.
The partition has one clock. The top lists its three clocks, so glitches on
clocks and resets and the crossings are left to the crossing checks, and its
four partitions are black boxes compared at their pins. The SRAMs are
compared at their pins. ``make equivalence`` runs the proof at both levels,
and CI calls it.

.. list-table::
   :header-rows: 1

   * - level
     - netlist
     - result
     - time (2 threads)
   * - partition
     - final
     - equivalent
     - 183 s
   * - top
     - after the clock tree
     - equivalent
     - 2 s

The whole target takes about 190 s.
