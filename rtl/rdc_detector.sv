// Noise-predictive 16-state Viterbi detector of one track.
module rdc_detector
  import rdc_pkg::*;
  import rdc_detector_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    enable,
  input  logic                    sym_valid,
  input  logic [Q_W-1:0]          sym_q,
  input  logic [Q_W-1:0]          sym_e,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              sym_d,        // the predictor adapts from sym_e alone
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [SHIFT_W-1:0]      pred_shift,
  input  logic                    adapt_freeze,
  output logic [2*PRED_ACC_W-1:0] pred_state,   // p1 at 13:0, p2 at 27:14
  input  logic                    state_load,
  input  logic [2*PRED_ACC_W-1:0] pred_load,
  output logic                    dec_bit,
  output logic                    dec_valid
);

  // CLOCK GATES
  // Both gates stay open during reset so that the synchronous reset reaches
  // every flop behind them.
  logic symbol;
  logic clk_symbol;
  logic clk_tap;

  assign symbol = sym_valid && enable;

  rdc_clock_gate u_symbol_gate (
    .clk         (clk),
    .enable      (symbol || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_symbol)
  );

  rdc_clock_gate u_tap_gate (
    .clk         (clk),
    .enable      ((symbol && !adapt_freeze) || state_load || !rst_n),
    .test_enable (scan_en),
    .gclk        (clk_tap)
  );

  // PREDICTOR
  logic signed [TAP_W-1:0] p1;
  logic signed [TAP_W-1:0] p2;

  rdc_predictor u_predictor (
    .clk_symbol (clk_symbol),
    .clk_tap    (clk_tap),
    .rst_n      (rst_n),
    .sym_e      (sym_e),
    .pred_shift (pred_shift),
    .state_load (state_load),
    .pred_load  (pred_load),
    .pred_state (pred_state),
    .p1         (p1),
    .p2         (p2)
  );

  // BRANCH METRICS
  logic [METRICS*BM_W-1:0] bm;

  rdc_branch_metric u_branch_metric (
    .clk   (clk_symbol),
    .rst_n (rst_n),
    .sym_q (sym_q),
    .p1    (p1),
    .p2    (p2),
    .bm    (bm)
  );

  // ADD-COMPARE-SELECT AND SURVIVORS
  logic [STATES-1:0]           decision;
  logic [STATES-1:0][PM_W-1:0] pm;
  logic                        oldest;

  rdc_acs u_acs (
    .clk      (clk_symbol),
    .rst_n    (rst_n),
    .bm       (bm),
    .decision (decision),
    .pm       (pm)
  );

  rdc_survivor u_survivor (
    .clk      (clk_symbol),
    .decision (decision),
    .pm       (pm),
    .oldest   (oldest)
  );

  // OUTPUT
  // dec_bit stays 0 until the first bit that entered the survivors after
  // reset reaches the readout.
  logic [FILL_W-1:0] fill;
  logic              filled;

  assign filled = (fill == FILL_W'(LATENCY));

  always_ff @(posedge clk_symbol) begin
    if (!rst_n) begin
      fill    <= '0;
      dec_bit <= 1'b0;
    end else begin
      fill    <= filled ? fill : fill + 1'b1;
      dec_bit <= filled && oldest;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= symbol && filled;
    end
  end

endmodule
