// Sample side of the register channel: configuration copy, event pulses and status reads.
module rdc_cfg_cdc import rdc_pkg::*; (
  input  logic clk,
  input  logic rst_n,
  output logic alive,                              // to the register side

  // register channel, held by the register side while xfer_req is 1
  input  logic                          xfer_req,  // asynchronous
  output logic                          xfer_ack,
  output logic [31:0]                   xfer_rdata,
  input  logic [TRACKS-1:0]             xfer_enable,
  input  logic [TRACKS-1:0]             xfer_freeze,
  input  logic [RATIO_W-1:0]            xfer_ratio,
  input  logic [SHIFT_W-1:0]            xfer_kp_shift,
  input  logic [SHIFT_W-1:0]            xfer_ki_shift,
  input  logic [SHIFT_W-1:0]            xfer_fir_shift,
  input  logic [SHIFT_W-1:0]            xfer_gain_shift,
  input  logic [SHIFT_W-1:0]            xfer_pred_shift,
  input  logic [31:0]                   xfer_sync_mark,
  input  logic                          xfer_acquire,
  input  logic [SETTING_W*TRACKS-1:0]   xfer_setting,
  input  logic [TRACKS-1:0]             xfer_select,
  input  logic [TRACKS-1:0]             xfer_clear,
  input  logic                          xfer_clear_overflow,
  input  logic                          xfer_bist_start,
  input  logic [7:0]                    xfer_read_addr,

  // configuration, from flops; the shared settings once for each partition
  output logic [TRACKS-1:0]             cfg_enable,
  output logic [TRACKS-1:0]             cfg_freeze,
  output logic [RATIO_W*PAIRS-1:0]      cfg_ratio,
  output logic [SHIFT_W*PAIRS-1:0]      cfg_kp_shift,
  output logic [SHIFT_W*PAIRS-1:0]      cfg_ki_shift,
  output logic [SHIFT_W*PAIRS-1:0]      cfg_fir_shift,
  output logic [SHIFT_W*PAIRS-1:0]      cfg_gain_shift,
  output logic [SHIFT_W*PAIRS-1:0]      cfg_pred_shift,
  output logic [31:0]                   cfg_sync_mark,
  output logic                          cfg_acquire,
  output logic [SETTING_W*TRACKS-1:0]   cfg_setting,
  output logic [TRACKS-1:0]             cfg_select,          // one-cycle pulses
  output logic [TRACKS-1:0]             cfg_clear,
  output logic                          cfg_clear_overflow,
  output logic                          bist_start,

  // status for reads
  input  logic [TRACKS-1:0]             sts_lol,
  input  logic [TRACKS-1:0]             sts_load_error,
  input  logic [TRACKS-1:0]             sts_live_valid,
  input  logic [TRACKS-1:0]             sts_busy,
  input  logic [SETTING_W*TRACKS-1:0]   sts_active,
  input  logic                          sts_streaming,
  input  logic                          sts_overflow,
  input  logic [TRACKS-1:0]             sts_mark_found,
  input  logic [3:0]                    bist_status,         // refused, fail, done, busy
  input  logic [4*PAIRS-1:0]            pair_bist_fail,
  input  logic [16*PAIRS-1:0]           pair_bist_sig,
  output logic [1:0]                    pair_bist_sig_sel,
  input  logic [TRACKS-1:0]             deskew_bist_fail,
  input  logic [16*TRACKS-1:0]          deskew_bist_sig
);

  // A partition's signature appears three cycles after its select changes.
  localparam int READ_CYCLES = 4;

  // READ ADDRESSES, low byte of the word address
  localparam logic [7:0] A_TRACK_STATUS   = 8'h30;
  localparam logic [7:0] A_DESKEW_STATUS  = 8'h40;
  localparam logic [7:0] A_BIST_STATUS    = 8'h61;
  localparam logic [7:0] A_BIST_FAIL      = 8'h62;
  localparam logic [7:0] A_BIST_SIGNATURE = 8'h70;

  // RESET COPIES
  // The configuration copy is spread along the partitions' east edges, so
  // every partition has a slice of its own, and each slice registers the
  // reset once more beside its flops. Every copy changes in the same cycle.
  localparam int T = TRACKS_PER_PAIR;

  logic             local_rst_n;
  logic [PAIRS-1:0] slice_rst_n;

  always_ff @(posedge clk) begin
    local_rst_n <= rst_n;
    slice_rst_n <= {PAIRS{rst_n}};
  end

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      alive <= 1'b0;
    end else begin
      alive <= 1'b1;
    end
  end

  // CHANNEL
  logic take;
  logic taken;
  logic finish;
  logic pending;

  rdc_handshake_dst u_xfer (
    .clk       (clk),
    .rst_n     (local_rst_n),
    .req_async (xfer_req),
    .finish    (finish),
    .take      (take),
    .ack       (xfer_ack),
    .pending   (pending)
  );

  // CONFIGURATION COPY
  // Until the first transfer after our reset the copy holds the reset values,
  // in which every track is disabled, so no track restarts on stale settings.
  // The partitions' settings are kept beside each partition's pins, one
  // slice for each partition with its own copy of the shared settings, and
  // each slice registers take once more as its load enable. So the copy
  // loads two cycles after take, every slice in the same cycle, and no wire
  // from here to the far partitions carries logic. The held data does not
  // change before the acknowledge.
  logic [PAIRS-1:0] slice_load;
  logic             load;

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      taken <= 1'b0;
      load  <= 1'b0;
    end else begin
      taken <= take;
      load  <= taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!slice_rst_n[pair]) begin
        slice_load[pair] <= 1'b0;
      end else begin
        slice_load[pair] <= taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      if (!slice_rst_n[pair]) begin
        cfg_enable[T*pair +: T]                      <= '0;
        cfg_freeze[T*pair +: T]                      <= '0;
        cfg_setting[SETTING_W*T*pair +: SETTING_W*T] <= '0;
        cfg_select[T*pair +: T]                      <= '0;
        cfg_clear[T*pair +: T]                       <= '0;
        cfg_ratio[RATIO_W*pair +: RATIO_W]           <= '0;
        cfg_kp_shift[SHIFT_W*pair +: SHIFT_W]        <= '0;
        cfg_ki_shift[SHIFT_W*pair +: SHIFT_W]        <= '0;
        cfg_fir_shift[SHIFT_W*pair +: SHIFT_W]       <= '0;
        cfg_gain_shift[SHIFT_W*pair +: SHIFT_W]      <= '0;
        cfg_pred_shift[SHIFT_W*pair +: SHIFT_W]      <= '0;
      end else begin
        cfg_select[T*pair +: T] <= '0;
        cfg_clear[T*pair +: T]  <= '0;
        if (slice_load[pair]) begin
          cfg_enable[T*pair +: T]                      <= xfer_enable[T*pair +: T];
          cfg_freeze[T*pair +: T]                      <= xfer_freeze[T*pair +: T];
          cfg_setting[SETTING_W*T*pair +: SETTING_W*T] <= xfer_setting[SETTING_W*T*pair +: SETTING_W*T];
          cfg_select[T*pair +: T]                      <= xfer_select[T*pair +: T];
          cfg_clear[T*pair +: T]                       <= xfer_clear[T*pair +: T];
          cfg_ratio[RATIO_W*pair +: RATIO_W]           <= xfer_ratio;
          cfg_kp_shift[SHIFT_W*pair +: SHIFT_W]        <= xfer_kp_shift;
          cfg_ki_shift[SHIFT_W*pair +: SHIFT_W]        <= xfer_ki_shift;
          cfg_fir_shift[SHIFT_W*pair +: SHIFT_W]       <= xfer_fir_shift;
          cfg_gain_shift[SHIFT_W*pair +: SHIFT_W]      <= xfer_gain_shift;
          cfg_pred_shift[SHIFT_W*pair +: SHIFT_W]      <= xfer_pred_shift;
        end
      end
    end
  end

  // The stream's settings and the events of the top
  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      cfg_sync_mark      <= '0;
      cfg_acquire        <= 1'b0;
      cfg_clear_overflow <= 1'b0;
      bist_start         <= 1'b0;
    end else begin
      cfg_clear_overflow <= 1'b0;
      bist_start         <= 1'b0;
      if (load) begin
        cfg_sync_mark      <= xfer_sync_mark;
        cfg_acquire        <= xfer_acquire;
        cfg_clear_overflow <= xfer_clear_overflow;
        bist_start         <= xfer_bist_start;
      end
    end
  end

  // READ TIMER
  logic [2:0] read_count;
  logic [1:0] take_select;

  // Select of SRAM n in its partition: its track's place there, then its
  // memory. The signature addresses start on a multiple of 16.
  assign take_select = (TRACKS_PER_PAIR == 2) ? xfer_read_addr[1:0] : {1'b0, xfer_read_addr[0]};

  always_ff @(posedge clk) begin
    if (!local_rst_n) begin
      read_count        <= '0;
      pair_bist_sig_sel <= '0;
    end else if (take) begin
      read_count        <= 3'(READ_CYCLES);
      pair_bist_sig_sel <= take_select;
    end else if (read_count != 3'd0) begin
      read_count <= read_count - 3'd1;
    end
  end

  assign finish = pending && !take && (read_count == 3'd1);

  // SRAM MAP
  // SRAM 2t is track t's coefficient memory and 2t+1 its predictor memory;
  // in a partition they are fail bits 2u and 2u+1 of its track u.
  logic [23:0] fail_map;

  always_comb begin
    for (int t = 0; t < TRACKS; t++) begin
      fail_map[2*t]     = pair_bist_fail[4*(t / TRACKS_PER_PAIR) + 2*(t % TRACKS_PER_PAIR)];
      fail_map[2*t + 1] = pair_bist_fail[4*(t / TRACKS_PER_PAIR) + 2*(t % TRACKS_PER_PAIR) + 1];
      fail_map[16 + t]  = deskew_bist_fail[t];
    end
  end

  // READ SOURCES
  // The read address is decoded at take into the partition whose signature
  // is read and the kind of source, all from flops.
  localparam int PAIR_W = (PAIRS > 1) ? $clog2(PAIRS) : 1;

  logic [PAIR_W-1:0] sig_pair;
  logic [TRACKS-1:0] sig_track;        // one-hot, the track or deskew buffer read
  logic              from_pair_sig;
  logic              from_deskew_sig;
  logic              from_track_status;
  logic              from_deskew_status;
  logic              from_bist_status;
  logic              from_bist_fail;
  logic [4:0]        take_sram;

  assign take_sram = 5'(xfer_read_addr - A_BIST_SIGNATURE);

  always_ff @(posedge clk) begin
    if (take) begin
      sig_pair        <= PAIR_W'(take_sram[3:1] / 3'(TRACKS_PER_PAIR));
      sig_track       <= TRACKS'(1) << xfer_read_addr[2:0];
      from_pair_sig   <= (xfer_read_addr >= A_BIST_SIGNATURE) && (take_sram < 5'd16);
      from_deskew_sig <= (xfer_read_addr >= A_BIST_SIGNATURE) && (take_sram >= 5'd16) && (take_sram < 5'd24);
      from_track_status  <= xfer_read_addr[7:3] == A_TRACK_STATUS[7:3];
      from_deskew_status <= xfer_read_addr == A_DESKEW_STATUS;
      from_bist_status   <= xfer_read_addr == A_BIST_STATUS;
      from_bist_fail     <= xfer_read_addr == A_BIST_FAIL;
    end
  end

  // READ DATA
  // Each kind of source is registered once on its own before the return
  // data, because the sources lie along the whole column. A partition's
  // signature is still in time for its stage in the cycle before finish.
  logic [31:0] read_value;
  logic [31:0] read_staged;
  logic [15:0] pair_sig_staged;
  logic [15:0] deskew_sig_staged;

  // The track and the kind of status are steered by the flops decoded at
  // take, since the status pins lie along the whole column.
  always_comb begin
    read_value = '0;
    if (from_track_status) begin
      for (int t = 0; t < TRACKS; t++) begin
        if (sig_track[t]) begin
          read_value[SETTING_W-1:0] = read_value[SETTING_W-1:0] | sts_active[SETTING_W*t +: SETTING_W];
          read_value[8]  = read_value[8] | sts_live_valid[t];
          read_value[9]  = read_value[9] | sts_busy[t];
          read_value[10] = read_value[10] | sts_lol[t];
          read_value[11] = read_value[11] | sts_load_error[t];
          read_value[12] = read_value[12] | sts_mark_found[t];
        end
      end
    end else if (from_deskew_status) begin
      read_value[0]    = sts_streaming;
      read_value[1]    = sts_overflow;
      read_value[15:8] = sts_mark_found;
    end else if (from_bist_status) begin
      read_value[3:0] = bist_status;
    end else if (from_bist_fail) begin
      read_value[23:0] = fail_map;
    end
  end

  logic [15:0] deskew_sig;

  always_comb begin
    deskew_sig = '0;
    for (int t = 0; t < TRACKS; t++) begin
      deskew_sig = deskew_sig | (deskew_bist_sig[16*t +: 16] & {16{sig_track[t]}});
    end
  end

  always_ff @(posedge clk) begin
    read_staged       <= read_value;
    pair_sig_staged   <= pair_bist_sig[16*sig_pair +: 16];
    deskew_sig_staged <= deskew_sig;
  end

  // Return data has no reset, so that a reset of this side never changes it
  // while the register side may still be taking it.
  always_ff @(posedge clk) begin
    if (finish) begin
      if (from_pair_sig) begin
        xfer_rdata <= {16'b0, pair_sig_staged};
      end else if (from_deskew_sig) begin
        xfer_rdata <= {16'b0, deskew_sig_staged};
      end else begin
        xfer_rdata <= read_staged;
      end
    end
  end

endmodule
