module delay_state_ram
  import bf_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [LANES-1:0]      read_en,
  input  logic [LANES-1:0][7:0] read_addr,
  output logic [31:0]           read_data,
  input  logic [LANES-1:0]      write_en,
  input  logic [LANES-1:0][7:0] write_addr,
  input  logic [LANES-1:0][31:0] write_data,
  input  logic                  bist_en,
  input  logic                  bist_men,
  input  logic                  bist_wen,
  input  logic                  bist_ren,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_bg
);

  logic        port_a_men;
  logic [7:0]  port_a_addr;
  logic        port_b_men;
  logic [7:0]  port_b_addr;
  logic [31:0] port_b_din;
  logic [31:0] macro_dout;
  logic [31:0] unused_port_b;
  logic        bist_a_men;
  logic        bist_a_wen;
  logic        bist_b_men;
  logic        bist_b_wen;

  // each lane drives the ports only in its own slot
  always_comb begin
    port_a_men  = 1'b0;
    port_a_addr = '0;
    port_b_men  = 1'b0;
    port_b_addr = '0;
    port_b_din  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      port_a_men  = port_a_men | read_en[lane];
      port_a_addr = port_a_addr | (read_addr[lane] & {8{read_en[lane]}});
      port_b_men  = port_b_men | write_en[lane];
      port_b_addr = port_b_addr | (write_addr[lane] & {8{write_en[lane]}});
      port_b_din  = port_b_din | (write_data[lane] & {32{write_en[lane]}});
    end
  end

  // bist writes through port b and reads through port a. A write-through
  // stays on port a, as on the banks.
  assign bist_a_men = bist_men & bist_ren;
  assign bist_a_wen = bist_wen & bist_ren;
  assign bist_b_men = bist_men & bist_wen & ~bist_ren;
  assign bist_b_wen = bist_wen & ~bist_ren;

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (port_a_men),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (port_a_addr),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({32{bist_bg}}),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (port_b_men),
    .B_WEN       (1'b1),
    .B_REN       (1'b0),
    .B_ADDR      (port_b_addr),
    .B_DIN       (port_b_din),
    .B_DLY       (1'b1),
    .B_DOUT      (unused_port_b),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({32{bist_bg}}),
    .B_BIST_BM   ({32{1'b1}})
  );

  // read data register at the macro pins, no logic in front of it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_data <= '0;
    end else begin
      read_data <= macro_dout;
    end
  end

endmodule
