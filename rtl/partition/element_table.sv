module element_table
  import bf_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic [4:0]  cfg_element,
  input  logic [27:0] cfg_data,
  input  logic [4:0]  position_element,
  output logic [8:0]  position_x,
  output logic [8:0]  position_y,
  input  logic [4:0]  weight_element,
  output logic [9:0]  weight
);

  logic        valid_q;
  logic [4:0]  element_q;
  logic [27:0] data_q;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q   <= 1'b0;
      element_q <= '0;
      data_q    <= '0;
    end else begin
      valid_q   <= cfg_valid;
      element_q <= cfg_element;
      data_q    <= cfg_data;
    end
  end

  // entries {w, y, x}, one gated row each
  logic [27:0] entries [PART_ELEMENTS];

  for (genvar element = 0; element < PART_ELEMENTS; element++) begin : g_entry
    logic        entry_clk;
    logic [27:0] row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (valid_q & (element_q == 5'(element))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        row <= '0;
      end else begin
        row <= data_q;
      end
    end

    assign entries[element] = row;
  end

  assign position_x = entries[position_element][8:0];
  assign position_y = entries[position_element][17:9];
  assign weight     = entries[weight_element][27:18];

endmodule
