// Radix-2 add-compare-select of the 16 trellis states with modulo path metrics.
module rdc_acs
  import rdc_detector_pkg::*;
(
  input  logic                        clk,        // symbol clock
  input  logic                        rst_n,
  input  logic [METRICS*BM_W-1:0]     bm,
  output logic [STATES-1:0]           decision,   // x_(k-4) of each state's survivor, this symbol
  output logic [STATES-1:0][PM_W-1:0] pm
);

  logic [STATES-1:0][PM_W-1:0] pm_next;

  // The metrics wrap modulo 2^12 and are compared by the sign of their
  // difference, which is exact while the spread stays under 2^11.
  for (genvar j = 0; j < STATES; j++) begin : g_state
    localparam int SOURCE0 = predecessor(j, 0);
    localparam int SOURCE1 = predecessor(j, 1);
    localparam int METRIC0 = metric_index(j, 0);
    localparam int METRIC1 = metric_index(j, 1);

    logic [PM_W-1:0] candidate0;
    logic [PM_W-1:0] candidate1;
    logic [PM_W-1:0] difference;

    assign candidate0 = pm[SOURCE0] + PM_W'(bm[BM_W*METRIC0 +: BM_W]);
    assign candidate1 = pm[SOURCE1] + PM_W'(bm[BM_W*METRIC1 +: BM_W]);
    assign difference = candidate1 - candidate0;
    assign decision[j] = difference[PM_W-1];
    assign pm_next[j] = decision[j] ? candidate1 : candidate0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pm <= '0;
    end else begin
      pm <= pm_next;
    end
  end

endmodule
