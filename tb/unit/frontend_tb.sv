// Unit testbench of rdc_frontend against vectors written by the front-end model.
`timescale 1ns / 1ps

module frontend_tb;
  import rdc_pkg::*;

  localparam int MAX_CYCLES = 8000;
  localparam int MAX_LOADS  = 64;
  localparam int WORD_W     = 124;
  localparam int LOAD_W     = 236;
  localparam int TRIALS     = 3;
  localparam int PROBES     = 2 * TRIALS;   // phase steps, then sample changes

  // CLOCK
  real half_period = 3.333;
  logic clk = 1'b0;

  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) begin
      half_period = period / 2.0;
    end
  end

  always #(half_period) clk = !clk;

  // INPUTS
  logic                           rst_n;
  logic                           enable;
  logic [ADC_W-1:0]               in_data;
  logic                           in_valid;
  logic [RATIO_W-1:0]             ratio;
  logic [3:0]                     kp_shift;
  logic [3:0]                     ki_shift;
  logic [3:0]                     fir_shift;
  logic [3:0]                     gain_shift;
  logic                           adapt_freeze;
  logic                           state_load;
  logic [FIR_TAPS*COEF_ACC_W-1:0] coef_load;
  logic [GAIN_ACC_W-1:0]          gain_load;
  logic [INTEG_W-1:0]             integ_load;

  // DEVICE UNDER TEST
  logic [FIR_TAPS*COEF_ACC_W-1:0] coef_state;
  logic [GAIN_ACC_W-1:0]          gain_state;
  logic [INTEG_W-1:0]             integ_state;
  logic                           sym_valid;
  logic [Q_W-1:0]                 sym_q;
  logic [Q_W-1:0]                 sym_e;
  logic [1:0]                     sym_d;
  logic                           lol_event;

  rdc_frontend dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .enable       (enable),
    .in_data      (in_data),
    .in_valid     (in_valid),
    .ratio        (ratio),
    .kp_shift     (kp_shift),
    .ki_shift     (ki_shift),
    .fir_shift    (fir_shift),
    .gain_shift   (gain_shift),
    .adapt_freeze (adapt_freeze),
    .coef_state   (coef_state),
    .gain_state   (gain_state),
    .integ_state  (integ_state),
    .state_load   (state_load),
    .coef_load    (coef_load),
    .gain_load    (gain_load),
    .integ_load   (integ_load),
    .sym_valid    (sym_valid),
    .sym_q        (sym_q),
    .sym_e        (sym_e),
    .sym_d        (sym_d),
    .lol_event    (lol_event)
  );

  // LATENCY PROBES
  // Copies of the design that see the same inputs, except for one phase step
  // or one changed sample, so that the cycle in which their phase first
  // differs from the design's can be counted.
  logic [RATIO_W-1:0] probe_ratio   [PROBES];
  logic [ADC_W-1:0]   probe_in_data [PROBES];

  for (genvar probe = 0; probe < PROBES; probe++) begin : g_probe
    logic [FIR_TAPS*COEF_ACC_W-1:0] unused_coef;
    logic [GAIN_ACC_W-1:0]          unused_gain;
    logic [INTEG_W-1:0]             unused_integ;
    logic                           unused_valid;
    logic [Q_W-1:0]                 unused_q;
    logic [Q_W-1:0]                 unused_e;
    logic [1:0]                     unused_d;
    logic                           unused_lol;

    rdc_frontend u_copy (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .enable       (enable),
      .in_data      (probe_in_data[probe]),
      .in_valid     (in_valid),
      .ratio        (probe_ratio[probe]),
      .kp_shift     (kp_shift),
      .ki_shift     (ki_shift),
      .fir_shift    (fir_shift),
      .gain_shift   (gain_shift),
      .adapt_freeze (adapt_freeze),
      .coef_state   (unused_coef),
      .gain_state   (unused_gain),
      .integ_state  (unused_integ),
      .state_load   (state_load),
      .coef_load    (coef_load),
      .gain_load    (gain_load),
      .integ_load   (integ_load),
      .sym_valid    (unused_valid),
      .sym_q        (unused_q),
      .sym_e        (unused_e),
      .sym_d        (unused_d),
      .lol_event    (unused_lol)
    );
  end

  logic [TAU_W-1:0] probe_tau [PROBES];

  assign probe_tau[0] = g_probe[0].u_copy.u_timing_loop.tau;
  assign probe_tau[1] = g_probe[1].u_copy.u_timing_loop.tau;
  assign probe_tau[2] = g_probe[2].u_copy.u_timing_loop.tau;
  assign probe_tau[3] = g_probe[3].u_copy.u_timing_loop.tau;
  assign probe_tau[4] = g_probe[4].u_copy.u_timing_loop.tau;
  assign probe_tau[5] = g_probe[5].u_copy.u_timing_loop.tau;

  // VECTORS
  logic [WORD_W-1:0] vectors [MAX_CYCLES];
  logic [LOAD_W-1:0] loads [MAX_LOADS];
  string             test;
  int                cycles;
  int                load_index;
  int                mismatches;

  function automatic logic [19:0] fold(input logic [FIR_TAPS*COEF_ACC_W-1:0] coefs);
    logic [19:0] value;
    logic [19:0] result;
    result = '0;
    for (int tap = 0; tap < FIR_TAPS; tap++) begin
      value  = coefs[COEF_ACC_W*tap +: COEF_ACC_W];
      result = result ^ ((value << tap) | (value >> (20 - tap)));
    end
    return result;
  endfunction

  task automatic drive(input logic [WORD_W-1:0] word);
    rst_n        = word[123];
    enable       = word[122];
    in_valid     = word[121];
    in_data      = word[120:115];
    ratio        = word[114:98];
    kp_shift     = word[97:94];
    ki_shift     = word[93:90];
    fir_shift    = word[89:86];
    gain_shift   = word[85:82];
    adapt_freeze = word[81];
    state_load   = word[80];
    for (int probe = 0; probe < PROBES; probe++) begin
      probe_ratio[probe]   = ratio;
      probe_in_data[probe] = in_data;
    end
    if (state_load) begin
      coef_load  = loads[load_index][235:36];
      gain_load  = loads[load_index][35:20];
      integ_load = loads[load_index][19:0];
      load_index++;
    end
  endtask

  task automatic check(input int cycle, input logic [WORD_W-1:0] word);
    logic [WORD_W-1:0] seen;
    seen = word;
    seen[79]    = sym_valid;
    seen[78:69] = sym_q;
    seen[68:59] = sym_e;
    seen[58:57] = sym_d;
    seen[56]    = lol_event;
    seen[55:40] = gain_state;
    seen[39:20] = integ_state;
    seen[19:0]  = fold(coef_state);
    if (seen !== word) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("cycle %0d: expected %h, seen %h", cycle, word[79:0], seen[79:0]);
      end
    end
  endtask

  // LATENCY
  localparam int FIRST_TRIAL = 1500;     // the loop is locked by then
  localparam int TRIAL_SPACING = 300;

  int                    inject_cycle [PROBES];
  int                    counts [PROBES];
  logic signed [TAU_W:0] step_seen [PROBES];

  // A phase step goes in through the ratio of one strobe cycle, taken just
  // after a bubble, so that the step moves no strobe for the next 20 cycles.
  // A changed sample goes in through one valid cycle.
  task automatic inject(input int cycle);
    for (int trial = 0; trial < TRIALS; trial++) begin
      if (inject_cycle[trial] < 0 && cycle >= FIRST_TRIAL + TRIAL_SPACING * trial
          && in_valid && dut.u_timing_loop.tau < 17'h02000) begin
        probe_ratio[trial]  = ratio + 17'h01000;
        inject_cycle[trial] = cycle;
      end
      if (inject_cycle[TRIALS+trial] < 0 && cycle >= FIRST_TRIAL + TRIAL_SPACING * trial + 100
          && in_valid) begin
        probe_in_data[TRIALS+trial] = in_data ^ 6'h20;
        inject_cycle[TRIALS+trial]  = cycle;
      end
    end
  endtask

  // The phase step shows in the cycle after its injection; the count runs
  // from there to the first cycle whose phase carries the loop's response.
  // A changed sample counts from its own cycle to the first phase change.
  task automatic observe(input int cycle);
    logic signed [TAU_W:0] difference;
    for (int probe = 0; probe < PROBES; probe++) begin
      difference = $signed({1'b0, probe_tau[probe]}) - $signed({1'b0, dut.u_timing_loop.tau});
      if (inject_cycle[probe] >= 0 && counts[probe] < 0) begin
        if (probe < TRIALS) begin
          if (cycle == inject_cycle[probe]) begin
            step_seen[probe] = difference;
          end else if (difference != step_seen[probe]) begin
            counts[probe] = cycle - inject_cycle[probe];
          end
        end else if (difference != 0) begin
          counts[probe] = cycle + 1 - inject_cycle[probe];
        end
      end
    end
  endtask

  function automatic int smallest(input int first, input int last);
    int result;
    result = 1000;
    for (int probe = first; probe <= last; probe++) begin
      if (counts[probe] >= 0 && counts[probe] < result) begin
        result = counts[probe];
      end
    end
    return result;
  endfunction

  // LOOP AT THE INTEGRATOR'S LIMIT
  // Every cycle the phase must move as the timing loop is specified, with the
  // kick of the slicer's symbol in its sym_valid cycle. Each strobed point
  // carries the valid-cycle number of its older sample (x0), and the symbol
  // that it becomes reaches the slicer in the fourth sym_valid after its own.
  // The latency counts valid cycles from x0 to the phase update, and is
  // taken only while the integrator sits at its upper limit.
  localparam int LIMIT_FROM   = 1000;   // the loop has settled by then
  localparam int LIMIT_CYCLES = 11;
  localparam int LIMIT_MIN_SYMBOLS = 500;
  localparam logic signed [INTEG_W-1:0] INTEG_LIMIT = {1'b0, {(INTEG_W-1){1'b1}}};

  int              advances;
  int              point_x0 [$];
  int              points;
  int              symbols;
  int              latency_counts [16];
  int              latency_worst;
  int              limit_symbols;
  logic [Q_W-1:0]  previous_e;
  logic [1:0]      previous_d;
  logic [TAU_W-1:0] tau_before;
  logic signed [TAU_W+3:0] tau_wanted;
  int              loop_errors;
  int              lol_seen;

  function automatic logic signed [31:0] scale(input logic signed [31:0] value, input logic [3:0] shift);
    return (((value <<< 9) >>> shift) + 1) >>> 1;
  endfunction

  function automatic logic signed [31:0] ternary(input logic [1:0] decision);
    return decision == 2'b01 ? 1 : decision == 2'b11 ? -1 : 0;
  endfunction

  task automatic limit_reset();
    advances      = 0;
    points        = 0;
    symbols       = 0;
    previous_e    = '0;
    previous_d    = '0;
    point_x0.delete();
  endtask

  // Before the clock edge: tags and the phase that the edge must give
  task automatic limit_before(input int cycle);
    logic signed [31:0] step;
    logic signed [31:0] increment;
    logic signed [31:0] kick;
    logic signed [31:0] timing_error;
    logic               advance;
    logic               strobe;

    tau_before = dut.u_timing_loop.tau;
    if (!rst_n) begin
      limit_reset();
      return;
    end
    advance = in_valid && enable;
    strobe  = !tau_before[TAU_W-1];

    // Latency of the symbol that the slicer shows now
    if (sym_valid && enable) begin
      if (symbols >= 3 && symbols - 3 < points) begin
        int latency;
        latency = advances + int'(advance) - point_x0[0];
        void'(point_x0.pop_front());
        if (cycle >= LIMIT_FROM && $signed(integ_state) == INTEG_LIMIT) begin
          limit_symbols++;
          latency_counts[latency < 15 ? latency : 15]++;
          if (latency > latency_worst) latency_worst = latency;
        end
      end
      symbols++;
    end

    // Tags of the point that the second register takes now
    if (advance) begin
      if (strobe) begin
        point_x0.push_back(advances - 3);
        points++;
      end
      advances++;
    end

    // Phase after the edge
    step = 32'(ratio) + ($signed(integ_state) >>> 8);
    if (step < 32'sh10000) step = 32'sh10000;
    if (step > 32'sh1FFFF) step = 32'sh1FFFF;
    increment = !advance ? 0 : strobe ? step - 32'sh10000 : -32'sh10000;
    kick = 0;
    if (sym_valid && enable) begin
      timing_error = $signed(sym_e) * ternary(previous_d) - $signed(previous_e) * ternary(sym_d);
      kick = scale(timing_error, kp_shift);
      previous_e = sym_e;
      previous_d = sym_d;
    end
    tau_wanted = $signed({1'b0, tau_before}) + increment + kick;
    if (tau_wanted < 0) tau_wanted = 0;
    if (tau_wanted > 32'sh1FFFF) tau_wanted = 32'sh1FFFF;
  endtask

  // After the clock edge
  task automatic limit_after(input int cycle);
    if (!rst_n) return;
    if (lol_event) lol_seen++;
    if ({1'b0, dut.u_timing_loop.tau} !== tau_wanted[TAU_W:0]) begin
      loop_errors++;
      if (loop_errors <= 10) begin
        $display("cycle %0d: phase 0x%05h after 0x%05h, loop gives 0x%05h", cycle,
                 dut.u_timing_loop.tau, tau_before, tau_wanted[TAU_W-1:0]);
      end
    end
  endtask

  task automatic limit_report();
    int fastest;
    fastest = 1000;
    for (int latency = 0; latency < 16; latency++) begin
      if (latency_counts[latency] > 0 && latency < fastest) fastest = latency;
    end
    $display("latency at the integrator's limit: %0d symbols, %0d at 10 cycles, %0d at 11, worst %0d",
             limit_symbols, latency_counts[10], latency_counts[11], latency_worst);
    if (loop_errors != 0) begin
      $error("%0d cycles in which the phase did not follow the loop", loop_errors);
      mismatches++;
    end
    if (limit_symbols < LIMIT_MIN_SYMBOLS) begin
      $error("only %0d symbols with the integrator at its limit", limit_symbols);
      mismatches++;
    end
    if (latency_worst > LIMIT_CYCLES || fastest != 10) begin
      $error("loop latency %0d to %0d cycles, limit %0d", fastest, latency_worst, LIMIT_CYCLES);
      mismatches++;
    end
    if (lol_seen != 0) begin
      $error("loss of lock raised %0d times inside the operating conditions", lol_seen);
      mismatches++;
    end
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("test=%s", test)) begin
      test = "lock";
    end
    // No real word is all ones, because q = -1 always decides 0
    for (int index = 0; index < MAX_CYCLES; index++) begin
      vectors[index] = '1;
    end
    $readmemh($sformatf("tests/cases/frontend/%s.hex", test), vectors);
    if (test == "load" || test == "latency_limit") begin
      $readmemh($sformatf("tests/cases/frontend/%s.loads.hex", test), loads);
    end
    cycles = 0;
    while (cycles < MAX_CYCLES && vectors[cycles] != '1) begin
      cycles++;
    end
    if (cycles == 0) begin
      $fatal(1, "no vectors for test %s", test);
    end

    coef_load  = '0;
    gain_load  = '0;
    integ_load = '0;
    load_index = 0;
    mismatches = 0;
    drive(vectors[0]);

    for (int probe = 0; probe < PROBES; probe++) begin
      inject_cycle[probe] = -1;
      counts[probe]       = -1;
    end
    limit_reset();
    limit_symbols = 0;
    latency_worst = 0;
    loop_errors   = 0;
    lol_seen      = 0;
    foreach (latency_counts[latency]) latency_counts[latency] = 0;

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      drive(vectors[cycle]);
      if (test == "latency") begin
        inject(cycle);
      end
      if (test == "latency_limit") begin
        #1 limit_before(cycle);
      end
      @(posedge clk);
      #0.1;
      check(cycle, vectors[cycle]);
      if (test == "latency") begin
        observe(cycle);
      end
      if (test == "latency_limit") begin
        limit_after(cycle);
      end
    end

    if (test == "latency_limit") begin
      limit_report();
    end

    if (test == "latency") begin
      $display("phase step to the loop's phase correction: %0d %0d %0d cycles",
               counts[0], counts[1], counts[2]);
      $display("sample at the input to its first phase correction: %0d %0d %0d cycles",
               counts[3], counts[4], counts[5]);
      if (smallest(0, TRIALS - 1) != 7 || smallest(TRIALS, PROBES - 1) != 8) begin
        $error("loop latency differs from the specification");
        mismatches++;
      end
    end

    $display("%s: %0d cycles, %0d loads, %0d mismatches", test, cycles, load_index, mismatches);
    if (mismatches != 0) begin
      $fatal(1, "FRONTEND FAIL %s", test);
    end
    $display("FRONTEND PASS %s", test);
    $finish;
  end

endmodule
