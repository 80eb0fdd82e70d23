Design review
=============

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. They worked concrete cases
through it and reported only faults that they could show. A second reading of
the plan added cases S1 to S5. Each row gives the failing case, its severity,
the fix that the design now carries (or the reason for none) and the test or
run that covers it. Bench runs are named by their ``+test`` plusarg.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - After reset, software loads all 64 settings and selects setting 7. The
       track saves its reset-default live values over setting 0, and a
       register write to the active setting is lost at the next change.
     - serious
     - Per-track live-valid flag; a change saves only while it is set.
       Accesses to the active setting end with an error while live-valid is
       set.
     - bench ``settings``: load all settings, switch twice, read all back,
       write to the active setting
   * - R2
     - At 8,192 bits of skew the leading buffer is full, so a short
       ``m_axis_tready`` stall overflows it and the tracks stay misaligned.
     - serious
     - Joint skew and stall budget stated exactly in the interface
       specification. A full buffer blocks writes; an overflow flushes all
       buffers and acquires sync again.
     - bench ``deskew``: full skew with the largest allowed stall, and one
       bit beyond
   * - R3
     - The loop count left out the equalizer's cursor delay, and the first
       Farrow cycle was too long for the slow corner.
     - serious
     - Counted with every delay: the main tap at index 1, coefficients in a
       cycle of their own, detector, loop filter and phase accumulator in
       one cycle. 10 cycles at full rate, 11 with a bubble.
     - front-end unit bench latency run; placed timing of the interpolator
   * - R4
     - The whole track's clock gated on ``adc_valid``: at valid 1,0,1,0 the
       top writes each decision twice, and with the tape stopped a register
       access or BIST waits for a clock that never comes.
     - serious
     - Only the datapath is gated. SRAM wrappers, memory access, save and
       restore, status and ``dec_valid`` run on the free clock, and
       ``dec_valid`` is a one-cycle pulse.
     - bench ``valid``: half-rate valid, valid low during register, save
       and BIST accesses
   * - R5
     - The FIR and the gain adapt toward the PR4 levels from one error, so
       the split between them drifts until one saturates.
     - serious
     - The FIR's main tap is not adapted; the gain sets the amplitude; the
       detector takes its input after the gain.
     - bench ``workload``: asserts that no coefficient or gain saturates
   * - R6
     - A dropped strobe entered the FIR delay line as a symbol, and flutter
       at the symbol rate made ``mu`` wrap backwards.
     - serious
     - Stages after the interpolator advance on the strobe. The ADC's margin
       over the symbol rate is stated; the phase step saturates and a
       backward wrap sets loss of lock.
     - bench ``flutter``: ADC 1% fast, flutter at the margin and beyond
   * - R7
     - Track 3 frozen by register, then ``sample_rst_n`` alone: the sample
       copy returns to its default while the register still reads 1. A reset
       during a save cuts a macro write short.
     - serious
     - One owner per configuration bit, the register file, reloaded into
       the sample side after its reset. SRAM enable and address flops are
       cleared synchronously.
     - bench ``resets`` and ``settings``: each domain reset alone mid-traffic
       and mid-save, read-back of registers and SRAM contents
   * - R8
     - BIST started during a save raises BIST_EN with MEN high, and BIST
       leaves every setting at zero so that nothing adapts after the next
       change.
     - serious
     - BIST waits until every track is idle; accesses during BIST end with
       an error; MEN is low a cycle around BIST_EN edges; BIST clears the
       valid flags and loads are refused until the settings are rewritten.
     - bench ``settings``: BIST started mid-save, accesses during BIST, a
       change after BIST
   * - R9
     - A top column 0.725 mm wide holds 0.703 mm SRAMs with halos at 76 to
       93% density; a two-dimensional refit at 62% is about 7.1 mm2.
     - serious
     - Outline derived in two dimensions from the first synthesis, narrow
       channels, SRAMs back to back. The cap holds; a utilization miss is
       listed with its figure.
     - floorplan script's area report; floorplan check in CI
   * - R10
     - Group arrivals 1 ns apart plus 0.35 ns spread leave 1.65 ns between
       shift groups, and ``scan_clk[1]`` reached its mux 0.65 ns before the
       top's padded group.
     - serious
     - Test muxes at the clock root beside ``clk_sample``, one balanced tree
       below; the check takes the latest and earliest arrivals of different
       groups, 2 ns at both corners.
     - stagger script over the flat netlist at both corners
   * - R11
     - Four chains in the top and four per partition leave the top's chains
       14% shorter.
     - serious
     - Five chain heads per partition, each chain ending in a tail of top
       flops so that all 20 are equal.
     - chain-length check in CI; scan shift simulation through every chain
   * - R12
     - Five leaf levels and a 6.8 mm trunk to ``u_pair3`` put insertion at
       5.0 to 5.3 ns against 5.1.
     - serious
     - Partition clock pins on their west edges, trunks up the west strip,
       trunks and spines on Metal5 and TopMetal1 at double width and
       spacing.
     - insertion and skew script at both corners
   * - R13
     - At ``TRACKS_PER_PAIR`` = 1 a fixed five-chain partition gives 40
       chains and partitions 4 to 7 get no shift clock.
     - serious if chosen
     - ``rdc_pkg`` derives chain heads and shift groups from
       ``TRACKS_PER_PAIR``.
     - elaboration at both values in the lint step
   * - R14
     - All 24 SRAMs in BIST at 150 MHz draw about 200 mW at the macros.
     - minor
     - BIST in four groups of six SRAMs.
     - power of the BIST run on the final netlist
   * - R15
     - The SRAM input pins are 3,776, not 1,700; delay cells on all of them
       would be 2.3% of cell area. The read budget was 6.21 ns, not 6.0.
     - minor
     - Clock advance stated as a budget: at least 0.67 ns slow, 0.30 ns
       fast. Read budget corrected.
     - placed timing of SRAM reads and input hold; hold-buffer share script

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - An overflow during a stalled transfer withdrew ``m_axis_tvalid``
       without a handshake, which AXI4-Stream forbids.
     - serious
     - On overflow only the logic behind the output register is flushed.
       The offered beat is held until accepted, then ``m_axis_tvalid`` stays
       low until the tracks are aligned again.
     - bench ``deskew``: overflow under a stall; AXI stability assertion in
       every run
   * - S2
     - The loop count left out the interpolator's own two-sample delay, which
       gave 12 cycles at full rate.
     - serious
     - The count includes it. Main tap at index 1 and one cycle for the
       detector, loop filter and phase accumulator give 10 at full rate and
       11 with a bubble.
     - front-end unit bench latency run
   * - S3
     - With only the main tap fixed, the adaptive FIR and the timing loop can
       trade phase without bound.
     - serious
     - The tap beside the main one (index 2) is fixed too, so that phase
       belongs to the timing loop alone.
     - bench ``workload``: long run asserting that no tap saturates
   * - S4
     - An asynchronous reset assertion near a clock edge can capture a wrong
       SRAM address with the enables still high.
     - serious
     - Reset assertion is synchronized as well as release; every flop of
       the domain has a synchronous reset. The two synchronizer cycles are
       part of the minimum reset length.
     - bench ``resets`` and ``settings``: sample reset mid-save, SRAM
       contents read back
   * - S5
     - After BIST the active setting could not be rewritten, so loads stayed
       refused or loaded test patterns.
     - serious
     - Accesses to the active setting are refused only while live-valid is
       set. Each setting has its own valid flag, set once all five of its
       words have been written.
     - bench ``settings``: rewrite after BIST including the active setting,
       then a change

Review of the changed plan
--------------------------

The plan changed during the first synthesis: main tap at index 1 and the
loop's last three functions in one cycle, taps 1 and 2 fixed, synchronous
resets whose assertion is synchronized too, per-setting valid flags, the
overflow that holds the offered beat, and the floorplan derived from the
first synthesis. A reader who had no part in the design reviewed the changed
specification and interface with the requirements alone. Rows marked open
are listed in ``signoff/pending`` or in the README's open items.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - At ``R`` = 1.5, or at ``kp_shift`` = 3, two bubbles fall inside the
       loop and it takes 12 cycles. The interface did not bound ``RATIO``.
     - serious
     - Operating conditions in the interface: ``R`` between 1 + 2^-8 and
       1.10, ``kp_shift`` at least 4, the count in valid cycles. The
       specification gives the three-step argument. Closed: at ``R`` = 1.10
       with the integrator saturated every symbol took 10 or 11 cycles.
     - ``make loop-latency``: front-end unit bench ``latency`` at the reset
       shifts, and ``latency_limit`` at ``R`` = 1.10 with the integrator at
       its limit (2,058 symbols, 807 at 11 cycles, none above, no loss of
       lock); at ``R`` = 1.5 the same run gives 12 and fails
   * - C2
     - Top scan tails of 149 flops cannot all stay in one clock domain: the
       register file alone has 615 ``clk_reg`` flops, so a tail steps from
       ``clk_reg`` to ``clk_sample`` flops, which shift mode sees as a hold
       risk.
     - serious
     - Cut the tails by domain: four ``clk_reg`` tails of 154 or 155 flops
       and sixteen sample tails of 182 or 183 (run 13).
     - ``own-chains`` (tails in one domain); shift-mode hold at sign-off
   * - C3
     - The aligner's all-found decision reaches every track's read pointer
       across 1.5 mm of the top column in one cycle.
     - serious
     - The decision is registered before it reaches the tracks; the
       overflow budget is recomputed with it.
     - placed top timing (run records); stream unit bench at the budget
       edge
   * - C4
     - Each address is written and read back at once, so an address-decoder
       fault (bit 3 stuck at 0) passes BIST with the fault-free signature.
     - serious
     - A true March sequence: element 0 writes pattern 0, elements 1 to 128
       read the previous pattern and write their own at each ascending
       address, element 129 reads pattern 128. Same length (66,048 cycles a
       group) and fault-free signatures. With the fault the single-port
       SRAMs fail with 0xF46A and 0x039B.
     - netlist BIST with an aliased address (sim bad cases)
   * - C5
     - ``scan_en`` budgeted as if it came from the west edge, while the
       partition has it on the east edge and the top has no row for it.
     - minor
     - Budget from its real route in the flow constraints.
     - early sign-off run on both placed levels
   * - C6
     - A 0.7 ns skew bounds the two levels' mean arrivals by 0.7 ns, not by
       half of it, and the budget section quoted an older outline.
     - minor
     - Derivation to use 0.7 ns and the final outline.
     - flat timing script (issue of the first full pass)
   * - C7
     - A sample reset in mid-BIST clears ``A_BIST_EN``'s pin flop in the
       same cycle as the enables, so an enable is high next to the edge.
     - minor
     - In all three wrappers the ``A_BIST_EN`` flop has no reset and
       follows the first ``bist_en`` flop, so a reset clears the enables
       at once and ``A_BIST_EN`` a cycle later.
     - no committed test yet: no bench run resets in mid-BIST, and only
       the deskew wrapper has edge assertions, which are off in reset. The
       partition unit bench's check of enables beside a ``BIST_EN`` edge
       sees the fault once one of its runs resets in mid-BIST.
   * - C8
     - ``m_axis_tvalid`` stays 1 for three or four cycles after
       ``sample_rst_n`` falls, since assertion is synchronized, and a
       register-side latency was stated as exact.
     - minor
     - The interface states the window and gives ranges.
     - bench ``resets``
   * - C9
     - Whether decisions arriving while the stream drains count toward
       overflow was not stated.
     - minor
     - Stated in the interface.
     - stream unit bench drain case
   * - C10
     - The setting-validity rule and the word layout stood only in the
       specification.
     - minor
     - Both moved into the interface.
     - bench ``settings``
   * - C11
     - The two documents disagreed on which writes wait for a busy memory
       access.
     - minor
     - One list, in the interface.
     - bench ``settings``
   * - C12
     - The number-format table gave 20-bit FIR accumulators and a 10-bit
       ``y``; the equalizer has 18 and 9.
     - minor
     - Table corrected.
     - front-end unit bench
   * - C13
     - A ``SETTING`` write shortly before a partition's BIST group starts
       ends with or without a load error depending on timing.
     - minor
     - The interface says that the load-error flag is timing-dependent in
       that window.
     - bench ``settings``
   * - C14
     - The 5.1 ns insertion-delay cap stood in no target of the plan.
     - minor
     - Added to the targets table; measured by the insertion and skew
       script.
     - insertion and skew script (first full pass)

Upright deskew SRAMs
--------------------

The top column was changed after run 11: the deskew SRAMs stand upright in
two rows at the column's ends, the logic lies between the rows, and the
top's signals may use TopMetal1. A fresh review read the requirements, the
plan and the change alone, and worked the cases below by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C15
     - Upright, most VDD! stripes cover only the 47 um beside the pin edge and
       every VDDARRAY! stripe only the 84 um at the far edge. VDD straps
       100.8 um apart cannot reach both bands on all four SRAMs of a row.
     - serious
     - 4 um straps of each net halfway between the main TopMetal1 straps,
       so that a strap of each net lies at most 50.4 um from the last.
     - the flow's supply check and the grid check of run 11: no unconnected
       shape; sign-off ``grid`` and ``lvs``
   * - C16
     - The kit's TopMetal1 tracks, 2.28 um apart, are closer than the
       layer's 1.64 um width plus 1.64 um spacing, so the router's count of
       TopMetal1 room over the SRAMs is about 1.44 times too high.
     - serious
     - TopMetal1 tracks at 3.28 um in the project's track settings.
     - global and detailed routing of run 11; sign-off ``drc``
   * - C17
     - The column's own free area is about 0.60 mm2, so the top's cells fill
       about 80% of it, while the top's utilization over its whole area
       reads about 36%.
     - moderate
     - None in the floorplan: the column is as wide as the SRAMs and
       channels need, and the partitions are hardened. Listed with the
       utilization miss.
     - floorplan script's report; open item
       ``floorplan.annecy_rdc.utilization``
   * - C18
     - The buses of ``u_pair0`` and ``u_pair3`` and the register port must
       pass an SRAM row, through the 20 um gap, the channels and TopMetal1.
     - moderate
     - None beyond TopMetal1: the routed top has no violation.
     - detailed routing of run 11 and every CI run
   * - C19
     - A TopMetal1 wire across an SRAM row is over 700 um long, far beyond
       the antenna ratio of a small gate.
     - moderate
     - The router's antenna repair after global and detailed routing.
     - sign-off ``antenna``
   * - C20
     - At the slow corner the SRAMs' input hold with sdfrbpq_1 clock-to-Q
       asks about 0.79 ns of clock advance, above the plan's 0.67 ns, and
       the clock pins now sit deep in the channels.
     - moderate
     - The hold check to every SRAM input at both corners stands over the
       advance figure, and the flow repairs hold with a 0.1 ns margin.
     - flow hold check; sign-off ``slack`` hold at the fast and slow
       corners
   * - C21
     - The change note placed the test pins under the column, against the
       plan's port table.
     - minor
     - The note was wrong. The pins did not move: test inputs at the
       southwest corner, scan outputs, register port and ``clk_reg`` under
       the column.
     - floorplan check's pin sides

Top clocking and scan after run 12
----------------------------------

Run 12 left the top's shift and capture modes failing, and run 13 changed
the clock root, the scan tails and the test-mode constraints (the clock
root, scan and notes sections of the specification). A fresh review read
the requirements, the plan and a note of the change alone, and worked the
cases below by hand. Where a run then measured the case, the figure is
given.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C22
     - With the register mux moved to the root, ``clk_reg``'s tree needs
       2.6 mm more trunk. Padding sized from the old tree would put the
       register flops about 1.1 ns after group 0's and leave 1.45 ns of
       stagger.
     - serious
     - None needed: the padding is measured on the tree built from the new
       place, after the tree step (1.29 ns below the mux before padding,
       3.71 ns after, against group 0's 3.66 ns in run 13).
     - flat stagger and port skew at both corners (``own-stagger``,
       sign-off ``clocks``)
   * - C23
     - Capture times the ``clk_reg`` to ``clk_sample`` crossings as one clock
       with about 3.9 ns of unshared tree on each side, so on-chip variation
       and the spread of both trees could ask two delay cells an endpoint and
       more than 2% of the top's cell area.
     - serious
     - The flow repairs that hold with the functional clocks on their shared
       edges, and the hold cells' share is measured.
     - ``own-hold-share`` (under 2%); sign-off capture hold
   * - C24
     - ``scan_en`` is held by case analysis in all four signed-off modes, so
       its switch between shift and capture is timed only by the flow's
       constraints, against the functional clocks, over three sample periods.
     - serious
     - Closed. The interface ("Scan test") states the window in which
       ``scan_en`` may change and that every group's next edge comes one
       shift period later. The project's flat timing run has a switch mode
       that frees ``scan_en`` in capture clocking with that budget and times
       only its paths; it is the project's own check, since every signed-off
       mode holds ``scan_en``.
     - ``make own-timing`` (switch mode, bad cases in
       ``tests/cases/flat_switch``), runs/14
   * - C25
     - The partition's abstract carries no antenna gate area, so no net into
       a partition is checked for antennas by the router, and an ECO's
       rerouted net can break the rule unseen.
     - serious
     - The ECO puts a diode beside each partition input whose net it routes
       again. Sign-off reads the partition's layout and checks every net.
     - sign-off ``antenna`` on the whole die (run 13: one net at 226 against
       200 before the diodes, none after)
   * - C26
     - Whether the 1.3 ns lead is inside the 5.1 ns insertion is not stated;
       if it came on top, insertion would reach 5.3 ns.
     - minor
     - The insertion is measured from the ``clk_sample`` pin with the lead in
       it.
     - ``own-clock-tree`` at both corners
   * - C27
     - The five groups share no clock path, so 5% of derate on each side takes
       about 0.4 ns of the 1 ns spread the stagger allows.
     - minor
     - The stagger check reads arrivals with the 5% derates.
     - ``own-stagger``
   * - C28
     - The register port's budgets, counted from the mean arrival, hide the
       2.4 ns of padding that ``clk_reg``'s tree now has.
     - minor
     - None: port budgets count from the mean arrival by the sign-off's rule,
       and the padding is stated in the specification.
     - sign-off ``sdc`` and ``slack`` on the register port
   * - C29
     - The register tails hang on every partition, so chain 19 steps from
       ``u_pair3`` (16 ns) to the south register file (20 ns) within 4 ns
       over about 1.7 mm.
     - minor
     - None needed at 1.2 ns of estimated slack; the step is timed in shift.
     - sign-off shift setup and hold
   * - C30
     - The SRAMs' enables come from shift data, so the macros make random
       accesses during shift, and their clocks lead group 0 by up to 1.3 ns.
     - minor
     - None for the enables: the SRAMs' contents are of no use after
       shift, and BIST runs only in functional mode. The macros' pulse
       width and timing in shift are checked, and the shift workload's IR
       drop counts their activity.
     - sign-off shift ``slack`` (pulse width); ``ir-shift``
   * - C31
     - The shift simulation must not drive ``test_mode``, ``scan_en`` or the
       resets at random.
     - minor
     - It drives only the functional ports at random.
     - ``tb/scan_shift_tb.sv``
   * - C32
     - Each partition's group holds 5,020 of the 23,615 scan flops (21.3%),
       more than a fifth.
     - minor
     - None: the requirements fix the groups as the top and each partition,
       and the partitions are larger than the top. Listed as a deviation.
     - chain counts of the floorplan check

Placement and scan test after run 13
------------------------------------

Run 14 placed the top at a density of 0.80, decoded the status read's source
at take, raised the clock root's lead to 1.7 ns and added the scan test
section of the interface and the flat run's switch mode. A fresh review read
the requirements and the changed sections alone and worked the cases below
by hand.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C33
     - Read as written, the lead put the top's flops 1.7 ns after the
       partitions', which would give 1.45 ns of skew, a stagger of 1.3 ns
       and about 5.7 ns of insertion.
     - serious
     - None in the design: the clock root brings every group to one common
       arrival that includes the lead. The specification's text said
       otherwise and is corrected.
     - flat clock tree and stagger checks, runs/14: skew 0.516 ns, stagger
       2.572 ns, insertion 4.460 ns at the slow corner
   * - C34
     - In shift the latest edge is group 4's, at 16 ns at the pin, and
       reaches partition 3's flops about 4 ns later. A ``scan_en`` that
       falls right after that edge at the pin would make their last shift
       take functional data. The switch mode times only capture clocking.
     - serious
     - Closed. The interface lets ``scan_en`` change only from 5.1 ns (the
       insertion limit) to 10.1 ns after the latest edge at the pins, with
       every next edge 20 ns after the change. The flat run's
       ``switch_shift`` mode times that change in shift clocking, against
       each group's own last shift edge at its flops and with 20 ns to each
       group's next edge.
     - ``make own-timing`` (``switch_shift`` mode, bad cases
       ``tests/cases/flat_switch/late_window`` and a window opening 1.0 ns
       after the edge, which misses hold by 1.006 ns). On runs/14's
       layouts hold is +3.094 ns (slow) and +4.166 ns (fast), both in
       ``u_pair3``, and setup +16.533 ns and +18.467 ns
   * - C35
     - The windows count from a group's mean clock arrival, which the
       interface does not give, so a tester cannot place its strobes at the
       pins from it.
     - minor
     - Closed. The interface gives each group's clock arrival at its flops
       and the windows at the pins at both corners and common to both, in
       tables written from the flat run.
     - ``make test-windows`` on runs/14's layouts: the narrowest common
       windows are 0.92 ns (inputs of 3.0 ns in capture) and 1.52 ns
       (``m_axis_tdata`` and ``m_axis_tvalid``)
   * - C36
     - The scan test section gave no window for the functional ports in
       the test modes, which the test constraints budget at 3.0, 3.6 and
       5.5 ns.
     - minor
     - The interface lists them.
     - ``flow/constraints/annecy_rdc.test.sdc``
   * - C37
     - The register file section placed every configuration slice beside
       its partition's pins, which the top floorplan says is impossible for
       ``u_pair0`` and ``u_pair3``.
     - minor
     - Text corrected: those slices stand in the nearest rows, and their
       crossings meet timing at sign-off.
     - runs/14, top sign-off
   * - C38
     - A placement density of 0.80 seems to contradict the 62% utilization
       target.
     - minor
     - The density is the placer's bin target. The top's cells fill 60.1%
       of the free area that the placer sees and 37.2% of the core; the
       utilization miss stays open in ``signoff/pending``.
     - floorplan check

Die overhead outline (run 16)
-----------------------------

Run 16 moved the north supply buses over the north partition and the
column, narrowed the west and south strips to 30.24 um, widened the gap to
the SRAM rows to 36.48 um with rows for the outer configuration slices, and
placed the top at a density of 0.70. A fresh review read the requirements
and the changed sections alone. The outline then missed partition setup at
sign-off and was not kept (runs/16), so the rows below stand against that
outline. C39 also holds for the kept floorplan. Each must be answered before
the outline is tried again.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C39
     - The 16 um VSS and VDD buses run 2 um apart for about 3,300 um. The
       kit's rule TM2.bR asks 5 um beside a line wider than 5 um over a
       parallel run of more than 50 um.
     - minor
     - Closed in release 1.3: the VDD bus gives up 3 um on its south edge,
       so the buses stand 5 um apart (``flow/eco_north_buses.tcl``,
       runs/24).
     - ``make recommended-rules`` on release 1.3's GDS: no marker of the
       kit's deck nor of the own TM2.bR check, which finds the buses on
       release 1.2's GDS (the kit's deck misses them, listed in
       ``signoff/pending``)
   * - C40
     - In the west strip the 16 um TopMetal2 over the VDD strap and the one
       over the strip's own 4 um VSS strap, 12 um east, would overlap by
       4 um; the same holds for the gap's extra VDD strap beside its
       neighbours.
     - serious
     - Withdrawn with the outline. The layout of run 16 had both nets in one
       piece with no router violation, so the script gave those straps no
       TopMetal2, but the text said otherwise and the strap then feeds the
       trunks over 2 mm of 4 um TopMetal1.
     - open: the grid check and LVS on a signed-off run of the outline
   * - C41
     - A VDD strap with no partition pin under it cannot pass the VSS bus:
       over the partition's margin TopMetal1 is the partition's own.
     - serious
     - Withdrawn with the outline. Run 16's grid had no unconnected supply
       pin; the strap left without TopMetal1 under the buses was a VSS one.
       The text must say which straps drop and where.
     - open: sign-off's grid check on the top of the outline
   * - C42
     - Each VSS tap carries 42 mA under the VDD bus through about 20 um of
       8 um TopMetal1 and two TopVia2 arrays, about 3.1 mV (0.26%), which
       the plan's drop estimate leaves out, and over ``u_pair3`` that drop
       lies in the partition's pin, which neither level's run may count.
     - serious
     - Withdrawn with the outline. On the kept floorplan the buses lie in
       the top's own margin and sign-off's IR check reads 0.86% against
       1.12% (runs/20).
     - open: sign-off IR at the top of the outline
   * - C43
     - The west strip held port and trunk buffers within 33.6 um of its
       edge; at 30.24 um with 24.96 um rows some move away from their pins.
     - minor
     - Withdrawn with the outline. Run 16's placement legalized them; the
       displacement was not measured.
     - open
   * - C44
     - The partition's pins lie in the lower 71% of its east edge, so 61% of
       ``u_pair1``'s pins and 18% of ``u_pair2``'s face an SRAM row, and the
       text's "only the outer partitions' buses pass a row" is false.
     - serious
     - Text of the kept floorplan corrected in the same sense in runs/18,
       which measures what crosses beside the rows.
     - runs/18 (global routing by net kind)
   * - C45
     - The partition section gave 2544.00 x 487.62 um and the old SRAM
       places while the outline used 2552.64 x 502.74 um, and the column's
       sum left out the back-to-back gap.
     - minor
     - Withdrawn with the outline; the kept text and floorplan agree.
     - floorplan check in CI
   * - C46
     - Twenty chains within 10% cannot each stay inside one stagger group,
       so chains cross groups.
     - minor
     - None in the design. The groups are the top and each partition, and
       each partition's group holds 21.3% of the flops (C32); the top's
       tails stay in one clock domain.
     - ``make own-chains``; shift hold at sign-off
   * - C47
     - The IR estimate divides by 33 VDD straps where TopMetal2 over every
       strap position gives about 40, and does not say whether 210 mA is
       the workload's power or 1.25 times it.
     - minor
     - Text corrected: the limits are the shares at the workload's own
       power (specification, "Power grid").
     - sign-off IR (runs/20)

Hold repair in the signed-off modes (release 1.2)
-------------------------------------------------

A fresh review of the change's plan (the section "Hold repair in the
signed-off modes" of the specification, as first written) worked cases
through the requirements, the specification and the mode constraints. It
looked for faults between modes and corners. Its faults and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - Each mode is read once for its slow and fast scenes, so one corner's
       mean clock arrival would set the port budgets of both, about 2.9 ns
       apart at the top.
     - minor
     - No change. The budgets name a reference pin (``-reference_pin``)
       whose arrival each scene times at its own corner. Only the choice of
       that pin, the register nearest the mean at both corners, is shared,
       where sign-off picks it at each corner alone.
     - sign-off's slack and sdc checks in every mode and corner, and the
       flat timing, both with their own budgets (runs/23)
   * - H2
     - A hold uncertainty set on an SRAM clock pin stands in place of the
       clock's for setup too, which left 0 ns of setup uncertainty at the
       SRAM inputs in the pass. The BIST clock pins had none.
     - major
     - Setup (0.2 ns) and hold uncertainty are both set on ``A_CLK``,
       ``B_CLK``, ``A_BIST_CLK`` and ``B_BIST_CLK`` of every deskew SRAM
       (32 pins), in every mode.
     - each pass's log (margin line and per-scene setup); sign-off's setup
       and hold at the SRAMs
   * - H3
     - A pass fails only when a scene that met setup loses it, not below
       release 1.1's +0.240 ns, and nothing checks setup, slew and load
       after the last hold round.
     - minor
     - The hold round is followed by an extraction and a report of setup,
       hold, slew and capacitance. The +0.240 ns target is judged on
       sign-off's figures, where every mode keeps +0.548 ns or more at the
       slow corner.
     - whole sign-off of ``signoff/annecy_rdc_modes.toml`` (runs/23)
   * - H4
     - The margin after global routing (0.03 ns as first written) sat just
       under the measured spread, and the ECO's margin had no stated
       reason, on an extraction that was not sign-off's.
     - major
     - After global routing the pass aims at 0; the ECO's hold round runs
       on sign-off's own extraction with 0.02 ns for the rerouted nets. The
       layout's own extraction read the scan steps up to 0.13 ns late at
       the fast corner, which the first trial build showed at sign-off
       (capture +0.017 ns where the pass saw +0.071 ns).
     - runs/23 (both trial builds and the spreads measured)
   * - H5
     - Cells inserted after the clock tree on a pessimistic estimate stay
       in the design and count in the share.
     - major
     - The pass after the clock tree aims at -0.1 ns, so only ends that
       miss by more than the estimate's pessimism get cells (21 cells).
     - each pass's record (runs/23)
   * - H6
     - The passes time the partitions by their views, so flat-only misses
       (derates on the partition's own tree, the stitched wires) cannot be
       repaired by them.
     - major
     - Not changed in the flow. The flat timing of both levels in every
       mode at both corners must pass on the final layout.
     - ``make own-checks`` (flat timing), runs/23
   * - H7
     - Func, bist and capture time the unselected ``SCD`` pins of the scan
       steps from the partitions' ``scan_out`` into the top's tails, so the
       passes pad them, at the cost of shift setup. The passes also run
       before the scan output gates exist.
     - minor
     - Kept, since sign-off times those pins in every mode. The class table
       gives their cells, and shift setup stays +0.752 ns at the slow
       corner. Hold cells on ``scan_out`` paths are counted in the table.
     - sign-off's shift setup; runs/23's class table
   * - H8
     - A recorded cell resized, replaced or removed by later repairs, and
       delay cells elsewhere, could be counted wrongly.
     - minor
     - The share takes each cell's area from the netlist, each pass drops
       and reports recorded cells that were taken out, and a recorded cell
       missing from the netlist fails the check. Delay cells count wherever
       they stand.
     - ``make own-bad-cases``: recorded cells renamed, 1,000 buffers added
       to the record
   * - H9
     - The shared padding would change the clock root that the variant
       keeps, and move the stagger and the clock root lead.
     - minor
     - Not carried (runs/23): the share is met without it.
     - runs/23
   * - H10
     - The scan output stage is tied to release 1.0's database and frozen
       table.
     - minor
     - The stage runs as a second instance (``modes_scan_out``) on the new
       ECO's database, signed off by the new configuration, whose
       ``[frozen]`` table starts from release 1.1's final DEF.
     - whole sign-off of ``signoff/annecy_rdc_modes.toml``

North supply buses at the recommended spacing (release 1.3)
-----------------------------------------------------------

A fresh review of the changed plan (the power grid section of the
specification, with the buses narrowed 1.5 um each and recut to seven rows,
as first written) worked the new spacings, enclosures, currents and drop
budget through the kit's rules and the technology LEF. Its faults and what
became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B1
     - The drop budget left out the TopVia2 arrays and the VSS taps'
       TopMetal1 underpasses. With 2.2 ohm a cut, a VSS tap's 42 mA through
       its own array, its underpass and the bus array takes 0.6% or more,
       and the VSS rail's budget then reaches 1.18% to 1.39% against
       1.12%.
     - serious
     - Confirmed by sign-off's drop with the feed points at the taps:
       VSS 1.754% on release 1.2 and 1.694% on release 1.3 as first built.
       Release 1.2's feed points on the buses had left the path out. More
       TopVia2 cuts cannot mend it (a trial with 16 um underpasses and
       eight-column arrays read 1.221%). Closed by TopMetal2 paths from VSS
       taps 0, 2 and 3 into the VSS bus through breaks in the VDD bus, with
       the VDD bus widened into the row of taps: 0.980% / 0.962% at full power and
       0.797% / 0.895% in shift, VDD / VSS, against 1.12%.
     - release run of runs/25: sign-off drop and ``make ir-shift`` with the
       tap feed points
   * - B2
     - The bus's share of the budget still used 16 um, where a narrowed bus
       has more resistance.
     - minor
     - The hand budget is replaced by the measured drop by layout and feed
       points (specification, "Static drop").
     - runs/24
   * - B3
     - The text said that the drop was not analysed, then quoted the
       comparison runs, without saying which rail each figure was on.
     - minor
     - Rewritten with both rails of each run, in both workloads.
     - runs/24
   * - B4
     - The VDD straps' drop arrays were placed in the 2.1 um below the VSS
       bus, where the straps' TopMetal2 ends 2 um short of the bus, so the
       reason given for not moving the VSS bus south did not hold as
       written.
     - minor
     - Text corrected: the arrays lie at 2039.72 to 2041.82 um, under the
       straps' ends and 2 um below the VSS bus, which still rules the move
       out.
     - specification, "Power grid"
   * - B5
     - The VDD taps' TopMetal2 changes, so it was unclear whether the tap
       pins change for the integrator.
     - minor
     - The pins are the 16 x 8 um shapes at the edge, which stay; only the
       TopMetal2 that joins each VDD tap to the bus below its pin ends on
       the new edge. Sign-off's frozen check holds pins and pin order.
     - frozen (runs/24); hand-off views against release 1.2's
       (integration notes)

The spacings, enclosures on the 5 nm grid, the arrays' rows and the
current densities that the review worked had no fault. The plan then
changed again before its whole run: the even split gave way to 3 um from
the VDD bus, and the arrays under both buses to the whole length of their
metal, after the drop comparison of runs/24. A second fresh review of that
plan, with the measured drop in it, found:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - B6
     - The VSS drop at the taps, 1.694%, is over the top's 1.12%, and at
       1.25 times the power (2.12%) over the whole 2% of the supply even
       with no drop in the partition. Releases 1.0 to 1.2 stated VSS 1.14%
       lower, on feed points that skipped the tap path. The path takes
       about 0.27 ohm and would have to stay under 0.13 ohm.
     - serious
     - The README and the integration notes state that earlier releases'
       drop rested on the bus feed points. Closed within the ECO's bounds:
       a TopMetal2 path from a VSS tap must break the VDD bus, which VDD
       cannot bridge, so breaks are made only where each piece of the VDD
       bus keeps a tap, at the taps that gave the lowest worse-rail drop
       (0, 2 and 3), and the VDD bus takes the free row of taps. Drop
       0.980% / 0.962% at full power and 0.797% / 0.895% in shift, VDD / VSS.
     - release run of runs/25
   * - B7
     - The plan gave each row of the VSS arrays about 0.05% of drop, where
       release 1.2 to release 1.3 (two rows more, same bus) gained 0.060%
       and 0.045%.
     - minor
     - Claim removed; the VSS bus's width and its arrays' rows are given
       together as the reason for the split.
     - runs/24
   * - B8
     - The VSS underpass was given as about 30 um under the VDD bus, where
       it runs 20 um from the tap to the VSS bus; 30 um and more holds only
       between the arrays' centres.
     - minor
     - Text corrected.
     - specification, "Static drop"
   * - B9
     - "TopMetal2 over every TopMetal1 strap position" does not fit the 33
       arrays a bus: the 4 um straps midway between the 8 um ones carry no
       TopMetal2.
     - minor
     - Text corrected to the 8 um straps.
     - specification, "Power grid"

VSS taps on TopMetal2 (release 1.3)
-----------------------------------

A fresh review of the changed plan (the power grid and static drop sections
of the specification with VSS taps 0, 2 and 3 running on TopMetal2 through
breaks in the VDD bus and the VDD bus widened to 2085.82 um, as first
written, given the tap and strap positions) worked the new spacings,
widths, enclosures, TopMetal2 density, currents and drop through the kit's
rules and the technology LEF. It ran no tool. Its faults and what became of
them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - T1
     - Tap sets 0, 2, 3 and 0, 1, 3 gave the same four drop figures to
       0.0001%, which two different networks should not; so one trial
       might not have built the set it names, and the kept set's figures
       are unproven.
     - serious
     - Checked: the two trial DEFs hold breaks at 369.8 to 395.8,
       1680.2 to 1706.2 and 2385.8 to 2411.8 um, and at 369.8 to 395.8,
       974.6 to 1000.6 and 2385.8 to 2411.8 um, as named. Every reported
       node agrees to 1 uV, and two single-tap trials (a path at tap 1 only
       and at tap 2 only) agree too: their currents are mirror images,
       116.4 mA on the TopMetal2 path and 24.9 mA in the other tap's
       underpass either way, since taps 1 and 2 lie 352.8 um either side of
       x = 1340.4 um over the uppermost partition. The stage logs each
       break it makes (``FLW-0939``), and the released figures come from
       the release run, not from the trial.
     - runs/25, trial layouts and the release run
   * - T2
     - The static drop table gave no figure for release 1.3 itself, only
       "see runs/25".
     - minor
     - Filled from the release run.
     - specification, "Static drop"
   * - T3
     - The trial row with all five taps breaks the VDD bus at tap 4, which
       the text says the stage refuses; straps at 3054 to 3255.6 um then
       have no VDD tap on their piece.
     - minor
     - The text says that row was built with the refusal switched off for
       the trial, to measure it (VDD 1.320%).
     - specification, "Static drop"; runs/25
   * - T4
     - 0.26 ohm at 48 mA gives 12.4 mV, not the 14 mV the text gave.
     - minor
     - Text gives about 12 mV at the average 48 mA, and the measured
       13.7 mV between the two feed points of release 1.2's layout.
     - specification, "Static drop"
   * - T5
     - The widened VDD bus reached 2085.82 um, 2 um from the die's edge,
       so a wide chip-level TopMetal2 line along the edge, kept 2 um
       outside it, would stand 4 um from a 21 um line over more than
       50 um, under TM2.bR.
     - minor
     - The bus stops 3 um below the edge (2084.82 um, 20 um wide); the
       arrays keep their 10 rows. Only the tap pins come nearer the edge.
     - flow/eco_north_buses.tcl; release run of runs/25
   * - T6
     - Every strap continues on TopMetal1 up to the die's edge, 28 of the
       VSS ones and 28 of the VDD ones at columns without a tap, so metal
       other than the pins reaches the edge on TopMetal1.
     - minor
     - The ECO leaves TopMetal1 as it is, by its bounds. The top's LEF
       abstract obstructs TopMetal1 over the whole block, and the
       integration notes ask for the TopMetal1 spacing (1.64 um) outside
       the edge. Open for the next base layout: end the stubs without a
       tap 1.64 um inside the edge.
     - ``doc/integration.rst``, "Release 1.3"

Findings for the next base layout
---------------------------------

Release 1.0's sign-off reports show the case below. It needs a change to
the partition or to the top's base layout, which the ECOs on the released
top leave as they are.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - The top's worst shift setup path (+0.240 ns, slow corner, against
       the 6.666 ns crossing bound) starts at ``u_pair3/sts_active[7]``,
       which leaves the partition at 3.24 ns with 207 fF on its pin and a
       1.07 ns slew. The status mux then takes 3.56 ns in four gates
       (1.41 ns in the first ``a22oi_1``, which the slew and 79 fF slow),
       and two hold delay cells of the capture crossing add 1.04 ns before
       ``u_cfg_cdc.read_staged[1]/D``. The status outputs leave the
       partition through weak drivers over long wires, and the crossing's
       hold cells sit on the same path.
     - minor
     - Open for the next base layout: a stronger port driver on the
       partition's status outputs, or a repeater at the top beside each
       partition's status pins, which would also shorten what the hold
       cells have to pad.
     - sign-off timing, shift mode (runs/20; the ECO of release 1.1 leaves
       the path as it is)

Found in verification
---------------------

The top-level testbench, written from the interface and the specification,
raised the case below. It is kept here with the review's own rows.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A register reset alone in mid-traffic stops every track through the
       pushed ``TRACK_ENABLE`` of 0, and the tracks keep their timing and
       adaptation state. Replayed from the case's first row after
       ``ACQUIRE`` was set again, track 3 met a jump in its signal, decided
       about a quarter of its bits wrong and found no mark in 3,750 rows, so
       no beat came. The model, given the same samples cycle by cycle, decides the
       same bits.
     - minor
     - None in the design. Closed by a rule in the interface ("Recovery
       after a jump"): a jump of at most 0.2 T with an amplitude step of at
       most 10% is recovered within 500 samples, with no bit lost or added.
       The specification derives the time from the loop's constants and
       confirms it with the model. The replayed rows of the register reset
       jump further than that, so ``resets`` still restarts at the hold row.
     - bench ``resets`` (restart at the hold row); bench ``jump``: every
       decision outside the recovery window against the bit sent. With
       track 0 jumping a whole symbol (``+jump_case=jump_beyond``) it
       fails
   * - V2
     - The four-state run after both resets on the final netlists leaves
       ``scan_out`` bits 3, 8, 13 and 15 X for the whole run and bit 19
       until about 310 ns. Those chains end on data flops without a reset
       (``rd_data`` of two deskew SRAM wrappers, an aligner head bit, the
       output skid register, a transfer enable of the register file), and
       the RTL ties ``scan_out`` low.
     - minor
     - Fixed in release 1.1 by the scan output ECO: an AND gate with
       ``test_mode`` and a port buffer at each ``scan_out`` pin, so every
       bit is 0 outside test (specification, "Scan outputs outside test").
     - ``make netlist-xcheck`` on the ECO's netlist passes (285 checks);
       on release 1.0's netlist it fails, as a bad case in ``make
       sim-bad-cases``
   * - V3
     - The four-state run on the RTL (``tools/xcheck.sh`` without
       ``--netlist``) no longer compiles in the simulator: it finds no
       clock for ``$past`` in ``rdc_axis_out``, ``rdc_deskew`` and
       ``rdc_sram_tp256x32``, whose assertions the run leaves out.
     - minor
     - Fixed: the RTL run reads a copy of the RTL without its assertions,
       as the netlist BIST run does (``tools/strip_assertions.py``).
     - ``make xcheck-rtl`` in ``make sim-checks`` passes (285 checks); a
       copy with the reset of ``reg_ack`` removed fails it (run by hand,
       not in ``make sim-bad-cases``)

Scan outputs outside test (release 1.1)
---------------------------------------

A fresh review of the changed plan (the scan output ECO, as first written
with one enable buffer and the gates driving the pins) worked cases through
the specification, the interface and the ECO's configuration. Its faults and
what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - One enable buffer drove all 20 gates, against the kit's fanout
       limit of 8. ``test_mode`` is constant in every mode, so no timing
       check reports the fanout, capacitance or slew of its tree.
     - major
     - Three enable buffers of at most seven gates each. The goals were
       set again from that plan before the next whole run.
     - not checked by any run: the tree is constant in every timed mode.
       The ECO script's grouping and the specification give the figures
   * - E2
     - Sign-off's equivalence holds ``test_mode`` at 0 to compare
       ``scan_out``, so the test-mode logic goes unproved. A partition's
       ``test_mode`` pin tied low would pass it, and the scan shift
       simulation, which holds ``scan_en`` high too, would not see it
       either.
     - major
     - ``make equivalence`` proves the top twice: with ``test_mode`` at 0
       and ``scan_out`` compared, and with ``test_mode`` free and
       ``scan_out`` left out, as in release 1.0.
     - ``make equivalence``; bad case ``pair0_test_mode_low.sed`` passes
       the first proof and fails the second (``make sim-bad-cases``)
   * - E3
     - The path from ``test_mode`` to ``scan_out`` is untimed, and the
       interface gave no settling time, so a tester might strobe
       ``scan_out`` before the gate opens.
     - minor
     - The interface asks for one shift period (20 ns) after a change of
       ``test_mode`` before a clock edge or a strobe. The path takes
       1.50 ns at the slow corner.
     - the path's delay is measured once with the router's timer on the
       ECO's database (runs/21); no check repeats it
   * - E4
     - Gates enabled by ``scan_en`` instead of ``test_mode`` would pass
       equivalence, the scan shift simulation and the X check alike, and
       ``scan_out`` would then be 0 in capture.
     - minor
     - The chain check requires each output gate's enable to come from
       ``test_mode`` through buffers and an even number of inverters.
     - ``make own-chains``; bad case with the first enable buffer on
       ``scan_en`` (``make own-bad-cases``). No simulation reads
       ``scan_out`` in capture
   * - E5
     - The X check's unknown bits and the flops named for them in the
       specification did not fit release 1.0's tails by domain.
     - minor
     - The X check on release 1.0's final netlist was run again: bits 3,
       8, 13 and 15 X for the whole run, bit 19 up to 316.8 ns. The
       specification gives those figures without naming the flops.
     - ``make sim-bad-cases`` (release 1.0's netlist fails)
   * - E6
     - Statements left over from release 1.0: which variant sign-off
       reads, and the ECO configuration's comment that ``scan_out`` is
       timed like the samples outside test.
     - minor
     - Both corrected. The flow constraints still time ``scan_out``
       outside test, where it now has no path; they stay frozen.
     - the ECO's whole sign-off (sdc and constrained pass)
   * - E7
     - The ECO's rule asks for test changes as patches in ``eco/``, yet a
       hand-off case script changed in place.
     - minor
     - No patch is needed: the design's bench, RTL and constraints are
       unchanged. The hand-off case script belongs to the project's own
       checks, which now read the ECO's build folder.
     - ``make handoff-bad-cases``
   * - E8
     - The first trials' figures cited no run.
     - minor
     - runs/21 records them.
     - runs/21

Detector readout and hang-up detector (release 2.0)
---------------------------------------------------

A fresh review of the changed plan (the specification's track pipeline,
detector and front end sections and the interface's operating conditions
and recovery rule, with the readout from the best state and the hang-up
detector as first written) worked the readout bit by bit in a model of its
own made from the text, and the hang-up detector with a rough slicer model
of the test signal. It found the readout sound: 38 symbols, the metrics and
survivors of one edge, the 12-bit modulo compares and the fill counter, on
random data and runs of 13 to 100 ones on one interleave. Its faults and
what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - A move of half a symbol on a locked loop takes it from 0.07 T to
       0.57 T, past the half-symbol point, so it can slip. Isolated sign
       errors (16 in a window give 32 breaks) or a dropout can reach the
       limit on a locked track.
     - serious
     - A lock flag, set by a window with fewer than 16 breaks and at
       least 128 nonzero decisions and cleared by eight windows in a row
       at the limit, holds the move off a locked loop (review F1 to F5).
       In the model no stretch of isolated errors of up to 3,000 samples,
       burst of noise or dropout moved a locked track, and a locked track
       that a jump left near half a symbol was moved within 4,764
       samples.
     - ``tests/cases/frontend/impulses.py``, ``relock.py`` and
       ``dropout.py``; top bench ``+test=jump +jump_case=impulses``
       (runs/29)
   * - D2
     - The limit of 32 breaks in 512 symbols lies between the locked
       loop's worst of 12 in 256 and the hung loop's least of 15 in 256,
       with little margin either side.
     - serious
     - None needed. In the detector's own 512-symbol windows after the
       first 5,000 samples, 24 locked runs at each of nine levels from
       A 8.5 to 14 broke the rule at most 4 times (median 0), and the runs
       that stayed near half a symbol with the detector's limit out of
       reach at least 49 times (median 64). The 256-symbol figures of the
       text came from the first windows, before the gain had risen. Every
       start of the acquisition runs locked.
     - ``tests/cases/frontend/breaks.py``, ``tests/cases/frontend/acquire.py``
       (runs/26)
   * - D3
     - The recovery rule named no signal level, yet a step of 10% from
       the lowest level of the acquisition range lies below the runs'
       levels.
     - major
     - The interface states the rule at PR4 levels of 17 to 28 ADC steps
       before the jump.
     - interface, "Recovery after a jump"
   * - D4
     - The partition holds far more cells than the planned 28,000.
     - minor
     - Kept deviation, with the count of this release's synthesis.
     - README, runs/28
   * - D5
     - The search loads the path metric registers, which slowed the ACS
       loop to -0.01 ns in the synthesis estimate, with no latency left
       for another register.
     - major
     - None needed: the partition's layout meets setup at sign-off.
     - partition sign-off, runs/28
   * - D6
     - The acquisition time had no criterion, and was run at two ratios
       only.
     - minor
     - The interface gives the criterion, and R 1.0625 was run.
     - interface, "Operating conditions"; runs/26
   * - D7
     - The hang-up detector's behaviour with ``enable`` low, under freeze,
       on a setting load and after reset was not given, and "modulo 512
       from reset" read against the restart after a move.
     - minor
     - Stated in the specification.
     - specification, "Timing loop"; front-end unit bench (``load``,
       ``freeze``)
   * - D8
     - The track pipeline table gave the readout as two registers where
       three follow bit 29.
     - minor
     - The table gives the search's two and ``dec_bit``.
     - specification, "Track pipeline"
   * - D9
     - ``|D|`` can reach 832, not only stay below it.
     - minor
     - Text says at most 832.
     - specification, "Branch metrics"

Lock flag of the hang-up detector (release 2.1)
-----------------------------------------------

A fresh review of the changed plan (the specification's "Timing loop" with
the lock flag as first written, set by a window with fewer than 16 breaks
and cleared by four windows at the limit, and the interface's operating
conditions and recovery rule) worked cases through the bit-exact model. It
found acquisition with the signal present from reset unchanged by the flag
over 1,296 starts, every relock after a jump near half a symbol within
2,800 samples, no move on a locked track through stretches of 2,000
samples or less, and at half rate the same behaviour in valid samples. Its
faults and what became of them:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Valid samples with no signal after reset (600 samples of noise,
       then the signal half a symbol off at A 12 and 14) set the flag, so
       the hung track was moved only after four more windows and settled
       2,295 to 2,507 samples after the signal, against 1,000.
     - major
     - The flag is set only by a window that also holds at least 128
       nonzero decisions. The same starts now lock within 490 samples of
       the signal; with the nonzero count out of reach they take 4,505.
     - ``acquire.py --gap 600`` (runs/29)
   * - F2
     - A stretch of errors longer than about 2,300 samples cleared the
       flag and moved a locked track, in 28 of 112 runs at A 10 with
       +-20 steps on every tenth sample.
     - major
     - Eight windows in a row at the limit (4,096 symbols) clear the flag,
       and the specification states that a longer stretch is taken for a
       hang. A false lock reached from a locked state now ends within
       4,764 samples in the model.
     - ``impulses.py --length 3000``, ``relock.py`` (runs/29)
   * - F3
     - The flag is 0 until the first quiet window, 530 to about 1,700
       valid samples from reset, so a stretch of errors then can move a
       track whose phase has settled (9 of 16 runs from sample 200).
     - minor
     - Stated in the specification. The early-window break counts are
       now given per 512 symbols.
     - specification, "Timing loop"; ``breaks.py --settle 0``
   * - F4
     - By the interface's settling rule some starts at A 10 settled late
       (1,732 and 1,923 samples, one at A 8.5 after 19,614), because a
       phase excursion of a few symbols beyond 0.1 T restarted the count
       long after lock. The flag played no part.
     - minor
     - The interface takes the phase as a mean over 16 symbols. With four
       seeds a start, at every level from A 10 to 14 and each ratio, every
       start settled within 1,000 samples.
     - ``acquire.py --seeds 4`` (runs/29)
   * - F5
     - The hung loops' least of 49 breaks a window holds from A 10.5 up
       only, since no loop stayed hung below.
     - minor
     - The specification says so.
     - specification, "Timing loop"; ``breaks.py``
