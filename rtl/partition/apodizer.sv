module apodizer
  import bf_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [LANES-1:0]       sample_valid,
  input  logic [LANES-1:0][11:0] sample,
  input  logic [LANES-1:0][9:0]  sample_weight,
  input  logic [LANES-1:0]       sample_set,
  input  logic [LANES-1:0]       sample_first,
  input  logic                   group_done,
  input  logic                   group_done_set,
  output logic [LANES-1:0]       product_valid,
  output logic [LANES-1:0][21:0] product,
  output logic [LANES-1:0]       product_set,
  output logic [LANES-1:0]       product_first,
  output logic                   product_done,
  output logic                   product_done_set
);

  // w (unsigned) times s (two's complement)
  logic signed [21:0] weighted [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      weighted[lane] = signed'({12'd0, sample_weight[lane]}) * 22'(signed'(sample[lane]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid    <= '0;
      product          <= '0;
      product_set      <= '0;
      product_first    <= '0;
      product_done     <= 1'b0;
      product_done_set <= 1'b0;
    end else begin
      product_valid    <= sample_valid;
      product_set      <= sample_set;
      product_first    <= sample_first;
      product_done     <= group_done;
      product_done_set <= group_done_set;
      for (int lane = 0; lane < LANES; lane++) begin
        product[lane] <= weighted[lane];
      end
    end
  end

endmodule
