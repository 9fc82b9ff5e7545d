module bist_collar
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   bist_en,
  input  logic                   bist_men,
  input  logic                   bist_wen,
  input  logic                   bist_ren,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_bg,
  input  logic                   bist_cmp,
  input  logic                   bist_clear,
  output logic                   macro_bist_en,
  output logic                   macro_bist_men,
  output logic                   macro_bist_wen,
  output logic                   macro_bist_ren,
  output logic [7:0]             macro_bist_addr,
  output logic                   macro_bist_bg,
  input  logic [BANKS-1:0][47:0] bank_data,
  input  logic [31:0]            state_data,
  output logic [BANKS:0]         stat_bist_fail
);

  logic       en_q;
  logic       men_q;
  logic       wen_q;
  logic       ren_q;
  logic [7:0] addr_q;
  logic       bg_q;
  logic       cmp_q;
  logic       clear_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_q    <= 1'b0;
      men_q   <= 1'b0;
      wen_q   <= 1'b0;
      ren_q   <= 1'b0;
      addr_q  <= '0;
      bg_q    <= 1'b0;
      cmp_q   <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      en_q    <= bist_en;
      men_q   <= bist_men;
      wen_q   <= bist_wen;
      ren_q   <= bist_ren;
      addr_q  <= bist_addr;
      bg_q    <= bist_bg;
      cmp_q   <= bist_cmp;
      clear_q <= bist_clear;
    end
  end

  assign macro_bist_en   = en_q;
  assign macro_bist_men  = men_q;
  assign macro_bist_wen  = wen_q;
  assign macro_bist_ren  = ren_q;
  assign macro_bist_addr = addr_q;
  assign macro_bist_bg   = bg_q;

  // a read at the port reaches the pin registers two cycles after it, with its compare
  logic [BANKS:0] mismatch;

  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      mismatch[bank] = |(bank_data[bank] ^ {48{bg_q}});
    end
    mismatch[BANKS] = |(state_data ^ {32{bg_q}});
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_bist_fail <= '0;
    end else if (clear_q) begin
      stat_bist_fail <= '0;
    end else if (cmp_q) begin
      stat_bist_fail <= stat_bist_fail | mismatch;
    end
  end

endmodule
