// Mueller-Muller timing detector, proportional-integral filter and phase accumulator.
module rdc_timing_loop import rdc_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       advance,        // a sample enters this cycle
  input  logic                       correct,        // the slicer holds a new symbol
  input  logic                       adapt_freeze,
  input  logic        [RATIO_W-1:0]  ratio,
  input  logic        [SHIFT_W-1:0]  kp_shift,
  input  logic        [SHIFT_W-1:0]  ki_shift,
  input  logic signed [Q_W-1:0]      error,
  input  logic signed [1:0]          decision,
  input  logic signed [Q_W-1:0]      error_prev,
  input  logic signed [1:0]          decision_prev,
  input  logic                       state_load,
  input  logic        [INTEG_W-1:0]  integ_load,
  output logic        [INTEG_W-1:0]  integ_state,
  output logic        [MU_W-1:0]     mu,
  output logic                       strobe,
  output logic                       lol_event
);

  localparam int TE_W = Q_W + 1;
  localparam logic signed [19:0] TAU_ONE = 20'sd65536;
  localparam logic signed [19:0] TAU_TOP = 20'sd131071;
  localparam logic signed [19:0] WRAP_LIMIT = -20'sd16384;   // a quarter sample back

  logic        [TAU_W-1:0]   tau;
  logic signed [INTEG_W-1:0] integ;

  assign mu     = tau[15:8];
  assign strobe = ~tau[16];

  // TIMING DETECTOR
  // e_k d_(k-1) - e_(k-1) d_k, which equals the usual form in q.
  logic signed [TE_W-1:0] term_new;
  logic signed [TE_W-1:0] term_old;
  logic signed [TE_W-1:0] timing_error;

  always_comb begin
    case (decision_prev)
      2'sb01:  term_new = TE_W'(error);
      2'sb11:  term_new = -TE_W'(error);
      default: term_new = '0;
    endcase
    case (decision)
      2'sb01:  term_old = TE_W'(error_prev);
      2'sb11:  term_old = -TE_W'(error_prev);
      default: term_old = '0;
    endcase
    timing_error = term_new - term_old;
  end

  // LOOP FILTER
  logic signed [TE_W+7:0]  kick;
  logic signed [TE_W+7:0]  integ_delta;
  logic signed [INTEG_W:0] integ_sum;
  logic signed [INTEG_W-1:0] integ_next;

  rdc_frontend_scale #(.IN_W(TE_W)) u_kick (
    .value  (timing_error),
    .shift  (kp_shift),
    .scaled (kick)
  );

  rdc_frontend_scale #(.IN_W(TE_W)) u_integ_delta (
    .value  (timing_error),
    .shift  (ki_shift),
    .scaled (integ_delta)
  );

  always_comb begin
    integ_sum = (INTEG_W+1)'(integ) + (INTEG_W+1)'(integ_delta);
    if (integ_sum > (2**(INTEG_W-1) - 1)) begin
      integ_next = {1'b0, {(INTEG_W-1){1'b1}}};
    end else if (integ_sum < -(2**(INTEG_W-1))) begin
      integ_next = {1'b1, {(INTEG_W-1){1'b0}}};
    end else begin
      integ_next = integ_sum[INTEG_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      integ <= '0;
    end else if (state_load) begin
      integ <= integ_load;
    end else if (correct && !adapt_freeze) begin
      integ <= integ_next;
    end
  end

  assign integ_state = integ;

  // HANG-UP DETECTOR
  // On each interleave the nonzero PR4 levels alternate in sign, so a
  // repeated sign is a decision error. HANG_LIMIT of them within one window
  // of HANG_WINDOW symbols, while the loop is not locked, mean that it sits
  // near half a symbol, where the detector has no slope, and the phase then
  // moves by half a symbol in place of that symbol's kick. A window with
  // fewer than LOCK_LIMIT breaks and at least LOCK_NONZERO nonzero decisions
  // locks the loop, and only UNLOCK_WINDOWS windows in a row that reach
  // HANG_LIMIT unlock it, so that a stretch of isolated errors does not move
  // a locked loop. Without the nonzero count, samples with no signal would
  // lock it as well.
  localparam int HANG_WINDOW    = 512;
  localparam int HANG_LIMIT     = 32;
  localparam int LOCK_LIMIT     = 16;
  localparam int LOCK_NONZERO   = 128;
  localparam int UNLOCK_WINDOWS = 8;

  logic [1:0]                        polarity;      // last nonzero sign of each interleave, 1 if negative
  logic [$clog2(HANG_WINDOW)-1:0]    window;
  logic [$clog2(HANG_LIMIT)-1:0]     breaks;
  logic                              full;          // the window has reached HANG_LIMIT
  logic [$clog2(LOCK_NONZERO):0]     nonzero;       // saturates at LOCK_NONZERO
  logic                              locked;
  logic [$clog2(UNLOCK_WINDOWS)-1:0] hung_windows;
  logic                              rule_break;
  logic                              at_limit;
  logic                              window_end;
  logic [$clog2(HANG_LIMIT):0]       window_breaks;
  logic [$clog2(LOCK_NONZERO):0]     window_nonzero;
  logic                              hang;

  assign rule_break     = decision[0] & (decision[1] == polarity[1]);
  assign at_limit       = rule_break & (breaks == HANG_LIMIT - 1);
  assign window_end     = window == HANG_WINDOW - 1;
  assign window_breaks  = breaks + rule_break;
  assign window_nonzero = nonzero + decision[0];
  assign hang           = correct & at_limit & ~locked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      polarity     <= '0;
      window       <= '0;
      breaks       <= '0;
      full         <= 1'b0;
      nonzero      <= '0;
      locked       <= 1'b0;
      hung_windows <= '0;
    end else if (correct) begin
      polarity <= {polarity[0], decision[0] ? decision[1] : polarity[1]};

      if (hang || window_end) begin
        window  <= '0;
        breaks  <= '0;
        full    <= 1'b0;
        nonzero <= '0;
      end else begin
        window <= window + 1'b1;
        full   <= full | at_limit;
        if (!full) begin
          breaks <= breaks + rule_break;
        end
        if (!nonzero[$clog2(LOCK_NONZERO)]) begin
          nonzero <= window_nonzero;
        end
      end

      // Lock state, judged on each whole window
      if (window_end && !hang) begin
        if (full || at_limit) begin
          if (!locked || hung_windows == UNLOCK_WINDOWS - 1) begin
            locked       <= 1'b0;
            hung_windows <= '0;
          end else begin
            hung_windows <= hung_windows + 1'b1;
          end
        end else begin
          hung_windows <= '0;
          if (window_breaks < LOCK_LIMIT && window_nonzero >= LOCK_NONZERO) begin
            locked <= 1'b1;
          end
        end
      end
    end
  end

  // PHASE ACCUMULATOR
  // tau is the next symbol's place after the older sample of the pair in
  // the interpolator's first register. The step is held to [1.0, 2.0), so
  // that no sample carries two symbols.
  logic signed [19:0] step_raw;
  logic signed [19:0] step;
  logic               step_low;
  logic signed [19:0] increment;
  logic signed [19:0] phase_kick;
  logic signed [19:0] tau_raw;
  logic [TAU_W-1:0]   tau_next;

  always_comb begin
    step_raw = $signed({3'b000, ratio}) + (integ >>> 8);
    step_low = step_raw < TAU_ONE;
    if (step_low) begin
      step = TAU_ONE;
    end else if (step_raw > TAU_TOP) begin
      step = TAU_TOP;
    end else begin
      step = step_raw;
    end

    if (!advance) begin
      increment = '0;
    end else if (strobe) begin
      increment = step - TAU_ONE;
    end else begin
      increment = -TAU_ONE;
    end

    if (hang) begin
      phase_kick = 20'(ratio >> 1);
    end else if (correct) begin
      phase_kick = 20'(kick);
    end else begin
      phase_kick = '0;
    end
    tau_raw    = $signed({3'b000, tau}) + increment + phase_kick;

    if (tau_raw < 0) begin
      tau_next = '0;
    end else if (tau_raw > TAU_TOP) begin
      tau_next = '1;
    end else begin
      tau_next = tau_raw[TAU_W-1:0];
    end
  end

  // A short backward step is only clamped; one of a quarter sample or more,
  // or a step below one sample, means that the loop has lost the symbols.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tau       <= '0;
      lol_event <= 1'b0;
    end else begin
      tau       <= tau_next;
      lol_event <= (advance & strobe & step_low) | (tau_raw < WRAP_LIMIT);
    end
  end

endmodule
