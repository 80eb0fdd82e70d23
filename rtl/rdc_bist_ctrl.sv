// Memory BIST controller: the March sequence over four groups of six SRAMs.
module rdc_bist_ctrl import rdc_pkg::*; (
  input  logic clk,
  input  logic rst_n,

  input  logic                start,          // one-cycle pulse from the register channel
  input  logic                tracks_busy,    // a setting change or memory access in a track
  input  logic                memory_busy,    // the top's memory path holds an access

  // BIST ports, shared by every wrapper
  output logic [PAIRS-1:0]    pair_bist_en,
  output logic [TRACKS-1:0]   deskew_bist_en,
  output logic                bist_men,
  output logic                bist_wen,
  output logic                bist_ren,
  output logic [7:0]          bist_addr,
  output logic [6:0]          bist_pattern,
  output logic                bist_clear,

  input  logic [4*PAIRS-1:0]  pair_bist_fail,
  input  logic [TRACKS-1:0]   deskew_bist_fail,

  output logic                busy,
  output logic                done,
  output logic                fail,
  output logic                refused
);

  localparam int  GROUPS       = 4;
  localparam int  LAST_ELEMENT = 129;
  localparam int  CLEAR_WAIT   = 3;   // bist_clear through the partitions' input flops
  localparam int  ENABLE_WAIT  = 2;   // the wrappers take operations two cycles after bist_en
  localparam int  DRAIN_WAIT   = 7;   // last read through the wrappers' check pipeline

  typedef enum logic [2:0] {
    IDLE,
    CLEAR,
    ENABLE,
    RUN,
    DRAIN
  } state_t;

  state_t     state;
  logic [1:0] group;
  logic [7:0] element;     // 0 to 129
  logic [2:0] wait_count;
  logic       accept;

  assign accept = start && (state == IDLE) && !tracks_busy && !memory_busy;

  // GROUP ENABLES
  // Group g is partition g's four SRAMs and the deskew buffers of tracks 2g and 2g+1.
  function automatic logic [PAIRS-1:0] pair_enables(input logic [1:0] of_group);
    for (int p = 0; p < PAIRS; p++) begin
      pair_enables[p] = ((p * TRACKS_PER_PAIR) / 2 == int'(of_group));
    end
  endfunction

  function automatic logic [TRACKS-1:0] deskew_enables(input logic [1:0] of_group);
    for (int t = 0; t < TRACKS; t++) begin
      deskew_enables[t] = (t / 2 == int'(of_group));
    end
  endfunction

  // SEQUENCE
  // Element 0 writes pattern 0 at every address, elements 1 to 128 read the
  // previous element's pattern and write their own at each address in turn,
  // and element 129 reads pattern 128. Addresses ascend in every element.
  // Each group's enable falls in the cycle after its last read and the next
  // one's rises in the same cycle, so the stream sees BIST without a break.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= IDLE;
      group          <= '0;
      pair_bist_en   <= '0;
      deskew_bist_en <= '0;
      element        <= '0;
      wait_count     <= '0;
      bist_men       <= 1'b0;
      bist_wen       <= 1'b0;
      bist_ren       <= 1'b0;
      bist_addr      <= '0;
      bist_pattern   <= '0;
      bist_clear     <= 1'b0;
      busy           <= 1'b0;
      done           <= 1'b0;
      fail           <= 1'b0;
      refused        <= 1'b0;
    end else begin
      bist_clear <= 1'b0;

      if (start && !accept) begin
        refused <= 1'b1;
      end

      case (state)
        IDLE: begin
          if (accept) begin
            busy       <= 1'b1;
            done       <= 1'b0;
            fail       <= 1'b0;
            refused    <= 1'b0;
            bist_clear <= 1'b1;
            group      <= '0;
            wait_count <= 3'(CLEAR_WAIT);
            state      <= CLEAR;
          end
        end

        CLEAR: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            pair_bist_en   <= pair_enables(group);
            deskew_bist_en <= deskew_enables(group);
            wait_count     <= 3'(ENABLE_WAIT);
            state      <= ENABLE;
          end
        end

        ENABLE: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            element      <= '0;
            bist_addr    <= '0;
            bist_pattern <= '0;
            bist_men     <= 1'b1;
            bist_wen     <= 1'b1;
            bist_ren     <= 1'b0;
            state        <= RUN;
          end
        end

        RUN: begin
          if (bist_ren && (element != 8'(LAST_ELEMENT))) begin
            // write the element's pattern over the one just read
            bist_wen     <= 1'b1;
            bist_ren     <= 1'b0;
            bist_pattern <= element[6:0];
          end else if ((bist_addr != 8'hFF) || (element != 8'(LAST_ELEMENT))) begin
            bist_addr <= bist_addr + 8'd1;
            if (bist_addr == 8'hFF) begin
              element      <= element + 8'd1;
              bist_wen     <= 1'b0;
              bist_ren     <= 1'b1;
              bist_pattern <= element[6:0];
            end else if (element != 8'd0) begin
              // read the previous element's pattern first
              bist_wen     <= 1'b0;
              bist_ren     <= 1'b1;
              bist_pattern <= 7'(element - 8'd1);
            end
          end else begin
            bist_men <= 1'b0;
            bist_ren <= 1'b0;
            element  <= '0;
            if (group == 2'(GROUPS - 1)) begin
              pair_bist_en   <= '0;
              deskew_bist_en <= '0;
              wait_count     <= 3'(DRAIN_WAIT);
              state          <= DRAIN;
            end else begin
              group          <= group + 2'd1;
              pair_bist_en   <= pair_enables(group + 2'd1);
              deskew_bist_en <= deskew_enables(group + 2'd1);
              wait_count     <= 3'(ENABLE_WAIT);
              state          <= ENABLE;
            end
          end
        end

        default: begin
          wait_count <= wait_count - 3'd1;
          if (wait_count == 3'd1) begin
            busy  <= 1'b0;
            done  <= 1'b1;
            fail  <= |{pair_bist_fail, deskew_bist_fail};
            state <= IDLE;
          end
        end
      endcase
    end
  end

endmodule
