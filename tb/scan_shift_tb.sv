// Shifts a marker and a random pattern through every scan chain of a layout netlist.
`timescale 1ns / 1ps

module scan_shift_tb;
  import rdc_pkg::*;

  parameter string LEVEL = "rdc_pair";   // rdc_pair or annecy_rdc

  localparam int    CHAINS     = (LEVEL == "rdc_pair") ? CHAINS_PER_PAIR : SCAN_CHAINS;
  localparam int    MAX_LENGTH = 4000;
  localparam int    PATTERN    = 3000;
  localparam int    CYCLES     = 3 * MAX_LENGTH + PATTERN;
  localparam real   PERIOD     = 20.0;

  // CLOCKS
  // Shift waveform of the constraints: group g rises at 4g ns and falls 1 ns
  // later. The partition alone takes group 1's waveform.
  logic [SHIFT_GROUPS-1:0] scan_clk = '0;

  for (genvar group = 0; group < SHIFT_GROUPS; group++) begin : g_clock
    initial begin
      #(4.0 * group);
      forever begin
        scan_clk[group] = 1'b1;
        #1.0;
        scan_clk[group] = 1'b0;
        #(PERIOD - 1.0);
      end
    end
  end

  // DEVICE UNDER TEST
  logic              scan_en   = 1'b1;
  logic              test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in   = '0;
  logic [CHAINS-1:0] scan_out;

  // FUNCTIONAL INPUTS
  // In shift every flop takes its scan input, so the functional inputs change
  // at random in every cycle and must leave the chains' contents alone.
  logic [255:0] noise = '0;

  if (LEVEL == "rdc_pair") begin : g_pair
    rdc_pair dut (
      .clk            (scan_clk[1]),
      .rst_n          (1'b1),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in),
      .scan_out       (scan_out),
      .adc_data       (noise[11:0]),
      .adc_valid      (noise[13:12]),
      .dec_bit        (),
      .dec_valid      (),
      .cfg_enable     (noise[15:14]),
      .cfg_freeze     (noise[17:16]),
      .cfg_setting    (noise[29:18]),
      .cfg_select     (noise[31:30]),
      .cfg_clear      (noise[33:32]),
      .cfg_ratio      (noise[50:34]),
      .cfg_kp_shift   (noise[54:51]),
      .cfg_ki_shift   (noise[58:55]),
      .cfg_fir_shift  (noise[62:59]),
      .cfg_gain_shift (noise[66:63]),
      .cfg_pred_shift (noise[70:67]),
      .sts_lol        (),
      .sts_load_error (),
      .sts_live_valid (),
      .sts_busy       (),
      .sts_active     (),
      .mem_req        (noise[71]),
      .mem_we         (noise[72]),
      .mem_addr       (noise[82:73]),
      .mem_wdata      (noise[146:83]),
      .mem_ack        (),
      .mem_err        (),
      .mem_rdata      (),
      .bist_en        (noise[147]),
      .bist_men       (noise[148]),
      .bist_wen       (noise[149]),
      .bist_ren       (noise[150]),
      .bist_addr      (noise[158:151]),
      .bist_pattern   (noise[165:159]),
      .bist_clear     (noise[166]),
      .bist_sig_sel   (noise[168:167]),
      .bist_fail      (),
      .bist_sig       ()
    );
  end else begin : g_top
    annecy_rdc dut (
      .adc_data      (noise[47:0]),
      .adc_valid     (noise[55:48]),
      .m_axis_tdata  (),
      .m_axis_tvalid (),
      .m_axis_tready (noise[56]),
      .reg_req       (noise[57]),
      .reg_we        (noise[58]),
      .reg_addr      (noise[70:59]),
      .reg_wdata     (noise[102:71]),
      .reg_ack       (),
      .reg_rdata     (),
      .clk_sample    (1'b0),
      .clk_reg       (1'b0),
      .sample_rst_n  (1'b1),
      .reg_rst_n     (1'b1),
      .test_mode     (test_mode),
      .scan_en       (scan_en),
      .scan_clk      (scan_clk),
      .scan_in       (scan_in),
      .scan_out      (scan_out)
    );
  end

  // STIMULUS
  // Zeros to flush the chains, one marker bit, zeros until every marker is
  // out, then random bits and zeros again.
  logic [CHAINS-1:0] driven [CYCLES];
  logic [CHAINS-1:0] seen   [CYCLES];
  int                lengths [CHAINS];
  int                expected_flops;
  int                seed;
  int                errors;

  function automatic logic [CHAINS-1:0] stimulus(input int cycle);
    logic [CHAINS-1:0] bits;
    bits = '0;
    if (cycle == MAX_LENGTH) begin
      bits = '1;
    end else if (cycle > 2 * MAX_LENGTH && cycle <= 2 * MAX_LENGTH + PATTERN) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = 1'($urandom);
      end
    end
    return bits;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("flops=%d", expected_flops)) begin
      expected_flops = 0;
    end
    void'($urandom(seed));
    errors = 0;

    // Inputs change and outputs are read 2 ns before group 0 rises, after
    // every group's edge of the period.
    #(PERIOD - 2.0);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle]   = scan_out;
      driven[cycle] = stimulus(cycle);
      scan_in       = driven[cycle];
      for (int word = 0; word < 8; word++) begin
        noise[32 * word +: 32] = $urandom;
      end
      #(PERIOD);
    end

    // LENGTHS
    // A bit driven in cycle c is read at the output in cycle c + length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      lengths[chain] = -1;
      for (int cycle = MAX_LENGTH + 1; cycle < 2 * MAX_LENGTH; cycle++) begin
        if (lengths[chain] < 0 && seen[cycle][chain] !== 1'b0) begin
          lengths[chain] = cycle - MAX_LENGTH;
        end
      end
    end

    // PATTERN
    // From one chain length after the start, every bit read must be the bit
    // driven that many cycles before.
    for (int chain = 0; chain < CHAINS; chain++) begin
      int mismatches;
      int unknown;
      mismatches = 0;
      unknown    = 0;
      if (lengths[chain] > 0) begin
        for (int cycle = lengths[chain]; cycle < CYCLES; cycle++) begin
          if ($isunknown(seen[cycle][chain])) begin
            unknown++;
          end else if (seen[cycle][chain] !== driven[cycle - lengths[chain]][chain]) begin
            mismatches++;
          end
        end
      end
      $display("chain %2d: %0d flops, %0d bits wrong, %0d unknown", chain, lengths[chain], mismatches, unknown);
      if (lengths[chain] <= 0) begin
        $error("chain %0d: marker not seen within %0d cycles", chain, MAX_LENGTH);
        errors++;
      end
      if (mismatches != 0 || unknown != 0) begin
        $error("chain %0d: pattern not intact", chain);
        errors++;
      end
    end

    begin
      int shortest;
      int longest;
      int total;
      shortest = MAX_LENGTH;
      longest  = 0;
      total    = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (lengths[chain] > 0) begin
          total += lengths[chain];
          shortest = (lengths[chain] < shortest) ? lengths[chain] : shortest;
          longest  = (lengths[chain] > longest) ? lengths[chain] : longest;
        end
      end
      $display("FIGURE scan_chains %0d", CHAINS);
      $display("FIGURE scan_chain_min_flops %0d", shortest);
      $display("FIGURE scan_chain_max_flops %0d", longest);
      $display("FIGURE scan_chain_total_flops %0d", total);
      // Every scan flop of the netlist sits on exactly one chain
      if (expected_flops > 0 && total != expected_flops) begin
        $error("chains hold %0d flops, the netlist %0d", total, expected_flops);
        errors++;
      end
      // Requirement: lengths within 10% of each other
      if (longest * 10 > shortest * 11) begin
        $error("chain lengths %0d to %0d differ by more than 10%%", shortest, longest);
        errors++;
      end
    end

    if (errors == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL");
    end
    $finish;
  end

endmodule
