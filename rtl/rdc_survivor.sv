// Register-exchange survivor memory of the 16 trellis states, read at the state with the smallest path metric.
module rdc_survivor
  import rdc_pkg::*;
  import rdc_detector_pkg::*;
(
  input  logic                        clk,        // symbol clock
  input  logic [STATES-1:0]           decision,
  input  logic [STATES-1:0][PM_W-1:0] pm,         // path metrics of the same edge as the survivors
  output logic                        oldest      // oldest bit of the best state's survivor
);

  localparam int GROUPS = 4;

  // Not reset, because no bit stored before reset reaches the output while
  // dec_valid is 1. The same holds for the readout registers below.
  logic [STATES-1:0][SURVIVOR_DEPTH-1:0] survivor;
  logic [STATES-1:0][SURVIVOR_DEPTH-2:0] kept;

  // EXCHANGE
  for (genvar j = 0; j < STATES; j++) begin : g_state
    localparam int SOURCE0 = predecessor(j, 0);
    localparam int SOURCE1 = predecessor(j, 1);

    assign kept[j] = decision[j] ? survivor[SOURCE1][SURVIVOR_DEPTH-2:0] : survivor[SOURCE0][SURVIVOR_DEPTH-2:0];
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < STATES; j++) begin
      survivor[j] <= {kept[j], decision[j]};
    end
  end

  // BEST STATE
  // The metrics are compared by the sign of their modulo difference, which
  // is exact because all 16 lie within 1,008 of each other. A tie keeps the
  // lower state.
  function automatic logic below(input logic [PM_W-1:0] metric, input logic [PM_W-1:0] reference);
    logic [PM_W-1:0] difference;
    difference = metric - reference;
    return difference[PM_W-1];
  endfunction

  logic [GROUPS-1:0][PM_W-1:0] group_metric;
  logic [GROUPS-1:0][1:0]      group_index;
  logic [GROUPS-1:0][PM_W-1:0] group_metric_next;
  logic [GROUPS-1:0][1:0]      group_index_next;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic            odd_first;
    logic            odd_second;
    logic [PM_W-1:0] first;
    logic [PM_W-1:0] second;
    logic            take_second;

    assign odd_first   = below(pm[4*g+1], pm[4*g]);
    assign odd_second  = below(pm[4*g+3], pm[4*g+2]);
    assign first       = odd_first ? pm[4*g+1] : pm[4*g];
    assign second      = odd_second ? pm[4*g+3] : pm[4*g+2];
    assign take_second = below(second, first);

    assign group_metric_next[g] = take_second ? second : first;
    assign group_index_next[g]  = take_second ? {1'b1, odd_second} : {1'b0, odd_first};
  end

  logic            upper_first;
  logic            upper_second;
  logic [PM_W-1:0] first_metric;
  logic [PM_W-1:0] second_metric;
  logic [3:0]      first_state;
  logic [3:0]      second_state;
  logic [3:0]      best_next;
  logic [3:0]      best;

  assign upper_first   = below(group_metric[1], group_metric[0]);
  assign upper_second  = below(group_metric[3], group_metric[2]);
  assign first_metric  = upper_first ? group_metric[1] : group_metric[0];
  assign second_metric = upper_second ? group_metric[3] : group_metric[2];
  assign first_state   = upper_first ? {2'd1, group_index[1]} : {2'd0, group_index[0]};
  assign second_state  = upper_second ? {2'd3, group_index[3]} : {2'd2, group_index[2]};
  assign best_next     = below(second_metric, first_metric) ? second_state : first_state;

  // READOUT
  // The oldest bits of all states wait two symbols beside the search, so
  // that the best state of an edge selects from that edge's survivors.
  logic [STATES-1:0] column;
  logic [STATES-1:0] column_next;
  logic [STATES-1:0] column_late;

  for (genvar j = 0; j < STATES; j++) begin : g_column
    assign column_next[j] = survivor[j][SURVIVOR_DEPTH-1];
  end

  always_ff @(posedge clk) begin
    group_metric <= group_metric_next;
    group_index  <= group_index_next;
    best         <= best_next;
    column       <= column_next;
    column_late  <= column;
  end

  assign oldest = column_late[best];

endmodule
