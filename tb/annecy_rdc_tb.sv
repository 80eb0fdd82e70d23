`timescale 1ns/1ps

module annecy_rdc_tb;

  // BENCH SIZES
  localparam int TRACKS       = 8;
  localparam int CHAINS       = 20;
  localparam int MAX_ROWS     = 65536;
  localparam int BIT_WORDS    = 2048;      // 32-bit words of decisions per track
  localparam int MAX_MARKS    = 64;        // mark positions per track
  localparam int INFO_WORDS   = 64;
  localparam int MARK_WINDOW  = 48;        // rows of doubt about when a search starts
  localparam int RESET_CYCLES = 16;        // minimum reset length in cycles of its clock
  localparam real REG_PERIOD_NS = 13.333;

  // REGISTER MAP
  localparam logic [11:0] ID            = 12'h000;
  localparam logic [11:0] ERROR         = 12'h001;
  localparam logic [11:0] DOMAIN        = 12'h002;
  localparam logic [11:0] TRACK_ENABLE  = 12'h010;
  localparam logic [11:0] FREEZE        = 12'h011;
  localparam logic [11:0] RATIO         = 12'h012;
  localparam logic [11:0] LOOP_SHIFT    = 12'h013;
  localparam logic [11:0] ADAPT_SHIFT   = 12'h014;
  localparam logic [11:0] SYNC_MARK     = 12'h015;
  localparam logic [11:0] DESKEW_CTRL   = 12'h016;
  localparam logic [11:0] SETTING       = 12'h020;
  localparam logic [11:0] TRACK_STATUS  = 12'h030;
  localparam logic [11:0] TRACK_CLEAR   = 12'h038;
  localparam logic [11:0] DESKEW_STATUS = 12'h040;
  localparam logic [11:0] DESKEW_CLEAR  = 12'h041;
  localparam logic [11:0] MEM_ADDR      = 12'h050;
  localparam logic [11:0] MEM_WDATA_LO  = 12'h051;
  localparam logic [11:0] MEM_WDATA_HI  = 12'h052;
  localparam logic [11:0] MEM_CMD       = 12'h053;
  localparam logic [11:0] MEM_STATUS    = 12'h054;
  localparam logic [11:0] MEM_RDATA_LO  = 12'h055;
  localparam logic [11:0] MEM_RDATA_HI  = 12'h056;
  localparam logic [11:0] BIST_CTRL     = 12'h060;
  localparam logic [11:0] BIST_STATUS   = 12'h061;
  localparam logic [11:0] BIST_FAIL     = 12'h062;
  localparam logic [11:0] BIST_SIGNATURE = 12'h070;

  localparam logic [31:0] ID_VALUE = 32'h5244_4331;

  // TRACK_STATUS fields
  localparam int ST_LIVE_VALID = 8;
  localparam int ST_BUSY       = 9;
  localparam int ST_LOL        = 10;
  localparam int ST_LOAD_ERROR = 11;
  localparam int ST_MARK       = 12;

  // MEM_STATUS errors
  localparam int MEM_OK       = 0;
  localparam int MEM_ACTIVE   = 1;
  localparam int MEM_BIST     = 2;
  localparam int MEM_IN_RESET = 3;

  // INFO FILE WORDS
  localparam int INFO_ROWS        = 0;
  localparam int INFO_RATIO       = 1;
  localparam int INFO_LOOP_SHIFT  = 2;
  localparam int INFO_ADAPT_SHIFT = 3;
  localparam int INFO_SYNC_MARK   = 4;
  localparam int INFO_ENABLE      = 5;
  localparam int INFO_FREEZE      = 6;
  localparam int INFO_LOL         = 7;   // tracks whose model raised loss of lock
  localparam int INFO_DECISIONS   = 8;   // 8 words, decisions per track
  localparam int INFO_MARKS       = 16;  // 8 words, marks per track
  localparam int INFO_SKEW        = 24;  // 8 words, leading bits per track
  localparam int INFO_LIVE        = 32;  // reset-default live values, five words as low and high halves
  localparam int INFO_STALL_ROW   = 48;  // deskew: hold row at which the leading track fills its room exactly
  localparam int INFO_OVER_ROW    = 49;  // deskew: hold row at which it has one decision more
  localparam int INFO_JUMP        = 50;  // jump: 8 words, first position of the recovery window << 16, first after it

  // DUT PORTS
  logic        clk_sample;
  logic        clk_reg;
  logic        sample_rst_n;
  logic        reg_rst_n;
  logic [47:0] adc_data;
  logic [7:0]  adc_valid;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready;
  logic        reg_req;
  logic        reg_we;
  logic [11:0] reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        test_mode;
  logic        scan_en;
  logic [4:0]  scan_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  annecy_rdc dut (
    .clk_sample    (clk_sample),
    .clk_reg       (clk_reg),
    .sample_rst_n  (sample_rst_n),
    .reg_rst_n     (reg_rst_n),
    .adc_data      (adc_data),
    .adc_valid     (adc_valid),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_clk      (scan_clk),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SELECTION
  string test_name;
  int    seed;
  real   period_ns;
  int    errors;
  int    checks;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 6.666;
    errors = 0;
    checks = 0;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 40) $display("ERROR %0.1f ns: %s", $realtime, text);
    if (errors == 40) $display("further errors are counted, not printed");
  endtask

  task automatic expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    checks++;
    if (seen !== wanted) fail($sformatf("%s: expected 0x%0h, seen 0x%0h", what, wanted, seen));
  endtask

  // CLOCKS
  // The register clock starts at a phase that the seed sets, so that runs
  // with different seeds meet the crossings at different points.
  real reg_period_ns;
  real reg_phase_ns;

  initial begin
    clk_sample = 1'b0;
    clk_reg    = 1'b0;
    #0.001;
    reg_period_ns = REG_PERIOD_NS;
    reg_phase_ns  = (seed % 97) * REG_PERIOD_NS / 97.0;
    fork
      forever #(period_ns / 2.0) clk_sample = ~clk_sample;
      begin
        #(reg_phase_ns);
        forever #(reg_period_ns / 2.0) clk_reg = ~clk_reg;
      end
    join_none
  end

  // Cycle counts of both clocks
  longint sample_cycle;
  longint reg_cycle;

  initial sample_cycle = 0;
  initial reg_cycle = 0;

  always @(posedge clk_sample) sample_cycle <= sample_cycle + 1;
  always @(posedge clk_reg) reg_cycle <= reg_cycle + 1;

  // The bench drives inputs DRIVE_NS after a rising edge and reads outputs
  // CHECK_NS after it, so that neither races with the design's flops.
  localparam real DRIVE_NS = 0.1;
  localparam real CHECK_NS = 0.2;

  task automatic sample_step();
    @(posedge clk_sample);
    #(DRIVE_NS);
  endtask

  task automatic reg_step();
    @(posedge clk_reg);
    #(DRIVE_NS);
  endtask

  task automatic sample_cycles(input int count);
    repeat (count) sample_step();
  endtask

  task automatic reg_cycles(input int count);
    repeat (count) reg_step();
  endtask

  // WATCHDOG
  real watchdog_us;

  initial begin
    #0.002;
    case (test_name)
      "settings": watchdog_us = 4000.0;
      "bist":     watchdog_us = 4000.0;
      default:    watchdog_us = 1500.0;
    endcase
    #(watchdog_us * 1000.0);
    $display("ERROR watchdog: run %s still going after %0.0f us", test_name, watchdog_us);
    $display("BENCH FAIL");
    $finish;
  end

  // BENCH DATA
  logic [63:0] adc_rows [MAX_ROWS];
  logic [31:0] info [INFO_WORDS];
  logic [31:0] bits [TRACKS * BIT_WORDS];
  logic [63:0] marks [TRACKS * MAX_MARKS];   // {row of the last mark bit, position of the first bit after it}
  logic [31:0] reset_values [128];            // address and reset value pairs, ended by all ones
  logic [15:0] signatures [24];
  string       data_case;

  task automatic load_case(input string name);
    string prefix;
    prefix = {"tests/cases/bench/", name};
    data_case = name;
    foreach (info[i]) info[i] = '0;
    $readmemh({prefix, ".info.hex"}, info);
    $readmemh({prefix, ".adc.hex"}, adc_rows, 0, int'(info[INFO_ROWS]) - 1);
    $readmemh({prefix, ".bits.hex"}, bits);
    $readmemh({prefix, ".marks.hex"}, marks);
    $display("case %s: %0d rows, ratio 0x%0h", name, info[INFO_ROWS], info[INFO_RATIO]);
  endtask

  function automatic int decisions_of(input int track);
    return int'(info[INFO_DECISIONS + track]);
  endfunction

  function automatic logic decision_bit(input int track, input int position);
    logic [31:0] word;
    word = bits[track * BIT_WORDS + position / 32];
    return word[31 - position % 32];
  endfunction

  function automatic logic [7:0] decision_byte(input int track, input int position);
    logic [7:0] value;
    for (int i = 0; i < 8; i++) value[7 - i] = decision_bit(track, position + i);
    return value;
  endfunction

  // REGISTER PORT DRIVER
  // One transfer at a time. Inputs change just after the rising edge and
  // reg_ack is sampled on the rising edge, as the controller does.
  int reg_timeout_cycles = 2000;
  int transfer_cycles;     // edges from the first that samples reg_req to the one that samples reg_ack

  initial begin
    reg_req   = 1'b0;
    reg_we    = 1'b0;
    reg_addr  = '0;
    reg_wdata = '0;
  end

  task automatic reg_transfer(input logic we, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, input bit first_edge = 0);
    int waited;
    if (!first_edge) reg_step();
    reg_req   = 1'b1;
    reg_we    = we;
    reg_addr  = addr;
    reg_wdata = wdata;
    waited = 0;
    do begin
      reg_step();
      waited++;
    end while (!reg_ack && waited < reg_timeout_cycles);
    rdata = reg_rdata;
    transfer_cycles = waited;
    if (waited >= reg_timeout_cycles) fail($sformatf("no reg_ack for %s of 0x%03h", we ? "write" : "read", addr));

    // the transfer completes at the next edge, and the request may drop after it
    reg_step();
    reg_req = 1'b0;
    reg_we  = 1'b0;
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] ignored;
    reg_transfer(1'b1, addr, value, ignored);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    reg_transfer(1'b0, addr, '0, value);
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] wanted, input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(addr, value);
    expect_equal($sformatf("register 0x%03h", addr), value & mask, wanted & mask);
  endtask

  // Register port rules: an acknowledge only under a request, and none
  // while the register domain is in reset
  int reg_reset_age = 0;

  always @(posedge clk_reg) begin
    #(CHECK_NS);
    reg_reset_age = reg_rst_n ? 0 : reg_reset_age + 1;
    if (reg_rst_n && reg_ack && !reg_req) fail("reg_ack without reg_req");
    if (reg_reset_age > 4 && reg_ack) fail("reg_ack during the register reset");
  end

  // MEMORY ACCESS THROUGH REGISTERS
  // Word address: [7:0] word, [8] predictor memory, [11:9] track
  function automatic logic [31:0] mem_address(input int track, input bit predictor, input int word);
    return {20'd0, 3'(track), predictor, 8'(word)};
  endfunction

  task automatic mem_wait(output int error);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(MEM_STATUS, status);
      polls++;
    end while (status[0] && polls < 500);
    if (status[0]) fail("memory access still busy after 500 polls");
    if (!status[1]) fail("memory access not done");
    error = int'(status[3:2]);
  endtask

  task automatic mem_write(input int track, input bit predictor, input int word, input logic [63:0] data,
                           output int error);
    reg_write(MEM_ADDR, mem_address(track, predictor, word));
    reg_write(MEM_WDATA_LO, data[31:0]);
    reg_write(MEM_WDATA_HI, data[63:32]);
    reg_write(MEM_CMD, 32'h2);
    mem_wait(error);
  endtask

  task automatic mem_read(input int track, input bit predictor, input int word, output logic [63:0] data,
                          output int error);
    logic [31:0] low;
    logic [31:0] high;
    reg_write(MEM_ADDR, mem_address(track, predictor, word));
    reg_write(MEM_CMD, 32'h1);
    mem_wait(error);
    reg_read(MEM_RDATA_LO, low);
    reg_read(MEM_RDATA_HI, high);
    data = {high, low};
  endtask

  task automatic mem_write_ok(input int track, input bit predictor, input int word, input logic [63:0] data);
    int error;
    mem_write(track, predictor, word, data, error);
    expect_equal($sformatf("write error, track %0d memory %0d word %0d", track, predictor, word), error, MEM_OK);
  endtask

  task automatic mem_check(input int track, input bit predictor, input int word, input logic [63:0] wanted);
    logic [63:0] data;
    int error;
    mem_read(track, predictor, word, data, error);
    expect_equal($sformatf("read error, track %0d memory %0d word %0d", track, predictor, word), error, MEM_OK);
    expect_equal($sformatf("track %0d memory %0d word %0d", track, predictor, word), data, wanted);
  endtask

  // SETTINGS
  // A setting is four coefficient words (4s to 4s+3) and one predictor word (s).
  typedef logic [63:0] setting_t [5];   // [0..3] coefficient words, [4] predictor word

  task automatic setting_write(input int track, input int number, input setting_t words);
    for (int w = 0; w < 4; w++) mem_write_ok(track, 1'b0, 4 * number + w, words[w]);
    mem_write_ok(track, 1'b1, number, words[4]);
  endtask

  task automatic setting_read(input int track, input int number, output setting_t words, output int error);
    int worst;
    worst = MEM_OK;
    for (int w = 0; w < 5; w++) begin
      mem_read(track, w == 4, w == 4 ? number : 4 * number + w, words[w], error);
      if (error != MEM_OK) worst = error;
    end
    error = worst;
  endtask

  task automatic setting_check(input int track, input int number, input setting_t wanted);
    setting_t seen;
    int error;
    setting_read(track, number, seen, error);
    expect_equal($sformatf("read error, track %0d setting %0d", track, number), error, MEM_OK);
    for (int w = 0; w < 5; w++)
      expect_equal($sformatf("track %0d setting %0d word %0d", track, number, w), seen[w], wanted[w]);
  endtask

  // A status read after a SETTING write shows that change busy or over
  task automatic setting_wait(input int track, input int number);
    logic [31:0] status;
    int polls;
    polls = 0;
    do begin
      reg_read(TRACK_STATUS + 12'(track), status);
      polls++;
    end while (status[ST_BUSY] && polls < 200);
    if (status[ST_BUSY]) fail($sformatf("track %0d setting change to %0d did not end", track, number));
    expect_equal($sformatf("track %0d active setting after a change", track), status[5:0], 64'(number));
  endtask

  task automatic setting_change(input int track, input int number);
    reg_write(SETTING + 12'(track), 32'(number));
    setting_wait(track, number);
  endtask

  // Live values in the stored format
  function automatic setting_t live_defaults();
    setting_t words;
    for (int w = 0; w < 4; w++) words[w] = {info[INFO_LIVE + 2 * w + 1], info[INFO_LIVE + 2 * w]};
    words[4] = {info[INFO_LIVE + 9], info[INFO_LIVE + 8]};
    return words;
  endfunction

  // A setting close to the reset-default live values, with small changes
  // on the adapted taps, so that a track that loads it still detects.
  function automatic setting_t setting_pattern(input int track, input int number);
    setting_t words;
    logic [19:0] tap;
    words = live_defaults();
    for (int w = 0; w < 4; w++) begin
      for (int part = 0; part < 3; part++) begin
        int index;
        index = 3 * w + part;
        if (index < 10 && index != 1 && index != 2) begin
          tap = 20'(((track * 64 + number) * 37 + index * 11) % 256 - 128) <<< 4;
          words[w][20 * part +: 20] = words[w][20 * part +: 20] + tap;
        end
      end
    end
    words[4][27:0] = 28'((track * 64 + number) * 1103 + 17);       // both predictor taps
    words[4][47:28] = 20'(number * 97 + track * 5);                 // loop integrator
    words[4][63:48] = words[4][63:48] + 16'(number * 3);            // gain
    return words;
  endfunction

  // RESETS
  initial begin
    sample_rst_n = 1'b0;
    reg_rst_n    = 1'b0;
    test_mode    = 1'b0;
    scan_en      = 1'b0;
    scan_clk     = '0;
    scan_in      = '0;
  end

  bit sample_reset_window;   // AXI rules are not checked while the stream may be in reset
  longint sample_rise_reg_cycle;

  task automatic sample_reset(input int cycles = RESET_CYCLES);
    sample_step();
    sample_reset_window = 1'b1;
    sample_rst_n = 1'b0;
    sample_cycles(cycles);
    sample_rst_n = 1'b1;
    sample_rise_reg_cycle = reg_cycle;
    fork
      begin
        sample_cycles(4);
        sample_reset_window = 1'b0;
      end
    join_none
  endtask

  task automatic reg_reset(input int cycles = RESET_CYCLES);
    reg_step();
    reg_rst_n = 1'b0;
    reg_cycles(cycles);
    reg_rst_n = 1'b1;
  endtask

  task automatic both_resets();
    sample_reset_window = 1'b1;
    fork
      reg_reset();
      sample_reset();
    join
  endtask

  // Waits until the register side sees the sample domain out of reset
  task automatic wait_sample_domain();
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      reg_read(DOMAIN, value);
      polls++;
    end while (value[0] && polls < 100);
    if (value[0]) fail("sample domain still in reset");
  endtask

  // ADC STIMULUS
  // Rows of the case file are applied one a cycle while adc_run is set. A
  // row with bit 63 set is a hold: valid stays low there, as with the tape
  // stopped, until the run sets hold_release and at least HOLD_CYCLES have
  // passed. The model took each hold as HOLD_CYCLES idle cycles, and any
  // longer stop gives the same decisions.
  localparam int HOLD_CYCLES = 16;

  bit adc_run;
  bit adc_holding;
  bit hold_release;
  int hold_count;
  int adc_row;
  int adc_samples;         // samples applied, over all tracks
  longint adc_first_cycle;
  longint adc_last_cycle;

  initial begin
    adc_run = 1'b0;
    adc_holding = 1'b0;
    hold_release = 1'b0;
    adc_row = 0;
    adc_samples = 0;
    adc_data = '0;
    adc_valid = '0;
  end

  always @(posedge clk_sample) begin
    #(DRIVE_NS);
    adc_data  = {$urandom, $urandom};   // data without valid must be ignored
    adc_valid = '0;
    if (adc_run && adc_row < int'(info[INFO_ROWS])) begin
      if (adc_rows[adc_row][63]) begin
        if (!adc_holding) begin
          adc_holding = 1'b1;
          hold_count = 1;
        end else begin
          hold_count++;
          if (hold_release && hold_count >= HOLD_CYCLES) begin
            adc_holding = 1'b0;
            hold_release = 1'b0;
            adc_row++;
          end
        end
      end else begin
        adc_data  = adc_rows[adc_row][47:0];
        adc_valid = adc_rows[adc_row][55:48];
        adc_samples += $countones(adc_rows[adc_row][55:48]);
        if (adc_row == 0) adc_first_cycle = sample_cycle;
        adc_last_cycle = sample_cycle;
        adc_row++;
      end
    end
  end

  task automatic adc_start();
    sample_step();
    adc_row = 0;
    adc_samples = 0;
    adc_holding = 1'b0;
    hold_release = 1'b0;
    adc_run = 1'b1;
    sample_step();
  endtask

  task automatic adc_stop();
    sample_step();
    adc_run = 1'b0;
    sample_step();
  endtask

  // Passes any hold on the way
  task automatic adc_wait_rows(input int rows);
    while (adc_row < rows) begin
      sample_step();
      if (adc_holding) hold_release = 1'b1;
    end
  endtask

  // Waits for the next hold row, or returns at once if the rows end first
  task automatic adc_wait_hold();
    while (!adc_holding && adc_row < int'(info[INFO_ROWS])) sample_step();
  endtask

  task automatic adc_release();
    hold_release = 1'b1;
    while (adc_holding) sample_step();
  endtask

  // Applies the remaining rows, passing every hold
  task automatic adc_wait_end();
    while (adc_row < int'(info[INFO_ROWS])) begin
      sample_step();
      if (adc_holding) hold_release = 1'b1;
    end
    adc_stop();
  endtask

  // STREAM SINK
  // tready_mode: 0 always ready, 1 random at tready_percent, 2 held low
  int tready_mode;
  int tready_percent;

  initial begin
    tready_mode = 0;
    tready_percent = 100;
    m_axis_tready = 1'b0;
  end

  always @(posedge clk_sample) begin
    #(DRIVE_NS);
    case (tready_mode)
      0:       m_axis_tready = 1'b1;
      1:       m_axis_tready = ($urandom % 100) < tready_percent;
      default: m_axis_tready = 1'b0;
    endcase
  end

  // AXI4-Stream rule: an offered beat holds until it is taken. tvalid is
  // 0 while the sample domain is in reset.
  logic        axis_offered;
  logic [63:0] axis_offered_data;
  int          sample_reset_age = 0;

  always @(posedge clk_sample) begin
    #(CHECK_NS);
    sample_reset_age = sample_rst_n ? 0 : sample_reset_age + 1;
    if (sample_reset_age > 4 && m_axis_tvalid) fail("m_axis_tvalid during the sample reset");
    if (!sample_reset_window && sample_rst_n) begin
      if (axis_offered && !m_axis_tvalid) fail("m_axis_tvalid withdrawn before the beat was taken");
      if (axis_offered && m_axis_tvalid && m_axis_tdata != axis_offered_data)
        fail($sformatf("m_axis_tdata changed under a held beat: 0x%h to 0x%h", axis_offered_data, m_axis_tdata));
    end
    axis_offered      = m_axis_tvalid && !m_axis_tready;
    axis_offered_data = m_axis_tdata;
  end

  // STREAM CHECKER
  // Each track's first byte after a search starts follows one of its sync
  // marks. The marks that can be first are those whose last bit left the
  // model's detector near the row at which the search started; each is kept
  // as a candidate until a byte of the track rules it out.
  bit  check_stream;          // compare beats with the model
  bit  stream_armed;          // the next beat is the first of a search
  bit  stream_running;
  int  search_row;            // adc_row when the search started
  int  candidates [TRACKS];
  int  candidate_position [TRACKS][4];
  int  beats_seen;
  int  beats_checked;
  longint last_beat_cycle;

  initial begin
    check_stream = 1'b0;
    stream_armed = 1'b0;
    stream_running = 1'b0;
    beats_seen = 0;
    beats_checked = 0;
  end

  function automatic int mark_row(input int track, input int index);
    return int'(marks[track * MAX_MARKS + index][63:32]);
  endfunction

  function automatic int mark_position(input int track, input int index);
    return int'(marks[track * MAX_MARKS + index][31:0]);
  endfunction

  task automatic arm_stream(input int row);
    stream_armed = 1'b1;
    stream_running = 1'b0;
    search_row = row;
  endtask

  task automatic take_candidates();
    for (int t = 0; t < TRACKS; t++) begin
      int count;
      count = 0;
      for (int m = 0; m < int'(info[INFO_MARKS + t]) && count < 4; m++) begin
        if (mark_row(t, m) + MARK_WINDOW >= search_row) begin
          if (count == 0 || mark_row(t, m) <= search_row + MARK_WINDOW) begin
            candidate_position[t][count] = mark_position(t, m);
            count++;
          end
        end
      end
      candidates[t] = count;
      if (count == 0) fail($sformatf("track %0d: stream started with no sync mark left in the model after row %0d", t, search_row));
    end
  endtask

  // RECOVERY AFTER A JUMP
  // Outside each track's recovery window every decision must be the bit sent.
  bit          check_sent;
  logic [31:0] sent_bits [TRACKS * BIT_WORDS];
  int          window_first [TRACKS];
  int          window_end [TRACKS];
  int          sent_after [TRACKS];

  initial check_sent = 1'b0;

  task automatic check_sent_byte(input int track, input int position, input logic [7:0] data);
    for (int i = 0; i < 8; i++) begin
      int bit_position;
      logic [31:0] word;
      bit_position = position + i;
      if (bit_position >= window_first[track] && bit_position < window_end[track]) continue;
      word = sent_bits[track * BIT_WORDS + bit_position / 32];
      checks++;
      if (bit_position >= window_end[track]) sent_after[track]++;
      if (data[7 - i] !== word[31 - bit_position % 32])
        fail($sformatf("track %0d: decision %0d is not the bit sent (recovery window %0d to %0d)", track,
                       bit_position, window_first[track], window_end[track]));
    end
  endtask

  task automatic check_beat(input logic [63:0] data);
    if (stream_armed) begin
      take_candidates();
      stream_armed = 1'b0;
      stream_running = 1'b1;
    end else if (!stream_running) begin
      fail($sformatf("beat 0x%h outside a stream", data));
      return;
    end
    for (int t = 0; t < TRACKS; t++) begin
      int kept;
      kept = 0;
      for (int c = 0; c < candidates[t]; c++) begin
        int position;
        position = candidate_position[t][c];
        checks++;
        if (position + 8 <= decisions_of(t) && decision_byte(t, position) == data[8 * t +: 8]) begin
          candidate_position[t][kept] = position + 8;
          kept++;
        end
      end
      if (check_sent && kept == 1) check_sent_byte(t, candidate_position[t][0] - 8, data[8 * t +: 8]);
      if (kept == 0 && candidates[t] > 0) begin
        fail($sformatf("beat %0d, track %0d: byte 0x%02h, model 0x%02h at bit %0d", beats_checked, t,
                       data[8 * t +: 8], decision_byte(t, candidate_position[t][0]), candidate_position[t][0]));
      end
      candidates[t] = kept;
    end
    beats_checked++;
  endtask

  // A beat offered and taken in this cycle is transferred at the next edge
  always @(posedge clk_sample) begin
    #(CHECK_NS);
    if (sample_rst_n && m_axis_tvalid && m_axis_tready) begin
      beats_seen++;
      last_beat_cycle = sample_cycle;
      if (check_stream) check_beat(m_axis_tdata);
    end
  end

  // After the rows end and the stream drains, some track must have fewer
  // than 32 of its model's decisions left, or beats were lost. A track's
  // decisions reach the output in whole 32-bit words, so up to 31 stay in
  // its packing register.
  task automatic check_stream_drained();
    int least;
    longint quiet_since;
    quiet_since = sample_cycle;
    while (sample_cycle - quiet_since < 300) begin
      sample_step();
      if (m_axis_tvalid) quiet_since = sample_cycle;
    end
    least = 1 << 30;
    for (int t = 0; t < TRACKS; t++) begin
      if (candidates[t] > 0 && decisions_of(t) - candidate_position[t][0] < least)
        least = decisions_of(t) - candidate_position[t][0];
    end
    checks++;
    if (!stream_running) fail("the stream never started");
    else if (least >= 32) fail($sformatf("stream stopped with %0d decisions of every track not sent", least));
    $display("stream: %0d beats checked against the model", beats_checked);
  endtask

  // CONFIGURATION
  task automatic configure_case(input bit acquire = 1'b1);
    if (info[INFO_RATIO] != 0) reg_write(RATIO, info[INFO_RATIO]);
    if (info[INFO_LOOP_SHIFT] != '1) reg_write(LOOP_SHIFT, info[INFO_LOOP_SHIFT]);
    if (info[INFO_ADAPT_SHIFT] != '1) reg_write(ADAPT_SHIFT, info[INFO_ADAPT_SHIFT]);
    reg_write(SYNC_MARK, info[INFO_SYNC_MARK]);
    reg_write(FREEZE, info[INFO_FREEZE]);
    reg_write(TRACK_ENABLE, info[INFO_ENABLE]);
    if (acquire) reg_write(DESKEW_CTRL, 32'h1);
    // Let the settings cross before the first sample
    sample_cycles(64);
  endtask

  // Starts the case's rows and checks every beat until the stream drains
  task automatic run_case_checked();
    arm_stream(0);
    check_stream = 1'b1;
    adc_start();
    adc_wait_end();
    check_stream_drained();
  endtask

  // Status registers follow the sample domain, which a register reset
  // alone leaves as it is
  function automatic bit sample_status(input logic [11:0] addr);
    return addr inside {[TRACK_STATUS : TRACK_STATUS + 7], DESKEW_STATUS, BIST_STATUS, BIST_FAIL};
  endfunction

  task automatic check_register_defaults(input bit with_status = 1'b1);
    for (int i = 0; i < 64 && reset_values[2 * i] != '1; i++) begin
      if (with_status || !sample_status(reset_values[2 * i][11:0]))
        reg_check(reset_values[2 * i][11:0], reset_values[2 * i + 1]);
    end
  endtask

  task automatic check_lol(input logic [7:0] wanted);
    logic [31:0] status;
    for (int t = 0; t < TRACKS; t++) begin
      reg_read(TRACK_STATUS + 12'(t), status);
      expect_equal($sformatf("track %0d loss of lock", t), status[ST_LOL], wanted[t]);
    end
  endtask

  // RUNS
  // Both resets at their minimum length from whatever state the flops hold,
  // with a register access and a ready stream in the first cycle after each
  // reset ends.
  task automatic start_from_reset();
    logic [31:0] value;
    tready_mode = 0;
    fork
      begin
        reg_reset();
        reg_transfer(1'b0, ID, '0, value, 1'b1);
        expect_equal("ID in the first cycle after reg_rst_n", value, ID_VALUE);
      end
      sample_reset();
    join
    wait_sample_domain();
    reg_write(ERROR, '1);
  endtask

  // Saves every track's live values and returns them, with the tape stopped.
  // Setting 1 holds the reset-default live values and was loaded at the start.
  task automatic save_live(input int from, input int to, output setting_t saved [TRACKS]);
    int error;
    for (int t = 0; t < TRACKS; t++) reg_write(SETTING + 12'(t), 32'(to));
    for (int t = 0; t < TRACKS; t++) begin
      setting_wait(t, to);
      setting_read(t, from, saved[t], error);
      expect_equal($sformatf("track %0d saved setting read", t), error, MEM_OK);
    end
  endtask

  task automatic load_defaults_everywhere(input int number);
    for (int t = 0; t < TRACKS; t++) setting_write(t, number, live_defaults());
    for (int t = 0; t < TRACKS; t++) reg_write(SETTING + 12'(t), 32'(number));
    for (int t = 0; t < TRACKS; t++) begin
      setting_wait(t, number);
      reg_check(TRACK_STATUS + 12'(t), (32'(1) << ST_LIVE_VALID) | 32'(number),
                (32'(1) << ST_LIVE_VALID) | (32'(1) << ST_LOAD_ERROR) | 32'h3F);
    end
  endtask

  // No adapted value sits at a limit, the fixed taps kept their values, and
  // the values match the model's live state at the end of the case.
  logic [31:0] final_live [TRACKS * 10];

  task automatic check_adapted(input setting_t saved [TRACKS]);
    setting_t reset_words;
    reset_words = live_defaults();
    for (int t = 0; t < TRACKS; t++) begin
      for (int tap = 0; tap < 10; tap++) begin
        logic [19:0] value;
        value = saved[t][tap / 3][20 * (tap % 3) +: 20];
        checks++;
        if (tap == 1 || tap == 2) begin
          if (value != reset_words[tap / 3][20 * (tap % 3) +: 20]) fail($sformatf("track %0d fixed tap %0d moved to 0x%05h", t, tap, value));
        end else if (value == 20'h1FFFF || value == 20'hE0000) begin
          fail($sformatf("track %0d tap %0d at the limit of its 18-bit accumulator", t, tap));
        end
      end
      checks++;
      if (saved[t][4][63:48] == 16'hFFFF || saved[t][4][63:48] == 16'h0000) fail($sformatf("track %0d gain saturated", t));
      if (saved[t][4][13:0] == 14'h1FFF || saved[t][4][13:0] == 14'h2000) fail($sformatf("track %0d predictor tap 1 saturated", t));
      if (saved[t][4][27:14] == 14'h1FFF || saved[t][4][27:14] == 14'h2000) fail($sformatf("track %0d predictor tap 2 saturated", t));
      if (saved[t][4][47:28] == 20'h7FFFF || saved[t][4][47:28] == 20'h80000) fail($sformatf("track %0d loop integrator saturated", t));
      for (int w = 0; w < 5; w++)
        expect_equal($sformatf("track %0d live word %0d against the model", t, w), saved[t][w],
                     {final_live[10 * t + 2 * w + 1], final_live[10 * t + 2 * w]});
    end
  endtask

  // WORKLOAD AND STALLS
  // Eight tracks with every sample valid, all adaptation running, and every
  // beat compared with the model; stalls adds a random tready.
  task automatic run_stream_case(input string name, input bit with_figure);
    setting_t saved [TRACKS];
    real microseconds;
    start_from_reset();
    load_case(name);
    $readmemh({"tests/cases/bench/", name, ".live.hex"}, final_live);
    configure_case();
    load_defaults_everywhere(1);
    run_case_checked();
    tready_mode = 0;
    microseconds = real'(adc_last_cycle - adc_first_cycle + 1) * period_ns / 1000.0;
    if (with_figure) begin
      if (errors == 0) $display("FIGURE throughput_msps %0.1f", real'(adc_samples) / microseconds);
      else $display("FIGURE throughput_msps 0");
    end
    save_live(1, 2, saved);
    check_adapted(saved);
  endtask

  task automatic run_workload();
    run_stream_case("workload", 1'b1);
  endtask

  task automatic run_stalls();
    tready_percent = 40 + seed % 50;
    fork
      run_stream_case("workload", 1'b0);
      begin
        @(posedge adc_run);
        tready_mode = 1;
        adc_wait_rows(int'(info[INFO_ROWS]) / 3);
        stop_while_draining();
      end
    join
  endtask

  // ACQUIRE falls while every track holds bytes from a stall and the beats
  // leave at full rate. The beat on offer is the last one, and ACQUIRE set
  // again aligns the tracks on their next marks.
  task automatic stop_while_draining();
    tready_mode = 2;
    sample_cycles(300);
    tready_mode = 0;
    reg_write(DESKEW_CTRL, 32'h0);
    wait_stream_quiet();
    reg_check(DESKEW_STATUS, 32'h0);
    reg_write(DESKEW_CTRL, 32'h1);
    arm_stream(adc_row);
    tready_mode = 1;
  endtask

  // RESETS
  // One mid-traffic reset of each domain alone, then both together, then a
  // sweep of each reset over a memory access between the clocks.
  int sweep_track = 6;

  task automatic mem_access_during_reset(output int error);
    logic [63:0] data;
    mem_read(sweep_track, 1'b0, 200, data, error);
    checks++;
    if (error != MEM_OK && error != MEM_IN_RESET) fail($sformatf("memory read near a sample reset ended with error %0d", error));
    if (error == MEM_OK) expect_equal("word read near a sample reset", data, 64'h0123_4567_89AB_CDEF);
  endtask

  // Error bits and the register port's transfer lengths
  task automatic check_errors_and_latency();
    logic [31:0] value;
    reg_write(ERROR, '1);
    reg_read(ID, value);
    expect_equal("cycles of a register-domain read", transfer_cycles, 2);
    reg_read(12'h7F0, value);
    expect_equal("read of an unmapped address", value, 0);
    reg_check(ERROR, 32'h1);
    reg_write(ERROR, 32'h1);
    reg_write(ID, 32'h0);
    reg_check(ID, ID_VALUE);
    reg_check(ERROR, 32'h2);
    reg_write(ERROR, 32'h2);
    reg_check(TRACK_CLEAR, 32'h0);
    reg_check(ERROR, 32'h0);
    reg_write(MEM_ADDR, 32'h0);
    expect_equal("cycles of a register-domain write", transfer_cycles, 2);
    reg_write(FREEZE, 32'h0);
    checks++;
    if (transfer_cycles < 9 || transfer_cycles > 12) fail($sformatf("configuration write took %0d cycles", transfer_cycles));
    reg_read(TRACK_STATUS + 3, value);
    checks++;
    if (transfer_cycles < 9 || transfer_cycles > 12) fail($sformatf("status read took %0d cycles", transfer_cycles));
  endtask

  // DOMAIN[0] falls 13 to 18 register cycles after sample_rst_n rises. A
  // read returns three cycles after the edge that takes its value, and the
  // rise falls between two edges, so the fall is seen 13 to 22 cycles after.
  task automatic domain_release_time();
    logic [31:0] value;
    longint elapsed;
    bit seen_high;
    seen_high = 1'b0;
    do begin
      reg_read(DOMAIN, value);
      elapsed = reg_cycle - sample_rise_reg_cycle;
      seen_high |= value[0];
    end while (value[0] && elapsed < 100);
    checks++;
    if (!seen_high || elapsed < 13 || elapsed > 22)
      fail($sformatf("DOMAIN[0] fell %0d register cycles after the sample reset", elapsed));
  endtask

  task automatic run_resets();
    setting_t saved [TRACKS];
    logic [31:0] value;
    int error;
    start_from_reset();
    check_register_defaults();
    check_errors_and_latency();
    load_case("resets");
    $readmemh("tests/cases/bench/resets.live.hex", final_live);
    configure_case();
    mem_write_ok(sweep_track, 1'b0, 200, 64'h0123_4567_89AB_CDEF);
    mem_write_ok(sweep_track, 1'b1, 50, 64'hFEDC_BA98_7654_3210);

    // a change to a setting that was never written sets every track's load
    // error and keeps the live values, so the model still holds
    for (int t = 0; t < TRACKS; t++) reg_write(SETTING + 12'(t), 32'd63);
    for (int t = 0; t < TRACKS; t++) begin
      setting_wait(t, 63);
      reg_check(TRACK_STATUS + 12'(t), (32'(1) << ST_LOAD_ERROR) | 63);
    end

    // sample reset alone, mid-traffic; the register domain keeps serving,
    // and a status read while the sample domain is in reset returns 0
    run_part_then(int'(info[INFO_ROWS]) / 2);
    reg_write(ERROR, '1);
    fork
      sample_reset();
      begin
        reg_cycles(6);
        reg_check(TRACK_STATUS + 1, 32'h0);
        reg_check(FREEZE, info[INFO_FREEZE]);
      end
    join
    adc_stop();
    check_stream = 1'b0;
    wait_sample_domain();
    reg_check(ERROR, 32'h4);
    reg_check(FREEZE, info[INFO_FREEZE]);
    reg_check(TRACK_ENABLE, info[INFO_ENABLE]);
    reg_check(DESKEW_CTRL, 32'h1);
    for (int t = 0; t < TRACKS; t++) reg_check(TRACK_STATUS + 12'(t), 32'h0);
    mem_check(sweep_track, 1'b0, 200, 64'h0123_4567_89AB_CDEF);
    mem_check(sweep_track, 1'b1, 50, 64'hFEDC_BA98_7654_3210);

    // a memory access in the first cycle after the port rises either finds
    // the sample domain not yet reloaded or waits for the reload
    reg_write(ERROR, '1);
    sample_reset();
    reg_transfer(1'b1, MEM_ADDR, mem_address(sweep_track, 1'b0, 200), value, 1'b1);
    reg_write(MEM_CMD, 32'h1);
    mem_wait(error);
    reg_read(ERROR, value);
    checks++;
    if (error == MEM_IN_RESET) begin
      expect_equal("ERROR after a memory access that met the sample reset", value, 32'h4);
    end else begin
      expect_equal("memory read in the first cycle after a sample reset", error, MEM_OK);
      expect_equal("ERROR after a memory read that waited for the reload", value, 32'h0);
      reg_check(MEM_RDATA_LO, 32'h89AB_CDEF);
    end
    wait_sample_domain();

    // and the register side sees the reload done in the stated time
    sample_reset();
    domain_release_time();
    load_defaults_everywhere(1);
    run_case_checked();
    save_live(1, 2, saved);
    check_adapted(saved);

    // register reset alone, mid-traffic: the register file returns to its
    // defaults, whose ACQUIRE 0 and disabled tracks stop the stream, and the
    // sample domain keeps its memories. The tracks start from reset, as the
    // model does.
    sample_reset();
    wait_sample_domain();
    run_part_then(int'(info[INFO_ROWS]) / 2);
    reg_reset();
    reg_transfer(1'b0, ID, '0, value, 1'b1);
    expect_equal("ID in the first cycle after reg_rst_n", value, ID_VALUE);
    checks++;
    if (transfer_cycles < 15 || transfer_cycles > 19)
      fail($sformatf("first transfer after the register reset took %0d cycles", transfer_cycles));
    wait_stream_quiet();
    check_stream = 1'b0;
    adc_stop();
    check_register_defaults(1'b0);
    reg_check(DESKEW_STATUS, 32'h0, 32'h1);
    mem_check(sweep_track, 1'b0, 200, 64'h0123_4567_89AB_CDEF);
    mem_check(sweep_track, 1'b1, 50, 64'hFEDC_BA98_7654_3210);

    // the stream starts again once ACQUIRE is set after a register reset.
    // The tracks start from reset and the samples are held across the
    // register reset, so that the decisions after it are still the model's.
    sample_reset();
    wait_sample_domain();
    configure_case();
    arm_stream(0);
    check_stream = 1'b1;
    adc_start();
    adc_wait_hold();
    reg_reset();
    wait_stream_quiet();
    reg_check(DESKEW_STATUS, 32'h0);
    configure_case();
    arm_stream(adc_row);
    adc_release();
    adc_wait_end();
    check_stream_drained();
    check_stream = 1'b0;

    // both together, mid-traffic
    configure_case();
    adc_start();
    adc_wait_rows(int'(info[INFO_ROWS]) / 4);
    sample_reset_window = 1'b1;
    fork
      sample_reset();
      begin
        reg_reset();
        reg_transfer(1'b0, ID, '0, value, 1'b1);
        expect_equal("ID in the first cycle after both resets", value, ID_VALUE);
      end
    join
    adc_stop();
    wait_sample_domain();
    check_register_defaults();
    configure_case();
    run_case_checked();

    sweep_sample_reset();
    sweep_reg_reset();
  endtask

  // Starts the rows and returns once `rows` of them are applied
  task automatic run_part_then(input int rows);
    arm_stream(0);
    check_stream = 1'b1;
    adc_start();
    adc_wait_rows(rows);
  endtask

  task automatic wait_stream_quiet();
    longint quiet_since;
    quiet_since = sample_cycle;
    while (sample_cycle - quiet_since < 100) begin
      sample_step();
      if (m_axis_tvalid) quiet_since = sample_cycle;
    end
  endtask

  // Waits for the register write that starts a memory access
  task automatic wait_mem_command();
    do begin
      @(posedge clk_reg);
      #(CHECK_NS);
    end while (!(reg_req && reg_we && reg_addr == MEM_CMD && reg_ack));
  endtask

  task automatic sweep_sample_reset();
    int write_error;
    int error;
    logic [63:0] data;
    for (int k = 0; k < 24; k++) begin
      logic [63:0] old_word;
      logic [63:0] new_word;
      old_word = {32'hA5A5_0000, 32'(k)};
      new_word = {32'h5A5A_0000, 32'(k)};
      mem_write_ok(sweep_track, 1'b0, 100, old_word);
      fork
        mem_write(sweep_track, 1'b0, 100, new_word, write_error);
        begin
          wait_mem_command();
          sample_cycles(k);
          sample_reset();
        end
      join
      checks++;
      if (write_error != MEM_OK && write_error != MEM_IN_RESET)
        fail($sformatf("sample reset %0d cycles into a write: error %0d", k, write_error));
      wait_sample_domain();
      mem_read(sweep_track, 1'b0, 100, data, error);
      expect_equal($sformatf("read after sample reset sweep %0d", k), error, MEM_OK);
      checks++;
      if (data != new_word && !(data == old_word && write_error != MEM_OK))
        fail($sformatf("sample reset %0d cycles into a write ended with error %0d and left 0x%h", k, write_error, data));
      mem_check(sweep_track, 1'b0, 200, 64'h0123_4567_89AB_CDEF);
    end
  endtask

  // A register reset after the MEM_CMD acknowledge lets the access run to
  // its end in the sample domain.
  task automatic sweep_reg_reset();
    int error;
    logic [63:0] data;
    logic [31:0] value;
    for (int k = 0; k < 24; k++) begin
      logic [63:0] old_word;
      logic [63:0] new_word;
      old_word = {32'hC3C3_0000, 32'(k)};
      new_word = {32'h3C3C_0000, 32'(k)};
      mem_write_ok(sweep_track, 1'b1, 20, old_word);
      fork
        begin
          reg_write(MEM_ADDR, mem_address(sweep_track, 1'b1, 20));
          reg_write(MEM_WDATA_LO, new_word[31:0]);
          reg_write(MEM_WDATA_HI, new_word[63:32]);
          reg_write(MEM_CMD, 32'h2);
        end
        begin
          wait_mem_command();
          sample_cycles(k);
          reg_reset();
          reg_transfer(1'b0, MEM_STATUS, '0, value, 1'b1);
          expect_equal($sformatf("MEM_STATUS after register reset sweep %0d", k), value, 32'h0);
        end
      join
      mem_read(sweep_track, 1'b1, 20, data, error);
      expect_equal($sformatf("read after register reset sweep %0d", k), error, MEM_OK);
      expect_equal($sformatf("word written before register reset sweep %0d", k), data, new_word);
      mem_check(sweep_track, 1'b1, 50, 64'hFEDC_BA98_7654_3210);
    end
  endtask

  // SETTINGS
  task automatic rows_then_stop(input int rows);
    adc_start();
    adc_wait_rows(rows);
    adc_stop();
    sample_cycles(8);
  endtask

  function automatic bit setting_differs(input setting_t seen, input setting_t stored);
    for (int w = 0; w < 5; w++) if (seen[w] != stored[w]) return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_settings();
    setting_t seen;
    int error;
    int track;
    logic [31:0] status;
    start_from_reset();
    load_case("resets");
    configure_case(1'b0);
    track = 5;

    // R1: every setting loaded, the first load saves nothing
    for (int s = 0; s < 64; s++) setting_write(track, s, setting_pattern(track, s));
    setting_change(track, 7);
    reg_check(TRACK_STATUS + 12'(track), (32'(1) << ST_LIVE_VALID) | 7,
              (32'(1) << ST_LIVE_VALID) | (32'(1) << ST_LOAD_ERROR) | (32'(1) << ST_BUSY) | 32'h3F);
    setting_check(track, 0, setting_pattern(track, 0));

    // the active setting refuses accesses
    mem_write(track, 1'b0, 4 * 7 + 2, 64'h1234, error);
    expect_equal("write to the active setting", error, MEM_ACTIVE);
    mem_read(track, 1'b1, 7, seen[0], error);
    expect_equal("read of the active setting", error, MEM_ACTIVE);

    // each setting loads in turn, frozen with the tape stopped, so that
    // every save gives back what was loaded
    reg_write(FREEZE, 32'(1) << track);
    for (int s = 0; s < 64; s++) begin
      setting_change(track, s);
      reg_check(TRACK_STATUS + 12'(track), (32'(1) << ST_LIVE_VALID) | 32'(s),
                (32'(1) << ST_LIVE_VALID) | (32'(1) << ST_LOAD_ERROR) | 32'h3F);
    end
    setting_change(track, 7);

    // frozen, the save gives back what was loaded; adapting, it changes
    reg_write(FREEZE, 32'(1) << track);
    rows_then_stop(4000);
    setting_change(track, 9);
    reg_write(FREEZE, 32'h0);
    rows_then_stop(4000);
    setting_change(track, 7);
    for (int s = 0; s < 64; s++) begin
      if (s == 7) begin
        setting_read(track, s, seen, error);
        expect_equal("read of the active setting 7", error, MEM_ACTIVE);
      end else if (s == 9) begin
        setting_read(track, s, seen, error);
        checks++;
        if (!setting_differs(seen, setting_pattern(track, 9))) fail("setting 9 saved after adaptation equals what was loaded");
      end else begin
        setting_check(track, s, setting_pattern(track, s));
      end
    end
    setting_change(track, 11);
    setting_check(track, 7, setting_pattern(track, 7));
    access_during_change(track);

    sweep_save_reset(track);
    frozen_across_resets();
  endtask

  // An access that arrives during a change waits for it and is checked
  // against the setting that the change made active. The address and data
  // are set first, so that the command follows the SETTING write closely.
  task automatic access_during_change(input int track);
    int error;
    reg_write(MEM_ADDR, mem_address(track, 1'b1, 11));
    reg_write(MEM_WDATA_LO, 32'h0BAD_0011);
    reg_write(MEM_WDATA_HI, 32'h0000_5E77);
    reg_write(SETTING + 12'(track), 32'd7);
    reg_write(MEM_CMD, 32'h2);
    mem_wait(error);
    expect_equal("write to the old active setting during a change", error, MEM_OK);
    setting_wait(track, 7);
    mem_check(track, 1'b1, 11, 64'h0000_5E77_0BAD_0011);
    mem_write_ok(track, 1'b1, 11, setting_pattern(track, 11)[4]);

    reg_write(MEM_ADDR, mem_address(track, 1'b1, 9));
    reg_write(SETTING + 12'(track), 32'd9);
    reg_write(MEM_CMD, 32'h2);
    mem_wait(error);
    expect_equal("write to the new active setting during a change", error, MEM_ACTIVE);
    setting_wait(track, 9);
    setting_change(track, 11);
    reg_check(TRACK_STATUS + 12'(track), (32'(1) << ST_LIVE_VALID) | 11, (32'(1) << ST_LIVE_VALID) | 32'h3F);
  endtask

  // R7: a sample reset at each cycle around a save leaves the stored setting whole
  task automatic sweep_save_reset(input int track);
    logic [31:0] status;
    reg_write(FREEZE, 32'(1) << track);
    for (int k = 0; k < 16; k++) begin
      setting_write(track, 30, setting_pattern(track, 30));
      setting_change(track, 30);
      reg_write(SETTING + 12'(track), 32'd31);
      sample_cycles(k);
      sample_reset();
      wait_sample_domain();
      reg_read(TRACK_STATUS + 12'(track), status);
      expect_equal($sformatf("live valid after a reset %0d cycles into a save", k), status[ST_LIVE_VALID], 1'b0);
      setting_check(track, 30, setting_pattern(track, 30));
      mem_check(track, 1'b0, 4 * 29 + 3, setting_pattern(track, 29)[3]);
      mem_check(track, 1'b0, 4 * 31, setting_pattern(track, 31)[0]);
      mem_check(track, 1'b1, 0, setting_pattern(track, 0)[4]);
      mem_check(track, 1'b0, 0, setting_pattern(track, 0)[0]);
    end
    // the reset cleared every valid flag, so a load is refused
    reg_write(TRACK_CLEAR, 32'hFF);
    setting_change(track, 12);
    reg_read(TRACK_STATUS + 12'(track), status);
    expect_equal("load error after a sample reset", status[ST_LOAD_ERROR], 1'b1);
    expect_equal("live valid after a refused load", status[ST_LIVE_VALID], 1'b0);
    reg_write(FREEZE, 32'h0);
  endtask

  // R7: a frozen track stays frozen across a sample reset and thaws with a
  // register reset, which the register file owns
  task automatic frozen_across_resets();
    setting_t seen;
    int error;
    logic [31:0] value;
    reg_write(FREEZE, 32'h08);
    sample_reset();
    wait_sample_domain();
    for (int t = 3; t <= 4; t++) begin
      setting_write(t, 20, setting_pattern(t, 20));
      setting_change(t, 20);
    end
    rows_then_stop(4000);
    for (int t = 3; t <= 4; t++) setting_change(t, 21);
    setting_check(3, 20, setting_pattern(3, 20));
    setting_read(4, 20, seen, error);
    checks++;
    if (!setting_differs(seen, setting_pattern(4, 20))) fail("track 4 did not adapt beside the frozen track 3");

    setting_write(3, 22, setting_pattern(3, 22));
    setting_change(3, 22);
    reg_write(FREEZE, 32'h08);
    reg_reset();
    reg_check(FREEZE, 32'h0);
    reg_check(TRACK_STATUS + 3, (32'(1) << ST_LIVE_VALID) | 22, (32'(1) << ST_LIVE_VALID) | 32'h3F);
    reg_write(TRACK_ENABLE, info[INFO_ENABLE]);
    reg_write(DESKEW_CTRL, 32'h0);
    sample_cycles(64);
    rows_then_stop(4000);
    setting_change(3, 23);
    setting_read(3, 22, seen, error);
    checks++;
    if (!setting_differs(seen, setting_pattern(3, 22))) fail("track 3 still frozen after a register reset");
  endtask

  // BIST
  // BIST started during a save, accesses while it runs with the tape
  // stopped, its result, then settings rewritten and loaded after it.
  // BIST runs for BIST_CYCLES of clk_sample. The status is read a little
  // before that and then back to back, so the end is seen within a read.
  localparam int BIST_CYCLES = 264210;

  task automatic bist_wait(input longint started, output logic [31:0] status);
    longint elapsed;
    int polls;
    sample_cycles(BIST_CYCLES - 200);
    polls = 0;
    do begin
      reg_read(BIST_STATUS, status);
      polls++;
    end while (status[0] && polls < 100);
    elapsed = sample_cycle - started;
    checks++;
    if (status[0]) fail("BIST still busy");
    else if (elapsed < BIST_CYCLES || elapsed > BIST_CYCLES + 120)
      fail($sformatf("BIST busy for about %0d cycles", elapsed));
  endtask

  task automatic run_bist();
    logic [31:0] status;
    logic [31:0] loop_shift;
    logic [63:0] data;
    longint started;
    int error;
    start_from_reset();
    load_case("resets");
    configure_case(1'b0);

    // settings 40 to 44 of both tracks of a partition, whole before BIST
    for (int t = 2; t <= 3; t++)
      for (int s = 40; s <= 44; s++) setting_write(t, s, setting_pattern(t, s));

    // R8: BIST asked for while track 2 saves; either BIST is refused and
    // the change completes, or the change completes and BIST runs
    setting_write(2, 3, setting_pattern(2, 3));
    setting_write(2, 4, setting_pattern(2, 4));
    setting_change(2, 3);
    reg_write(SETTING + 2, 32'd4);
    reg_write(BIST_CTRL, 32'h1);
    started = sample_cycle;
    reg_read(BIST_STATUS, status);
    if (status[3]) begin
      $display("BIST refused while track 2 was busy; started again once idle");
      expect_equal("BIST status when refused", status, 32'h8);
      setting_wait(2, 4);
      setting_check(2, 3, setting_pattern(2, 3));
      reg_write(BIST_CTRL, 32'h1);
      started = sample_cycle;
      reg_read(BIST_STATUS, status);
    end
    expect_equal("BIST status after its start", status, 32'h1);

    // accesses while it runs, with the tape stopped
    mem_read(2, 1'b0, 3, data, error);
    expect_equal("memory read during BIST", error, MEM_BIST);
    mem_write(6, 1'b1, 8, 64'h55, error);
    expect_equal("memory write during BIST", error, MEM_BIST);
    reg_read(LOOP_SHIFT, loop_shift);
    reg_write(LOOP_SHIFT, 32'h0000_0033);
    reg_check(LOOP_SHIFT, 32'h0000_0033);
    reg_write(LOOP_SHIFT, loop_shift);
    reg_write(BIST_CTRL, 32'h1);
    reg_check(BIST_STATUS, 32'h9);
    reg_write(SETTING + 6, 32'd8);    // runs after BIST

    bist_wait(started, status);
    expect_equal("BIST status at the end, with the refused start", status, 32'hA);
    reg_check(BIST_FAIL, 32'h0);
    for (int n = 0; n < 24; n++) reg_check(BIST_SIGNATURE + 12'(n), 32'(signatures[n]));

    // a change after BIST finds its setting not valid
    for (int t = 0; t < TRACKS; t++) begin
      reg_read(TRACK_STATUS + 12'(t), status);
      expect_equal($sformatf("track %0d live valid after BIST", t), status[ST_LIVE_VALID], 1'b0);
      expect_equal($sformatf("track %0d load error after BIST", t), status[ST_LOAD_ERROR], t == 6);
    end
    setting_change(5, 1);
    reg_check(TRACK_STATUS + 5, (32'(1) << ST_LOAD_ERROR) | 1, (32'(1) << ST_LOAD_ERROR) | (32'(1) << ST_LIVE_VALID) | 32'h3F);

    // BIST cleared the flag of every word, so setting 40 + w, written again
    // but for word w, does not load
    for (int t = 2; t <= 3; t++) begin
      for (int w = 0; w < 5; w++) begin
        setting_t words;
        words = setting_pattern(t, 40 + w);
        for (int v = 0; v < 5; v++)
          if (v != w) mem_write_ok(t, v == 4, v == 4 ? 40 + w : 4 * (40 + w) + v, words[v]);
        reg_write(TRACK_CLEAR, 32'(1) << t);
        setting_change(t, 40 + w);
        reg_check(TRACK_STATUS + 12'(t), (32'(1) << ST_LOAD_ERROR) | 32'(40 + w),
                  (32'(1) << ST_LOAD_ERROR) | (32'(1) << ST_LIVE_VALID) | 32'h3F);
      end
    end

    // second review case 5: the settings are rewritten, the active one
    // included, and load again
    reg_write(TRACK_CLEAR, 32'hFF);
    reg_read(TRACK_STATUS + 2, status);
    setting_write(2, int'(status[5:0]), setting_pattern(2, int'(status[5:0])));
    setting_write(2, 9, setting_pattern(2, 9));
    setting_change(2, int'(status[5:0]));
    reg_check(TRACK_STATUS + 2, (32'(1) << ST_LIVE_VALID) | status[5:0],
              (32'(1) << ST_LIVE_VALID) | (32'(1) << ST_LOAD_ERROR) | 32'h3F);
    setting_change(2, 9);
    reg_check(TRACK_STATUS + 2, (32'(1) << ST_LIVE_VALID) | 9,
              (32'(1) << ST_LIVE_VALID) | (32'(1) << ST_LOAD_ERROR) | 32'h3F);
    setting_check(2, int'(status[5:0]), setting_pattern(2, int'(status[5:0])));
    setting_write(6, 8, setting_pattern(6, 8));
    setting_change(6, 8);
    reg_check(TRACK_STATUS + 6, (32'(1) << ST_LIVE_VALID) | 8,
              (32'(1) << ST_LIVE_VALID) | (32'(1) << ST_LOAD_ERROR) | 32'h3F);

    // a sample reset clears the BIST results
    sample_reset();
    wait_sample_domain();
    reg_check(BIST_FAIL, 32'h0);
    for (int n = 0; n < 24; n += 7) reg_check(BIST_SIGNATURE + 12'(n), 32'hFFFF);
  endtask

  // DESKEW
  // Full skew, tready low after a few beats, and the samples stopped when
  // the leading track holds exactly its room: no overflow. The second pass
  // repeats the case from reset and stops one decision later: the offered
  // beat stays until taken, then tvalid falls, the buffers are flushed and
  // the search starts again.
  localparam int STALL_AFTER_BEATS = 4;

  task automatic stalled_pass(input bit overflow);
    logic [31:0] status;
    logic [63:0] held;
    int stop_row;
    stop_row = int'(info[overflow ? INFO_OVER_ROW : INFO_STALL_ROW]);
    tready_mode = 0;
    arm_stream(0);
    check_stream = 1'b1;
    adc_start();
    while (beats_seen < STALL_AFTER_BEATS) sample_step();
    tready_mode = 2;

    // pass the hold rows ahead of the stop row
    forever begin
      adc_wait_hold();
      if (adc_row >= stop_row) break;
      adc_release();
    end
    sample_cycles(400);
    reg_read(DESKEW_STATUS, status);
    expect_equal(overflow ? "overflow one decision past the room" : "overflow with the room full",
                 status[1], overflow);
    expect_equal("a beat offered during the stall", m_axis_tvalid, 1'b1);
    held = m_axis_tdata;
    tready_mode = 0;
    sample_step();
    if (overflow) begin
      sample_cycles(3);
      expect_equal("tvalid after the held beat of an overflow", m_axis_tvalid, 1'b0);
      sample_cycles(32);
      reg_read(DESKEW_STATUS, status);
      expect_equal("streaming after an overflow", status[0], 1'b0);
      arm_stream(adc_row);
    end
    adc_wait_end();
    check_stream_drained();
  endtask

  task automatic run_deskew();
    logic [31:0] status;
    start_from_reset();
    load_case("deskew");
    configure_case();
    stalled_pass(1'b0);
    sample_reset();
    wait_sample_domain();
    sample_cycles(64);
    stalled_pass(1'b1);
    reg_write(DESKEW_CLEAR, 32'h2);
    reg_read(DESKEW_STATUS, status);
    expect_equal("overflow after its clear", status[1], 1'b0);
  endtask

  // VALID
  // Half-rate valid, and valid held low around register, memory and save
  // accesses, which must end without a sample clock edge that carries data.
  task automatic run_valid();
    setting_t saved [TRACKS];
    start_from_reset();
    load_case("valid");
    $readmemh("tests/cases/bench/valid.live.hex", final_live);
    configure_case();
    load_defaults_everywhere(1);
    arm_stream(0);
    check_stream = 1'b1;
    adc_start();
    adc_wait_hold();
    reg_check(ID, ID_VALUE);
    reg_write(FREEZE, info[INFO_FREEZE]);
    reg_check(FREEZE, info[INFO_FREEZE]);
    mem_write_ok(0, 1'b0, 255, 64'h1);
    mem_check(0, 1'b0, 255, 64'h1);
    adc_release();
    adc_wait_end();
    check_stream_drained();
    save_live(1, 2, saved);
    check_adapted(saved);

    // a load after adaptation replaces every live value
    reg_write(TRACK_CLEAR, 32'hFF);
    load_defaults_everywhere(3);
    save_live(3, 4, saved);
    for (int t = 0; t < TRACKS; t++)
      for (int w = 0; w < 5; w++) expect_equal($sformatf("track %0d save of a load after adaptation, word %0d", t, w), saved[t][w], live_defaults()[w]);
  endtask

  // X CHECK
  // For a four-state simulator: after both resets no control output may be
  // unknown, and a register read returns known data.
  task automatic run_xcheck();
    logic [31:0] value;
    bit watching;
    tready_mode = 0;
    fork
      reg_reset();
      sample_reset();
    join
    sample_cycles(4);
    watching = 1'b1;
    fork
      begin
        while (watching) begin
          @(posedge clk_sample);
          #(CHECK_NS);
          checks++;
          if ($isunknown({reg_ack, m_axis_tvalid, scan_out}))
            fail($sformatf("unknown control output: reg_ack %b, m_axis_tvalid %b, scan_out %b", reg_ack, m_axis_tvalid, scan_out));
        end
      end
      begin
        wait_sample_domain();
        reg_read(ID, value);
        checks++;
        if ($isunknown(value)) fail("unknown reg_rdata of ID");
        reg_read(TRACK_STATUS, value);
        if ($isunknown(value)) fail("unknown reg_rdata of TRACK_STATUS");
        reg_read(DESKEW_STATUS, value);
        if ($isunknown(value)) fail("unknown reg_rdata of DESKEW_STATUS");
        sample_cycles(200);
        watching = 1'b0;
      end
    join
  endtask

  // FLUTTER
  task automatic run_flutter();
    start_from_reset();
    load_case("flutter");
    configure_case();
    run_case_checked();
    check_lol(info[INFO_LOL][7:0]);
  endtask

  // JUMP
  // In mid-sector every track's signal jumps in phase, and on some tracks in
  // amplitude. Every beat is compared with the model, and every decision
  // outside the recovery window with the bit sent. +jump_case=jump_beyond
  // gives track 0 a jump that the rule does not cover, which must fail.
  task automatic run_jump();
    string name;
    if (!$value$plusargs("jump_case=%s", name)) name = "jump";
    start_from_reset();
    load_case(name);
    $readmemh({"tests/cases/bench/", name, ".sent.hex"}, sent_bits);
    for (int t = 0; t < TRACKS; t++) begin
      window_first[t] = int'(info[INFO_JUMP + t][31:16]);
      window_end[t]   = int'(info[INFO_JUMP + t][15:0]);
      sent_after[t]   = 0;
      checks++;
      if (window_end[t] <= 0) fail($sformatf("track %0d: no recovery window in the case", t));
    end
    check_sent = 1'b1;
    configure_case();
    run_case_checked();
    check_sent = 1'b0;
    for (int t = 0; t < TRACKS; t++) begin
      checks++;
      if (sent_after[t] < 1000) fail($sformatf("track %0d: only %0d decisions after its recovery window reached the stream", t, sent_after[t]));
    end
    $display("jump: decisions after the recovery window %0d %0d %0d %0d %0d %0d %0d %0d", sent_after[0], sent_after[1],
             sent_after[2], sent_after[3], sent_after[4], sent_after[5], sent_after[6], sent_after[7]);
  endtask

  initial begin
    $readmemh("tests/cases/bench/registers.hex", reset_values);
    $readmemh("tests/cases/bench/signatures.hex", signatures);
    #0.003;
    sample_reset_window = 1'b1;
    $display("run %s, seed %0d, sample period %0.3f ns", test_name, seed, period_ns);
    void'($urandom(seed));
    case (test_name)
      "workload": run_workload();
      "resets":   run_resets();
      "settings": run_settings();
      "bist":     run_bist();
      "deskew":   run_deskew();
      "valid":    run_valid();
      "flutter":  run_flutter();
      "stalls":   run_stalls();
      "xcheck":   run_xcheck();
      "jump":     run_jump();
      default:    fail($sformatf("unknown run %s", test_name));
    endcase
    $display("%0d checks, %0d errors", checks, errors);
    if (errors == 0 && checks > 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
