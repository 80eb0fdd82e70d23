// Wrapper of the 256x64 single-port coefficient SRAM with its BIST check.
module rdc_sram_sp256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // functional port, read data in rdata three cycles after req
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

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
  logic        men_pin;
  logic        wen_pin;
  logic        ren_pin;
  logic [7:0]  addr_pin;
  logic [63:0] din_pin;
  logic        bist_men_pin;
  logic        bist_wen_pin;
  logic        bist_ren_pin;
  logic [7:0]  bist_addr_pin;
  logic [6:0]  bist_pattern_pin;
  logic [63:0] bist_din_pin;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      men_pin       <= 1'b0;
      wen_pin       <= 1'b0;
      ren_pin       <= 1'b0;
      addr_pin      <= '0;
      bist_men_pin  <= 1'b0;
      bist_wen_pin  <= 1'b0;
      bist_ren_pin  <= 1'b0;
      bist_addr_pin <= '0;
    end else begin
      men_pin       <= req && !bist_en && mode_stable;
      wen_pin       <= req && we;
      ren_pin       <= req && !we;
      addr_pin      <= addr;
      bist_men_pin  <= bist_men && bist_en && mode_stable;
      bist_wen_pin  <= bist_men && bist_wen;
      bist_ren_pin  <= bist_men && bist_ren;
      bist_addr_pin <= bist_addr;
    end
  end

  always_ff @(posedge clk) begin
    din_pin          <= wdata;
    bist_pattern_pin <= bist_pattern;
  end

  rdc_bist_pattern #(
    .WIDTH (64)
  ) u_pattern (
    .index (bist_pattern_pin),
    .word  (bist_din_pin)
  );

  // MACRO
  logic [63:0] dout;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men_pin),
    .A_WEN       (wen_pin),
    .A_REN       (ren_pin),
    .A_ADDR      (addr_pin),
    .A_DIN       (din_pin),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en_pin),
    .A_BIST_MEN  (bist_men_pin),
    .A_BIST_WEN  (bist_wen_pin),
    .A_BIST_REN  (bist_ren_pin),
    .A_BIST_ADDR (bist_addr_pin),
    .A_BIST_DIN  (bist_din_pin),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ FLOP
  always_ff @(posedge clk) begin
    rdata <= dout;
  end

  // BIST CHECK
  rdc_bist_compare #(
    .WIDTH   (64),
    .LATENCY (2)
  ) u_compare (
    .clk       (clk),
    .rst_n     (rst_n),
    .check     (bist_men_pin && bist_ren_pin),
    .pattern   (bist_pattern_pin),
    .dout_q    (rdata),
    .clear     (bist_clear),
    .fail      (bist_fail),
    .signature (bist_sig)
  );

endmodule
