// Shared sizes of the read channel.
package rdc_pkg;

  // SIZING
  localparam int TRACKS          = 8;
  localparam int TRACKS_PER_PAIR = 2;
  localparam int PAIRS           = TRACKS / TRACKS_PER_PAIR;

  // SCAN
  localparam int SCAN_CHAINS     = 20;
  localparam int CHAINS_PER_PAIR = (TRACKS_PER_PAIR == 2) ? 5 : 2;
  localparam int SHIFT_GROUPS    = 5;

  // Shift group of a partition; group 0 is the top.
  function automatic int pair_shift_group(input int pair);
    return 1 + (pair * TRACKS_PER_PAIR) / 2;
  endfunction

  // DATAPATH FORMATS
  localparam int ADC_W    = 6;     // signed sample
  localparam int MU_W     = 8;     // interpolation phase, unsigned fraction
  localparam int TAU_W    = 17;    // phase accumulator, Q1.16 sample periods
  localparam int RATIO_W  = 17;    // nominal symbol period over sample period, Q1.16
  localparam int Y_W      = 10;    // interpolator output, signed, six times the sample
  localparam int FIR_TAPS = 10;
  localparam int FIR_MAIN = 1;     // main tap index, not adapted
  localparam int FIR_HOLD = 2;     // tap beside the main one, not adapted
  localparam int COEF_W   = 10;    // live coefficient, signed, 8 fraction bits
  localparam int COEF_ACC_W = 20;  // coefficient accumulator, saved in the settings
  localparam int Q_W      = 10;    // gain output, signed
  localparam int GAIN_ACC_W = 16;  // gain accumulator, gain is bits 15:6
  localparam int INTEG_W  = 20;    // loop integrator
  localparam int PRED_ACC_W = 14;  // predictor tap accumulator, tap is bits 13:4
  localparam int SURVIVOR_DEPTH = 30;

  // SETTINGS MEMORIES
  localparam int SETTINGS       = 64;
  localparam int SETTING_W      = 6;
  localparam int COEF_WORDS     = 4;     // words of one setting in the 256x64 memory
  localparam int MEM_ADDR_W     = 10;    // {track in pair, memory, word}
  localparam int SHIFT_W        = 4;

  // DESKEW
  localparam int DESKEW_WORDS   = 256;
  localparam int DESKEW_W       = 32;

endpackage
