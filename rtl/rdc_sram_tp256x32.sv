// Wrapper of the 256x32 two-port deskew SRAM with its BIST check.
module rdc_sram_tp256x32 (
  input  logic        clk,
  input  logic        rst_n,

  // write port A: the word is taken from wr_data in the cycle after wr_req
  input  logic        wr_req,
  input  logic [7:0]  wr_addr,
  input  logic [31:0] wr_data,

  // read port B: read data in rd_data three cycles after rd_req
  input  logic        rd_req,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,

  // BIST port
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [6:0]  bist_pattern,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic [15:0] bist_sig
);

  // BIST ENABLE EDGES
  logic bist_en_early;
  logic bist_en_pin;
  logic mode_stable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_en_early <= 1'b0;
    end else begin
      bist_en_early <= bist_en;
    end
  end

  // The pin flop has no reset and follows bist_en_early, so a reset clears
  // the enables at once and A_BIST_EN a cycle later, never both in one cycle.
  always_ff @(posedge clk) begin
    bist_en_pin <= bist_en_early;
  end

  // An operation is dropped when the pin's BIST_EN changes in the cycle before or after it.
  assign mode_stable = (bist_en == bist_en_early) && (bist_en_early == bist_en_pin);

  // MACRO INPUT FLOPS
  logic       write_pin;
  logic [7:0] write_addr_pin;
  logic       read_pin;
  logic [7:0] read_addr_pin;
  logic       bist_write_pin;
  logic       bist_read_pin;
  logic [7:0] bist_addr_pin;
  logic [6:0] bist_pattern_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pin      <= 1'b0;
      write_addr_pin <= '0;
      read_pin       <= 1'b0;
      read_addr_pin  <= '0;
      bist_write_pin <= 1'b0;
      bist_read_pin  <= 1'b0;
      bist_addr_pin  <= '0;
    end else begin
      write_pin      <= wr_req && !bist_en && mode_stable;
      write_addr_pin <= wr_addr;
      read_pin       <= rd_req && !bist_en && mode_stable;
      read_addr_pin  <= rd_addr;
      bist_write_pin <= bist_men && bist_wen && bist_en && mode_stable;
      bist_read_pin  <= bist_men && bist_ren && !bist_wen && bist_en && mode_stable;
      bist_addr_pin  <= bist_addr;
    end
  end

  always_ff @(posedge clk) begin
    bist_pattern_pin <= bist_pattern;
  end

  logic [31:0] bist_din_pin;

  rdc_bist_pattern #(
    .WIDTH (32)
  ) u_pattern (
    .index (bist_pattern_pin),
    .word  (bist_din_pin)
  );

  // MACRO
  // Port A only writes and port B only reads, in functional use and in BIST.
  logic [31:0] dout;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_pin),
    .A_WEN       (write_pin),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr_pin),
    .A_DIN       (wr_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_write_pin),
    .A_BIST_WEN  (bist_write_pin),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (bist_addr_pin),
    .A_BIST_DIN  (bist_din_pin),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (read_pin),
    .B_WEN       (1'b0),
    .B_REN       (read_pin),
    .B_ADDR      (read_addr_pin),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en_pin),
    .B_BIST_MEN  (bist_read_pin),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_read_pin),
    .B_BIST_ADDR (bist_addr_pin),
    .B_BIST_DIN  ({32{1'b0}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // The checks wait for three samples of the reset after power-up and after
  // every reset, as the stream's copy of it follows the reset port only from
  // the fourth edge on.

  // The macro has no conflict handling, so one address is never written and read at one edge.
  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 3))
    !(write_pin && read_pin && (write_addr_pin == read_addr_pin)));

  // No operation at the edge where A_BIST_EN and B_BIST_EN change, nor at the next one.
  logic any_operation;

  assign any_operation = write_pin || read_pin || bist_write_pin || bist_read_pin;

  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 3))
    (bist_en_early != bist_en_pin) |-> !any_operation);

  assert property (@(posedge clk) disable iff (!rst_n || !$past(rst_n, 3))
    (bist_en_early != bist_en_pin) |=> !any_operation);

  // READ FLOP
  always_ff @(posedge clk) begin
    rd_data <= dout;
  end

  // BIST CHECK
  rdc_bist_compare #(
    .WIDTH   (32),
    .LATENCY (2)
  ) u_compare (
    .clk       (clk),
    .rst_n     (rst_n),
    .check     (bist_read_pin),
    .pattern   (bist_pattern_pin),
    .dout_q    (rd_data),
    .clear     (bist_clear),
    .fail      (bist_fail),
    .signature (bist_sig)
  );

endmodule
